#!/usr/bin/env bash
# ============================================================================
# run_bad_inputs.sh : top IR check against bad inputs
# ============================================================================
# Run from the project root with the IR_* inputs of a good ir_top.tcl run in
# the environment. Every case must exit non-zero with its own reason.

set -u

for name in IR_ODB IR_POWER IR_SLICE_REPORT IR_BUMPS IR_CONFIG IR_RUN IR_SLICE_RUN; do
  if [ -z "${!name:-}" ]; then
    echo "FAIL $name is not set"
    exit 1
  fi
done

cases=tests/cases
work=${IR_OUT:-build/ir_top}/bad_inputs
threads=${IR_THREADS:-2}
limit=${IR_TIMEOUT:-900}
mkdir -p "$work"
failures=0

expect_fail() {
  local case=$1 pattern=$2
  shift 2
  env IR_OUT="$work/$case" "$@" \
    timeout "$limit" openroad -no_init -exit -threads "$threads" flow/common/ir_top.tcl > "$work/$case.log" 2>&1
  local status=$?
  local reason
  reason=$(grep -E '^IR-TOP FAIL: ' "$work/$case.log" | grep -F -m 1 -- "$pattern")
  if [ $status -ne 0 ] && [ $status -ne 124 ] && ! grep -q '^IR-TOP PASS' "$work/$case.log" && [ -n "$reason" ]; then
    echo "pass $case: $reason"
  else
    echo "FAIL $case: exit $status, expected '$pattern', see $work/$case.log"
    failures=$((failures + 1))
  fi
}

# Missing and unreadable files
expect_fail missing_power "not found" IR_POWER="$work/none.tsv"
expect_fail unset_bumps "IR_BUMPS is not set" IR_BUMPS=

# Slice report
expect_fail report_no_power "has no figures.power_mw" IR_SLICE_REPORT=$cases/ir_top_no_power.json
expect_fail report_other_run "does not come from slice run" IR_SLICE_REPORT=$cases/ir_top_other_run.json
expect_fail report_not_json "is not JSON" IR_SLICE_REPORT=$cases/ir_top_bad_header.tsv

# Register file figures
expect_fail no_macro_power "has no power.macro_mw figure" IR_CONFIG=$cases/ir_top_no_macro_power.toml

# Power table
expect_fail bad_header "header is" IR_POWER=$cases/ir_top_bad_header.tsv
expect_fail unknown_instance "u_ingest.no_such_cell is not in the database" IR_POWER=$cases/ir_top_unknown_instance.tsv
expect_fail slice_power "gives slice u_slice0" IR_POWER=$cases/ir_top_slice_power.tsv
expect_fail empty_table "has no row in" IR_POWER=$cases/ir_top_empty.tsv

# Bumps
expect_fail off_grid "lie on no VDD shape, M9 (20.000, 14.000)" IR_BUMPS=$cases/ir_top_off_grid.bumps.toml
expect_fail swapped "lie on no VDD shape, M9 (27.680, 14.000)" IR_BUMPS=$cases/ir_top_swapped.bumps.toml
expect_fail bumps_as_report "line 1 not understood" IR_BUMPS=$cases/ir_top_other_run.json

if [ $failures -ne 0 ]; then
  echo "FAIL $failures of the bad-input cases were not caught"
  exit 1
fi
echo "pass every bad-input case"
