# -----------------------------------------------------------------------------
# layout.mk: floorplan, scan, power grid and placement of both levels
# -----------------------------------------------------------------------------
# needs: PNR_TOOL, run_layout, THREADS, BUILD, PART_NETLIST, TOP_NETLIST,
#        PART_FUNC_SDC, TOP_FUNC_SDC
# gives: PART_FLOORPLAN_DEF, PART_PLACED_DEF, TOP_FLOORPLAN_DEF, TOP_PLACED_DEF,
#        PART_LAYOUT_LOGS, CHECK_FLOORPLAN_PART_ARGS, PART_VIEWS, PART_ROUTED_DEF,
#        PART_GDS, TOP_FINAL_DEF and the targets layout-part, layout-part-full,
#        layout-top, layout-top-full, layout-timing, layout-pictures,
#        check-floorplan

# ---- folders ----
LAYOUT_BUILD       ?= $(BUILD)/flow_layout
LAYOUT_THREADS     ?= $(THREADS)
LAYOUT_CPUS        ?=
LAYOUT_RTL         ?= rtl
FLOW_HOME          ?= /opt/orfs/flow
PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_PIN         =  $(if $(LAYOUT_CPUS),taskset -c $(LAYOUT_CPUS),)

# The partition may be built in a folder of its own (PART_BUILD), where a top
# run in another folder finds it.
PART_BUILD         ?= $(LAYOUT_BUILD)
PART_LAYOUT        =  $(PART_BUILD)/tfo_part
TOP_LAYOUT         =  $(LAYOUT_BUILD)/tfo_top
PART_RESULTS       =  $(PART_LAYOUT)/results/asap7/tfo_part/base
TOP_RESULTS        =  $(TOP_LAYOUT)/results/asap7/tfo_top/base
PART_VIEWS         =  $(PART_BUILD)/views
PART_FLOORPLAN_DEF =  $(PART_LAYOUT)/tfo_part_floorplan.def
PART_PLACED_DEF    =  $(PART_LAYOUT)/tfo_part_placed.def
TOP_FLOORPLAN_DEF  =  $(TOP_LAYOUT)/tfo_top_floorplan.def
TOP_PLACED_DEF     =  $(TOP_LAYOUT)/tfo_top_placed.def
PART_LAYOUT_LOGS   =  $(addprefix $(PART_LAYOUT)/logs/asap7/tfo_part/base/,2_1_floorplan.log \
                      2_2_floorplan_macro.log 2_3_floorplan_tapcell.log 2_4_floorplan_pdn.log \
                      3_1_place_gp_skip_io.log 3_3_place_gp.log 3_4_place_resized.log 3_5_place_dp.log)

# ---- kit views ----
LAYOUT_TECH_LEF    =  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
LAYOUT_CELL_LEFS   =  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
PART_MACRO_LEFS    =  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_MACRO_LEFS     =  $(foreach macro,fakeram7_128x64 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_SLOW_LIBS   =  $(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                      OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib, \
                      $(foreach flavour,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavour),$(group))))
LAYOUT_FAST_LIBS   =  $(subst _SS_,_FF_,$(LAYOUT_SLOW_LIBS))
FLOORPLAN_PY       =  flow/floorplan/floorplan.py flow/floorplan/lef.py flow/floorplan/netlist.py

# ---- stock flow ----
# Each level runs the stock flow with its own settings. The netlist and its
# constraints are copied in by these rules, and make is told to leave the
# stock synthesis's first result alone (-o), so that it redoes only the
# stages after what changed. Marking the copied netlist itself so would also
# keep the stages behind it from following a new netlist. The stock flow
# writes some files beside its targets without a rule for them, so it runs
# one job at a time even under make -j.
define stock_flow
$(LAYOUT_PIN) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(2)) \
    FLOW_DIR=$(abspath flow) LAYOUT_DIR=$(abspath $(2)) \
    LAYOUT_NETLIST=$(abspath $(3)) LAYOUT_SDC=$(abspath $(4)) $(5) \
    OPENROAD_EXE=$(shell command -v $(PNR_TOOL)) NUM_CORES=$(LAYOUT_THREADS) \
    -o $(abspath $(2))/results/asap7/$(1)/base/1_1_yosys_canonicalize.rtlil
