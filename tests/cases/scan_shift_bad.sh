#!/bin/bash
set -u

database=${SCAN_DB:-build/ipse/6_final.odb}
chains=${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}
work=${SCAN_BAD_WORK:-build/scan_shift_bad}
mkdir -p "$work"
export SCAN_DB=$database SCAN_CHAINS=$chains SCAN_BAD_WORK=$work
failures=0

expect_failure() {
  local name=$1 pattern=$2
  shift 2
  env "$@" SCAN_WORK="$work/$name" scripts/scan_shift.sh > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -E -- "$pattern" "$work/$name.log"; then
    echo "rejected as expected: $name"
    grep -E -- "$pattern" "$work/$name.log" | head -n 3 | sed 's/^/  /'
  else
    echo "NOT REJECTED: $name (exit $status, see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

# BAD DESCRIPTIONS
# Two neighbours of chain 3 change places, and chain 5 claims one flop more.
awk '/^chain / { chain = $2; member = 0; print; next }
     chain == 3 && /^ / { member++; if (member == 10) { held = $0; next } if (member == 11) { print; print held; next } }
     { print }' "$chains" > "$work/swapped.txt"
awk '/^chain 5 / { $5 = $5 + 1 } { print }' "$chains" > "$work/long.txt"

# BAD DATABASES
timeout 600 openroad -no_splash -exit tests/cases/scan_shift_bad.tcl > "$work/databases.log" 2>&1 \
  || { echo "NOT REJECTED: the bad databases could not be written (see $work/databases.log)"; exit 1; }

# CASES
expect_failure missing_database "no database" SCAN_DB="$work/none.odb"
expect_failure swapped_members "FAULT chain 3: .* SI comes from" SCAN_CHAINS="$work/swapped.txt"
expect_failure wrong_length "FAULT chain 5: .* header says" SCAN_CHAINS="$work/long.txt"
expect_failure skipped_stage "FAULT chain 12: .* SI comes from" SCAN_DB="$work/skipped_stage.odb"
expect_failure open_scan_enable "^chain  9: .*FAIL" SCAN_DB="$work/open_scan_enable.odb"

if [ $failures -ne 0 ]; then
  echo "SCAN SHIFT CASES FAIL: $failures not rejected"
  exit 1
fi
echo "SCAN SHIFT CASES PASS"
