#!/usr/bin/env bash
# ============================================================================
# stamp.sh : stage results kept by content, not by date
# ============================================================================
# stamp.sh restore|record LEVEL RUN
#
# A fresh checkout gives every source a new date, so the flow's make would
# rebuild every stage. 'record' stores a hash of each finished stage's
# inputs. 'restore' walks the stages in order and, while the stored hash
# matches, touches that stage's results so that make keeps them; it stops
# at the first stage whose inputs changed, which make then rebuilds.
# The options that the project's Makefile passes to the flow (its list of
# cells kept out, STAMP_OPTIONS) count as synthesis inputs in place of the
# Makefile itself, whose other targets do not touch a stage.
set -euo pipefail

action=$1
level=$2
run=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
results=$root/build/$level/$run/results/asap7/$level/base
stamps=$root/build/$level/$run/stamps
logs=$root/build/$level/$run/logs/asap7/$level/base
reports=$root/build/$level/$run/reports/asap7/$level/base

stage_inputs() {
  case $1 in
    1_synth)
      ls "$root"/rtl/*.sv
      echo "$root/flow/common/asap7.mk" "$root/flow/$level/config.mk"
      echo "$root/flow/$level/setup.tcl" "$root/flow/common/scan.tcl" "$root/constraints/$level/func.sdc"
      echo "$root/flow/common/synth_canonicalize.tcl" "$root/flow/common/synth_names.tcl"
      if [ "$level" = atr_top ]; then
        slice=$(readlink -f "$root/build/atr_slice/${SLICE_RUN:-$run}/results/asap7/atr_slice/base")
        echo "$slice/atr_slice.lef" "$slice/atr_slice_slow.lib" "$slice/atr_slice_fast.lib" "$slice/atr_slice_typ.lib"
        echo "$slice/atr_slice_clock_slow.txt"
      fi ;;
    2_floorplan)
      echo "$root/flow/$level/floorplan.tcl" "$root/flow/$level/pins.tcl" "$root/flow/$level/pin_order.cfg"
      echo "$root/flow/$level/pdn.tcl" "$root/flow/common/macros.tcl" "$root/flow/common/pins.tcl" "$root/flow/common/pdn_vias.tcl" ;;
    3_place)
      echo "$root/flow/$level/place.tcl" "$root/flow/common/spares.tcl" "$root/flow/common/supplies.tcl" ;;
    4_cts)
      echo "$root/flow/$level/clock_tree.tcl" "$root/flow/$level/clock.tcl" "$root/flow/common/clock_macros.tcl" \
           "$root/flow/common/clock_slew.tcl" "$root/flow/common/hold_repair.tcl" "$root/flow/common/scan.tcl" \
           "$root/flow/common/clock_ports.tcl" ;;
    5_route|6_final) ;;
  esac
}

stage_results() {
  case $1 in
    1_synth)     echo 1_*.rtlil 1_*.v 1_*.sdc 1_*.odb clock_period.txt mem.json ;;
    2_floorplan) echo 2_*.odb 2_*.sdc 2_*.tcl ;;
    3_place)     echo 3_*.odb 3_*.sdc 3_*.tcl ;;
    4_cts)       echo 4_*.odb 4_*.sdc ;;
    5_route)     echo 5_*.odb 5_*.sdc route.guide ;;
    6_final)     echo 6_*.odb 6_*.sdc 6_*.v 6_*.def 6_*.spef 6_*.gds ;;
  esac
}

previous=""
moment=$(( $(date +%s) - 8 ))
mkdir -p "$stamps"
for stage in 1_synth 2_floorplan 3_place 4_cts 5_route 6_final; do
  files=$(stage_inputs $stage)
  hash=$( { echo "$previous"
             if [ $stage = 1_synth ]; then echo "options ${STAMP_OPTIONS:-}"; fi
             for file in $files; do
             if [ -e "$file" ]; then sha256sum "$file"; else echo "absent $file"; fi
           done; } | sha256sum | cut -d' ' -f1)
  previous=$hash
  case $action in
    restore)
      [ -f "$stamps/$stage" ] && [ "$(cat "$stamps/$stage")" = "$hash" ] || exit 0
      moment=$((moment + 1))
      (cd "$results" && for file in $(stage_results $stage); do [ -e "$file" ] && touch -d "@$moment" "$file"; done; true)
      # The flow's logs and reports are targets too, made from the results
      for folder in "$logs" "$reports"; do
        [ -d "$folder" ] || continue
        (cd "$folder" && for file in ${stage%%_*}_*; do [ -e "$file" ] && touch -d "@$moment" "$file"; done; true)
      done ;;
    record)
      result=$results/$stage.odb
      # A routing stage stopped after global routing is kept by its first step
      [ "$stage" = 5_route ] && [ ! -e "$result" ] && result=$results/5_1_grt.odb
      [ -e "$result" ] || exit 0
      # Only a stage built since its last stamp takes the inputs as they are now
      if [ ! -f "$stamps/$stage" ] || [ "$result" -nt "$stamps/$stage" ]; then
        echo "$hash" > "$stamps/$stage"
      fi ;;
  esac
done
