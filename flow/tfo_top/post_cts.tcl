# -----------------------------------------------------------------------------
# post_cts.tcl: top hook after the clock tree
# -----------------------------------------------------------------------------
# The stock step skips its own repair (SKIP_CTS_REPAIR_TIMING), because the
# port budgets refer to the registers' mean clock arrival, which exists only
# once the tree is built.

set block [ord::get_db_block]

# ---- register leaves ----
set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $seen $name]} {
        dict set seen $name [::clock_source $net]
    }
    lassign [dict get $seen $name] port inversions
    if {$port eq "" || $inversions % 2} {
        continue
    }
    set box [$inst getBBox]
    lappend leaves [list $port $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---- SRAM clock pins ----
# Each SRAM takes the leaf net of the nearest register on its own clock, so
# that it is clocked with the registers around it.
foreach entry $::sram_clock_pins {
    lassign $entry inst_name port_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf leaf_port net leaf_x leaf_y
        if {$leaf_port ne $port_name} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "post_cts: no register leaf of $port_name for $inst_name"
    }
    $pin connect $best
    puts [format "post_cts: %s/clk on %s, %.1f um from its nearest register" $inst_name [$best getName] \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ---- constraints with the built tree ----
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1

# ---- setup and hold repair, both corners ----
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
