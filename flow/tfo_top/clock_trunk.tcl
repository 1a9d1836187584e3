# -----------------------------------------------------------------------------
# clock_trunk.tcl: core_clk trunk to the partition clock gates
# -----------------------------------------------------------------------------

# The flow sources hooks inside a procedure, so what the procedures below
# share is global.
set ::block [ord::get_db_block]
set ::units [$::block getDbUnitsPerMicron]
set ::core [$::block getCoreArea]
set block $::block
set core $::core
set trunk_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set leaf_cell  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set gate_cell  [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set port_cell  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc um {value} {
    return [expr {double($value) / $::units}]
}

proc dbu {value} {
    return [expr {round($value * $::units)}]
}

#==============================================================================
# Objects
#==============================================================================

# ---- clock port ----
set port [$block findBTerm core_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_trunk: no core_clk port"
}
set root_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# ---- partitions and their gates ----
# A partition gate is a clock gate on core_clk whose output reaches the
# clock pin of a hardened partition and nothing else.
set gates {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        continue
    }
    set loads [lmap load [$output getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} {
        continue
    }
    set pin [lindex $loads 0]
    if {[[[$pin getInst] getMaster] getType] ne "BLOCK" || [string match fakeram* [[[$pin getInst] getMaster] getName]]} {
        continue
    }
    set partition [$pin getInst]
    set pin_box [$pin getBBox]
    set part_box [$partition getBBox]
    lappend gates [dict create gate $inst partition $partition \
        pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] \
        x_min [um [$part_box xMin]] x_max [um [$part_box xMax]] \
        y_min [um [$part_box yMin]] y_max [um [$part_box yMax]]]
}
if {[llength $gates] != 4} {
    error "clock_trunk: [llength $gates] partition clock gates found, not 4"
}

# ---- columns and channels ----
set west_edge   [tcl::mathfunc::min {*}[lmap entry $gates {dict get $entry x_min}]]
set east_edge   [tcl::mathfunc::max {*}[lmap entry $gates {dict get $entry x_max}]]
set west_parts  [lmap entry $gates {expr {[dict get $entry x_min] == $west_edge ? $entry : [continue]}}]
set east_parts  [lmap entry $gates {expr {[dict get $entry x_min] != $west_edge ? $entry : [continue]}}]
set column_gap_west [tcl::mathfunc::max {*}[lmap entry $west_parts {dict get $entry x_max}]]
set column_gap_east [tcl::mathfunc::min {*}[lmap entry $east_parts {dict get $entry x_min}]]
set south_row_top   [tcl::mathfunc::min {*}[lmap entry $gates {dict get $entry y_max}]]
set north_row_foot  [tcl::mathfunc::max {*}[lmap entry $gates {dict get $entry y_min}]]
if {[llength $west_parts] != 2 || $column_gap_east <= $column_gap_west || $north_row_foot <= $south_row_top} {
    error "clock_trunk: the partitions do not stand in two columns and two rows"
}

set gate_width  [um [[[dict get [lindex $gates 0] gate] getMaster] getWidth]]
set trunk_width [um [$trunk_cell getWidth]]
set row_height  [um [$trunk_cell getHeight]]
set channel_y   [expr {($south_row_top + $north_row_foot) / 2.0}]
set west_gate_x [expr {$west_edge - $gate_width - 0.5}]
set east_gate_x [expr {($column_gap_west + $column_gap_east - $gate_width) / 2.0}]
set centre_x    [expr {($west_gate_x + $east_gate_x) / 2.0}]
set east_tap_x  [expr {($east_edge + [um [$core xMax]]) / 2.0}]
puts [format "clock_trunk: channel at y %.2f, gate columns at x %.2f and %.2f, centre tap at x %.2f" \
    $channel_y $west_gate_x $east_gate_x $centre_x]

#==============================================================================
# Placement
#==============================================================================

# Cells go onto the row and site grid, so that legalising leaves them put.
proc snap {x y} {
    set site [[lindex [$::block getRows] 0] getSite]
    set site_width [um [$site getWidth]]
    set row [um [$site getHeight]]
    set core_x [um [$::core xMin]]
    set core_y [um [$::core yMin]]
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    set y [expr {$core_y + round(($y - $core_y) / $row) * $row}]
    return [list [dbu $x] [dbu $y]]
}

proc place_fixed {inst x y} {
    $inst setLocation {*}[snap $x $y]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend ::trunk_cells $inst
}
set ::trunk_cells {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# $inst drives a new net, named $net_name, from input net $from
proc new_buffer {name master from x y} {
    set inst [odb::dbInst_create $::block $master $name]
    set net [new_net ${name}_net]
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    place_fixed $inst $x $y
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

#==============================================================================
# Trunk
#==============================================================================

# ---- sinks leave the port ----
set gate_names [lmap entry $gates {[dict get $entry gate] getName}]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        if {[[$iterm getInst] getName] ni $gate_names} {
            lappend sinks $iterm
        }
        $iterm disconnect
    }
}

