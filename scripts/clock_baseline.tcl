#------------------------------------------------------------------------------
# clock_baseline.tcl
# core_clk arrivals, partition gates and tree depth
#------------------------------------------------------------------------------

set check_name clock_baseline
source [file join [file dirname [info script]] flat_load.tcl]

set clock_name [setting BASELINE_CLOCK core_clk]
set table [file join $report_dir clock_baseline_${mode}_$corner.txt]
set handle [open $table w]

proc midpoint_ps {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no $::clock_name arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0 * $::to_ns * 1000.0}]
}

proc is_macro {cell} {
    foreach pattern $::typical_only {
        if {[string match $pattern $cell]} {
            return 1
        }
    }
    return 0
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc level_of {name} {
    foreach part_name $::part_names {
        if {[string first "$part_name/" $name] == 0} {
            return $part_name
        }
    }
    return top
}

#==============================================================================
# Register arrivals
#==============================================================================

# Registers and arrivals are taken as in the skew check: flip-flops of the
# clock, macros left out, each arrival midway between early and late.
set part_names [lmap instance $partitions {get_full_name $instance}]
set register_level [dict create]
set register_arrival [dict create]
set groups [dict create top {}]
foreach name $part_names {
    dict set groups $name {}
}

foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {[is_macro [get_property $instance ref_name]]} {
        continue
    }
    set arrival [midpoint_ps $pin]
    set name [plain [get_full_name $instance]]
    set level [level_of $name]
    dict set register_level $name $level
    dict set register_arrival $name $arrival
    dict lappend groups $level $arrival
}
dict set groups partitions [concat {*}[lmap name $part_names {dict get $groups $name}]]

#==============================================================================
# Port registers
#==============================================================================

# A port register has a timing path from an input port or to an output port
# of its interface. The strobes reach only tim_clk flops, which drop out.
set interfaces {
    west_input   {in_valid in_ready in_data[*] in_kind[*] in_sop in_eop}
    north_report {rpt_valid rpt_ready rpt_data[*] rpt_last strb_slot strb_symbol}
    east_output  {out_valid out_ready out_data[*] out_sop out_eop}
}

foreach {interface names} $interfaces {
    foreach name $names {
        if {![llength [get_ports -quiet $name]]} {
            fail "no port $name of $interface"
        }
    }
    set inputs  [get_ports -quiet $names -filter "direction == input"]
    set outputs [get_ports -quiet $names -filter "direction == output"]
    set reached {}
    if {[llength $inputs]} {
        lappend reached {*}[get_fanout -from $inputs -endpoints_only]
    }
    if {[llength $outputs]} {
        lappend reached {*}[get_fanin -to $outputs -startpoints_only]
    }
    set found [dict create]
    foreach pin $reached {
        if {[get_property $pin is_port]} {
            continue
        }
        set name [plain [get_full_name [get_property $pin instance]]]
        if {[dict exists $register_arrival $name]} {
            dict set found $name [dict get $register_arrival $name]
        }
    }
    dict set groups $interface [dict values $found]
    foreach name [dict keys $found] {
        dict incr interface_levels "$interface [dict get $register_level $name]"
    }
}

#==============================================================================
# Arrival table
#==============================================================================

