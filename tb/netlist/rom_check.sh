#!/usr/bin/env bash
# The width ROMs through synth_ecp5 and the netlist's DP16KD model, against their files.
# MODEL names another model in place of tb/netlist/DP16KD.sv.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
name=rom_check
build=${NETLIST_BUILD:-build/netlist}/rom_check
model=${MODEL:-tb/netlist/DP16KD.sv}
mkdir -p "$build"

fail() {
  echo "FAIL $name: $*"
  exit 1
}

for tool in yosys yosys-config verilator; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/cells_sim.v" ] || fail "no $cells/cells_sim.v"
[ -f "$model" ] || fail "no model $model"

yosys -q -l "$build/synth.log" -p "
  read_slang rtl/cells/fpga/gen_rom_2r.sv tb/netlist/rom_pair.sv --top rom_pair
  synth_ecp5 -nowidelut -top rom_pair
  rename rom_pair rom_pair_netlist
  write_verilog -noattr $build/rom_pair_netlist.v
" || fail "synthesis failed, see $build/synth.log"
blocks=$(grep -c '^ *DP16KD ' "$build/rom_pair_netlist.v")
[ "$blocks" -ge 3 ] || fail "$blocks DP16KD in the netlist, expected the ROMs in block RAM"
grep -q 'INITVAL_00(320.h[0-9a-f]*[1-9a-f]' "$build/rom_pair_netlist.v" || fail "no block with initial contents"

rm -rf "$build/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module rom_check_tb -DNO_INCLUDES -I"$cells" \
  -Mdir "$build/obj" \
  -o rom_check "$model" "$cells/cells_sim.v" "$build/rom_pair_netlist.v" tb/netlist/rom_check_tb.sv \
  > "$build/build.log" 2>&1 || fail "the bench does not build, see $build/build.log"
"$build/obj/rom_check" > "$build/run.log" 2>&1
grep -q '%Error' "$build/run.log" && fail "the model reported an error: $(grep -m1 '%Error' "$build/run.log")"
line=$(grep -E '^(PASS|FAIL) rom_check' "$build/run.log" | tail -1)
[ -n "$line" ] || fail "no result line, see $build/run.log"
echo "$line ($blocks DP16KD)"
case "$line" in PASS*) exit 0 ;; *) exit 1 ;; esac
