# ----------------------------------------------------------------------------
# timing.tcl             Flat timing of every spine crossing, one session
# ----------------------------------------------------------------------------

set out_dir $::env(BUSPLAN_OUT)
file mkdir $out_dir
set items [open [file join $out_dir hops.tsv] w]
set paths [open [file join $out_dir hops.rpt] w]

proc emit {args} {
    puts $::items [join $args \t]
    flush $::items
}

proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    return $text
}

set mode   $::env(BUSPLAN_MODE)
set corner $::env(BUSPLAN_CORNER)
emit session $mode $corner

proc need {kind path} {
    if {$path eq "" || ![file isfile $path]} {
        emit error input "$kind missing: $path"
        return 0
    }
    emit input $kind $path
    return 1
}

# ============================================================ inputs
# Every input is looked for before the first is read, so a missing one
# ends the session at once.
set present 1
foreach lib $::env(BUSPLAN_LIBS) {
    set present [expr {[need liberty $lib] && $present}]
}
foreach kind {tile_netlist engine_netlist tile_spef engine_spef sdc} \
        path [list $::env(BUSPLAN_TILE_NETLIST) $::env(BUSPLAN_ENGINE_NETLIST) \
                  $::env(BUSPLAN_TILE_SPEF) $::env(BUSPLAN_ENGINE_SPEF) $::env(BUSPLAN_SDC)] {
    set present [expr {[need $kind $path] && $present}]
}
if {!$present || [llength $::env(BUSPLAN_LIBS)] == 0} {
    emit error input "session not run"
    exit 1
}

# ============================================================ design
foreach lib $::env(BUSPLAN_LIBS) {
    read_liberty $lib
}
read_verilog $::env(BUSPLAN_TILE_NETLIST)
read_verilog $::env(BUSPLAN_ENGINE_NETLIST)
if {![link_design ldpc_tile]} {
    emit error link "ldpc_tile did not link"
    exit 1
}

set engines {u_engine0 u_engine1 u_engine2 u_engine3}
foreach engine $engines {
    if {[llength [get_cells -quiet $engine/*]] == 0} {
        emit error link "$engine is missing or has no cells"
        exit 1
    }
}

# ============================================================ parasitics
# Top first, then the engines, as in the flat timing sessions: the engine
# part of a crossing net is only joined to a top net that is already read.
read_spef $::env(BUSPLAN_TILE_SPEF)
foreach engine $engines {
    read_spef -path $engine $::env(BUSPLAN_ENGINE_SPEF)
}

# ============================================================ constraints
set ::clock_tree_built 1
read_sdc $::env(BUSPLAN_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================ annotation
# Drivers without a load are not extracted, so only loaded drivers count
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
set counts {}
set missing 0
set section {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
        set section [expr {$part eq "" ? "missing" : "partial"}]
        dict set counts $section $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq "" || [string match "  *" $line]} {
        continue
    }
    if {[loaded $name]} {
        incr missing
    }
}
if {![dict exists $counts missing] || ![dict exists $counts partial]} {
    emit error annotation "report_parasitic_annotation unparsed"
} else {
    emit annotation $missing [dict get $counts missing] [dict get $counts partial]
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

# Worst path of an item and the number of endpoints it reaches, for both
# checks. An item with no path is recorded with an empty slack.
proc measure {item from to {expected 0}} {
    foreach side {max min} check {setup hold} {
        set count [expr {$expected ? $expected + 16 : 64}]
        set scope [list -path_delay $side]
        if {$from ne ""} {
            lappend scope -from $from
        }
        if {$to ne ""} {
            lappend scope -to $to
        }
        set ends [find_timing_paths {*}$scope -group_path_count $count -endpoint_path_count 1 \
            -unique_paths_to_endpoint -sort_by_slack]
        if {![llength $ends]} {
            emit item $item $check {} 0 $expected {} {} 0
            continue
        }
        set worst [lindex $ends 0]
        emit item $item $check [format %.1f [get_property $worst slack]] [llength $ends] $expected \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] \
            [estimate $worst]
        puts $::paths "==== $::mode $::corner $item $check"
        puts $::paths [captured {
            report_checks {*}$scope -format full_clock_expanded -digits 1
        }]
    }
}

set registers [all_registers -cells]
set spine_registers {}
foreach inst $registers {
    if {![string match u_engine* [get_full_name $inst]]} {
        lappend spine_registers $inst
    }
}

# ============================================================ scan chains
# Timed with the SDC as read, so in shift mode every flop takes its scan input
for {set chain 0} {$chain < 20} {incr chain} {
    measure scan/$chain/in  [get_ports scan_in\[$chain\]] ""
    measure scan/$chain/out "" [get_ports scan_out\[$chain\]]
}

# ============================================================ functional crossings
# OpenSTA keeps the D checks of the scan flops with scan_en at 1, where the
# flops ignore D, so shift mode times these in its capture cycle: test
# clocks, test_mode at 1 and scan_en at 0.
if {$mode eq "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

set bits [llength [get_pins u_engine0/v2c_out_*]]
emit link_bits $bits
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
            measure link/$name/hop$hop [lindex $stops [expr {$hop - 1}]] [data_pins [lindex $stops $hop]] $bits
        }
    }
}

foreach engine $engines number {0 1 2 3} {
    measure feed/$number/hop1 $spine_registers [data_pins [get_cells $engine/feed_*_q*]]
    measure ctl/$number/hop1 $spine_registers [data_pins [get_cells $engine/ctl_*_q*]]
    set own [lsearch -all -inline -glob [lmap inst $registers { get_full_name $inst }] $engine/*]
    measure hd/$number/hop1 [get_cells $own] [data_pins [top_cells {^u_hd\.station_(valid|index|symbol)_q\[}]]
}

set ahb_in  [get_ports -quiet {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready hresetn}]
set ahb_out [get_ports -quiet {ahb_readyout ahb_resp ahb_rdata*}]
measure ahb/in  $ahb_in ""
measure ahb/out "" $ahb_out

set tx_in  [get_ports tx_in*]
set tx_out [get_ports tx_out*]
set stage1 [top_cells {^u_passthru\.stage1_q\[}]
set stage2 [top_cells {^u_passthru\.stage2_q\[}]
set stage3 [top_cells {^u_passthru\.tx_out\[}]
set width  [llength $tx_in]
emit pass_bits $width
foreach segment {in 1-2 2-3 out} from [list $tx_in $stage1 $stage2 $stage3] \
        to [list [data_pins $stage1] [data_pins $stage2] [data_pins $stage3] $tx_out] {
    measure pass/$segment $from $to $width
}

emit done
close $items
close $paths
