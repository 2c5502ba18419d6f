#!/bin/sh
# Cell models for netlist simulation

# The kit ships behavioural models of its regular threshold cells only. Write
# one file with those and a renamed copy for the low and super-low threshold
# cells, whose function is the same. The primitives are kept in the first copy
# alone, since a second definition of a primitive is an error.
set -e
models=${PLATFORM_DIR:?PLATFORM_DIR is not set}/verilog/stdcell
out=${1:?usage: cell_models.sh OUTPUT_FILE}

ls "$models"/asap7sc7p5t_*_RVT_*.v > /dev/null || { echo "cell_models: no cell models in $models"; exit 1; }
mkdir -p "$(dirname "$out")"

# regular threshold, with the kit's physical cells as empty modules
cat "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v > "$out.part"

# low and super-low threshold, without the primitives
for vt in L SL; do
  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
    "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v >> "$out.part"
done
mv "$out.part" "$out"
echo "cell_models: wrote $out ($(grep -c '^module' "$out") modules)"
