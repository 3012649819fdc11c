#!/usr/bin/env bash
# Runs the landing checks in order and keeps going after a failure, so that one report shows all of them.
set -u
cd "$(dirname "$0")/.."

OUT=build/check
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $OUT/$name.log:"
  fi
  tail -n 25 "$OUT/$name.log"
}

# FUNCTION
step model_tests python3 -m pytest -q tests
step top_function signoff run signoff/rre_top.toml --only lock,design,bench --out build/signoff/ci_top_function
step part_function signoff run signoff/rre_part.toml --only lock,design,bench --out build/signoff/ci_part_function
step mutants signoff run signoff/rre_top.toml --only mutants -j 12 --out build/signoff/ci_mutants

# FLOW
step place make ci-place
step place_cases make ci-place-cases
step floorplan make check-floorplan LEVEL=rre_part CHECK_ODB=build/rre_part/gplace.odb
step floorplan_cases make check-floorplan-cases
step part_early signoff run signoff/rre_part.toml --early build/rre_part/gplace.odb --out build/signoff/ci_part_early
step top_synth make synth LEVEL=rre_top
step top_early signoff run signoff/rre_top.toml --early build/rre_top/synth.v --out build/signoff/ci_top_early

echo
echo "failed steps: ${failures[*]:-none}"
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
