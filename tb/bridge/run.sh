#!/bin/bash
# Build the frame_bridge testbench once and run every scenario
set -u
cd "$(dirname "$0")/../.."
out=build/frame_bridge/sim
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
  --top-module tb_frame_bridge -Mdir $out/obj \
  rtl/pkg/kinabalu_pkg.sv rtl/cells/asic/gen_sram_1r1w.sv $(cat rtl/bridge/files.f) \
  tb/bridge/channel_model.sv tb/bridge/tb_frame_bridge.sv > $out/build.log 2>&1 || { cat $out/build.log; echo "FAIL tb_frame_bridge: build"; exit 1; }

status=0
for test in ${TESTS:-live_basic capture_replay live_recovery capture_live_replay replay_to_idle \
            replay_to_capture core_reset mem_reset capture_commit_live ring_relocation \
            replay_back_to_capture gap_count capture_full core_reset_ahead decide_window core_reset_sweep \
            core_reset_phase capture_count_raised live_reenter live_reenter_no_start live_reenter_sweep}; do
  timeout 120 $out/obj/Vtb_frame_bridge +TEST=$test > $out/$test.log 2>&1
  line=$(grep -E "^(PASS|FAIL) " $out/$test.log | tail -1)
  [ -n "$line" ] || line="FAIL tb_frame_bridge_$test: no result"
  echo "$line"
  case "$line" in PASS*) ;; *) status=1 ;; esac
done

# bridge_credit_buffer on its own
out=build/frame_bridge/credit
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
  --top-module tb_credit_buffer -Mdir $out/obj \
  rtl/bridge/bridge_credit_buffer.sv tb/bridge/tb_credit_buffer.sv > $out/build.log 2>&1 || { cat $out/build.log; echo "FAIL tb_credit_buffer: build"; exit 1; }

for test in full_rate random back_pressure reset_mid; do
  timeout 120 $out/obj/Vtb_credit_buffer +TEST=$test > $out/$test.log 2>&1
  line=$(grep -E "^(PASS|FAIL) " $out/$test.log | tail -1)
  [ -n "$line" ] || line="FAIL tb_credit_buffer_$test: no result"
  echo "$line"
  case "$line" in PASS*) ;; *) status=1 ;; esac
done
exit $status
