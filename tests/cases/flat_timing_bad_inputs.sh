#!/usr/bin/env bash
# ============================================================================
# flat_timing_bad_inputs.sh : flat timing against bad inputs
# ============================================================================
# Run from the project root with the FLAT_* inputs of a good flat timing run
# in the environment. Every case must end in 'flat timing: FAIL'.

set -u

for name in FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL $name is not set"
    exit 1
  fi
done

work=${FLAT_OUT:-build/flat_timing}/bad_inputs
mkdir -p "$work"
failures=0

expect_fail() {
  local case=$1 pattern=$2
  shift 2
  env FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUT="$work/$case" "$@" \
    sta -no_init -no_splash -exit flow/common/flat_timing.tcl > "$work/$case.log" 2>&1
  local status=$?
  local verdict reason
  verdict=$(grep '^flat timing:' "$work/$case.log" | tail -n 1)
  reason=$(grep -E '^flat (check|timing): FAIL' "$work/$case.log" | grep -F -m 1 "$pattern")
  if [ $status -ne 0 ] && [[ $verdict == "flat timing: FAIL"* ]] && [ -n "$reason" ]; then
    echo "pass $case: $reason"
  else
    echo "FAIL $case: exit $status, verdict '$verdict'"
    failures=$((failures + 1))
  fi
}

# A further reason in the log of a case that has run
expect_reason() {
  local case=$1 pattern=$2
  local reason
  reason=$(grep -E '^flat (check|timing): FAIL' "$work/$case.log" | grep -F -m 1 "$pattern")
  if [ -n "$reason" ]; then
    echo "pass $case: $reason"
  else
    echo "FAIL $case: no reason '$pattern'"
    failures=$((failures + 1))
  fi
}

# Missing slice netlist
expect_fail missing_netlist "missing file" FLAT_SLICE_NETLIST="$work/none.v"

# Session stopped after five seconds
expect_fail timeout "timed out" FLAT_TIMEOUT=5

# Top netlist given for the slice, which leaves atr_slice undefined
expect_fail top_netlist_as_slice "do not link" FLAT_SLICE_NETLIST="$FLAT_TOP_NETLIST"

# Top SPEF given for the slice
expect_fail top_spef_as_slice "is not a SPEF of atr_slice" FLAT_SLICE_SPEF="$FLAT_TOP_SPEF"

# Top SPEF renamed to the slice, so that only the annotation count can catch it
top_spef=$(echo "$FLAT_TOP_SPEF" | awk '{ print (NF == 1) ? $1 : $2 }')
sed '0,/^\*DESIGN/s/^\*DESIGN.*/*DESIGN "atr_slice"/' "$top_spef" > "$work/renamed.spef"
expect_fail renamed_spef "drivers lack parasitics" FLAT_SLICE_SPEF="$work/renamed.spef"

# Slice clock gates with ENA tied high, so their registers are unclocked
# and the scan links into the next slice lose their timed paths
sed -f tests/cases/flat_timing_gate_enable_tied.sed "$FLAT_SLICE_NETLIST" > "$work/gate_enable_tied.v"
expect_fail gate_enable_tied "see no rising clock edge" FLAT_SLICE_NETLIST="$work/gate_enable_tied.v"
expect_reason gate_enable_tied "are held at 1 and stop the rising clock edge"
expect_reason gate_enable_tied "path on link u_slice0>u_slice1"

# The top's SDC with sign-off's sdc.tcl sourced under another name, so
# that the port budgets' reference would be taken over every register of
# the flat design, the slices' too, and not over the top's own
mkdir -p "$work/sdc"
cp /opt/signoff/sdc.tcl "$work/sdc/own_arrival.tcl"
for mode in func shift; do
  sed "s#^source /opt/signoff/sdc.tcl#source $work/sdc/own_arrival.tcl#" constraints/atr_top/$mode.sdc > "$work/sdc/$mode.sdc"
done
expect_fail reference_over_slices "did not source sign-off's sdc.tcl" FLAT_SDC_DIR="$work/sdc"

if [ $failures -ne 0 ]; then
  echo "FAIL $failures bad-input cases were not caught"
  exit 1
fi
echo "pass all bad-input cases"
