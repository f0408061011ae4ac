#!/bin/bash
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# CORES
# The steps run in lanes side by side, each within its own share of the
# cores. The slice placement is single-threaded through synthesis and the
# floorplan, so its lane gets few cores and the two benches the most.
cores=${CI_CORES:-15}
case $cores in
  15) flow_cores=2 slice_cores=4 top_cores=6 check_cores=3 early_slice_cores=3 early_top_cores=2 ;;
  8) flow_cores=1 slice_cores=2 top_cores=3 check_cores=2 early_slice_cores=2 early_top_cores=1 ;;
  *) echo "no split of the cores for CI_CORES=$cores (15 or 8)"; exit 1 ;;
esac

# A step writes its output to its own log and leaves its verdict and time in
# a status file, which the summary reads once every lane has ended
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS verdict=ok
  echo "$*" > "$logs/$name.log"
  "$@" >> "$logs/$name.log" 2>&1 || verdict=FAILED
  echo "$verdict $((SECONDS - start))" > "$logs/$name.status"
  echo "=== $name: $verdict ($((SECONDS - start)) s)"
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

run() {
  make --no-print-directory "$@"
}

# LANES
check_lane() {
  step units run -j $check_cores -O units THREADS=1
  step units-fails run units-fails THREADS=$check_cores
  step floorplan-check-fails run -f flow/flow.mk check-floorplan-fails
  step project-checks-fail run -j $check_cores -O project-checks-fails
  step bench-fails run bench-fails THREADS=$check_cores
  step four-state run check-four-state
  step bist-tap-rtl run check-bist-tap BIST_NETLISTS=
  step top-synth run -f flow/flow.mk flow-top-synth-ci
}

steps=(tools place-slice bench-slice bench-top units units-fails floorplan-check-fails project-checks-fail
  bench-fails four-state bist-tap-rtl top-synth early)

start=$SECONDS
step tools tools

step bench-slice run bench-slice SIGNOFF_CORES=$slice_cores &
step bench-top run bench-top SIGNOFF_CORES=$top_cores &
step place-slice run ci-place-slice FLOW_NUM_CORES=$flow_cores &
place=$!
check_lane &
checks=$!

# The early runs wait for the placement and for the check lane, whose
# synthesis of the top they read, and take both shares. Under make -j 2 the
# slice's early run goes beside the views and then the top's early run.
wait $place $checks
step early run -j 2 early-ci EARLY_SLICE_CORES=$early_slice_cores EARLY_TOP_CORES=$early_top_cores
wait

# SUMMARY
passed=0
failed=0
for name in "${steps[@]}"; do
  if [ -f "$logs/$name.status" ] && read -r verdict seconds < "$logs/$name.status" && [ "$verdict" = ok ]; then
    continue
  fi
  echo
  echo "=== log of $name ($logs/$name.log)"
  cat "$logs/$name.log" 2>/dev/null || echo "no log"
done

echo
for name in "${steps[@]}"; do
  verdict=FAILED
  seconds=-
  [ -f "$logs/$name.status" ] && read -r verdict seconds < "$logs/$name.status"
  if [ "$verdict" = ok ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-22s %-7s %6s s\n' "$name" "$verdict" "$seconds"
done
echo "$passed passed, $failed failed in $((SECONDS - start)) s on $cores cores"
[ "$failed" -eq 0 ]
