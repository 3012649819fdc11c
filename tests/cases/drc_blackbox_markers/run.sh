#!/bin/bash
# Runs the DRC black-box marker check on a marker list that it must pass and on ones it must fail.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/drc_blackbox_markers
failures=0

judge() {
  local name=$1 markers=$2 expected=$3
  local output status
  output=$(python3 scripts/drc_blackbox_markers.py --markers "$markers" --rule M4.W.3 --layer M4 \
    --top-def $cases/top.def --block-def $cases/block.def --block-master rre_part \
    --lef $cases/sram_case.lef 2>&1)
  status=$?
  if [[ $expected == pass && $status -eq 0 ]] || [[ $expected == fail && $status -eq 1 ]] ||
     [[ $expected == cant && $status -eq 2 ]]; then
    echo "ok    $name: $(tail -n 1 <<<"$output")"
  else
    echo "WRONG $name (expected $expected, exit $status)"
    sed 's/^/        /' <<<"$output"
    failures=$((failures + 1))
  fi
}

judge on_pins $cases/on_pins.txt pass
judge off_pins $cases/off_pins.txt fail
judge no_marker $cases/top.def fail
judge missing_file $cases/absent.txt cant

exit $((failures > 0))
