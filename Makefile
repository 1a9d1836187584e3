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
	@echo "Layout:    layout-part-full layout-top-full layout-top-narrow part-power-sources"
	@echo "Hand-off:  handoff handoff-part handoff-top handoff-top-narrow"
	@echo "Checks:    eq-part eq-top check-part early-part early-top check-vt-part check-vt-top"
	@echo "Bench:     bench-part bench-top test-model"
	@echo "Sign-off:  signoff (every level rebuilt, then every item), signoff-summary (last statuses)"
	@echo "Groups:    signoff-top flat-timing clock-skew idle-power scan-shift-top reset-sim-netlist"
	@echo "Reports:   hold-classes clock-baseline (CLOCK_BASELINE_TOP=base or narrow)"
	@echo "           scan-report (SCAN_REPORT_TOP=base or narrow)"
	@echo "CI:        ci"
	@echo "Items:"
	@echo "$(SIGNOFF_ITEMS)" | fmt -w 90 | sed 's/^/           /'
	@echo "Options:   BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_FLAGS=$(SIGNOFF_FLAGS) SIGNOFF_REVISIONS=$(SIGNOFF_REVISIONS)"
	@echo "           CHECK_CPUS=$(CHECK_CPUS) CHECK_THREADS=$(CHECK_THREADS) CHECK_REBUILD=$(CHECK_REBUILD)"
	@echo "           CHECK_TOP_BUILD=$(CHECK_TOP_BUILD) CHECK_PART_BUILD=$(CHECK_PART_BUILD) CHECK_PART=$(CHECK_PART)"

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
# a touched file or a fresh checkout rebuilds nothing that is unchanged. An
# input that does not exist yet fails the stamp: summed as missing, it would
# change the stamp in the next make and redo the stage for nothing, so a
# stamp waits for built inputs by order-only prerequisites.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@for file in /dev/null $(1); do \
	    [ -e $$file ] || { echo "stamp: $@ needs $$file, which does not exist"; exit 1; }; \
	done
	@sum=$$( { sha256sum /dev/null $(1) && printf '%s\n' '$(2)'; } | sha256sum | cut -c1-64 ); \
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

# ---- layouts under check ----
# The whole runs and the own checks read the layouts in the folders named
# here, as the sign-off configurations name them: the top's build folder, the
# partition's synthesis build folder and the partition's layout folder. By
# default these are the folders that make builds. A check run alone reads
# them as they stand. With CHECK_REBUILD=1, which make signoff sets, each
# check first rebuilds every stage whose inputs changed, so the folders must
# then be left at their defaults.
CHECK_TOP_BUILD       ?= $(BUILD)
CHECK_PART_BUILD      ?= $(BUILD)
CHECK_PART            ?= $(PART_BUILD)
CHECK_PART_LAYOUT     ?= $(CHECK_PART)/tfo_part
CHECK_TOP_LAYOUT      ?= $(CHECK_TOP_BUILD)/flow_layout/tfo_top
CHECK_PART_SYNTH       = $(CHECK_PART_BUILD)/tfo_part/synth
CHECK_TOP_SYNTH        = $(CHECK_TOP_BUILD)/tfo_top/synth
CHECK_PART_RESULTS     = $(CHECK_PART_LAYOUT)/results/asap7/tfo_part/base
CHECK_TOP_RESULTS      = $(CHECK_TOP_LAYOUT)/results/asap7/tfo_top/base
CHECK_TOP_NETLIST      = $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF         = $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TOP_FINAL_DEF    = $(CHECK_TOP_LAYOUT)/tfo_top_final.def
CHECK_TOP_GDS          = $(CHECK_TOP_RESULTS)/6_final.gds
CHECK_TOP_SCAN_CHAINS  = $(CHECK_TOP_LAYOUT)/scan_chains.txt
CHECK_REBUILD         ?= 0
CHECKS_OUT            ?= $(BUILD)/checks_power
CHECK_SIMS_DIR        ?= $(BUILD)/checks_sims
CHECK_CPUS            ?=
CHECK_THREADS         ?= 4
CHECK_PIN              = $(if $(CHECK_CPUS),taskset -c $(CHECK_CPUS),)

rebuilt = $(if $(filter 1,$(CHECK_REBUILD)),$(1))

# Every stage log of a layout, floorplan to final report
LAYOUT_STAGE_LOGS = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
                    4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill 6_1_merge 6_report
CHECK_PART_LAYOUT_LOGS = $(LAYOUT_STAGE_LOGS:%=$(CHECK_PART_LAYOUT)/logs/asap7/tfo_part/base/%.log)
CHECK_TOP_LAYOUT_LOGS  = $(LAYOUT_STAGE_LOGS:%=$(CHECK_TOP_LAYOUT)/logs/asap7/tfo_top/base/%.log)

