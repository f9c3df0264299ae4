#!/bin/bash
set -euo pipefail
netlist=$1
folder=$2
library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$folder"

# logic and flops of every threshold flavour, from the functions in the slow corner's libraries
commands=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    library=$(ls "$library_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -n 1)
    commands="$commands read_liberty -ignore_miss_func $library;"
  done
  commands="$commands read_liberty -ignore_miss_func $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib;"
done
yosys -q -p "$commands write_verilog -noattr $folder/cells.v" > "$folder/yosys.log" 2>&1 \
  || { cat "$folder/yosys.log"; exit 1; }

# fill, decap and tap cells have no function and no pins, so they get empty modules
grep -o '^module [A-Za-z0-9_]*' "$folder/cells.v" | cut -d' ' -f2 | sort -u > "$folder/modelled.txt"
awk '$1 ~ /_ASAP7_75t_/ && $3 == "();" { print $1 }' "$netlist" | sort -u > "$folder/empty.txt"
comm -13 "$folder/modelled.txt" "$folder/empty.txt" | awk '{ print "module " $1 ";\nendmodule\n" }' > "$folder/physical.v"
