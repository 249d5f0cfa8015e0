#!/bin/bash
# ============================================================================
# run_bench_faults.sh : deliberate RTL faults against testbench runs
# ============================================================================
# Usage: tests/cases/run_bench_faults.sh LIST SCRATCH, with SIM (and
# SIM_RANDOM_START) set as in tools/tools.mk. Exits 1 when a run fails on
# the clean copy, or a fault is not caught with its message.
set -u

if [ $# -ne 2 ] || [ -z "${SIM:-}" ]; then
  echo "usage: SIM='simulator command' $0 LIST SCRATCH" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
list=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
scratch=$(mkdir -p "$2" && cd "$2" && pwd)
cd "$root"

trim() {
  local text=$1
  text=${text#"${text%%[![:space:]]*}"}
  echo "${text%"${text##*[![:space:]]}"}"
}

# ------------------------------------------------------------ entries
patches=()
tops=()
starts=()
runs=()
messages=()
while IFS='|' read -r patch top start plusargs message; do
  patch=$(trim "$patch")
  [ -z "$patch" ] && continue
  [ "${patch:0:1}" = "#" ] && continue
  patches+=("$patch")
  tops+=("$(trim "$top")")
  starts+=("$(trim "$start")")
  runs+=("$(trim "$plusargs")")
  messages+=("$(trim "$message")")
done < "$list"

if [ ${#patches[@]} -eq 0 ]; then
  echo "no fault in $list"
  exit 1
fi

# ------------------------------------------------------------ copies
# $1 copy name, $2 patch or nothing. Returns 3 when the patch does not apply.
make_copy() {
  rm -rf "${scratch:?}/$1"
  mkdir -p "$scratch/$1"
  cp -r rtl "$scratch/$1/rtl"
  if [ -n "${2:-}" ]; then
    patch -s -p1 -d "$scratch/$1" < "tests/cases/$2.patch" || return 3
  fi
}

# ------------------------------------------------------------ clean copy
failed=0
make_copy clean
declare -A seen
for k in "${!patches[@]}"; do
  key="${tops[$k]} ${starts[$k]} ${runs[$k]}"
  [ -n "${seen[$key]:-}" ] && continue
  seen[$key]=1
  log=$scratch/clean/run$k.log
  if scripts/run_bench.sh "$scratch/clean" "${tops[$k]}" "${starts[$k]}" "$log" ${runs[$k]}; then
    echo "clean            ${starts[$k]}  ${runs[$k]}  passes"
  else
    echo "clean            ${starts[$k]}  ${runs[$k]}  FAILS, see $log"
    failed=1
  fi
done

# ------------------------------------------------------------ each fault
for k in "${!patches[@]}"; do
  name=${patches[$k]}
  work=$name.$k
  if ! make_copy "$work" "$name"; then
    echo "$name  does not apply"
    failed=1
    continue
  fi
  log=$scratch/$work/sim.log
  if scripts/run_bench.sh "$scratch/$work" "${tops[$k]}" "${starts[$k]}" "$log" ${runs[$k]}; then
    echo "$name  ${starts[$k]}  ${runs[$k]}  SURVIVES"
    failed=1
  elif first=$(grep -E -m1 -- "${messages[$k]}" "$log"); then
    echo "$name  ${starts[$k]}  ${runs[$k]}  caught: $(echo "$first" | cut -c1-160)"
  else
    echo "$name  ${starts[$k]}  ${runs[$k]}  fails without the expected message, see $log"
    failed=1
  fi
done

exit $failed
