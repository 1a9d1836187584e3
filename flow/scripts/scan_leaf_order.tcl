# -----------------------------------------------------------------------------
# scan_leaf_order.tcl: scan chains reordered by clock leaf
# -----------------------------------------------------------------------------
# Runs in the hook after the clock tree, before the hold repair. Each chain
# keeps its flops, ports and length. The flops of one leaf are linked one
# after another, so that only the links between leaves see the skew of the
# tree; a link inside a leaf meets hold without a buffer. Needs scan.tcl of
# the floorplan and the chain file of the stitch (SCAN_REPORT).

source $::env(SCAN_SETTINGS)

set block [ord::get_db_block]

# ---- helpers ----
proc leaf_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Repeaters that the placement's repair may have put on a link: buffers and
# inverter pairs.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# The scan input reached from a net through repeaters: {SI_ITERM} or
# {port BTERM} at the chain's end, or {} where the chain stops. A flop's
# output may also feed buffered logic, and a long link carries a string of
# repeaters, so the search reaches far.
proc next_stage {net out_name} {
    set queue [list $net]
    for {set index 0} {$index < [llength $queue] && $index < 4096} {incr index} {
        set current [lindex $queue $index]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $out_name} {
                return [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $iterm]
            }
            if {[is_buffer $inst]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return {}
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# Nearest-neighbour walk over {item x y} entries from a start point.
proc walk {entries x y} {
    set order {}
    while {[llength $entries]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $entries $best]
        lappend order $entry
        set entries [lreplace $entries $best $best]
        lassign $entry item x y
    }
    return $order
}

# ---- chains as stitched ----
# Segments of flops behind a block's chain start at the block's pin, and
# only the chain file of the stitch names them.
set starts {}
foreach chain $::scan_chains {
    lassign $chain in_name out_name clock
    set in_term [$block findBTerm $in_name]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        error "scan_leaf_order: no net on $in_name"
    }
    set box [[lindex [$in_term getBPins] 0] getBBox]
    lappend starts [list $in_name $out_name $clock [$in_term getNet] $box]
}
set source [open $::env(SCAN_REPORT)]
foreach line [split [read $source] "\n"] {
    if {![regexp {^chain\d+\s+(\S+/\S+)\s+(\S+)\s+(\S+)\s} $line -> in_name out_name clock]} {
        continue
    }
    set slash [string last / $in_name]
    set inst [$block findInst [string range $in_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "scan_leaf_order: no instance for $in_name"
    }
    set pin [$inst findITerm [string range $in_name [expr {$slash + 1}] end]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "scan_leaf_order: no net on $in_name"
    }
    lappend starts [list $in_name $out_name $clock [$pin getNet] [$pin getBBox]]
}
close $source

set chains {}
foreach start $starts {
    lassign $start in_name out_name clock in_net box
    set flops {}
    set stage [next_stage $in_net $out_name]
    if {[lindex $stage 0] ne "flop"} {
        error "scan_leaf_order: $in_name reaches no scan flop"
    }
    set feed [[lindex $stage 1] getNet]
    while {[lindex $stage 0] eq "flop"} {
        set inst [[lindex $stage 1] getInst]
        lappend flops $inst
        if {[llength $flops] > 100000} {
            error "scan_leaf_order: chain from $in_name does not end"
        }
        set stage [next_stage [output_net $block $inst] $out_name]
    }
    if {[lindex $stage 0] ne "port"} {
        error "scan_leaf_order: chain from $in_name ends before $out_name"
    }

    # The output port moves to the new last flop by itself. A cell on the
    # way to it may also drive logic, so no cell's input is moved; the old
    # path is left to the clean-up below, which keeps it where it has loads.
    set tail [$block findBTerm $out_name]
    lappend chains [list $in_name $out_name $clock $feed $flops $tail $box]
}

# ---- order by leaf ----
# Leaves are visited by nearest centre from where the chain stands, starting
# at its input, and each leaf's flops nearest first.
set report [open $::env(SCAN_REPORT) w]
puts $report "# chain scan_in scan_out clock length inverted first last"
set number 0
set links_before 0
set links_after 0
set dangling {}
foreach chain $chains {
    lassign $chain in_name out_name clock feed flops tail box

    set by_leaf [dict create]
    set previous_leaf ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr links_before
        }
        set previous_leaf $leaf
        lassign [leaf_center $inst] x y
        dict lappend by_leaf [$leaf getName] [list $inst $x $y]
    }

    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set centers [dict create]
    dict for {leaf entries} $by_leaf {
        set sum_x 0
        set sum_y 0
        foreach entry $entries {
            incr sum_x [lindex $entry 1]
            incr sum_y [lindex $entry 2]
        }
        dict set centers $leaf [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
    }
    set order {}
    while {[dict size $by_leaf]} {
        set best ""
        set best_distance -1
        dict for {leaf center} $centers {
            set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        dict unset centers $best
        set leaf_order [walk [dict get $by_leaf $best] $x $y]
        dict unset by_leaf $best
        lassign [lindex $leaf_order end] item x y
        set order [concat $order $leaf_order]
        if {[llength $order] < [llength $flops]} {
            incr links_after
        }
    }

    # relink: scan inputs first, then the output path
    set previous $feed
    foreach entry $order {
        set inst [lindex $entry 0]
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        if {$old ne $previous} {
            $pin disconnect
            $pin connect $previous
            if {$old ne "NULL"} {
                lappend dangling $old
            }
        }
        set previous [output_net $block $inst]
    }
    set old [$tail getNet]
    if {$old ne $previous} {
        $tail disconnect
        $tail connect $previous
        if {$old ne "NULL"} {
            lappend dangling $old
        }
    }

    set length [llength $order]
    set first [[lindex $order 0 0] getName]
    set last [[lindex $order end 0] getName]
    set label [expr {[regexp {\[(\d+)\]$} $out_name -> index] ? "chain$index" : "chain$number"}]
    puts $report "$label $in_name $out_name $clock $length [expr {$length % 2}] $first $last"
    incr number
}
close $report

# ---- buffers left without loads ----
set removed 0
while {[llength $dangling]} {
    set next {}
    foreach net [lsort -unique $dangling] {
        if {[llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && $driver ne "" && [is_buffer $driver] && ![$driver isDoNotTouch]} {
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} {
                lappend next $input
            }
        }
    }
    set dangling $next
}

puts "scan_leaf_order: [llength $chains] chains, links between leaves $links_before before and $links_after after, $removed buffers removed"
