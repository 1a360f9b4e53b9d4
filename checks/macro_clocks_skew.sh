#!/usr/bin/env bash
# Needs ROUTER, the router's command line without a script. SLICE may name
# another slice folder than the final build.
set -uo pipefail

slice=${SLICE:-build/frt_slice}
work=${WORK:-build/checks/macro_clock_skew}
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL macro clocks: $*"
  exit 1
}

[[ -n "${ROUTER:-}" ]] || fail "ROUTER is not set"
for file in $slice/finish.def $slice/finish.spef; do
  [[ -f $file ]] || fail "missing $file"
done

# One corner a session, because a session with both may time the fast view with slow delays.
summary=()
for corner in SS FF; do
  run=$work/frt_slice_${corner,,}
  FRT_BUILD=$run FRT_CORNER=$corner FRT_SLICE_BUILD=$slice $ROUTER checks/macro_clocks_skew.tcl > "$run.log" 2>&1 \
    || fail "$corner stopped, see $run.log"
  report=$run/reports/macro_clocks.rpt
  [[ -f $report ]] || fail "no report at $corner"
  cp "$report" "$work/frt_slice_${corner,,}.rpt"

  read -r write_skew read_skew capture_skew < <(awk '
    $1 == "summary" && NF >= 6 { mean[$2] = $5 }
    END {
      if (!("write_skew" in mean && "read_skew" in mean && "capture_skew" in mean)) exit 1
      print mean["write_skew"], mean["read_skew"], mean["capture_skew"]
    }' "$report") || fail "unreadable summary in $report"
  read -r setup hold < <(awk '
    $1 == "worst" && $2 ~ /_setup$/ && $3 != "-" { setup = (setup == "" || $3 < setup) ? $3 : setup }
    $1 == "worst" && $2 ~ /_hold$/ && $3 != "-" { hold = (hold == "" || $3 < hold) ? $3 : hold }
    END { if (setup == "" || hold == "") exit 1; print setup, hold }' "$report") \
    || fail "unreadable slacks in $report"
  echo "frt_slice $corner: mean skew wclk - write launch $write_skew, rclk - read launch $read_skew, capture - rclk $capture_skew ps, worst macro setup $setup, hold $hold ps"
  summary+=("$corner skew $write_skew/$read_skew/$capture_skew slack $setup/$hold")
done

joined=$(printf '%s, ' "${summary[@]}")
echo "PASS macro clocks: ${joined%, } (ps), reports in $work"