foreach group [dict keys $groups] {
    set values [dict get $groups $group]
    if {![llength $values]} {
        fail "no $clock_name register in group $group"
    }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [format "group %-14s registers %6d min %7.1f mean %7.1f max %7.1f" \
        $group [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
}
dict for {key count} $interface_levels {
    lassign $key interface level
    puts $handle [format "where %-14s %-10s registers %6d" $interface $level $count]
}

#==============================================================================
# Partition clock gates and pins
#==============================================================================

# Each partition pin is walked back through buffers to the clock gate that
# feeds it.
foreach instance $partitions {
    set part_name [get_full_name $instance]
    set pin [get_pins $part_name/$clock_name]
    set net [get_nets -of_objects $pin]
    set gate ""
    for {set step 0} {$step < 8 && $gate eq ""} {incr step} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            fail "no single driver of $part_name/$clock_name"
        }
        set driver_cell [get_property $driver instance]
        if {[string match ICG* [get_property $driver_cell ref_name]]} {
            set gate $driver_cell
        } else {
            set net [get_nets -of_objects [get_pins [get_full_name $driver_cell]/A]]
        }
    }
    if {$gate eq ""} {
        fail "no clock gate found before $part_name/$clock_name"
    }
    set gate_name [plain [get_full_name $gate]]
    set gate_clock [get_pins [get_full_name $gate]/CLK]
    puts $handle [format "gate %-10s %-26s cell %-20s clock_in %7.1f clock_out %7.1f" \
        $part_name $gate_name [get_property $gate ref_name] \
        [midpoint_ps $gate_clock] [midpoint_ps $driver]]
    set slew_min [get_property $pin slew_min_rise]
    set slew_max [get_property $pin slew_max_rise]
    if {![string is double -strict $slew_min] || ![string is double -strict $slew_max]} {
        fail "no slew at $part_name/$clock_name"
    }
    puts $handle [format "pin  %-10s arrival %7.1f slew_min %6.1f slew_max %6.1f" $part_name \
        [midpoint_ps $pin] [expr {$slew_min * $to_ns * 1000.0}] [expr {$slew_max * $to_ns * 1000.0}]]
}

#==============================================================================
# Clock tree cells and levels
#==============================================================================

# The tree is walked on the linked design from the clock port. Buffers,
# inverters and clock gates are passed through and counted at the level
# that holds them. Levels count the cells from the source to a register:
# from the port for the top, from the partition pin for a partition.
set block [ord::get_db_block]
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on port $clock_name"
}

proc cell_kind {master} {
    set cell [$master getName]
    if {[string match ICG* $cell]} {
        return gates
    }
    if {[regexp {^(BUF|HB|CKBUF)} $cell]} {
        return buffers
    }
    if {[regexp {^(INV|CKINV)} $cell]} {
        return inverters
    }
    return ""
}

set tree [dict create]
set depths [dict create]
set sinks [dict create]
set pending [list [list [$port getNet] 0 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net top_depth part_depth
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [plain [$inst getName]]
        set level [level_of $name]
        set kind [cell_kind $master]
        if {$kind ne ""} {
            dict incr tree "$level $kind"
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                    set output $candidate
                }
            }
            if {$output eq ""} {
                continue
            }
            if {$level eq "top"} {
                lappend pending [list [$output getNet] [expr {$top_depth + 1}] $part_depth]
            } else {
                lappend pending [list [$output getNet] $top_depth [expr {$part_depth + 1}]]
            }
        } elseif {[dict exists $register_level $name]} {
            dict lappend depths $level [list $top_depth $part_depth]
        } elseif {[is_macro [$master getName]]} {
            dict incr sinks "$level macro"
        } else {
            dict incr sinks "$level other"
        }
    }
}

foreach level [concat top $part_names] {
    if {![dict exists $depths $level]} {
        fail "the walk from $clock_name reached no register of $level"
    }
    set reached [llength [dict get $depths $level]]
    set listed [llength [lsearch -all -exact [dict values $register_level] $level]]
    if {$reached != $listed} {
        fail "the walk from $clock_name reached $reached of the $listed registers of $level"
    }
    set own [lmap pair [dict get $depths $level] {lindex $pair [expr {$level eq "top" ? 0 : 1}]}]
    set flat [lmap pair [dict get $depths $level] {tcl::mathop::+ {*}$pair}]
    set counts {}
    foreach kind {buffers inverters gates} {
        lappend counts [expr {[dict exists $tree "$level $kind"] ? [dict get $tree "$level $kind"] : 0}]
    }
    set others {}
    foreach kind {macro other} {
        lappend others [expr {[dict exists $sinks "$level $kind"] ? [dict get $sinks "$level $kind"] : 0}]
    }
    puts $handle [format "tree %-10s buffers %5d inverters %4d gates %4d registers %6d macro_pins %2d other_pins %3d levels_min %2d levels_max %2d flat_min %2d flat_max %2d" \
        $level {*}$counts $reached {*}$others [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] \
        [tcl::mathfunc::min {*}$flat] [tcl::mathfunc::max {*}$flat]]
}
close $handle

puts [format "clock_baseline: DONE: %s %s, %d registers (%s)" $mode $corner [dict size $register_arrival] $table]
