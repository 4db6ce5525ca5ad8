#!/bin/sh
# Place and route the synthesized top; usage: flow/pnr.sh OUT_DIR SEED [extra nextpnr options]
set -eu
out=$1
seed=$2
shift 2
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json build/synth/kinabalu_top.json --lpf constraints/kinabalu.lpf \
  --placer static --seed "$seed" \
  --textcfg "$out/kinabalu_top.config" \
  --report "$out/report.json" --log "$out/nextpnr.log" \
  --write "$out/routed.json" "$@"