endef

# ---- restart point ----
# The stock flow follows its netlist, pins, macro placement and grid script,
# but not the outline, hooks or settings. When one of those changed, the
# stage's first database goes, so that the flow redoes the stage from there.
# $(call restart_at,FIRST_DATABASE,TRACKED_PREREQUISITE)
define restart_at
if [ -n "$(filter-out $(2),$?)" ]; then rm -f $(1); fi
endef

# ---- DEF of a saved stage ----
# The open tools and the checks read layouts as DEF.
define layout_def
env LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(LAYOUT_PIN) $(call run_layout,flow/scripts/write_def.tcl,$(2).log) \
    || { tail -n 20 $(2).log; exit 1; }
endef

# =============================================================================
# Partition
# =============================================================================

# ---- floorplan ----
# The script rewrites only the files whose content changes, so the stages
# behind it follow the outline, not the script's date.
$(PART_LAYOUT)/floorplan/floorplan.mk: $(PART_NETLIST) $(TOP_NETLIST) $(FLOORPLAN_PY)
	@mkdir -p $(@D)
	@echo "floorplan: tfo_part"
	@python3 flow/floorplan/floorplan.py partition --netlist $(PART_NETLIST) --top tfo_part \
	    --top-netlist $(TOP_NETLIST) --rtl $(LAYOUT_RTL) --out $(@D) \
	    --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(PART_MACRO_LEFS) $(TOP_MACRO_LEFS) \
	    > $(@D)/derivation.txt || { cat $(@D)/derivation.txt; exit 1; }
	@cat $(@D)/derivation.txt

$(PART_RESULTS)/1_2_yosys.v: $(PART_NETLIST) $(PART_FUNC_SDC)
	@mkdir -p $(@D)
	@cp $(PART_NETLIST) $@
	@cp $(PART_FUNC_SDC) $(@D)/1_2_yosys.sdc

$(PART_LAYOUT)/floorplan/%.tcl: $(PART_LAYOUT)/floorplan/floorplan.mk ;

$(PART_LAYOUT)/floorplan.done: $(PART_RESULTS)/1_2_yosys.v $(PART_LAYOUT)/floorplan/floorplan.mk \
                               $(addprefix $(PART_LAYOUT)/floorplan/,pins.tcl macros.tcl scan.tcl) \
                               flow/tfo_part/config.mk flow/tfo_part/post_floorplan.tcl \
                               flow/pdn/tfo_part.tcl flow/scripts/scan_swap.tcl $(LAYOUT_TOOL_SETTINGS)
	@echo "layout: tfo_part floorplan, scan flops and power grid"
	@$(call restart_at,$(PART_RESULTS)/2_1_floorplan.odb,$(PART_RESULTS)/1_2_yosys.v)
	@$(call stock_flow,tfo_part,$(PART_LAYOUT),$(PART_NETLIST),$(PART_FUNC_SDC)) floorplan \
	    > $(PART_LAYOUT)/floorplan.log 2>&1 || { tail -n 30 $(PART_LAYOUT)/floorplan.log; exit 1; }
	@touch $@

# ---- placement ----
$(PART_LAYOUT)/place.done: $(PART_LAYOUT)/floorplan.done flow/tfo_part/post_global_place_skip_io.tcl \
                           flow/tfo_part/post_detail_place.tcl flow/scripts/repair_placed.tcl \
                           flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl
	@echo "layout: tfo_part scan chains, global and detailed placement"
	@$(call restart_at,$(PART_RESULTS)/3_1_place_gp_skip_io.odb,$(PART_LAYOUT)/floorplan.done \
	    flow/tfo_part/post_detail_place.tcl flow/scripts/repair_placed.tcl)
	@$(call restart_at,$(PART_RESULTS)/3_5_place_dp.odb,$(PART_LAYOUT)/floorplan.done)
	@$(call stock_flow,tfo_part,$(PART_LAYOUT),$(PART_NETLIST),$(PART_FUNC_SDC)) place \
	    > $(PART_LAYOUT)/place.log 2>&1 || { tail -n 30 $(PART_LAYOUT)/place.log; exit 1; }
	@touch $@

