#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_FOLDER" >&2
  exit 2
fi
: "${FLOW_HOME:?FLOW_HOME is not set}"

output="$1"
mkdir -p "$output"
source_folder="$FLOW_HOME/platforms/asap7/verilog/stdcell"

# The netlist holds LVT and SLVT cells, and the kit ships RVT models only.
# Flops and latches get a 10 ps clock-to-output delay, because in a
# zero-delay simulation a flop behind more clock buffers than its scan
# neighbour would otherwise capture the neighbour's new value.
for family in AO INVBUF OA SEQ SIMPLE; do
  source_model=$(ls "$source_folder"/asap7sc7p5t_${family}_RVT_TT_*.v)
  for threshold in L SL; do
    model="$output/scan_${family}_${threshold}.v"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${threshold}/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.01) (\2, int_fwire_\3);/' \
        "$source_model" > "$model"
    echo "$model"
  done
done
