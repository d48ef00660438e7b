#!/usr/bin/env bash
# Usage: tests/ports/run.sh. Exits nonzero on any failure.
set -u -o pipefail
cd "$(dirname "$0")/../.."

build=build/tests/ports
mkdir -p "$build"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "FAIL: design.json unreadable"
  exit 1
}
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  -Mdir "$build" -o tb_ports --top-module tb_ports \
  $rtl tb/models/*.v tests/ports/tb_ports.sv > "$build/build.log" 2>&1 || {
  echo "FAIL: port bench build, see $build/build.log"
  exit 1
}

# RUNS
# Cases are written by model/make_port_cases.py. Each run gives its name, test, case and extra
# plusargs. Up to four run at once.
runs=(
  "first_n128          first        first_n128"
  "first_n256          first        first_n256"
  "first_n512          first        first_n512"
  "sample_reset_n128   sample_reset sample_reset_n128   +reset_codeword=4"
  "sample_reset_n256   sample_reset sample_reset_n256   +reset_codeword=4"
  "sample_reset_loss10 sample_reset sample_reset_loss10 +reset_codeword=4"
  "step180_n256        step         step180_n256        +decode_from=5"
  "step169_n128        step         step169_n128        +decode_from=5"
  "edge_step177_n256   edge         edge_step177_n256   +decode_from=8"
  "edge_step175_n512   edge         edge_step175_n512   +decode_from=8"
  "edge_step170_n128   edge         edge_step170_n128   +decode_from=8"
  "edge_n128           edge         edge_n128           +decode_from=22"
  "pause_n128          pause        first_n128          +pause_offset=60 +pause_length=8"
  "overflow_n128       overflow     first_n128          +presented=24"
)

for run in "${runs[@]}"; do
  read -r name test case extra <<< "$run"
  log=$build/$name.log
  rm -f "$log"
  if [[ ! -s tests/cases/ports/$case/samples.hex ]]; then
    echo "no case data for $case" > "$log"
    continue
  fi
  while [[ $(jobs -r | wc -l) -ge 4 ]]; do wait -n; done
  timeout 300 "$build/tb_ports" +test="$test" +case="tests/cases/ports/$case" ${extra:-} > "$log" 2>&1 &
done
wait

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r name _ <<< "$run"
  log=$build/$name.log
  if [[ -s $log ]] && [[ $(tail -n 8 "$log" | grep -c '^BENCH PASS$') -eq 1 ]] && ! grep -q 'BENCH FAIL\|%Error\|Assertion' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, see $log"
    grep 'CHECK FAILED\|%Error\|Assertion\|no case' "$log" | head -8
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
