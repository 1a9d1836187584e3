# -----------------------------------------------------------------------------
# post_detail_place.tcl: narrowed top hook after detailed placement
# -----------------------------------------------------------------------------
# The base's setup repair runs here as it stands, but with -skip_pin_swap,
# which also keeps the repair from rebuilding cones of logic. The narrowed
# revision keeps the base's logic, so only sizes and buffers may change.

set source [open $::env(FLOW_DIR)/scripts/repair_placed.tcl]
set hook [read $source]
close $source
if {![regsub -all -line {^(\s*repair_timing)(\s)} $hook {\1 -skip_pin_swap\2} hook]} {
    error "post_detail_place: no repair_timing in repair_placed.tcl"
}
eval $hook
