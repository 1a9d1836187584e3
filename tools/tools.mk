#------------------------------------------------------------------------------
# tools.mk
# Command lines of synthesis, layout and equivalence
#------------------------------------------------------------------------------

# Included by the Makefile, which sets BUILD, THREADS, LIB_DIR, the RTL lists,
# the constraint files and the content stamps before this file is read.

SYNTH_TOOL ?= gatesyn
PNR_TOOL  ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL   ?= poppy

# A new tool version rebuilds every stage that it runs.
SYNTH_TOOL_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
PNR_TOOL_VERSION  := $(shell $(PNR_TOOL) -version 2>/dev/null)
EQUIV_TOOL_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)

# The tools come with the machine and cannot be installed by the flow.
tools-present:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) signoff; do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_TOOL_VERSION); $(PNR_TOOL_VERSION); $(EQUIV_TOOL_VERSION)"

#==============================================================================
# Layout
#==============================================================================

# One layout step is $(call run_layout,SCRIPT,LOG). The layout include runs
# every step through it, so that no other file names the tool.
run_layout = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# Settings of the layout tool's own, which the layout hooks source before
# the first repair of each level. They are kept in the database.
export LAYOUT_TOOL_SETTINGS := $(abspath tools/hooks/layout_settings.tcl)

# Repair of the router's own on extracted wires, which both levels' hooks
# after detailed routing source.
export LAYOUT_ROUTED_REPAIR := $(abspath tools/hooks/routed_repair.tcl)

# Layer and length settings of the router's own for the core_clk trunk,
# which the trunk script sources once it has named the trunk's nets.
export LAYOUT_TRUNK_ROUTING := $(abspath tools/hooks/trunk_routing.tcl)

#==============================================================================
# Synthesis
#==============================================================================

# Each level is synthesized into run/, and the netlist beside it is replaced
# only when its content changes, so that layout reruns only then.
$(PART_SYNTH_DONE): $(STAMPS)/synth-part $(LIB_DONE)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "synthesis: tfo_part"
	@env LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) SDC_FILE=$(PART_FUNC_SDC) RTL_FILES="$(PART_RTL)" \
	    $(SYNTH_TOOL) tools/synth.tcl part $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log
	@cmp -s $(@D)/tfo_part.v $(PART_NETLIST) || cp $(@D)/tfo_part.v $(PART_NETLIST)
	@touch $@

