#!/bin/bash
# The GDS antenna check (scripts/gds_antenna.drc) on the small cases of tests/antenna/make_cases.py: each
# case's report must equal tests/antenna/expected.txt, and the check's exit status must be 1 exactly where
# a violation is expected.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/tests/antenna
rm -rf "$out"
mkdir -p "$out"
test -n "${PYTHON_EXE:-}" || { echo "antenna cases: PYTHON_EXE must name KLayout's Python"; exit 1; }
command -v klayout > /dev/null || { echo "antenna cases: klayout not found"; exit 1; }
"$PYTHON_EXE" tests/antenna/make_cases.py "$out" > /dev/null || { echo "antenna cases: generator failed"; exit 1; }
status=0
for case in $(awk '!/^#/ {print $1}' tests/antenna/expected.txt | uniq); do
  klayout -b -r scripts/gds_antenna.drc -rd gds="$out/$case.gds" -rd top="$case" -rd report="$out/$case.txt" \
    > "$out/$case.log" 2>&1
  rc=$?
  grep "^$case " tests/antenna/expected.txt | sed "s/^$case *//" > "$out/$case.expected"
  want=0
  grep -q 'antenna: 0 violations' "$out/$case.expected" || want=1
  if [ ! -s "$out/$case.txt" ]; then
    echo "FAIL $case: no report (exit $rc)"; tail -5 "$out/$case.log"; status=1
  elif ! diff -q "$out/$case.expected" "$out/$case.txt" > /dev/null; then
    echo "FAIL $case: report differs"; diff "$out/$case.expected" "$out/$case.txt"; status=1
  elif [ "$rc" -ne "$want" ]; then
    echo "FAIL $case: exit $rc, expected $want"; status=1
  else
    echo "pass $case: $(tail -1 "$out/$case.txt")"
  fi
done
[ "$status" -eq 0 ] && echo "antenna cases: pass" || echo "antenna cases: FAIL"
exit $status
