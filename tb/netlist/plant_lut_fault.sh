#!/usr/bin/env bash
# Changes the INIT of one LUT4 in a copy of the written netlist and passes only if the netlist
# smoke test then fails in simulation. The LUT is the one that drives the D input of the flop
# whose output net is FLOP, and MASK is XORed into its INIT.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
name=netlist_planted_lut
build=${NETLIST_BUILD:-build/netlist}
# Inverting the LUT before place_position[2] moves every placed position by 1/64 pixel
flop=${FLOP:-core.u_back.u_solve.place_position [2]}
mask=${MASK:-ffff}

tb/netlist/run.sh --write || { echo "FAIL $name: no netlist written"; exit 1; }

mkdir -p "$build/planted"
planted=$build/planted/kinabalu_top_netlist.v
python3 - "$build/kinabalu_top_netlist.v" "$planted" "$flop" "$mask" <<'PLANT' || { echo "FAIL $name: LUT not planted"; exit 1; }
import re
import sys

source, target, flop, mask = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4], 16)
text = open(source).read()
escaped = re.escape("\\" + flop) if " " in flop or "." in flop else re.escape(flop)

flops = re.findall(r"TRELLIS_FF #\([^;]*?\.DI\(([^\n]*)\),\n[^;]*?\.Q\(" + escaped + r"\)\n", text)
if len(flops) != 1:
    sys.exit(f"{len(flops)} flops drive {flop}")
instance = re.compile(r"(LUT4 #\(\n\s*\.INIT\(16'h)([0-9a-f]{4})(\)\n\s*\) (\S+) +\([^;]*?\.Z\("
                      + re.escape(flops[0]) + r"\)\n)")
luts = instance.findall(text)
if len(luts) != 1:
    sys.exit(f"{len(luts)} LUT4 instances drive {flops[0]}")
old = int(luts[0][1], 16)
new = old ^ mask
text = instance.sub(lambda match: f"{match.group(1)}{new:04x}{match.group(3)}", text)
open(target, "w").write(text)
print(f"planted: LUT4 {luts[0][3]} before {flop}, INIT 16'h{old:04x} -> 16'h{new:04x}")
PLANT


output=$(NETLIST=$planted TAG=planted tb/netlist/run.sh 2>&1)
echo "$output"
result=$(echo "$output" | grep -E '^(PASS|FAIL) netlist_smoke' | tail -1)
# A build failure, a time-out or a missing result is not a caught fault
case $result in
  *"does not build"*|*"timed out"*|*"no result line"*|*"not found"*|*"no netlist"*)
    echo "FAIL $name: the planted run did not get to a result: ${result#FAIL netlist_smoke: }"
    exit 1 ;;
  FAIL*)
    echo "PASS $name: the smoke test fails on the planted netlist" ;;
  *)
    echo "FAIL $name: the smoke test passed on the planted netlist"
    exit 1 ;;
esac
