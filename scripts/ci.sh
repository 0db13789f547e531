#!/usr/bin/env bash
# Landing checks in two groups side by side, one line a step. A failing own
# check that signoff/pending lists under its target name counts as open.
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
threads=${THREADS:-8}
: >"$log_dir/summary.txt"

step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=pass
  if ! "$@" >"$log_dir/$name.log" 2>&1; then
    verdict=fail
    if grep -qE "^$name[[:space:]]" signoff/pending 2>/dev/null; then
      verdict=open
    fi
  fi
  echo "$verdict $name $((SECONDS - start))" >>"$log_dir/summary.txt"
}

# Patched sources, made once ahead of the two groups that read them
step sources make --no-print-directory clear-sources grade-sources sources-133r sources-14 sources-15

# Function and constraints
(
  step signoff-function make --no-print-directory signoff-function
  step model-test make --no-print-directory model-test
  step early-top make --no-print-directory early-top
  step check-passthrough make --no-print-directory check-passthrough
  step xcheck-top make --no-print-directory xcheck-top
  step sim-clear make --no-print-directory sim-clear
  step xcheck-clear make --no-print-directory xcheck-clear
  step model-counter-clear-fails make --no-print-directory model-counter-clear-fails
  step check-mux4-split make --no-print-directory check-mux4-split
  step check-mux4-split-fails make --no-print-directory check-mux4-split-fails
  step check-antenna-strict-fails make --no-print-directory check-antenna-strict-fails
  step check-release-inputs make --no-print-directory check-release-inputs
  step check-release-inputs-fails make --no-print-directory check-release-inputs-fails
  step signoff-design-133 make --no-print-directory signoff-design-133
  step early-133 make --no-print-directory early-133
  step signoff-design-133r make --no-print-directory signoff-design-133r
  step early-133r make --no-print-directory early-133r
  step prove-rtl-133r make --no-print-directory prove-rtl-133r
  step prove-rtl-133r-fails make --no-print-directory prove-rtl-133r-fails
  step check-release-inputs-133r make --no-print-directory check-release-inputs-133r
  step check-release-inputs-133r-fails make --no-print-directory check-release-inputs-133r-fails
  step check-release-make-133r make --no-print-directory check-release-make-133r
  step check-release-make-133r-fails make --no-print-directory check-release-make-133r-fails
  step signoff-design-14 make --no-print-directory signoff-design-14
  step early-14 make --no-print-directory early-14
  step check-release-inputs-14 make --no-print-directory check-release-inputs-14
  step check-release-inputs-14-fails make --no-print-directory check-release-inputs-14-fails
  step check-release-make-14 make --no-print-directory check-release-make-14
  step check-release-make-14-fails make --no-print-directory check-release-make-14-fails
  step signoff-design-15 make --no-print-directory signoff-design-15
  step early-15 make --no-print-directory early-15
  step check-release-inputs-15 make --no-print-directory check-release-inputs-15
  step check-release-inputs-15-fails make --no-print-directory check-release-inputs-15-fails
  step check-release-make-15 make --no-print-directory check-release-make-15
  step check-release-make-15-fails make --no-print-directory check-release-make-15-fails
) &
function_group=$!

# Slice through placement
(
  step place-slice make --no-print-directory place-slice THREADS=$threads
  step check-placed-slice make --no-print-directory check-placed-slice
  step check-floorplan-slice make --no-print-directory check-floorplan-slice
  step prove-slice-placed make --no-print-directory prove-slice-placed
  step prove-slice-placed-fails make --no-print-directory prove-slice-placed-fails
  step early-slice make --no-print-directory early-slice
  step scan-shift-slice make --no-print-directory scan-shift-slice
  step sim-sweep-leads-118 make --no-print-directory sim-sweep-leads-118 THREADS=4
  step sim-sweep-leads-118-fails make --no-print-directory sim-sweep-leads-118-fails THREADS=4
  step sim-clear-sweep-133 make --no-print-directory sim-clear-sweep-133
  step sim-clear-sweep-133-fails make --no-print-directory sim-clear-sweep-133-fails
  step sim-latency-14 make --no-print-directory sim-latency-14
  step sim-latency-14-fails make --no-print-directory sim-latency-14-fails
  step sim-reset-skew-14 make --no-print-directory sim-reset-skew-14
  step sim-reset-skew-14-fails make --no-print-directory sim-reset-skew-14-fails
  step sim-apb-skew-14 make --no-print-directory sim-apb-skew-14
  step sim-apb-skew-14-fails make --no-print-directory sim-apb-skew-14-fails
  step sim-apb-release-15-fails make --no-print-directory sim-apb-release-15-fails
  step sim-latency-15 make --no-print-directory sim-latency-15
  step sim-reset-skew-15 make --no-print-directory sim-reset-skew-15
  step sim-apb-skew-15 make --no-print-directory sim-apb-skew-15
) &
layout_group=$!

wait $function_group
wait $layout_group

passed=0
failed=0
open=0
while read -r verdict name seconds; do
  echo "$verdict  $name  (${seconds} s)"
  case $verdict in
    pass) passed=$((passed + 1)) ;;
    open) open=$((open + 1)); echo "     listed in signoff/pending: $(grep -E "^$name[[:space:]]" signoff/pending | head -1)" ;;
    *)
      failed=$((failed + 1))
      echo "---- last lines of $log_dir/$name.log"
      tail -n 30 "$log_dir/$name.log"
      ;;
  esac
done <"$log_dir/summary.txt"

# The sign-off verdicts, open items included
for report in build/signoff/ci_*/report.json; do
  [ -f "$report" ] && python3 -c 'import json,sys; r=json.load(open(sys.argv[1])); print(sys.argv[1], r.get("verdict"))' "$report"
done

echo "$open open, listed in signoff/pending"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
