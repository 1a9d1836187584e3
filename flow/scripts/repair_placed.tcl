# -----------------------------------------------------------------------------
# repair_placed.tcl: setup repair on the legal placement
# -----------------------------------------------------------------------------
# The stock flow repairs timing only behind the clock tree. Wide fan-outs
# such as the east skid's select get chains of slew buffers from the design
# repair, so setup is repaired once here, with ideal clocks, and the cells
# are legalized again. Hold waits for the tree.

#
# KEEP_LOGIC = 1 keeps every cone of logic in its form, as the narrowed
# revision must, since its frozen check allows only sizes and buffers to
# change. The stock flow hands its own SKIP_PIN_SWAP only to the stages that
# it lists for it, the tree and global routing, and not to placement: with
# that setting alone this repair rebuilt 25 cones of the narrowed top's
# logic, and its frozen check failed (runs/release_02.rst).

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
if {[info exists ::env(KEEP_LOGIC)] && $::env(KEEP_LOGIC)} {
    puts "repair_placed: logic kept in its form (KEEP_LOGIC)"
    repair_timing -setup -repair_tns 100 -skip_pin_swap
} else {
    repair_timing -setup -repair_tns 100
}
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
