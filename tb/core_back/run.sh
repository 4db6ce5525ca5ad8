#!/bin/bash
# Peak lane and solver tests, then line_core on the model frames. One PASS or FAIL line each.
set -u
cd "$(dirname "$0")/../.."
out=build/core_back
mkdir -p $out
status=0

build() {   # cells cols rows
  local dir=$out/sim_$1_$2_$3
  [ -x $dir/Vcore_back_tb ] && return 0
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module core_back_tb \
    -GCOLS=$2 -GROWS=$3 -Mdir $dir rtl/pkg/kinabalu_pkg.sv $(cat rtl/cells/$1.f) \
    $(cat rtl/core/back.f) tb/core_back/core_back_tb.sv > $dir.log 2>&1 || { tail -20 $dir.log; return 1; }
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
  result=$(timeout 120 $out/sim_${cells}_${cols}_${rows}/Vcore_back_tb "$@" 2>&1 | grep -E "^(PASS|FAIL|ERROR|profiles)")
  echo "$result" | grep -q "^PASS" || status=1
  case "$result" in
    *PASS*) echo "PASS $name" ;;
    *FAIL*) echo "FAIL $name: $(echo "$result" | grep -m1 -E '^(ERROR|FAIL)')" ;;
    *)      echo "FAIL $name: no result" ;;
  esac
}

rm -f $out/*.prof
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

for dir in tests/cases/core_*/; do
  case=$(basename $dir)
  rows=$(awk '$1 == "rows" {print $2}' $dir/case.txt)
  cols=$(awk '$1 == "cols" {print $2}' $dir/case.txt)
  frames=$(awk '$1 == "frames" {print $2}' $dir/case.txt)
  run $case asic $cols $rows +case=$dir +frames=$frames
done

# line_core with the front, from pixels to profiles
smoke() {   # name cells case
  local name=$1 cells=$2 dir=$3
  local rows=$(awk '$1 == "rows" {print $2}' $dir/case.txt)
  local cols=$(awk '$1 == "cols" {print $2}' $dir/case.txt)
  local frames=$(awk '$1 == "frames" {print $2}' $dir/case.txt)
  local obj=$out/smoke_${cells}_${cols}_${rows}
  if [ ! -x $obj/Vline_core_smoke_tb ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module line_core_smoke_tb \
      -GCOLS=$cols -GROWS=$rows -Mdir $obj rtl/pkg/kinabalu_pkg.sv $(cat rtl/cells/$cells.f) \
      $(cat rtl/core/front.f) $(cat rtl/core/back.f) tb/core_back/line_core_smoke_tb.sv > $obj.log 2>&1 \
      || { echo "FAIL $name: build"; status=1; return; }
  fi
  local result
  result=$(timeout 120 $obj/Vline_core_smoke_tb +case=$dir +frames=$frames +dump=$out/$name.prof 2>&1 | grep -E "^(PASS|FAIL)")
  [ -n "$result" ] || result="FAIL $name: no result"
  echo "$result" | grep -q "^PASS" || status=1
  echo "$result" | sed "s/line_core_smoke .*/$name/"
}

for dir in tests/cases/core_*/; do
  smoke line_core_$(basename $dir)_asic asic $dir
done
for case in core_reflect core_rows8; do
  smoke line_core_${case}_fpga fpga tests/cases/$case
  if cmp -s $out/line_core_${case}_asic.prof $out/line_core_${case}_fpga.prof; then
    echo "PASS line_core_cells_match_$case"
  else
    echo "FAIL line_core_cells_match_$case: ASIC and FPGA profile streams differ"
    status=1
  fi
done

exit $status
