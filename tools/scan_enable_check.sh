#!/bin/sh
# The bench's scan_enable run in poppy under a top that watches the SRAM enable pins.
# Usage: tools/scan_enable_check.sh [RTL folder] [bench folder, with tb/ and model/] [build folder]
set -e
cd "$(dirname "$0")/.."

rtl=${1:-build/eco1/src/rtl}
bench=${2:-build/eco1/src}
out=${3:-build/eco1/bench/scan_enable_check}
threads=${SIM_THREADS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$rtl/mbd.sv" "$bench/tb/mbd_tb.sv" "$bench/tb/mbd_macro_enable_check.sv"; do
  if [ ! -f "$file" ]; then
    echo "scan enable check: $file not found"
    exit 1
  fi
done
mkdir -p "$out"
echo "scan enable check: $rtl with the bench in $bench"

status=0
poppy sim +define+FUNCTIONAL --threads "$threads" --build-threads "$threads" --top mbd_macro_enable_check \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$rtl"/*.sv "$bench/model/mbd_reference.sv" "$bench/tb/mbd_bench.sv" "$bench/tb/mbd_mac_driver.sv" \
  "$bench/tb/mbd_framer.sv" "$bench/tb/mbd_ring_master.sv" "$bench/tb/mbd_tb.sv" \
  "$bench/tb/mbd_macro_enable_check.sv" +test=scan_enable > "$out/scan_enable_check.log" 2>&1 || status=$?

if [ "$(wc -l < "$out/scan_enable_check.log")" -gt 80 ]; then
  head -40 "$out/scan_enable_check.log"
  echo "..."
  tail -20 "$out/scan_enable_check.log"
else
  cat "$out/scan_enable_check.log"
fi

# Both the bench and the watch must have finished and passed
[ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$out/scan_enable_check.log" \
  && grep -q '^MACRO ENABLE CHECK PASS' "$out/scan_enable_check.log"
