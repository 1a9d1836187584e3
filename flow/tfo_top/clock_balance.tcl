# -----------------------------------------------------------------------------
# clock_balance.tcl: top leaves delayed to the partitions' registers
# -----------------------------------------------------------------------------

# The flow sources hooks inside a procedure, so what the procedures below
# share is global.
global partition_pins leaf_pins internal_late internal_early to_ps routing_offset
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pad_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

with_output_to_variable unit_text report_units
if {![regexp {time\s+1(p|n)?s} $unit_text -> prefix]} {
    error "clock_balance: cannot read the time unit from '[string trim $unit_text]'"
}
set ::to_ps [expr {$prefix eq "p" ? 1.0 : 1000.0}]

#==============================================================================
# Partition registers
#==============================================================================

# The partition's own run states the mean arrival at its registers behind
# its clock pin, late at the slow corner and early at the fast one.
proc partition_mean {corner column} {
    set path $::env(PART_VIEWS)/tfo_part_${corner}_clock.txt
    if {![file readable $path]} {
        error "clock_balance: no $path"
    }
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    foreach line $lines {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] eq "core_clk" && [llength $fields] == 6} {
            return [lindex $fields [expr {$column eq "late" ? 3 : 2}]]
        }
    }
    error "clock_balance: no core_clk line in $path"
}
set internal_late  [partition_mean slow late]
set internal_early [partition_mean fast early]

set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tfo_part"} {
        lappend partition_pins "[$inst getName]/core_clk"
    }
}

#==============================================================================
# Leaves
#==============================================================================

