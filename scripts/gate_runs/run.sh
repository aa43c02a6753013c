#!/bin/sh
# Testbench runs on a gate-level netlist of hydroid_rxtl in Verilator, with the kit's cells modelled from Liberty
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${GATE_DIR:-$root/build/gate_runs}
build_threads=4
jobs=${GATE_JOBS:-4}
run_seconds=${GATE_TIMEOUT:-300}
planned=1

fail() {
  echo "$1"
  echo "gate runs: 0 passed, $planned failed"
  exit 1
}

if [ $# -lt 1 ]; then
  fail "usage: $0 NETLIST.v [PLUSARGS...] (default: the runs of the extra bench)"
fi
netlist_arg=$1
shift

for tool in python3 yosys verilator timeout; do
  command -v "$tool" >/dev/null 2>&1 || fail "$tool not found"
done
rm -rf "$out/runs"
mkdir -p "$out/runs"
out=$(cd "$out" && pwd)

# Bench sources and runs from design.json and the sign-off configuration
# Each plusargs entry is one line of runs.txt. Without entries on the command line they are those of the
# extra bench of the bench's own top, which must list the same files, since only one bench is built here.
for entry in "$@"; do
  echo "$entry"
done >"$out/runs_given.txt"
python3 - "$root" "$out" >"$out/plan.log" 2>&1 <<'EOF' || { cat "$out/plan.log"; fail "bench or runs not read"; }
import json, os, sys, tomllib

root, out = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "design.json")))
config = tomllib.load(open(os.path.join(root, "signoff", "hydroid_rxtl.toml"), "rb"))
bench = design["bench"]

runs = [line.strip() for line in open(os.path.join(out, "runs_given.txt")) if line.strip()]
if not runs:
    extras = [extra for extra in config.get("extra_bench", []) if extra["top"] == bench["top"]]
    if not extras:
        sys.exit("no [[extra_bench]] of %s in signoff/hydroid_rxtl.toml" % bench["top"])
    for extra in extras:
        if extra["files"] != bench["files"] or extra.get("inc", []) != (bench.get("inc") or []):
            sys.exit("an extra bench of %s lists other files than design.json" % bench["top"])
        runs += extra["plusargs"]

with open(os.path.join(out, "bench.f"), "w") as sources:
    for path in bench.get("inc") or []:
        sources.write("-I%s\n" % os.path.join(root, path))
    for name, value in (bench.get("defines") or {}).items():
        sources.write("+define+%s=%s\n" % (name, value))
    for path in bench["files"]:
        sources.write("%s\n" % os.path.join(root, path))
with open(os.path.join(out, "runs.txt"), "w") as listing:
    listing.write("".join(run + "\n" for run in runs))
with open(os.path.join(out, "bench.env"), "w") as settings:
    settings.write("design_top=%s\n" % design["top"])
    settings.write("bench_top=%s\n" % bench["top"])
    settings.write("timescale=%s\n" % bench.get("timescale", "1ns/1ps"))
    settings.write("period_ns=%s\n" % design["clocks"][0]["period_ns"])
    settings.write("macros='%s'\n" % " ".join(design["macros"]))
EOF
. "$out/bench.env"
planned=$(( $(wc -l <"$out/runs.txt") * 4 ))

# Netlist and models
[ -r "$netlist_arg" ] || fail "netlist $netlist_arg not found"
netlist=$(cd "$(dirname "$netlist_arg")" && pwd)/$(basename "$netlist_arg")
grep -q "^module $design_top *(" "$netlist" || fail "netlist $netlist has no module $design_top"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog
memories=
for model in $macros; do
  case $model in
    RM_IHPSG13_1P_*) core=RM_IHPSG13_1P_core_behavioral_bm_bist ;;
    RM_IHPSG13_2P_*) core=RM_IHPSG13_2P_core_behavioral_bm_bist_ideal ;;
    *) fail "no kit model known for macro $model" ;;
  esac
  for file in "$sram/$model.v" "$sram/$core.v"; do
    [ -r "$file" ] || fail "SRAM model $file not found"
    case " $memories " in
      *" $file "*) ;;
      *) memories="$memories $file" ;;
    esac
  done
