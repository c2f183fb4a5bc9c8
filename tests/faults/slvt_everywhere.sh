#!/usr/bin/env bash
# ======================================================================
# slvt_everywhere.sh   Every RVT cell of the final DEF made SLVT
# ======================================================================

set -euo pipefail

level=${DESIGN:-motion_search}
def=${1:-build/$level/eco/$level.def}

# The flavours share footprints and pin names, so the DEF still reads.
sed -i -E '/^COMPONENTS /,/^END COMPONENTS/ s/^(\s*- \S+ \S+_ASAP7_75t)_R /\1_SL /' $def
! awk '/^COMPONENTS /,/^END COMPONENTS/' $def | grep -qE '^\s*- \S+ \S+_ASAP7_75t_R '