$(PART_FLOORPLAN_DEF): $(PART_LAYOUT)/floorplan.done flow/scripts/write_def.tcl
	@$(call layout_def,$(PART_RESULTS)/2_floorplan.odb,$@)

$(PART_PLACED_DEF): $(PART_LAYOUT)/place.done flow/scripts/write_def.tcl
	@$(call layout_def,$(PART_RESULTS)/3_place.odb,$@)

# ---- clock tree ----
# The SRAM clock pins, the constraints read again behind the tree and the
# setup and hold repair are in the hooks.
$(PART_LAYOUT)/cts.done: $(PART_LAYOUT)/place.done flow/tfo_part/pre_cts.tcl flow/tfo_part/post_cts.tcl \
                         flow/scripts/scan_leaf_order.tcl $(LAYOUT_TOOL_SETTINGS)
	@echo "layout: tfo_part clock tree, setup and hold repair"
	@$(call restart_at,$(PART_RESULTS)/4_1_cts.odb,$(PART_LAYOUT)/place.done)
	@$(call stock_flow,tfo_part,$(PART_LAYOUT),$(PART_NETLIST),$(PART_FUNC_SDC)) cts \
	    > $(PART_LAYOUT)/cts.log 2>&1 || { tail -n 30 $(PART_LAYOUT)/cts.log; exit 1; }
	@touch $@

# ---- global routing ----
# Timing is judged here, before detailed routing starts. The router stops on
# overflow.
$(PART_LAYOUT)/grt.done: $(PART_LAYOUT)/cts.done flow/tfo_part/post_global_route.tcl
	@echo "layout: tfo_part global routing and repair"
	@$(call restart_at,$(PART_RESULTS)/5_1_grt.odb,$(PART_LAYOUT)/cts.done)
	@$(call stock_flow,tfo_part,$(PART_LAYOUT),$(PART_NETLIST),$(PART_FUNC_SDC)) grt \
	    > $(PART_LAYOUT)/grt.log 2>&1 || { tail -n 30 $(PART_LAYOUT)/grt.log; exit 1; }
	@touch $@

# ---- detailed routing, antennas and fill ----
$(PART_LAYOUT)/route.done: $(PART_LAYOUT)/grt.done flow/tfo_part/post_detail_route.tcl $(LAYOUT_ROUTED_REPAIR)
	@echo "layout: tfo_part detailed routing, repair, antenna repair and fill"
	@$(call restart_at,$(PART_RESULTS)/5_2_route.odb,$(PART_LAYOUT)/grt.done)
	@$(call stock_flow,tfo_part,$(PART_LAYOUT),$(PART_NETLIST),$(PART_FUNC_SDC)) route \
	    > $(PART_LAYOUT)/route.log 2>&1 || { tail -n 30 $(PART_LAYOUT)/route.log; exit 1; }
	@touch $@

# ---- final report and GDS ----
# The GDS is handed to the top beside the views, at the partition's build
# folder.
PART_ROUTED_DEF    =  $(PART_RESULTS)/6_final.def
PART_GDS           =  $(PART_BUILD)/tfo_part.gds

$(PART_LAYOUT)/finish.done: $(PART_LAYOUT)/route.done
	@echo "layout: tfo_part final report and GDS"
	@$(call stock_flow,tfo_part,$(PART_LAYOUT),$(PART_NETLIST),$(PART_FUNC_SDC)) finish \
	    > $(PART_LAYOUT)/finish.log 2>&1 || { tail -n 30 $(PART_LAYOUT)/finish.log; exit 1; }
	@grep -h 'ERROR' $(PART_LAYOUT)/logs/asap7/tfo_part/base/6_1_merge.log && exit 1 || true
	@touch $@

$(PART_ROUTED_DEF): $(PART_LAYOUT)/finish.done ;

