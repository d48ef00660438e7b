#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), see $log_dir/$name.log"
    tail -20 "$log_dir/$name.log"
  fi
}

# A sign-off run passes on PASS, PARTIAL or OPEN and fails on anything else.
signoff_step() {
  signoff "$@" | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# MODEL AND UNIT BENCHES
step model env OPENBLAS_NUM_THREADS=1 python3 -m unittest discover -s tests/model
for unit in dec seq reest regs packer fifo loop; do
  step "unit_$unit" bash "tests/$unit/run.sh"
done

step ports bash tests/ports/run.sh
step xcheck bash tests/xcheck/run.sh
step antenna_cases bash tests/antenna/run.sh

# RTL SIGN-OFF
step signoff_rtl signoff_step run signoff/tcr.toml --only lock,design,bench,coverage,mutants -j "$threads"

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow THREADS="$threads"
step signoff_early signoff_step run signoff/tcr.toml --early build/tcr/3_gplace.odb --out build/signoff/tcr.early -j "$threads"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
