#!/usr/bin/env bash
# ===========================================================================
# xcheck.sh : four-state run of the top from X through reset
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The simulator's command line comes from the make rules, and reads the
# file list that is written here.
view=$1
work=$2
shift 2

verdict() {
  echo "$1 four-state reset ($view): $2"
  [ "$1" = PASS ]
}

rm -rf "$work"
mkdir -p "$work"
list=$work/files.f

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
case $view in
  rtl)
    ls rtl/lib/models/*.sv > "$list"
    if [ -n "${RTL_FILES:-}" ]; then
      printf '%s\n' $RTL_FILES >> "$list"
    else
      python3 -c 'import json; print("\n".join(json.load(open("designs/treehopper.json"))["files"]))' >> "$list"
    fi
    ;;
  netlist)
    netlists=(${NETLISTS:-build/synth/treehopper/synth.v build/synth/lane_quad/synth.v})
    for file in "${netlists[@]}"; do
      [ -f "$file" ] || verdict FAIL "no netlist ($file)" || exit 1
    done
    scripts/kit_models.sh "$work/cells.v"
    { echo "$work/cells.v"; ls rtl/lib/models/fake*.sv; printf '%s\n' "${netlists[@]}"; } > "$list"
    ;;
  *)
    verdict FAIL "no view $view (rtl or netlist)"
    exit 1
    ;;
esac
echo tests/cases/xcheck_tb.sv >> "$list"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
"$@" > "$work/sim.log" 2>&1
status=$?
grep -E "^xcheck:" "$work/sim.log" | head -13
line=$(grep -E "^(PASS|FAIL) four-state reset" "$work/sim.log")
[ -n "$line" ] || verdict FAIL "simulation gave no result, exit $status ($work/sim.log)" || exit 1
[ $status -eq 0 ] || verdict FAIL "simulation exit $status, ${line#*: } ($work/sim.log)" || exit 1
verdict "${line%% *}" "${line#*: }"
