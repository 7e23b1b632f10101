#!/usr/bin/env bash
# ============================================================================
# run.sh : flow/common/layer_xor.py on generated GDS pairs
# ============================================================================
set -u
cd "$(dirname "$0")/../.."
python=${PYTHON_EXE:-python3}
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
status=0
if ! "$python" tests/cases/layer_xor_cases.py "$scratch" > /dev/null 2>&1; then
  echo "MISS  the cases could not be written (klayout module for $python)"
  exit 1
fi

expect() {
  local want=$1 label=$2
  shift 2
  "$python" flow/common/layer_xor.py "$@" > "$scratch/out.txt" 2>&1
  local code=$?
  local got
  case $code in 0) got=pass ;; 1) got=fail ;; *) got=error ;; esac
  if [ "$got" = "$want" ]; then
    echo "ok    $label ($got)"
  else
    echo "MISS  $label: expected $want, got $got"
    cat "$scratch/out.txt"
    status=1
  fi
}

expect pass  "new M2 wire and V1 via on drawn M1" "$scratch/a0.gds" "$scratch/a1_wires.gds"
expect fail  "one cell moved by a site"            "$scratch/a0.gds" "$scratch/a1_moved.gds"
expect fail  "M1 added outside the drawn M1"       "$scratch/a0.gds" "$scratch/a1_m1.gds"
expect fail  "a V0 cut removed"                    "$scratch/a0.gds" "$scratch/a1_v0.gds"
expect error "missing file"                        "$scratch/a0.gds" "$scratch/absent.gds"
expect error "top cell not in the file"            "$scratch/a0.gds" "$scratch/a1_wires.gds" CHIP
exit $status
