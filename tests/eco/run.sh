#!/usr/bin/env bash
# ============================================================================
# run.sh : ECO comparison and splice checks on bad inputs
# ============================================================================
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases
compare="python3 flow/common/eco_compare.py"
status=0

expect() {
  local want=$1 label=$2
  shift 2
  if "$@" > /dev/null 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok    $label ($got)"
  else
    echo "MISS  $label: expected $want, got $got"
    status=1
  fi
}

expect pass "only the ECO's net rerouted" \
  $compare $cases/eco_compare_before.def $cases/eco_compare_after.def $cases/eco_compare_nets.txt
expect fail "a held net's wire moved" \
  $compare $cases/eco_compare_before.def $cases/eco_compare_held_moved.def $cases/eco_compare_nets.txt
expect fail "a supply strap cut short" \
  $compare $cases/eco_compare_before.def $cases/eco_compare_supply_moved.def $cases/eco_compare_nets.txt
expect pass "a supply net's pin entry gone (design read back from DEF)" \
  $compare $cases/eco_compare_before_supply_pins.def $cases/eco_compare_after.def $cases/eco_compare_nets.txt
expect fail "a supply net gained wiring among the NETS" \
  $compare $cases/eco_compare_before_supply_pins.def $cases/eco_compare_after_supply_wired.def $cases/eco_compare_nets.txt
expect fail "no NETS section" \
  $compare $cases/eco_compare_before.def $cases/eco_compare_no_nets.def $cases/eco_compare_nets.txt
expect fail "empty net list" \
  $compare $cases/eco_compare_before.def $cases/eco_compare_after.def /dev/null
expect fail "missing file" \
  $compare $cases/eco_compare_before.def $cases/absent.def $cases/eco_compare_nets.txt

# Splice inputs without the router's marker report
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
touch "$scratch/5_route_routed.def" "$scratch/5_route_routed_nets.txt" "$scratch/5_route_in.def"
message=$(ECO_OUT=$scratch/5_route.odb REPORTS_DIR=$scratch tclsh $cases/eco_route_no_markers.tcl 2>&1)
if [ $? -ne 0 ] && grep -q "no marker report" <<< "$message"; then
  echo "ok    splice without a marker report (fail)"
else
  echo "MISS  splice without a marker report: expected its own error, got: $message"
  status=1
fi

[ $status -eq 0 ] && echo "eco cases: PASS" || echo "eco cases: FAIL"
exit $status
