# ----------------------------------------------------------------------------
# cts_pre.tcl            Clock wire model for the engine tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6. Use the M5 values, so the tree is not over-buffered.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------ SRAM clock pins
# The tree builder gives macros a tree of their own, whose arrival does not
# follow the registers' over corners. The SRAM clock pins come off the net
# here and are hung on leaf nets of the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
utl::info FLW 1201 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
