# ----------------------------------------------------------------------------
# estimate_spef.tcl      Placement-estimated SPEF of a tile database
# ----------------------------------------------------------------------------

read_db $::env(ESTIMATE_DB)
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Estimates stand in for extraction only while the tile is unrouted. They
# exercise the stitching of both levels, not the tile's real wiring.
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
