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
# Each SRAM gets a buffer of its own beside the leaf buffer of the nearest
# register on its clock, so that it is clocked with the registers around
# it. Hung on the leaf net itself, an SRAM's clock pin
# slowed that leaf's edges past the clock slew limit.
set sram_count 0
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
    set leaf_buffer ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq "" || ![regexp {^(BUF|HB|CKBUF)} [[$leaf_buffer getMaster] getName]]} {
        error "post_cts: the leaf [$best getName] of $inst_name has no buffer driving it"
    }
    set feed [[$leaf_buffer findITerm A] getNet]

    # Every SRAM input needs about 50 ps of hold at every corner, so the
    # SRAM is fed one level ahead of its leaf, where the tree allows it.
    set parent ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
        }
    }
    if {$parent ne "" && ![$parent isDoNotTouch] && [regexp {^(BUF|HB|CKBUF)} [[$parent getMaster] getName]]} {
        set feed [[$parent findITerm A] getNet]
    }

    set name "sram_clkbuf_$sram_count"
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr sram_count
    puts [format "post_cts: %s/clk on %s, fed beside %s, %.1f um from its nearest register" $inst_name $name \
        [$leaf_buffer getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect
detailed_placement

# ---- leaves against the partitions ----
source $::env(FLOW_DIR)/tfo_top/clock_balance.tcl

# ---- scan chains by clock leaf ----
# SCAN_LEAF_ORDER = 0 keeps the chains' order, as the narrowed revision
# must, so that both revisions take the same test patterns.
if {$::env(SCAN_LEAF_ORDER)} {
    source $::env(FLOW_DIR)/scripts/scan_leaf_order.tcl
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

# ---- port buffers ----
# The repairs remove buffers that gain no time, port buffers among them: in
# one run rst_tim_n lost its own, and its two synchronizer flops then met the
# port directly. Each data port that meets logic gets a buffer beside its pin
# again, held against later repairs.
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [string match *clk [$bterm getName]]} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set buffer [expr {[regexp {^(BUF|HB)} [$master getName]]}]
        if {$input ? !$buffer : (!$buffer || [$iterm isInputSignal])} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }

    # The port keeps its net, which carries the port's name in the netlist.
    # A database that has been through this step before, as the narrowed
    # revision's copy of the base has, already holds the names.
    set name [string map {[ _ ] _} [$bterm getName]]
    set suffix ""
    for {set count 1} {[$block findInst "port_buffer_$name$suffix"] ne "NULL"
            || [$block findNet "port_inner_$name$suffix"] ne "NULL"} {incr count} {
        set suffix "_$count"
    }
    set name "$name$suffix"
    set port_buffer [odb::dbInst_create $block $port_master "port_buffer_$name"]
    set inner_net [odb::dbNet_create $block "port_inner_$name"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
    }
    if {$input} {
        [$port_buffer findITerm A] connect $net
        [$port_buffer findITerm Y] connect $inner_net
    } else {
        [$port_buffer findITerm A] connect $inner_net
        [$port_buffer findITerm Y] connect $net
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
    $port_buffer setDoNotTouch 1
    incr restored
    puts "post_cts: [$bterm getName] meets logic, port_buffer_$name placed beside its pin"
}
puts "post_cts: $restored port buffers restored"
if {$restored} {
    global_connect
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}