# ---- item status ----
# Each sign-off item writes one line to its status file, PASS or FAIL with
# its key figure, and its whole output to a log beside it.
SIGNOFF_SUMMARY ?= $(BUILD)/signoff_summary
comma            = ,

# $(call item_run,COMMAND,VERDICT)
# The item passes when COMMAND exits 0 and the last line that matches
# VERDICT says PASS. That line, less the script's name, verdict and report
# path, is the figure.
define item_run
@mkdir -p $(@D)
@rm -f $@; \
    ( $(1) ) > $(@:.status=.log) 2>&1; code=$$?; \
    line=$$(grep -E '$(2)' $(@:.status=.log) | tail -n 1); \
    figure=$$(echo "$$line" | sed -E -e 's/^[A-Za-z_]+:? (PASS|FAIL):? //' -e 's| \(/[^ ]*\)$$||'); \
    verdict=FAIL; \
    if echo "$$line" | grep -qw PASS; then \
        if [ $$code -eq 0 ]; then verdict=PASS; else figure="$$figure, but exit $$code"; fi; \
    fi; \
    [ -n "$$line" ] || figure="no verdict, exit $$code, see $(@:.status=.log)"; \
    echo "$$verdict $$figure" > $@; \
    echo "$(notdir $(@:.status=)): $$verdict $$figure"
endef

# $(call item_line,LOG,CHECK)
# One check's line of a floorplan check's log
define item_line
@rm -f $@; \
    line=$$(grep -E '^(pass|FAIL) +$(2) ' $(1) 2>/dev/null | head -n 1); \
    case "$$line" in pass*) verdict=PASS;; *) verdict=FAIL;; esac; \
    figure=$$(echo "$$line" | sed -E 's/^(pass|FAIL) +$(2) +//'); \
    echo "$$verdict $${figure:-no $(2) line in $(1)}" > $@; \
    echo "$(notdir $(@:.status=)): $$(cat $@)"
endef

# $(call item_files,WHAT,FILES)
define item_files
@mkdir -p $(@D)
@rm -f $@; \
    missing=$$(for file in $(2); do [ -s $$file ] || echo $$file; done); \
    if [ -z "$$missing" ]; then echo "PASS $(1)"; \
    else echo "FAIL $$(echo "$$missing" | wc -l) of $(words $(2)) files missing, first $$(echo "$$missing" | head -n 1)"; fi > $@; \
    echo "$(notdir $(@:.status=)): $$(cat $@)"
endef

# $(call item_logs,LOGS)
# A log that is missing or can't be read counts as a finding.
define item_logs
@mkdir -p $(@D)
@rm -f $@; \
    $(CHECK_PIN) python3 tools/check_logs.py $(1) > $(@:.status=.log) 2>&1; code=$$?; \
    logs=$$(grep -c '^check_logs: PASS' $(@:.status=.log)); \
    first=$$(grep -v '^check_logs: PASS' $(@:.status=.log) | head -n 1 | sed 's|^[^ ]*/||'); \
    if [ $$code -eq 0 ] && [ $$logs -eq $(words $(1)) ]; then echo "PASS $$logs logs, no finding"; \
    else echo "FAIL $$(($(words $(1)) - logs)) of $(words $(1)) logs with findings, first $${first:-none}"; fi > $@; \
    echo "$(notdir $(@:.status=)): $$(cat $@)"
endef

# ---- continuous integration ----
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

# ---- routed levels ----
# The floorplan check reads the routed DEF. There it also holds a partition
# to its routed utilization, and the top to its channel widths, which are
# items of their own as well.
VT_VERDICT        = ^vt_share: (PASS|FAIL)
FLOORPLAN_VERDICT = ^FLOORPLAN (PASS|FAIL)
BASE_PINS        ?= runs/pins/tfo_top_base.pins

$(SIGNOFF_SUMMARY)/own-vt-part-synth.status: FORCE $(call rebuilt,synth-part)
	$(call item_run,$(CHECK_PIN) python3 scripts/vt_share.py $(CHECK_PART_SYNTH)/tfo_part.v --level tfo_part,$(VT_VERDICT))

$(SIGNOFF_SUMMARY)/own-vt-top-synth.status: FORCE $(call rebuilt,synth-top)
	$(call item_run,$(CHECK_PIN) python3 scripts/vt_share.py $(CHECK_TOP_SYNTH)/tfo_top.v --level tfo_top,$(VT_VERDICT))

$(SIGNOFF_SUMMARY)/own-vt-part-routed.status: FORCE $(call rebuilt,layout-part-full)
	$(call item_run,$(CHECK_PIN) python3 scripts/vt_share.py $(CHECK_PART_RESULTS)/6_final.v --level tfo_part,$(VT_VERDICT))

