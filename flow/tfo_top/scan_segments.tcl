# -----------------------------------------------------------------------------
# scan_segments.tcl: top flops behind the partition chains
# -----------------------------------------------------------------------------
# Sourced by scan_stitch.tcl once the scan flops are sorted by clock. Each
# partition chain gains a segment of top flops between the partition's
# scan_out pin and its scan_out port, so that all chains of a clock come out
# near one length. Nothing is put ahead of a partition's scan_in pin, since
# the equivalence proof compares the partitions' inputs. Needs the
# partition's chain file (PART_SCAN_CHAINS).

# ---- partition chain lengths ----
set part_lengths [dict create]
set source [open $::env(PART_SCAN_CHAINS)]
foreach line [split [read $source] "\n"] {
    if {[regexp {^chain\d+\s+\S+\s+(\S+)\s+\S+\s+(\d+)\s} $line -> out length]} {
        dict set part_lengths $out $length
    }
}
close $source
if {![dict size $part_lengths]} {
    error "scan_segments: no chain in $::env(PART_SCAN_CHAINS)"
}

# ---- partitions and their chains ----
# A scan_out port whose net a partition's pin drives carries that
# partition's chain.
set own_outputs {}
foreach chain $::scan_chains {
    lappend own_outputs [lindex $chain 1]
}
set segments {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match {scan_out\[*\]} $name] || $name in $own_outputs} {
        continue
    }
    set net [$bterm getNet]
    lassign [driver_of $net] kind driver
    if {$kind ne "pin" || ![[[$driver getInst] getMaster] isBlock]} {
        error "scan_segments: $name is not driven straight from a partition pin"
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {![dict exists $part_lengths $pin]} {
        error "scan_segments: the partition chain file has no chain on $pin"
    }
    set box [$driver getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [clock_root [$inst findITerm core_clk]]
    if {$clock eq ""} {
        error "scan_segments: the clock pin of [$inst getName] reaches no clock port"
    }
    lassign [port_location $block $name] port_x port_y
    lappend segments [dict create port $name inst $inst pin $pin iterm $driver net $net clock $clock \
        pin_x $pin_x pin_y $pin_y port_x $port_x port_y $port_y part_length [dict get $part_lengths $pin]]
}
if {![llength $segments]} {
    error "scan_segments: no scan_out port is driven by a partition"
}
set segments [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} [dict get $a port] -> first
    regexp {\[(\d+)\]$} [dict get $b port] -> second
    expr {$first - $second}
}}} $segments]

# ---- regions ----
# The blocks that drive the ports are the partitions; the SRAMs are blocks
# too, but drive none. The partitions stand in two columns. Flops west of them are the west
# column, flops east of them the east column, and flops between their outer
# edges lie in the channels.
set partitions [lsort -unique [lmap segment $segments {dict get $segment inst}]]
set part_west [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] xMin}]] 0]
set part_east [lindex [lsort -integer [lmap inst $partitions {[$inst getBBox] xMax}]] end]
proc region_of {x} {
    if {$x < $::part_west} {
        return west
    }
    if {$x >= $::part_east} {
        return east
    }
    return channel
}
set ::part_west $part_west
set ::part_east $part_east

# ---- lengths ----
# Every chain of a clock, partition chain with its segment or top chain,
# holds the clock's flops divided evenly, with the remainder on the first
# top chains.
set segment_sizes [dict create]
foreach clock [lsort -unique [lmap segment $segments {dict get $segment clock}]] {
    if {![dict exists $by_clock $clock]} {
        error "scan_segments: no top scan flop on $clock"
    }
    set own_count 0
    foreach chain $::scan_chains {
        if {[lindex $chain 2] eq $clock} {
            incr own_count
        }
    }
    set total [llength [dict get $by_clock $clock]]
    set count $own_count
    foreach segment $segments {
        if {[dict get $segment clock] eq $clock} {
            incr total [dict get $segment part_length]
            incr count
        }
    }
    set even [expr {$total / $count}]
    set extra [expr {$total % $count - $own_count}]
    foreach segment $segments {
        if {[dict get $segment clock] ne $clock} {
            continue
        }
        set size [expr {$even - [dict get $segment part_length]}]
        if {$extra > 0} {
            incr size
            incr extra -1
        }
        if {$size < 0} {
            error "scan_segments: [dict get $segment port] is longer than $even flops without a segment"
        }
        dict set segment_sizes [dict get $segment port] $size
    }
    puts "scan_segments: $clock, $total flops over $count chains, $even each"
}

