#!/bin/bash
# The top-level bench in poppy from random two-state start states of the block: every run must
# finish with BENCH PASS and no assertion of the RTL may fire, before or after reset.
# Usage: tools/random_start.sh [RTL folder] [build folder] [seeds] [design JSON]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/dft/random_start}
seeds=${3:-"1 2"}
design=${4:-design.json}
jobs=${SIM_JOBS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ ! -f "$rtl/mbd.sv" ]; then
  echo "random start: no mbd.sv in $rtl"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# Bench files and runs as the design's JSON lists them
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
tests=$(python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ -z "$bench_files" ] || [ -z "$tests" ]; then
  echo "random start: no bench files or runs in $design"
  exit 1
fi

run_one() {
  local seed=$1 test=$2 log=$out/${2}_seed$1.log status=0
  timeout 300 poppy sim +define+FUNCTIONAL --two-state=random:"$seed" --two-state-module mbd --top mbd_tb \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$rtl"/*.sv $bench_files +test="$test" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q '^ERROR' "$log"; then
    echo "pass $test seed $seed"
  else
    echo "FAIL $test seed $seed: exit $status, $(grep -c '^ERROR' "$log") errors, first: $(grep -m1 '^ERROR' "$log")"
  fi
}
export -f run_one
export cells sram rtl out bench_files

for seed in $seeds; do
  for test in $tests; do
    echo "$seed $test"
  done
done | xargs -P "$jobs" -n 2 bash -c 'run_one "$0" "$1"' | sort > "$out/summary.txt"

cat "$out/summary.txt"
runs=$(wc -l < "$out/summary.txt")
failed=$(grep -c '^FAIL' "$out/summary.txt")
expected=$(( $(echo $seeds | wc -w) * $(echo $tests | wc -w) ))
if [ "$runs" -ne "$expected" ] || [ "$failed" -ne 0 ]; then
  echo "RANDOM START FAIL: $failed of $runs runs failed, $expected expected"
  exit 1
fi
echo "RANDOM START PASS: $runs runs"
