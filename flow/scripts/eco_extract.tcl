# ----------------------------------------------------------------------------
# eco_extract.tcl        Side-session extraction of a routed database
# ----------------------------------------------------------------------------

# Run in its own session and never written back: extract_parasitics
# reorders every wire and drops the router's patches from the database.
read_db $::env(ECO_EXTRACT_DB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
