# -----------------------------------------------------------------------------
# post_detail_route.tcl: partition hook after detailed routing
# -----------------------------------------------------------------------------

# ---- repair on extracted wires ----
# Hold into the SRAMs in the east channel read 17 ps short once extracted,
# against 8 ps to spare at global routing, since those nets run round the
# macros. The routed design is repaired on extracted parasitics and routed
# again before fill.
source $::env(LAYOUT_ROUTED_REPAIR)
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
