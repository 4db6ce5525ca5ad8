#!/bin/bash
# make release: synthesis, four seeds side by side, their checks, the bitstream and the netlist runs
#
# A release is made from a clean checkout with build/ empty. RELEASE_ANY_TREE=1 allows a trial
# run on a changed tree or a used build/, and the stage table then says so.
set -u
cd "$(dirname "$0")/.."
committed=${SEED:-4}
python=${PYTHON:-python3}

mkdir -p build
leftovers=$(ls -A build | grep -v '^release$' | tr '\n' ' ')
changes=$(git status --porcelain --untracked-files=no | wc -l)
if { [ -n "$leftovers" ] || [ "$changes" -ne 0 ]; } && [ "${RELEASE_ANY_TREE:-0}" != 1 ]; then
  echo "release: not a clean checkout with build/ empty (build/ holds: ${leftovers:-nothing}; $changes changed files)"
  exit 1
fi

rm -rf build/release
mkdir -p build/release
table=build/release/stages.md
status=0

{
  echo "# Release run"
  echo
  echo "Commit $(git rev-parse HEAD), committed seed $committed, started $(date -u '+%Y-%m-%d %H:%M:%S') UTC."
  echo "Changed tracked files at the start: $changes. build/ at the start held: ${leftovers:-nothing}."
  echo
  echo "| Stage | Wall time (s) | Exit |"
  echo "|---|---|---|"
} > "$table"

stage() {
  local name=$1 start rc
  shift
  start=$(date +%s)
  "$@" > "build/release/$name.log" 2>&1
  rc=$?
  echo "| $name | $(( $(date +%s) - start )) | $rc |" >> "$table"
  [ "$rc" -eq 0 ] || status=1
  return "$rc"
}

stage synth make synth || { cat "$table"; exit 1; }
stage kept_copies "$python" scripts/check_kept_copies.py build/synth/kinabalu_top.json

# the four seeds and the two netlist runs side by side
for seed in 1 2 3 4; do
  stage "pnr_seed$seed" make pnr SEED=$seed &
done
stage netlist_smoke make netlist-smoke &
stage four_state make four-state &
wait
# A stage run in the background reports its exit only in the table. A seed that misses a clock
# exits non-zero by design, and the seed table below applies the release rule to the seeds.
grep -v '^| pnr_seed' "$table" | grep -q '| [1-9][0-9]* |$' && status=1

stage seed_table "$python" scripts/release_table.py --committed "$committed" --out build/release/seeds.md
stage bitstream ecppack --compress "build/pnr/seed$committed/kinabalu_top.config" "build/pnr/seed$committed/kinabalu_top.bit"

echo "Finished $(date -u '+%Y-%m-%d %H:%M:%S') UTC." >> "$table"
cat "$table" build/release/seeds.md
[ "$status" -eq 0 ] && echo "release: pass" || echo "release: FAIL"
exit "$status"