$(SIGNOFF_SUMMARY)/own-vt-top-routed-%.status:
	$(call item_run,$(CHECK_PIN) python3 scripts/vt_share.py $(REVISION_NETLIST) --level $(REVISION_NAME),$(VT_VERDICT))

ROUTED_FLOORPLAN_PART = --routed --def $(CHECK_PART_RESULTS)/6_final.def \
    --floorplan $(CHECK_PART_LAYOUT)/floorplan/floorplan.json \
    --settings flow/tfo_part/config.mk $(CHECK_PART_LAYOUT)/floorplan/floorplan.mk \
    --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(PART_MACRO_LEFS)
ROUTED_FLOORPLAN_TOP = --routed --def $(REVISION_FINAL_DEF) \
    --floorplan $(REVISION_LAYOUT)/floorplan/floorplan.json \
    --settings flow/$(REVISION_NAME)/config.mk $(REVISION_LAYOUT)/floorplan/floorplan.mk \
    --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(TOP_MACRO_LEFS) $(CHECK_PART)/views/tfo_part.lef \
    --abstract $(CHECK_PART)/views/tfo_part.lef --part-chains $(CHECK_PART_LAYOUT)/scan_chains.txt

$(SIGNOFF_SUMMARY)/own-floorplan-part.status: FORCE $(call rebuilt,layout-part-full)
	$(call item_run,$(CHECK_PIN) python3 scripts/check_floorplan.py $(ROUTED_FLOORPLAN_PART),$(FLOORPLAN_VERDICT))

$(SIGNOFF_SUMMARY)/own-util-part.status: $(SIGNOFF_SUMMARY)/own-floorplan-part.status FORCE
	$(call item_line,$(SIGNOFF_SUMMARY)/own-floorplan-part.log,utilization)

$(SIGNOFF_SUMMARY)/own-floorplan-top-%.status:
	$(call item_run,$(CHECK_PIN) python3 scripts/check_floorplan.py $(ROUTED_FLOORPLAN_TOP),$(FLOORPLAN_VERDICT))

$(SIGNOFF_SUMMARY)/own-channels-top-%.status:
	$(call item_line,$(SIGNOFF_SUMMARY)/own-floorplan-top-$*.log,channels)

# North, south and west pins must stay where the base has them, and east
# pins keep their order and spacing.
$(SIGNOFF_SUMMARY)/own-pins-top-%.status:
	$(call item_run,$(CHECK_PIN) python3 scripts/pin_compare.py $(BASE_PINS) $(REVISION_FINAL_DEF),^pin_compare: (PASS|FAIL))

$(SIGNOFF_SUMMARY)/own-logs-part.status: FORCE $(call rebuilt,layout-part-full)
	$(call item_logs,$(CHECK_PART_SYNTH)/run/synth.log $(CHECK_PART_LAYOUT_LOGS))

$(SIGNOFF_SUMMARY)/own-logs-top-%.status:
	$(call item_logs,$(CHECK_TOP_SYNTH)/run/synth.log $(REVISION_LOGS))

#==============================================================================
# Netlist simulations
#==============================================================================

# Both simulations read the routed netlists of the revision and of the
# partition. The top's chain file is traced again on every run from both
# netlists and both stitches' chain files.
SIMS_OUT    = $(CHECK_SIMS_DIR)/$(REVISION_NAME)
# Every chain is held to the specification's chain table, which both
# revisions share.
SCAN_TABLE ?= tests/cases/scan_chains.txt
SCAN_CHAINS = $(SIMS_OUT)/scan_shift/tfo_top_chains.txt
SCAN_TRACE  = $(CHECK_PIN) python3 scripts/top_chains.py \
                  --top-netlist $(REVISION_NETLIST) --top-chains $(REVISION_SCAN_CHAINS) \
                  --part-netlist $(CHECK_PART_RESULTS)/6_final.v --part-chains $(CHECK_PART_LAYOUT)/scan_chains.txt \
                  $(if $(SCAN_TABLE),--expect $(SCAN_TABLE))
SCAN_SHIFT  = $(SCAN_TRACE) --out $(SCAN_CHAINS) \
              && SIM_TOOL=$(SIM_TOOL) $(CHECK_PIN) python3 scripts/scan_shift_sim.py --top tfo_top --chains $(SCAN_CHAINS) \
                  --netlist $(REVISION_NETLIST) --netlist $(CHECK_PART_RESULTS)/6_final.v \
                  --out $(SIMS_OUT)/scan_shift
RESET_SIM   = SIM_TOOL=$(SIM_TOOL) $(CHECK_PIN) python3 scripts/reset_sim.py \
                  --netlist $(REVISION_NETLIST) --netlist $(CHECK_PART_RESULTS)/6_final.v \
                  --out $(SIMS_OUT)/reset_sim

