#!/usr/bin/env bash
# ============================================================================
# views.sh : hand-off views of both levels and both steppings
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

fail() {
  echo "views: FAIL $*"
  exit 1
}

out=${VIEWS_OUT:-}
top_run=${VIEWS_TOP_RUN:-}
slice_run=${VIEWS_SLICE_RUN:-}
[ -n "$out" ] && [ -n "$top_run" ] && [ -n "$slice_run" ] || fail "VIEWS_OUT, VIEWS_TOP_RUN and VIEWS_SLICE_RUN must be set"
a1_top_run=${VIEWS_A1_TOP_RUN:-${top_run}a1}
a1_slice_run=${VIEWS_A1_SLICE_RUN:-${slice_run}a1}
tolerance=${VIEWS_TOLERANCE:-1.0}
session_limit=${VIEWS_TIMEOUT:-3600}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=${out}_work
corners="SS TT FF"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
results() {
  echo "build/$1/$2/results/asap7/$1/base"
}

need() {
  local file
  for file in "$@"; do
    [ -f "$file" ] && [ -r "$file" ] || fail "missing $file"
  done
}

# Sign-off's own folder for a database: the first one whose copy of the
# layout is byte for byte that database and that holds all three
# extractions. A whole run's folder comes first, because its report holds
# the database's verdict. The A1 configurations are named LEVEL-a1.
signoff_folder() {
  local level=$1 revision=$2 run=$3 odb=$4 config=$1 folder corner
  [ "$revision" = A1 ] && config=$level-a1
  for folder in "build/signoff/$config" "build/signoff/${config//-/_}" "build/signoff/${config}_${run}_spef" \
                "build/signoff/${level}_${run}_spef"; do
    [ -f "$folder/layout/final.odb" ] || continue
    cmp -s "$folder/layout/final.odb" "$odb" || continue
    for corner in $corners; do
      [ -f "$folder/parasitics/$corner.spef" ] || continue 2
    done
    echo "$folder"
    return 0
  done
  return 1
}

verdict_of() {
  local verdict
  verdict=$(grep -m 1 -o '"verdict": *"[A-Z]*"' "$1/report.json" 2>/dev/null | grep -o '[A-Z]*"$' | tr -d '"')
  case $verdict in
    PASS)    echo "signed off" ;;
    PARTIAL) echo "not signed off (partial sign-off run only)" ;;
    "")      echo "not signed off (no sign-off report)" ;;
    *)       echo "not signed off (sign-off $verdict)" ;;
  esac
}

# ----------------------------------------------------------------------------
# Steppings present
# ----------------------------------------------------------------------------
slice_a1=no
top_a1=no
[ -f "$(results atr_slice "$a1_slice_run")/6_final.odb" ] && slice_a1=yes
[ -f "$(results atr_top "$a1_top_run")/6_final.odb" ] && top_a1=yes
if [ $top_a1 = yes ] && [ $slice_a1 = no ]; then
  fail "top A1 ($a1_top_run) exists, but slice A1 ($a1_slice_run), whose views it reads, does not"
fi

rm -rf "$out" "$work"
mkdir -p "$out" "$work/liberty"

# OpenSTA turns off an ICG's clock arc whose condition holds, which is the
# case whenever scan_en holds SE at 1, and then leaves the gated registers
# out of the mean clock arrival. The sessions read copies of the kit's
# sequential libraries with those conditions removed, as sign-off does.
for library in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_{SS,TT,FF}_nldm_220123.lib; do
  need "$library"
  sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' "$library" > "$work/liberty/$(basename "$library")"
done

# ----------------------------------------------------------------------------
# Files of one level and stepping
# ----------------------------------------------------------------------------
declare -A source_of verdict paired
status=0

