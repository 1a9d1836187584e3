#------------------------------------------------------------------------------
# Makefile
# Build, check and sign-off targets of Hornworm-TFO
#------------------------------------------------------------------------------

BUILD     ?= build
THREADS   ?= 6
FLOW_HOME ?= /opt/orfs/flow
EQ_WALL_S ?= 1800

PLATFORM   = $(FLOW_HOME)/platforms/asap7
STAMPS     = $(BUILD)/stamps
LIB_DIR    = $(BUILD)/lib
LIB_DONE   = $(LIB_DIR)/done

SHELL := /bin/bash

.PHONY: all help libs synth-part synth-top floorplan-part floorplan-top place-part place-top \
        check-part check-placed-part check-logs-part check-floorplan-part check-vt-part check-vt-top \
        eq-part eq-top early-part early-top bench-part bench-top signoff-part signoff-top \
        signoff ci layout-include tools-present clean FORCE

all: synth-part synth-top

help:
	@echo "Stages:    libs synth-part synth-top floorplan-part floorplan-top place-part place-top"
	@echo "Checks:    eq-part eq-top check-part early-part early-top check-vt-part check-vt-top"
	@echo "Sign-off:  bench-part bench-top signoff-part signoff-top signoff"
	@echo "Layout:    layout-part-full layout-top-full part-power-sources handoff-part handoff-top"
	@echo "Own:       flat-timing clock-skew idle-power scan-shift-top reset-sim-netlist"
	@echo "CI:        ci"
	@echo "Options:   BUILD=$(BUILD) THREADS=$(THREADS)"

#==============================================================================
# Sources
#==============================================================================

# Each level's RTL is the file list of its design description.
design_files = $(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null))