# ---- west column run ----
# South from the port to the channel between the partition rows. The port
# is taken to be driven by a small buffer, so the first cell stands at the
# port and the next ones 60 um apart.
set port_y   [um [$port_box yMin]]
set top_y    [expr {$port_y - $row_height * 2}]
set run_top  [new_buffer clock_trunk_port $port_cell $root_net $port_x $top_y]
set run_mid  [new_buffer clock_trunk_run $trunk_cell [output_net $run_top] $port_x [expr {($top_y + $channel_y) / 2.0}]]
set run_foot [new_buffer clock_trunk_foot $trunk_cell [output_net $run_mid] $port_x $channel_y]

# ---- centre tap and H ----
set centre   [new_buffer clock_trunk_centre $trunk_cell [output_net $run_foot] $centre_x $channel_y]
set h_west   [new_buffer clock_trunk_west $trunk_cell [output_net $centre] $west_gate_x $channel_y]
set h_east   [new_buffer clock_trunk_east $trunk_cell [output_net $centre] $east_gate_x $channel_y]

foreach entry $gates {
    set gate [dict get $entry gate]
    set column [expr {[dict get $entry x_min] == $west_edge ? $h_west : $h_east}]
    set x [expr {$column eq $h_west ? $west_gate_x : $east_gate_x}]
    [$gate findITerm CLK] connect [output_net $column]
    $gate swapMaster $gate_cell
    place_fixed $gate $x [dict get $entry pin_y]
    puts [format "clock_trunk: %s at x %.2f y %.2f for %s" [$gate getName] $x [dict get $entry pin_y] \
        [[dict get $entry partition] getName]]
}

# ---- leaf roots ----
# West column registers hang from the foot of the west run. Registers in the
# channels and the east column's branch along the row channel hang from a
# tap beside the centre buffer, fed like it, so that the H itself carries
# equal loads on both sides.
set west_leaf    [new_buffer clock_leaf_west $leaf_cell [output_net $run_foot] [expr {$port_x - 6.0}] $channel_y]
set centre_tap   [new_buffer clock_trunk_tap $trunk_cell [output_net $run_foot] [expr {$centre_x + 2.0}] $channel_y]
set channel_leaf [new_buffer clock_leaf_channel $leaf_cell [output_net $centre_tap] [expr {$centre_x + 6.0}] $channel_y]
set east_span    [expr {$east_tap_x - $centre_x}]
set east_from    [output_net $centre_tap]
set east_stage   [new_buffer clock_east $trunk_cell $east_from [expr {$centre_x + $east_span / 2.0}] $channel_y]
set east_from    [output_net $east_stage]
set east_leaf [new_buffer clock_leaf_east $leaf_cell $east_from $east_tap_x $channel_y]

# ---- clock gates of the top ----
# The gates that synthesis put in front of register groups become SLVT,
# as the tree's cells are, so that the gated branches keep the same share
# of the arrival from SS to FF as the partitions' trees.
set gate_flavours 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regsub {^(ICG\w+)_ASAP7_75t_[RL]$} $master {\1_ASAP7_75t_SL} fast_master]} {
        $inst swapMaster [[ord::get_db] findMaster $fast_master]
        incr gate_flavours
    }
}
puts "clock_trunk: $gate_flavours clock gates of the top made SLVT"

# ---- sinks to leaves ----
set leaf_counts [dict create west 0 channel 0 east 0]
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$x < $west_edge} {
        set leaf west
        $iterm connect [output_net $west_leaf]
    } elseif {$x > $east_edge} {
        set leaf east
        $iterm connect [output_net $east_leaf]
    } else {
        set leaf channel
        $iterm connect [output_net $channel_leaf]
    }
    dict incr leaf_counts $leaf
}
puts "clock_trunk: sinks by leaf: $leaf_counts"

#==============================================================================
# Wires
#==============================================================================

# The trunk runs on M7 north to south and M6 east to west, at double width
# and spacing. The two nets from the H to the gates are matched in length.
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
}
set trunk_nets {}
foreach inst [list $run_top $run_mid $run_foot $centre $h_west $h_east] {
    lappend trunk_nets [output_net $inst]
}
lappend trunk_nets $root_net
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
}
set ::clock_trunk_nets [lmap net $trunk_nets {$net getName}]
set ::clock_branch_nets [list [[output_net $h_west] getName] [[output_net $h_east] getName]]
source $::env(LAYOUT_TRUNK_ROUTING)

# ---- legal places ----
# The cells move to the nearest legal site, clear of taps and row ends, and
# stay there from now on.
detailed_placement
foreach inst $::trunk_cells {
    $inst setPlacementStatus FIRM
}

