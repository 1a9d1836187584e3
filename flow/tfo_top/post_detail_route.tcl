# -----------------------------------------------------------------------------
# post_detail_route.tcl: top hook after detailed routing
# -----------------------------------------------------------------------------

# ---- repair on extracted wires ----
# The narrowed top read 6.5 ps less hold once routed and extracted than its
# flow had at global routing, below the aim of 5 ps. The routed design is
# repaired on extracted parasitics and routed again before fill.
source $::env(LAYOUT_ROUTED_REPAIR)
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
