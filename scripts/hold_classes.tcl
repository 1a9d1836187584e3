#------------------------------------------------------------------------------
# hold_classes.tcl
# Top cells by kind and hold buffers by endpoint class
#------------------------------------------------------------------------------

# One session reads the routed top in one mode at one corner, with the
# partitions' timing models. Inputs come from the environment: HOLD_ODB,
# HOLD_SPEF, HOLD_LIBS, HOLD_SDC, HOLD_MODE, HOLD_CORNER and HOLD_REPORT.

foreach name {HOLD_ODB HOLD_SPEF HOLD_LIBS HOLD_SDC HOLD_MODE HOLD_CORNER HOLD_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold_classes: FAIL: $name is not set"
        exit 1
    }
}
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_ODB)

# A stage before routing is timed on wires estimated from its placement,
# with the tree's wires as the flow estimates them.
if {$::env(HOLD_SPEF) eq "estimate"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $::env(HOLD_SPEF)
}
set block [ord::get_db_block]
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set report [open $::env(HOLD_REPORT) w]

proc out {line} {
    puts $line
    puts $::report $line
}

#==============================================================================
# Cells by kind
#==============================================================================

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

set kinds [dict create logic 0 tree 0 hold 0 buffer 0 register 0 macro 0 physical 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master getType] eq "BLOCK"} {
        dict incr kinds macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP|FILL)} $cell]} {
        dict incr kinds physical
    } elseif {[is_hold $inst]} {
        dict incr kinds hold
    } elseif {[regexp {^(clkbuf|clkload|sram_clkbuf)} $name] || [string match ICG* $cell]} {
        dict incr kinds tree
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
        dict incr kinds register
    } elseif {[regexp {^(BUF|HB|INV)} $cell]} {
        dict incr kinds buffer
    } else {
        dict incr kinds logic
    }
}
out [format "hold_classes: cells %s" [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]]

#==============================================================================
# Hold buffers by the endpoint they protect
#==============================================================================

# Endpoints behind a hold buffer: the first pins past the chain of hold
# buffers that starts at it.
proc endpoints_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[endpoints_of [$output getNet]]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

proc endpoint_class {endpoint} {
    if {[catch {$endpoint getInst} inst]} {
        return output_port
    }
    set master [$inst getMaster]
    set pin [[$endpoint getMTerm] getName]
    if {[$master getName] eq "tfo_part"} {
        return partition_pin
    }
    if {[string match fakeram* [$master getName]]} {
        return sram_pin
    }
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        return scan_link
    }
    if {[string match {g_part\[*\].u_fanout.*} [$inst getName]]} {
        return channel_repeater
    }
    return other
}

set classes {scan_link input_port sram_pin partition_pin from_partition from_sram channel_repeater output_port other}
set held {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
        continue
    }
    set reached [endpoints_of $output]
    set class other
    if {[llength $reached]} {
        set class [endpoint_class [lindex $reached 0]]
    }
    set names {}
    foreach endpoint $reached {
        if {[catch {$endpoint getInst} endpoint_inst]} {
            lappend names "port:[$endpoint getName]"
        } else {
            lappend names "[$endpoint_inst getName]/[[$endpoint getMTerm] getName]"
        }
    }
    lappend held [list $class $names]
}

#==============================================================================
# Hold slack by class
#==============================================================================

proc sta_object {name} {
    if {[string match port:* $name]} {
        return [get_ports [string range $name 5 end]]
    }
    return [get_pins $name]
}

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
# A data endpoint of no other class is named by the start of its shortest
# path: an input port, a partition, an SRAM or a register of the top.
proc start_class {name} {
    set path [find_timing_paths -to [sta_object $name] -path_delay min]
    if {![llength $path]} {
        return other
    }
    set start [get_property [lindex $path 0] startpoint]
    if {[get_property $start is_port]} {
        return input_port
    }
    set cell [get_property [get_property $start instance] ref_name]
    if {$cell eq "tfo_part"} {
        return from_partition
    }
    if {[string match fakeram* $cell]} {
        return from_sram
    }
    return $::default_class
}

set buffers [dict create]
set endpoints [dict create]
foreach class $classes {
    dict set buffers $class 0
    dict set endpoints $class {}
}
foreach entry $held {
    lassign $entry class names
    if {$class in {other channel_repeater} && [llength $names]} {
        set ::default_class $class
        set class [start_class [lindex $names 0]]
    }
    dict incr buffers $class
    dict lappend endpoints $class {*}$names
}

with_output_to_variable text {report_worst_slack -min -digits 2}
if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> worst_all]} {
    puts "hold_classes: FAIL: cannot read the worst hold slack: $text"
    exit 1
}
foreach class $classes {
    set names [lsort -unique [dict get $endpoints $class]]
    set worst ""
    set tight 0
    foreach name $names {
        set slack [get_property [sta_object $name] slack_min]
        if {$slack eq "" || abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 10.0} {
            incr tight
        }
    }
    set shown [expr {$worst eq "" ? "untimed" : [format "%.1f ps" $worst]}]
    out [format "hold_classes: %s %s %-16s buffers %5d endpoints %5d worst %s, %d under 10 ps" \
        $mode $corner $class [dict get $buffers $class] [llength $names] $shown $tight]
}
out [format "hold_classes: %s %s worst hold slack %.1f ps" $mode $corner $worst_all]
close $report
