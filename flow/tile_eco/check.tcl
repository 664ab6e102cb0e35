# ----------------------------------------------------------------------------
# check.tcl              Router rule check of the ECO's changed nets
# ----------------------------------------------------------------------------

# The router held unchanged nets as fixed metal and does not judge corner
# spacing between its new wires and that metal, so the routed database is
# checked again with every net ordinary. The whole die is checked in one
# call: the changed nets of the tile ECO number over a thousand, too many
# for the box-by-box check of the engine's repair stage.
read_db $::env(ECO_CHECK_IN)

set stream [open $::env(ECO_CHECK_NETS)]
set changed {}
foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
        dict set changed $name 1
    }
}
close $stream
if {[dict size $changed] == 0} {
    utl::error FLW 1440 "no changed nets listed in $::env(ECO_CHECK_NETS)"
}

set report $::env(ECO_CHECK_REPORT)
file delete -force $report
drt::check_drc -output_file $report
if {![file exists $report]} {
    utl::error FLW 1441 "check_drc wrote no report"
}

# ------------------------------------------------------------------ markers
# A marker counts against the ECO when one of its sources is a changed net.
# The others lie between released nets and are only counted.
set stream [open $report]
set text [read $stream]
close $stream
set own 0
set old 0
set markers {}
set type ""
set sources {}
foreach line [split $text "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
        set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                   $line -> x0 y0 x1 y1 layer]} {
        if {$type eq ""} {
            utl::error FLW 1442 "check_drc marker without type: $line"
        }
        set ours 0
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && [dict exists $changed $name]} {
                set ours 1
            }
        }
        if {$ours} {
            utl::info FLW 1443 "marker $type on $layer at $x0 $y0 um: $sources"
            lappend markers [list $type $layer $x0 $y0 $x1 $y1 $sources]
            incr own
        } else {
            incr old
        }
        set type ""
    } elseif {[string trim $line] ne ""} {
        utl::error FLW 1444 "check_drc report line not understood: $line"
    }
}
utl::info FLW 1445 "$own markers on changed nets, $old between released nets"

# The markers go to the repair step of the engine's cleanup in its own
# format, and every net that a marker names joins the changed nets, so
# that both sides of a marker are routed again whatever their length.
set stream [open $::env(ECO_CHECK_MARKERS) w]
foreach marker $markers {
    puts $stream $marker
    foreach source [lindex $marker end] {
        if {[regexp {^net:(.*)$} $source -> name]} {
            dict set changed $name 1
        }
    }
}
close $stream
set stream [open $::env(ECO_CHECK_NETS) w]
puts $stream [join [lsort [dict keys $changed]] "\n"]
close $stream
set stream [open $::env(ECO_CHECK_MARKERS).count w]
puts $stream $own
close $stream
