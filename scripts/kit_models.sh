#!/usr/bin/env bash
# ===========================================================================
# kit_models.sh : kit cell models for netlist simulation
# ===========================================================================
set -euo pipefail

output=$1
stdcells=$FLOW_HOME/platforms/asap7/verilog/stdcell

# The kit has models of its RVT cells alone, so the LVT and SLVT cells are
# renamed copies of them. Every file holds the same primitives, kept once.
# Flop and latch outputs get 10 ps of delay. Without it, a flop on a gated
# clock would take the new value of a flop on the free clock at one edge.
mkdir -p "$(dirname "$output")"
cat "$stdcells"/empty.v > "$output"
awk '/^primitive/,/^endprimitive/' "$stdcells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v >> "$output"
for flavour in R L SL; do
  for file in "$stdcells"/asap7sc7p5t_*.v; do
    awk '/^primitive/,/^endprimitive/ {next} {print}' "$file" \
      | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' >> "$output"
  done
done
