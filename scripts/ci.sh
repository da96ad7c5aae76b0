#!/usr/bin/env bash
# Runs every CI step, also after a failure, and fails at the end if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name: FAILED"
  fi
}

# sign-off function checks, each level in its own folder
step lock signoff lock
step function_gsel_part signoff run signoff/gsel_part.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_gsel_part
step function_gsel_top signoff run signoff/gsel_top.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_gsel_top

# four-state runs after reset
step xcheck_gsel_part tb/part_xcheck.sh latency reset
step xcheck_gsel_top tb/top_xcheck.sh

# partition through global placement, with its own checks and the floorplan targets
step flow_gsel_part make --no-print-directory ci-flow

# shift through every chain of the placed partition
step scan_shift_gsel_part scripts/scan_shift.sh gsel_part --db build/flow/gsel_part/results/3_3_place_gp.odb

# constraints of every level before routing
step early_gsel_part signoff run signoff/gsel_part.toml --early build/flow/gsel_part/results/3_3_place_gp.odb \
  --out build/signoff/early_gsel_part
step top_synthesis make --no-print-directory top-synth
step early_gsel_top signoff run signoff/gsel_top.toml --early build/flow/gsel_top/results/1_2_yosys.v \
  --out build/signoff/early_gsel_top

echo
if [ $failed -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
