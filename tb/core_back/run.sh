#!/bin/bash
# Peak lane and solver tests, then line_core on the model frames. One PASS or FAIL line each.
# run.sh [units | cases | smoke | all]: a part alone, each in a build folder of its own, so CI can
# run the three side by side.
set -u
cd "$(dirname "$0")/../.."
part=${1:-all}
case $part in
  units | cases | smoke | all) ;;
  *) echo "FAIL core_back: unknown part $part"; exit 1 ;;
esac
out=${BUILD:-build/core_back}/$part
mkdir -p $out
status=0

# One build per cell set and frame size, shared by the three parts: the first to come builds under
# the lock, the others wait and reuse it. It is built again when a source or the options change.
shared=${BUILD:-build/core_back}/shared
mkdir -p $shared

build() {   # cells cols rows
  local dir=$shared/sim_$1_$2_$3
  local sources="rtl/pkg/kinabalu_pkg.sv $(cat rtl/cells/$1.f) $(cat rtl/core/back.f) tb/core_back/core_back_tb.sv"
  local stamp
  # shellcheck disable=SC2086
  stamp=$( (echo "$sources $2 $3"; cat $sources tb/core_back/*.svh 2>/dev/null) | md5sum | cut -d' ' -f1)
  (
    flock 9
    if [ "$(cat $dir.stamp 2>/dev/null)" != "$stamp" ] || [ ! -x $dir/Vcore_back_tb ]; then
      rm -f $dir.stamp
      # shellcheck disable=SC2086
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${JOBS:-2}" --top-module core_back_tb \
        -GCOLS=$2 -GROWS=$3 -Itb/core_back -Mdir $dir $sources > $dir.log 2>&1 \
        && [ -x $dir/Vcore_back_tb ] && echo "$stamp" > $dir.stamp
    fi
  ) 9> $dir.lock
  [ -f $dir.stamp ] || { tail -20 $dir.log; return 1; }
}

run() {     # name cells cols rows plusargs...
  local name=$1 cells=$2 cols=$3 rows=$4
  shift 4
  if ! build $cells $cols $rows; then
    echo "FAIL $name: build"
    status=1
    return
  fi
  local result
  result=$(timeout 120 $shared/sim_${cells}_${cols}_${rows}/Vcore_back_tb "$@" 2>&1 | grep -E "^(PASS|FAIL|ERROR|profiles)")
  echo "$result" | grep -q "^PASS" || status=1
  case "$result" in
    *PASS*) echo "PASS $name" ;;
    *FAIL*) echo "FAIL $name: $(echo "$result" | grep -m1 -E '^(ERROR|FAIL)')" ;;
    *)      echo "FAIL $name: no result" ;;
  esac
}

# the smoke builds once a run, so that a changed source is never run from an old binary
rm -f $out/*.prof $out/*.built

want() { [ "$part" = all ] || [ "$part" = "$1" ]; }

# lane cases as the model gives them now
if want units; then
  rm -rf $out/lane_cases
  stale=0
  ${PYTHON:-python3} tb/core_back/gen_lane_cases.py --out $out/lane_cases > $out/lane_cases.log 2>&1 || stale=1
  for case in lane_widths lane_cut_abort lane_cut_reset; do
    diff -r -q $out/lane_cases/$case tests/cases/$case >> $out/lane_cases.log 2>&1 || stale=1
  done
  if [ $stale = 0 ]; then
    echo "PASS lane_cases_current"
  else
    echo "FAIL lane_cases_current: regenerate with tb/core_back/gen_lane_cases.py, see $out/lane_cases.log"
    status=1
  fi
  run random_asic_128x8   asic 128 8   +seed=1 +dump=$out/asic.prof
  run random_fpga_128x8   fpga 128 8   +seed=1 +dump=$out/fpga.prof
  if cmp -s $out/asic.prof $out/fpga.prof && [ -s $out/asic.prof ]; then
    echo "PASS cells_match_128x8"
  else
    echo "FAIL cells_match_128x8: ASIC and FPGA profile streams differ"
    status=1
  fi
  run random_asic_128x16  asic 128 16  +seed=2
  run random_fpga_256x12  fpga 256 12  +seed=3
  run random_fpga_2048x128 fpga 2048 128 +seed=4 +frames=2
fi

# model cases, and the lane cases with a frame cut off
if want cases; then
  for dir in tests/cases/core_*/ tests/cases/lane_*/; do
    case=$(basename $dir)
    field() { awk -v key=$1 '$1 == key {print $2}' $dir/case.txt; }
    cut=""
    [ -n "$(field cut_frame)" ] && cut="+cut_frame=$(field cut_frame) +cut_row=$(field cut_row) +cut_kind=$(field cut_kind)"
    # shellcheck disable=SC2086
    run $case asic $(field cols) $(field rows) +case=$dir +frames=$(field frames) $cut
  done
  for case in lane_widths lane_cut_reset; do
    dir=tests/cases/$case
    run ${case}_fpga fpga $(awk '$1 == "cols" {print $2}' $dir/case.txt) $(awk '$1 == "rows" {print $2}' $dir/case.txt) \
      +case=$dir +frames=$(awk '$1 == "frames" {print $2}' $dir/case.txt) \
      $(awk '$1 ~ /^cut_/ {printf "+%s=%s ", $1, $2}' $dir/case.txt)
  done
fi

# line_core with the front, from pixels to profiles
smoke() {   # name cells case
  local name=$1 cells=$2 dir=$3
  local rows=$(awk '$1 == "rows" {print $2}' $dir/case.txt)
  local cols=$(awk '$1 == "cols" {print $2}' $dir/case.txt)
  local frames=$(awk '$1 == "frames" {print $2}' $dir/case.txt)
  local obj=$out/smoke_${cells}_${cols}_${rows}
  if [ ! -e $obj.built ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "${JOBS:-2}" --top-module line_core_smoke_tb \
      -GCOLS=$cols -GROWS=$rows -Mdir $obj rtl/pkg/kinabalu_pkg.sv $(cat rtl/cells/$cells.f) \
      $(cat rtl/core/front.f) $(cat rtl/core/back.f) tb/core_back/line_core_smoke_tb.sv > $obj.log 2>&1 \
      || { echo "FAIL $name: build"; status=1; return; }
    touch $obj.built
  fi
  local result
  result=$(timeout 120 $obj/Vline_core_smoke_tb +case=$dir +frames=$frames +dump=$out/$name.prof 2>&1 | grep -E "^(PASS|FAIL)")
  [ -n "$result" ] || result="FAIL $name: no result"
  echo "$result" | grep -q "^PASS" || status=1
  echo "$result" | sed "s/line_core_smoke .*/$name/"
}

if want smoke; then
  for dir in tests/cases/core_*/; do
    smoke line_core_$(basename $dir)_asic asic $dir
  done
  for case in core_reflect core_rows8 core_width; do
    smoke line_core_${case}_fpga fpga tests/cases/$case
    if cmp -s $out/line_core_${case}_asic.prof $out/line_core_${case}_fpga.prof; then
      echo "PASS line_core_cells_match_$case"
    else
      echo "FAIL line_core_cells_match_$case: ASIC and FPGA profile streams differ"
      status=1
    fi
  done
fi

exit $status
