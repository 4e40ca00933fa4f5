#!/usr/bin/env bash
# ===========================================================================
# ci.sh : continuous integration steps and their tally
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# A step that hangs is stopped with its whole process group, so the tally
# is still printed well inside the run's hard limit.
step_limit=${CI_STEP_LIMIT:-40m}

# Run one step, keep its log, show the tail of a failure
step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  timeout --kill-after=60 "$step_limit" "$@" > "$log_dir/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
      echo "step stopped after $step_limit" >> "$log_dir/$name.log"
    fi
    echo "FAIL  $name  ($((SECONDS - start)) s, exit $status)"
    tail -25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
  grep -h "^SIGNOFF \|FIGURE\|passed, .* failed\|Verdict: " "$log_dir/$name.log" | sed 's/^/      /' | tail -8
}

# Sources, bench, mutants and sign-off lock
step bench_treehopper   make check-treehopper
step bench_lane_quad    make check-lane_quad
step axi_slave          make check-axi-slave
step reset_skew         make bench-reset-skew
step erratum_e1        make bench-erratum-e1
step erratum_e1_case   bash -c '! make bench-erratum-e1 ERRATUM_E1_ARGS='

# Partition through global placement
step synth_lane_quad    make synth-lane_quad
step place_lane_quad    make pnr-lane_quad
step targets_lane_quad  make pnr-check-lane_quad
step rails_case         make pnr-check-rails-case
step equiv_lane_quad    make equiv-placed-lane_quad

# Constraints of every level before routing
step early_lane_quad    make pnr-early-lane_quad
step synth_treehopper   make synth-treehopper
step early_treehopper   make early-treehopper

echo
[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
