# -----------------------------------------------------------------------------
# write_views.tcl: partition abstract and one corner's timing model
# -----------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]

# ---- parasitics and constraints ----
# A routed stage is timed on its extracted parasitics behind its tree, and
# its port budgets refer to the registers' mean clock arrival. A placed
# stage has no tree yet: its clocks stay ideal, with wires estimated from
# the placement.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
}
read_sdc $::env(VIEW_SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set design [$block getName]
set corner $::env(VIEW_CORNER)

# ---- timing model ----
# The model holds no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_${corner} $::env(VIEW_DIR)/${design}_${corner}.lib

# ---- register clock arrival ----
# The top balances its own leaves to the mean arrival at these registers,
# which the model's clock tree paths do not state.
if {$routed} {
    with_output_to_variable units report_units
    if {![regexp {time\s+1(p|n)?s} $units -> prefix]} {
        error "write_views: cannot read the time unit from '[string trim $units]'"
    }
    set to_ps [expr {$prefix eq "p" ? 1.0 : 1000.0}]
    set summary [open $::env(VIEW_DIR)/${design}_${corner}_clock.txt w]
    puts $summary [format "%-10s %9s %9s %9s %9s %9s" clock registers early_ps late_ps min_ps max_ps]
    foreach clock [all_clocks] {
        set pins [all_registers -clock [get_name $clock] -edge_triggered -clock_pins]
        if {![llength $pins]} {
            continue
        }
        set early {}
        set late {}
        foreach pin $pins {
            lappend early [expr {[get_property $pin arrival_min_rise] * $to_ps}]
            lappend late [expr {[get_property $pin arrival_max_rise] * $to_ps}]
        }
        puts $summary [format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" [get_name $clock] [llength $pins] \
            [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
            [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
    close $summary
}

# ---- abstract ----
# Every layer up to the partition's top one is blocked over the whole block,
# whatever the stage has drawn on it, so the top routes only above. On the
# top layer the supply pins stay open, so that the top's grid lands its vias
# on the straps and not in the blockage.
proc microns {dbu args} {
    return [join [lmap value $args {format %.3f [expr {double($value) / $dbu}]}]]
}

if {$::env(VIEW_ABSTRACT)} {
    set raw $::env(VIEW_DIR)/${design}_raw.lef
    write_abstract_lef -bloat_occupied_layers $raw

    set tech [ord::get_db_tech]
    set top_layer [$tech findLayer $::env(VIEW_TOP_LAYER)]
    set top_level [$top_layer getRoutingLevel]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set width [$die xMax]
    set height [$die yMax]

    # supply straps on the top layer, upright and apart
    set straps {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[$shape getTechLayer] eq $top_layer} {
                    lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    set straps [lsort -integer -index 0 $straps]
    set open_boxes {}
    set left [$die xMin]
    foreach strap $straps {
        lassign $strap x_low y_low x_high y_high
        if {$x_low < $left || $y_high - $y_low < $x_high - $x_low} {
            error "write_views: supply pins on $::env(VIEW_TOP_LAYER) are not upright straps apart"
        }
        lappend open_boxes [microns $dbu $left [$die yMin] $x_low $height]
        if {$y_low > [$die yMin]} {
            lappend open_boxes [microns $dbu $x_low [$die yMin] $x_high $y_low]
        }
        if {$y_high < $height} {
            lappend open_boxes [microns $dbu $x_low $y_high $x_high $height]
        }
        set left $x_high
    }
    lappend open_boxes [microns $dbu $left [$die yMin] $width $height]

    set source [open $raw]
    set text [read $source]
    close $source
    set start [string first "  OBS" $text]
    set finish [string first "  END" $text $start]
    if {$start < 0 || $finish < 0} {
        error "write_views: no OBS section in $raw"
    }
    set obstruction "  OBS\n"
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
            continue
        }
        append obstruction "    LAYER [$layer getName] ;\n"
        if {$layer eq $top_layer} {
            foreach box $open_boxes {
                append obstruction "      RECT $box ;\n"
            }
        } else {
            append obstruction "      RECT [microns $dbu [$die xMin] [$die yMin] $width $height] ;\n"
        }
    }
    set text "[string range $text 0 [expr {$start - 1}]]$obstruction[string range $text $finish end]"
    set target [open $::env(VIEW_DIR)/${design}.lef w]
    puts -nonewline $target $text
    close $target
}
