# -----------------------------------------------------------------------------
# report_placed.tcl: slow-corner timing, utilization, supply of a placed stage
# -----------------------------------------------------------------------------
# Ideal clocks and wires estimated from the placement.

foreach lib $::env(LAYOUT_LIBS) {
    if {[file exists $lib]} {
        read_liberty $lib
    }
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---- utilization ----
# Standard cells, taps included and fill and decap left out, over the rows,
# which the floorplan cut around macros and their halos, less hard keep-outs.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        set row_area [expr {$row_area - double([$box getDX]) * [$box getDY]}]
    }
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master isFiller] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
}
set dbu [$block getDbUnitsPerMicron]

# ---- supply ----
set grid {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result] || !$result} {
        lappend grid "$net open"
    } else {
        lappend grid "$net connected"
    }
}

# ---- report ----
set report [open $::env(LAYOUT_REPORT) w]
puts $report "wns [format %.4f [sta::worst_slack -max]]"
puts $report "tns [format %.4f [sta::total_negative_slack -max]]"
puts $report "grid [join $grid {, }]"
puts $report "utilization [format %.4f [expr {$cell_area / $row_area}]] cells $cells cell_area_um2 [format %.1f [expr {$cell_area / $dbu / $dbu}]]"
close $report

report_checks -path_delay max -group_path_count 20 -format end >> $::env(LAYOUT_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $::env(LAYOUT_REPORT)
