#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=${1:-$root/rtl}
out_dir=${OUT_DIR:-$root/build/xcheck}
mkdir -p "$out_dir"

if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "XCHECK FAIL: Icarus Verilog (iverilog, vvp) not found"
  exit 1
fi

if ! iverilog -g2012 -o "$out_dir/xcheck.vvp" -s xcheck_tb "$rtl_dir"/*.sv "$root"/macros/*.sv \
    "$root"/tb/xcheck_tb.sv > "$out_dir/compile.log" 2>&1; then
  cat "$out_dir/compile.log"
  echo "XCHECK FAIL: compile"
  exit 1
fi

timeout 600 vvp -n "$out_dir/xcheck.vvp" > "$out_dir/xcheck.log" 2>&1
status=$?
cat "$out_dir/xcheck.log"

# The bench prints its verdict last; anything else (a crash, a time-out) is a failure
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS$' "$out_dir/xcheck.log"; then
  echo "XCHECK FAIL: exit status $status"
  exit 1
fi
exit 0
