#!/usr/bin/env bash
# Netlist with its delays at SS and FF for Icarus, in FOLDER/ss and FOLDER/ff: delay_netlist.sh DATABASE FOLDER
set -uo pipefail

database=$1
folder=$2
stage=$(basename "$database" .odb)
mkdir -p "$folder"

# Netlist and SDF, one session for each corner
for corner in ss ff; do
  SIM_DB=$database SIM_CORNER=$corner SIM_OUTPUT=$folder/$stage SIM_NETLIST=$([ $corner = ss ] && echo 1 || echo 0) \
    FLOW_THREADS=1 openroad -exit -no_init -threads 1 tests/switch/netlist_sdf.tcl > "$folder/sdf_$corner.log" 2>&1 &
done
status=0
wait -n || status=1
wait -n || status=1
for file in "$folder/$stage.v" "$folder/$stage.ss.sdf" "$folder/$stage.ff.sdf"; do
  [ -s "$file" ] || status=1
done
if [ $status -ne 0 ]; then
  echo "delay_netlist: netlist or SDF not written, see $folder/sdf_*.log"
  exit 1
fi

# Kit models with a fine time precision, so that delays keep their fractions of a picosecond
cells=$folder/cells
mkdir -p "$cells"
scripts/kit_cell_models.sh "$folder/kit_cells" > "$folder/kit_cells.log" 2>&1 || {
  echo "delay_netlist: kit_cell_models.sh failed, see $folder/kit_cells.log"
  exit 1
}
while read -r model; do
  sed 's#`timescale 1ns/10ps#`timescale 1ns/1fs#' "$model" > "$cells/$(basename "$model")"
done < "$folder/kit_cells/cells.f"
for flavor in R L SL; do
  sed "s/_ASAP7_75t_R/_ASAP7_75t_$flavor/" "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v" > "$cells/empty_$flavor.v"
done

python3 tests/switch/delay_netlist.py "$folder/$stage.ss.sdf" "$folder/$stage.v" max "$folder/ss" "$cells"/*.v tb/models/*.v &
python3 tests/switch/delay_netlist.py "$folder/$stage.ff.sdf" "$folder/$stage.v" min "$folder/ff" "$cells"/*.v tb/models/*.v &
wait -n || status=1
wait -n || status=1
exit $status
