#!/bin/bash
# ============================================================================
# run_eco_faults.sh : patched testbench on faulty layout netlists
# ============================================================================
# Usage: run_eco_faults.sh COPY NETLIST WORK FAULT=PLUSARGS...
# COPY holds the patched tb/ and rtl/iqc_pkg.sv, NETLIST is release 1.5's
# layout netlist. Each FAULT (gate_enable, while_busy) is made from it by
# make_eco_faults.py and must end its run in BENCH FAIL, and the netlist
# itself must pass every named run. SIM comes from make.
set -u

copy=$(cd "$1" && pwd)
netlist=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$copy/design.json")

rm -rf "$work"
mkdir -p "$work"
python3 "$(dirname "$0")/make_eco_faults.py" "$netlist" "$work" || exit 1

# One run of the bench on one netlist
run() {
  local design=$1 log=$2
  shift 2
  {
    printf '%s\n' "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
                  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
                  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
                  "$copy/rtl/iqc_pkg.sv" "$design" "$copy/tb/iqcal_tb.sv"
  } > "${log%.log}.f"
  # shellcheck disable=SC2086
  (cd "$copy" && timeout 900 $SIM +nospecify -f "${log%.log}.f" --top iqcal_tb "$@" "+period_ns=$period") > "$log" 2>&1
  echo "exit $?" >> "$log"
  grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1
}

failed=0
for entry in "$@"; do
  fault=${entry%%=*}
  read -r -a plusargs <<< "${entry#*=}"
  clean=$(run "$netlist" "$work/clean_$fault.log" "${plusargs[@]}")
  faulty=$(run "$work/$fault.v" "$work/$fault.log" "${plusargs[@]}")
  printf '%-12s %-40s netlist: %-10s fault: %s\n' "$fault" "${plusargs[*]}" "${clean:-no verdict}" "${faulty:-no verdict}"
  if [ "$clean" != "BENCH PASS" ]; then
    echo "ECO FAULTS FAIL the layout netlist does not pass ${plusargs[*]}"
    failed=1
  fi
  if [ "$faulty" != "BENCH FAIL" ]; then
    echo "ECO FAULTS FAIL fault $fault is not caught by ${plusargs[*]}"
    failed=1
  else
    grep -m1 -i 'fail\|error' "$work/$fault.log" | cut -c1-160
  fi
done
exit $failed