$(PART_GDS): $(PART_LAYOUT)/finish.done
	@cp $(PART_RESULTS)/6_final.gds $@

# ---- views for the top ----
# One session per corner, since with several corners loaded the fast view
# takes the slow clock-to-output. The constraints lose set_driving_cell,
# which the timing model would count into every arc, and the case analysis
# on scan_en, so that the models keep the enable's arcs for the top's shift
# mode. The views come from the routed partition with its extracted
# parasitics, or, with PART_VIEW_STAGE=3_place, from the placement with
# ideal clocks.
PART_VIEW_STAGE    ?= 6_final
PART_VIEW_DONE     =  $(PART_LAYOUT)/$(if $(filter 3_place,$(PART_VIEW_STAGE)),place,finish).done
PART_VIEW_SPEF     =  $(if $(filter 6_final,$(PART_VIEW_STAGE)),$(PART_RESULTS)/6_final.spef)
LAYOUT_TYPICAL_LIBS = $(subst _SS_,_TT_,$(LAYOUT_SLOW_LIBS))

$(PART_VIEWS)/tfo_part.lef: $(PART_VIEW_DONE) flow/scripts/write_views.tcl $(PART_FUNC_SDC)
	@mkdir -p $(@D)
	@echo "views: tfo_part abstract and timing models from $(PART_VIEW_STAGE)"
	@grep -v -e '^ *set_driving_cell' -e '^ *set_case_analysis' $(PART_FUNC_SDC) > $(@D)/tfo_part_views.sdc
	@for corner in slow typical fast; do \
	    case $$corner in \
	        slow) libs="$(LAYOUT_SLOW_LIBS)";; \
	        typical) libs="$(LAYOUT_TYPICAL_LIBS)";; \
	        fast) libs="$(LAYOUT_FAST_LIBS)";; \
	    esac; \
	    env LAYOUT_ODB=$(PART_RESULTS)/$(PART_VIEW_STAGE).odb VIEW_SPEF=$(PART_VIEW_SPEF) \
	        VIEW_SDC=$(@D)/tfo_part_views.sdc VIEW_CORNER=$$corner VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	        VIEW_LIBS="$$libs $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib" \
	        VIEW_TOP_LAYER=M5 VIEW_ABSTRACT=$$([ $$corner = slow ] && echo 1 || echo 0) \
	        $(LAYOUT_PIN) $(call run_layout,flow/scripts/write_views.tcl,$(@D)/views_$$corner.log) \
	        || { tail -n 20 $(@D)/views_$$corner.log; exit 1; }; \
	done

# ---- IR feed points ----
# The top's M6 straps land on the partition's M5 straps every 5.76 um per
# net, VSS 2.88 um after VDD. Each crossing is a feed point of the [power]
# sources of the sign-off configuration.
$(PART_LAYOUT)/power_sources.toml: $(PART_LAYOUT)/finish.done flow/scripts/power_sources.tcl
	@env LAYOUT_ODB=$(PART_RESULTS)/6_final.odb SOURCE_TOML=$@ SOURCE_LAYER=M5 SOURCE_NETS="VDD VSS" \
	    SOURCE_PITCH=5.76 SOURCE_OFFSET=1.44 SOURCE_SHIFT=2.88 \
	    $(LAYOUT_PIN) $(call run_layout,flow/scripts/power_sources.tcl,$@.log) || { tail -n 20 $@.log; exit 1; }
	@grep -h 'power_sources:' $@.log

# The sign-off configuration includes the feed points as a committed file,
# which this target writes again from the routed partition.
.PHONY: part-power-sources
part-power-sources: $(PART_LAYOUT)/power_sources.toml
	@{ echo "# Written by make part-power-sources from the routed partition; do not edit."; \
	    echo "[power]"; cat $<; } > signoff/tfo_part.sources.toml
	@echo "part-power-sources: signoff/tfo_part.sources.toml"

