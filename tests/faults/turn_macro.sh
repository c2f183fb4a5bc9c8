#!/usr/bin/env bash
# ======================================================================
# turn_macro.sh   One reference bank turned in the final DEF
# ======================================================================

set -euo pipefail

level=${DESIGN:-motion_search}
def=${1:-build/$level/eco/$level.def}

# Reference bank by level
case $level in
  motion_search)    master=fakeram_256x128 ;;
  motion_search_x8) master=fakeram7_256x256 ;;
  *)                echo "turn_macro: no reference bank known for $level" >&2; exit 1 ;;
esac
bank="u_ref0_tile0_even\.u_macro $master \+ FIXED \( [0-9]+ [0-9]+ \)"

# Even banks face east (FN), so N puts the pins on the west side.
grep -qE "^\s*- $bank FN " $def
sed -i -E "s/^(\s*- $bank) FN /\1 N /" $def
grep -qE "^\s*- $bank N " $def
