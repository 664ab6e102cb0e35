#!/bin/sh
# ----------------------------------------------------------------------------
# timing.sh              Flat timing sessions of the bus plan
# ----------------------------------------------------------------------------
# timing.sh OUT MODE:CORNER...
#
# Inputs come from the environment: BUSPLAN_TILE_NETLIST,
# BUSPLAN_ENGINE_NETLIST, BUSPLAN_TILE_PARASITICS and
# BUSPLAN_ENGINE_PARASITICS (folders of CORNER.spef), BUSPLAN_LIBERTY
# (folder of the clock-gate views) and BUSPLAN_THREADS.
set -u

out=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"
status=0

# ============================================================ clock-gate views
# With the kit's views OpenSTA passes no clock edge through an ICG whose SE
# is held at 1, so in shift mode every register behind a clock gate would
# go untimed. The sequential views are read from copies without the
# condition on the gate's arcs. A copy that can't be made is left
# missing, which ends its session.
liberty=${BUSPLAN_LIBERTY:-$out/liberty}
gate_condition='when : "(ENA) + (!ENA \* SE)";'
mkdir -p "$liberty"

gated() {
    copy=$liberty/${1##*/}
    if [ ! -s "$copy" ] || [ "$1" -nt "$copy" ]; then
        rm -f "$copy"
        if grep -q "$gate_condition" "$1" 2>/dev/null; then
            sed "/$gate_condition/d" "$1" > "$copy.part" && mv "$copy.part" "$copy"
        else
            echo "bus plan timing: no clock-gate condition in $1" >&2
        fi
    fi
    echo "$copy"
}

for session in "$@"; do
    mode=${session%%:*}
    corner=${session##*:}
    dir=$out/${mode}_$corner
    rm -rf "$dir"
    mkdir -p "$dir"
    kit=$(make -s --no-print-directory -C "$root" -f scripts/flat_timing/libs.mk "$corner") || kit=""
    libs=""
    for lib in $kit; do
        case $lib in
            */asap7sc7p5t_SEQ_*) libs="$libs $(gated "$lib")" ;;
            *) libs="$libs $lib" ;;
        esac
    done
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
