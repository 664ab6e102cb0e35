# ----------------------------------------------------------------------------
# cts_pre.tcl            Clock wire model for the engine tree
# ----------------------------------------------------------------------------

# Wire RC fitted to extraction. Clock wires take the M5 values, since the
# platform's 51 ohm/um over-buffers a tree that is routed on M4 to M6.
source [file join [file dirname [info script]] .. scripts calibrated_rc.tcl]
