#!/usr/bin/env bash
# ============================================================================
# run.sh : quad queue bound proofs of the slice
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/slice_queue/run.sh
environment: OUT (build/slice_queue/proof), THREADS (2),
             BOUND_DEPTH (36), A1_DEPTH (36), REACH_DEPTH (16),
             TIMEOUT (2400 s for each proof)"

fail() {
  echo "slice_queue proof: FAIL, $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Arguments and tools
# ----------------------------------------------------------------------------
[ $# -eq 0 ] || { echo "$usage"; fail "no arguments are taken"; }
out=${OUT:-build/slice_queue/proof}
threads=${THREADS:-2}
bound_depth=${BOUND_DEPTH:-36}
a1_depth=${A1_DEPTH:-36}
reach_depth=${REACH_DEPTH:-16}
limit=${TIMEOUT:-2400}
here=tests/slice_queue
queue_assert='assert (!(port_valid && queue_count && !pop));'

case "$out" in
  build/?*) ;;
  *) fail "OUT must be a folder under build/" ;;
esac
for number in "$threads" "$bound_depth" "$a1_depth" "$reach_depth" "$limit"; do
  case "$number" in
    ''|*[!0-9]*|0) fail "THREADS, the depths and TIMEOUT must be positive integers" ;;
  esac
done
for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 timeout sed cmp patch; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rtl_files="atr_pkg.sv atr_fp_pkg.sv atr_clock_gate.sv atr_fp_offset_convert.sv atr_slice_arbiter.sv
           atr_slice_flat.sv atr_slice_readout.sv atr_sram_256x128.sv atr_sram_64x256.sv atr_slice.sv"
proof_files="bound.sby bound.sv macros.sv"
for file in $rtl_files; do
  [ -f "rtl/$file" ] || fail "rtl/$file not found"
done
for file in $proof_files; do
  [ -f "$here/$file" ] || fail "$here/$file not found"
done
for file in tests/models/ICGx1_ASAP7_75t_R.sv eco/a1_slice.patch; do
  [ -f "$file" ] || fail "$file not found"
done

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# RTL sets
# ----------------------------------------------------------------------------
# Each set is a folder of slice sources. a0 is rtl/ as it stands, a1 has
# the stepping A1 patch applied, and each bad input is a sed script on
# rtl/atr_slice.sv (tests/cases/slice_queue_*.sed).
make_set() {
  local name=$1
  local dir=$out/rtl_$name

  mkdir -p "$dir"
  for file in $rtl_files; do
    cp "rtl/$file" "$dir/"
  done
  echo "$dir"
}

a0=$(make_set a0)
a1=$(make_set a1)
mkdir -p "$out/a1_patch/rtl"
for file in atr_slice.sv atr_slice_arbiter.sv; do
  cp "rtl/$file" "$out/a1_patch/rtl/"
done
patch -d "$out/a1_patch" -p0 --forward --no-backup-if-mismatch < eco/a1_slice.patch \
  > "$out/a1_patch/patch.log" 2>&1 ||
  fail "eco/a1_slice.patch does not apply, see $out/a1_patch/patch.log"
grep -q "offset\|fuzz" "$out/a1_patch/patch.log" &&
  fail "eco/a1_slice.patch applies only with an offset or fuzz, see $out/a1_patch/patch.log"
cp "$out/a1_patch/rtl/atr_slice.sv" "$out/a1_patch/rtl/atr_slice_arbiter.sv" "$a1/"

cases=(tests/cases/slice_queue_*.sed)
[ -f "${cases[0]}" ] || fail "no tests/cases/slice_queue_*.sed found"
for case_file in "${cases[@]}"; do
  name=$(basename "$case_file" .sed)
  dir=$(make_set "$name")
  sed -f "$case_file" rtl/atr_slice.sv > "$dir/atr_slice.sv" || fail "sed failed on $case_file"
  cmp -s rtl/atr_slice.sv "$dir/atr_slice.sv" && fail "$case_file changes nothing"
done

