#------------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both revisions and pin comparison
#------------------------------------------------------------------------------

# Included by the Makefile after flow/layout.mk and flow/narrow.mk, whose
# layout folders, views and results it reads.

HANDOFF            ?= $(LAYOUT_BUILD)/handoff
HANDOFF_CORNERS    =  slow typical fast
BASE_PINS          =  runs/pins/tfo_top_base.pins

# ---- narrowed revision ----
# The narrowed layout include names the same folder and final files, and
# copies the routed database, netlist and parasitics beside them.
NARROW_LAYOUT      ?= $(LAYOUT_BUILD)/tfo_top_narrow
NARROW_FINAL_DEF   ?= $(NARROW_LAYOUT)/tfo_top_narrow_final.def
NARROW_GDS         ?= $(NARROW_LAYOUT)/tfo_top_narrow.gds
NARROW_ODB         ?= $(NARROW_LAYOUT)/tfo_top_narrow.odb
NARROW_NETLIST     ?= $(NARROW_LAYOUT)/tfo_top_narrow.v
NARROW_SPEF        ?= $(NARROW_LAYOUT)/tfo_top_narrow.spef
NARROW_VIEWS       ?= $(NARROW_LAYOUT)/views

#==============================================================================
# Pin comparison
#==============================================================================

.PHONY: test-pin-compare pin-compare

test-pin-compare:
	@python3 tests/pin_compare_test.py

pin-compare: $(NARROW_FINAL_DEF)
	@python3 scripts/pin_compare.py $(BASE_PINS) $(NARROW_FINAL_DEF)

#==============================================================================
# Views of the narrowed top
#==============================================================================

# As for the base top: one session per corner, on the routed database and
# its extraction, with the partition's and the SRAMs' models of that corner.
$(NARROW_VIEWS)/tfo_top.lef: $(NARROW_ODB) $(NARROW_SPEF) flow/scripts/write_views.tcl $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	@echo "views: narrowed tfo_top abstract and timing models"
	@grep -v -e '^ *set_driving_cell' -e '^ *set_case_analysis' $(TOP_FUNC_SDC) > $(@D)/tfo_top_views.sdc
	@for corner in slow typical fast; do \
	    case $$corner in \
	        slow) libs="$(LAYOUT_SLOW_LIBS)";; \
	        typical) libs="$(LAYOUT_TYPICAL_LIBS)";; \
	        fast) libs="$(LAYOUT_FAST_LIBS)";; \
	    esac; \
	    env LAYOUT_ODB=$(NARROW_ODB) VIEW_SPEF=$(NARROW_SPEF) \
	        VIEW_SDC=$(@D)/tfo_top_views.sdc VIEW_CORNER=$$corner VIEW_DIR=$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	        VIEW_LIBS="$$libs $(TOP_SRAM_LIBS) $(abspath $(TOP_PART_VIEWS))/tfo_part_$$corner.lib" \
	        VIEW_TOP_LAYER=M9 VIEW_ABSTRACT=$$([ $$corner = slow ] && echo 1 || echo 0) \
	        $(LAYOUT_PIN) $(call run_layout,flow/scripts/write_views.tcl,$(@D)/views_$$corner.log) \
	        || { tail -n 20 $(@D)/views_$$corner.log; exit 1; }; \
	done

#==============================================================================
# Hand-off folders
#==============================================================================

# One folder per level and revision. The partition's folder serves both
# revisions, so each top's hand-off first checks that it was built on the
# partition views that are handed off.

# $(call handoff_files,FOLDER,NAME,ODB,GDS,VIEWS,NETLIST,SPEF,DEF,SDCS)
define handoff_files
rm -rf $(1) && mkdir -p $(1) && \
    cp $(3) $(1)/$(2).odb && \
    cp $(4) $(1)/$(2).gds && \
    cp $(5)/$(2).lef $(HANDOFF_CORNERS:%=$(5)/$(2)_%.lib) $(HANDOFF_CORNERS:%=$(5)/$(2)_%_clock.txt) $(1)/ && \
    cp $(6) $(1)/$(2).v && \
    for corner in $(HANDOFF_CORNERS); do cp $(7) $(1)/$(2)_$$corner.spef || exit 1; done && \
    cp $(9) $(1)/ && \
    python3 scripts/pin_compare.py $(8) --write $(1)/$(2).pins
endef

