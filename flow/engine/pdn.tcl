# ----------------------------------------------------------------------------
# pdn.tcl                Engine power grid, rails to M7
# ----------------------------------------------------------------------------

# ------------------------------------------------------------------ supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ core grid
# The M7 straps are the block's supply pins. The tile joins them from M8.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the via spacing rule, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------ SRAM grid
# The SRAM supply bars run east-west on M4. M5 straps cross every bar and
# join the core M6 straps above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
        lappend sram_masters [$master getName]
    }
}

define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
