# -----------------------------------------------------------------------------
# scan_swap.tcl: flip-flops to scan flops, after the floorplan
# -----------------------------------------------------------------------------
# Needs scan.tcl of the floorplan (synchronizer paths, scan enable port).

source $::env(SCAN_SETTINGS)

set block [ord::get_db_block]
set db [ord::get_db]

proc is_synchronizer {name} {
    foreach prefix $::scan_sync_prefixes {
        if {[string first "$prefix." $name] == 0 || [string first "$prefix/" $name] == 0} {
            return 1
        }
    }
    return 0
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_swap: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ---- scan enable ----
set enable_net [port_net $block $::scan_enable_port]

# ---- swap ----
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with the scan twin and its nets reconnected.
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set name [$inst getName]
    if {[is_synchronizer $name]} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
        lappend refused "$name ($master)"
        continue
    }

    set twin [$db findMaster SDFHx${drive}_${flavour}]
    if {$twin eq "NULL"} {
        error "scan_swap: no master SDFHx${drive}_${flavour}"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    if {$dont_touch} {
        $scan setDoNotTouch 1
    }
    incr swapped
}

if {[llength $refused]} {
    foreach entry $refused {
        puts "scan_swap: no scan twin for $entry"
    }
    error "scan_swap: [llength $refused] flip-flops have no scan twin"
}

# ---- clock gates ----
# Gates whose test enable was tied off in synthesis take the scan enable, so
# that every gated register shifts.
set gates 0
set icgs {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend icgs $inst
    }
}
set orphans {}
foreach inst $icgs {
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $enable_net} {
        continue
    }
    set driver "NULL"
    if {$net ne "NULL"} {
        set driver [$net getFirstDriverInst]
    }
    if {$net ne "NULL" && $driver ne "NULL" && ![string match TIE* [[$driver getMaster] getName]]} {
        continue
    }
    $pin disconnect
    $pin connect $enable_net
    if {$net ne "NULL"} {
        lappend orphans $net
    }
    incr gates
}

# tie cells left with no load go too
foreach net [lsort -unique $orphans] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex [$net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

global_connect
puts "scan_swap: $swapped flip-flops swapped, [llength $kept] synchronizer flip-flops kept, $gates clock gates on $::scan_enable_port"
