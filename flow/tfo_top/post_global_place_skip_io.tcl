# -----------------------------------------------------------------------------
# post_global_place_skip_io.tcl: top hook after the first placement
# -----------------------------------------------------------------------------

# ---- scan chains and enable tree ----
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/scan_enable_tree.tcl
