#!/usr/bin/env bash
# ===========================================================================
# handoff.sh : hand-off views of one design and their manifest
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

design=$1
output=${OUTPUT:-build/handoff/$design}
partition=lane_quad
top=treehopper
declare -A layout=([$partition]=$PARTITION_LAYOUT [$top]=$TOP_LAYOUT)
declare -A signoff=([$partition]=$PARTITION_SIGNOFF [$top]=$TOP_SIGNOFF)
threads=${CHECK_THREADS:-3}

# Liberty view, the sign-off command's corner, and the kit's supply there
views=(slow typical fast)
declare -A corner=([slow]=SS [typical]=TT [fast]=FF)
declare -A supply=([slow]=0.63 [typical]=0.70 [fast]=0.77)

fail() {
  echo "FAIL handoff $design: $1"
  exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# Every input must be there and not empty; nothing is skipped.
inputs=("${layout[$top]}/final.gds" "${layout[$partition]}/final.gds")
for level in $partition $top; do
  inputs+=("${layout[$level]}/final.def" "${layout[$level]}/views/$level.lef")
  for view in "${views[@]}"; do
    inputs+=("${layout[$level]}/views/${level}_$view.lib" "${signoff[$level]}/parasitics/${corner[$view]}.spef")
  done
  inputs+=("${signoff[$level]}/layout/final.def" "${signoff[$level]}/layout/final.v"
           "${signoff[$level]}/layout/final.pg.v" "${signoff[$level]}/report.json"
           "${layout[$level]}/final.odb")
  inputs+=("constraints/${level}_func.sdc" "constraints/${level}_shift.sdc")
done
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "no input ($file)"
done

# The netlists and parasitics come from the sign-off runs, the rest from
# the layout folders, so both must hold the same layout.
for level in $partition $top; do
  cmp -s "${layout[$level]}/final.def" "${signoff[$level]}/layout/final.def" \
    || fail "${signoff[$level]} signed off another layout than ${layout[$level]}/final.def"
done

# Each timing view must come from a session of its own corner.
for level in $partition $top; do
  for view in "${views[@]}"; do
    file=${layout[$level]}/views/${level}_$view.lib
    grep -q "^library (${level}_$view)" "$file" || fail "$file is not the library ${level}_$view"
    grep -q "cell (\"$level\")" "$file" || fail "$file has no cell $level"
    voltage=$(awk '/nom_voltage/ {gsub(/;/, "", $3); print $3; exit}' "$file")
    awk "BEGIN {exit !($voltage == ${supply[$view]})}" \
      || fail "$file is written at ${voltage} V, not at the $view corner's ${supply[$view]} V"
  done
done

# ---------------------------------------------------------------------------
# Views, netlists, parasitics and constraints
# ---------------------------------------------------------------------------
copy() {
  cp "$1" "$2" || fail "copy of $1"
}

rm -rf "$output"
mkdir -p "$output"/{lef,lib,netlist,spef,sdc,gds,db,signoff} || fail "cannot write $output"

for level in $partition $top; do
  copy "${layout[$level]}/views/$level.lef" "$output/lef/$level.lef"
  for view in "${views[@]}"; do
    copy "${layout[$level]}/views/${level}_$view.lib" "$output/lib/${level}_$view.lib"
    copy "${signoff[$level]}/parasitics/${corner[$view]}.spef" "$output/spef/${level}_$view.spef"
  done
  copy "${signoff[$level]}/layout/final.v" "$output/netlist/$level.v"
  copy "${signoff[$level]}/layout/final.pg.v" "$output/netlist/$level.pg.v"
  for mode in func shift; do
    copy "constraints/${level}_$mode.sdc" "$output/sdc/${level}_$mode.sdc"
  done
  # The final database and the sign-off record of the run that judged it
  copy "${layout[$level]}/final.odb" "$output/db/$level.odb"
  copy "${layout[$level]}/final.def" "$output/db/$level.def"
  copy "${signoff[$level]}/report.json" "$output/signoff/$level.report.json"
done

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The top's GDS is handed over as streamed, with the partitions merged and
# the empty SRAM cells still placed, and flat.
copy "${layout[$top]}/final.gds" "$output/gds/$top.gds"
placements=$(grep -cE "^\s*$partition\s" "${signoff[$top]}/layout/final.v")
flat=$output/gds/${top}_flat.gds
klayout -zz -rd top_gds="${layout[$top]}/final.gds" -rd partition_gds="${layout[$partition]}/final.gds" \
  -rd top_name=$top -rd partition_name=$partition -rd partition_count="$placements" \
  -rd flat_gds="$flat" -r scripts/handoff_gds.py > "$output/gds.txt" 2>&1
status=$?
cat "$output/gds.txt"
grep -q "^FAIL" "$output/gds.txt" && exit 1
[ $status -eq 0 ] && [ -s "$flat" ] || fail "flat GDS not written (exit $status)"

# The flat file holds some 6 GB. The fastest setting packs it to a fifth in
# under two minutes, where KLayout's own compression took ten.
gzip -1 "$flat" || fail "compression of $flat"

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# Both modes at SS and FF across both levels, from the sign-off runs'
# netlists and parasitics.
TOP_DIR=${signoff[$top]} PARTITION_DIR=${signoff[$partition]} WORK="$output/timing" \
  CHECK_THREADS=$threads scripts/flat_timing.sh | tee "$output/timing.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "flat timing did not pass"

# ---------------------------------------------------------------------------
# Manifest
# ---------------------------------------------------------------------------
# Written last, so a folder without it is not a complete hand-off.
{
  echo "# MANIFEST of the $design hand-off, generated by scripts/handoff.sh"
  echo "# from commit $(git describe --always --dirty 2>/dev/null || echo unknown); check with sha256sum -c MANIFEST"
  (cd "$output" && find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | sort | xargs sha256sum)
} > "$output/MANIFEST.new" || fail "manifest"
mv "$output/MANIFEST.new" "$output/MANIFEST"
echo "PASS handoff $design: $(grep -vc '^#' "$output/MANIFEST") files in $output"
