# ----------------------------------------------------------------------------
# pdn.tcl                Tile power grid, M9 feed down to rails
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ core grid
# The M9 straps are the tile's supply pins. M8 and M9 cover the whole tile,
# engines included. The spine's M7 straps are sparse to leave M7 to the
# pass-through bus.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 and V8 arrays break the via spacing rules, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------ engine grid
# The engines' M7 straps are their supply pins, joined from the M8 straps above.
define_pdn_grid -name engine -macro -cells ldpc_engine -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}

add_pdn_connect -grid engine -layers {M7 M8}
