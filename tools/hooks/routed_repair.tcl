#------------------------------------------------------------------------------
# routed_repair.tcl
# Setup and hold repair on extracted wires after detailed routing
#------------------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
