# -----------------------------------------------------------------------------
# scan_order.tcl: trace the top's own scan chains in a database
# -----------------------------------------------------------------------------
# Follows each chain of SCAN_CHAINS from its input port, or from the
# partition pin that a segment follows, through buffers and inverters, from
# each flop's QN to the next SI. Writes the chain file in the
# stitch's format to SCAN_REPORT and every flop in order to SCAN_ORDER.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]

# ---- next stage ----
# Loads of a net behind buffers and inverters: {kind object inversions},
# kind "si" for a scan flop's SI pin and "port" for the chain's output port.
# Other ports that a flop drives are functional.
proc stage_loads {net out inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list si $inst $inversions]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set found [concat $found [stage_loads [$output getNet] $out [expr {$inversions + $step}]]]
            }
        }
    }
    return $found
}

# ---- chains ----
set chains {}
set source [open $::env(SCAN_CHAINS)]
foreach line [split [read $source] "\n"] {
    if {[regexp {^(chain\d+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> name in out clock]} {
        lappend chains [list $name $in $out $clock]
    }
}
close $source
if {![llength $chains]} {
    error "scan_order: no chain in $::env(SCAN_CHAINS)"
}

set report [open $::env(SCAN_REPORT) w]
set order [open $::env(SCAN_ORDER) w]
puts $report "# chain scan_in scan_out clock length inverted first last"
foreach chain $chains {
    lassign $chain name in out clock
    set slash [string last / $in]
    if {$slash < 0} {
        set start [$block findBTerm $in]
    } else {
        set inst [$block findInst [string range $in 0 [expr {$slash - 1}]]]
        set start [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $in [expr {$slash + 1}] end]]}]
    }
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        error "scan_order: $name has no net on $in"
    }
    set net [$start getNet]
    set members {}
    set seen [dict create]
    set inversions 0
    while {1} {
        set loads [stage_loads $net $out 0]
        if {[llength $loads] != 1} {
            error "scan_order: $name after [llength $members] flops reaches [llength $loads] scan inputs or ports"
        }
        lassign [lindex $loads 0] kind object steps
        incr inversions $steps
        if {$kind eq "port"} {
            break
        }
        if {[dict exists $seen [$object getName]]} {
            error "scan_order: $name comes back to [$object getName] after [llength $members] flops"
        }
        dict set seen [$object getName] 1
        lappend members [$object getName]
        incr inversions
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan_order: $name stops at [$object getName], whose QN is on no net"
        }
    }
    set length [llength $members]
    puts $report "$name $in $out $clock $length [expr {$inversions % 2}] [lindex $members 0] [lindex $members end]"
    set index 0
    foreach member $members {
        puts $order "$name $index $member"
        incr index
    }
    puts "scan_order: $name $in to $out, $length flops"
}
close $report
close $order
