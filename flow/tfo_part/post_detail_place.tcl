# -----------------------------------------------------------------------------
# post_detail_place.tcl: partition hook after detailed placement
# -----------------------------------------------------------------------------

# ---- setup repair ----
source $::env(FLOW_DIR)/scripts/repair_placed.tcl
