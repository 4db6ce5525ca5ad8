#!/bin/sh
# The kept-copy check on two small designs: a copy merged with its original must fail, copies kept apart must pass
set -u
cd "$(dirname "$0")/../.."
out=build/kept_copies
mkdir -p $out
# the apart case is the merged one with keep on the flag as well
sed -e 's/keep on the copy alone/both kept/' -e '0,/^  always_ff/s//  (* keep *)\n  always_ff/' \
  tests/cases/kept_copy_merged.sv > $out/kept_copy_apart.sv
grep -c '(\* keep \*)' $out/kept_copy_apart.sv | grep -qx 2 || { echo "FAIL kept_copies_apart: case not made"; exit 1; }

status=0
for case in merged apart; do
  source=tests/cases/kept_copy_$case.sv
  [ $case = apart ] && source=$out/kept_copy_apart.sv
  # synthesis names the source by its resolved path, build/ may be a link
  name=$(basename $source)
  yosys -q -l $out/$case.log -p "read_slang $source --top kept_copy_case; synth_ecp5 -nowidelut -top kept_copy_case -json $out/$case.json" \
    || { echo "FAIL kept_copies_$case: synthesis"; status=1; continue; }
  ${PYTHON:-python3} scripts/check_kept_copies.py $out/$case.json --sources $name > $out/$case.txt 2>&1
  result=$?
  cat $out/$case.txt
  # the merged case must fail on the missing twin, not on a crash
  grep -q "^FAIL .* [1-9][0-9]* without a twin" $out/$case.txt && found=twin || found=none
  case "$case:$result:$found" in
    merged:1:twin|apart:0:none) echo "PASS kept_copies_$case" ;;
    *) echo "FAIL kept_copies_$case: check exited $result"; status=1 ;;
  esac
done
exit $status