.PHONY: layout-part layout-part-full
layout-part: $(PART_FLOORPLAN_DEF) $(PART_PLACED_DEF)
layout-part-full: $(PART_ROUTED_DEF) $(PART_GDS) $(PART_VIEWS)/tfo_part.lef $(PART_LAYOUT)/power_sources.toml

# =============================================================================
# Top
# =============================================================================

# The top takes the partition's abstract, timing models and GDS from
# TOP_PART_VIEWS and TOP_PART_GDS. By default these are the routed
# partition's views and GDS of this build; with PART_VIEW_STAGE=3_place
# they are the placed partition's views, which have no GDS.
TOP_PART_VIEWS     ?= $(PART_VIEWS)
TOP_PART_GDS       ?= $(if $(filter 6_final,$(PART_VIEW_STAGE)),$(PART_GDS))
TOP_PART_TIMING    =  $(TOP_LAYOUT)/part_timing
TOP_PART_LIBS      =  $(TOP_PART_TIMING)/tfo_part_slow.lib $(TOP_PART_TIMING)/tfo_part_fast.lib
# The partition's chain file sizes the top's scan segments. It follows the
# partition views, which the floorplan stage already waits for.
TOP_PART_CHAINS    =  $(PART_LAYOUT)/scan_chains.txt
TOP_PART_SETTINGS  =  PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) PART_TIMING=$(abspath $(TOP_PART_TIMING)) \
                      PART_SCAN_CHAINS=$(abspath $(TOP_PART_CHAINS)) \
                      $(if $(TOP_PART_GDS),PART_GDS=$(abspath $(TOP_PART_GDS)))
TOP_FINAL_DEF      =  $(TOP_LAYOUT)/tfo_top_final.def
TOP_FINAL_GDS      =  $(TOP_RESULTS)/6_final.gds

# ---- partition timing ----
# The layout reads the partition's own models. The trunk reaches the
# partition gates by script, and the tree builder sees no partition, so the
# hold repair times the partition's inputs against its real clock tree
# paths, as sign-off does.
$(TOP_PART_TIMING)/tfo_part_%.lib: $(TOP_PART_VIEWS)/tfo_part_%.lib
	@mkdir -p $(@D)
	@cp $< $@

# ---- floorplan ----
$(TOP_LAYOUT)/floorplan/floorplan.mk: $(TOP_NETLIST) $(TOP_PART_VIEWS)/tfo_part.lef $(FLOORPLAN_PY)
	@mkdir -p $(@D)
	@echo "floorplan: tfo_top"
	@python3 flow/floorplan/floorplan.py top --netlist $(TOP_NETLIST) --top tfo_top --rtl $(LAYOUT_RTL) --out $(@D) \
	    --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PART_VIEWS)/tfo_part.lef \
	    > $(@D)/derivation.txt || { cat $(@D)/derivation.txt; exit 1; }
	@cat $(@D)/derivation.txt

# The partition instances carry the RTL's LANES override, which the layout's
# netlist reader refuses on a block; the partition is built at that value.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	@sed -E 's/^( *tfo_part) #\([^)]*\)\) /\1 /' $(TOP_NETLIST) > $@
	@cp $(TOP_FUNC_SDC) $(@D)/1_2_yosys.sdc

$(TOP_LAYOUT)/floorplan/%.tcl: $(TOP_LAYOUT)/floorplan/floorplan.mk ;

$(TOP_LAYOUT)/floorplan.done: $(TOP_RESULTS)/1_2_yosys.v $(TOP_LAYOUT)/floorplan/floorplan.mk \
                              $(addprefix $(TOP_LAYOUT)/floorplan/,pins.tcl macros.tcl scan.tcl) \
                              flow/tfo_top/config.mk flow/tfo_top/post_floorplan.tcl \
                              flow/pdn/tfo_top.tcl flow/scripts/scan_swap.tcl $(TOP_PART_VIEWS)/tfo_part.lef \
                              $(LAYOUT_TOOL_SETTINGS) \
                              $(TOP_PART_LIBS)
	@echo "layout: tfo_top floorplan, scan flops and power grid"
	@$(call restart_at,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_RESULTS)/1_2_yosys.v)
	@$(call stock_flow,tfo_top,$(TOP_LAYOUT),$(TOP_NETLIST),$(TOP_FUNC_SDC),$(TOP_PART_SETTINGS)) \
	    floorplan > $(TOP_LAYOUT)/floorplan.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/floorplan.log; exit 1; }
	@touch $@

