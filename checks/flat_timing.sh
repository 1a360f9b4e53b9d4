#!/usr/bin/env bash
# Needs ROUTER, the router's command line without a script, and the top's
# sign-off run in TOP_SIGNOFF. SLICE, TOP and SLICE_SPEF may name other inputs
# than the final build, and FLAT_WORK another work folder.
set -uo pipefail

slice=${SLICE:-build/frt_slice}
top=${TOP:-build/frt_top}
slice_spef=${SLICE_SPEF:-$slice/finish.spef}
top_signoff=${TOP_SIGNOFF:-build/signoff/frt_top}
export FRT_SLICE_BUILD=$slice FRT_TOP_BUILD=$top FRT_SLICE_SPEF=$slice_spef

work=${FLAT_WORK:-build/checks/flat}
rm -rf "$work"
mkdir -p "$work/reports"

fail() {
  echo "FAIL flat timing: $*"
  exit 1
}

[[ -n "${ROUTER:-}" ]] || fail "ROUTER is not set"
for file in $top/finish.v $top/finish.odb $slice/finish.v $slice_spef; do
  [[ -f $file ]] || fail "missing $file"
done

# top parasitics
# The flow's SPEF is used only when it is newer than the final database.
top_spef=$top/finish.spef
if [[ ! -f $top_spef || $top_spef -ot $top/finish.odb ]]; then
  top_spef=$work/frt_top.spef
  FRT_BUILD=$work FRT_TOP_SPEF=$top_spef $ROUTER checks/extract_top.tcl > "$work/extract.log" 2>&1 \
    || fail "extraction of the top stopped, see $work/extract.log"
fi

# one session a corner and mode
worst_setup=""
worst_hold=""
for mode in func shift; do
  for corner in SS FF; do
    # The port budgets count from the registers that the top's own sign-off
    # picked for this mode and corner, with the slices read as views.
    constraints=$top_signoff/timing/$mode/$corner/effective.sdc
    [[ -f $constraints ]] || fail "missing $constraints"
    references=""
    for clock in clk ref_clk; do
      pin=$(grep -oE "\-clock \[get_clocks \{$clock\}\] .*-reference_pin \[get_pins \{[^}]+\}\]" "$constraints" \
        | sed -E 's/.*-reference_pin \[get_pins \{([^}]+)\}\]/\1/' | sort -u)
      [[ $(wc -w <<< "$pin") == 1 ]] || fail "no single reference register for $clock in $constraints"
      references+="$clock $pin "
    done

    log=$work/${mode}_${corner,,}.log
    FRT_BUILD=$work FRT_CORNER=$corner FRT_MODE=$mode FRT_TOP_SPEF=$top_spef FRT_REFERENCE_PINS=$references \
      $ROUTER checks/flat_timing.tcl > "$log" 2>&1 || fail "$mode $corner stopped, see $log"
    line=$(grep -E "^flat $mode $corner setup_wns_ps -?[0-9.]+ hold_wns_ps -?[0-9.]+$" "$log") \
      || fail "no slack line in $log"
    read -r _ _ _ _ setup _ hold <<< "$line"

    # A missing or misread SPEF leaves thousands of drivers without parasitics.
    # The spare cells' outputs are left open, so they have no wires and are
    # counted apart.
    annotation=$work/reports/${mode}_${corner,,}_annotation.rpt
    unannotated=$(grep -oE '^Found [0-9]+ unannotated drivers' "$annotation" | awk '{print $2}')
    [[ -n $unannotated ]] || fail "no annotation count for $mode $corner"
    drivers=$(awk '/^Found [0-9]+ unannotated drivers/ { listing = 1; next } /^Found/ { listing = 0 } listing' "$annotation")
    listed=$(grep -cE '^ +[^ ]+$' <<< "$drivers")
    (( listed == unannotated )) || fail "$listed drivers listed, $unannotated counted in $annotation"
    spares=$(grep -cE '^ +([^ ]+/)?spare_[^ /]+/[^ /]+$' <<< "$drivers")
    (( unannotated - spares <= 1000 )) \
      || fail "$((unannotated - spares)) drivers without parasitics in $mode $corner, besides $spares spare outputs"

    endpoints=$(grep -E '^worst setup at ' "$log") || fail "no worst endpoints in $log"
    boundary=$(grep -E '^hold inside the slices ' "$log") || fail "no slice hold line in $log"
    echo "$mode $corner: setup $setup ps, hold $hold ps, $unannotated drivers without wires ($spares spare outputs); $endpoints; $boundary"
    if [[ -z $worst_setup ]] || awk -v a="$setup" -v b="$worst_setup" 'BEGIN { exit !(a < b) }'; then
      worst_setup=$setup
    fi
    if [[ -z $worst_hold ]] || awk -v a="$hold" -v b="$worst_hold" 'BEGIN { exit !(a < b) }'; then
      worst_hold=$hold
    fi
  done
done

if awk -v s="$worst_setup" -v h="$worst_hold" 'BEGIN { exit !(s >= 0 && h >= 0) }'; then
  echo "PASS flat timing: worst setup $worst_setup ps, worst hold $worst_hold ps over func and shift at SS and FF"
else
  echo "FAIL flat timing: worst setup $worst_setup ps, worst hold $worst_hold ps over func and shift at SS and FF"
  exit 1
fi
