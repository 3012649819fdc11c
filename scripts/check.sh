#!/usr/bin/env bash
# Runs the landing checks in three lanes side by side (function, partition flow, top and reset) and
# keeps going after a failure, so that one report shows all of them.
set -u
cd "$(dirname "$0")/.."

OUT=build/check
rm -rf "$OUT"
mkdir -p "$OUT"

# Each step leaves its log and a result line; the summary reads them in order.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$OUT/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" >"$OUT/$name.result"
  else
    echo "FAIL $((SECONDS - start))" >"$OUT/$name.result"
  fi
}

# FUNCTION
function_lane() {
  step model_tests python3 -m pytest -q tests
  step top_function signoff run signoff/rre_top.toml --only lock,design,bench --out build/signoff/ci_top_function
  step part_function signoff run signoff/rre_part.toml --only lock,design,bench --out build/signoff/ci_part_function
  step coverage signoff run signoff/rre_top.toml --only coverage --out build/signoff/ci_coverage
  step mutants signoff run signoff/rre_top.toml --only mutants -j 8 --out build/signoff/ci_mutants
}

# FLOW
flow_lane() {
  step place make ci-place
  step place_cases make ci-place-cases
  step floorplan make check-floorplan LEVEL=rre_part CHECK_ODB=build/rre_part/gplace.odb
  step floorplan_cases make check-floorplan-cases
  step part_early signoff run signoff/rre_part.toml --early build/rre_part/gplace.odb --out build/signoff/ci_part_early
  step part_stitch make LEVEL=rre_part stitch
  step scan_stitch_cases make scan-stitch-cases
  step scan_shift make LEVEL=rre_part scan-shift
  step scan_shift_cases make scan-shift-cases
}

# TOP AND RESET
top_lane() {
  step reset_tree make reset-tree
  step reset_tree_cases make reset-tree-cases
  step four_state make four-state
  step four_state_cases make four-state-cases
  step flat_timing_cases make flat-timing-cases
  step clock_hierarchy_cases make clock-hierarchy-cases
  step vt_share_cases make vt-share-cases
  step drc_markers_cases make drc-blackbox-markers-cases
  step top_synth make synth LEVEL=rre_top
  step top_early signoff run signoff/rre_top.toml --early build/rre_top/synth.v --out build/signoff/ci_top_early
}

function_lane &
flow_lane &
top_lane &
wait

# SUMMARY
passed=0
failed=0
failures=()
for name in model_tests top_function part_function coverage mutants \
  place place_cases floorplan floorplan_cases part_early part_stitch scan_stitch_cases scan_shift \
  scan_shift_cases reset_tree reset_tree_cases four_state four_state_cases flat_timing_cases \
  clock_hierarchy_cases vt_share_cases drc_markers_cases top_synth top_early; do
  if [ ! -f "$OUT/$name.result" ]; then
    echo "=== $name: did not run"
    failed=$((failed + 1))
    failures+=("$name")
    continue
  fi
  read -r verdict seconds <"$OUT/$name.result"
  echo "=== $name: $verdict ($seconds s), last lines of $OUT/$name.log:"
  tail -n 25 "$OUT/$name.log"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo
echo "failed steps: ${failures[*]:-none}"
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
