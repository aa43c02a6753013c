#!/bin/sh
# Scan shift simulation of a stitched netlist in Verilator, with the kit's cells modelled from Liberty
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
if [ $# -lt 2 ] || [ ! -r "$1" ] || [ ! -r "$2" ]; then
  echo "usage: $0 STITCHED_NETLIST.v SCAN_CHAINS.txt (a readable netlist and the flow's chain file are needed)"
  echo "scan shift: 0 passed, 1 failed"
  exit 1
fi
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
chain_file=$2
out=${SCAN_DIR:-$root/build/scan_shift}
mkdir -p "$out"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
memories="$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"

fail() {
  echo "$1"
  echo "scan shift: 0 passed, 1 failed"
  exit 1
}

# Cell models from the Liberty functions
# Cells without a function (the clock gates) are left out here and modelled in cell_models.v.
yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1 ||
  fail "cell models not written, see $out/cells.log"

# Chains traced in the netlist and held to the flow's chain file
set -- "$netlist" --chain-file "$chain_file"
for lib in $cells $memories; do
  set -- "$@" --liberty "$lib"
done
python3 "$here/trace_chains.py" "$@" >"$out/chains.txt" || {
  cat "$out/chains.txt"
  fail "scan chains not traced"
}
cat "$out/chains.txt"
plusargs=$(awk '/^CHAIN / { printf "+chain%s=%s ", $2, $3 }' "$out/chains.txt")

# Build and run
verilator --binary --timing -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -Mdir "$out/obj" \
  "$out/cells.v" "$here/cell_models.v" "$netlist" "$here/scan_shift_tb.sv" >"$out/build.log" 2>&1 ||
  fail "the bench did not build, see $out/build.log"
status=0
# shellcheck disable=SC2086
"$out/obj/Vscan_shift_tb" +verilator+rand+reset+2 $plusargs >"$out/run.log" 2>&1 || status=$?
grep '^SCAN' "$out/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/run.log"; then
  fail "scan shift failed, see $out/run.log"
fi
echo "scan shift: 1 passed, 0 failed"