# ---- members ----
# Segments behind the west partitions take channel flops, those behind the
# east partitions east column flops: each group's pool is cut into bands
# by height, one per segment in the order of their pins. What a band lacks
# comes from the west column, nearest the segment's port first.
set taken [dict create]
set members [dict create]
set by_port [dict create]
foreach segment $segments {
    dict set by_port [dict get $segment port] $segment
}
foreach group {channel east} {
    set chosen {}
    foreach segment $segments {
        set west [expr {[[[dict get $segment inst] getBBox] xMin] == $part_west}]
        set side [expr {$west ? "channel" : "east"}]
        if {$side eq $group} {
            lappend chosen [list [dict get $segment port] [dict get $segment pin_y]]
        }
    }
    if {![llength $chosen]} {
        continue
    }
    set chosen [lsort -real -index 1 $chosen]
    foreach clock [dict keys $by_clock] {
        set pool {}
        foreach entry [dict get $by_clock $clock] {
            if {[region_of [lindex $entry 1]] eq $group} {
                lappend pool $entry
            }
        }
        set on_clock {}
        foreach item $chosen {
            if {[dict get $by_port [lindex $item 0] clock] eq $clock} {
                lappend on_clock $item
            }
        }
        if {![llength $on_clock] || ![llength $pool]} {
            continue
        }
        foreach item $on_clock band [split_even $pool [llength $on_clock] 2] {
            set port [lindex $item 0]
            set want [dict get $segment_sizes $port]
            set band [lsort -real -index 2 $band]
            foreach entry [lrange $band 0 [expr {$want - 1}]] {
                dict lappend members $port $entry
                dict set taken [[lindex $entry 0] getName] 1
            }
        }
    }
}

foreach segment $segments {
    set port [dict get $segment port]
    set clock [dict get $segment clock]
    set have [expr {[dict exists $members $port] ? [llength [dict get $members $port]] : 0}]
    set lack [expr {[dict get $segment_sizes $port] - $have}]
    if {$lack <= 0} {
        continue
    }
    set x [dict get $segment port_x]
    set y [dict get $segment port_y]
    set spare {}
    foreach entry [dict get $by_clock $clock] {
        if {[region_of [lindex $entry 1]] eq "west" && ![dict exists $taken [[lindex $entry 0] getName]]} {
            lappend spare [list $entry [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]]
        }
    }
    if {[llength $spare] < $lack} {
        error "scan_segments: $port lacks $lack flops and the west column has [llength $spare] to spare"
    }
    foreach pair [lrange [lsort -real -index 1 $spare] 0 [expr {$lack - 1}]] {
        set entry [lindex $pair 0]
        dict lappend members $port $entry
        dict set taken [[lindex $entry 0] getName] 1
    }
}

# ---- flops left to the top chains ----
dict for {clock entries} $by_clock {
    set rest {}
    foreach entry $entries {
        if {![dict exists $taken [[lindex $entry 0] getName]]} {
            lappend rest $entry
        }
    }
    dict set by_clock $clock $rest
}

# ---- links ----
# Each segment is walked from its partition pin, nearest flop next. The
# order is provisional: the chains are ordered again by clock leaf after
# the tree.
foreach segment $segments {
    set port [dict get $segment port]
    set entries [dict get $members $port]
    set x [dict get $segment pin_x]
    set y [dict get $segment pin_y]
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

    # The partition pin moves to a net of its own, and the net that bore the
    # port's name goes: a net named like a port is that port in Verilog, and
    # would then be driven twice.
    set bterm [$block findBTerm $port]
    set old [dict get $segment net]
    set pin_iterm [dict get $segment iterm]
    set link_name "[[dict get $segment inst] getName]_[string map {\[ _ \] {}} [dict get $segment pin]]_segment"
    set previous [odb::dbNet_create $block $link_name]
    $pin_iterm disconnect
    $pin_iterm connect $previous
    $bterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    foreach entry $order {
        set pin [[lindex $entry 0] findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $previous
        set previous [output_net $block [lindex $entry 0]]
    }
    $bterm connect $previous

    set start "[[dict get $segment inst] getName]/[dict get $segment pin]"
    set length [llength $order]
    regexp {\[(\d+)\]$} $port -> index
    lappend ::scan_segment_rows [join [list chain$index $start $port [dict get $segment clock] $length \
        [expr {$length % 2}] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]] " "]
    puts "scan_segments: $port behind $start, [dict get $segment part_length] + $length flops"
}
