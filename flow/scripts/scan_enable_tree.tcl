# -----------------------------------------------------------------------------
# scan_enable_tree.tcl: buffer tree for the scan enable by location
# -----------------------------------------------------------------------------
# Runs after the chains are stitched. The tree's buffers are held against
# the placer's own repairs, which would otherwise take them out and rebuffer
# the enable with inverters. Needs scan.tcl of the floorplan.

source $::env(SCAN_SETTINGS)

set block [ord::get_db_block]
set db [ord::get_db]

# ---- clustering ----
# The enable reaches every scan flop and clock gate, so it gets a buffer tree
# by location: groups of at most scan_fanout loads, a buffer at each group's
# centre, and the same again on the buffers until the port drives few.
proc cluster {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lsort -real -index 1 $pins]
    set ys [lsort -real -index 2 $pins]
    set axis [expr {([lindex $xs end 1] - [lindex $xs 0 1]) >= ([lindex $ys end 2] - [lindex $ys 0 2]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [cluster [lrange $sorted $half end] $limit]]
}

# ---- tree ----
set enable_net [[$block findBTerm $::scan_enable_port] getNet]
set buffer_master [$db findMaster $::scan_tree_buffer]
if {$buffer_master eq "NULL"} {
    error "scan_enable_tree: no master $::scan_tree_buffer"
}
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set level 0
set buffers 0
set tree {}
while {[llength $loads] > $::scan_fanout} {
    set next {}
    foreach group [cluster $loads $::scan_fanout] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set x [expr {int($sum_x / [llength $group])}]
        set y [expr {int($sum_y / [llength $group])}]
        set name "scan_en_tree_${level}_${buffers}"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        foreach load $group {
            set pin [lindex $load 0]
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $enable_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend tree $buffer
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set loads $next
    incr level
}

foreach buffer $tree {
    $buffer setDoNotTouch 1
}

global_connect
puts "scan_enable_tree: $buffers buffers in $level levels on $::scan_enable_port"
