# -----------------------------------------------------------------------------
# narrow.mk: layout of the narrowed top revision
# -----------------------------------------------------------------------------
# needs: flow/layout.mk (stock_flow, layout_def, TOP_LAYOUT, TOP_RESULTS,
#        TOP_PART_VIEWS, TOP_PART_GDS, TOP_PART_TIMING, LAYOUT_SLOW_LIBS),
#        run_layout, TOP_NETLIST
# gives: NARROW_LAYOUT, NARROW_FINAL_DEF, NARROW_GDS and the targets
#        layout-top-narrow, narrow-bumps, ir-top-narrow, narrow-picture

# ---- folders ----
# The narrowed revision starts from the routed base top in NARROW_BASE, which
# is the base layout of this build unless it is pointed at another one.
NARROW_LAYOUT       ?= $(LAYOUT_BUILD)/tfo_top_narrow
NARROW_BASE         ?= $(TOP_LAYOUT)
NARROW_BASE_RESULTS  = $(NARROW_BASE)/results/asap7/tfo_top/base
NARROW_PART_TIMING  ?= $(if $(filter $(TOP_LAYOUT),$(NARROW_BASE)),$(TOP_PART_TIMING),$(NARROW_BASE)/part_timing)
NARROW_RESULTS       = $(NARROW_LAYOUT)/results/asap7/tfo_top/base
NARROW_LOGS          = $(NARROW_LAYOUT)/logs/asap7/tfo_top/base
NARROW_STAMPS        = $(NARROW_LAYOUT)/stamps
NARROW_FLOORPLAN_DEF = $(NARROW_LAYOUT)/tfo_top_narrow_floorplan.def
NARROW_FINAL_DEF     = $(NARROW_LAYOUT)/tfo_top_narrow_final.def
NARROW_GDS           = $(NARROW_LAYOUT)/tfo_top_narrow.gds
NARROW_ROUTED_DEF    = $(NARROW_LAYOUT)/tfo_top_narrow_route.def
NARROW_SRAM_LIBS     = $(foreach macro,fakeram7_128x64 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The stock flow starts at placement: the floorplan database is this
# revision's own, so make is told never to rebuild it from synthesis (-o).
NARROW_SETTINGS      = PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) PART_TIMING=$(abspath $(NARROW_PART_TIMING)) \
                       $(if $(TOP_PART_GDS),PART_GDS=$(abspath $(TOP_PART_GDS))) \
                       -o $(abspath $(NARROW_RESULTS))/2_floorplan.odb -o $(abspath $(NARROW_RESULTS))/2_floorplan.sdc

# $(call narrow_stage,STAGE,FIRST_DATABASE)
define narrow_stage
rm -f $(NARROW_RESULTS)/$(2); \
$(call stock_flow,tfo_top_narrow,$(NARROW_LAYOUT),$(TOP_NETLIST),$(TOP_FUNC_SDC),$(NARROW_SETTINGS)) \
    $(1) > $(NARROW_LAYOUT)/$(1).log 2>&1 || { tail -n 30 $(NARROW_LAYOUT)/$(1).log; exit 1; }
endef

# =============================================================================
# Floorplan
# =============================================================================

# ---- narrowed floorplan ----
# The base's routed database loses its fill, taps, clock tree, repair
# buffers and wiring; the die, core, rows, east pins, east column fence and
# grid are made for the narrowed outline. The constraints are the base's.
# Each stage follows the content stamp of its own inputs, as synthesis does,
# so that a base rebuilt unchanged or a touched script redoes nothing.
$(NARROW_STAMPS)/floorplan: FORCE | $(NARROW_BASE)/finish.done
	$(call stamp,$(NARROW_BASE_RESULTS)/6_final.odb $(NARROW_BASE_RESULTS)/2_floorplan.sdc \
	    $(NARROW_BASE)/floorplan/floorplan.json $(NARROW_BASE)/floorplan/floorplan.mk \
	    flow/tfo_top_narrow/narrow.tcl flow/pdn/tfo_top.tcl,$(PNR_TOOL_VERSION) $(LAYOUT_THREADS))

