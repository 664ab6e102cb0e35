# ----------------------------------------------------------------------------
# clock_slew.tcl         Clock-tree pin slew against the SDC limit
# ----------------------------------------------------------------------------

# One corner and one mode a session. Every pin of every net from a clock
# source to the registers, macros and partition clock pins is read, the
# buffers', inverters' and gates' pins included.
set out [open $::env(SLEW_OUT) w]

proc finish {verdict message} {
    puts $::out "clock_slew: $verdict $message"
    close $::out
    puts "clock_slew: $verdict $message"
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

foreach name {SLEW_DB SLEW_SPEF SLEW_SDC} {
    if {![file isfile $::env($name)]} {
        finish FAIL "$::env(SLEW_CORNER)/$::env(SLEW_MODE): $name $::env($name) is missing"
    }
}
foreach lib $::env(SLEW_LIBS) {
    if {![file isfile $lib]} {
        finish FAIL "$::env(SLEW_CORNER)/$::env(SLEW_MODE): Liberty $lib is missing"
    }
    read_liberty $lib
}
read_db $::env(SLEW_DB)
read_sdc $::env(SLEW_SDC)
read_spef $::env(SLEW_SPEF)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------ limit
set limits {}
set handle [open $::env(SLEW_SDC)]
foreach line [split [read $handle] \n] {
    if {![regexp {^\s*set_max_transition\M} $line] || ![regexp -- {-clock_path} $line]} {
        continue
    }
    if {![regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} $line -> value clocks]} {
        close $handle
        finish FAIL "$::env(SLEW_CORNER)/$::env(SLEW_MODE): unparsed limit line: $line"
    }
    foreach clock $clocks {
        dict set limits $clock $value
    }
}
close $handle
if {![dict size $limits]} {
    finish FAIL "$::env(SLEW_CORNER)/$::env(SLEW_MODE): [file tail $::env(SLEW_SDC)] sets no clock-path transition limit"
}

# ------------------------------------------------------------------ tree pins
set block [ord::get_db_block]
proc tree_pins {net visited_name} {
    upvar 1 $visited_name visited
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                continue
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                lappend nets [$output getNet]
            }
        }
    }
    return [lsort -unique $pins]
}

set worst     0.0
set worst_pin ""
set over      {}
set total     0
set visited   {}
dict for {clock limit} $limits {
    set clock_object [get_clocks -quiet $clock]
    if {$clock_object eq ""} {
        finish FAIL "$::env(SLEW_CORNER)/$::env(SLEW_MODE): limit names clock $clock, which the SDC does not create"
    }
    set sources [get_property $clock_object sources]
    if {![llength $sources]} {
        finish FAIL "$::env(SLEW_CORNER)/$::env(SLEW_MODE): clock $clock has no source"
    }
    foreach source $sources {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            finish FAIL "$::env(SLEW_CORNER)/$::env(SLEW_MODE): clock source [get_full_name $source] is no connected port"
        }
        set pins [tree_pins [$bterm getNet] visited]
        if {[llength $pins] < 2} {
            finish FAIL "$::env(SLEW_CORNER)/$::env(SLEW_MODE): clock $clock reaches no pin"
        }
        foreach name $pins {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                finish FAIL "$::env(SLEW_CORNER)/$::env(SLEW_MODE): tree pin $name is unknown to timing"
            }
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                finish FAIL "$::env(SLEW_CORNER)/$::env(SLEW_MODE): no slew at $name"
            }
            incr total
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $name
            }
            if {$slew > $limit} {
                lappend over [format "%s %.1f" $name $slew]
            }
        }
    }
}

set summary [format "%s/%s: %d clock-tree pins, worst %.1f ps at %s, limit %s ps, %d over" \
    $::env(SLEW_CORNER) $::env(SLEW_MODE) $total $worst $worst_pin [join [lsort -unique [dict values $limits]] /] [llength $over]]
foreach item [lrange $over 0 19] {
    puts $out "over  $item"
}
if {[llength $over]} {
    finish FAIL $summary
}
finish PASS $summary
