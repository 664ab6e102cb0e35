# ----------------------------------------------------------------------------
# stage.tcl              Hold buffer names and thresholds of a database
# ----------------------------------------------------------------------------

# Run as: BASE_DB=x.odb BASE_OUT=names.txt openroad -no_splash -exit stage.tcl

if {[catch {read_db $::env(BASE_DB)} message]} {
    puts stderr "stage: read_db failed: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts stderr "stage: $::env(BASE_DB) holds no block"
    exit 1
}

set out [open $::env(BASE_OUT) w]
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        puts $out [$inst getName]
        incr count
    }
}
close $out
puts "HOLD $count"

# Threshold flavours of the standard cells, as the floorplan check counts them
set flavours {L 0 R 0 SL 0}
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
        incr logic
    }
}
puts [format "CELLS %d %d %d %d" $logic [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