$(TOP_SYNTH_DONE): $(STAMPS)/synth-top $(LIB_DONE)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@echo "synthesis: tfo_top, partitions as black boxes"
	@env LIB_DIR=$(LIB_DIR) THREADS=$(THREADS) SDC_FILE=$(TOP_FUNC_SDC) RTL_FILES="$(TOP_RTL)" \
	    BLACKBOXES=tfo_part \
	    $(SYNTH_TOOL) tools/synth.tcl top $(@D) > $(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log
	@cmp -s $(@D)/tfo_top.v $(TOP_NETLIST) || cp $(@D)/tfo_top.v $(TOP_NETLIST)
	@touch $@

$(PART_NETLIST): $(PART_SYNTH_DONE) ;
$(TOP_NETLIST): $(TOP_SYNTH_DONE) ;

#==============================================================================
# Placed-design checks
#==============================================================================

# Each mode's constraints are read on the placed DEF, and the macros and
# supplies are checked.
PART_CHECK_DIR = $(BUILD)/tfo_part/check

$(PART_CHECK_DIR)/%.log: $(STAMPS)/check-part $(LIB_DONE)
	@mkdir -p $(@D)
	@echo "placed check: tfo_part, $* mode"
	@env CHECK_LEFS="$(PART_LEFS)" CHECK_LIBS="$(SLOW_LIBS) $(LIB_DIR)/fakeram_256x128.lib" \
	    CHECK_DEF=$(PART_PLACED_DEF) CHECK_SDC=flow/constraints/tfo_part_$*.sdc \
	    $(call run_layout,scripts/check_placed.tcl,$@.part) \
	    || { grep 'placed check' $@.part; mv $@.part $@; exit 1; }
	@mv $@.part $@
	@grep 'placed check: PASS' $@

#==============================================================================
# Equivalence
#==============================================================================

# The placed partition against its RTL, with the scan enable held at 0 and the
# scan outputs off both designs. eqcheck refuses a path through a link, so it
# runs in the real folder.
EQ_PART_DIR = $(BUILD)/tfo_part/eq

$(STAMPS)/eq-part: FORCE | $(PART_PLACED_DEF)
	$(call stamp,tools/eqcheck/job.yaml.in scripts/remove_ports.py $(PART_RTL) $(PART_PLACED_DEF) \
	    $(PART_NETLIST),$(SYNTH_TOOL_VERSION) $(PNR_TOOL_VERSION) $(EQUIV_TOOL_VERSION) $(EQ_WALL_S))

$(EQ_PART_DIR)/passed: $(STAMPS)/eq-part $(LIB_DONE)
	@rm -rf $(EQ_PART_DIR)
	@mkdir -p $(EQ_PART_DIR)/in
	@echo "equivalence: placed tfo_part against the RTL"
	@$(SYNTH_TOOL) ref --top tfo_part --lib $(LIB_DIR)/fakeram_256x128.lib --remove-port scan_out \
	    --findings $(EQ_PART_DIR)/in/ref.found -o $(EQ_PART_DIR)/in/ref.v $(PART_RTL) \
	    > $(EQ_PART_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_PART_DIR)/ref.log; exit 1; }
	@{ for lef in $(PART_LEFS); do echo "read_lef $$lef"; done; \
	   echo "read_def $(PART_PLACED_DEF)"; \
	   echo "write_verilog $(EQ_PART_DIR)/placed.v"; } > $(EQ_PART_DIR)/export.tcl
	@$(call run_layout,$(EQ_PART_DIR)/export.tcl,$(EQ_PART_DIR)/export.log) \
	    || { tail -n 20 $(EQ_PART_DIR)/export.log; exit 1; }
	@python3 scripts/remove_ports.py $(EQ_PART_DIR)/placed.v $(EQ_PART_DIR)/in/net.v --top tfo_part --port scan_out
	@cp -r $(PART_SYNTH_DIR)/run/stages $(EQ_PART_DIR)/in/stages
	@libs=$$(for lib in $(SLOW_LIBS) $(LIB_DIR)/fakeram_256x128.lib; do printf "'%s', " $$(realpath $$lib); done); \
	    sed -e "s|@TOP@|tfo_part|g" -e "s|@LIBS@|$${libs%, }|" -e "s|@CLOCKS@|'core_clk'|" \
	        -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@EXTRA@||" \
	        tools/eqcheck/job.yaml.in > $(EQ_PART_DIR)/job.yaml
	@cd $$(realpath $(EQ_PART_DIR)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
	@touch $@

# The synthesized top against its RTL, partitions and SRAMs compared at their
# pins. With two clocks the pulse guard is off, so crossings rest on the
# sign-off crossing check.
EQ_TOP_DIR = $(BUILD)/tfo_top/eq

$(STAMPS)/eq-top: FORCE | $(TOP_NETLIST)
	$(call stamp,tools/eqcheck/job.yaml.in scripts/remove_ports.py $(TOP_RTL) $(TOP_NETLIST),\
	    $(SYNTH_TOOL_VERSION) $(EQUIV_TOOL_VERSION) $(EQ_WALL_S))

$(EQ_TOP_DIR)/passed: $(STAMPS)/eq-top $(LIB_DONE)
	@rm -rf $(EQ_TOP_DIR)
	@mkdir -p $(EQ_TOP_DIR)/in
	@echo "equivalence: synthesized tfo_top against the RTL"
	@$(SYNTH_TOOL) ref --top tfo_top --blackbox tfo_part $(addprefix --lib ,$(SLOW_LIBS) $(TOP_MACRO_LIBS)) \
	    --remove-port scan_out \
	    --findings $(EQ_TOP_DIR)/in/ref.found -o $(EQ_TOP_DIR)/in/ref.v $(TOP_RTL) \
	    > $(EQ_TOP_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_TOP_DIR)/ref.log; exit 1; }
	@python3 scripts/remove_ports.py $(TOP_NETLIST) $(EQ_TOP_DIR)/in/net.v --top tfo_top --port scan_out
	@cp -r $(TOP_SYNTH_DIR)/run/hints $(EQ_TOP_DIR)/in/stages
	@libs=$$(for lib in $(SLOW_LIBS) $(TOP_MACRO_LIBS); do printf "'%s', " $$(realpath $$lib); done); \
	    sed -e "s|@TOP@|tfo_top|g" -e "s|@LIBS@|$${libs%, }|" -e "s|@CLOCKS@|'core_clk', 'tim_clk'|" \
	        -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@EXTRA@|control_rule: off|" \
	        tools/eqcheck/job.yaml.in > $(EQ_TOP_DIR)/job.yaml
	@cd $$(realpath $(EQ_TOP_DIR)) && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
	@touch $@
