# -----------------------------------------------------------------------------
# narrow.tcl: narrowed top floorplan from the routed base
# -----------------------------------------------------------------------------

foreach lib $::env(NARROW_LIBS) {
    read_liberty $lib
}
read_db $::env(NARROW_BASE_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set base_edge [$die xMax]
set new_edge [ord::microns_to_dbu $::env(NARROW_EDGE_UM)]
set ceded [expr {$base_edge - $new_edge}]
if {$ceded <= 0} {
    error "narrow: the narrowed edge $::env(NARROW_EDGE_UM) um is not inside the base die"
}
set core_edge [expr {[$core xMax] - $ceded}]
puts [format "narrow: die edge %.3f -> %.3f um, core edge %.3f -> %.3f um, %.3f um ceded" \
    [ord::dbu_to_microns $base_edge] [ord::dbu_to_microns $new_edge] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns $core_edge] [ord::dbu_to_microns $ceded]]

# ---- base outline settings ----
set source [open $::env(NARROW_BASE_FLOORPLAN_MK)]
set settings [read $source]
close $source
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if {![regexp -line "^export $name\\s*=\\s*(\\S+)" $settings -> halo($name)]} {
        error "narrow: $::env(NARROW_BASE_FLOORPLAN_MK) sets no $name"
    }
}

# ---- fill and taps ----
# The taps come back with the base's master once the rows are made again.
set removed [dict create]
set tap_master ""
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP}} {
        if {$type eq "CORE_WELLTAP"} {
            set tap_master [[$inst getMaster] getName]
        }
        dict incr removed $type
        odb::dbInst_destroy $inst
    }
}
if {$tap_master eq ""} {
    error "narrow: the base has no tap cells"
}
puts "narrow: removed $removed"

# ---- clock tree and repair buffers ----
# The base's tree, hold buffers and repair buffers all go, as the placement
# that they were made for goes. The scan enable tree and the port buffers are
# dont_touch and stay. The core_clk trunk, its leaf roots and pads are
# released first and go too, and the partition gates are released, so that
# the trunk script builds the trunk again from the port. The partitions do
# not move, so it stands where it stood in the base.
set released 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|east|leaf)} [$inst getName]] || [string match *u_gate.u_icg [$inst getName]]} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        incr released
    }
}
puts "narrow: $released trunk cells and partition gates released"

# The buffer removal leaves a buffer that a port drives, so the trunk's
# buffers, leaf roots and pads go here, each one's loads moving to its
# input net.
set dissolved 0
foreach inst [$block getInsts] {
    if {![regexp {^clock_(trunk|east|leaf)} [$inst getName]]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr dissolved
}
puts "narrow: $dissolved trunk buffers, leaf roots and pads removed"
set buffers_before 0
foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        incr buffers_before
    }
}
remove_buffers
set kept 0
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        if {[$inst isDoNotTouch]} {
            incr kept
        } else {
            incr left
        }
    }
}
puts "narrow: $buffers_before buffers before, $kept dont_touch buffers kept, $left that the removal refused"

# ---- routing ----
set wires 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    if {[$net getSigType] in {POWER GROUND}} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
puts "narrow: wires of $wires nets and the supply grid removed"

# ---- outline and rows ----
# The rows of the base's strip keep-out were cut at the floorplan; new rows
# span the whole narrowed core, and tapcell cuts them around the macros as
# the base's flow did.
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
set die_um [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns $new_edge] [ord::dbu_to_microns [$die yMax]]]
set core_um [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns $core_edge] [ord::dbu_to_microns [$core yMax]]]
initialize_floorplan -die_area $die_um -core_area $core_um -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo(MACRO_ROWS_HALO_X) -halo_width_y $halo(MACRO_ROWS_HALO_Y)

# ---- east pins ----
# Each pin on the base's east edge keeps its y and shape on the new edge.
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMax] < $base_edge} {
            if {[$box xMax] > $new_edge} {
                error "narrow: pin [$bterm getName] lies in the ceded strip but not on the east edge"
            }
            continue
        }
        set shape [lindex [$bpin getBoxes] 0]
        set layer [[$shape getTechLayer] getName]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2 - $ceded}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set width [ord::dbu_to_microns [$box getDX]]
        set height [ord::dbu_to_microns [$box getDY]]
        place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr moved
    }
}
puts "narrow: $moved east pins moved onto the new edge"

# ---- east column fence ----
set region [$block findRegion east_column]
if {$region eq "NULL"} {
    error "narrow: the base has no east_column region"
}
set members [$region getRegionInsts]
set boxes {}
foreach box [$region getBoundaries] {
    lappend boxes [list [expr {[$box xMin] - $ceded}] [$box yMin] [expr {[$box xMax] - $ceded}] [$box yMax]]
}
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block east_column]
$region setRegionType INCLUSIVE
foreach box $boxes {
    odb::dbBox_create $region {*}$box
}
foreach inst $members {
    $region addInst $inst
}
puts "narrow: east_column fence moved with [llength $members] cells"

# ---- standard cells ----
# Cells east of the new core edge (the east column and its port buffers)
# move west with it, so that no cell of the floorplan database lies off the
# die. The placement stage places every cell again.
set shifted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $core_edge} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - $ceded}] $y
        incr shifted
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > $core_edge} {
        error "narrow: [$inst getName] lies outside the narrowed core"
    }
}
puts "narrow: $shifted cells moved west by the ceded width"

# ---- power grid ----
source $::env(PDN_TCL)
pdngen
global_connect

# ---- outline settings for the stock flow ----
regsub -line {^(export DIE_AREA\s*=).*$} $settings "\\1 [format {%.3f %.3f %.3f %.3f} {*}$die_um]" settings
regsub -line {^(export CORE_AREA\s*=).*$} $settings "\\1 [format {%.3f %.3f %.3f %.3f} {*}$core_um]" settings
regsub -line {^(# floorplan.mk:).*$} $settings {\1 narrowed outline and keep-out settings} settings
regsub -line {^# Generated by .*$} $settings {# Written by flow/tfo_top_narrow/narrow.tcl; do not edit.} settings
file mkdir [file dirname $::env(NARROW_FLOORPLAN_MK)]
set target [open $::env(NARROW_FLOORPLAN_MK) w]
puts -nonewline $target $settings
close $target

write_db $::env(NARROW_ODB)