collect() {
  local level=$1 revision=$2 run=$3
  local from dest signoff corner view
  from=$(results "$level" "$run")
  dest=$out/$level/$revision
  need "$from/6_final.odb" "$from/6_final.gds" "$from/6_final.v"
  signoff=$(signoff_folder "$level" "$revision" "$run" "$from/6_final.odb") ||
    fail "no sign-off extraction of $from/6_final.odb in build/signoff (run signoff with --only parasitics)"
  need "$signoff/layout/final.pg.v"
  for corner in $corners; do
    head -c 200 "$signoff/parasitics/$corner.spef" | grep -q "^\*DESIGN \"$level\"" ||
      fail "$signoff/parasitics/$corner.spef is not a SPEF of $level"
  done
  source_of[$level/$revision]="$run, parasitics and power netlist from $signoff"
  verdict[$level/$revision]=$(verdict_of "$signoff")

  # The top must pair with the slice views that its sign-off read, where
  # its report lists them
  if [ "$level" = atr_top ]; then
    local file listed
    for view in atr_slice.lef:atr_slice.lef atr_slice_slow.lib:atr_slice_SS.lib \
                atr_slice_typ.lib:atr_slice_TT.lib atr_slice_fast.lib:atr_slice_FF.lib; do
      listed=$(grep -o "/${view%:*}\": *\"[0-9a-f]*\"" "$signoff/report.json" 2>/dev/null | grep -o '[0-9a-f]\{64\}' | head -n 1)
      file=$out/atr_slice/$revision/${view#*:}
      if [ -z "$listed" ]; then
        paired[$level/$revision]="not compared, $signoff/report.json lists no slice views"
      elif [ "$listed" != "$(sha256sum < "$file" | cut -d' ' -f1)" ]; then
        fail "$signoff was signed off with another ${view%:*} than $file"
      fi
    done
    paired[$level/$revision]=${paired[$level/$revision]:-"the slice views equal those of its sign-off report"}
  fi

  mkdir -p "$dest"
  cp "$from/6_final.gds" "$dest/$level.gds"
  cp "$from/6_final.v" "$dest/$level.v"
  cp "$signoff/layout/final.pg.v" "$dest/$level.pg.v"
  for corner in $corners; do
    cp "$signoff/parasitics/$corner.spef" "$dest/${level}_$corner.spef"
  done

  # The abstract and timing views are written after the final database,
  # so an older one belongs to an earlier database.
  if [ "$level" = atr_slice ]; then
    need "$from/atr_slice.lef"
    [ "$from/atr_slice.lef" -ot "$from/6_final.odb" ] && fail "$from/atr_slice.lef is older than its database"
    cp "$from/atr_slice.lef" "$dest/atr_slice.lef"
    : > "$dest/atr_slice_clock.txt"
    for view in slow:SS typ:TT fast:FF; do
      need "$from/atr_slice_${view%:*}.lib" "$from/atr_slice_clock_${view%:*}.txt"
      [ "$from/atr_slice_${view%:*}.lib" -ot "$from/6_final.odb" ] &&
        fail "$from/atr_slice_${view%:*}.lib is older than its database"
      cp "$from/atr_slice_${view%:*}.lib" "$dest/atr_slice_${view#*:}.lib"
      printf "%s %s\n" "${view#*:}" "$(cat "$from/atr_slice_clock_${view%:*}.txt")" >> "$dest/atr_slice_clock.txt"
    done
  fi
}

# ----------------------------------------------------------------------------
# Standalone SDC and its check
# ----------------------------------------------------------------------------
# Each session has its log in the work folder, and a session's last
# "views ..." line is its result.
session() {
  local tool=$1 log=$2
  shift 2
  env "$@" timeout "$session_limit" "$tool" -no_init -no_splash -threads 1 -exit flow/common/views.tcl > "$log" 2>&1
  local code=$?
  [ $code -eq 124 ] && echo "views check: FAIL session timed out after $session_limit s" >> "$log"
  return $code
}

checks=()
references=()

constrain() {
  local level=$1 revision=$2 run=$3
  local dest=$out/$level/$revision odb mode corner name log line
  odb=$(results "$level" "$run")/6_final.odb
  local common=(FLOW_HOME="$FLOW_HOME" VIEWS_LIBERTY="$work/liberty" VIEWS_LEVEL="$level"
                VIEWS_REVISION="$revision" VIEWS_RUN="$run" VIEWS_TOLERANCE="$tolerance"
                VIEWS_SPEF="SS $dest/${level}_SS.spef TT $dest/${level}_TT.spef FF $dest/${level}_FF.spef"
                VIEWS_SLICE_LIBS="SS $out/atr_slice/$revision/atr_slice_SS.lib TT $out/atr_slice/$revision/atr_slice_TT.lib FF $out/atr_slice/$revision/atr_slice_FF.lib")

  for mode in func shift; do
    name=${level}_${revision}_$mode

    # One SDC a corner, each written with that corner alone, as sign-off
    # reads the project's SDC: the register nearest one corner's mean
    # clock arrival can lie 2.4 ps from another corner's (top r13j at SS),
    # more than the check's tolerance.
    rm -f "$dest/atr_top_clock.txt"
    for corner in $corners; do
      echo "views: $level $revision $mode $corner, writing the SDC"
      if ! session openroad "$work/${name}_$corner.write.log" "${common[@]}" VIEWS_SESSION=write VIEWS_MODE=$mode \
           VIEWS_CORNERS=$corner VIEWS_ODB="$odb" VIEWS_SDC="$dest/${level}_${mode}_$corner.sdc" ||
         ! grep -q "^views write:" "$work/${name}_$corner.write.log"; then
        fail "$level $revision $mode $corner SDC not written: $(grep -m 1 'FAIL\|Error' "$work/${name}_$corner.write.log")"
      fi
      references+=("$level $revision $mode $corner: $(grep -m 1 '^views reference:' "$work/${name}_$corner.write.log" | cut -d' ' -f3-)")

      # The top's mean register clock arrival, which the chip balances
      # against. The slice's comes with its timing views.
      if [ "$level" = atr_top ] && [ $mode = func ]; then
        grep '^views clock:' "$work/${name}_$corner.write.log" | cut -d' ' -f3- >> "$dest/atr_top_clock.txt"
      fi
    done
    if [ "$level" = atr_top ] && [ $mode = func ]; then
      [ "$(wc -l < "$dest/atr_top_clock.txt")" -eq 3 ] || fail "no clock arrival of atr_top $revision at every corner"
    fi

    # Setup at SS and hold at SS and FF, as sign-off closes them
    for corner in SS FF; do
      log=$work/${name}_$corner
      echo "views: $level $revision $mode $corner, checking"
      session openroad "$log.original.log" "${common[@]}" VIEWS_SESSION=original VIEWS_MODE=$mode \
        VIEWS_CORNERS=$corner VIEWS_ODB="$odb" VIEWS_SLACKS="$log.original.tsv"
      session sta "$log.handed.log" "${common[@]}" VIEWS_SESSION=handed VIEWS_MODE=$mode \
        VIEWS_CORNERS=$corner VIEWS_NETLIST="$dest/$level.v" VIEWS_SDC="$dest/${level}_${mode}_$corner.sdc" \
        VIEWS_SLACKS="$log.original.tsv" VIEWS_HANDED_SLACKS="$log.handed.tsv"
      line=$(cat "$log.original.log" "$log.handed.log" | grep "^views check:" | tail -n 1)
      [ -n "$line" ] || line="views check: FAIL $level $revision $mode $corner: no result (see $log.handed.log)"
      echo "$line"
      [[ $line == "views check: PASS"* ]] || status=1
      line=$(echo "$line" | sed -E 's/^views check: (PASS|FAIL) [^:]*: /\1, /')
      checks+=("$level|$revision|$mode|$corner|$(summary_of "$log.original.log" original)|$(summary_of "$log.handed.log" handed)|$line")
    done
  done
}

# Setup and hold WNS of a session, as "setup / hold"
summary_of() {
  local line
  line=$(grep -m 1 "^views $2:" "$1") || { echo "none"; return; }
  echo "$(echo "$line" | grep -o 'setup_wns=[^ ]*' | cut -d= -f2) / $(echo "$line" | grep -o 'hold_wns=[^ ]*' | cut -d= -f2)"
}

# ----------------------------------------------------------------------------
# Both levels, A0 then A1
# ----------------------------------------------------------------------------
collect atr_slice A0 "$slice_run"
constrain atr_slice A0 "$slice_run"
collect atr_top A0 "$top_run"
constrain atr_top A0 "$top_run"
if [ $slice_a1 = yes ]; then
  collect atr_slice A1 "$a1_slice_run"
  constrain atr_slice A1 "$a1_slice_run"
fi
if [ $top_a1 = yes ]; then
  collect atr_top A1 "$a1_top_run"
  constrain atr_top A1 "$a1_top_run"
fi

# Pin order as fixed at RTL freeze, for both steppings
for level in atr_slice atr_top; do
  need "flow/$level/pin_order.cfg"
  cp "flow/$level/pin_order.cfg" "$out/$level/pin_order.cfg"
done

# ----------------------------------------------------------------------------
# README and checksums
# ----------------------------------------------------------------------------
run_of() {
  case $1 in
    atr_slice/A0) echo "$slice_run" ;;
    atr_top/A0)   echo "$top_run" ;;
    atr_slice/A1) echo "$a1_slice_run" ;;
    atr_top/A1)   echo "$a1_top_run" ;;
  esac
}

