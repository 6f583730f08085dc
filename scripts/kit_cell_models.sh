#!/usr/bin/env bash
# Simulation models of the ASAP7 LVT and SLVT cells, renamed from the kit's RVT models
set -euo pipefail

repository=$(cd "$(dirname "$0")/.." && pwd)
output=${1:-$repository/build/kit_cells}
source_folder=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

shopt -s nullglob
sources=("$source_folder"/asap7sc7p5t_*_RVT_*.v)
if [ ${#sources[@]} -eq 0 ]; then
  echo "kit_cell_models: no RVT cell models in $source_folder" >&2
  exit 1
fi

mkdir -p "$output"
list=$output/cells.f
: > "$list"

for source in "${sources[@]}"; do
  echo "$source" >> "$list"
  name=$(basename "$source")
  for threshold in L SL; do
    copy=$output/${name/_RVT_/_${threshold}VT_}
    sed -E "s/(_ASAP7_75t)_R\b/\1_${threshold}/g" "$source" > "$copy"
    if ! grep -q "^module .*_ASAP7_75t_${threshold} " "$copy"; then
      echo "kit_cell_models: no cell renamed in $copy" >&2
      exit 1
    fi
    echo "$copy" >> "$list"
  done
done

echo "kit_cell_models: $(wc -l < "$list") model files listed in $list"