$(NARROW_LAYOUT)/floorplan.done: $(NARROW_STAMPS)/floorplan
	@mkdir -p $(NARROW_RESULTS) $(NARROW_LOGS)
	@echo "layout: tfo_top_narrow outline, rows, pins and power grid from the base"
	@edge=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["narrowed_edge_um"])' \
	    $(NARROW_BASE)/floorplan/floorplan.json) || exit 1; \
	env NARROW_BASE_ODB=$(NARROW_BASE_RESULTS)/6_final.odb NARROW_EDGE_UM=$$edge \
	    NARROW_LIBS="$(LAYOUT_SLOW_LIBS) $(NARROW_SRAM_LIBS)" \
	    NARROW_BASE_FLOORPLAN_MK=$(NARROW_BASE)/floorplan/floorplan.mk \
	    NARROW_FLOORPLAN_MK=$(NARROW_LAYOUT)/floorplan/floorplan.mk \
	    NARROW_ODB=$(NARROW_RESULTS)/2_floorplan.odb PDN_TCL=flow/pdn/tfo_top.tcl \
	    MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl PLACE_SITE=asap7sc7p5t \
	    $(LAYOUT_PIN) $(call run_layout,flow/tfo_top_narrow/narrow.tcl,$(NARROW_LOGS)/2_narrow.log) \
	    || { tail -n 30 $(NARROW_LOGS)/2_narrow.log; exit 1; }
	@grep -h '^narrow:' $(NARROW_LOGS)/2_narrow.log
	@cp $(NARROW_BASE_RESULTS)/2_floorplan.sdc $(NARROW_RESULTS)/2_floorplan.sdc
	@touch $@

$(NARROW_FLOORPLAN_DEF): $(NARROW_LAYOUT)/floorplan.done flow/scripts/write_def.tcl
	@$(call layout_def,$(NARROW_RESULTS)/2_floorplan.odb,$@)

# =============================================================================
# Placement, clock tree, routing and GDS
# =============================================================================

# Each stage starts again from its first database whenever it runs, since
# the floorplan database is hidden from the stock flow's own dates.
NARROW_PART_LIBS = $(NARROW_PART_TIMING)/tfo_part_slow.lib $(NARROW_PART_TIMING)/tfo_part_fast.lib

$(NARROW_STAMPS)/place: FORCE | $(NARROW_PART_LIBS)
	$(call stamp,flow/tfo_top_narrow/config.mk flow/tfo_top/config.mk flow/tfo_top/post_detail_place.tcl \
	    flow/scripts/repair_placed.tcl $(NARROW_PART_LIBS) $(TOP_PART_VIEWS)/tfo_part.lef,$(TOP_PART_VIEWS))

$(NARROW_STAMPS)/cts: FORCE | $(TOP_PART_VIEWS)/tfo_part_slow_clock.txt $(TOP_PART_VIEWS)/tfo_part_fast_clock.txt
	$(call stamp,flow/tfo_top/pre_cts.tcl flow/tfo_top/post_cts.tcl flow/tfo_top/clock_trunk.tcl flow/tfo_top/clock_balance.tcl \
	    $(TOP_PART_VIEWS)/tfo_part_slow_clock.txt $(TOP_PART_VIEWS)/tfo_part_fast_clock.txt \
	    flow/tfo_top/post_detail_route.tcl $(LAYOUT_TOOL_SETTINGS) $(LAYOUT_TRUNK_ROUTING) $(LAYOUT_ROUTED_REPAIR),)

$(NARROW_STAMPS)/finish: FORCE | $(TOP_PART_GDS)
	$(call stamp,flow/tfo_top/pre_final_report.tcl $(TOP_PART_GDS),)

