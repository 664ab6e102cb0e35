#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh                 Clock-tree slew of one level, every corner and mode
# ----------------------------------------------------------------------------
# run.sh LEVEL DATABASE PARASITICS_DIR OUT_DIR [EXTRA_LIBERTY_PATTERN]
set -u

level=$1
database=$2
parasitics=$3
out=$4
extra=${5:-}

mkdir -p "$out"
report=$out/$level.txt
: > "$report"
status=0

for corner in SS FF TT; do
    libs=$(make -s --no-print-directory -f scripts/flat_timing/libs.mk $corner) || { echo "clock_slew: FAIL no Liberty list for $corner" >> "$report"; status=1; continue; }
    if [ -n "$extra" ]; then
        view=${extra//CORNER/$(case $corner in SS) echo slow;; FF) echo fast;; TT) echo typical;; esac)}
        libs="$libs $view"
    fi
    for mode in func shift; do
        log=$out/${level}_${corner}_$mode.log
        SLEW_DB=$database SLEW_SPEF=$parasitics/$corner.spef SLEW_SDC=constraints/${level}_$mode.sdc \
        SLEW_LIBS="$libs" SLEW_CORNER=$corner SLEW_MODE=$mode SLEW_OUT=$out/${level}_${corner}_$mode.txt \
            timeout 1200 openroad -no_init -no_splash -exit -threads 2 scripts/clock_slew/clock_slew.tcl > "$log" 2>&1
        if [ $? -ne 0 ]; then
            status=1
        fi
        if ! grep -h "^clock_slew: " "$out/${level}_${corner}_$mode.txt" >> "$report" 2>/dev/null; then
            echo "clock_slew: FAIL $corner/$mode: the session ended without a verdict (see $log)" >> "$report"
            status=1
        fi
    done
done

sed 's/^clock_slew: /  /' "$report"
if [ $status -ne 0 ] || grep -q "^clock_slew: FAIL" "$report"; then
    echo "clock_slew: FAIL $level, $(grep -c '^clock_slew: FAIL' "$report") of 6 sessions over or not measured" | tee -a "$report"
    exit 1
fi
echo "clock_slew: PASS $level, 6 sessions (SS, FF, TT in func and shift) within the limit" | tee -a "$report"
