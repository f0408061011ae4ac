#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: ok ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED ($((SECONDS - start)) s)"
  fi
}

tools() {
  local missing=0
  for tool in signoff verilator yosys openroad sta iverilog python3 make; do
    if ! command -v "$tool" >/dev/null; then
      echo "missing tool: $tool"
      missing=1
    fi
  done
  [ -d "${FLOW_HOME:-/opt/orfs/flow}" ] || { echo "missing OpenROAD-flow-scripts"; missing=1; }
  return $missing
}

step tools tools
step units make --no-print-directory units
step units-fails make --no-print-directory units-fails
step bench make --no-print-directory bench
step place-slice make --no-print-directory ci-place-slice
step floorplan-check-fails make --no-print-directory -f flow/flow.mk check-floorplan-fails
step project-checks-fail make --no-print-directory project-checks-fails
step bench-fails make --no-print-directory bench-fails
step four-state make --no-print-directory check-four-state
step bist-tap-rtl make --no-print-directory check-bist-tap BIST_NETLISTS=
step early make --no-print-directory early-ci

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