$(NARROW_LAYOUT)/place.done: $(NARROW_LAYOUT)/floorplan.done $(NARROW_STAMPS)/place
	@echo "layout: tfo_top_narrow global and detailed placement"
	@$(call narrow_stage,place,3_1_place_gp_skip_io.odb)
	@touch $@

$(NARROW_LAYOUT)/cts.done: $(NARROW_LAYOUT)/place.done $(NARROW_STAMPS)/cts
	@echo "layout: tfo_top_narrow clock tree and repair"
	@$(call narrow_stage,cts,4_1_cts.odb)
	@touch $@

$(NARROW_LAYOUT)/route.done: $(NARROW_LAYOUT)/cts.done
	@echo "layout: tfo_top_narrow global and detailed routing, fill"
	@$(call narrow_stage,route,5_1_grt.odb)
	@touch $@

$(NARROW_LAYOUT)/finish.done: $(NARROW_LAYOUT)/route.done $(NARROW_STAMPS)/finish
	@echo "layout: tfo_top_narrow final report and GDS"
	@$(call narrow_stage,finish,6_1_fill.odb)
	@grep -h 'ERROR' $(NARROW_LOGS)/6_1_merge.log && exit 1 || true
	@touch $@

# ---- final files ----
$(NARROW_FINAL_DEF): $(NARROW_LAYOUT)/finish.done flow/scripts/write_def.tcl
	@$(call layout_def,$(NARROW_RESULTS)/6_final.odb,$@)

$(NARROW_GDS): $(NARROW_LAYOUT)/finish.done
	@cp $(NARROW_RESULTS)/6_final.gds $@

$(NARROW_LAYOUT)/tfo_top_narrow.%: $(NARROW_LAYOUT)/finish.done
	@cp $(NARROW_RESULTS)/6_final.$* $@

# ---- scan order ----
# Both databases' chains are traced flop by flop. The narrowed chain file
# must equal the base's, and so must every chain's order.
# $(call scan_trace,DATABASE,CHAIN_FILE,ORDER_FILE)
define scan_trace
env LAYOUT_ODB=$(1) SCAN_CHAINS=$(NARROW_BASE)/scan_chains.txt SCAN_REPORT=$(2) SCAN_ORDER=$(3) \
    $(LAYOUT_PIN) $(call run_layout,flow/tfo_top_narrow/scan_order.tcl,$(3).log) || { tail -n 5 $(3).log; exit 1; }
endef

$(NARROW_LAYOUT)/scan_chains.txt: $(NARROW_LAYOUT)/finish.done $(NARROW_BASE)/scan_chains.txt \
                                  flow/tfo_top_narrow/scan_order.tcl
	@$(call scan_trace,$(NARROW_BASE_RESULTS)/6_final.odb,$(NARROW_LAYOUT)/base_chains.txt,$(NARROW_LAYOUT)/base_scan_order.txt)
	@$(call scan_trace,$(NARROW_RESULTS)/6_final.odb,$@.new,$(NARROW_LAYOUT)/scan_order.txt)
	@cmp -s $(NARROW_LAYOUT)/base_chains.txt $(NARROW_BASE)/scan_chains.txt \
	    || { echo "scan order: the base's chains trace differently from its own chain file"; exit 1; }
	@cmp -s $@.new $(NARROW_BASE)/scan_chains.txt \
	    || { echo "scan order: the narrowed chain file differs from the base's"; diff $@.new $(NARROW_BASE)/scan_chains.txt; exit 1; }
	@cmp -s $(NARROW_LAYOUT)/scan_order.txt $(NARROW_LAYOUT)/base_scan_order.txt \
	    || { echo "scan order: the narrowed chains leave the base's order"; exit 1; }
	@mv $@.new $@
	@echo "scan order: $$(wc -l < $(NARROW_LAYOUT)/scan_order.txt) flops on the base's chains in the base's order"

