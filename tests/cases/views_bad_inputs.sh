#!/usr/bin/env bash
# ============================================================================
# views_bad_inputs.sh : hand-off views against bad inputs
# ============================================================================
# tests/cases/views_bad_inputs.sh VIEWS_OUT, from the project root, on the
# folder of a views run that passed. Every case must fail.

set -u

views=${1:?give the folder of a views run}
work=${views}_work
cases=${views}_cases
rm -rf "$cases"
mkdir -p "$cases"
failures=0

verdict() {
  local case=$1 code=$2 pattern=$3
  local reason
  reason=$(grep -E '^views( check)?: FAIL' "$cases/$case.log" | grep -F -m 1 "$pattern")
  if [ "$code" -ne 0 ] && [ -n "$reason" ]; then
    echo "pass $case: $reason"
  else
    echo "FAIL $case: exit $code, no failure '$pattern' (see $cases/$case.log)"
    failures=$((failures + 1))
  fi
}

# Slice A0 in mode func at SS, against the original session of the good run
handed() {
  local case=$1 sdc=$2
  local dest=$views/atr_slice/A0
  env FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" VIEWS_LIBERTY="$work/liberty" VIEWS_LEVEL=atr_slice \
    VIEWS_REVISION=A0 VIEWS_RUN=case VIEWS_TOLERANCE=1.0 VIEWS_MODE=func VIEWS_CORNERS=SS \
    VIEWS_SESSION=handed VIEWS_SPEF="SS $dest/atr_slice_SS.spef" VIEWS_NETLIST="$dest/atr_slice.v" \
    VIEWS_SDC="$sdc" VIEWS_SLACKS="$work/atr_slice_A0_func_SS.original.tsv" \
    VIEWS_HANDED_SLACKS="$cases/$case.tsv" \
    sta -no_init -no_splash -threads 1 -exit flow/common/views.tcl > "$cases/$case.log" 2>&1
}

# The handed SDC of the case's mode and corner
good_sdc=$views/atr_slice/A0/atr_slice_func_SS.sdc
if [ ! -s "$good_sdc" ]; then
  echo "FAIL no handed SDC $good_sdc"
  exit 1
fi

# One input budget changed by 20 ps
sed -f tests/cases/views_sdc_budget.sed "$good_sdc" > "$cases/sdc_budget.sdc"
cmp -s "$cases/sdc_budget.sdc" "$good_sdc" &&
  echo "FAIL sdc_budget: the sed script changed nothing" && failures=$((failures + 1))
handed sdc_budget "$cases/sdc_budget.sdc"
verdict sdc_budget $? "differ by more than"

# An SDC that sources a file from outside the hand-off
sed -f tests/cases/views_sdc_source.sed "$good_sdc" > "$cases/sdc_source.sdc"
handed sdc_source "$cases/sdc_source.sdc"
verdict sdc_source $? "does not stand alone"

# A slice run without a final database
env VIEWS_OUT="$cases/missing_database" VIEWS_TOP_RUN=none VIEWS_SLICE_RUN=none \
  flow/common/views.sh > "$cases/missing_database.log" 2>&1
verdict missing_database $? "missing build/atr_slice/none/results/asap7/atr_slice/base/6_final.odb"

# A final database that no sign-off run has extracted. The run folder is
# reached from build/atr_slice by a relative path into this case's folder.
fake=$cases/other_layout/results/asap7/atr_slice/base
mkdir -p "$fake"
echo "not the signed-off layout" > "$fake/6_final.odb"
: > "$fake/6_final.gds"
: > "$fake/6_final.v"
run=$(realpath -m --relative-to=build/atr_slice "$cases/other_layout")
env VIEWS_OUT="$cases/other_layout_views" VIEWS_TOP_RUN=none VIEWS_SLICE_RUN="$run" \
  flow/common/views.sh > "$cases/other_layout.log" 2>&1
verdict other_layout $? "no sign-off extraction"

if [ $failures -ne 0 ]; then
  echo "FAIL $failures bad-input cases were not caught"
  exit 1
fi
echo "pass all bad-input cases"
