# -----------------------------------------------------------------------------
# repair_placed.tcl: setup repair on the legal placement
# -----------------------------------------------------------------------------
# The stock flow repairs timing only behind the clock tree. Wide fan-outs
# such as the east skid's select get chains of slew buffers from the design
# repair, so setup is repaired once here, with ideal clocks, and the cells
# are legalized again. Hold waits for the tree.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
if {[info exists ::env(SKIP_PIN_SWAP)] && $::env(SKIP_PIN_SWAP)} {
    repair_timing -setup -repair_tns 100 -skip_pin_swap
} else {
    repair_timing -setup -repair_tns 100
}
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
