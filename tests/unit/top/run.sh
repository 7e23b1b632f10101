#!/bin/sh
# ============================================================================
# run.sh : build and run the atr_top unit test over several seeds
# ============================================================================
# The top's RTL with stand-in slices (atr_slice.sv here): every beat that a
# slice sends and every status word is checked against the test's own model.
# Seen to fail on a bad input: with the quad queue's leftover select taken
# from port_valid_q[1] instead of [0] (rtl/atr_top_quad_queue.sv), seed 1
# ends 'FAIL top_tb: 42 errors' (wrong beats, status words outstanding).

set -e
cd "$(dirname "$0")/../../.."

out=${OUT:-build/top_rtl/unit}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}

mkdir -p "$out"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module top_tb -Mdir "$out/obj" -f tests/unit/top/files.f > "$out/build.log" 2>&1

status=0
for seed in $seeds; do
  if "$out/obj/Vtop_tb" +seed="$seed" > "$out/seed_$seed.log" 2>&1 &&
     grep -q "^PASS" "$out/seed_$seed.log"; then
    echo "seed $seed: $(grep "status words" "$out/seed_$seed.log")"
  else
    echo "seed $seed: FAIL, see $out/seed_$seed.log"
    status=1
  fi
done
exit $status