# ---- placement ----
$(TOP_LAYOUT)/place.done: $(TOP_LAYOUT)/floorplan.done flow/tfo_top/post_global_place_skip_io.tcl \
                          flow/tfo_top/post_detail_place.tcl flow/scripts/repair_placed.tcl \
                          flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl \
                          flow/tfo_top/scan_segments.tcl
	@echo "layout: tfo_top scan chains, global and detailed placement"
	@$(call restart_at,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb,$(TOP_LAYOUT)/floorplan.done \
	    flow/tfo_top/post_detail_place.tcl flow/scripts/repair_placed.tcl)
	@$(call restart_at,$(TOP_RESULTS)/3_5_place_dp.odb,$(TOP_LAYOUT)/floorplan.done)
	@$(call stock_flow,tfo_top,$(TOP_LAYOUT),$(TOP_NETLIST),$(TOP_FUNC_SDC),$(TOP_PART_SETTINGS)) \
	    place > $(TOP_LAYOUT)/place.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/place.log; exit 1; }
	@touch $@

$(TOP_FLOORPLAN_DEF): $(TOP_LAYOUT)/floorplan.done flow/scripts/write_def.tcl
	@$(call layout_def,$(TOP_RESULTS)/2_floorplan.odb,$@)

$(TOP_PLACED_DEF): $(TOP_LAYOUT)/place.done flow/scripts/write_def.tcl
	@$(call layout_def,$(TOP_RESULTS)/3_place.odb,$@)

.PHONY: layout-top
layout-top: $(TOP_FLOORPLAN_DEF) $(TOP_PLACED_DEF)

# ---- clock tree ----
# The SRAM clock pins, the repair behind the tree and the constraints read
# again are in the hooks.
$(TOP_LAYOUT)/cts.done: $(TOP_LAYOUT)/place.done flow/tfo_top/pre_cts.tcl flow/tfo_top/post_cts.tcl $(TOP_PART_LIBS) \
                        flow/tfo_top/clock_trunk.tcl flow/tfo_top/clock_balance.tcl $(TOP_PART_VIEWS)/tfo_part_slow_clock.txt \
                        flow/scripts/scan_leaf_order.tcl $(LAYOUT_TOOL_SETTINGS) $(LAYOUT_TRUNK_ROUTING)
	@echo "layout: tfo_top clock tree and repair"
	@$(call restart_at,$(TOP_RESULTS)/4_1_cts.odb,$(TOP_LAYOUT)/place.done)
	@$(call stock_flow,tfo_top,$(TOP_LAYOUT),$(TOP_NETLIST),$(TOP_FUNC_SDC),$(TOP_PART_SETTINGS)) \
	    cts > $(TOP_LAYOUT)/cts.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/cts.log; exit 1; }
	@touch $@

# ---- routing ----
# Global routing fails on overflow, so detailed routing starts only from a
# clean global route. Antenna repair and fill cells are the stock steps.
$(TOP_LAYOUT)/route.done: $(TOP_LAYOUT)/cts.done flow/tfo_top/post_detail_route.tcl $(LAYOUT_ROUTED_REPAIR)
	@echo "layout: tfo_top global and detailed routing, fill"
	@$(call restart_at,$(TOP_RESULTS)/5_2_route.odb,$(TOP_LAYOUT)/cts.done)
	@$(call stock_flow,tfo_top,$(TOP_LAYOUT),$(TOP_NETLIST),$(TOP_FUNC_SDC),$(TOP_PART_SETTINGS)) \
	    route > $(TOP_LAYOUT)/route.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/route.log; exit 1; }
	@touch $@

