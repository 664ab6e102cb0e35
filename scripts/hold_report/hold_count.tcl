# ----------------------------------------------------------------------------
# hold_count.tcl         Hold buffers of a routed database by path class
# ----------------------------------------------------------------------------

# Run as: HOLD_DB=x.odb HOLD_LEVEL=engine|tile [HOLD_LIST=file]
#         openroad -no_splash -exit scripts/hold_report/hold_count.tcl
#
# A hold buffer is an instance named hold<N>, the prefix that repair_timing
# -hold gives every buffer or delay cell it inserts (their output nets are
# named net<N>, which other repairs use as well). Any error, an instance the
# rules cannot trace, or a hold buffer that is not a one-input one-output
# cell ends the run with exit code 1.

proc fail {message} {
    puts stderr "hold_count: $message"
    exit 1
}

foreach name {HOLD_DB HOLD_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(HOLD_LEVEL)
if {$level ni {engine tile}} {
    fail "HOLD_LEVEL must be engine or tile, not '$level'"
}
if {![file readable $::env(HOLD_DB)]} {
    fail "cannot read $::env(HOLD_DB)"
}
if {[catch {read_db $::env(HOLD_DB)} message]} {
    fail "read_db failed: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(HOLD_DB) holds no block"
}

# ------------------------------------------------------------------ cell kinds
proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Buffers are traced through, so that port buffers and placement buffers
# next to a hold chain do not hide its real source and sinks.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]]
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc single {inst direction} {
    set iterms [signal_iterms $inst $direction]
    if {[llength $iterms] != 1} {
        fail "[$inst getName] ([[$inst getMaster] getName]) has [llength $iterms] $direction pins"
    }
    set net [[lindex $iterms 0] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName] has its $direction pin unconnected"
    }
    return $net
}

# ------------------------------------------------------------------ pin kinds
# Kind of a source or sink pin, followed by its owner's name.
proc iterm_kind {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set owner  [$inst getName]
    if {[string match fakeram* $master]} {
        return [list sram $owner]
    }
    if {$master eq "ldpc_engine"} {
        return [list engine $owner]
    }
    if {[[$inst getMaster] isBlock]} {
        return [list macro $owner]
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
        switch -glob -- $pin {
            SI      { return [list si $owner] }
            SE      { return [list se $owner] }
            D       { return [list d $owner] }
            Q*      { return [list q $owner] }
            default { return [list register $owner] }
        }
    }
    if {[string match ICG* $master]} {
        return [list clock_gate $owner]
    }
    return [list logic $owner]
}

proc bterm_kind {bterm} {
    set name [$bterm getName]
    if {[regexp {^scan_(in|out)} $name]} {
        return [list scan_port $name]
    }
    return [list port $name]
}

# ------------------------------------------------------------------ tracing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

proc trace_source {inst} {
    set seen {}
    while 1 {
        set net [single $inst INPUT]
        set driver [net_driver $net]
        if {$driver eq {}} {
            fail "net [$net getName] before [$inst getName] has no driver"
        }
        lassign $driver type object
        if {$type eq "bterm"} {
            return [bterm_kind $object]
        }
        set inst [$object getInst]
        if {![is_buffer $inst]} {
            return [iterm_kind $object]
        }
        if {[dict exists $seen [$inst getName]]} {
            fail "buffer loop at [$inst getName]"
        }
        dict set seen [$inst getName] 1
    }
}

proc trace_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set net [single $current OUTPUT]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            incr loads
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                if {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend queue $load
                }
            } else {
                lappend sinks [iterm_kind $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
                lappend sinks [bterm_kind $bterm]
            }
        }
        if {$loads == 0} {
            fail "net [$net getName] after [$current getName] has no load"
        }
    }
    return $sinks
}

# ------------------------------------------------------------------ classes
proc on_passthru {kind owner} {
    return [expr {[string match u_passthru.* $owner] ||
                  ($kind eq "port" && [regexp {^tx_(in|out)} $owner])}]
}

proc on_link {kind owner} {
    if {$::level eq "engine"} {
        return [expr {$kind eq "port"}]
    }
    return [expr {$kind eq "engine" || [string match u_coupling.g_link* $owner]}]
}

# A buffer that feeds a scan input counts as scan even when a functional
# load shares its net, since the short Q to SI path is what needed it.
proc classify {source sinks} {
    set sink_kinds [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
    if {"si" in $sink_kinds || "scan_port" in $sink_kinds || [lindex $source 0] eq "scan_port"} {
        return scan
    }
    if {"sram" in $sink_kinds} {
        return sram
    }
    foreach end [concat [list $source] $sinks] {
        if {[on_passthru {*}$end]} {
            return passthru
        }
    }
    foreach end [concat [list $source] $sinks] {
        if {[on_link {*}$end]} {
            return link
        }
    }
    return other
}

# ------------------------------------------------------------------ count
set classes {scan link passthru sram other}
foreach class $classes {
    dict set counts $class 0
}
set pairs {}
set total 0
set list_file ""
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
    set list_file [open $::env(HOLD_LIST) w]
}

foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set source [trace_source $inst]
    set sinks  [trace_sinks $inst]
    set class  [classify $source $sinks]
    dict incr counts $class
    incr total
    set sink_kinds [join [lsort -unique [lmap sink $sinks {lindex $sink 0}]] +]
    dict incr pairs "[lindex $source 0] $sink_kinds"
    if {$list_file ne ""} {
        puts $list_file [format "%s %s %s %s %s %s" [$inst getName] [[$inst getMaster] getName] \
            $class [lindex $source 0] [lindex $source 1] $sink_kinds]
    }
}
if {$list_file ne ""} {
    close $list_file
}

# Delay cells under another name would mean the naming rule above has
# stopped matching the repair's output.
# repair_design may take a delay cell as a long-wire repeater (wire<N>)
# where the delay cells are usable, which is no hold repair.
set other_delay 0
set wire_delay 0
foreach inst [$block getInsts] {
    if {[is_hold $inst] || ![regexp {^HB} [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {^wire[0-9]+$} [$inst getName]]} {
        incr wire_delay
    } else {
        incr other_delay
    }
}

# ------------------------------------------------------------------ report
puts [format "hold buffers of %s (%s)" $::env(HOLD_DB) $level]
puts [format "  %-10s %8s %7s" class buffers share]
foreach class $classes {
    set count [dict get $counts $class]
    puts [format "  %-10s %8d %6.1f%%" $class $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts [format "  %-10s %8d" total $total]
puts "by source and sink kinds"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    puts [format "  %-28s %8d" $pair $count]
}
puts "delay cells as long-wire repeaters: $wire_delay"
puts "delay cells not named hold: $other_delay"
if {$other_delay > 0} {
    fail "$other_delay HB delay cells are not named hold<N>"
}
