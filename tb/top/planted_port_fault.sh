#!/usr/bin/env bash
# Plants a reset fault in a copy of the design and passes only if a port reset check reports it:
# planted_port_fault.sh [test], tb_top_first_cycle_mem by default
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
test=${1:-tb_top_first_cycle_mem}
name=planted_port_fault
copy=$root/build/port_fault

rm -rf "$copy"
mkdir -p "$copy/tests/cases"
cp -r "$root/rtl" "$root/sim" "$root/tb" "$copy/"
cp -r "$root/tests/cases/top_sequence" "$copy/tests/cases/"

# The async FIFO's write side loses the reset term of its ready
fifo=rtl/cells/common/async_fifo.sv
sed -i 's/assign wr_ready *= !wr_full && !wr_in_reset;/assign wr_ready = !wr_full;/' "$copy/$fifo"
if cmp -s "$root/$fifo" "$copy/$fifo"; then
  echo "FAIL $name: the fault line is not in $fifo"
  exit 1
fi

if ! CELLS=fpga ROWS=16 "$copy/tb/top/run.sh" --build; then
  echo "FAIL $name: the faulty copy does not build"
  exit 1
fi

# The run stops at the first report, which is all that is needed
log=$copy/$test.log
timeout 600 "$copy/build/tb_top/fpga-rows16/obj/tb_top" +test="$test" +case="$copy/tests/cases/top_sequence" \
  +stop_on_port_violation > "$log" 2>&1
report=$(grep -m1 'port reset check: .*write_reset_check' "$log")
if [ -z "$report" ]; then
  echo "FAIL $name: no port reset check fired in $test ($(tail -n 2 "$log" | tr '\n' ' '))"
  exit 1
fi
echo "PASS $name: $report"