done
[ -r "$cells" ] || fail "cell library $cells not found"

# Cell models from the Liberty functions, and the clock gates from the scan shift models
# The scan shift models also hold empty SRAMs, so only the clock gate modules are taken from that file.
yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1 ||
  fail "cell models not written, see $out/cells.log"
awk '/^module sg13g2_s?lgcp_1 /, /^endmodule/' "$here/../scan_shift/cell_models.v" >"$out/clock_gates.v"
[ "$(grep -c '^module' "$out/clock_gates.v")" -eq 2 ] || fail "clock gate models not found in scan_shift/cell_models.v"
for cell in $(grep -oE '^ *sg13g2_[a-z0-9_]+ ' "$netlist" | sort -u); do
  grep -q "^module $cell *(" "$out/cells.v" "$out/clock_gates.v" || fail "no model of cell $cell"
done

# Build
# FUNCTIONAL selects the SRAM models without timing checks. Verilator puts the bench's initial blocks into
# one C++ file of about 19 MB, which takes 13 minutes to compile at the default -Os and under two at -O0, so
# the model is compiled at -O0 and its runs take about three times longer.
start=$(date +%s)
# shellcheck disable=SC2086
verilator --binary --timing -j "$build_threads" --top-module "$bench_top" --timescale "$timescale" \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O0 \
  -Mdir "$out/obj" -o bench "$out/cells.v" "$out/clock_gates.v" $memories "$netlist" -f "$out/bench.f" \
  >"$out/build.log" 2>&1 || fail "the bench did not build on $netlist, see $out/build.log"
echo "built on $netlist in $(( $(date +%s) - start )) s"

# Runs: three random start states and all ones for every entry
# The period of the first clock goes last, as at sign-off.
: >"$out/names.txt"
while read -r entry; do
  base=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  for start_state in random1 random2 random3 ones; do
    case $start_state in
      random*) state="+verilator+seed+${start_state#random} +verilator+rand+reset+2" ;;
      ones) state="+verilator+rand+reset+1" ;;
    esac
    name=$base.$start_state
    echo "cd $root && exec $out/obj/bench $state $entry +period_ns=$period_ns" >"$out/runs/$name.cmd"
    echo "$name" >>"$out/names.txt"
  done
done <"$out/runs.txt"

# The time limit covers one run, and a run cut off by it fails.
xargs -P "$jobs" -I NAME sh -c '
  begin=$(date +%s)
  status=0
  timeout -k 10 "$1" sh "$2/NAME.cmd" >"$2/NAME.log" 2>&1 || status=$?
  echo "$status $(( $(date +%s) - begin ))" >"$2/NAME.status"
' run "$run_seconds" "$out/runs" <"$out/names.txt" || true

# Verdicts
# Verilator reports its own end of run on lines that begin with "- ", which are not the bench's output.
passed=0
failed=0
while read -r name; do
  log=$out/runs/$name.log
  status=none
  seconds=-
  if [ -r "$out/runs/$name.status" ]; then
    read -r status seconds <"$out/runs/$name.status"
  fi
  last=$(grep -v -e '^- ' -e '^ *$' "$log" | tail -n 1)
  problem=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" || true)
  if [ "$status" = none ]; then
    verdict="FAIL (not run)"
  elif [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    verdict="FAIL (time-out after $run_seconds s)"
  elif [ -n "$problem" ]; then
    verdict="FAIL ($problem)"
  elif [ "$status" -ne 0 ]; then
    verdict="FAIL (exit status $status)"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict="FAIL (last line: $last)"
  else
    verdict=PASS
  fi
  case $verdict in
    PASS) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  printf '%-36s %5s s  %s\n' "$name" "$seconds" "$verdict"
done <"$out/names.txt"

echo "gate runs: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
