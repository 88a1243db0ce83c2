#!/bin/bash
set -u -o pipefail

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

run() {
  local limit=$1 log=$2 step=$3
  shift 3
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "$step timed out after $limit s (see $log)"
  [ $status -eq 0 ] || fail "$step failed with exit $status (see $log)"
}

[ -f flow/settings.tcl ] || fail "run from the project root"
database=${SCAN_DB:-build/ipse/6_final.odb}
chains=${SCAN_CHAINS:-$(dirname "$database")/scan_chains.txt}
work=${SCAN_WORK:-build/scan_shift}
simulator=${SCAN_SIMULATOR:-verilator}
export SCAN_DB=$database SCAN_CHAINS=$chains SCAN_WORK=$work
export TMPDIR=/tmp

# TOOLS AND INPUTS
case $simulator in
  verilator) tools="openroad yosys python3 verilator" ;;
  icarus) tools="openroad yosys python3 iverilog vvp" ;;
  *) fail "SCAN_SIMULATOR is verilator or icarus, not $simulator" ;;
esac
for tool in $tools timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -r "$database" ] || fail "no database $database"
[ -r "$chains" ] || fail "no chain description $chains"
mkdir -p "$work" || fail "cannot make $work"
rm -rf "$work/obj" "$work"/*.txt "$work"/*.v "$work"/*.vvp

# CHAIN STRUCTURE AND NETLIST
# The chain description is checked against the database link by link here,
# and the simulation below shows each chain's length and inversion.
echo "scan shift: $database against $chains"
timeout 600 openroad -no_splash -exit scripts/scan_shift_netlist.tcl > "$work/netlist.log" 2>&1
status=$?
grep -E '^(scan shift|FAULT|Error)' "$work/netlist.log"
[ $status -eq 124 ] && fail "openroad timed out after 600 s (see $work/netlist.log)"
[ $status -eq 0 ] || fail "chain structure or netlist, openroad exit $status (see $work/netlist.log)"
for output in ipse.v liberty.txt masters.txt chains.txt; do
  [ -s "$work/$output" ] || fail "openroad wrote no $output"
done

# CELL MODELS
# Yosys models every standard cell from its Liberty function but skips the
# clock gates, so each gate size gets the project's own ICGx1 model. The
# SRAMs take the project's behavioural models.
commands=""
while read -r liberty; do
  commands="$commands read_liberty -ignore_miss_func $liberty;"
done < "$work/liberty.txt"
run 300 "$work/yosys.log" "cell models from Liberty" yosys -q -p "$commands write_verilog -noattr $work/cells.v"
grep '^ICG' "$work/masters.txt" | grep -vx ICGx1_ASAP7_75t_L | while read -r gate; do
  echo "module $gate (input CLK, input ENA, input SE, output GCLK);"
  echo "  ICGx1_ASAP7_75t_L model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  echo "endmodule"
done > "$work/clock_gates.v"
sources="$work/cells.v $work/clock_gates.v macros/ICGx1_ASAP7_75t_L.sv macros/fakeram_256x128.sv"
sources="$sources macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv $work/ipse.v scripts/scan_shift_tb.sv"

# SIMULATION
# Every chain is flushed once and then compared for 256 more cycles.
longest=$(awk '{ if ($2 + $3 > longest) longest = $2 + $3 } END { print longest + 0 }' "$work/chains.txt")
cycles=$((longest + 256))
traces=""
if [ "$simulator" = verilator ]; then
  # Verilator has no X, so unknown state shows as a difference between runs
  # that start from all zeros, all ones and random values. The C++ is built
  # without optimization because the shift runs for well under a second.
  run 1200 "$work/compile.log" "Verilator compile" \
    verilator --binary --timing -j 4 --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module scan_shift_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$work/obj" -o scan_shift_tb $sources
  for reset in 0 1 2; do
    run 300 "$work/run_$reset.log" "simulation from initial state $reset" \
      "$work/obj/scan_shift_tb" +cycles=$cycles +trace="$work/trace_$reset.txt" \
      +verilator+rand+reset+$reset +verilator+seed+7
    traces="$traces $work/trace_$reset.txt"
  done
else
  run 300 "$work/compile.log" "Icarus compile" iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" $sources
  run 900 "$work/run.log" "simulation" vvp -n "$work/scan_shift.vvp" +cycles=$cycles +trace="$work/trace.txt"
  traces="$work/trace.txt"
fi

# COMPARISON
python3 scripts/scan_shift.py "$work/chains.txt" $cycles $traces