# A register belongs to the leaf root that its clock is traced back to,
# through buffers and clock gates.
proc leaf_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match clock_leaf_* [$driver getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set leaf_pins [dict create]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set leaf [leaf_of $net]
    if {$leaf eq ""} {
        error "clock_balance: [get_full_name $pin] hangs from no leaf root"
    }
    dict lappend leaf_pins $leaf [get_full_name $pin]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc late_ps {pin} {
    return [expr {[get_property [get_pins $pin] arrival_max_rise] * $::to_ps}]
}

proc early_ps {pin} {
    return [expr {[get_property [get_pins $pin] arrival_min_rise] * $::to_ps}]
}

# Routed, the leaves came out about 20 ps earlier against the partitions
# than the placement's estimate at SS, and about 10 ps at FF, so the leaves
# are aimed 12 ps past the partitions' mean here (runs/clock_trials_01.rst,
# trial 1 against trial 4).
set ::routing_offset 12.0

proc target {} {
    set late [mean [lmap pin $::partition_pins {late_ps $pin}]]
    set early [mean [lmap pin $::partition_pins {early_ps $pin}]]
    return [list [expr {$late + $::internal_late + $::routing_offset}] [expr {$early + $::internal_early + $::routing_offset}]]
}

proc leaf_means {leaf} {
    set pins [dict get $::leaf_pins $leaf]
    return [list [mean [lmap pin $pins {late_ps $pin}]] [mean [lmap pin $pins {early_ps $pin}]]]
}

#==============================================================================
# Padding
#==============================================================================

# Each leaf root is fed through a chain of buffers beside it, added one at
# a time until the leaf's mean arrival, late at SS and early at FF taken
# together, is within half a buffer of the partitions' registers. The top's
# leaves gain less than the partitions from SS to FF, so the two corners
# are split. The west column holds the input port registers, which are
# aimed 10 ps before the mean, since an input's hold need grows with its
# register's lateness.
set leaf_bias [dict create clock_leaf_west -10.0 clock_leaf_channel 0.0 clock_leaf_east 0.0]

estimate_parasitics -placement
dict for {leaf pins} $leaf_pins {
    set root [$block findInst $leaf]
    set bias [dict get $leaf_bias $leaf]
    set step 12.0
    for {set count 0} {$count < 40} {incr count} {
        lassign [target] target_late target_early
        lassign [leaf_means $leaf] late early
        set short [expr {($target_late - $late + $target_early - $early) / 2.0 + $bias}]
        if {$short < $step / 2.0} {
            break
        }
        set input [$root findITerm A]
        set feed [$input getNet]
        set name "${leaf}_pad_$count"
        set pad [odb::dbInst_create $block $pad_cell $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        set held [$feed isDoNotTouch]
        $feed setDoNotTouch 0
        $root setDoNotTouch 0
        [$pad findITerm A] connect $feed
        $input disconnect
        $input connect $net
        [$pad findITerm Y] connect $net
        $feed setDoNotTouch $held
        $root setDoNotTouch 1
        $pad setLocation {*}[$root getLocation]
        $pad setPlacementStatus PLACED
        $pad setDoNotTouch 1
        estimate_parasitics -placement
        lassign [leaf_means $leaf] new_late new_early
        set step [expr {($new_late - $late + $new_early - $early) / 2.0}]
    }
    puts [format "clock_balance: %s, %d registers, %d pad buffers, %.1f ps a buffer at SS and FF together" $leaf [llength $pins] $count $step]
}
detailed_placement
estimate_parasitics -placement

#==============================================================================
# Report
#==============================================================================

lassign [target] target_late target_early
puts [format "clock_balance: leaves aimed at %.1f ps late at SS and %.1f ps early at FF, %.1f ps past the partitions' registers" \
    $target_late $target_early $::routing_offset]
foreach name {clock_trunk_port clock_trunk_run clock_trunk_foot clock_trunk_centre clock_trunk_west clock_trunk_east clock_trunk_tap clock_east} {
    set pin $name/Y
    puts [format "clock_balance: %-22s late SS %6.1f early FF %6.1f" $pin [late_ps $pin] [early_ps $pin]]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"] {
    set gate [get_full_name [get_property $pin instance]]
    if {[string match *u_gate* $gate]} {
        set pin [get_full_name $pin]
        puts [format "clock_balance: %-22s late SS %6.1f early FF %6.1f" $pin [late_ps $pin] [early_ps $pin]]
    }
}
foreach pin $partition_pins {
    puts [format "clock_balance: %-22s late SS %6.1f early FF %6.1f" $pin [late_ps $pin] [early_ps $pin]]
}
dict for {leaf pins} $leaf_pins {
    lassign [leaf_means $leaf] late early
    set lates [lmap pin $pins {late_ps $pin}]
    puts [format "clock_balance: %-20s late SS mean %6.1f (%+.1f) min %6.1f max %6.1f, early FF mean %6.1f (%+.1f)" \
        $leaf $late [expr {$late - $target_late}] [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] \
        $early [expr {$early - $target_early}]]
}

# ---- port registers ----
set interfaces {
    west_input   {in_valid in_ready in_data[*] in_kind[*] in_sop in_eop}
    north_report {rpt_valid rpt_ready rpt_data[*] rpt_last}
    east_output  {out_valid out_ready out_data[*] out_sop out_eop}
}
foreach {interface names} $interfaces {
    set inputs  [get_ports -quiet $names -filter "direction == input"]
    set outputs [get_ports -quiet $names -filter "direction == output"]
    set reached {}
    if {[llength $inputs]} {
        lappend reached {*}[get_fanout -from $inputs -endpoints_only]
    }
    if {[llength $outputs]} {
        lappend reached {*}[get_fanin -to $outputs -startpoints_only]
    }
    set clock_pins [dict create]
    foreach pin $reached {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [get_property $pin instance]
        if {![regexp {^(SDF|DFF)} [get_property $inst ref_name]]} {
            continue
        }
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {[llength $clock_pin]} {
            dict set clock_pins [get_full_name $clock_pin] 1
        }
    }
    set pins [dict keys $clock_pins]
    if {![llength $pins]} {
        error "clock_balance: no register on $interface"
    }
    set lates [lmap pin $pins {late_ps $pin}]
    set earlies [lmap pin $pins {early_ps $pin}]
    puts [format "clock_balance: %-12s %4d registers, late SS %+6.1f to %+6.1f, early FF %+6.1f to %+6.1f of the aim" \
        $interface [llength $pins] \
        [expr {[tcl::mathfunc::min {*}$lates] - $target_late}] [expr {[tcl::mathfunc::max {*}$lates] - $target_late}] \
        [expr {[tcl::mathfunc::min {*}$earlies] - $target_early}] [expr {[tcl::mathfunc::max {*}$earlies] - $target_early}]]
}
