#!/bin/bash
# The bench's bank preference check on a bad input: the reorder unit with the
# last pop's bank taken at the wrong edges, so that it lags one pop behind.
# The bench must fail its queues run with the check's message.
set -u

work=${BENCH_BAD_WORK:-build/bench_bad}
threads=${BENCH_THREADS:-8}
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

# THE FAULT
# The bank register loads while no pop is in Q0 instead of after each pop.
target="$work/rtl/ipse_reorder.sv"
pattern='^      if \(pop_valid\) begin$'
matches=$(grep -n -E -A 1 "$pattern" "$target" | grep -c 'last_bank <= pop_sa\[1:0\];')
if [ "$matches" -ne 1 ]; then
  echo "NOT REJECTED: the last-bank update was not found once in rtl/ipse_reorder.sv ($matches times)"
  exit 1
fi
line=$(grep -n -E -A 1 "$pattern" "$target" | grep 'last_bank <= pop_sa\[1:0\];' | sed -E 's/^([0-9]+)-.*/\1/')
line=$((line - 1))
sed -i "${line}s/if (pop_valid) begin/if (!(pop_valid)) begin/" "$target"
if ! sed -n "${line}p" "$target" | grep -q 'if (!(pop_valid)) begin'; then
  echo "NOT REJECTED: the fault could not be written at line $line"
  exit 1
fi
echo "fault at rtl/ipse_reorder.sv line $line: if (!(pop_valid)) begin"

# BENCH
if ! verilator --binary --timing -j "$threads" --x-assign unique --x-initial unique \
     -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb --top-module ipse_tb \
     --Mdir "$work/obj" -o ipse_tb "$work"/rtl/*.sv macros/*.sv model/ipse_model.sv tb/ipse_tb.sv \
     > "$work/build.log" 2>&1; then
  echo "NOT REJECTED: the bench did not build (see $work/build.log)"
  exit 1
fi
timeout 300 "$work/obj/ipse_tb" +verilator+rand+reset+2 +test=queues +period_ns=0.833 > "$work/queues.log" 2>&1
status=$?
message='popped queue [0-9]+ after queue [0-9]+, of the same bank, with a ready head in another bank'
if [ $status -ne 124 ] && grep -q '^BENCH FAIL$' "$work/queues.log" && grep -q -E "$message" "$work/queues.log"; then
  echo "rejected as expected: queues"
  grep -E "$message" "$work/queues.log" | head -n 3 | sed 's/^/  /'
  exit 0
fi
echo "NOT REJECTED: queues (exit $status, see $work/queues.log)"
exit 1