# ---- reference model ----
.PHONY: test-model
test-model:
	@python3 model/test_model.py

# The tracer on small netlists: a good chain through a partition and its
# segment, a cut link, a chain longer than its table and a top flop ahead of
# a partition.
.PHONY: test-top-chains
test-top-chains:
	@python3 tests/top_chains_test.py

$(SIGNOFF_SUMMARY)/own-scan-shift-%.status:
	$(call item_run,$(SCAN_SHIFT),^(top_chains|scan_shift_sim): (PASS|FAIL))

$(SIGNOFF_SUMMARY)/own-reset-sim-%.status:
	$(call item_run,$(RESET_SIM),^reset_sim: (PASS|FAIL))

#==============================================================================
# Sign-off
#==============================================================================

# ---- bench and early runs ----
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

# ---- whole runs ----
# One whole run per level and revision, each in its own folder. A recording
# run passes SIGNOFF_FLAGS=--record. The top's run names the partition's
# run for its levels check.
SIGNOFF_FLAGS   ?=
# A whole run of the top with its partitions flat takes up to about 36 GB
# at four jobs, so the whole runs keep to four whatever THREADS is.
SIGNOFF_JOBS    ?= 4
SIGNOFF_WHOLE    = signoff run $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
SIGNOFF_VERDICT  = ^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)

PART_WHOLE_OUT   = $(BUILD)/signoff/tfo_part.full
PART_REPORT      = $(PART_WHOLE_OUT)/report.json
SIGNOFF_PART_RUN = $(SIGNOFF_WHOLE) -D build=$(CHECK_PART_BUILD) -D part=$(CHECK_PART) \
                   signoff/tfo_part.toml --out $(PART_WHOLE_OUT)
SIGNOFF_TOP_RUN  = $(SIGNOFF_WHOLE) -D build=$(CHECK_TOP_BUILD) -D part=$(CHECK_PART) -D part_report=$(PART_REPORT) \
                   $(REVISION_CONFIG) --out $(BUILD)/signoff/$(REVISION_NAME).full

$(SIGNOFF_SUMMARY)/signoff-part.status: FORCE $(call rebuilt,layout-part-full)
	$(call item_run,$(SIGNOFF_PART_RUN),$(SIGNOFF_VERDICT))

$(SIGNOFF_SUMMARY)/signoff-top-%.status:
	$(call item_run,$(SIGNOFF_TOP_RUN),$(SIGNOFF_VERDICT))

# ---- built levels ----
PART_BUILT = $(addprefix $(CHECK_PART_RESULTS)/6_final.,def v spef) $(CHECK_PART)/tfo_part.gds \
             $(addprefix $(CHECK_PART)/views/tfo_part,.lef _slow.lib _typical.lib _fast.lib)
TOP_BUILT  = $(REVISION_FINAL_DEF) $(REVISION_NETLIST) $(REVISION_SPEF) $(REVISION_GDS)

$(SIGNOFF_SUMMARY)/build-part.status: FORCE $(call rebuilt,layout-part-full)
	$(call item_files,routed DEF$(comma) netlist$(comma) parasitics$(comma) GDS and views in $(CHECK_PART),$(PART_BUILT))

$(SIGNOFF_SUMMARY)/build-top-%.status:
	$(call item_files,routed DEF$(comma) netlist$(comma) parasitics and GDS in $(REVISION_LAYOUT),$(TOP_BUILT))

# ---- items ----
# The partition's items come first, then the top's. Each revision of the top
# adds its own items, named with the revision, by one call:
#   $(call top_revision,REVISION,PREFIX,CONFIG,LAYOUT_TARGET)
# PREFIX names the revision's files: PREFIX_LAYOUT is its layout folder,
# which holds floorplan/, and PREFIX_NETLIST, PREFIX_SPEF, PREFIX_FINAL_DEF,
# PREFIX_GDS, PREFIX_SCAN_CHAINS and PREFIX_LAYOUT_LOGS are its routed
# netlist, parasitics, DEF, GDS, chain file and stage logs.
PART_ITEMS = build-part signoff-part own-vt-part-synth own-vt-part-routed own-floorplan-part \
             own-util-part own-logs-part
TOP_ITEMS := own-vt-top-synth
TOP_REVISION_ITEMS = build-top signoff-top \
                     own-flat-func-slow own-flat-func-fast own-flat-shift-slow own-flat-shift-fast \
                     own-skew-func-slow own-skew-func-fast own-skew-shift-slow own-skew-shift-fast \
                     own-idle-power own-scan-shift own-reset-sim own-vt-top-routed \
                     own-floorplan-top own-channels-top own-pins-top own-logs-top

