# -----------------------------------------------------------------------------
# post_floorplan.tcl: top hook after the floorplan
# -----------------------------------------------------------------------------

# ---- scan flops ----
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# ---- repair settings ----
source $::env(LAYOUT_TOOL_SETTINGS)
