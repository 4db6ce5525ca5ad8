#!/bin/sh
# Elaborates kinabalu_top to plain Verilog for the four-state run: elaborate.sh asic|fpga OUT_DIR
set -eu
cells=$1
out=$2
mkdir -p "$out"

# Short power-on delay and SDRAM power-up wait, the values of the top-level testbench
params="-G ROWS=16 -G POR_CYCLES=100 -G SDRAM_INIT_CYCLES=400"

# No device mapping and no opt: the netlist keeps the word-level cells of the RTL. Every initial
# value is dropped, so a flop without a reset starts at X.
yosys -q -l "$out/yosys.log" -p "
  read_slang flow/ecp5_blackboxes.sv -f rtl/cells/$cells.f -f rtl/design.f --top kinabalu_top $params
  proc
  flatten
  tee -q -o $out/initial_values.txt select -list w:* a:init %i
  setattr -unset init w:*
  tee -q -o $out/stat.txt stat
  write_verilog -noattr $out/kinabalu_top.v
"

# The table ROMs keep their contents, which a mask ROM holds from power-up. An initial block may
# only load a memory that nothing writes, word by word with constants.
if grep -qE '^\s*reg .*=|^\s*initial [^b]|^\s*initial$' "$out/kinabalu_top.v"; then
  echo "FAIL elaborate $cells: the netlist still holds an initial value"
  exit 1
fi
awk '
  /^[ \t]*initial begin/ { inside = 1; next }
  inside && /^[ \t]*end/ { inside = 0; next }
  inside {
    if ($0 !~ /^[ \t]*\\[^ ]+ \[[0-9]+\] = [0-9]+.[hdb][0-9a-fA-F]+;$/) { print "BAD " $0; exit }
    name = $1; if (!(name in seen)) { seen[name] = 1; print "ROM " name }
  }' "$out/kinabalu_top.v" > "$out/rom_memories.txt"
if grep -q '^BAD ' "$out/rom_memories.txt"; then
  echo "FAIL elaborate $cells: an initial block holds more than constant memory words"
  exit 1
fi
for memory in $(sed -n 's/^ROM //p' "$out/rom_memories.txt"); do
  if grep -qF -- "$memory [" "$out/kinabalu_top.v" && grep -F -- "$memory [" "$out/kinabalu_top.v" | grep -q '<='; then
    printf "FAIL elaborate %s: memory %s has an initial value and is written\n" "$cells" "$memory"
    exit 1
  fi
done

# The block RAM model of the FPGA cells is the project's own. Icarus has no "inside", so its two
# parameter checks are written out as comparisons in a copy; any other use of "inside" stops here.
if [ "$cells" = fpga ]; then
  sed -e 's/!(WIDTH inside {1, 2, 4, 9, 18})/!(WIDTH == 1 || WIDTH == 2 || WIDTH == 4 || WIDTH == 9 || WIDTH == 18)/' \
      -e 's/!(REGMODE_B inside {"NOREG", "OUTREG"})/!(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG")/' \
      rtl/cells/fpga/DP16KD.sv > "$out/DP16KD.sv"
  if grep -qw inside "$out/DP16KD.sv"; then
    echo "FAIL elaborate $cells: DP16KD.sv has an \"inside\" the copy does not rewrite"
    exit 1
  fi
fi
