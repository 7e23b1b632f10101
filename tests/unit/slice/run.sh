#!/bin/sh
# ============================================================================
# run.sh : atr_slice unit tests on Verilator and Icarus
# ============================================================================

set -u
cd "$(dirname "$0")/../../.."

here=tests/unit/slice
out=${OUT:-build/slice_unit}
seeds=${SEEDS:-"1 2 3"}
passed=0
failed=0

mkdir -p "$out"

result() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1, see $3"
  fi
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
fp_files="rtl/atr_fp_pkg.sv rtl/atr_fp_offset_convert.sv rtl/atr_fp_mul_reduce.sv
          rtl/atr_fp_mul_round.sv rtl/atr_fp_add_align.sv rtl/atr_fp_add_sum.sv
          rtl/atr_fp_add_round.sv"

verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module fp_bench \
  -Mdir "$out/fp_obj" $fp_files $here/fp_bench.sv > "$out/fp_build.log" 2>&1
result "verilator build fp_bench" $? "$out/fp_build.log"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module slice_bench -Mdir "$out/slice_obj" -f $here/files.f $here/slice_bench.sv \
  > "$out/slice_build.log" 2>&1
result "verilator build slice_bench" $? "$out/slice_build.log"

iverilog -g2012 -s fp_bench -o "$out/fp_bench.vvp" $fp_files $here/fp_bench.sv \
  > "$out/fp_icarus_build.log" 2>&1
result "icarus build fp_bench" $? "$out/fp_icarus_build.log"

iverilog -g2012 -s slice_bench -o "$out/slice_bench.vvp" -f $here/files.f $here/slice_bench.sv \
  > "$out/slice_icarus_build.log" 2>&1
result "icarus build slice_bench" $? "$out/slice_icarus_build.log"

# ----------------------------------------------------------------------------
# FP units against the exact reference
# ----------------------------------------------------------------------------
python3 $here/fp_vectors.py 300000 1 > "$out/fp_vectors.txt"
head -n 20000 "$out/fp_vectors.txt" > "$out/fp_vectors_short.txt"

"$out/fp_obj/Vfp_bench" +vectors="$out/fp_vectors.txt" > "$out/fp_verilator.log" 2>&1
grep -q "^PASS 300000 vectors" "$out/fp_verilator.log"
result "verilator fp 300000 vectors" $? "$out/fp_verilator.log"

vvp -n "$out/fp_bench.vvp" +vectors="$out/fp_vectors_short.txt" > "$out/fp_icarus.log" 2>&1
grep -q "^PASS 20000 vectors" "$out/fp_icarus.log"
result "icarus fp 20000 vectors" $? "$out/fp_icarus.log"

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

# scenario SIMULATOR KIND SEED NAME [PLUSARGS]: steady and large runs with
# shd_ready high must also give exactly 48 cycles a wave.
scenario() {
  simulator=$1
  kind=$2
  seed=$3
  name=$4
  shift 4
  case_file="$out/$kind$seed.txt"
  log="$out/$simulator-$name.log"
  [ -f "$case_file" ] || python3 $here/slice_scenario.py generate "$kind" "$seed" "$case_file"
  if [ "$simulator" = verilator ]; then
    "$out/slice_obj/Vslice_bench" +scenario="$case_file" +log="$log.trace" "$@" > "$log" 2>&1
  else
    vvp -n "$out/slice_bench.vvp" +scenario="$case_file" +log="$log.trace" "$@" > "$log" 2>&1
  fi
  python3 $here/slice_scenario.py check "$case_file" "$log.trace" >> "$log" 2>&1
  status=$?
  if ! grep -q "^DONE" "$log" || grep -q -E "^FAIL|ERROR|FATAL|%Error|%Fatal" "$log"; then
    status=1
  fi
  if [ "$name" = "$kind$seed" ] && { [ "$kind" = steady ] || [ "$kind" = large ]; }; then
    grep -q "FIGURE wave_interval max 48 mean 48.00" "$log" || status=1
  fi
  result "$simulator $name $*" $status "$log"
}

for seed in $seeds; do
  for kind in steady large mixed small burst; do
    scenario verilator $kind $seed $kind$seed
  done
  scenario verilator mixed $seed mixed$seed-shd1 +shd=1
  scenario verilator steady $seed steady$seed-shd2 +shd=2
  scenario verilator burst $seed burst$seed-shd2 +shd=2
  scenario verilator mixed $seed mixed$seed-gaps +gap=1 +flat_latency=0
  scenario verilator small $seed small$seed-fast +flat_latency=3 +shd=1
  scenario verilator mixed $seed mixed$seed-a1 +a1=1 +stream=1
  scenario verilator mixed $seed mixed$seed-a1worst +a1=2 +stream=1
  scenario verilator steady $seed steady$seed-a1worst +a1=2 +stream=1
  scenario verilator mixed $seed mixed$seed-late +late_reset=1 +verilator+rand+reset+2 +verilator+seed+$seed
done

scenario icarus steady 1 steady1
scenario icarus mixed 1 mixed1-a1worst +a1=2 +stream=1 +flat_latency=0
scenario icarus small 1 small1-shd1 +shd=1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
