#!/bin/bash
# Check the frame ring model in each of its environment configurations
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../../build/murphi}
limit=${MODEL_LIMIT:-300}
mkdir -p "$out"

status=0

check() {
  local name=$1
  shift
  cp "$here/frame_ring.m" "$out/$name.m"
  for setting in "$@"; do
    sed -i "s/^  ${setting%%=*}: [^;]*;/  ${setting%%=*}: ${setting#*=};/" "$out/$name.m"
  done
  rumur --deadlock-detection stuck --threads 2 --output "$out/$name.c" "$out/$name.m" || { echo "FAIL $name: rumur"; status=1; return; }
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "FAIL $name: cc"; status=1; return; }
  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  local states
  states=$(grep -A1 "State Space Explored" "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: over $limit s"
    status=1
  elif [ $rc -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL $name: $(grep -m1 -i "failed\|deadlock" "$out/$name.log")"
    status=1
  else
    echo "PASS $name: $states ($((SECONDS - start)) s)"
  fi
}

# mode masks: 1 idle, 2 live, 4 capture, 8 replay
check modes_ring_follows   CORE_RESET=false MEM_RESET=false LINK_LOSS=false CAPTURE_COUNT=1 LOOP=true
check modes_live_waits     CORE_RESET=false MEM_RESET=false LINK_LOSS=false CAPTURE_COUNT=3 LOOP=false MODES_OFF=1
check link_loss            CORE_RESET=false MEM_RESET=false LINK_LOSS=true  CAPTURE_COUNT=1 LOOP=false MODES_OFF=8
check core_reset           CORE_RESET=true  MEM_RESET=false LINK_LOSS=false CAPTURE_COUNT=2 LOOP=true  MODES_OFF=4 PRELOAD=true
check mem_reset            CORE_RESET=false MEM_RESET=true  LINK_LOSS=false CAPTURE_COUNT=2 LOOP=true  MODES_OFF=4 PRELOAD=true

exit $status
