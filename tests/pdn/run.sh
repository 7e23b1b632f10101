#!/usr/bin/env bash
# ============================================================================
# run.sh : grid via clean-up (flow/common/pdn_vias.tcl) on a bad strap end
# ============================================================================
# The case holds one via at a full strap crossing and one whose cut
# overhangs an M8 strap's edge. The script must remove only the second.
set -u
cd "$(dirname "$0")/../.."
command -v openroad > /dev/null || { echo "MISS  openroad not found"; exit 1; }
out=$(PROJECT=$PWD FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
      timeout 300 openroad -no_init -exit tests/cases/pdn_vias_overhang.tcl 2>&1)
if echo "$out" | grep -q "removed: 1 V7 1" && echo "$out" | grep -q "^vias left: 1$" \
   && echo "$out" | grep -q "^via at (0.272, 50.800)$"; then
  echo "ok    overhanging via removed, full-crossing via kept"
else
  echo "$out" | tail -8
  echo "MISS  grid via clean-up"
  exit 1
fi
