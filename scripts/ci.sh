#!/usr/bin/env bash
# Runs the landing checks, two groups side by side, and prints one line a step.
set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
threads=${THREADS:-8}

declare -a names=()
declare -A result=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    result[$name]=pass
  else
    result[$name]=fail
  fi
  echo "${result[$name]} $name $((SECONDS - start)) s" >>"$log_dir/summary.txt"
}

: >"$log_dir/summary.txt"

# Function checks, next to the layout group
(
  step lock_design_bench_top signoff run signoff/rob_top.toml --only lock,design,bench --out build/signoff/ci_top -j 4
  step lock_design_bench_slice signoff run signoff/rob_slice.toml --only lock,design,bench --out build/signoff/ci_slice -j 2
  step reference_model make --no-print-directory model-test
  step early_top bash -c "make --no-print-directory synth-top && signoff run signoff/rob_top.toml --early build/rob_top/synth/rob_top.v --out build/signoff/ci_early_top -j 2"
) &
function_group=$!

# Layout of the slice through placement
(
  step place_slice make --no-print-directory place-slice THREADS=$threads
  step check_placed_slice make --no-print-directory check-placed-slice
  step check_floorplan_slice make --no-print-directory check-floorplan-slice
  step eqcheck_slice make --no-print-directory eqcheck-slice-placed
  step early_slice make --no-print-directory early-slice
) &
layout_group=$!

wait $function_group
wait $layout_group

passed=0
failed=0
while read -r verdict name seconds unit; do
  echo "$verdict  $name  ($seconds $unit)"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "---- last lines of $log_dir/$name.log"
    tail -n 25 "$log_dir/$name.log"
  fi
done <"$log_dir/summary.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
