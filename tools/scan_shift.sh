#!/bin/sh
# Scan shift simulation of a stitched netlist in poppy, with the kit's cell and SRAM models.
# Usage: tools/scan_shift.sh [netlist] [scan report] [build folder] [bench]
set -e
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/results/6_final.v}
report=${2:-$(dirname "$netlist")/../reports/scan_chains.txt}
out=${3:-build/dft/scan_shift}
bench=${4:-tb/mbd_scan_shift_tb.sv}
threads=${SIM_THREADS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for file in "$netlist" "$report" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "scan shift: $file not found"
    exit 1
  fi
done
mkdir -p "$out"

# Chain lengths: the flops of each chain in the layout's scan report
lengths=$(awk '$2 == "flop" { count[$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' "$report")
echo "scan shift: $netlist"
echo "scan shift: $report"

# Zero delay: connectivity and length are checked here, and shift timing by the shift-mode analysis
status=0
poppy sim -nospecify +define+FUNCTIONAL --threads "$threads" --build-threads "$threads" \
  --top mbd_scan_shift_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$netlist" "$bench" $lengths > "$out/scan_shift.log" 2>&1 || status=$?

# A failing design can repeat its own assertion messages by the thousand
if [ "$(wc -l < "$out/scan_shift.log")" -gt 80 ]; then
  head -40 "$out/scan_shift.log"
  echo "..."
  tail -20 "$out/scan_shift.log"
else
  cat "$out/scan_shift.log"
fi

# Only a finished run that printed its pass line passes
[ "$status" -eq 0 ] && grep -qx 'SCAN SHIFT PASS' "$out/scan_shift.log"