# With make -j, the partition's whole run may go while the top is laid out
# and beside the own checks. Whole runs never overlap: each revision's run
# waits for the one before it, the first for the partition's, whose report
# it reads. A top's whole run also waits for its revision's own checks, so
# that it runs alone, for its memory.
WHOLE_RUN_BEFORE := $(SIGNOFF_SUMMARY)/signoff-part.status

define top_revision
$(1)_STATUS = $(TOP_REVISION_ITEMS:%=$(SIGNOFF_SUMMARY)/%-$(1).status)
TOP_ITEMS += $(TOP_REVISION_ITEMS:%=%-$(1))
$$($(1)_STATUS): FORCE $(call rebuilt,layout-part-full $(4))
$$($(1)_STATUS): private REVISION_NAME        = $(basename $(notdir $(3)))
$$($(1)_STATUS): private REVISION_CONFIG      = $(3)
$$($(1)_STATUS): private REVISION_LAYOUT      = $$($(2)_LAYOUT)
$$($(1)_STATUS): private REVISION_NETLIST     = $$($(2)_NETLIST)
$$($(1)_STATUS): private REVISION_SPEF        = $$($(2)_SPEF)
$$($(1)_STATUS): private REVISION_FINAL_DEF   = $$($(2)_FINAL_DEF)
$$($(1)_STATUS): private REVISION_GDS         = $$($(2)_GDS)
$$($(1)_STATUS): private REVISION_SCAN_CHAINS = $$($(2)_SCAN_CHAINS)
$$($(1)_STATUS): private REVISION_LOGS        = $$($(2)_LAYOUT_LOGS)
$(SIGNOFF_SUMMARY)/signoff-top-$(1).status: $(WHOLE_RUN_BEFORE) \
    $$(filter-out %/build-top-$(1).status %/signoff-top-$(1).status,$$($(1)_STATUS))
$(SIGNOFF_SUMMARY)/own-channels-top-$(1).status: $(SIGNOFF_SUMMARY)/own-floorplan-top-$(1).status
$(SIGNOFF_SUMMARY)/own-idle-power-$(1).status: $(CHECKS_OUT)/tfo_part.power
WHOLE_RUN_BEFORE := $(SIGNOFF_SUMMARY)/signoff-top-$(1).status
endef

$(eval $(call top_revision,base,CHECK_TOP,signoff/tfo_top.toml,layout-top-full))

# The narrowed revision's items exist once its layout include does, and
# join the run when SIGNOFF_REVISIONS names it, as they do by default: both
# revisions ship. Its flow starts from the base's routed database, so it has
# no floorplan stages. SIGNOFF_REVISIONS=base runs the base alone.
SIGNOFF_REVISIONS ?= base narrow
ifneq ($(and $(wildcard flow/narrow.mk),$(filter narrow,$(SIGNOFF_REVISIONS))),)
CHECK_NARROW_LAYOUT      = $(NARROW_LAYOUT)
CHECK_NARROW_NETLIST     = $(NARROW_RESULTS)/6_final.v
CHECK_NARROW_SPEF        = $(NARROW_RESULTS)/6_final.spef
CHECK_NARROW_FINAL_DEF   = $(NARROW_FINAL_DEF)
CHECK_NARROW_GDS         = $(NARROW_GDS)
CHECK_NARROW_SCAN_CHAINS = $(NARROW_LAYOUT)/scan_chains.txt
CHECK_NARROW_LAYOUT_LOGS = $(addprefix $(NARROW_LOGS)/,2_narrow.log $(addsuffix .log,$(filter-out 2_%,$(LAYOUT_STAGE_LOGS))))
$(eval $(call top_revision,narrow,CHECK_NARROW,signoff/tfo_top_narrow.toml,layout-top-narrow))
endif

SIGNOFF_ITEMS = $(PART_ITEMS) $(TOP_ITEMS)

# ---- files written beside their targets ----
# Under make -j, a file that a rule writes beside its target is looked for
# while that rule still runs, and make stops for want of a rule. These rules
# name the files' makers.
$(addprefix $(PART_VIEWS)/tfo_part_,slow.lib typical.lib fast.lib slow_clock.txt typical_clock.txt fast_clock.txt): $(PART_VIEWS)/tfo_part.lef ;
$(TOP_LAYOUT)/floorplan/floorplan.json: $(TOP_LAYOUT)/floorplan/floorplan.mk ;
$(TOP_LAYOUT)/scan_chains.txt: $(TOP_LAYOUT)/finish.done ;

# ---- sign-off ----
# Every item runs, whatever failed before it, so one run lists every
# failure. An item whose input failed to build leaves no status, and fails
# in the summary.
.PHONY: signoff signoff-summary $(SIGNOFF_ITEMS)

signoff:
	@rm -rf $(SIGNOFF_SUMMARY)
	@$(MAKE) --no-print-directory -k CHECK_REBUILD=1 $(SIGNOFF_ITEMS:%=$(SIGNOFF_SUMMARY)/%.status) || true
	@$(MAKE) --no-print-directory signoff-summary

