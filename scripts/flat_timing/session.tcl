# ----------------------------------------------------------------------------
# session.tcl            Flat tile timing, one mode and one corner
# ----------------------------------------------------------------------------

set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set items [open [file join $out_dir items.tsv] w]
set paths [open [file join $out_dir paths.rpt] w]

proc emit {args} {
    puts $::items [join $args \t]
    flush $::items
}

# OpenSTA's with_output_to_variable runs its body in its own frame
proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

emit session $::env(FLAT_MODE) $::env(FLAT_CORNER)

# A missing netlist or library ends the session. A missing parasitics file
# is recorded and the session goes on, so the rest can still be read.
proc need {kind path} {
    if {$path eq "" || ![file isfile $path]} {
        emit error input "$kind missing: $path"
        return 0
    }
    emit input $kind $path
    return 1
}

# ============================================================ libraries
foreach lib $::env(FLAT_LIBS) {
    if {![need liberty $lib]} {
        exit 1
    }
    read_liberty $lib
}

# ============================================================ netlists
foreach kind {tile_netlist engine_netlist} path [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_ENGINE_NETLIST)] {
    if {![need $kind $path]} {
        exit 1
    }
    read_verilog $path
}
if {![link_design ldpc_tile]} {
    emit error link "ldpc_tile did not link"
    exit 1
}

