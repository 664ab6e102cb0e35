# ----------------------------------------------------------------------------
# cts_pre.tcl            Clock wire model for the engine tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6. Use the M5 values, so the tree is not over-buffered.
set_wire_rc -clock -layer M5
