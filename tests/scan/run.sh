#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of a gate-level level
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/run.sh atr_slice SLICE.odb|SLICE.v
       tests/scan/run.sh atr_top TOP.odb|TOP.v SLICE.odb|SLICE.v
environment: OUT (build/scan_sim/LEVEL), THREADS (4), SEED (1),
             SCAN_CASE (sed script applied to the first netlist),
             BUILD_TIMEOUT (3600 s), SIM_TIMEOUT (1800 s)"

fail() {
  echo "scan shift: FAIL, $*"
  exit 1
}

# A Python step prints its own FAIL line, except when it crashes.
step() {
  local log=$1
  shift
  python3 tests/scan/scan_chains.py "$@" 2>&1 | tee "$log"
  [ "${PIPESTATUS[0]}" -eq 0 ] && return 0
  grep -q "^scan shift: FAIL" "$log" || echo "scan shift: FAIL, scan_chains.py $1 stopped, see $log"
  exit 1
}

# ----------------------------------------------------------------------------
# Arguments and tools
# ----------------------------------------------------------------------------
level=${1:-}
case "$level" in
  atr_slice) [ $# -eq 2 ] || { echo "$usage"; fail "atr_slice takes one netlist"; } ;;
  atr_top)   [ $# -eq 3 ] || { echo "$usage"; fail "atr_top takes the top and the slice netlist"; } ;;
  *)         echo "$usage"; fail "unknown level '$level'" ;;
esac
shift

out=${OUT:-build/scan_sim/$level}
threads=${THREADS:-4}
seed=${SEED:-1}
build_timeout=${BUILD_TIMEOUT:-3600}
sim_timeout=${SIM_TIMEOUT:-1800}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
tail_bits=2048

[ "$threads" -ge 1 ] && [ "$threads" -le 4 ] || fail "THREADS must be 1 to 4"
case "$out" in
  build/?*) ;;
  *) fail "OUT must be a folder under build/" ;;
esac
for tool in python3 verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$@" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"; do
  [ -f "$file" ] || fail "$file not found"
done
if [ -n "${SCAN_CASE:-}" ] && [ ! -f "$SCAN_CASE" ]; then
  fail "$SCAN_CASE not found"
fi

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# A database is written out by OpenROAD. The first netlist is the level's own
# and takes the test case, if one is given.
netlists=()
for input in "$@"; do
  name=$(basename "${input%.*}")
  index=${#netlists[@]}
  netlist=$out/netlist_${index}_$name.v
  case "$input" in
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found"
      SCAN_ODB=$input SCAN_NETLIST=$netlist timeout 600 \
        openroad -no_init -exit tests/scan/netlist.tcl > "$out/netlist_$index.log" 2>&1
      [ $? -eq 0 ] && [ -s "$netlist" ] || fail "no netlist from $input, see $out/netlist_$index.log"
      ;;
    *.v)
      netlist=$input
      ;;
    *)
      fail "$input is neither .odb nor .v"
      ;;
  esac
  if [ "$index" -eq 0 ] && [ -n "${SCAN_CASE:-}" ]; then
    edited=$out/case_$name.v
    sed -f "$SCAN_CASE" "$netlist" > "$edited" || fail "sed failed on $SCAN_CASE"
    cmp -s "$netlist" "$edited" && fail "$SCAN_CASE changes nothing in $input"
    echo "case: $SCAN_CASE on $input"
    netlist=$edited
  fi
  netlists+=("$netlist")
done

# ----------------------------------------------------------------------------
# Chain count
# ----------------------------------------------------------------------------
step "$out/count.log" count --top "$level" --out "$out/expected.txt" "${netlists[@]}"

# ----------------------------------------------------------------------------
# Scan input fanout
# ----------------------------------------------------------------------------
# A fault here does not stop the run, so that the capture below is still
# simulated on the same netlist. The final check fails on it.
python3 tests/scan/scan_chains.py fanout --top "$level" "${netlists[@]}" 2>&1 | tee "$out/fanout.log"
fanout_status=${PIPESTATUS[0]}
failed_fanout=()
if [ "$fanout_status" -ne 0 ]; then
  grep -q "^scan shift: FAIL" "$out/fanout.log" || echo "scan shift: FAIL, scan_chains.py fanout stopped, see $out/fanout.log"
  failed_fanout=(--failed-fanout "$out/fanout.log")
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The project's clock gate and tie models come first, so that Verilator keeps
# them over the kit's definitions of the same names.
models=(tests/models/*.sv tests/scan/scan_flops.sv rtl/models/*.sv)
kit=("$cells"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v "$cells/empty.v")

step "$out/wrappers.log" wrappers --out "$out/wrappers.v" \
  --models "${models[@]}" "${kit[@]}" -- "${netlists[@]}"

define=()
[ "$level" = atr_top ] && define=(-DSCAN_TOP)
timeout "$build_timeout" verilator --binary --timing -j "$threads" "${define[@]}" \
  --top-module scan_bench -Mdir "$out/obj" --timescale 1ns/10ps \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP \
  tests/scan/scan_bench.sv "${models[@]}" "$out/wrappers.v" "${kit[@]}" "${netlists[@]}" \
  > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "build timed out after $build_timeout s, see $out/build.log"
[ $status -eq 0 ] && [ -x "$out/obj/Vscan_bench" ] || fail "build failed, see $out/build.log"
built=$(date +%s)

# ----------------------------------------------------------------------------
# Shift, capture and check
# ----------------------------------------------------------------------------
# Every register starts from random state, so the cycles before a chain is
# filled show nothing that could pass for a shifted pattern.
longest=$(awk 'BEGIN { max = 0 } $2 > max { max = $2 } END { print max }' "$out/expected.txt")
cycles=$((longest + tail_bits))
capture_cycles=4

# The random run repeats the low run with the same seed and differs from it
# only in scan_in during the capture clocks. Memories are written while the
# chains shift, so a second load in one run would not restore the state.
bench() {
  local mode=$1 trace=$2 log=$3
  timeout "$sim_timeout" "$out/obj/Vscan_bench" +cycles=$cycles +seed=$seed +trace="$trace" \
    +capture=$capture_cycles +capture_in=$mode +unload="$out/unload_$mode.txt" +unload_cycles=$longest \
    +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
}

if [ "$threads" -ge 2 ]; then
  bench low "$out/trace.txt" "$out/sim.log" &
  low_job=$!
  bench random "$out/trace_random.txt" "$out/sim_random.log"
  random_status=$?
  wait $low_job
  low_status=$?
else
  bench low "$out/trace.txt" "$out/sim.log"
  low_status=$?
  bench random "$out/trace_random.txt" "$out/sim_random.log"
  random_status=$?
fi

for run in "$low_status $out/sim.log" "$random_status $out/sim_random.log"; do
  read -r status log <<< "$run"
  [ "$status" -eq 124 ] && fail "simulation timed out after $sim_timeout s, see $log"
  [ "$status" -eq 0 ] && grep -q "^DONE $cycles cycles" "$log" && grep -q "^UNLOADED $longest cycles" "$log" \
    || fail "simulation failed, see $log"
done
cmp -s "$out/trace.txt" "$out/trace_random.txt" \
  || fail "the low and random capture runs differ before the capture, see $out/trace_random.txt"
finished=$(date +%s)

echo "$level: build $((built - start)) s, shift and capture $((finished - built)) s"
step "$out/check.log" check --tail $tail_bits --capture "$out/unload_low.txt" "$out/unload_random.txt" \
  "${failed_fanout[@]}" "$out/expected.txt" "$out/trace.txt"
