#!/bin/sh
# Aligner against placed eyes, from the repository root
set -u
out=build/sensor/tb_aligner_eye
mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_aligner_eye \
  rtl/pkg/kinabalu_pkg.sv rtl/sensor/sensor_aligner.sv tb/sensor/aligner_checks.sv tb/sensor/tb_aligner_eye.sv \
  --Mdir $out/obj -o tb_aligner_eye > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "FAIL tb_aligner_eye: build"; exit 1; }
$out/obj/tb_aligner_eye > $out/run.log 2>&1
grep -v '^-' $out/run.log | tail -20
grep -q '^PASS tb_aligner_eye' $out/run.log
