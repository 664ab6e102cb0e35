# ----------------------------------------------------------------------------
# hold_tally.tcl         Hold buffers held by the stage database
# ----------------------------------------------------------------------------

# The resizer's RSZ-0032 line counts only the last pass of a hold repair,
# which on run T11 left 2,060 of the clock-tree stage's 4,035 buffers out
# of its log, so each stage counts its own database.
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
    }
}
utl::info FLW 1410 "hold buffers in the database: $hold_buffers"
unset hold_buffers
