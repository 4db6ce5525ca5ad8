#!/bin/sh
# Place and route the synthesized top; usage: flow/pnr.sh OUT_DIR SEED [extra nextpnr options]
#
# --pre-place binds the derivative lanes' multipliers lane by lane to fixed DSP
# sites and the peak lanes' list blocks to two block RAM rows (flow/floorplan.py).
# Without the multipliers router1 did not converge in 144 minutes and router2
# stalled (runs/full_pnr.md).
set -eu
out=$1
seed=$2
shift 2
mkdir -p "$out"

# outputs of an earlier run must not reach the report checks if this one fails
rm -f "$out/report.json" "$out/routed.json" "$out/kinabalu_top.config" "$out/nextpnr.log" \
  "$out/summary.md" "$out/crossings.txt" "$out/io_registers.txt" "$out/termination.txt" "$out/placement.png" \
  "$out/picture.log"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json build/synth/kinabalu_top.json --lpf constraints/kinabalu.lpf \
  --placer static --seed "$seed" \
  --pre-place flow/floorplan.py \
  --textcfg "$out/kinabalu_top.config" \
  --report "$out/report.json" --log "$out/nextpnr.log" \
  --write "$out/routed.json" "$@"
