#------------------------------------------------------------------------------
# check_placed.tcl
# Constraint, macro and supply checks on a placed level
#------------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set faults 0

# The log scan of the flow fails on this prefix.
proc fault {text} {
    puts "placed check: FAIL $text"
    incr ::faults
}

#==============================================================================
# Constraints
#==============================================================================

# check_setup prints one warning line for each kind of gap it finds.
with_output_to_variable setup_report { check_setup -verbose }
puts $setup_report
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning: (There (are|is) [0-9]+ .*)$} $line -> text]} {
        fault "constraints: $text"
    }
}

#==============================================================================
# Macros
#==============================================================================

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus]"
        continue
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault "macro $name is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fault "macro $name is off the manufacturing grid"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "placed check: [llength $macros] macros looked at"

#==============================================================================
# Supplies
#==============================================================================

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 10} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            incr open_pins
        }
    }
}
if {$open_pins > 10} {
    fault "[expr {$open_pins - 10}] more supply pins are not connected"
}

set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr supplies
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fault "supply net [$net getName]: $message"
    }
}
if {!$supplies} {
    fault "no supply net"
}

if {$faults} {
    puts "placed check: $faults faults"
    exit 1
}
puts "placed check: PASS"