row() {
  printf '| %s | %s | %s | %s |\n' "$1" "$2" "$3" "$4"
}

rows_of() {
  local level=$1 revision=$2 key=$1/$2 run state estimate corner mode
  run=$(run_of "$key")
  if [ ! -d "$out/$key" ]; then
    row "$key/" "all views of $level $revision" "not built" \
      "no database $(results "$level" "$run")/6_final.odb"
    return
  fi
  state=${verdict[$key]}
  estimate="estimate, $state"
  row "$key/$level.gds" "layout$([ "$level" = atr_top ] && echo ", slices merged")" "$state" "run $run"
  [ "$level" = atr_slice ] && row "$key/atr_slice.lef" "abstract: outline, pins, obstructions" "$state" "run $run"
  if [ "$level" = atr_slice ]; then
    for corner in $corners; do
      row "$key/atr_slice_$corner.lib" "timing model at $corner" "$estimate" "run $run, flow's extraction"
    done
    row "$key/atr_slice_clock.txt" "mean register clock arrival (ps) at SS, TT, FF" "$state" "run $run, flow's extraction"
  else
    row "$key/atr_top_clock.txt" "mean register clock arrival (ps) at SS, TT, FF" "$state" "run $run, sign-off's extraction"
  fi
  row "$key/$level.v" "gate-level netlist" "$state" "run $run"
  row "$key/$level.pg.v" "gate-level netlist with supply pins" "$state" "run $run, sign-off's export"
  for corner in $corners; do
    row "$key/${level}_$corner.spef" "parasitics at $corner" "$state" "run $run, sign-off's extraction"
  done
  for mode in func shift; do
    for corner in $corners; do
      row "$key/${level}_${mode}_$corner.sdc" "standalone constraints of mode $mode at $corner" "$state" \
        "constraints/$level/$mode.sdc, resolved on run $run"
    done
  done
}

