#!/usr/bin/env bash
# ===========================================================================
# scan_shift.sh : scan shift simulation of a laid-out level
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# The simulator's command line follows the level and reads the file list
# written here. Without one, the netlist is built with Verilator.
level=$1
shift
work=${WORK:-build/checks/scan/$level}
list=$work/files.f
threads=${CHECK_THREADS:-3}

verdict() {
  echo "$1 scan shift $level: $2"
  [ "$1" = PASS ]
}

# The final layout when there is one, else the placed one.
layout_of() {
  local dir=build/pnr/$1
  if [ -f "$dir/final.def" ]; then echo "$dir/final.def"; else echo "$dir/5_place.def"; fi
}

# ---------------------------------------------------------------------------
# Chains in the netlist
# ---------------------------------------------------------------------------
# trace LEVEL LAYOUT CHAINS FOLDER [BLOCK_LEF BLOCK_SUMMARY]
trace() {
  mkdir -p "$4"
  DESIGN=$1 LAYOUT=$2 CHAINS=$3 WORK_DIR=$4 BLOCK_LEF=${5:-} BLOCK_SUMMARY=${6:-} \
    openroad -exit scripts/scan_chains.tcl > "$4/trace.log" 2>&1
  local status=$?
  grep -h "^fault:" "$4/trace.log" | head -5
  return $status
}

rm -rf "$work"
mkdir -p "$work"
layout=${LAYOUT:-$(layout_of "$level")}
chains=${CHAINS:-$(dirname "$layout")/scan_chains.txt}
for file in "$layout" "$chains"; do
  [ -f "$file" ] || verdict FAIL "no layout ($file)" || exit 1
done

netlists=()
block_lef=
block_summary=
if [ "$level" = treehopper ]; then
  quad_layout=${PARTITION_LAYOUT:-$(layout_of lane_quad)}
  quad_chains=$(dirname "$quad_layout")/scan_chains.txt
  block_lef=build/pnr/lane_quad/views/lane_quad.lef
  for file in "$quad_layout" "$quad_chains" "$block_lef"; do
    [ -f "$file" ] || verdict FAIL "no partition layout ($file)" || exit 1
  done
  trace lane_quad "$quad_layout" "$quad_chains" "$work/lane_quad" \
    || verdict FAIL "partition chains do not match their record ($work/lane_quad/trace.log)" || exit 1
  netlists+=("$work/lane_quad/lane_quad.v")
  block_summary=$work/lane_quad/chains.txt
fi
trace "$level" "$layout" "$chains" "$work" "$block_lef" "$block_summary" \
  || verdict FAIL "chains do not match their record ($work/trace.log)" || exit 1
netlists+=("$work/$level.v")

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
scripts/kit_models.sh "$work/cells.v"
{
  echo "+incdir+$work"
  [ "$level" = treehopper ] && echo "+define+TREEHOPPER"
  echo scripts/scan_shift_tb.sv
  echo "$work/cells.v"
  ls rtl/lib/models/fake*.sv
  printf '%s\n' "${netlists[@]}"
} > "$list"

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# The SRAM models' collision check is left out, because the shifted data
# drive their enables and addresses at random. Verilator's C++ is built
# without optimization, since the build takes far longer than the run.
if [ $# -eq 0 ]; then
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --no-assert --top-module scan_shift_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$work/obj" -o scan_shift -f "$list" > "$work/build.log" 2>&1 \
    || verdict FAIL "simulation did not build ($work/build.log)" || exit 1
  set -- "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+${SEED:-1}
fi
"$@" > "$work/sim.log" 2>&1
status=$?
grep -E "^chain " "$work/sim.log" | head -5
line=$(grep -E "^(PASS|FAIL) scan shift" "$work/sim.log")
[ -n "$line" ] || verdict FAIL "simulation gave no result, exit $status ($work/sim.log)" || exit 1
[ $status -eq 0 ] || verdict FAIL "simulation exit $status, ${line#*: } ($work/sim.log)" || exit 1
verdict "${line%% *}" "${line#*: }"
