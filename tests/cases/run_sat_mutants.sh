#!/bin/bash
# ============================================================================
# run_sat_mutants.sh : SAT faults against the testbench runs
# ============================================================================
# Usage: tests/cases/run_sat_mutants.sh SCRATCH, with SIM set as in
# tools/tools.mk. Exits 1 when the clean copy fails or a fault survives.
set -u

if [ $# -ne 1 ] || [ -z "${SIM:-}" ]; then
  echo "usage: SIM='simulator command' $0 SCRATCH" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=$(mkdir -p "$1" && cd "$1" && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cd "$root"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# ------------------------------------------------------------ faults
# patch                 run that must fail
faults="
sat_mutant_high_limit   +test=sat
sat_mutant_low_limit    +test=sat
sat_mutant_at_limit     +test=sat
sat_mutant_early        +test=sat
sat_mutant_late         +test=sat
sat_mutant_not_held     +test=sat
sat_mutant_clear_wins   +test=sat
sat_mutant_clear_bit    +test=sat
sat_mutant_sample_reset +test=sat
sat_mutant_ctrl_reset   +test=sat
"

# ------------------------------------------------------------ one run
# $1 case name, $2 plusargs. Returns 0 when the run passes, 1 when it
# fails and 3 when the patch does not apply.
run_case() {
  local work=$scratch/$1
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  if [ "$1" != clean ]; then
    patch -s -p1 -d "$work" < "tests/cases/$1.patch" || return 3
  fi

  {
    printf '%s\n' "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
                  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$work"
    echo tb/iqcal_tb.sv
  } > "$work/files.f"

  timeout 600 $SIM +nospecify -f "$work/files.f" --top iqcal_tb --seed 1 $2 +period_ns=$period > "$work/sim.log" 2>&1
  local status=$?
  [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)$' "$work/sim.log" | tail -1)" = "BENCH PASS" ] || return 1
}

# ------------------------------------------------------------ clean copy
failed=0
if run_case clean "+test=sat"; then
  echo "clean          +test=sat  passes"
else
  echo "clean          +test=sat  FAILS, see $scratch/clean/sim.log"
  failed=1
fi

# ------------------------------------------------------------ each fault
while read -r name plusargs; do
  [ -z "$name" ] && continue
  run_case "$name" "$plusargs"
  case $? in
    0) echo "$name  $plusargs  SURVIVES"
       failed=1 ;;
    3) echo "$name  does not apply"
       failed=1 ;;
    *) first=$(grep -m1 'BENCH FAIL at' "$scratch/$name/sim.log" | cut -c1-150)
       echo "$name  $plusargs  caught: ${first:-no BENCH PASS}" ;;
  esac
done <<< "$faults"

exit $failed
