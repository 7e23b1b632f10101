#!/usr/bin/env bash
# ============================================================================
# tests/once/run.sh : cases of flow/common/once.sh, the step keeper of
# 'make signoff'
# ============================================================================
# Each case states whether the command must run again. A case that goes
# the other way fails the test, and so does a command line without '--'
# that once.sh accepts.
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/flow/common" "$work/in"
cp "$here/../../flow/common/once.sh" "$work/flow/common/"
once=$work/flow/common/once.sh
failed=0

# expect CASE runs|kept STATUS ARGS... : the step must (not) run and end
# with STATUS
expect() {
  local case=$1 want=$2 want_status=$3
  shift 3
  rm -f "$work/ran"
  "$once" "$@" > "$work/log" 2>&1
  local status=$?
  local got=kept
  [ -e "$work/ran" ] && got=runs
  if [ "$got" = "$want" ] && [ "$status" = "$want_status" ]; then
    echo "pass $case: $got, status $status"
  else
    echo "FAIL $case: wanted $want with status $want_status, got $got with status $status"
    sed 's/^/    /' "$work/log"
    failed=$((failed + 1))
  fi
}

echo one > "$work/in/a.txt"
echo two > "$work/in/b.txt"
ok="touch $work/ran"
expect first_run          runs 0 step "$work/in" -- sh -c "$ok"
expect same_inputs        kept 0 step "$work/in" -- sh -c "$ok"
touch -d '2030-01-01' "$work/in/a.txt"
expect new_date_only      kept 0 step "$work/in" -- sh -c "$ok"
echo three > "$work/in/b.txt"
expect content_changed    runs 0 step "$work/in" -- sh -c "$ok"
echo four > "$work/in/c.txt"
expect file_added         runs 0 step "$work/in" -- sh -c "$ok"
expect command_changed    runs 0 step "$work/in" -- sh -c "$ok; true"
expect missing_input      runs 0 step "$work/in" "$work/none" -- sh -c "$ok"
expect missing_again      kept 0 step "$work/in" "$work/none" -- sh -c "$ok"
echo made > "$work/none"
expect missing_appears    runs 0 step "$work/in" "$work/none" -- sh -c "$ok"
expect failure_first      runs 1 fail "$work/in" -- sh -c "$ok; exit 1"
expect failure_not_kept   runs 1 fail "$work/in" -- sh -c "$ok; exit 1"
expect check_failure      runs 1 -k check "$work/in" -- sh -c "$ok; exit 1"
expect check_failure_kept kept 1 -k check "$work/in" -- sh -c "$ok; exit 1"
expect crash_first        runs 2 -k crash "$work/in" -- sh -c "$ok; exit 2"
expect crash_not_kept     runs 2 -k crash "$work/in" -- sh -c "$ok; exit 2"
expect no_separator       kept 2 bad "$work/in" sh -c "$ok"
expect no_command         kept 2 bad "$work/in" --

echo "once: $failed failed"
[ "$failed" -eq 0 ]
