#!/usr/bin/env bash
# Wait states of the first transfer served after a core reset at the nominal
# clocks (core_clk 1.111 ns, hclk 2.5 ns). Applies core_reset_waits.patch to a
# copy of the bench in a scratch folder, builds it with Verilator and tallies,
# by the hclk edge after core_rst_n rises that samples the address phase:
#   back-to-back: the first read of RESULTS served in the bench's core reset
#                 trials (reads back to back from before the reset on);
#   single:       one read of CTRL issued 0 to 4 hclk cycles after the rise.
# The bench models no metastability. Usage: core_reset_waits.sh [scratch dir]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$(mktemp -d)}
seq_model=${ASAP7_SEQ_MODEL:-/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v}
[ -f "$seq_model" ] || { echo "FAIL: clock gate cell model $seq_model not found"; exit 1; }
mkdir -p "$work"
rm -rf "$work/src" && mkdir "$work/src"
cp -r "$root/rtl" "$root/tb" "$root/tests" "$work/src/"
cd "$work/src"
patch -p1 -s < "$root/runs/probes/core_reset_waits.patch"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module madoc_pal_tb \
  --timescale 1ns/1ps -f rtl/files.f tb/fakeram_256x128.v tb/fakeram_256x64.v tb/madoc_pal_tb.sv \
  "$seq_model" -o simv > verilator.log 2>&1 || { tail -n 20 verilator.log; echo "FAIL: build"; exit 1; }
for s in 4 5 6; do
  ./obj_dir/simv +test=core_first +period_ns=1.111 +hclk_ns=2.5 +trials=200 +pulse_trials=1 +seed=$s > b$s.log &
done
for s in 11 12 13 14 15 16; do
  ./obj_dir/simv +test=core_first +probe_single +period_ns=1.111 +hclk_ns=2.5 +trials=2500 +seed=$s > s$s.log &
done
wait
for f in b4 b5 b6 s11 s12 s13 s14 s15 s16; do
  grep -qx "BENCH PASS" $f.log && ! grep -q "BENCH FAIL" $f.log || { echo "FAIL: run $f did not pass"; exit 1; }
done
echo "back-to-back: count, edge, wait states of the first read served"
grep -h "^PROBE back-to-back" b*.log | awk '{print $8, $12}' | sort -n | uniq -c
echo "single: count, edge, wait states of reads served (ERROR reads left out)"
grep -h "^PROBE single" s*.log | awk '$6 == 0 {print $4, $8}' | sort -n | uniq -c
[ "$(grep -ch "^PROBE back-to-back" b*.log | paste -sd+ | bc)" = 600 ] || { echo "FAIL: back-to-back trials missing"; exit 1; }
[ "$(grep -ch "^PROBE single" s*.log | paste -sd+ | bc)" = 15000 ] || { echo "FAIL: single trials missing"; exit 1; }