PART_RTL := $(call design_files,designs/tfo_part.json)
TOP_RTL  := $(call design_files,designs/tfo_top.json)
ifeq ($(strip $(PART_RTL)),)
PART_RTL := $(sort $(wildcard rtl/*.sv))
endif
ifeq ($(strip $(TOP_RTL)),)
TOP_RTL  := $(sort $(wildcard rtl/*.sv))
endif

PART_FUNC_SDC = flow/constraints/tfo_part_func.sdc
TOP_FUNC_SDC  = flow/constraints/tfo_top_func.sdc
PART_SDCS     = $(wildcard flow/constraints/tfo_part_*.sdc)
TOP_SDCS      = $(wildcard flow/constraints/tfo_top_*.sdc)
SIGNOFF_SDC   = /opt/signoff/sdc.tcl

#==============================================================================
# Libraries
#==============================================================================

# The kit's Liberty files are unpacked into the build folder at run time.
# Synthesis and the checks take the slow corner, and layout also reads the
# typical and fast ones.
FLAVOURS    = LVT RVT SLVT
CORNERS     = SS TT FF
CELL_GROUPS = AO_%_nldm_211120 OA_%_nldm_211120 SIMPLE_%_nldm_211120 INVBUF_%_nldm_220122 SEQ_%_nldm_220123
cell_libs   = $(foreach flavour,$(FLAVOURS),$(foreach group,$(CELL_GROUPS),\
                $(LIB_DIR)/asap7sc7p5t_$(subst %,$(flavour)_$(1),$(group)).lib))

SLOW_LIBS    = $(call cell_libs,SS)
TYPICAL_LIBS = $(call cell_libs,TT)
FAST_LIBS    = $(call cell_libs,FF)
PART_MACROS  = fakeram_256x128
TOP_MACROS   = fakeram7_128x64 fakeram7_64x256 fakeram_256x64
TOP_MACRO_LIBS = $(TOP_MACROS:%=$(LIB_DIR)/%.lib)
CELL_LEFS    = $(LIB_DIR)/asap7_tech_1x_201209.lef $(foreach tag,L R SL,$(LIB_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
PART_LEFS    = $(CELL_LEFS) $(PART_MACROS:%=$(LIB_DIR)/%.lef)
TOP_LEFS     = $(CELL_LEFS) $(TOP_MACROS:%=$(LIB_DIR)/%.lef)

libs: $(LIB_DONE)

$(LIB_DONE): $(STAMPS)/libs
	@mkdir -p $(LIB_DIR)
	@echo "libraries: unpacking the slow, typical and fast views into $(LIB_DIR)"
	@for lib in $(notdir $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)); do \
	    source=$(PLATFORM)/lib/NLDM/$$lib; \
	    if [ -f $$source.gz ]; then gunzip -c $$source.gz > $(LIB_DIR)/$$lib; \
	    else cp $$source $(LIB_DIR)/$$lib; fi || exit 1; \
	done
	@for macro in $(PART_MACROS) $(TOP_MACROS); do \
	    cp $(PLATFORM)/lib/NLDM/$$macro.lib $(PLATFORM)/lef/$$macro.lef $(LIB_DIR)/ || exit 1; \
	done
	@cp $(addprefix $(PLATFORM)/lef/,$(notdir $(CELL_LEFS))) $(LIB_DIR)/
	@touch $@

#==============================================================================
# Content stamps
#==============================================================================

# A stamp holds the sum of its inputs' contents and settings, and is rewritten
# only when that sum changes. Stages depend on stamps, never on file dates, so
# a touched file or a fresh checkout rebuilds nothing that is unchanged.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@sum=$$( { sha256sum /dev/null $(1) || echo missing; printf '%s\n' '$(2)'; } | sha256sum | cut -c1-64 ); \
	    if [ "$$(cat $@ 2>/dev/null)" != "$$sum" ]; then echo $$sum > $@; fi
endef

$(STAMPS)/libs: FORCE
	$(call stamp,,$(PLATFORM) $(notdir $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)) $(PART_MACROS) $(TOP_MACROS))

$(STAMPS)/synth-part: FORCE
	$(call stamp,tools/synth.tcl $(PART_FUNC_SDC) $(SIGNOFF_SDC) $(PART_RTL),$(SYNTH_TOOL_VERSION))

$(STAMPS)/synth-top: FORCE
	$(call stamp,tools/synth.tcl $(TOP_FUNC_SDC) $(SIGNOFF_SDC) $(TOP_RTL),$(SYNTH_TOOL_VERSION))

# The placed DEF is made first, but its date plays no part.
$(STAMPS)/check-part: FORCE | $(PART_PLACED_DEF)
	$(call stamp,scripts/check_placed.tcl $(PART_SDCS) $(SIGNOFF_SDC) $(PART_PLACED_DEF),$(PNR_TOOL_VERSION))

FORCE:

#==============================================================================
# Synthesis, layout and equivalence
#==============================================================================

PART_SYNTH_DIR = $(BUILD)/tfo_part/synth
TOP_SYNTH_DIR  = $(BUILD)/tfo_top/synth
PART_NETLIST   = $(PART_SYNTH_DIR)/tfo_part.v
TOP_NETLIST    = $(TOP_SYNTH_DIR)/tfo_top.v
PART_SYNTH_DONE = $(PART_SYNTH_DIR)/run/done
TOP_SYNTH_DONE  = $(TOP_SYNTH_DIR)/run/done

include tools/tools.mk
-include flow/layout.mk
-include flow/narrow.mk
-include flow/handoff.mk

synth-part: $(PART_NETLIST)
synth-top: $(TOP_NETLIST)

# The layout include gives each level's floorplan and placed DEF, the logs of
# the partition's layout and the arguments of its floorplan check. Placement
# runs to detailed placement, with the scan chains stitched after global
# placement.
layout-include:
	@test -f flow/layout.mk || { echo "layout: flow/layout.mk is missing"; exit 1; }
	@for name in PART_FLOORPLAN_DEF=$(PART_FLOORPLAN_DEF) PART_PLACED_DEF=$(PART_PLACED_DEF) \
	             TOP_FLOORPLAN_DEF=$(TOP_FLOORPLAN_DEF) TOP_PLACED_DEF=$(TOP_PLACED_DEF) \
	             PART_LAYOUT_LOGS="$(PART_LAYOUT_LOGS)" CHECK_FLOORPLAN_PART_ARGS="$(CHECK_FLOORPLAN_PART_ARGS)"; do \
	    [ -n "$${name#*=}" ] || { echo "layout: flow/layout.mk sets no $${name%%=*}"; exit 1; }; \
	done

floorplan-part: layout-include $(PART_FLOORPLAN_DEF)
place-part: layout-include $(PART_PLACED_DEF)
floorplan-top: layout-include $(TOP_FLOORPLAN_DEF)
place-top: layout-include $(TOP_PLACED_DEF)

eq-part: place-part $(EQ_PART_DIR)/passed
eq-top: $(EQ_TOP_DIR)/passed

#==============================================================================
# Checks
#==============================================================================

check-part: check-placed-part check-logs-part check-floorplan-part check-vt-part

check-placed-part: place-part $(PART_CHECK_DIR)/func.log $(PART_CHECK_DIR)/shift.log

check-logs-part: check-placed-part
	@python3 tools/check_logs.py $(PART_SYNTH_DIR)/run/synth.log $(PART_LAYOUT_LOGS) \
	    $(PART_CHECK_DIR)/func.log $(PART_CHECK_DIR)/shift.log

check-floorplan-part: place-part
	@test -f scripts/check_floorplan.py || { echo "check_floorplan: scripts/check_floorplan.py is missing"; exit 1; }
	@python3 scripts/check_floorplan.py $(CHECK_FLOORPLAN_PART_ARGS)

check-vt-part: synth-part
	@python3 scripts/vt_share.py $(PART_NETLIST) --level tfo_part

check-vt-top: synth-top
	@python3 scripts/vt_share.py $(TOP_NETLIST) --level tfo_top

#==============================================================================
# Netlist simulations
#==============================================================================

# Both simulations read the routed netlists of the layout folders named here,
# so a layout made in another folder is checked by the same command.
CHECK_PART_LAYOUT       ?= $(PART_LAYOUT)
CHECK_TOP_LAYOUT        ?= $(TOP_LAYOUT)
CHECK_SIMS_PART_NETLIST ?= $(CHECK_PART_LAYOUT)/results/asap7/tfo_part/base/6_final.v
CHECK_SIMS_TOP_NETLIST  ?= $(CHECK_TOP_LAYOUT)/results/asap7/tfo_top/base/6_final.v
CHECK_SIMS_DIR          ?= $(BUILD)/checks_sims
CHECK_SIMS_CHAINS        = $(CHECK_SIMS_DIR)/scan_shift/tfo_top_chains.txt

.PHONY: scan-shift-top reset-sim-netlist

# The top's chain file is traced again on every run from both netlists and
# both stitches' chain files.
scan-shift-top:
	@python3 scripts/top_chains.py --top-netlist $(CHECK_SIMS_TOP_NETLIST) --top-chains $(CHECK_TOP_LAYOUT)/scan_chains.txt \
	    --part-netlist $(CHECK_SIMS_PART_NETLIST) --part-chains $(CHECK_PART_LAYOUT)/scan_chains.txt \
	    --out $(CHECK_SIMS_CHAINS)
	@SIM_TOOL=$(SIM_TOOL) python3 scripts/scan_shift_sim.py --top tfo_top --chains $(CHECK_SIMS_CHAINS) \
	    --netlist $(CHECK_SIMS_TOP_NETLIST) --netlist $(CHECK_SIMS_PART_NETLIST) --out $(CHECK_SIMS_DIR)/scan_shift

reset-sim-netlist:
	@SIM_TOOL=$(SIM_TOOL) python3 scripts/reset_sim.py --netlist $(CHECK_SIMS_TOP_NETLIST) --netlist $(CHECK_SIMS_PART_NETLIST) \
	    --out $(CHECK_SIMS_DIR)/reset_sim

#==============================================================================
# Sign-off
#==============================================================================

# Every run gets its own folder. The configurations find the build folder
# through their variable 'build'.
SIGNOFF = signoff run -D build=$(BUILD) -j $(THREADS)

# The bench passes, so its mutants run with it, and coverage since the RTL freeze.
BENCH_CHECKS = lock,design,bench,coverage,mutants

bench-part:
	$(SIGNOFF) signoff/tfo_part.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/tfo_part.bench

bench-top:
	$(SIGNOFF) signoff/tfo_top.toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/tfo_top.bench

early-part: place-part
	$(SIGNOFF) signoff/tfo_part.toml --early $(PART_PLACED_DEF) --out $(BUILD)/signoff/tfo_part.early

early-top: synth-top
	$(SIGNOFF) signoff/tfo_top.toml --early $(TOP_NETLIST) --out $(BUILD)/signoff/tfo_top.early

# The whole runs read the layouts that the layout include builds, and the
# top names the partition's whole run for its levels check.
signoff-part:
	$(SIGNOFF) -D part=$(PART_BUILD) signoff/tfo_part.toml --out $(BUILD)/signoff/tfo_part

signoff-top: signoff-part
	$(SIGNOFF) -D part=$(PART_BUILD) -D part_report=$(BUILD)/signoff/tfo_part/report.json \
	    signoff/tfo_top.toml --out $(BUILD)/signoff/tfo_top

signoff: signoff-top

#==============================================================================
# Idle power, flat timing and skew
#==============================================================================

# The routed layouts are named as the sign-off configurations name them: the
# top's build folder, the partition's synthesis build folder and the
# partition's layout folder. CHECK_CPUS pins every run to a CPU list.
CHECK_TOP_BUILD   ?= $(BUILD)
CHECK_PART_BUILD  ?= $(BUILD)
CHECK_PART        ?= $(PART_BUILD)
CHECKS_OUT        ?= $(BUILD)/checks_power
CHECK_CPUS        ?=
CHECK_THREADS     ?= 4
CHECK_PIN          = $(if $(CHECK_CPUS),taskset -c $(CHECK_CPUS),)

.PHONY: idle-power flat-timing clock-skew

# ---- idle power ----
# The power check runs over the workload's loaded and idle windows at each
# level, two runs at a time. The partition's run measures one of its copies,
# which counts four times. The top's runs name that run as the partition's
# report, so that they need no whole sign-off of the partition. They then
# count the partitions at no power, which the ratio leaves out anyway.
POWER_RUN   = $(CHECK_PIN) signoff run --only power -j 2
POWER_PART  = $(POWER_RUN) signoff/tfo_part.toml -D build=$(CHECK_PART_BUILD) -D part=$(CHECK_PART)
POWER_TOP   = $(POWER_RUN) signoff/tfo_top.toml -D build=$(CHECK_TOP_BUILD) -D part=$(CHECK_PART) \
              -D part_report=$(CHECKS_OUT)/tfo_part.load/report.json
IDLE_WINDOW = -D power_from=idle_start_ns -D power_to=idle_end_ns

# $(call power_pair,LEVEL,COMMAND)
define power_pair
{ echo "idle power: $(1) over the loaded and idle windows"; \
  $(2) --out $(CHECKS_OUT)/$(1).load > $(CHECKS_OUT)/$(1).load.log 2>&1 & \
  $(2) $(IDLE_WINDOW) --out $(CHECKS_OUT)/$(1).idle > $(CHECKS_OUT)/$(1).idle.log 2>&1; idle=$$?; \
  wait $$!; load=$$?; \
  for window in load idle; do echo "  $(1).$$window: $$(tail -n 1 $(CHECKS_OUT)/$(1).$$window.log)"; done; \
  [ $$load -eq 0 ] && [ $$idle -eq 0 ]; }
endef

idle-power:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	$(call power_pair,tfo_part,$(POWER_PART)) || status=1; \
	$(call power_pair,tfo_top,$(POWER_TOP)) || status=1; \
	python3 scripts/idle_power.py \
	    --load $(CHECKS_OUT)/tfo_top.load --load '$(CHECKS_OUT)/tfo_part.load*4' \
	    --idle $(CHECKS_OUT)/tfo_top.idle --idle '$(CHECKS_OUT)/tfo_part.idle*4' \
	    > $(CHECKS_OUT)/idle_power.txt || status=1; \
	cat $(CHECKS_OUT)/idle_power.txt; exit $$status

# ---- flat timing and skew ----
# Both levels' routed netlists and parasitics, the partition's read into each
# of its copies, in one session per mode and corner.
CHECK_TOP_RESULTS  = $(CHECK_TOP_BUILD)/flow_layout/tfo_top/results/asap7/tfo_top/base
CHECK_PART_RESULTS = $(CHECK_PART)/tfo_part/results/asap7/tfo_part/base
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF     ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_PART_NETLIST ?= $(CHECK_PART_RESULTS)/6_final.v
CHECK_PART_SPEF    ?= $(CHECK_PART_RESULTS)/6_final.spef
CHECK_MACRO_LIBS   = $(foreach macro,$(PART_MACROS) $(TOP_MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
CHECK_SDC_DIR     ?= flow/constraints
SKEW_LIMIT_PS     ?= 100

# $(call flat_session,SCRIPT,MODE,CORNER,LOG)
define flat_session
{ env FLAT_LIBS="$(if $(filter slow,$(3)),$(LAYOUT_SLOW_LIBS),$(LAYOUT_FAST_LIBS)) $(CHECK_MACRO_LIBS)" \
      FLAT_CORNER=$(3) FLAT_MODE=$(2) FLAT_SDC=$(CHECK_SDC_DIR)/tfo_top_$(2).sdc \
      FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) \
      FLAT_PART_NETLIST=$(CHECK_PART_NETLIST) FLAT_PART_SPEF=$(CHECK_PART_SPEF) \
      FLAT_REPORT=$(CHECKS_OUT)/flat SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
      $(CHECK_PIN) $(call run_layout,$(1),$(4)); \
  grep -h -E '^(flat_timing|clock_skew): (PASS|FAIL)' $(4) || echo "$(notdir $(1)): FAIL: no verdict in $(4)"; \
  grep -q -E '^(flat_timing|clock_skew): PASS' $(4); }
endef

flat-timing clock-skew: THREADS = $(CHECK_THREADS)

flat-timing:
	@mkdir -p $(CHECKS_OUT)/flat
	@status=0; \
	for mode in func shift; do \
	    $(call flat_session,scripts/flat_timing.tcl,$$mode,slow,$(CHECKS_OUT)/flat/timing_$${mode}_slow.log) || status=1; \
	    $(call flat_session,scripts/flat_timing.tcl,$$mode,fast,$(CHECKS_OUT)/flat/timing_$${mode}_fast.log) || status=1; \
	done; exit $$status

clock-skew:
	@mkdir -p $(CHECKS_OUT)/flat
	@status=0; \
	$(call flat_session,scripts/clock_skew.tcl,func,slow,$(CHECKS_OUT)/flat/skew_func_slow.log) || status=1; \
	$(call flat_session,scripts/clock_skew.tcl,func,fast,$(CHECKS_OUT)/flat/skew_func_fast.log) || status=1; \
	exit $$status

#==============================================================================
# Continuous integration
#==============================================================================

# Each step runs even when an earlier one failed, so one run lists every
# failure. A step whose input failed fails too.
CI_STEPS = tools-present bench-part bench-top synth-part synth-top check-vt-part check-vt-top \
           place-part check-placed-part check-logs-part check-floorplan-part \
           eq-part eq-top early-part early-top

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "==== $$step passed ($$((SECONDS - start)) s)"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; echo "==== $$step FAILED ($$((SECONDS - start)) s)"; \
	    fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/tfo_part $(BUILD)/tfo_top $(BUILD)/signoff $(STAMPS)
