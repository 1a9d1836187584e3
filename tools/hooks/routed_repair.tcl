#------------------------------------------------------------------------------
# routed_repair.tcl
# Setup and hold repair on extracted wires after detailed routing
#------------------------------------------------------------------------------

# With KEEP_LOGIC = 1 (the narrowed top) the setup repair keeps every cone
# of logic in its form, so that only sizes and buffers change.

set_dont_use $::env(DONT_USE_CELLS)
set routed_repair [list repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]]
if {[info exists ::env(KEEP_LOGIC)] && $::env(KEEP_LOGIC)} {
    lappend routed_repair -repair_args [list -skip_pin_swap]
}
{*}$routed_repair
