# -----------------------------------------------------------------------------
# config.mk: layout settings of the top tfo_top
# -----------------------------------------------------------------------------
# Read by the stock flow. flow/layout.mk passes LAYOUT_DIR (this level's build
# folder), LAYOUT_NETLIST, LAYOUT_SDC, FLOW_DIR, PART_VIEWS (the partition's
# abstract), PART_TIMING (its timing models as the tree is balanced against
# them), PART_SCAN_CHAINS (its chain file) and, once the partition is
# routed, PART_GDS.

export FLOW_DIR LAYOUT_DIR PART_VIEWS PART_TIMING

export PLATFORM            = asap7
export DESIGN_NAME         = tfo_top
export DESIGN_NICKNAME     = tfo_top

# ---- netlist and constraints ----
export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE            = $(LAYOUT_SDC)
export TOP_SDC_FILE        = $(LAYOUT_SDC)

# ---- libraries and corners ----
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
TOP_SRAMS                  = fakeram7_128x64 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS     = $(foreach macro,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef) \
                             $(PART_VIEWS)/tfo_part.lef
export ADDITIONAL_LIBS     = $(foreach macro,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_TIMING)/tfo_part_slow.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_TIMING)/tfo_part_fast.lib

# The platform sets this list after the design's settings, so it is held
# with override. DFFHQx4 has no scan twin, and the xp cells crowd pin access.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4* *DFFLQx4*

# ---- partition layout ----
# A placed partition has no GDS, and the top then streams it as an empty
# cell. A routed one is merged into the top's GDS.
ifeq ($(strip $(PART_GDS)),)
export GDS_ALLOW_EMPTY     = fakeram.*|tfo_part
else
export ADDITIONAL_GDS      = $(PART_GDS)
export GDS_ALLOW_EMPTY     = fakeram.*
endif

# ---- floorplan ----
FLOORPLAN_OUT              = $(LAYOUT_DIR)/floorplan
include $(FLOORPLAN_OUT)/floorplan.mk
export IO_CONSTRAINTS      = $(FLOORPLAN_OUT)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export SCAN_SETTINGS       = $(FLOORPLAN_OUT)/scan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/tfo_top/post_floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn/tfo_top.tcl
export TIE_SEPARATION      = 10

# ---- routing layers ----
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ---- placement ----
export PLACE_DENSITY                 = 0.56
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/tfo_top/post_global_place_skip_io.tcl
export SCAN_REPORT                   = $(LAYOUT_DIR)/scan_chains.txt
# Each partition chain gains a segment of top flops behind the partition,
# sized from the partition's chain file, which layout.mk passes as
# PART_SCAN_CHAINS.
export SCAN_SEGMENTS_TCL             = $(FLOW_DIR)/tfo_top/scan_segments.tcl
export PART_SCAN_CHAINS
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/tfo_top/post_detail_place.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# ---- clock tree ----
# clock_trunk.tcl, sourced before the tree, builds core_clk's trunk to the
# partition gates and the leaf roots, and the tree builder builds only below
# the leaf roots and on tim_clk. The clock pins' slew limit of the sign-off,
# 60 ps at the typical corner, binds the leaves. The repair waits for
# post_cts.tcl, where the leaves are balanced to the partitions and the port
# budgets can refer to the built tree.
export PRE_CTS_TCL                   = $(FLOW_DIR)/tfo_top/pre_cts.tcl
export CTS_ARGS                      = -sink_clustering_enable -repair_clock_nets -max_skew 15 -may_skew 0 -useful_skew 0 -max_sink_slew 55 \
                                       -root_buf BUFx24_ASAP7_75t_SL -buf_list "BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(FLOW_DIR)/tfo_top/post_cts.tcl
export SCAN_LEAF_ORDER               = 1
export SETUP_SLACK_MARGIN            = 0
# The hold margin covers the aim of 5 ps, the gap from the flow's last
# timing to the sign-off's (3 ps at most) and that from the partition's
# model to flat timing (about 1 ps). Each ps more cost about 70 hold
# buffers at global routing. The 8 ps uncertainty is kept on top of it by
# the constraints.
export HOLD_SLACK_MARGIN             = 9

# ---- routing and finish ----
# The stock flow drops its own margins before detailed routing, so the
# repair there reads them under these names. That repair times extracted
# wires, which leaves only the gap from the partition's model to flat
# timing on top of the aim of 5 ps; at 9 ps it added 442 hold buffers.
export MIN_CLK_ROUTING_LAYER         = M4
export ROUTED_SETUP_MARGIN           = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN            = 6
export POST_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/tfo_top/post_detail_route.tcl
export PRE_FINAL_REPORT_TCL          = $(FLOW_DIR)/tfo_top/pre_final_report.tcl
export SKIP_REPORT_METRICS           = 1
