#!/usr/bin/env bash
# ======================================================================
# drop_inversion.sh   One inversion mark of chain 9 dropped in the STIL
# ======================================================================

set -euo pipefail

level=${DESIGN:-motion_search}
stil=build/$level/views/$level.stil

# ScanInversion is flipped with the mark, so the description stays
# consistent in itself and only the simulation can tell it is wrong.
awk '
  /ScanChain "chain9"/ { chain = 1 }
  chain && !flipped && /ScanInversion [01];/ {
    if (/ScanInversion 1;/) { sub(/ScanInversion 1;/, "ScanInversion 0;") } else { sub(/ScanInversion 0;/, "ScanInversion 1;") }
    flipped = 1
  }
  chain && flipped && /^[[:space:]]*! "/ { sub(/! /, "  "); chain = 0; dropped = 1 }
  { print }
  END { exit !dropped }
' $stil > $stil.new
mv $stil.new $stil