# $(call handoff_readme,FOLDER,NAME,TITLE,LAYOUT,NOTE)
define handoff_readme
{ echo "$(3)"; \
  echo ""; \
  echo "Cell $(2), die $$(grep '^die ' $(1)/$(2).pins | cut -d' ' -f2-) um. $(4)"; \
  echo ""; \
  echo "  $(2).odb              routed database"; \
  echo "  $(2).gds              layout"; \
  echo "  $(2).lef              abstract"; \
  echo "  $(2)_slow.lib         timing model, SS, 0.63 V, 100 C"; \
  echo "  $(2)_typical.lib      timing model, TT, 0.70 V, 25 C"; \
  echo "  $(2)_fast.lib         timing model, FF, 0.77 V, 0 C"; \
  echo "  $(2)_CORNER_clock.txt register clock arrival behind the clock pin, per corner"; \
  echo "  $(2).v                routed netlist"; \
  echo "  $(2)_slow.spef        parasitics, SS"; \
  echo "  $(2)_typical.spef     parasitics, TT"; \
  echo "  $(2)_fast.spef        parasitics, FF"; \
  echo "  $(2)_func.sdc         constraints, functional mode"; \
  echo "  $(2)_shift.sdc        constraints, scan shift mode"; \
  echo "  $(2).pins             pin order: side, order along the edge, position, layer, shape"; \
  echo ""; \
  echo "The layout has one parasitic extraction, since the kit has one set of RC"; \
  echo "rules: the three SPEF files are the same extraction under each corner's"; \
  echo "name, so that a flow that reads one per corner finds it. Timing through"; \
  echo "the SRAMs rests on their typical-only views and is an estimate."; \
  $(if $(5),echo "$(5)";) \
} > $(1)/README.txt
endef

PART_HANDOFF_NOTE = The partition tfo_part (instances u_part_0 to u_part_3) is in ../tfo_part, which serves both revisions.

.PHONY: handoff handoff-part handoff-top handoff-top-narrow handoff-partition-views

handoff: handoff-part handoff-top handoff-top-narrow

handoff-part: $(PART_GDS) $(PART_VIEWS)/tfo_part.lef $(PART_ROUTED_DEF)
	@$(call handoff_files,$(HANDOFF)/tfo_part,tfo_part,$(PART_RESULTS)/6_final.odb,$(PART_GDS),$(PART_VIEWS),$(PART_RESULTS)/6_final.v,$(PART_RESULTS)/6_final.spef,$(PART_ROUTED_DEF),$(PART_SDCS))
	@$(call handoff_readme,$(HANDOFF)/tfo_part,tfo_part,tfo_part: partition of both revisions,It is routed on M1 to M5. The abstract blocks M1 to M5 and leaves the M5 supply straps open.,)
	@echo "hand-off: tfo_part in $(HANDOFF)/tfo_part"; ls $(HANDOFF)/tfo_part

# The partition views that a top was built on must be those handed off.
handoff-partition-views: $(PART_VIEWS)/tfo_part.lef
	@for view in tfo_part.lef $(HANDOFF_CORNERS:%=tfo_part_%.lib); do \
	    cmp -s $(TOP_PART_VIEWS)/$$view $(PART_VIEWS)/$$view \
	        || { echo "hand-off: FAIL: $(TOP_PART_VIEWS)/$$view differs from the partition's $(PART_VIEWS)/$$view"; exit 1; }; \
	done

# The base top's pins must still be those of the committed base pin file.
handoff-top: $(TOP_FINAL_DEF) $(TOP_VIEWS)/tfo_top.lef handoff-partition-views
	@$(call handoff_files,$(HANDOFF)/tfo_top,tfo_top,$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL_GDS),$(TOP_VIEWS),$(TOP_RESULTS)/6_final.v,$(TOP_RESULTS)/6_final.spef,$(TOP_FINAL_DEF),$(TOP_SDCS))
	@python3 scripts/pin_compare.py $(BASE_PINS) $(TOP_FINAL_DEF) > $(HANDOFF)/tfo_top/pin_compare.txt \
	    || { cat $(HANDOFF)/tfo_top/pin_compare.txt; exit 1; }
	@$(call handoff_readme,$(HANDOFF)/tfo_top,tfo_top,tfo_top: base revision,It is routed on M1 to M7 with supply on M8 and M9. The abstract blocks M1 to M8 and leaves the M9 supply straps open. pin_compare.txt compares its pins with the committed base pin file.,$(PART_HANDOFF_NOTE) The GDS holds the partition's layout in its four places.)
	@echo "hand-off: tfo_top in $(HANDOFF)/tfo_top"; ls $(HANDOFF)/tfo_top

handoff-top-narrow: $(NARROW_FINAL_DEF) $(NARROW_GDS) $(NARROW_NETLIST) $(NARROW_VIEWS)/tfo_top.lef handoff-partition-views
	@$(call handoff_files,$(HANDOFF)/tfo_top_narrow,tfo_top,$(NARROW_ODB),$(NARROW_GDS),$(NARROW_VIEWS),$(NARROW_NETLIST),$(NARROW_SPEF),$(NARROW_FINAL_DEF),$(TOP_SDCS))
	@python3 scripts/pin_compare.py $(BASE_PINS) $(NARROW_FINAL_DEF) > $(HANDOFF)/tfo_top_narrow/pin_compare.txt \
	    || { cat $(HANDOFF)/tfo_top_narrow/pin_compare.txt; exit 1; }
	@$(call handoff_readme,$(HANDOFF)/tfo_top_narrow,tfo_top,tfo_top: narrowed revision with the east 8 % ceded,It has the cell name and ports of the base revision in ../tfo_top and replaces it. pin_compare.txt compares its pins with the base pin file.,$(PART_HANDOFF_NOTE) The GDS holds the partition's layout in its four places.)
	@echo "hand-off: narrowed tfo_top in $(HANDOFF)/tfo_top_narrow"; ls $(HANDOFF)/tfo_top_narrow
