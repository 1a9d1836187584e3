# -----------------------------------------------------------------------------
# config.mk: layout settings of the narrowed top
# -----------------------------------------------------------------------------
# The narrowed revision keeps the base top's settings and hooks, except for
# those below. The flow starts at placement from the database that
# narrow.tcl writes, with the scan chains already stitched, and narrow.tcl
# also writes the outline settings into LAYOUT_DIR/floorplan.

include $(FLOW_DIR)/tfo_top/config.mk

# ---- placement ----
# The base stitches its chains after the first placement. Here they come
# stitched from the base, in its order, with the scan enable tree.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export SCAN_REPORT                   =
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/tfo_top_narrow/post_detail_place.tcl

# ---- repair ----
# The logic is frozen at the base's: repairs may size and buffer, but swap
# no pins and rebuild no cones of logic.
export SKIP_PIN_SWAP                 = 1

# ---- clock tree ----
export POST_CTS_TCL                  = $(FLOW_DIR)/tfo_top_narrow/post_cts.tcl
