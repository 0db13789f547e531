#!/usr/bin/env bash
# Proves a netlist equal to its RTL: tools/eqcheck.sh TOP NETLIST REFERENCE STAGES RUN_DIR CLOCK..
# The reference's findings lie beside it (reference.findings for reference.v).
set -euo pipefail
top=$1
netlist=$2
reference=$3
stages=$4
run=$5
shift 5
clocks=("$@")
wall=${EQCHECK_WALL:-3600}
threads=${EQCHECK_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# eqcheck refuses links on its paths and inputs in its working folder
rm -rf "$run"
mkdir -p "$run/in"
run=$(realpath "$run")
cp "$reference" "$run/in/reference.v"
cp "$reference.boxes" "$run/in/reference.v.boxes"
cp "$netlist" "$run/in/$top.v"
cp -r "$stages" "$run/in/stages"
cp "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
   "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
   "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib" "$run/in/"

# Values the RTL leaves open
# A read past the end of an array, for one, is x in the reference and some value in
# the netlist. Under golden_x: free the netlist has to agree with every value of
# such an x and fails wherever one reaches a register or port, so these findings
# make it a don't-care, as the RTL's semantics allow.
findings=${reference%.v}.findings
if [ ! -f "$findings" ]; then
  echo "eqcheck.sh: no findings $findings beside the reference" >&2
  exit 4
fi
open_values=$(awk '$1 ~ /^(x|undriven|full_case|parallel_case)$/' "$findings")
golden_x=free
if [ -n "$open_values" ]; then
  golden_x=dont_care
  echo "eqcheck.sh: golden_x: dont_care for $(echo "$open_values" | wc -l) open values of the reference, such as: $(echo "$open_values" | head -n 1)"
fi

# Job
clock_list=$(printf "'%s', " "${clocks[@]}")
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/$top.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: ['in/sg13g2_stdcell_slow_1p08V_125C.lib', 'in/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib', 'in/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib']"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  # Several clocks leave glitches and crossings to the crossing checks of sign-off
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$run/job.yaml"

# Only exit 0 is a proof
cd "$run"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out
if [ $status -ne 0 ]; then
  echo "eqcheck: $top not proved (exit $status), see $run/eqcheck.out" >&2
fi
exit $status
