#!/bin/bash
# ============================================================================
# prove.sh : SAT proof that a saturation mutant changes no result
# ============================================================================
# Usage: prove.sh TOP [PARAMETER=VALUE]. Prints EQUIVALENT and exits 0 only
# when the solver proves differ low for every input; a counterexample, a
# parse error or a missing tool exits 1.
set -u
top=$1
param=${2:-}
here=$(dirname "$0")
chparam=""
if [ -n "${param}" ]; then
  chparam="chparam -set ${param%%=*} ${param#*=} ${top};"
fi
log=$(mktemp)
if yosys -q -p "read_verilog -sv ${here}/saturation.sv; ${chparam} hierarchy -top ${top}; proc; flatten; opt; sat -prove differ 0 -verify -show-inputs ${top}" > "${log}" 2>&1; then
  echo "MUTANT EQUIVALENT ${top} ${param}"
  rm -f "${log}"
  exit 0
fi
grep -E "ERROR|differ|\\\\a|\\\\x" "${log}" | head -8
echo "MUTANT DIFFERS OR UNPROVED ${top} ${param}"
rm -f "${log}"
exit 1
