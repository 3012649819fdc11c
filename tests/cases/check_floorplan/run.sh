#!/bin/bash
# Runs the floorplan check on each case and compares its verdict with the expected one.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/check_floorplan
failures=0

run_case() {
  local name=$1 expected=$2 level=$3 settings=$4 def=$5
  shift 5
  local lefs=()
  for lef in "$@"; do
    lefs+=(--lef "$lef")
  done
  local output status
  output=$(openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
    --level "$level" --settings "$settings" --def "$def" "${lefs[@]}" 2>&1)
  status=$?
  if [[ $expected == PASS ]]; then
    if [[ $status -eq 0 ]] && grep -q "FLOORPLAN CHECK PASSED" <<<"$output"; then
      echo "ok    $name passes"
      return
    fi
  elif [[ $status -ne 0 ]] && grep -q -- "$expected" <<<"$output"; then
    echo "ok    $name fails: $(grep -m1 -- "$expected" <<<"$output")"
    return
  fi
  echo "WRONG $name (expected: $expected, exit $status)"
  grep -E "FAIL|CHECK|Error|error" <<<"$output" | head -5
  failures=$((failures + 1))
}

part_settings=flow/settings/rre_part.tcl
top_settings=flow/settings/rre_top.tcl
outline=$cases/rre_part_outline.lef

run_case part_good PASS rre_part $part_settings $cases/part_good.def
run_case part_rotated_macro "only R0 or MY" rre_part $part_settings $cases/part_rotated_macro.def
run_case part_plain_flop "have a scan twin but were not swapped" rre_part $part_settings $cases/part_plain_flop.def
run_case part_cell_in_halo "cells inside the halo of u_bank_west" rre_part $part_settings $cases/part_cell_in_halo.def
run_case part_wrong_pin_edge "the table puts it on the north edge" rre_part $part_settings $cases/part_wrong_pin_edge.def
run_case part_m7_settings "max_routing_layer is M7" rre_part $cases/part_m7_settings.tcl $cases/part_good.def
run_case top_good PASS rre_top $top_settings $cases/top_good.def $outline
run_case top_wide_channel "channel between u_part1 and u_part2 is 20.00 um" rre_top $top_settings \
  $cases/top_wide_channel.def $outline

if [[ $failures -ne 0 ]]; then
  echo "$failures floorplan check cases gave the wrong verdict"
  exit 1
fi
echo "all floorplan check cases gave the expected verdict"
