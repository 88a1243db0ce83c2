#!/bin/bash
set -u

build=${BUILD_DIR:-build/ipse}
views=$build/views
work=${VIEWS_BAD_WORK:-$build/views_bad}
rm -rf "$work"
mkdir -p "$work"
failures=0

# A copy of the views with one file replaced or left out: $1 case, $2 file
view_copy() {
  local dir=$work/$1
  mkdir -p "$dir"
  for file in "$views"/ipse*; do
    [ "$(basename "$file")" = "$2" ] || ln -s "$(readlink -f "$file")" "$dir/$(basename "$file")"
  done
}

expect_failure() {
  local name=$1 pattern=$2
  BUILD_DIR=$build VIEWS_DIR="$work/$name" VIEWS_CORNER=SS VIEWS_REPORT="$work/$name.rpt" \
    openroad -no_splash -exit scripts/views_check.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q -E -- "$pattern" "$work/$name.log"; then
    echo "rejected as expected: $name"
    grep -E -- "$pattern" "$work/$name.log" | head -n 3 | sed 's/^/  /'
  else
    echo "NOT REJECTED: $name (exit $status, see $work/$name.log)"
    failures=$((failures + 1))
  fi
}

# BAD ABSTRACTS
# rx_valid renamed, fwd_ready left out, and the bounding box obstructed on
# M5 over the notch
view_copy renamed_pin ipse.lef
sed -e 's/^  PIN rx_valid$/  PIN rx_valid_x/' -e 's/^  END rx_valid$/  END rx_valid_x/' "$views/ipse.lef" > "$work/renamed_pin/ipse.lef"
view_copy removed_pin ipse.lef
awk '/^  PIN fwd_ready$/ { skip = 1 } !skip { print } /^  END fwd_ready$/ { skip = 0 }' "$views/ipse.lef" > "$work/removed_pin/ipse.lef"
view_copy notch_obstructed ipse.lef
awk '/^  SIZE / { size = $2 " " $4 } /^  OBS/ { print; print "    LAYER M5 ;"; print "     RECT  0 0 " size " ;"; next } { print }' \
  "$views/ipse.lef" > "$work/notch_obstructed/ipse.lef"

# MISSING VIEW
view_copy missing_liberty ipse_TT.lib

# CASES
expect_failure renamed_pin "LEF: no pin rx_valid$|LEF: pin rx_valid_x is not a port"
expect_failure removed_pin "LEF: no pin fwd_ready$"
expect_failure notch_obstructed "LEF: obstruction on M5 .* leaves the outline"
expect_failure missing_liberty "view ipse_TT.lib is missing"

if [ $failures -ne 0 ]; then
  echo "VIEWS CHECK CASES FAIL: $failures not rejected"
  exit 1
fi
echo "VIEWS CHECK CASES PASS"
