#!/usr/bin/env bash
# Smoke test of the top-level testbench on the synthesized netlist: run.sh [--write | --build]
# NETLIST names a written netlist to simulate instead of synthesizing one, with TAG naming its
# build folder under NETLIST_BUILD (build/netlist). DP16KD=installed takes the DP16KD that Yosys
# installs instead of tb/netlist's.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
name=netlist_smoke
test=tb_top_live_basic
jobs=${BUILD_JOBS:-3}
build=${NETLIST_BUILD:-build/netlist}
tag=${TAG:-main}
dp16kd=${DP16KD:-netlist}
mkdir -p "$build"

fail() {
  echo "FAIL $name: $*"
  exit 1
}

for tool in yosys yosys-config verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/cells_sim.v" ] || fail "no $cells/cells_sim.v"

# The testbench's short frames and waits, which the netlist must be synthesized with
cols=2048
rows=16
por_cycles=100
sdram_init_cycles=400

# Synthesis, as flow/synth.sh does it for the release but with the testbench's parameters
if [ -z "${NETLIST:-}" ]; then
  start=$SECONDS
  ${PYTHON:-python3} scripts/stage.py "$build/synth" -- flow/synth.sh "$build/synth" \
    -G ROWS=$rows -G POR_CYCLES=$por_cycles -G SDRAM_INIT_CYCLES=$sdram_init_cycles \
    || fail "synthesis failed, see $build/synth/yosys.log"
  echo "synthesis: $((SECONDS - start)) s"

  netlist=$build/kinabalu_top_netlist.v
  start=$SECONDS
  if [ ! -s "$netlist" ] || [ "$build/synth/kinabalu_top.json" -nt "$netlist" ]; then
    rm -f "$netlist"
    yosys -q -l "$build/write.log" -p "
      read_json $build/synth/kinabalu_top.json
      rename kinabalu_top kinabalu_top_netlist
      write_verilog -noattr $netlist.part
    " || fail "netlist write failed, see $build/write.log"
    mv "$netlist.part" "$netlist"
  fi
  echo "netlist write: $((SECONDS - start)) s"

  ${PYTHON:-python3} tb/netlist/check_probes.py "$build/synth/kinabalu_top.json" tb/netlist/netlist_top.sv \
    || fail "the netlist top reads a net the netlist does not drive"
  [ "${1:-}" = --write ] && exit 0
else
  netlist=$NETLIST
  [ -s "$netlist" ] || fail "no netlist $netlist"
  echo "probe check: not run, the given netlist has no JSON beside it"
fi

# File list
# DP16KD and TRELLIS_IO go ahead of cells_sim.v, which defines them as well, because Verilator
# keeps the first of two definitions (MODDUP). NO_INCLUDES leaves out the Diamond I/O
# buffers and registers of cells_sim.v, which sim/ecp5 models.
obj=$build/$tag
mkdir -p "$obj"
{
  echo rtl/pkg/kinabalu_pkg.sv
  [ "$dp16kd" = netlist ] && echo tb/netlist/DP16KD.sv
  echo tb/netlist/TRELLIS_IO.sv
  echo "$cells/cells_sim.v"
  echo tb/netlist/MULT18X18D.sv
  grep -v '^\s*\(#\|//\|$\)' sim/ecp5/files.f
  echo "$netlist"
  echo tb/netlist/netlist_top.sv
  echo tb/models/sdram_model.sv
  echo tb/models/sensor_head_model.sv
  echo tb/models/rgmii_rx_model.sv
  echo tb/models/usb_fifo_model.sv
  echo tb/top/port_reset_checks.sv
  echo tb/top/tb_top.sv
} > "$obj/files.f"

defines="-DNO_INCLUDES -DNETLIST_COLS=$cols -DNETLIST_ROWS=$rows -DNETLIST_POR_CYCLES=$por_cycles"
defines="$defines -DNETLIST_SDRAM_INIT_CYCLES=$sdram_init_cycles"
opt="OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

# Verilator build, redone only when a source or option changes
stamp=$( (xargs cat < "$obj/files.f"; cat tb/top/*.svh "$cells"/*.vh; echo "$defines $opt $rows") | md5sum | cut -d' ' -f1)
start=$SECONDS
if [ "$(cat "$obj/stamp" 2>/dev/null)" != "$stamp" ] || [ ! -x "$obj/obj/tb_top" ]; then
  rm -f "$obj/stamp"
  # shellcheck disable=SC2086
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       --top-module tb_top -Itb/top -Irtl/pkg -I"$cells" --build-jobs "$jobs" --output-split 4000 \
       -MAKEFLAGS "$opt" -GROWS=$rows $defines \
       -Mdir "$obj/obj" -o tb_top -f "$obj/files.f" > "$obj/build.log" 2>&1 \
     && [ -x "$obj/obj/tb_top" ] && ! grep -q '^%Error' "$obj/build.log"; then
    echo "$stamp" > "$obj/stamp"
  else
    grep '^%Error' "$obj/build.log" | head -20
    fail "testbench does not build on the netlist, see $obj/build.log"
  fi
fi
echo "verilator build: $((SECONDS - start)) s"

# Only the models named above may replace an installed one
duplicates=$(sed -n "s/.*Duplicate declaration of module: '\([A-Za-z0-9_]*\)'.*/\1/p" "$obj/build.log" | sort -u | xargs)
expected=TRELLIS_IO
[ "$dp16kd" = netlist ] && expected="DP16KD TRELLIS_IO"
[ "$duplicates" = "$expected" ] || fail "modules defined twice: '$duplicates', expected '$expected'"
[ "${1:-}" = --build ] && exit 0

# Simulation
dump=$obj/$test
log=$obj/$test.log
rm -rf "$dump"
mkdir -p "$dump"
start=$SECONDS
timeout "${TEST_TIMEOUT:-3600}" "$obj/obj/tb_top" +test=$test +case=tests/cases/top_sequence +dump="$dump" \
  > "$log" 2>&1
status=$?
echo "simulation: $((SECONDS - start)) s"
[ "$status" -eq 124 ] && fail "$test timed out, see $log"

result=$(grep -E "^(PASS|FAIL) $test\b" "$log" | tail -1)
[ -n "$result" ] || fail "$test gave no result line ($(tail -n 3 "$log" | tr '\n' ' '))"
grep -E "^(frame store|core input):" "$log"
[[ $result == PASS* ]] || fail "$result"

# The netlist probes must have seen traffic, or the store and core input checks did not run
store=$(sed -n 's/^frame store: \([0-9]*\) slots checked.*/\1/p' "$log")
core=$(sed -n 's/^core input: \([0-9]*\) frames checked.*/\1/p' "$log")
[ "${store:-0}" -gt 0 ] || fail "no frame store slot checked, the netlist's commit probe saw nothing"
[ "${core:-0}" -gt 0 ] || fail "no frame checked at the core input, the netlist's core input probe saw nothing"

check=$(${PYTHON:-python3} tb/top/check_profiles.py --case tests/cases/top_sequence --received "$dump" \
          --min-profiles 4 2>&1) || fail "$(echo "$check" | tail -1)"
echo "$check" | tail -1
count=$(find "$dump" -name 'received_*.hex' | wc -l)
echo "PASS $name: $test on the netlist, $count profiles equal to the model's"
