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

# ---- repair ----
# The logic is frozen at the base's: repairs may size and buffer, but swap
# no pins and rebuild no cones of logic. The stock flow's own SKIP_PIN_SWAP
# reaches only its repairs after the tree and at global routing; the base's
# repair after placement and the repair on extracted wires read KEEP_LOGIC.
export SKIP_PIN_SWAP                 = 1
export KEEP_LOGIC                    = 1

# With the logic kept, a net of the scan enable tree, driven by a BUFx2 over
# about 135 um, read 328.9 ps of slew at SS against the sign-off's 320 ps
# (runs/release_02.rst). The design repairs overfix slew and capacitance by
# 10 %, as the partition's do.
export SLEW_MARGIN                   = 10
export CAP_MARGIN                    = 10

# ---- clock tree ----
# The base's hooks build the trunk and leaves again for the narrowed
# outline. The chains keep the base's order, so that both revisions shift
# their flops alike and take the same test patterns; hold on the chains is
# repaired by the hook's own repair.
export SCAN_LEAF_ORDER               = 0
