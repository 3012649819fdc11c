#!/bin/bash
# Gives ci-check broken inputs built from the partition's global placement and expects each refused.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/ci_place
logs=build/rre_part/logs
failures=0

expect_refusal() {
  local name=$1
  shift
  local log=$logs/ci_case_$name.log
  if make --no-print-directory LEVEL=rre_part "$@" ci-check > "$log" 2>&1; then
    echo "WRONG $name passed ci-check"
    failures=$((failures + 1))
    return
  fi
  if ! grep -q "^FAIL" "$log"; then
    echo "WRONG $name failed without a finding:"
    tail -n 3 "$log"
    failures=$((failures + 1))
    return
  fi
  echo "ok    $name refused:"
  grep "^FAIL" "$log" | sed 's/^/        /'
}

openroad -no_init -no_splash -exit $cases/break_database.tcl > $logs/ci_broken.log 2>&1 || {
  echo "could not build the broken database"
  exit 1
}
expect_refusal database CI_ODB=ci_broken.odb
expect_refusal constraints SDC_FILE_rre_part=$cases/broken_constraints.sdc

if [[ $failures -ne 0 ]]; then
  exit 1
fi
echo "ci-check refused every broken input"
