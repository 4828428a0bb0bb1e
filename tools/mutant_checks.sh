#!/bin/bash
# White-box testbench in poppy on one RTL folder, or on a copy of it with a mutant patch applied.
# Usage: tools/mutant_checks.sh [--mutant PATCH --expect REGEX] RTL_FOLDER BUILD_FOLDER [SOURCE_FOLDER]
set -uo pipefail
cd "$(dirname "$0")/.."

mutant=
expect=
while [ $# -gt 0 ]; do
  case $1 in
    --mutant) mutant=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 2 ] || { [ -n "$mutant" ] && [ -z "$expect" ]; }; then
  echo "usage: tools/mutant_checks.sh [--mutant PATCH --expect REGEX] RTL_FOLDER BUILD_FOLDER [SOURCE_FOLDER]"
  exit 2
fi
rtl=$1
out=$2
source=${3:-$(dirname "$rtl")}
seconds=${MUTANT_SECONDS:-300}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
name=$rtl
[ -n "$mutant" ] && name="$(basename "$mutant" .patch) on $rtl"

models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
support="$source/model/mbd_reference.sv $source/tb/mbd_bench.sv $source/tb/mbd_mac_driver.sv
  $source/tb/mbd_framer.sv $source/tb/mbd_ring_master.sv"
bench="tb/mbd_whitebox.sv tb/mbd_sync_watch.sv tb/mbd_entry_watch.sv tb/mbd_buffer_watch.sv
  tb/mbd_whitebox_tb.sv"

# Tools and inputs
for tool in poppy timeout patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL $name: $tool not found"
    exit 2
  fi
done
if [ ! -f "$rtl/mbd.sv" ]; then
  echo "FAIL $name: no mbd.sv in $rtl"
  exit 2
fi
for file in $models $support $bench $mutant; do
  if [ ! -f "$file" ]; then
    echo "FAIL $name: $file not found"
    exit 2
  fi
done

rm -rf "$out"
mkdir -p "$out"
log=$out/whitebox.log

# The mutant on a copy; a patch that does not apply is an error
if [ -n "$mutant" ]; then
  cp -r "$rtl" "$out/rtl"
  if ! patch --force --forward --fuzz=0 -s -p1 -d "$out" -i "$(realpath "$mutant")" < /dev/null > "$out/patch.log" 2>&1; then
    echo "FAIL $name: the patch does not apply"
    cat "$out/patch.log"
    exit 2
  fi
  rtl=$out/rtl
fi

# One thread is enough for a run this short
status=0
timeout "$seconds" poppy sim +define+FUNCTIONAL --threads 1 --build-threads 1 --top mbd_whitebox_tb \
  $models "$rtl"/*.sv $support $bench > "$log" 2>&1 || status=$?

# Exit 0: passed; 1: ran to its end with failed checks; 2: anything else
errors=$(grep -c '^ERROR' "$log")
first=$(grep -m1 '^ERROR' "$log" | sed -E 's/^ERROR:? ([0-9.]+ ns: )?//')
if [ "$status" -eq 124 ]; then
  result=2
  echo "FAIL $name: timed out after $seconds s, see $log"
elif ! grep -qE '^BENCH (PASS|FAIL)' "$log"; then
  result=2
  echo "FAIL $name: exit $status with no result, see $log"
  tail -5 "$log"
elif [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && [ "$errors" -eq 0 ]; then
  result=0
elif [ "$status" -le 1 ] && [ "$errors" -gt 0 ]; then
  result=1
else
  result=2
  echo "FAIL $name: exit $status with no error reported, see $log"
fi

if [ -z "$mutant" ]; then
  if [ "$result" -eq 0 ]; then
    echo "pass $name: $(grep -E '^[0-9.]+ ns: [0-9]+ of [0-9]+ ' "$log" | sed -E 's/^[0-9.]+ ns: //' | paste -sd ';' | sed 's/;/, /g')"
  elif [ "$result" -eq 1 ]; then
    echo "FAIL $name: $errors errors, first: $first"
  fi
  exit "$result"
fi

# A mutant passes only when the bench ran to its end and one of its errors matches the expected line
if [ "$result" -eq 0 ]; then
  echo "FAIL $name: the mutant survived"
  exit 1
fi
if [ "$result" -eq 1 ]; then
  if ! grep -qE "^ERROR [0-9.]+ ns: .*$expect" "$log"; then
    echo "FAIL $name: $errors errors, none matching '$expect', first: $first"
    exit 1
  fi
  echo "killed $name: $(grep -m1 -E "^ERROR [0-9.]+ ns: .*$expect" "$log" | sed -E 's/^ERROR [0-9.]+ ns: //')"
  exit 0
fi
exit 1
