#!/bin/sh
# Latency from each packet's last ingress SRAM read to its first egress SRAM write.
# Usage: scripts/latency.sh [limit in core cycles, default 11] [source folder with rtl/, model/ and tb/, default .]
set -e
cd "$(dirname "$0")/.."

limit=${1:-11}
source=${2:-.}
out=build/latency${2:+/$(basename "$(dirname "$2")")}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $out

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 3 \
  --top-module mbd_latency_tb --Mdir $out/obj -o mbd_latency_tb \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  $source/rtl/*.sv \
  $source/model/mbd_reference.sv $source/tb/mbd_bench.sv $source/tb/mbd_mac_driver.sv \
  $source/tb/mbd_framer.sv $source/tb/mbd_ring_master.sv $source/tb/mbd_latency_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }

$out/obj/mbd_latency_tb +limit=$limit > $out/latency.log 2>&1 || true
grep -v '^- ' $out/latency.log

# The figure must be there and the bench must have passed
grep -q '^FIGURE latency_core_cycles ' $out/latency.log
grep -v '^- ' $out/latency.log | tail -1 | grep -q '^BENCH PASS$'
