#!/bin/bash
# ============================================================================
# grade_timing.sh : functional timing of the layout at another period
# ============================================================================
# Usage: grade_timing.sh PERIOD_NS. PNR_DIR, PNR, PNR_CPUS, SLOW_LIB_FILES
# and FAST_LIB_FILES come from make.
set -euo pipefail

period=$1
name=grade_$(awk -v period="${period}" 'BEGIN { printf "%d", period * 1000 + 0.5 }')
folder=${PNR_DIR}/grade

# Constraints with the period as the only change
mkdir -p "${folder}"
sed "s/^set sample_period .*/set sample_period ${period}/" constraints/iqcal_func.sdc > "${folder}/iqcal_func.sdc"
grep -q "^set sample_period ${period}\$" "${folder}/iqcal_func.sdc"
cp constraints/iqcal_common.sdc "${folder}/"

# Each corner in a session of its own
for corner in slow fast; do
  libs=${SLOW_LIB_FILES}
  if [ "${corner}" = fast ]; then
    libs=${FAST_LIB_FILES}
  fi
  log=${PNR_DIR}/logs/${name}_${corner}.log
  if ! TIMING_NAME=${name} TIMING_MODE=func TIMING_CORNER=${corner} TIMING_SDC=${folder}/iqcal_func.sdc \
       TIMING_LIBS="${libs}" taskset -c "${PNR_CPUS}" ${PNR} flow/final_timing.tcl > "${log}" 2>&1; then
    tail -5 "${log}"
    exit 1
  fi
done

# Setup and hold at both corners, each met
figures=${PNR_DIR}/reports/${name}.figures
grep -h "^FIGURE ${name}_" "${PNR_DIR}/logs/${name}_slow.log" "${PNR_DIR}/logs/${name}_fast.log" | tee "${figures}"
test "$(grep -c "^FIGURE ${name}_func_\(slow\|fast\)_\(setup\|hold\)_ns " "${figures}")" = 4
awk '$3 < 0 { print "GRADE FAIL " $2 " " $3 " ns"; bad = 1 } END { exit bad }' "${figures}"
