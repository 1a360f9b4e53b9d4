#!/usr/bin/env bash
# Needs GATE_SIMULATOR, the simulator's command line for netlists. Arguments
# go to the simulator, such as +core_reset_cycles=N. SLICE and TOP may name
# other level folders than the final build.
set -uo pipefail

slice=${SLICE:-build/frt_slice}
top=${TOP:-build/frt_top}

work=build/checks/reset
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FAIL reset simulation: $*"
  exit 1
}

[[ -n "${GATE_SIMULATOR:-}" ]] || fail "GATE_SIMULATOR is not set"
for file in $top/finish.v $slice/finish.v model/fakeregfile_128x64.sv; do
  [[ -f $file ]] || fail "missing $file"
done

python3 checks/cell_models.py "$work/cells.v" || fail "no cell models"
{
  echo "$PWD/$work/cells.v"
  echo "$PWD/model/fakeregfile_128x64.sv"
  realpath "$slice/finish.v" "$top/finish.v"
  echo "$PWD/checks/reset_bench.sv"
} > "$work/files.f"

(cd "$work" && $GATE_SIMULATOR -f files.f --top reset_bench "$@") > "$work/simulation.log" 2>&1
status=$?
line=$(grep -E '^reset: checked edges' "$work/simulation.log") || fail "no summary in $work/simulation.log (exit $status)"
grep -E '^reset: (unknown|data)' "$work/simulation.log"
if (( status == 0 )) && [[ $line =~ rose\ after\ edge\ [1-9][0-9]*,\ 0\ unknown.*,\ 0\ data ]]; then
  echo "PASS reset simulation: ${line#reset: }"
else
  echo "FAIL reset simulation: ${line#reset: }"
  exit 1
fi
