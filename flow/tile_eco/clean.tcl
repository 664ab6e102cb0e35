# ----------------------------------------------------------------------------
# clean.tcl              Rule check and repair rounds after the ECO route
# ----------------------------------------------------------------------------

# Each round checks the whole die with every net ordinary, and routes both
# sides of every marker on a changed net again through the repair step of
# the engine's cleanup. Markers left after the last round stop the stage.
set here   [file dirname [file normalize [info script]]]
set dir    $::env(ECO_CLEAN_DIR)
set rounds $::env(ECO_CLEAN_ROUNDS)
set nets   $dir/nets.txt
file mkdir $dir
file copy -force $::env(ECO_CLEAN_NETS) $nets

proc side {script args} {
    exec env {*}$args openroad -no_splash -no_init -exit -threads $::env(NUM_CORES) $script \
        >@ stdout 2>@ stderr
}

set current $::env(ECO_CLEAN_IN)
for {set round 0} {1} {incr round} {
    set markers $dir/markers_$round.txt
    side $here/check.tcl ECO_CHECK_IN=$current ECO_CHECK_NETS=$nets \
        ECO_CHECK_REPORT=$dir/check_$round.rpt ECO_CHECK_MARKERS=$markers
    set stream [open $markers.count]
    set count [string trim [read $stream]]
    close $stream
    utl::info FLW 1447 "round $round: $count markers on changed nets"
    if {$count == 0} {
        break
    }
    if {$round == $rounds} {
        utl::error FLW 1448 "$count markers on changed nets after $rounds repair rounds, see $markers"
    }
    set repaired $dir/repaired_$round.odb
    side $::env(TILE_ECO_SHARED)/eco_cleanup.tcl ECO_CLEANUP_STEP=repair ECO_CLEANUP_IN=$current \
        ECO_CLEANUP_OUT=$repaired ECO_CLEANUP_NETS=$nets ECO_CLEANUP_NEXT=$dir/released_$round.txt \
        ECO_CLEANUP_MARKERS=$markers ECO_CLEANUP_RADIUS=0
    set current $repaired
}
file copy -force $current $::env(ECO_CLEAN_OUT)
