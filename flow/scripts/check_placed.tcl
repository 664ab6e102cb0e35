# ----------------------------------------------------------------------------
# check_placed.tcl       Stop the flow on a placed-database fault
# ----------------------------------------------------------------------------

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

foreach name {CHECK_DB CHECK_SDC CORNERS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}

if {[info exists ::env(PLATFORM_TCL)]} {
    source $::env(PLATFORM_TCL)
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$tech getManufacturingGrid]
set core  [$block getCoreArea]

# ============================================================ macros
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced]} {
        fail "macro $name is not placed"
    }
    # FinFET rows allow no quarter turn.
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is at [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "macros: [llength $macros] checked"

# ============================================================ cells
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}

# ============================================================ supplies
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} {
                puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open_pins} {
    fail "$open_pins supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

# ============================================================ constraints
# Any warning while reading the SDC, such as an object that matches
# nothing, is a fault.
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(CHECK_SDC)} message]
set text [utl::teeStringEnd]
if {$read_failed} {
    fail "read_sdc $::env(CHECK_SDC): $message"
}
foreach line [split $text \n] {
    if {[regexp {WARNING|ERROR} $line]} {
        fail "SDC: $line"
    }
}

# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1,
# as in shift mode, while sign-off times the registers behind it. This
# session puts a clock of the same period on each such gate output, so that
# those registers are judged too. A generated clock there hangs check_setup.
set period [get_property [lindex [all_clocks] 0] period]
set held 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pin {SE ENA} {
        set sta_pin [sta::find_pin "[$inst getName]/$pin"]
        if {$sta_pin ne "NULL" && [sta::pin_sim_logic_value $sta_pin] eq "1"} {
            create_clock -name held_gate_$held -period $period [sta::find_pin "[$inst getName]/GCLK"]
            incr held
            break
        }
    }
}
puts "constraints: $held clock gates held open"

utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
foreach line [split $text \n] {
    if {[regexp {^Warning: There (is|are) [0-9]+ } $line]} {
        fail "check_setup in $::env(CHECK_SDC): $line"
    }
}

# ============================================================ verdict
if {$failures} {
    puts "check_placed: $failures failures"
    exit 1
}
puts "check_placed: all checks pass"
