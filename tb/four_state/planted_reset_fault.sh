#!/usr/bin/env bash
# Plants a control flop without a reset in a copy of the design and passes only if the four-state
# run fails on it (ASIC cells, configured power-on, 1 to 3 minutes)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
name=planted_reset_fault
copy=$root/build/four_state/planted

rm -rf "$copy"
mkdir -p "$copy/tb"
cp -r "$root/rtl" "$root/sim" "$root/flow" "$copy/"
cp -r "$root/tb/four_state" "$copy/tb/"

# The PHY start-up sequencer's step register loses its reset term, so it starts at X. The line at
# this indent is the one in the reset branch, the READY step's own is deeper. The X does not reach
# the sequencer's outputs, which hold their reset values, but the edge clock is never started and
# the sensor domain never leaves reset.
phy_start=rtl/sensor/sensor_phy_start.sv
sed -i '/^      step      <= STOP;$/d' "$copy/$phy_start"
removed=$(diff "$root/$phy_start" "$copy/$phy_start" | grep -c '^<')
if [ "$removed" -ne 1 ]; then
  echo "FAIL $name: expected to remove one line of $phy_start, removed $removed"
  exit 1
fi

log=$copy/run.txt
MODES=configured SPAN=${SPAN:-5000} "$copy/tb/four_state/run.sh" asic > "$log" 2>&1
status=$?
cat "$log"
report=$(grep -m1 '^  failed: sensor_rst_n, not released' "$copy/build/four_state/asic/configured.log")
if [ "$status" -eq 0 ] || [ -z "$report" ]; then
  echo "FAIL $name: the four-state run did not report the sensor reset (exit $status)"
  exit 1
fi
echo "PASS $name: ${report#  failed: }"