set engines {u_engine0 u_engine1 u_engine2 u_engine3}
foreach engine $engines {
    set inst [get_cells -quiet $engine]
    if {$inst eq "" || [get_property $inst ref_name] ne "ldpc_engine" || [llength [get_cells -quiet $engine/*]] == 0} {
        emit error link "$engine is missing or has no cells"
    }
}

# Every leaf must have a Liberty cell, or its arcs drop out of the timing.
set leaves 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        continue
    }
    incr leaves
    if {[get_property $inst liberty_cell] eq ""} {
        lappend unlinked [get_full_name $inst]
    }
}
emit leaves $leaves
if {[llength $unlinked]} {
    emit error link "[llength $unlinked] leaf cells without Liberty, first [lindex $unlinked 0]"
}

# ============================================================ parasitics
# The top's SPEF must come first. A net that crosses an engine pin is then
# joined to the engine's part of it, while an engine SPEF read alone, or
# before the top's, leaves that net's wires out of the delay calculation.
set top_spef $::env(FLAT_TILE_SPEF)
if {[need tile_spef $top_spef]} {
    read_spef $top_spef
}
set engine_spef $::env(FLAT_ENGINE_SPEF)
if {[need engine_spef $engine_spef]} {
    foreach engine $engines {
        read_spef -path $engine $engine_spef
    }
}

# ============================================================ constraints
# Clocks are propagated through both trees. at_mean_arrival in the SDC
# counts every register, the engines' included.
set ::clock_tree_built 1
set sdc $::env(FLAT_SDC)
if {![need sdc $sdc]} {
    exit 1
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SRAM views exist only at the typical corner, so their own delays
# carry 10% instead of 5%, as in the engine's constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================ annotation
# Extraction skips nets without a load (clock-tree dummy loads, unread SRAM
# outputs, unused port bits), so their drivers are counted apart.
proc loaded {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        return 1
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] in {input bidirect} && ![get_property $pin is_hierarchical]} {
            return 1
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] in {output bidirect}} {
            return 1
        }
    }
    return 0
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
set unannotated_report [open [file join $out_dir annotation.rpt] w]
puts $unannotated_report $annotation
close $unannotated_report

set missing 0
set partial 0
set dangling 0
set section {}
set counted {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
        set section [expr {$part eq "" ? "missing" : "partial"}]
        dict set counted $section $count
        continue
    }
    # Drivers stand one space in, and a partly annotated one's loads two
    set name [string trim $line]
    if {$name eq "" || $section eq "" || [string match "  *" $line]} {
        continue
    }
    if {![loaded $name]} {
        incr dangling
    } elseif {$section eq "missing"} {
        incr missing
    } else {
        incr partial
    }
}
if {![dict exists $counted missing] || ![dict exists $counted partial]} {
    emit error annotation "report_parasitic_annotation unparsed"
} else {
    emit annotation $missing $partial $dangling
}

# ============================================================ helpers
proc top_cells {pattern} {
    set found {}
    foreach inst [get_cells *] {
        if {[regexp $pattern [get_full_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

# Functional data inputs only, since the scan inputs of the same flops
# carry the chains
proc data_pins {cells} {
    set found {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            lappend found $pin
        }
    }
    return $found
}

proc estimate {path_end} {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[string match fakeram* [[[$pin instance] cell] name]]} {
            return 1
        }
    }
    return 0
}

# Worst path of a group and the number of endpoints it reaches. Items
# with no path are recorded with an empty slack.
proc measure {item side from to {expected 0}} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set count [expr {$expected ? $expected + 16 : 1}]
    set ends [find_timing_paths -path_delay $side -from $from -to $to \
        -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    if {![llength $ends]} {
        emit item $item $check {} 0 $expected {} {} 0
        return
    }
    set worst [lindex $ends 0]
    set start [get_full_name [get_property $worst startpoint]]
    set end   [get_full_name [get_property $worst endpoint]]
    emit item $item $check [format %.1f [get_property $worst slack]] [llength $ends] $expected \
        $start $end [estimate $worst]
    puts $::paths "==== $item $check"
    puts $::paths [captured {
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }]
}

proc whole {item side} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        emit item $item $check {} 0 0 {} {} 0
        return
    }
    set worst [lindex $ends 0]
    emit item $item $check [format %.1f [get_property $worst slack]] 1 0 \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
        [estimate $worst]
    puts $::paths "==== $item $check"
    puts $::paths [captured {
        report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }]
}

set sides [expr {$::env(FLAT_CORNER) eq "SS" ? {max min} : {min}}]

# ============================================================ whole design
foreach side $sides {
    whole design $side
}

# ============================================================ engines
# Paths that start and end at registers or SRAMs of one engine
set registers [all_registers -cells]
foreach engine $engines {
    set own [lsearch -all -inline -glob [lmap inst $registers { get_full_name $inst }] $engine/*]
    set own [get_cells $own]
    foreach side $sides {
        measure engine/$engine $side $own $own
    }
}

# ============================================================ links and pass-through
# Both are functional paths. In shift mode every scan flop takes its scan
# input, so they are timed in the functional mode only.
if {$::env(FLAT_MODE) eq "func"} {
    set bits [llength [get_pins u_engine0/v2c_out_*]]
    emit link_bits $bits

    # Link k joins engine k (older) and engine k + 1 (newer). v2c lists
    # travel toward the newer engine, c2v lists back to the older one.
    foreach link {0 1 2 3} {
        set older u_engine$link
        set newer u_engine[expr {($link + 1) % 4}]
        foreach direction {v2c c2v} sender [list $older $newer] receiver [list $newer $older] {
            set station "^u_coupling\\.g_link\\\[$link\\\]\\.u_${direction}"
            set stops [list \
                [get_cells $sender/u_mem.${direction}_out_*] \
                [top_cells "${station}_send\\.out_"] \
                [top_cells "${station}_couple\\.out_"] \
                [top_cells "${station}_receive\\.out_"] \
                [get_cells $receiver/${direction}_in_*_q*]]
            set name "$direction/$link-[expr {($link + 1) % 4}]"
            for {set hop 1} {$hop <= 4} {incr hop} {
                set from [lindex $stops [expr {$hop - 1}]]
                set to   [data_pins [lindex $stops $hop]]
                emit stop link/$name/hop$hop [llength $from] [llength $to]
                foreach side $sides {
                    measure link/$name/hop$hop $side $from $to $bits
                }
            }
        }
    }

    set tx_in  [get_ports tx_in*]
    set tx_out [get_ports tx_out*]
    set stage1 [top_cells {^u_passthru\.stage1_q\[}]
    set stage2 [top_cells {^u_passthru\.stage2_q\[}]
    set stage3 [top_cells {^u_passthru\.tx_out\[}]
    set width  [llength $tx_in]
    emit pass_bits $width
    set ends [list [data_pins $stage1] [data_pins $stage2] [data_pins $stage3] $tx_out]
    foreach segment {in 1-2 2-3 out} from [list $tx_in $stage1 $stage2 $stage3] to $ends {
        emit stop pass/$segment [llength $from] [llength $to]
        foreach side $sides {
            measure pass/$segment $side $from $to $width
        }
    }
}

# ============================================================ clock reference
# The pin that the port budgets count from, and its latency
foreach clock {clk hclk} {
    if {[info exists ::clock_arrival::chosen]} {
        foreach key [array names ::clock_arrival::chosen $clock,*] {
            emit reference $clock [lindex [split $key ,] 1]
        }
    }
}

emit done
close $items
close $paths
