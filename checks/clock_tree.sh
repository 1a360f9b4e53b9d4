#!/usr/bin/env bash
# Needs ROUTER, the router's command line without a script. SLICE and TOP may
# name other level folders than the final build.
set -uo pipefail

declare -A folders=([frt_slice]=${SLICE:-build/frt_slice} [frt_top]=${TOP:-build/frt_top})
export FRT_SLICE_BUILD=${folders[frt_slice]} FRT_TOP_BUILD=${folders[frt_top]}

work=build/checks/clocks
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL clock trees: $*"
  exit 1
}

[[ -n "${ROUTER:-}" ]] || fail "ROUTER is not set"

# registers min mean max spread slew, from the flow's clock table
figures() {
  awk 'NR == 2 && NF >= 7 { print $2, $3, $4, $5, $6, $7; found = 1 } END { exit !found }' "$1"
}

summary=()
for level in frt_slice frt_top; do
  folder=${folders[$level]}
  for file in $folder/finish.v $folder/finish.odb; do
    [[ -f $file ]] || fail "missing $file"
  done

  # The flow's SPEF is used only when it is newer than the final database.
  spef=$folder/finish.spef
  if [[ ! -f $spef || $spef -ot $folder/finish.odb ]]; then
    [[ $level == frt_top ]] || fail "$spef is missing or older than its database"
    spef=$work/frt_top.spef
    FRT_BUILD=$work FRT_TOP_SPEF=$spef $ROUTER checks/extract_top.tcl > "$work/extract.log" 2>&1 \
      || fail "extraction of the top stopped, see $work/extract.log"
  fi

  clocks=clk
  [[ $level == frt_top ]] && clocks="clk ref_clk"
  for corner in SS FF; do
    run=$work/${level}_${corner,,}
    FRT_BUILD=$run FRT_LEVEL=$level FRT_LEVEL_BUILD=$folder FRT_CORNER=$corner FRT_SPEF=$spef \
      $ROUTER checks/clock_tree.tcl > "$run.log" 2>&1 || fail "$level $corner stopped, see $run.log"
    for clock in $clocks; do
      report=$run/reports/finish_clocks.rpt
      [[ $clock == clk ]] || report=$run/reports/finish_$clock.rpt
      [[ -f $report ]] || fail "no clock report for $level $clock at $corner"
      read -r registers low mean high spread slew < <(figures "$report") \
        || fail "unreadable clock report $report"
      echo "$level $clock $corner: $registers registers, insertion $low to $high ps (mean $mean), skew $spread ps, slew up to $slew ps"
      summary+=("$level $clock $corner skew $spread insertion $mean")
    done
  done
done

joined=$(printf '%s, ' "${summary[@]}")
echo "PASS clock trees: ${joined%, } (ps)"