signoff-summary:
	@mkdir -p $(SIGNOFF_SUMMARY)
	@for item in $(SIGNOFF_ITEMS); do \
	    status=$$(head -n 1 $(SIGNOFF_SUMMARY)/$$item.status 2>/dev/null); \
	    printf '%-28s %s\n' $$item "$${status:-FAIL no status: not run, or an input failed to build}"; \
	done > $(SIGNOFF_SUMMARY)/summary.txt
	@echo "==== sign-off items ($(SIGNOFF_SUMMARY))"
	@cat $(SIGNOFF_SUMMARY)/summary.txt
	@passed=$$(awk '$$2 == "PASS"' $(SIGNOFF_SUMMARY)/summary.txt | wc -l); \
	    failed=$$(awk '$$2 != "PASS"' $(SIGNOFF_SUMMARY)/summary.txt | wc -l); \
	    echo "==== $$passed passed, $$failed failed"; \
	    [ $$failed -eq 0 ]

# An item alone exits on its status.
$(SIGNOFF_ITEMS): %: $(SIGNOFF_SUMMARY)/%.status
	@grep -q '^PASS' $<

# Groups of the base revision
.PHONY: signoff-top flat-timing clock-skew idle-power scan-shift-top reset-sim-netlist
signoff-top: signoff-top-base
flat-timing: $(addsuffix -base,$(addprefix own-flat-,func-slow func-fast shift-slow shift-fast))
clock-skew: $(addsuffix -base,$(addprefix own-skew-,func-slow func-fast shift-slow shift-fast))
idle-power: own-idle-power-base
scan-shift-top: own-scan-shift-base
reset-sim-netlist: own-reset-sim-base

#==============================================================================
# Idle power, flat timing and skew
#==============================================================================

# ---- idle power ----
# The power check runs over the workload's loaded and idle windows at each
# level, two runs at a time. The partition's run measures one of its copies,
# which counts four times, and serves every revision. The top's runs name
# that run as the partition's report, so that they need no whole sign-off
# of the partition. They then count the partitions at no power, which the
# ratio leaves out anyway.
POWER_RUN   = $(CHECK_PIN) signoff run --only power -j 2
POWER_PART  = $(POWER_RUN) signoff/tfo_part.toml -D build=$(CHECK_PART_BUILD) -D part=$(CHECK_PART)
POWER_TOP   = $(POWER_RUN) $(REVISION_CONFIG) -D build=$(CHECK_TOP_BUILD) -D part=$(CHECK_PART) \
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

# A failed partition run is left for the ratio to find in its report.
$(CHECKS_OUT)/tfo_part.power: FORCE $(call rebuilt,layout-part-full)
	@mkdir -p $(CHECKS_OUT)
	@$(call power_pair,tfo_part,$(POWER_PART)) > $@ 2>&1 || true

IDLE_POWER = cat $(CHECKS_OUT)/tfo_part.power; \
             $(call power_pair,$(REVISION_NAME),$(POWER_TOP)); \
             python3 scripts/idle_power.py \
                 --load $(CHECKS_OUT)/$(REVISION_NAME).load --load '$(CHECKS_OUT)/tfo_part.load*4' \
                 --idle $(CHECKS_OUT)/$(REVISION_NAME).idle --idle '$(CHECKS_OUT)/tfo_part.idle*4'

$(SIGNOFF_SUMMARY)/own-idle-power-%.status:
	$(call item_run,$(IDLE_POWER),^idle_power: (PASS|FAIL))

# ---- hold buffers by class ----
# A report, not an item: the top's cells by kind and its hold buffers by the
# endpoint class that each protects, one session per mode and corner, with
# the partitions' timing models (runs/top_hold_01.rst).
# HOLD_CLASSES_STAGE=4_1_cts reads the top after the tree and its repair,
# on wires estimated from the placement.
HOLD_CLASSES_OUT   ?= $(CHECKS_OUT)/hold_classes
HOLD_CLASSES_STAGE ?= 6_final
HOLD_CLASSES_SPEF   = $(if $(filter 6_final,$(HOLD_CLASSES_STAGE)),$(CHECK_TOP_RESULTS)/6_final.spef,estimate)