# ---- final report and GDS ----
# The GDS holds the partition's own layout where TOP_PART_GDS names one.
$(TOP_LAYOUT)/finish.done: $(TOP_LAYOUT)/route.done flow/tfo_top/pre_final_report.tcl $(TOP_PART_GDS)
	@echo "layout: tfo_top final report and GDS"
	@$(call restart_at,$(TOP_RESULTS)/6_1_fill.odb,$(TOP_LAYOUT)/route.done)
	@$(call stock_flow,tfo_top,$(TOP_LAYOUT),$(TOP_NETLIST),$(TOP_FUNC_SDC),$(TOP_PART_SETTINGS)) \
	    finish > $(TOP_LAYOUT)/finish.log 2>&1 || { tail -n 30 $(TOP_LAYOUT)/finish.log; exit 1; }
	@grep -h 'ERROR' $(TOP_LAYOUT)/logs/asap7/tfo_top/base/6_1_merge.log && exit 1 || true
	@touch $@

$(TOP_FINAL_DEF): $(TOP_LAYOUT)/finish.done flow/scripts/write_def.tcl
	@$(call layout_def,$(TOP_RESULTS)/6_final.odb,$@)

.PHONY: layout-top-full
layout-top-full: $(TOP_FINAL_DEF)

# ---- views of the top ----
# As for the partition, one session per corner, on the routed database and
# its extraction, with each corner's models of the partitions and SRAMs. The
# abstract blocks M1 to M8 and leaves the M9 supply straps open for the
# bumps. The hand-off writes the narrowed top's views the same way.
TOP_VIEWS          =  $(LAYOUT_BUILD)/views
TOP_SRAM_LIBS      =  $(foreach macro,fakeram7_128x64 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# $(call top_views,FOLDER,ODB,SPEF)
define top_views
mkdir -p $(1) && \
grep -v -e '^ *set_driving_cell' -e '^ *set_case_analysis' $(TOP_FUNC_SDC) > $(1)/tfo_top_views.sdc && \
for corner in slow typical fast; do \
    case $$corner in \
        slow) libs="$(LAYOUT_SLOW_LIBS)";; \
        typical) libs="$(LAYOUT_TYPICAL_LIBS)";; \
        fast) libs="$(LAYOUT_FAST_LIBS)";; \
    esac; \
    env LAYOUT_ODB=$(2) VIEW_SPEF=$(3) \
        VIEW_SDC=$(1)/tfo_top_views.sdc VIEW_CORNER=$$corner VIEW_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
        VIEW_LIBS="$$libs $(TOP_SRAM_LIBS) $(abspath $(TOP_PART_VIEWS))/tfo_part_$$corner.lib" \
        VIEW_TOP_LAYER=M9 VIEW_ABSTRACT=$$([ $$corner = slow ] && echo 1 || echo 0) \
        $(LAYOUT_PIN) $(call run_layout,flow/scripts/write_views.tcl,$(1)/views_$$corner.log) \
        || { tail -n 20 $(1)/views_$$corner.log; exit 1; }; \
done
endef

$(TOP_VIEWS)/tfo_top.lef: $(TOP_LAYOUT)/finish.done flow/scripts/write_views.tcl $(TOP_FUNC_SDC)
	@echo "views: tfo_top abstract and timing models from 6_final"
	@$(call top_views,$(@D),$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef)

# =============================================================================
# Placed timing and pictures
# =============================================================================

# ---- timing at the slow corner ----
# $(call placed_timing,RESULTS,MACRO_LIBS)
define placed_timing
env LAYOUT_ODB=$(1)/3_place.odb LAYOUT_SDC=$(1)/3_place.sdc LAYOUT_REPORT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
    LAYOUT_LIBS="$(LAYOUT_SLOW_LIBS) $(2)" \
    $(LAYOUT_PIN) $(call run_layout,flow/scripts/report_placed.tcl,$@.log) || { tail -n 20 $@.log; exit 1; }; \
    grep -E '^(wns|tns|grid|utilization)' $@
endef

