# -----------------------------------------------------------------------------
# config.mk: layout settings of the partition tfo_part
# -----------------------------------------------------------------------------
# Read by the stock flow. flow/layout.mk passes LAYOUT_DIR (this level's build
# folder), LAYOUT_NETLIST, LAYOUT_SDC and FLOW_DIR.

export FLOW_DIR LAYOUT_DIR

export PLATFORM            = asap7
export DESIGN_NAME         = tfo_part
export DESIGN_NICKNAME     = tfo_part

# ---- netlist and constraints ----
export SYNTH_NETLIST_FILES = $(LAYOUT_NETLIST)
export SDC_FILE            = $(LAYOUT_SDC)

# ---- libraries and corners ----
# Flavours as in synthesis, LVT first (flops and clock buffers). The stock
# flow repairs one corner unless it is given both.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS     = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list after the design's settings, so it is held
# with override. DFFHQx4 has no scan twin, and the xp cells crowd pin access.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4* *DFFLQx4*

# ---- floorplan ----
FLOORPLAN_OUT              = $(LAYOUT_DIR)/floorplan
include $(FLOORPLAN_OUT)/floorplan.mk
export IO_CONSTRAINTS      = $(FLOORPLAN_OUT)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export SCAN_SETTINGS       = $(FLOORPLAN_OUT)/scan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/tfo_part/post_floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn/tfo_part.tcl
export TIE_SEPARATION      = 10

# ---- routing layers ----
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# ---- placement ----
# About 42 % of the free area is taken at first, so a density near the
# planned routed utilization keeps the logic together without crowding.
export PLACE_DENSITY                 = 0.56
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/tfo_part/post_global_place_skip_io.tcl
export SCAN_REPORT                   = $(LAYOUT_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/tfo_part/post_detail_place.tcl
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# ---- clock tree ----
# Skew is bounded so that the port registers stay near the mean arrival, and
# the clock pins' slew is held under the typical corner's 60 ps at the slow
# corner already. The repair waits for post_cts.tcl, where the port budgets
# can refer to the built tree. LAYOUT_SDC names the constraints there.
# The tree is LVT up to BUFx16f: a tree of SLVT buffers up to BUFx24 had
# 20 ps less insertion but drew 0.67% of VSS drop at its leaves, over the
# partition's 0.5% share (runs/clock_trials_01.rst, section 5).
export LAYOUT_SDC
export PRE_CTS_TCL                   = $(FLOW_DIR)/tfo_part/pre_cts.tcl
export CTS_ARGS                      = -sink_clustering_enable -repair_clock_nets -max_skew 20 -max_slew 60 \
                                       -root_buf BUFx16f_ASAP7_75t_L -buf_list "BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L"
export SKIP_CTS_REPAIR_TIMING        = 1
export POST_CTS_TCL                  = $(FLOW_DIR)/tfo_part/post_cts.tcl

# ---- timing repair ----
# Hold inside the partition reads a few ps worse in the top's flat timing
# than alone, and sign-off up to 3 ps below the flow, so 8 ps of hold slack
# are kept here for an aim of 5 ps.
export SETUP_SLACK_MARGIN            = 0
export HOLD_SLACK_MARGIN             = 8

# Repairs aim 10 % inside the slew and capacitance limits, because detailed
# routing lengthens some nets past what global routing estimated.
export SLEW_MARGIN                   = 10
export CAP_MARGIN                    = 10

# The stock flow drops its own margins before detailed routing, so the
# repair there reads them under these names.
export ROUTED_SETUP_MARGIN           = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN            = $(HOLD_SLACK_MARGIN)

# ---- routing ----
export MIN_CLK_ROUTING_LAYER         = M4
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/tfo_part/post_global_route.tcl
export POST_DETAIL_ROUTE_TCL         = $(FLOW_DIR)/tfo_part/post_detail_route.tcl

# ---- fill ----
# Fill goes in after detailed routing, and the decap cells' M1 shapes would
# break spacing to wires that are already there. Plain fillers only.
override export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
