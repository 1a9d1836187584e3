# -----------------------------------------------------------------------------
# post_cts.tcl: partition hook after the clock tree
# -----------------------------------------------------------------------------

# ---- constraints behind the tree ----
# Port budgets refer to the registers' mean clock arrival, which exists only
# now. The constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# ---- upper tree wires ----
# Nets between tree buffers get double width and spacing on M4 and M5, so
# that their delay does not follow neighbours or width variation. The leaf
# nets at the registers keep the default rule.
create_ndr -name clock_double -width {M4:M5 *2} -spacing {M4:M5 *2}
set upper_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set tree_loads 0
    set other_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            incr tree_loads
        } else {
            incr other_loads
        }
    }
    if {$tree_loads && !$other_loads} {
        assign_ndr -ndr clock_double -net [$net getName]
        incr upper_nets
    }
}
puts "post_cts: $upper_nets upper tree nets on the double rule"

# ---- scan chains by clock leaf ----
source $::env(FLOW_DIR)/scripts/scan_leaf_order.tcl

# ---- scan outputs ----
# Each chain ends on a flip-flop up to 170 um from its scan_out pin, and the
# repairs buffer that wire through inverters that the flop's logic shares,
# which left the functional-mode path to the pin 42 ps short at global
# routing. Each pin gets a buffer of its own beside the last flop instead,
# and the cells that served only the pin go. A second buffer stands at the
# pin, because the top saw 0.417 ns of slew on scan_out[3] where the first
# drove 41 fF of wire inside the partition and the top's load behind it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chains [open $::env(SCAN_REPORT)]
foreach line [split [read $chains] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 8 || [string index $line 0] eq "#"} {
        continue
    }
    lassign $fields chain scan_in scan_out clock length inverted first last
    set flop [$block findInst $last]
    set port [$block findBTerm $scan_out]
    if {$flop eq "NULL" || $port eq "NULL"} {
        error "post_cts: no flop $last or no port $scan_out"
    }
    set old_net [$port getNet]
    $port disconnect

    set buffer [odb::dbInst_create $block $buffer_master "${chain}_scan_out_buffer"]
    set net [odb::dbNet_create $block "${chain}_scan_out_wire"]
    [$buffer findITerm A] connect [[$flop findITerm QN] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED

    set pin_buffer [odb::dbInst_create $block $buffer_master "${chain}_scan_out_pin_buffer"]
    set pin_net [odb::dbNet_create $block "${chain}_scan_out"]
    [$pin_buffer findITerm A] connect $net
    [$pin_buffer findITerm Y] connect $pin_net
    $port connect $pin_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set pin_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set pin_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $pin_buffer setLocation $pin_x $pin_y
    $pin_buffer setPlacementStatus PLACED
    $pin_buffer setDoNotTouch 1

    # cells left without a load
    set nets [list $old_net]
    set removed 0
    while {[llength $nets]} {
        set nets [lassign $nets next]
        if {[llength [$next getBTerms]] || [llength [$next getITerms]] != 1} {
            continue
        }
        set pin [lindex [$next getITerms] 0]
        set driver [$pin getInst]
        if {![$pin isOutputSignal] || [$driver isDoNotTouch] || [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $next
        incr removed
    }
    utl::info FLW 22 "post_cts: $scan_out driven by ${chain}_scan_out_pin_buffer at the pin and ${chain}_scan_out_buffer beside $last, $removed cells removed."
}
close $chains
detailed_placement

# ---- setup and hold repair ----
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
