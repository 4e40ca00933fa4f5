#!/usr/bin/env bash
# ===========================================================================
# cost.sh : cell and register difference of two partition netlists
# ===========================================================================
# cost.sh FROZEN_SYNTH_DIR PATCHED_SYNTH_DIR

set -euo pipefail

frozen=$1
patched=$2

# ---------------------------------------------------------------------------
# Totals
# ---------------------------------------------------------------------------
figure() {
  awk -v key="$2" '$1 == key { print $2 }' "$1/results.rpt"
}

printf "%-10s %12s %12s %10s\n" figure frozen patched change
for key in cells registers area; do
  before=$(figure "$frozen" $key)
  after=$(figure "$patched" $key)
  printf "%-10s %12s %12s %+10.3f\n" $key "$before" "$after" "$(echo "$after - $before" | bc)"
done

# ---------------------------------------------------------------------------
# Cell types whose count changed
# ---------------------------------------------------------------------------
# Lines of cells.rpt below the totals: count, area, cell name
cell_counts() {
  awk 'NF == 3 && $1 ~ /^[0-9]+$/ && $3 != "cells" { print $3, $1 }' "$1/cells.rpt" | sort
}

echo
printf "%-28s %8s %8s %8s\n" cell frozen patched change
join -a1 -a2 -e 0 -o 0,1.2,2.2 <(cell_counts "$frozen") <(cell_counts "$patched") \
  | awk '$2 != $3 { printf "%-28s %8d %8d %+8d\n", $1, $2, $3, $3 - $2 }'

# ---------------------------------------------------------------------------
# Registers added and removed
# ---------------------------------------------------------------------------
register_names() {
  awk -F '\t' '!/^#/ && $1 != "source" { print $1 }' "$1/registers.tsv" | sort -u
}

echo
echo "registers added:"
comm -13 <(register_names "$frozen") <(register_names "$patched") | sed 's/^/  /'
echo "registers removed:"
comm -23 <(register_names "$frozen") <(register_names "$patched") | sed 's/^/  /'
