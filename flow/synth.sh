#!/bin/sh
# Synthesize kinabalu_top for the LFE5U-85F; usage: flow/synth.sh OUT_DIR [yosys read_slang options]
set -eu
out=$1
shift
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
  read_slang flow/ecp5_blackboxes.sv -f rtl/cells/fpga.f -f rtl/design.f --top kinabalu_top $*
  synth_ecp5 -nowidelut -top kinabalu_top -json $out/kinabalu_top.json
  tee -o $out/utilization.txt stat
"