# ---- floorplan description ----
# The floorplan check reads the base's description with the narrowed die,
# core and east column and without the strip's keep-out.
$(NARROW_LAYOUT)/floorplan/floorplan.json: $(NARROW_BASE)/floorplan/floorplan.json flow/tfo_top_narrow/narrow_plan.py \
                                           | $(NARROW_LAYOUT)/floorplan.done
	@python3 flow/tfo_top_narrow/narrow_plan.py $< $@

# ---- picture ----
$(NARROW_LAYOUT)/tfo_top_narrow_routed.png: $(NARROW_FINAL_DEF) flow/scripts/save_picture.tcl
	@$(call layout_picture,$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PART_VIEWS)/tfo_part.lef,$<,$(NARROW_LAYOUT))

.PHONY: layout-top-narrow narrow-picture
narrow-picture: $(NARROW_LAYOUT)/tfo_top_narrow_routed.png
layout-top-narrow: $(NARROW_FINAL_DEF) $(NARROW_GDS) $(NARROW_LAYOUT)/tfo_top_narrow.v \
                   $(NARROW_LAYOUT)/tfo_top_narrow.spef $(NARROW_LAYOUT)/tfo_top_narrow.sdc \
                   $(NARROW_LAYOUT)/tfo_top_narrow.odb $(NARROW_LAYOUT)/scan_chains.txt \
                   $(NARROW_LAYOUT)/floorplan/floorplan.json

# =============================================================================
# Bumps and drop
# =============================================================================

# ---- bumps ----
# The bumps stay where the base's lattice put them, centred on the base die,
# and only the pads that the narrowed die holds whole are kept. The straps
# under them are read from the first routed database.
.PHONY: narrow-bumps
narrow-bumps: $(NARROW_ROUTED_DEF) flow/tfo_top/bump_sources.py
	@die=$$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["die"][2:])' \
	    $(NARROW_BASE)/floorplan/floorplan.json) || exit 1; \
	python3 flow/tfo_top/bump_sources.py $(NARROW_ROUTED_DEF) --lattice-die $$die \
	    --out signoff/tfo_top_narrow.bumps.toml
	@echo "narrow-bumps: signoff/tfo_top_narrow.bumps.toml"

# ---- drop ----
# The drop analysis needs the workload's power, which needs parasitics
# extracted from routed wires, so it runs on the first routed database. The
# sign-off configuration reads its layout from the build folder, so the run
# gets a folder of links that puts this database there.
NARROW_IR_BUILD      = $(NARROW_LAYOUT)/ir_build
NARROW_IR_PART      ?= $(PART_BUILD)
NARROW_IR_REPORT    ?= $(PART_REPORT)

$(NARROW_ROUTED_DEF): $(NARROW_LAYOUT)/route.done flow/scripts/write_def.tcl
	@$(call layout_def,$(NARROW_RESULTS)/5_route.odb,$@)

.PHONY: ir-top-narrow
ir-top-narrow: $(NARROW_ROUTED_DEF) narrow-bumps
	@rm -rf $(NARROW_IR_BUILD)
	@mkdir -p $(NARROW_IR_BUILD)/tfo_top/synth $(NARROW_IR_BUILD)/flow_layout/tfo_top_narrow
	@ln -s $(abspath $(TOP_NETLIST)) $(NARROW_IR_BUILD)/tfo_top/synth/tfo_top.v
	@ln -s $(abspath $(NARROW_ROUTED_DEF)) $(NARROW_IR_BUILD)/flow_layout/tfo_top_narrow/tfo_top_narrow_final.def
	$(LAYOUT_PIN) signoff run -j $(THREADS) -D build=$(NARROW_IR_BUILD) -D part=$(NARROW_IR_PART) \
	    -D part_report=$(NARROW_IR_REPORT) signoff/tfo_top_narrow.toml --only grid,ir \
	    --out $(BUILD)/signoff/tfo_top_narrow.ir
