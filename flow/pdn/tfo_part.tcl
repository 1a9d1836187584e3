# -----------------------------------------------------------------------------
# tfo_part.tcl: partition power grid, M1/M2 rails and M5 straps
# -----------------------------------------------------------------------------
# The M5 straps are the partition's supply pins. The top lands its M6 straps
# on them, so nothing of the grid lies above M5.

# ---- supply nets ----
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- standard cells ----
# Straps of 0.12 um on a 4.32 um pitch per net take 6 % of M5, which the
# partition's own routing needs.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ---- SRAMs ----
# The macros' supply pins run along M4 under the partition's M5 straps.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [lsearch $srams [$master getName]] < 0} {
        lappend srams [$master getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
