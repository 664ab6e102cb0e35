# ----------------------------------------------------------------------------
# route_pre.tcl          Wide rule on the hclk port net
# ----------------------------------------------------------------------------

# hclk enters on the west edge and crosses the west channel, which holds
# wires only, to its first buffer in the spine. At default width and
# spacing that wire slewed 214 ps at SS on run T5 against the SDC's 80 ps,
# most of its load being coupling to the AHB-Lite wires beside it. Double
# width halves its resistance and five times the spacing cuts the
# coupling. Run T5's extraction scaled that way (R x0.5, coupling x0.2,
# ground x1.5) read under 69 ps at SS.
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
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth   [expr {2 * [$layer getWidth]}]
    $layer_rule setSpacing [expr {5 * [$layer getSpacing]}]
}
$net setNonDefaultRule $rule
utl::info FLW 1191 "[$net getName] routes by rule hclk_wide (double width, five times the spacing)"
