#!/bin/bash
# The port report on a SPEF with one loaded net's parasitics left out, and
# on a missing SPEF: both must fail, naming the cause.
set -u

db=${PORT_DB:?PORT_DB is not set}
spef=${PORT_SPEF:?PORT_SPEF is not set}
work=${PORT_BAD_WORK:-build/port_report_bad}
rm -rf "$work"
mkdir -p "$work"
failures=0

expect_failure() {
  local name=$1 spef_file=$2 pattern=$3
  PORT_CORNER=fast PORT_DB=$db PORT_SPEF=$spef_file PORT_REPORT="$work/$name.rpt" \
    openroad -no_splash -exit scripts/port_report.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && [ ! -e "$work/$name.rpt" ] && grep -q -E -- "$pattern" "$work/$name.log"; then
    echo "rejected as expected: $name"
    grep -E -- "$pattern" "$work/$name.log" | head -n 2 | sed 's/^/  /'
  else
    echo "NOT REJECTED: $name (exit $status, see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

# The first *D_NET section of the SPEF is left out; every section in a
# SPEF of routed wires belongs to a net with a driver and a load.
awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' "$spef" > "$work/dropped_net.spef"
if cmp -s "$spef" "$work/dropped_net.spef"; then
  echo "NOT PREPARED: no *D_NET section in $spef"
  exit 1
fi

expect_failure dropped_net "$work/dropped_net.spef" "drivers with loads have no parasitics"
expect_failure missing_spef "$work/none.spef" "cannot read .*none.spef"

if [ $failures -ne 0 ]; then
  echo "PORT REPORT CASES FAIL: $failures not rejected"
  exit 1
fi
echo "PORT REPORT CASES PASS"