.PHONY: hold-classes
hold-classes: THREADS = $(CHECK_THREADS)
hold-classes:
	@mkdir -p $(HOLD_CLASSES_OUT)
	@status=0; \
	for corner in slow fast; do \
	    case $$corner in slow) libs="$(LAYOUT_SLOW_LIBS)";; fast) libs="$(LAYOUT_FAST_LIBS)";; esac; \
	    for mode in func shift; do \
	        env HOLD_ODB=$(CHECK_TOP_RESULTS)/$(HOLD_CLASSES_STAGE).odb HOLD_SPEF=$(HOLD_CLASSES_SPEF) PLATFORM_DIR=$(PLATFORM) \
	            HOLD_LIBS="$$libs $(CHECK_MACRO_LIBS) $(CHECK_PART)/views/tfo_part_$$corner.lib" \
	            HOLD_SDC=$(CHECK_SDC_DIR)/tfo_top_$$mode.sdc HOLD_MODE=$$mode HOLD_CORNER=$$corner \
	            HOLD_REPORT=$(HOLD_CLASSES_OUT)/$${mode}_$$corner.txt \
	            $(CHECK_PIN) $(call run_layout,scripts/hold_classes.tcl,$(HOLD_CLASSES_OUT)/$${mode}_$$corner.log) || status=1; \
	        cat $(HOLD_CLASSES_OUT)/$${mode}_$$corner.txt 2>/dev/null || status=1; \
	    done; \
	done; exit $$status

# ---- scan chains by region ----
# A report, not an item: the traced chain table, the top's scan flops by
# region of the floorplan, shift cycles per pattern and the wire of the
# chains, for one top revision (SCAN_REPORT_TOP=base or narrow).
SCAN_REPORT_TOP    ?= base
SCAN_REPORT_DIR    ?= $(CHECKS_OUT)/scan_report
SCAN_REPORT_NAME    = $(if $(filter narrow,$(SCAN_REPORT_TOP)),tfo_top_narrow,tfo_top)
SCAN_REPORT_LAYOUT  = $(if $(filter narrow,$(SCAN_REPORT_TOP)),$(CHECK_TOP_BUILD)/flow_layout/tfo_top_narrow,$(CHECK_TOP_LAYOUT))
SCAN_REPORT_DEF     = $(SCAN_REPORT_LAYOUT)/$(SCAN_REPORT_NAME)_final.def
SCAN_REPORT_OUT     = $(SCAN_REPORT_DIR)/$(SCAN_REPORT_NAME)

.PHONY: scan-report
scan-report: REVISION_NETLIST = $(SCAN_REPORT_LAYOUT)/results/asap7/tfo_top/base/6_final.v
scan-report: REVISION_SCAN_CHAINS = $(SCAN_REPORT_LAYOUT)/scan_chains.txt
scan-report:
	@case "$(SCAN_REPORT_TOP)" in base|narrow) ;; \
	    *) echo "scan_report: FAIL: SCAN_REPORT_TOP is $(SCAN_REPORT_TOP), not base or narrow"; exit 1;; esac
	@mkdir -p $(SCAN_REPORT_OUT)
	@$(SCAN_TRACE) --out $(SCAN_REPORT_OUT)/chains.txt --members $(SCAN_REPORT_OUT)/members.txt
	@cat $(SCAN_REPORT_OUT)/chains.txt
	@$(CHECK_PIN) python3 scripts/scan_report.py --def $(SCAN_REPORT_DEF) \
	    --floorplan $(SCAN_REPORT_LAYOUT)/floorplan/floorplan.json \
	    --members $(SCAN_REPORT_OUT)/members.txt --chains $(SCAN_REPORT_OUT)/chains.txt \
	    --out $(SCAN_REPORT_OUT)/regions.txt

# ---- core_clk baseline ----
# A report, not an item: the flat core_clk arrivals by group at SS and FF,
# the partitions' clock gates and pins, the clock tree paths of the
# partition's timing model, tree cells and levels, the hold classes above and
# standard-cell power by level, for one top revision. Power is read from the
# load and idle runs in CLOCK_POWER_RUNS and is not run again. Any figure
# that cannot be read fails the report.
CLOCK_BASELINE_TOP ?= base
CLOCK_BASELINE_DIR ?= $(CHECKS_OUT)/clock_baseline
CLOCK_POWER_RUNS   ?= $(CHECKS_OUT)
BASELINE_NAME       = $(if $(filter narrow,$(CLOCK_BASELINE_TOP)),tfo_top_narrow,tfo_top)
BASELINE_LAYOUT     = $(if $(filter narrow,$(CLOCK_BASELINE_TOP)),$(CHECK_TOP_BUILD)/flow_layout/tfo_top_narrow,$(CHECK_TOP_LAYOUT))
BASELINE_RESULTS    = $(BASELINE_LAYOUT)/results/asap7/tfo_top/base
BASELINE_OUT        = $(CLOCK_BASELINE_DIR)/$(BASELINE_NAME)

