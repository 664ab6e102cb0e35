#!/bin/sh
# ----------------------------------------------------------------------------
# calibrate.sh           Estimate and extraction sessions, then the RC fit
# ----------------------------------------------------------------------------
# calibrate.sh OUT GRT_ODB GRT_SDC FINAL_ODB FINAL_SDC SPEF [RC_TCL]
#
# Without RC_TCL the fit runs and writes OUT/calibrated_rc.tcl. With it,
# only the estimates with RC_TCL and the extraction are timed, for checking.
set -eu

out=$1 grt_db=$2 grt_sdc=$3 final_db=$4 final_sdc=$5 spef=$6 rc_tcl=${7:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export RC_SS_LIBS="$(make -s --no-print-directory -C "$root" -f scripts/flat_timing/libs.mk SS)"
export RC_FF_LIBS="$(make -s --no-print-directory -C "$root" -f scripts/flat_timing/libs.mk FF)"

session() {
    RC_OUT=$out/$1 RC_DB=$2 RC_SDC=$3 RC_PARASITICS=$4 RC_TCL=$5 RC_UNIT=$6 \
        openroad -no_splash -no_init -threads 1 -exit "$root/scripts/hold_report/rc_compare.tcl" \
        > "$out/$1.log" 2>&1 || { echo "calibrate: session $1 failed, see $out/$1.log"; exit 1; }
}

session ext "$final_db" "$final_sdc" "$spef" "" ""
if [ -n "$rc_tcl" ]; then
    session grt_check "$grt_db" "$grt_sdc" global_routing "$rc_tcl" ""
    session pl_check "$final_db" "$final_sdc" placement "$rc_tcl" ""
    exit 0
fi
session grt_base "$grt_db" "$grt_sdc" global_routing "" ""
session pl_base "$final_db" "$final_sdc" placement "" ""
session unit "$grt_db" "$grt_sdc" global_routing "" "M1 M2 M3 M4 M5 M6 M7 vias"
python3 "$root/scripts/hold_report/rc_fit.py" "$out" "$spef" "$PLATFORM_DIR/setRC.tcl" "$out/calibrated_rc.tcl"
