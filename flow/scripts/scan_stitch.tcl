# -----------------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by location
# -----------------------------------------------------------------------------
# Runs in place of the global placement without pins, which the flow skips
# since every pin is placed. Needs scan.tcl of the floorplan.

source $::env(SCAN_SETTINGS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---- helpers ----
# Driver of a net as {port NAME} or {pin ITERM}.
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return ""
}

# Follows a clock pin back through buffers, inverters and clock gates to a port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq ""} {
            return ""
        }
        if {$kind eq "port"} {
            return $driver
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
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

# Splits a list of {item x y} into near-equal groups along one axis.
proc split_even {entries count axis} {
    set sorted [lsort -real -index $axis $entries]
    set groups {}
    set total [llength $sorted]
    for {set group 0} {$group < $count} {incr group} {
        set first [expr {($total * $group) / $count}]
        set last [expr {($total * ($group + 1)) / $count - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

# Orders one band as a serpentine of stripes across it, starting at the side
# of the chain's input and ending at the side of its output.
proc serpentine {entries stripe_axis stripe start_low end_low} {
    set along [expr {$stripe_axis == 1 ? 2 : 1}]
    set sorted [lsort -real -index $stripe_axis $entries]
    set low [lindex $sorted 0 $stripe_axis]
    set high [lindex $sorted end $stripe_axis]
    set count [expr {max(1, int(ceil(($high - $low) / $stripe)))}]
    set same_side [expr {$start_low == $end_low}]
    if {$same_side != ($count % 2 == 0)} {
        incr count
    }
    set width [expr {max(1.0, double($high - $low + 1) / $count)}]
    set stripes [lrepeat $count {}]
    foreach entry $entries {
        set index [expr {min($count - 1, int(([lindex $entry $stripe_axis] - $low) / $width))}]
        lset stripes $index [linsert [lindex $stripes $index] end $entry]
    }
    set order {}
    set forward $start_low
    foreach members $stripes {
        set members [lsort -real -index $along $members]
        if {!$forward} {
            set members [lreverse $members]
        }
        set order [concat $order $members]
        set forward [expr {!$forward}]
    }
    return $order
}

# ---- first global placement ----
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ---- scan flops by clock ----
set by_clock [dict create]
set stray {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        lappend stray [$inst getName]
        continue
    }
    lassign [center $inst] x y
    dict lappend by_clock $root [list $inst $x $y]
}
if {[llength $stray]} {
    error "scan_stitch: [llength $stray] scan flops reach no clock port, first [lindex $stray 0]"
}

# ---- segments behind partition chains ----
# A level with hardened blocks names a script in SCAN_SEGMENTS_TCL that
# links some of its flops behind the blocks' chains. It takes them out of
# by_clock and leaves their lines for the chain file in ::scan_segment_rows.
set ::scan_segment_rows {}
if {[info exists ::env(SCAN_SEGMENTS_TCL)] && $::env(SCAN_SEGMENTS_TCL) ne ""} {
    source $::env(SCAN_SEGMENTS_TCL)
}

# ---- chains ----
# The chain file gives each chain's ports, length and whether scan_out shows
# the complement of what was shifted in. Each SDFH stage passes on its QN, so
# a chain of odd length inverts.
set report [open $::env(SCAN_REPORT) w]
puts $report "# chain scan_in scan_out clock length inverted first last"
set stitched 0
foreach row $::scan_segment_rows {
    puts $report $row
    incr stitched [lindex $row 4]
}
set number 0
dict for {clock entries} $by_clock {
    set chains {}
    foreach chain $::scan_chains {
        lassign $chain in out chain_clock
        if {$chain_clock eq $clock} {
            lappend chains $chain
        }
    }
    if {![llength $chains]} {
        error "scan_stitch: [llength $entries] flops on $clock and no chain for that clock"
    }

    # bands across the axis on which the chain inputs are spread
    set inputs {}
    foreach chain $chains {
        lassign [port_location $block [lindex $chain 0]] x y
        lappend inputs [list $chain $x $y]
    }
    set xs [lsort -real -index 1 $inputs]
    set ys [lsort -real -index 2 $inputs]
    set x_spread [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
    set y_spread [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
    set band_axis [expr {$y_spread >= $x_spread ? 2 : 1}]
    set inputs [lsort -real -index $band_axis $inputs]
    set bands [split_even $entries [llength $chains] $band_axis]

    foreach input $inputs members $bands {
        lassign [lindex $input 0] in out
        lassign [port_location $block $in] in_x in_y
        lassign [port_location $block $out] out_x out_y
        set along [expr {$band_axis == 2 ? 1 : 2}]
        set low_mark [lindex [lsort -real -index $along $members] 0 $along]
        set high_mark [lindex [lsort -real -index $along $members] end $along]
        set middle [expr {($low_mark + $high_mark) / 2.0}]
        set start_low [expr {($along == 1 ? $in_x : $in_y) < $middle}]
        set end_low [expr {($along == 1 ? $out_x : $out_y) < $middle}]
        set order [serpentine $members $band_axis [expr {$::scan_stripe_um * $dbu}] $start_low $end_low]

        # link the flops, input port first
        set previous [port_net $block $in]
        foreach entry $order {
            set inst [lindex $entry 0]
            set pin [$inst findITerm SI]
            if {[$pin getNet] ne "NULL"} {
                $pin disconnect
            }
            $pin connect $previous
            set previous [output_net $block $inst]
        }

        # output port takes the last flop, and its tie-off goes
        set bterm [$block findBTerm $out]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            lassign [driver_of $old] kind driver
            if {$kind eq "pin" && [string match TIE* [[[$driver getInst] getMaster] getName]]
                    && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $old
            }
        }
        $bterm connect $previous

        set first [[lindex $order 0 0] getName]
        set last [[lindex $order end 0] getName]
        set length [llength $order]
        set label [expr {[regexp {\[(\d+)\]$} $out -> index] ? "chain$index" : "chain$number"}]
        puts $report "$label $in $out $clock $length [expr {$length % 2}] $first $last"
        incr number
        incr stitched [llength $order]
    }
}
close $report

global_connect
puts "scan_stitch: $stitched flops on [expr {[llength $::scan_chains] + [llength $::scan_segment_rows]}] chains"