.PHONY: clock-baseline
clock-baseline: THREADS = $(CHECK_THREADS)
clock-baseline: REVISION_NETLIST = $(BASELINE_RESULTS)/6_final.v
clock-baseline: REVISION_SPEF = $(BASELINE_RESULTS)/6_final.spef
clock-baseline: FLAT_OUT = $(BASELINE_OUT)
clock-baseline:
	@case "$(CLOCK_BASELINE_TOP)" in base|narrow) ;; \
	    *) echo "clock_baseline: FAIL: CLOCK_BASELINE_TOP is $(CLOCK_BASELINE_TOP), not base or narrow"; exit 1;; esac
	@rm -rf $(BASELINE_OUT)/hold_classes $(BASELINE_OUT)/clock_baseline_func_*.txt $(BASELINE_OUT)/summary.txt
	@mkdir -p $(BASELINE_OUT)
	@echo "clock baseline: $(BASELINE_NAME) from $(BASELINE_RESULTS)"
	@$(MAKE) --no-print-directory hold-classes CHECK_TOP_LAYOUT=$(BASELINE_LAYOUT) \
	    HOLD_CLASSES_OUT=$(BASELINE_OUT)/hold_classes > $(BASELINE_OUT)/hold_classes.log 2>&1 \
	    || { tail -n 5 $(BASELINE_OUT)/hold_classes.log; \
	         echo "clock_baseline: FAIL: hold classes of $(BASELINE_NAME) ($(BASELINE_OUT)/hold_classes.log)"; exit 1; }
	@( $(call flat_session,scripts/clock_baseline.tcl,func,slow) ) && \
	    ( $(call flat_session,scripts/clock_baseline.tcl,func,fast) )
	@$(CHECK_PIN) python3 scripts/clock_baseline.py --revision $(BASELINE_NAME) \
	    --session slow=$(BASELINE_OUT)/clock_baseline_func_slow.txt \
	    --session fast=$(BASELINE_OUT)/clock_baseline_func_fast.txt \
	    --views $(CHECK_PART)/views --hold $(BASELINE_OUT)/hold_classes --power $(CLOCK_POWER_RUNS) \
	    --out $(BASELINE_OUT)/summary.txt

# ---- flat timing and skew ----
# Both levels' routed netlists and parasitics, the partition's read into each
# of its copies, in one session per mode and corner. Setup is timed at the
# slow corner and hold at the fast one.
CHECK_MACRO_LIBS   = $(foreach macro,$(PART_MACROS) $(TOP_MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
CHECK_SDC_DIR     ?= flow/constraints
SKEW_LIMIT_PS     ?= 100
FLAT_OUT           = $(CHECKS_OUT)/$(REVISION_NAME).flat
item_mode          = $(word 1,$(subst -, ,$*))
item_corner        = $(word 2,$(subst -, ,$*))

# $(call flat_session,SCRIPT,MODE,CORNER)
define flat_session
log=$(FLAT_OUT)/$(basename $(notdir $(1)))_$(2)_$(3).log; \
mkdir -p $(FLAT_OUT); \
env FLAT_LIBS="$(if $(filter slow,$(3)),$(LAYOUT_SLOW_LIBS),$(LAYOUT_FAST_LIBS)) $(CHECK_MACRO_LIBS)" \
    FLAT_CORNER=$(3) FLAT_MODE=$(2) FLAT_SDC=$(CHECK_SDC_DIR)/tfo_top_$(2).sdc \
    FLAT_TOP_NETLIST=$(REVISION_NETLIST) FLAT_TOP_SPEF=$(REVISION_SPEF) \
    FLAT_PART_NETLIST=$(CHECK_PART_RESULTS)/6_final.v FLAT_PART_SPEF=$(CHECK_PART_RESULTS)/6_final.spef \
    FLAT_REPORT=$(FLAT_OUT) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) \
    $(CHECK_PIN) $(call run_layout,$(1),$$log); \
code=$$?; \
grep -h -E '^(flat_timing|clock_skew|clock_baseline): (PASS|FAIL|DONE)' $$log || echo "$(basename $(notdir $(1))): FAIL: no verdict in $$log"; \
exit $$code
endef

$(SIGNOFF_SUMMARY)/own-flat-%.status $(SIGNOFF_SUMMARY)/own-skew-%.status: private THREADS = $(CHECK_THREADS)

$(SIGNOFF_SUMMARY)/own-flat-%.status:
	$(call item_run,$(call flat_session,scripts/flat_timing.tcl,$(item_mode),$(item_corner)),^flat_timing: (PASS|FAIL))

$(SIGNOFF_SUMMARY)/own-skew-%.status:
	$(call item_run,$(call flat_session,scripts/clock_skew.tcl,$(item_mode),$(item_corner)),^clock_skew: (PASS|FAIL))

#==============================================================================
# Continuous integration
#==============================================================================

# Each step runs even when an earlier one failed, so one run lists every
# failure. A step whose input failed fails too.
CI_STEPS = tools-present test-model test-top-chains bench-part bench-top synth-part synth-top check-vt-part check-vt-top \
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
