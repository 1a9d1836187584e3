# -----------------------------------------------------------------------------
# tfo_top.tcl: top power grid, rails to the M8/M9 bump mesh
# -----------------------------------------------------------------------------
# Each rail's bumps stand on a 50 um pitch in both directions, the two rails
# offset by half a pitch, with 16 um pads on M9. Each pad feeds every M9
# strap of its net beneath it. The mesh straps of one net repeat every 5.2 um,
# because M8 and M9 are thin and a 10 um mesh spent half the top's share of
# the drop with the partitions drawing their full load.

# ---- supply nets ----
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- blocks by kind ----
set partitions {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set name [$master getName]
    if {[string match fakeram* $name]} {
        if {[lsearch $srams $name] < 0} {
            lappend srams $name
        }
    } elseif {[lsearch $partitions $name] < 0} {
        lappend partitions $name
    }
}

# ---- standard cells and mesh ----
# M5 straps serve the top's own rows and stop at the partitions, whose
# abstracts block M1 to M5. M6 and M7 run over the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.592 -pitch 5.76 -offset 1.44
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.456 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.3
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---- partitions ----
# Each partition's M5 straps are its supply pins, picked up by the M6 straps.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partitions \
    -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partition -layers {M5 M6}

# ---- SRAMs ----
# Each SRAM draws 4 mW from a small area, more than the core's thin M5
# straps carry, so it gets dense M5 straps of its own over its M4 pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.504 -pitch 1.44 -offset 0.36
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
