#!/bin/sh
# Build and run the sdram_port unit tests: run.sh [test] [extra verilator options]
set -e
cd "$(dirname "$0")/../.."
test=${1:-random}
shift || true
build=build/sdram/sim_${test}$(echo "$*" | tr -c 'A-Za-z0-9' '_')
mkdir -p "$build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module sdram_port_tb -Mdir "$build" -o sim "$@" \
  rtl/cells/asic/gen_sram_1r1w.sv \
  sim/ecp5/ODDRX1F.v sim/ecp5/DELAYG.v sim/ecp5/io_cells.v \
  tb/models/sdram_model.sv \
  $(cat rtl/sdram/files.f) \
  tb/sdram/sdram_port_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
"$build/sim" +test="$test" +seed="${SEED:-1}"
