#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTPUT_FOLDER" >&2
  exit 2
fi
: "${FLOW_HOME:?FLOW_HOME is not set}"

output="$1"
mkdir -p "$output"

# The RTL names the LVT cells and the kit ships RVT simulation models only
source_model="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$source_model" > "$output/kit_seq_models.v"
echo "$output/kit_seq_models.v"