# ----------------------------------------------------------------------------
# Proof runs
# ----------------------------------------------------------------------------
# stage NAME SET copies the sources and the proof files into OUT/NAME.
stage() {
  local name=$1
  local set=$2
  local dir=$out/$name

  mkdir -p "$dir"
  cp "$set"/*.sv "$dir/"
  for file in $proof_files; do
    cp "$here/$file" "$dir/"
  done
  cp tests/models/ICGx1_ASAP7_75t_R.sv "$dir/"
}

# run_bound NAME SET TASK DEPTH DEFINES runs one task of bound.sby.
run_bound() {
  local name=$1
  local set=$2
  local task=$3
  local depth=$4
  local defines=$5
  local dir=$out/$name
  local line

  stage "$name" "$set"
  [ "$(grep -cF "$queue_assert" "$dir/atr_slice.sv")" -eq 1 ] ||
    { echo "$name: ERROR, the queue assertion is not in atr_slice.sv once" > "$dir/verdict"; return; }
  line=$(grep -nF "$queue_assert" "$dir/atr_slice.sv" | cut -d: -f1)
  sed -i -e "s/@LINE@/$line/" -e "s/@DEPTH@/$depth/" -e "s/@DEFINES@/$defines/" "$dir/bound.sby"
  (cd "$dir" && timeout "$limit" sby -f bound.sby "$task" > sby.log 2>&1)
  verdict "$name" $? "$dir/sby.log"
}

# A bounded run passes when sby says PASS and fails when the engine reports
# a failed assertion. Anything else, a time-out included, is an error.
verdict() {
  local name=$1
  local status=$2
  local log=$3
  local dir=$out/$name
  local done_line

  done_line=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "TIMEOUT" > "$dir/verdict"
  elif [ "$done_line" = PASS ] && [ "$status" -eq 0 ]; then
    echo "PASS" > "$dir/verdict"
  elif [ "$done_line" = FAIL ] || grep -q "Status returned by engine: FAIL" "$log"; then
    echo "FAIL" > "$dir/verdict"
  else
    echo "ERROR" > "$dir/verdict"
  fi
}

# Runs go THREADS at a time, each a single-threaded solver
jobs_list=(
  "bound bound_a0 $a0 bound $bound_depth"
  "bound bound_a1 $a1 bound $a1_depth"
  "bound reach_wait $a0 reach $reach_depth -DREACH_WAIT"
)
for case_file in "${cases[@]}"; do
  name=$(basename "$case_file" .sed)
  dir=$out/rtl_$name
  case "$name" in
    slice_queue_bound_*) jobs_list+=("bound $name $dir bound $bound_depth") ;;
    slice_queue_reach_*) jobs_list+=("bound $name $dir reach $reach_depth -DREACH_WAIT") ;;
    *) fail "$case_file is not a bound or reach case" ;;
  esac
done

for job in "${jobs_list[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  read -r kind name set task depth defines <<< "$job"
  case "$kind" in
    bound) run_bound "$name" "$set" "$task" "$depth" "${defines:-}" & ;;
  esac
done
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
failed=0
expect() {
  local name=$1
  local wanted=$2
  local text=$3
  local got

  got=$(cat "$out/$name/verdict" 2> /dev/null || echo ERROR)
  if [ "$got" = "$wanted" ]; then
    printf "%-40s %-4s %s\n" "$name" "$got" "$text"
  else
    printf "%-40s %-4s %s, expected %s, see %s\n" "$name" "$got" "$text" "$wanted" "$out/$name"
    failed=$((failed + 1))
  fi
}

expect bound_a0 PASS "queue bound holds for $bound_depth cycles from reset (A0)"
expect bound_a1 PASS "queue bound holds for $a1_depth cycles from reset (A1 patch)"
expect reach_wait FAIL "a quad is admitted before its buffer is writable within $reach_depth cycles"
for case_file in "${cases[@]}"; do
  name=$(basename "$case_file" .sed)
  case "$name" in
    slice_queue_bound_*)
      expect "$name" FAIL "bad input, queue bound broken" ;;
    slice_queue_reach_*)
      expect "$name" PASS "bad input, no quad is admitted before its buffer is writable" ;;
  esac
done

[ "$failed" -eq 0 ] || fail "$failed runs gave another verdict than expected"
echo "slice_queue proof: PASS"
