#!/bin/sh
# Four-state reset check of the top in poppy, on the RTL or on the sources given (a netlist, say)
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_DIR:-$root/build/xcheck}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

# Sources: the RTL unless others are given
if [ $# -eq 0 ]; then
  set -- "$root"/rtl/*.sv
fi

# The kit's cell and SRAM models are read as libraries, so that only the parts in use are built
{
  echo "-v $cells/sg13g2_udp.v"
  echo "-v $cells/sg13g2_stdcell.v"
  for model in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
      RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "-v $sram/$model.v"
  done
  for file in "$@"; do
    echo "$file"
  done
  echo "$root/scripts/xcheck/xcheck_tb.sv"
} >"$out/sources.f"

status=0
poppy sim --top xcheck_tb --seed 1 --threads 4 --build-threads 4 -nospecify \
  --timescale 1ns/1ps -f "$out/sources.f" \
  >"$out/xcheck.log" 2>&1 || status=$?
grep '^XCHECK' "$out/xcheck.log" || true

# Only a run that ends with the pass line and a zero exit passes
if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  tail -n 20 "$out/xcheck.log"
  echo "xcheck: 0 passed, 1 failed"
  exit 1
fi
echo "xcheck: 1 passed, 0 failed"
