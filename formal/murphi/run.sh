#!/bin/bash
# Check the Murphi models of frame_bridge, each in its environment configurations
# Usage: run.sh [pattern], where pattern selects runs by name (grep -E)
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../../build/murphi}
limit=${MODEL_LIMIT:-300}
pattern=${1:-.}
mkdir -p "$out"

status=0

build() {
  local model=$1 name=$2
  shift 2
  cp "$here/$model.m" "$out/$name.m"
  for setting in "$@"; do
    sed -i "s/^  ${setting%%=*}: [^;]*;/  ${setting%%=*}: ${setting#*=};/" "$out/$name.m"
  done
  rumur --deadlock-detection stuck --threads 2 --output "$out/$name.c" "$out/$name.m" || return 1
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 1
}

verify() {
  local name=$1
  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  seconds=$((SECONDS - start))
  states=$(grep -A2 "State Space Explored" "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$//')
  failure=$(grep -m1 -i "failed\|deadlock\|undefined value" "$out/$name.log" | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')
}

check() {
  local model=$1 name=$2
  shift 2
  echo "$name" | grep -qE "$pattern" || return 0
  build "$model" "$name" "$@" || { echo "FAIL $name: build"; status=1; return; }
  verify "$name"
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: over $limit s"
    status=1
  elif [ $rc -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "FAIL $name: $failure ($states, $seconds s)"
    status=1
  else
    echo "PASS $name: $states ($seconds s)"
  fi
}

# planted faults, which pass only when the model reports the expected error
check_fault() {
  local model=$1 name=$2 expected=$3
  shift 3
  echo "$name" | grep -qE "$pattern" || return 0
  build "$model" "$name" "$@" || { echo "FAIL $name: build"; status=1; return; }
  verify "$name"
  if [ $rc -ne 124 ] && echo "$failure" | grep -qE "$expected"; then
    echo "PASS $name: caught \"$failure\" ($states, $seconds s)"
  else
    echo "FAIL $name: expected \"$expected\", got rc $rc ${failure:-no error}"
    status=1
  fi
}

# frame ring, mode masks: 1 idle, 2 live, 4 capture, 8 replay
check frame_ring modes_ring_follows   CORE_RESET=false MEM_RESET=false LINK_LOSS=false CAPTURE_COUNT=1 LOOP=true
check frame_ring modes_live_waits     CORE_RESET=false MEM_RESET=false LINK_LOSS=false CAPTURE_COUNT=3 LOOP=false MODES_OFF=1
check frame_ring link_loss            CORE_RESET=false MEM_RESET=false LINK_LOSS=true  CAPTURE_COUNT=1 LOOP=false MODES_OFF=8
check frame_ring core_reset           CORE_RESET=true  MEM_RESET=false LINK_LOSS=false CAPTURE_COUNT=2 LOOP=true  MODES_OFF=4 PRELOAD=true
check frame_ring mem_reset            CORE_RESET=false MEM_RESET=true  LINK_LOSS=false CAPTURE_COUNT=2 LOOP=true  MODES_OFF=4 PRELOAD=true

# planted fault: no trim of the live queue when the mode turns live
check_fault frame_ring ring_fault_no_entry_trim "reader picks a live slot committed before live was entered" \
  CORE_RESET=false MEM_RESET=false LINK_LOSS=false CAPTURE_COUNT=1 LOOP=true ENTRY_TRIM=false

# commit pipeline
check commit_pipeline commit_live            MODES_OFF=13
check commit_pipeline commit_live_capture    MODES_OFF=9  KEEP_FIXED=true CAPTURE_COUNT=1 SENSOR_GAPS=false CHANNEL_SKEW=false
check commit_pipeline commit_capture_replay  MODES_OFF=3  KEEP_FIXED=true CAPTURE_COUNT=2 SENSOR_GAPS=false
check commit_pipeline commit_link_loss       MODES_OFF=13 KEEP_FIXED=true LINK_LOSS=true LOSS_LIMIT=5 SENSOR_GAPS=false CHANNEL_SKEW=false
check commit_pipeline commit_link_loss_skew  MODES_OFF=13 KEEP_FIXED=true LINK_LOSS=true LOSS_LIMIT=3 SENSOR_GAPS=false

# planted faults: no wack wait, the decision acting while cfg_moved is set, which shows as
# either of the two ownership failures the race causes (which comes first depends on the search),
# closed_seen left unmasked after a commit, a read taken again in the clock after its take, and
# a queue memory read that leaves out the word in flight
check_fault commit_pipeline commit_fault_no_ack "commit before every channel wrote the frame" \
  MODES_OFF=13 KEEP_FIXED=true NO_ACK_WAIT=true
check_fault commit_pipeline commit_fault_cfg_moved "live queue holds committed slots|live opens a slot of the held capture" \
  MODES_OFF=9 KEEP_FIXED=true CAPTURE_COUNT=1 CFG_MOVED_GATE=false
check_fault commit_pipeline commit_fault_closed_mask "commit before every channel wrote the frame" \
  MODES_OFF=13 KEEP_FIXED=true CLOSED_MASK=false
check_fault commit_pipeline commit_fault_read_again "read word of another slot|read buffer overrun" \
  MODES_OFF=13 KEEP_FIXED=true READ_TAKE_GATE=false
check_fault commit_pipeline commit_fault_flight_room "write queue head buffer overflow" \
  MODES_OFF=13 KEEP_FIXED=true FLIGHT_ROOM=false

exit $status
