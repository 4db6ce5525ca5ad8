#!/usr/bin/env bash
# Four-state power-on run of the elaborated top level in Icarus: run.sh [asic|fpga ...], both by default
# SPAN sets the checked stretch in ns, MODES the power-on runs (configured, strict), OUT the build folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/four_state}
span=${SPAN:-40000}
modes=${MODES:-configured strict}

# Known miss of the strict run. Without their initial values the clock-alive counters of the host,
# PHY receive and sensor clocks stay X, since they have no reset by design, and so does everything
# the three toggles feed: the two clock monitors, the link monitor's clock check, the PHY start-up
# sequencer and the resets they drive. The strict run may fail on these signals and no others.
strict_known=" host_toggle eth_rx_toggle sensor_clk_toggle host_alive eth_rx_alive host_alive_core
  phy_restart phy_ready eclk_stop phy_reset sensor_hold sensor_eclk rx_link_good_eth led
  host_reset.rst_in_n eth_rx_reset.rst_in_n sensor_reset.rst_in_n host.core_rst_n
  sensor_fifo.rd_rst_n "
strict_known=" $(echo $strict_known) "

cell_sets=("$@")
[ $# -eq 0 ] && cell_sets=(asic fpga)

for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || { echo "FAIL four_state: $tool not found"; exit 1; }
done

# One cell set: elaborate, compare the initial values, compile, then the two power-on runs
run_cells() {
  local cells=$1
  local dir=$out/$cells
  local start
  rm -rf "$dir"
  mkdir -p "$dir"

  start=$SECONDS
  if ! tb/four_state/elaborate.sh "$cells" "$dir" > "$dir/elaborate.txt" 2>&1; then
    echo "FAIL four_state $cells: elaboration, see $dir/elaborate.txt and $dir/yosys.log"
    return 1
  fi
  echo "time $cells elaborate $((SECONDS - start)) s"

  # The bench loads exactly the initial values the elaboration removed, no more and no fewer.
  sed 's|^kinabalu_top/||' "$dir/initial_values.txt" | sort > "$dir/initial_removed.txt"
  sed -n '/^  task configure;/,/^  endtask/p' tb/four_state/tb_four_state.v \
    | sed -n 's|^ *dut\.\\\?\([^ ]*\) *= .*|\1|p' | sort > "$dir/initial_loaded.txt"
  if ! [ -s "$dir/initial_removed.txt" ] || ! cmp -s "$dir/initial_removed.txt" "$dir/initial_loaded.txt"; then
    echo "FAIL four_state $cells: the bench's configured flops differ from the removed initial values"
    diff "$dir/initial_removed.txt" "$dir/initial_loaded.txt"
    return 1
  fi

  # Icarus reads Yosys's cell library only for the cells write_verilog leaves as instances ($bwmux).
  local sources=("$dir/kinabalu_top.v")
  while read -r model; do sources+=("$model"); done < sim/ecp5/files.f
  [ "$cells" = fpga ] && sources+=("$dir/DP16KD.sv")
  echo '`timescale 1ns/1ps' > "$dir/timescale.v"
  start=$SECONDS
  if ! iverilog -g2012 -o "$dir/sim.vvp" -s tb_four_state -l /usr/local/share/yosys/simlib.v \
       "$dir/timescale.v" "${sources[@]}" tb/four_state/tb_four_state.v > "$dir/compile.log" 2>&1; then
    echo "FAIL four_state $cells: Icarus compile, see $dir/compile.log"
    grep -m5 -i error "$dir/compile.log"
    return 1
  fi
  if grep -qi warning "$dir/compile.log"; then
    echo "FAIL four_state $cells: Icarus warnings, see $dir/compile.log"
    grep -m5 -i warning "$dir/compile.log"
    return 1
  fi
  echo "time $cells compile $((SECONDS - start)) s"

  local status=0 mode verdict plusargs failed label unknown
  for mode in $modes; do
    plusargs=+span=$span
    [ "$mode" = configured ] && plusargs="$plusargs +configured"
    start=$SECONDS
    timeout 1800 vvp -n "$dir/sim.vvp" $plusargs > "$dir/$mode.log" 2>&1
    echo "time $cells $mode $((SECONDS - start)) s"
    verdict=$(grep -E '^(PASS|FAIL) four_state' "$dir/$mode.log")
    if [ -z "$verdict" ]; then
      echo "FAIL four_state $cells $mode: no verdict ($(tail -n 2 "$dir/$mode.log" | tr '\n' ' '))"
      status=1
      continue
    fi
    failed=$(sed -n 's/^  failed: \([^ ,]*\).*/\1/p' "$dir/$mode.log" | sort | tr '\n' ' ')
    if [ "${verdict%% *}" = PASS ]; then
      echo "PASS four_state $cells $mode:${verdict#*four_state:}"
      grep '^  waived: ' "$dir/$mode.log"
      [ "$mode" = strict ] && echo "  note: the strict run no longer shows its known miss"
      continue
    fi
    unknown=
    for label in $failed; do
      [[ "$strict_known" == *" $label "* ]] || unknown="$unknown $label"
    done
    if [ "$mode" = strict ] && [ -n "$failed" ] && [ -z "$unknown" ]; then
      echo "KNOWN MISS four_state $cells $mode:${verdict#*four_state:}"
    else
      echo "FAIL four_state $cells $mode:${verdict#*four_state:}"
      status=1
    fi
    echo "  failed on: $failed"
    grep '^  waived: ' "$dir/$mode.log"
  done
  return $status
}

status=0
pids=()
for cells in "${cell_sets[@]}"; do
  case $cells in
    asic|fpga) ;;
    *) echo "FAIL four_state: unknown cell set $cells"; exit 1 ;;
  esac
  for mode in $modes; do
    case $mode in
      configured|strict) ;;
      *) echo "FAIL four_state: unknown mode $mode"; exit 1 ;;
    esac
  done
  mkdir -p "$out"
  run_cells "$cells" > "$out/$cells.txt" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
for cells in "${cell_sets[@]}"; do cat "$out/$cells.txt"; done
exit $status
