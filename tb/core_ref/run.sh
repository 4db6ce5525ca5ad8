#!/usr/bin/env bash
# Core reference testbenches on one model case: run.sh <case> [hessian_front|line_core|all]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
case_name=$1
units=${2:-all}
cells=${CELLS:-asic}
case_dir=$root/tests/cases/$case_name
[ "$units" = all ] && units="hessian_front line_core"

field() { awk -v key="$1" '$1 == key { print $2 }' "$case_dir/case.txt"; }

status=0
for unit in $units; do
  if [ ! -f "$case_dir/case.txt" ]; then
    echo "FAIL $unit:$case_name: no case.txt in $case_dir"
    status=1
    continue
  fi
  rows=$(field rows)
  cols=$(field cols)
  frames=$(field frames)

  lists="rtl/core/front.f"
  [ "$unit" = line_core ] && lists="$lists rtl/core/back.f"
  sources=("$root/rtl/pkg/kinabalu_pkg.sv" "$root"/rtl/cells/$cells/*.sv "$root"/rtl/cells/common/*.sv)
  missing=""
  for list in $lists; do
    if [ -f "$root/$list" ]; then
      while read -r line; do
        line=${line%%#*}
        line=${line%%//*}
        line=$(echo "$line" | xargs)
        [ -n "$line" ] && sources+=("$root/$line")
      done < "$root/$list"
    else
      missing="$missing $list"
    fi
  done
  if [ -n "$missing" ]; then
    echo "FAIL $unit:$case_name: missing file list$missing"
    status=1
    continue
  fi
  # the package may also sit in the unit lists
  mapfile -t sources < <(printf '%s\n' "${sources[@]}" | awk '!seen[$0]++')

  # One build per unit, cell set and frame size, shared by the cases of that size: the first check
  # to come builds under the lock, and the others wait for it and reuse the binary. It is built
  # again only when a source or an option changes.
  build=$root/build/core_ref/${unit}_${cells}_rows${rows}_cols$cols
  run_dir=$root/build/core_ref/${case_name}_${unit}_$cells
  mkdir -p "$build" "$run_dir"
  stamp=$( (printf '%s\n' "${sources[@]}" "$root/tb/core_ref/${unit}_tb.sv"; cat "${sources[@]}" "$root"/tb/core_ref/*.sv*) \
          | md5sum | cut -d' ' -f1)
  (
    flock 9
    if [ "$(cat "$build/stamp" 2>/dev/null)" != "$stamp" ] || [ ! -x "$build/obj/sim" ]; then
      rm -f "$build/stamp"
      if verilator --binary --timing -Wno-fatal -j 2 --top-module "${unit}_tb" \
           -GCOLS="$cols" -GROWS="$rows" -I"$root/tb/core_ref" --Mdir "$build/obj" -o sim \
           "${sources[@]}" "$root/tb/core_ref/${unit}_tb.sv" > "$build/compile.log" 2>&1 \
         && [ -x "$build/obj/sim" ]; then
        echo "$stamp" > "$build/stamp"
      fi
    fi
  ) 9> "$build/lock"
  if [ ! -f "$build/stamp" ]; then
    echo "FAIL $unit:$case_name: compile error, see $build/compile.log"
    grep -m 5 -E '%Error' "$build/compile.log"
    status=1
    continue
  fi

  runs=("+stall=0 +abort=0" "+stall=1 +abort=0 +seed=7 +format=0")
  [ "$frames" -ge 2 ] && runs+=("+stall=1 +abort=1 +seed=11")
  for options in "${runs[@]}"; do
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/sim" +case="$case_dir" +frames="$frames" +rows="$rows" +cols="$cols" $options > "$run_dir/run.log" 2>&1
    result=$(grep -m 1 -E '^(PASS|FAIL) ' "$run_dir/run.log")
    if [ -z "$result" ]; then
      echo "FAIL $unit:$case_name: no result ($options), see $run_dir/run.log"
      tail -3 "$run_dir/run.log"
      status=1
    else
      echo "$result"
      [[ $result == PASS* ]] || status=1
    fi
  done
done
exit $status
