#!/bin/bash
# ============================================================================
# run_bench.sh : one testbench run in the simulator
# ============================================================================
# Usage: scripts/run_bench.sh TREE TOP START LOG PLUSARGS...
# TREE holds rtl/ (the checkout or a patched copy), the bench is tb/TOP.sv
# of the checkout, and START is x (four-state) or random (two-state random
# start, as SIM_RANDOM_START gives it). Exits 0 only when the run passes.
set -u

if [ $# -lt 4 ] || [ -z "${SIM:-}" ]; then
  echo "usage: SIM='simulator command' $0 TREE TOP x|random LOG PLUSARGS..." >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
tree=$(cd "$1" && pwd)
top=$2
start=$3
log=$4
shift 4
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cd "$root"

# ------------------------------------------------------------ start state
case $start in
  x)      start_options= ;;
  random) if [ -z "${SIM_RANDOM_START:-}" ]; then
            echo "SIM_RANDOM_START is not set, so a random start cannot run" >&2
            exit 2
          fi
          start_options=$SIM_RANDOM_START ;;
  *)      echo "start must be x or random, not $start" >&2
          exit 2 ;;
esac

# ------------------------------------------------------------ file list
mkdir -p "$(dirname "$log")"
files=${log%.log}.f
{
  printf '%s\n' "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
                "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
                "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
                "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
                "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open("design.json"))["files"]))' "$tree"
  echo "tb/$top.sv"
} > "$files"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# ------------------------------------------------------------ run
# shellcheck disable=SC2086
timeout 600 $SIM +nospecify -f "$files" --top "$top" $start_options "$@" "+period_ns=$period" > "$log" 2>&1
status=$?
echo "exit $status" >> "$log"
last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
[ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]
