#!/bin/bash
# ============================================================================
# ci.sh : runs the CI steps and counts their results
# ============================================================================
# Each argument is a make target. Every step runs even after a failure, so
# that one landing shows every miss; the exit code is non-zero if any failed.
set -u
passed=0
failed=0
failures=()
mkdir -p build/ci

for target in "$@"; do
  echo "==== ${target}"
  start=$(date +%s)
  if make --no-print-directory "${target}" > "build/ci/${target}.log" 2>&1; then
    passed=$((passed + 1))
    status=PASS
  else
    failed=$((failed + 1))
    failures+=("${target}")
    status=FAIL
  fi
  tail -n 15 "build/ci/${target}.log"
  echo "==== ${target}: ${status} in $(( $(date +%s) - start )) s"
done

if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: ${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
