# ----------------------------------------------------------------------------
# route_pre.tcl          Wide rule on the hclk port net
# ----------------------------------------------------------------------------

# hclk enters on the west edge and crosses the west channel, which holds
# wires only, to its first buffer in the spine. At default width and
# spacing that wire slewed 214 ps at SS on run T5 against the SDC's 80 ps,
# most of its load being coupling to the AHB-Lite wires beside it. A wider
# wire cuts its resistance and five times the spacing cuts the coupling.
# The kit's deck forbids widths of an even multiple of the minimum (M5.W.3,
# M6.W.3 on run T6 at double width), so the rule takes three times the
# width, on the horizontal layers only: a wide jog on M5 beside the port
# also broke M5.AUX.3 there. The other layers keep the minimum width, since
# parasitic estimation after global route needs a layer rule on every
# routing layer of the net (a crash in layerRC on the first try).
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set port [$block findBTerm hclk]
if {$port eq "NULL"} {
    utl::error FLW 1190 "no hclk port"
}
set net [$port getNet]

set rule [odb::dbTechNonDefaultRule_create $block hclk_wide]
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set width [$layer getWidth]
    if {$name in {M4 M6}} {
        set width [expr {3 * $width}]
    }
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth   $width
    $layer_rule setSpacing [expr {5 * [$layer getSpacing]}]
}
$net setNonDefaultRule $rule
utl::info FLW 1191 "[$net getName] routes by rule hclk_wide (three times the width, five times the spacing)"