pin_state() {
  if git diff --quiet HEAD -- "flow/$1/pin_order.cfg" 2>/dev/null; then
    echo "as committed in $(git log -1 --format=%h -- "flow/$1/pin_order.cfg" 2>/dev/null)"
  else
    echo "differs from the committed file"
  fi
}

spef_note() {
  local key=$1 level=${1%%/*}
  if cmp -s "$out/$key/${level}_SS.spef" "$out/$key/${level}_TT.spef" &&
     cmp -s "$out/$key/${level}_SS.spef" "$out/$key/${level}_FF.spef"; then
    echo "- $key: the SPEF files of SS, TT and FF are identical, because sign-off extracts with the kit's one rules file."
  fi
}

{
  echo "Generated by flow/common/views.sh (make views); do not edit."
  echo
  echo "# Calistoga-ATR Hand-off Views, Top Run $top_run on Slice Run $slice_run"
  echo
  echo "This folder holds the hand-off views of atr_top and atr_slice for steppings"
  echo "A0 and A1. Each level's folder holds one subfolder a stepping and the pin"
  echo "order file, which is handed over unchanged for both steppings."
  for key in atr_slice/A1 atr_top/A1; do
    if [ ! -d "$out/$key" ]; then
      echo "Stepping A1 of ${key%/*} is not built, because its database"
      echo "$(results "${key%/*}" "$(run_of "$key")")/6_final.odb does not exist, so it has no views here."
    fi
  done
  echo "SHA256SUMS holds a checksum of every file. The following table lists every"
  echo "file and its status."
  echo
  row File Content Status Source
  row --- --- --- ---
  for key in atr_slice/A0 atr_top/A0 atr_slice/A1 atr_top/A1; do
    rows_of "${key%/*}" "${key#*/}"
  done
  for level in atr_slice atr_top; do
    row "$level/pin_order.cfg" "pin order as fixed at RTL freeze" "$(pin_state $level)" "flow/$level/pin_order.cfg"
  done
  echo
  echo "## Sources"
  echo
  for key in atr_slice/A0 atr_top/A0 atr_slice/A1 atr_top/A1; do
    [ -n "${source_of[$key]:-}" ] && echo "- $key: run ${source_of[$key]}${paired[$key]:+; ${paired[$key]}}."
  done
  for key in atr_slice/A0 atr_top/A0 atr_slice/A1 atr_top/A1; do
    [ -d "$out/$key" ] && spef_note "$key"
  done
  echo "- The slice's Liberty views and clock arrivals were written by the flow"
  echo "  (flow/common/abstract.tcl) on its own extraction of the final database,"
  echo "  one session a corner. These are the views that the top was built and"
  echo "  signed off with."
  echo "- The SRAM macros and register files have typical timing views only, which"
  echo "  the SDC derates by 10% at every corner. The slice's Liberty views were"
  echo "  written with them, so they are marked as estimates, and so is every"
  echo "  slack below."
  echo "- The SPEF, netlists and clock arrival of atr_top cover the top only. Each"
  echo "  slice instance takes the slice's own files."
  echo
  echo "## Standalone SDC"
  echo
  echo "Each SDC was written by OpenROAD from the project's constraints of its mode"
  echo "on the final database with its one corner loaded, and names no file or"
  echo "procedure outside this folder. Port delays count from the register clock"
  echo "pin nearest the mean clock arrival at that corner (-reference_pin), as"
  echo "sign-off reads the project's SDC one corner at a time."
  echo "Each SDC was read back in a fresh OpenSTA session with only this folder's"
  echo "netlist, SPEF and slice Liberty and the kit's Liberty, and every endpoint's"
  echo "worst setup and hold slack was compared with the project's SDC on the final"
  echo "database at the same corner. The tolerance is $tolerance ps an endpoint. The"
  echo "slacks are worst setup / worst hold in ps."
  echo
  echo "The reference registers are the following."
  echo
  for reference in "${references[@]}"; do
    echo "- $reference"
  done
  echo
  echo "The following table gives the check of each SDC at SS and FF."
  echo
  echo "| Level and stepping | Mode, corner | Project SDC | Handed SDC | Result |"
  echo "|---|---|---|---|---|"
  for check in "${checks[@]}"; do
    IFS='|' read -r level revision mode corner before after result <<< "$check"
    echo "| $level $revision | $mode, $corner | $before | $after | $result |"
  done
} > "$out/README.md"

(cd "$out" && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS)

if [ $status -ne 0 ]; then
  echo "views: FAIL a standalone SDC check failed (see $out/README.md and $work)"
  exit 1
fi
echo "views: PASS $out"
