#!/bin/sh
# ---------------------------------------------------------------------------
# kit_models.sh  Cell models of every threshold flavour for simulation
# ---------------------------------------------------------------------------
# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells have
# the same function, so their models are made by renaming, in the build
# folder and never in the repository.
set -eu

out=${1:?output folder}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

for source in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  [ -f "$source" ] || { echo "kit_models: no cell models in $cells" >&2; exit 1; }
done

# Primitives once, cells in three flavours
cat "$cells"/asap7sc7p5t_SEQ_RVT_*.v > "$out/asap7_cells.v"
for source in "$cells"/asap7sc7p5t_AO_RVT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_*.v \
              "$cells"/asap7sc7p5t_OA_RVT_*.v "$cells"/asap7sc7p5t_SIMPLE_RVT_*.v; do
  cat "$source" >> "$out/asap7_cells.v"
done

sed -n '/^module/,/^endmodule/p' "$out/asap7_cells.v" > "$out/cells_rvt.body"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'  "$out/cells_rvt.body" >> "$out/asap7_cells.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$out/cells_rvt.body" >> "$out/asap7_cells.v"
rm -f "$out/cells_rvt.body"

grep -q 'module ICGx1_ASAP7_75t_L' "$out/asap7_cells.v" || { echo "kit_models: LVT clock gate missing" >&2; exit 1; }
