#!/usr/bin/env bash
# ===========================================================================
# flat_timing.sh : flat setup and hold in every mode and corner
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

top=${TOP:-treehopper}
partition=${PARTITION:-lane_quad}
top_dir=${TOP_DIR:-build/signoff/$top}
part_dir=${PARTITION_DIR:-build/signoff/$partition}
work=${WORK:-build/checks/flat}
modes=(${MODES:-func shift})
corners=(${CORNERS:-SS FF})
jobs=${CHECK_THREADS:-3}

verdict() {
  echo "$1 flat timing $top: $2"
  [ "$1" = PASS ]
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The sign-off command writes each level's final netlist and one SPEF a
# corner, extracted from the routed layout.
inputs=()
for dir in "$top_dir" "$part_dir"; do
  inputs+=("$dir/layout/final.v")
  for corner in "${corners[@]}"; do
    inputs+=("$dir/parasitics/$corner.spef")
  done
done
for mode in "${modes[@]}"; do
  inputs+=("constraints/${top}_$mode.sdc")
done
for file in "${inputs[@]}"; do
  [ -f "$file" ] || verdict FAIL "no input ($file)" || exit 1
done

rm -rf "$work"
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# One timer session a mode and corner, a few at a time.
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    TOP=$top PARTITION=$partition TOP_DIR=$top_dir PARTITION_DIR=$part_dir \
      MODE=$mode CORNER=$corner SDC=constraints/${top}_$mode.sdc REPORT_DIR=$work \
      sta -exit scripts/flat_timing.tcl > "$work/${mode}_$corner.log" 2>&1 &
  done
done
wait

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
worst_setup=
worst_hold=
failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    result=$(grep -h "^RESULT " "$work/${mode}_$corner.log")
    if [ -z "$result" ]; then
      echo "$mode $corner: no result ($work/${mode}_$corner.log)"
      failed=1
      continue
    fi
    read -r _ _ _ setup hold <<< "$result"
    echo "$mode $corner: setup $setup ps, hold $hold ps"
    if [ -z "$worst_setup" ] || awk "BEGIN {exit !($setup < ${worst_setup%% *})}"; then
      worst_setup="$setup ps ($mode $corner)"
    fi
    if [ -z "$worst_hold" ] || awk "BEGIN {exit !($hold < ${worst_hold%% *})}"; then
      worst_hold="$hold ps ($mode $corner)"
    fi
    awk "BEGIN {exit !($setup < 0 || $hold < 0)}" && failed=1
  done
done
[ -n "$worst_setup" ] || verdict FAIL "no run gave a result" || exit 1
status=$([ $failed -eq 0 ] && echo PASS || echo FAIL)
verdict "$status" "worst setup $worst_setup, worst hold $worst_hold, reports in $work"
