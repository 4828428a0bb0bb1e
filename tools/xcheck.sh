#!/bin/sh
# Four-state poppy run of the RTL through a reset held from time zero: no control output unknown.
# Usage: tools/xcheck.sh [RTL folder] [build folder] [bench]
set -e
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${2:-build/dft/xcheck}
bench=${3:-tb/mbd_xcheck_tb.sv}
threads=${SIM_THREADS:-4}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ ! -f "$rtl/mbd.sv" ]; then
  echo "xcheck: no mbd.sv in $rtl"
  exit 1
fi
if [ ! -f "$bench" ]; then
  echo "xcheck: $bench not found"
  exit 1
fi
mkdir -p "$out"
echo "xcheck: $rtl"

status=0
poppy sim +define+FUNCTIONAL --threads "$threads" --build-threads "$threads" --top mbd_xcheck_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$rtl"/*.sv "$bench" > "$out/xcheck.log" 2>&1 || status=$?

# A failing design can repeat its own assertion messages by the thousand
if [ "$(wc -l < "$out/xcheck.log")" -gt 80 ]; then
  head -40 "$out/xcheck.log"
  echo "..."
  tail -20 "$out/xcheck.log"
else
  cat "$out/xcheck.log"
fi

# Only a finished run that printed its pass line passes
[ "$status" -eq 0 ] && grep -qx 'XCHECK PASS' "$out/xcheck.log"
