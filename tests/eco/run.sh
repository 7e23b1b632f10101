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

# The router's rule check around new wires (flow/common/eco_check.py): a
# corner-spacing miss must name both nets, a clean pair none, and a net
# that is not in the design must stop it
eco_check() {
  local def=$1 nets=$2
  rm -f "$scratch/out.txt" "$scratch/markers.rpt"
  ECO_CHECK_LEFS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    ECO_CHECK_DEF=$def ECO_CHECK_NETS=$nets ECO_CHECK_OUT=$scratch/out.txt \
    ECO_CHECK_MARKERS=$scratch/markers.rpt ECO_CHECK_REPORT=$scratch/report.txt \
    NUM_CORES=1 ECO_CHECK_TILE=5 \
    timeout 300 openroad -python -no_init -no_splash -exit flow/common/eco_check.py > "$scratch/log.txt" 2>&1
}
if ! command -v openroad > /dev/null; then
  echo "MISS  openroad not found for the rule check cases"
  status=1
else
  if eco_check $cases/eco_check_corner.def $cases/eco_check_nets.txt \
     && [ "$(tr '\n' ' ' < "$scratch/out.txt")" = "near_a near_b " ] \
     && grep -q "^violation type: Corner Spacing" "$scratch/markers.rpt"; then
    echo "ok    corner-spacing miss found, both nets to route again"
  else
    echo "MISS  corner-spacing miss: $(tail -2 "$scratch/log.txt")"
    status=1
  fi
  if eco_check $cases/eco_check_clean.def $cases/eco_check_nets.txt \
     && [ ! -s "$scratch/out.txt" ] && grep -q "0 markers (none)" "$scratch/report.txt"; then
    echo "ok    clean pair: no marker, no net"
  else
    echo "MISS  clean pair: $(tail -2 "$scratch/log.txt")"
    status=1
  fi
  if ! eco_check $cases/eco_check_clean.def $cases/eco_check_nets_absent.txt \
     && grep -q "absent_net is not in" "$scratch/log.txt"; then
    echo "ok    a net not in the design stops the check (fail)"
  else
    echo "MISS  a net not in the design: $(tail -2 "$scratch/log.txt")"
    status=1
  fi
fi

[ $status -eq 0 ] && echo "eco cases: PASS" || echo "eco cases: FAIL"
exit $status
