#!/usr/bin/env bash
# ======================================================================
# turn_macro.sh   One reference bank turned in the final DEF
# ======================================================================

set -euo pipefail

def=${1:-build/motion_search/eco/motion_search.def}
bank='u_ref0_tile0_even\.u_macro fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)'

# Even banks face east (FN), so N puts the pins on the west side.
grep -qE "^\s*- $bank FN " $def
sed -i -E "s/^(\s*- $bank) FN /\1 N /" $def
grep -qE "^\s*- $bank N " $def
