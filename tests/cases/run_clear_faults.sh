#!/bin/bash
# ============================================================================
# run_clear_faults.sh : CLEAR faults against the patched testbench
# ============================================================================
# Usage: tests/cases/run_clear_faults.sh COPY SCRATCH, with SIM set as in
# tools/tools.mk. COPY is the tree with the release 1.5 patches applied.
# Exits 1 when the clean copy fails a run or a fault is not caught with
# its message.
set -u

if [ $# -ne 2 ] || [ -z "${SIM:-}" ]; then
  echo "usage: SIM='simulator command' $0 COPY SCRATCH" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
copy=$(cd "$1" && pwd)
scratch=$(mkdir -p "$2" && cd "$2" && pwd)
cd "$root"

# ------------------------------------------------------------ faults
# patch | run that must fail | message of the failing run
faults="
clear_fault_gate     | +test=regport      | CLEAR with bit 3 at 0: STATUS 0x[0-9a-f]{8} after CLEAR
clear_fault_busy     | +test=calibrate    | CLEAR in the clock in which the calibration ends must be ignored
clear_fault_revision | +test=reset_sample | revision after the sample reset: register 0x00 read 0x1ac001
clear_fault_code     | +test=cal_errors   | CLEAR after a START refused for its point count: STATUS 0x[0-9a-f]{6}10 after CLEAR
"

trim() {
  local text=$1
  text=${text#"${text%%[![:space:]]*}"}
  echo "${text%"${text##*[![:space:]]}"}"
}

# ------------------------------------------------------------ one run
# $1 case name, $2 patch or nothing, $3 plusargs. Returns 0 when the run
# passes, 1 when it fails and 3 when the patch does not apply.
run_case() {
  local work=$scratch/$1
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$copy/rtl" "$work/rtl"
  if [ -n "$2" ]; then
    patch -s -p1 -d "$work" < "tests/cases/$2.patch" || return 3
  fi
  # shellcheck disable=SC2086
  "$copy/scripts/run_bench.sh" "$work" iqcal_tb x "$work/sim.log" $3 || return 1
}

# ------------------------------------------------------------ clean copy
failed=0
declare -A seen
while IFS='|' read -r name plusargs message; do
  name=$(trim "$name")
  [ -z "$name" ] && continue
  plusargs=$(trim "$plusargs")
  [ -n "${seen[$plusargs]:-}" ] && continue
  seen[$plusargs]=1
  clean=clean_${plusargs#+test=}
  if run_case "$clean" "" "$plusargs"; then
    echo "clean                 $plusargs  passes"
  else
    echo "clean                 $plusargs  FAILS, see $scratch/$clean/sim.log"
    failed=1
  fi
done <<< "$faults"

# ------------------------------------------------------------ each fault
while IFS='|' read -r name plusargs message; do
  name=$(trim "$name")
  [ -z "$name" ] && continue
  plusargs=$(trim "$plusargs")
  message=$(trim "$message")
  run_case "$name" "$name" "$plusargs"
  case $? in
    0) echo "$name  $plusargs  SURVIVES"
       failed=1 ;;
    3) echo "$name  does not apply"
       failed=1 ;;
    *) if first=$(grep -E -m1 -- "BENCH FAIL at .*$message" "$scratch/$name/sim.log"); then
         echo "$name  $plusargs  caught: $(echo "$first" | cut -c1-160)"
       else
         echo "$name  $plusargs  fails without the expected message, see $scratch/$name/sim.log"
         failed=1
       fi ;;
  esac
done <<< "$faults"

exit $failed