$(LAYOUT_BUILD)/tfo_part_placed_timing.txt: $(PART_LAYOUT)/place.done flow/scripts/report_placed.tcl
	@$(call placed_timing,$(PART_RESULTS),$(PART_MACRO_LEFS:$(PLATFORM_DIR)/lef/%.lef=$(PLATFORM_DIR)/lib/NLDM/%.lib))

$(LAYOUT_BUILD)/tfo_top_placed_timing.txt: $(TOP_LAYOUT)/place.done flow/scripts/report_placed.tcl
	@$(call placed_timing,$(TOP_RESULTS),$(TOP_MACRO_LEFS:$(PLATFORM_DIR)/lef/%.lef=$(PLATFORM_DIR)/lib/NLDM/%.lib) \
	    $(TOP_PART_VIEWS)/tfo_part_slow.lib)

# ---- pictures ----
# The router's own tool draws nothing, so the open tool draws each placed DEF
# at twice the size, where single cells still show, and the copy under runs/
# is scaled down to a small palette image.
# $(call layout_picture,LEFS,DEF,FOLDER)
define layout_picture
env PICTURE_LEFS="$(1)" PICTURE_DEF=$(2) PICTURE_PNG=$(3)/placed_full.png PICTURE_WIDTH=1800 \
    QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/scripts/save_picture.tcl \
    > $(3)/picture.log 2>&1 || { tail -n 20 $(3)/picture.log; exit 1; }; \
    convert $(3)/placed_full.png -resize 900x -colors 32 PNG8:$@
endef

LAYOUT_PICTURES = runs/layout_tfo_part_placed.png runs/layout_tfo_top_placed.png

runs/layout_tfo_part_placed.png: $(PART_PLACED_DEF) flow/scripts/save_picture.tcl
	@$(call layout_picture,$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(PART_MACRO_LEFS),$<,$(PART_LAYOUT))

runs/layout_tfo_part_routed.png: $(PART_ROUTED_DEF) flow/scripts/save_picture.tcl
	@$(call layout_picture,$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(PART_MACRO_LEFS),$<,$(PART_LAYOUT))

runs/layout_tfo_top_routed.png: $(TOP_FINAL_DEF) flow/scripts/save_picture.tcl
	@$(call layout_picture,$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PART_VIEWS)/tfo_part.lef,$<,$(TOP_LAYOUT))

runs/layout_tfo_top_placed.png: $(TOP_PLACED_DEF) flow/scripts/save_picture.tcl
	@$(call layout_picture,$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(TOP_MACRO_LEFS) $(TOP_PART_VIEWS)/tfo_part.lef,$<,$(TOP_LAYOUT))

.PHONY: layout-pictures layout-timing
layout-pictures: $(LAYOUT_PICTURES)
layout-timing: $(LAYOUT_BUILD)/tfo_part_placed_timing.txt $(LAYOUT_BUILD)/tfo_top_placed_timing.txt

# =============================================================================
# Floorplan and scan targets
# =============================================================================

CHECK_FLOORPLAN_PART_ARGS = --def $(PART_PLACED_DEF) --floorplan $(PART_LAYOUT)/floorplan/floorplan.json \
    --settings flow/tfo_part/config.mk $(PART_LAYOUT)/floorplan/floorplan.mk --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(PART_MACRO_LEFS)
CHECK_FLOORPLAN_TOP_ARGS = --def $(TOP_PLACED_DEF) --floorplan $(TOP_LAYOUT)/floorplan/floorplan.json \
    --settings flow/tfo_top/config.mk $(TOP_LAYOUT)/floorplan/floorplan.mk --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) \
    $(TOP_MACRO_LEFS) $(TOP_PART_VIEWS)/tfo_part.lef --abstract $(TOP_PART_VIEWS)/tfo_part.lef \
    --part-chains $(TOP_PART_CHAINS)

.PHONY: check-floorplan
check-floorplan: $(PART_PLACED_DEF) $(TOP_PLACED_DEF) $(PART_VIEWS)/tfo_part.lef
	@python3 scripts/check_floorplan.py $(CHECK_FLOORPLAN_PART_ARGS)
	@python3 scripts/check_floorplan.py $(CHECK_FLOORPLAN_TOP_ARGS)
