#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh                 Flat tile timing sessions and their verdict
# ----------------------------------------------------------------------------
# run.sh OUT MODE:CORNER...
#
# Inputs come from the environment: FLAT_TILE_NETLIST, FLAT_ENGINE_NETLIST,
# FLAT_TILE_PARASITICS and FLAT_ENGINE_PARASITICS (folders of CORNER.spef),
# FLAT_ENGINE_REPORT, FLAT_THREADS and FLAT_TIMEOUT.
set -u

out=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$out"
mkdir -p "$out"

spef() {
    if [ -n "$1" ]; then
        echo "$1/$2.spef"
    fi
}

for session in "$@"; do
    mode=${session%%:*}
    corner=${session##*:}
    dir=$out/${mode}_$corner
    mkdir -p "$dir"
    libs=$(make -s --no-print-directory -C "$root" -f scripts/flat_timing/libs.mk "$corner") || libs=""
    echo "flat timing: $mode at $corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir FLAT_LIBS=$libs \
    FLAT_SDC=$root/constraints/tile_$mode.sdc \
    FLAT_TILE_SPEF=$(spef "${FLAT_TILE_PARASITICS:-}" "$corner") \
    FLAT_ENGINE_SPEF=$(spef "${FLAT_ENGINE_PARASITICS:-}" "$corner") \
        timeout "${FLAT_TIMEOUT:-3600}" sta -no_init -no_splash -threads "${FLAT_THREADS:-2}" -exit \
        "$root/scripts/flat_timing/session.tcl" > "$dir/sta.log" 2>&1
    echo $? > "$dir/rc"
done

python3 "$root/scripts/flat_timing/summary.py" "$out" "$@" | tee "$out/summary.txt"
exit "$(tail -n 1 "$out/summary.txt" | grep -q ' 0 failed$' && echo 0 || echo 1)"
