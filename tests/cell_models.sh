#!/usr/bin/env bash
# Cell models of every threshold voltage

set -euo pipefail
models=$1/verilog/stdcell
out=$2

# Check the kit's models
files=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
for file in "${files[@]}" "$models/empty.v"; do
  if [ ! -s "$file" ]; then
    echo "Cell models: $file is missing" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# Keep one copy of the primitives, which every file of the kit repeats
sed -n '/^primitive/,/^endprimitive/p' "$models"/asap7sc7p5t_INVBUF_RVT_*.v > "$out/primitives.v"

# Rename the RVT models for LVT and SLVT, since the kit has RVT models only and the logic is the same
for flavour in R L SL; do
  for file in "${files[@]}" "$models/empty.v"; do
    name=$(basename "$file" .v)
    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$out/${name}_$flavour.v"
  done
done

ls "$out"/*.v > "$out/cells.f"
echo "Cell models: $(cat "$out"/*.v | grep -c '^module') modules in $out"
