#!/bin/sh
# ----------------------------------------------------------------------------
# timing.sh              Flat timing sessions of the bus plan
# ----------------------------------------------------------------------------
# timing.sh OUT MODE:CORNER...
#
# Inputs come from the environment: BUSPLAN_TILE_NETLIST,
# BUSPLAN_ENGINE_NETLIST, BUSPLAN_TILE_PARASITICS and
# BUSPLAN_ENGINE_PARASITICS (folders of CORNER.spef) and BUSPLAN_THREADS.
set -u

out=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"
status=0

for session in "$@"; do
    mode=${session%%:*}
    corner=${session##*:}
    dir=$out/${mode}_$corner
    rm -rf "$dir"
    mkdir -p "$dir"
    libs=$(make -s --no-print-directory -C "$root" -f scripts/flat_timing/libs.mk "$corner") || libs=""
    echo "bus plan timing: $mode at $corner"
    BUSPLAN_MODE=$mode BUSPLAN_CORNER=$corner BUSPLAN_OUT=$dir BUSPLAN_LIBS=$libs \
    BUSPLAN_SDC=$root/constraints/tile_$mode.sdc \
    BUSPLAN_TILE_SPEF=${BUSPLAN_TILE_PARASITICS}/$corner.spef \
    BUSPLAN_ENGINE_SPEF=${BUSPLAN_ENGINE_PARASITICS}/$corner.spef \
        timeout "${BUSPLAN_TIMEOUT:-3600}" sta -no_init -no_splash -threads "${BUSPLAN_THREADS:-2}" -exit \
        "$root/scripts/bus_plan/timing.tcl" > "$dir/sta.log" 2>&1
    code=$?
    echo $code > "$dir/rc"
    if [ $code -ne 0 ] || ! grep -q '^done$' "$dir/hops.tsv" 2>/dev/null; then
        echo "bus plan timing: $mode at $corner did not finish (exit $code)"
        status=1
    fi
done
exit $status
