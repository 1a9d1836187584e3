#------------------------------------------------------------------------------
# flat_load.tcl
# Hierarchy, parasitics and constraints for flat timing
#------------------------------------------------------------------------------

# Sourced by flat_timing.tcl and clock_skew.tcl, which set check_name first.

proc fail {text} {
    puts "$::check_name: FAIL: $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

#==============================================================================
# Inputs
#==============================================================================

set corner       [setting FLAT_CORNER]
set mode         [setting FLAT_MODE]
set sdc          [setting FLAT_SDC]
set top          [setting FLAT_TOP tfo_top]
set part         [setting FLAT_PART tfo_part]
set typical_only [setting FLAT_TYPICAL_ONLY fakeram*]   ;# macros with a typical view alone
set report_dir   [setting FLAT_REPORT]
set libs         [setting FLAT_LIBS]

if {$corner ni {slow fast}} {
    fail "FLAT_CORNER is $corner, not slow or fast"
}

set inputs [list $sdc]
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF} {
    lappend inputs [setting $name]
}
foreach path [concat $libs $inputs] {
    if {![file isfile $path]} {
        fail "missing $path"
    }
}
file mkdir $report_dir

#==============================================================================
# Design
#==============================================================================

foreach lib $libs {
    read_liberty $lib
}
read_verilog $env(FLAT_PART_NETLIST)
read_verilog $env(FLAT_TOP_NETLIST)
link_design $top

# Every partition instance must have linked to the partition's netlist.
set partitions [get_cells -quiet * -filter "ref_name == $part"]
if {![llength $partitions]} {
    fail "$top holds no instance of $part"
}
foreach instance $partitions {
    if {![get_property $instance is_hierarchical]} {
        fail "[get_full_name $instance] did not link to the netlist of $part"
    }
}

# Reports print times in the Liberty unit, which is taken to ns here.
with_output_to_variable units report_units
if {![regexp {time\s+1(p|n)?s} $units -> prefix]} {
    fail "cannot read the time unit from '[string trim $units]'"
}
set to_ns [expr {$prefix eq "p" ? 0.001 : 1.0}]

#==============================================================================
# Parasitics
#==============================================================================

read_spef $env(FLAT_TOP_SPEF)
foreach instance $partitions {
    read_spef -path [get_full_name $instance] $env(FLAT_PART_SPEF)
}

with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot read the parasitic annotation report"
}

# Drivers of nets with no load (unused adder outputs) carry no parasitics and
# time nothing, so only drivers with a load count as unannotated
if {$unannotated > 0} {
    with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
    set loaded 0
    foreach line [split $listing "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            incr loaded
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            incr loaded
        }
    }
    puts "flat: $unannotated unannotated drivers, $loaded of them with a load"
    set unannotated $loaded
}
if {$unannotated > 0} {
    set listing_path [file join $report_dir unannotated_${mode}_$corner.txt]
    set handle [open $listing_path w]
    puts $handle $listing
    close $handle
    fail "$unannotated drivers have no parasitics ($listing_path)"
}

#==============================================================================
# Constraints
#==============================================================================

# The SDC measures port budgets from the built clock tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Each level's SDC derates its own typical-only macros. The top's SDC names
# only the top's, so the partitions' get the same 10% here.
foreach pattern $typical_only {
    foreach lib_cell [get_lib_cells -quiet */$pattern] {
        set_timing_derate -early 0.90 -cell_delay $lib_cell
        set_timing_derate -late  1.10 -cell_delay $lib_cell
    }
}
