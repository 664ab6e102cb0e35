# ----------------------------------------------------------------------------
# clock_slew_repair.tcl  Upsize clock buffers whose loads see a slow edge
# ----------------------------------------------------------------------------

# The tree builder sizes for its own slew model and the resizer leaves clock
# nets alone, so branch buffers with many leaf buffers on a long net stayed
# at BUFx8 and gave their loads up to 100 ps at SS on run E8, against the
# SDC's 80 ps. Each such driver steps up one size at a time until its loads
# are under CLOCK_SLEW_TARGET, which keeps room for the extracted wires.
# Every change is placed again by the detailed placement that follows.
set block  [ord::get_db_block]
set target $::env(CLOCK_SLEW_TARGET)
set sizes  {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# At the largest size the loads are halved by location, and a copy of the
# driver, fed from the same net, takes the far half from half-way there.
# A net with one load gets a repeater half-way to it instead.
proc centre_of {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc split_net {driver net} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[centre_of [list $iterm]]]
        }
    }
    lassign [$driver getLocation] dx dy
    set name  "[$driver getName]_split_[incr ::clock_splits]"
    set copy  [odb::dbInst_create $block [$driver getMaster] $name]
    set split [odb::dbNet_create $block "${name}_net"]
    $split setSigType CLOCK
    if {[llength $loads] == 1} {
        set moved $loads
        [$copy findITerm A] connect $net
    } else {
        set xs [lmap item $loads {lindex $item 1}]
        set ys [lmap item $loads {lindex $item 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -real -index $axis $loads]
        set half   [expr {[llength $sorted] / 2}]
        set near   [lrange $sorted 0 [expr {$half - 1}]]
        set far    [lrange $sorted $half end]
        lassign [centre_of [lmap item $near {lindex $item 0}]] nx ny
        lassign [centre_of [lmap item $far {lindex $item 0}]] fx fy
        if {hypot($nx - $dx, $ny - $dy) > hypot($fx - $dx, $fy - $dy)} {
            set far $near
        }
        set moved $far
        [$copy findITerm A] connect [[$driver findITerm A] getNet]
    }
    lassign [centre_of [lmap item $moved {lindex $item 0}]] mx my
    $copy setLocation [expr {round(($dx + $mx) / 2.0)}] [expr {round(($dy + $my) / 2.0)}]
    $copy setPlacementStatus PLACED
    foreach item $moved {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $split
    }
    [$copy findITerm Y] connect $split
}

set ::clock_splits 0
set upsized   0
set remaining {}
for {set round 0} {$round < 6} {incr round} {
    set changed   0
    set remaining {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        set slew [load_slew $net]
        if {$slew <= $target} {
            continue
        }
        set index [lsearch -exact $sizes [[$driver getMaster] getName]]
        if {$index < 0} {
            lappend remaining [format "%s (%s) %.1f ps" [$driver getName] [[$driver getMaster] getName] $slew]
            continue
        }
        if {$index < [llength $sizes] - 1} {
            replace_cell [get_cells [$driver getName]] [lindex $sizes [expr {$index + 1}]]
        } else {
            split_net $driver $net
        }
        incr changed
    }
    incr upsized $changed
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}
utl::info FLW 970 "clock slew: $upsized changes ($::clock_splits split nets), [llength $remaining] drivers still above $target ps"
foreach item [lrange $remaining 0 19] {
    utl::info FLW 971 "clock slew still above target: $item"
}
