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
# Hand-off folders
#==============================================================================

# One folder per level and revision, copied from the files that the level's
# whole sign-off run judged. The hand-off builds no layout: its targets have
# no prerequisites that make could rebuild, a missing file fails it, and only
# the tops' views are written, from the judged databases, where they are
# missing or older than the database. Each level's hand-off GDS is then held
# to the SHA-256 that its run's report.json gives for the judged GDS. The
# partition's folder serves both revisions, so each top's hand-off first
# checks that it was built on the partition views that are handed off.

PART_HANDOFF_REPORT   ?= $(BUILD)/signoff/tfo_part.full/report.json
TOP_HANDOFF_REPORT    ?= $(BUILD)/signoff/tfo_top.full/report.json
NARROW_HANDOFF_REPORT ?= $(BUILD)/signoff/tfo_top_narrow.full/report.json

# $(call handoff_need,FILES)
define handoff_need
for file in $(1); do \
    [ -s $$file ] || { echo "hand-off: FAIL: $$file is missing; make signoff builds and judges it"; exit 1; }; \
done
endef

# $(call handoff_views,FOLDER,ODB,SPEF)
define handoff_views
if [ ! -s $(1)/tfo_top.lef ] || [ $(2) -nt $(1)/tfo_top.lef ]; then \
    echo "views: tfo_top abstract and timing models from $(2)"; \
    $(call top_views,$(1),$(2),$(3)); \
fi
endef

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

# $(call handoff_gds,FOLDER,NAME,JUDGED_GDS,REPORT)
define handoff_gds
python3 scripts/handoff_check.py --report $(4) --judged $(3) --gds $(1)/$(2).gds > $(1)/gds_check.txt \
    || { cat $(1)/gds_check.txt; exit 1; }; \
cat $(1)/gds_check.txt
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
  echo "  gds_check.txt         the GDS against the SHA-256 that its sign-off run judged"; \
  echo ""; \
  echo "The layout has one parasitic extraction, since the kit has one set of RC"; \
  echo "rules: the three SPEF files are the same extraction under each corner's"; \
  echo "name, so that a flow that reads one per corner finds it. Timing through"; \
  echo "the SRAMs rests on their typical-only views and is an estimate."; \
  $(if $(5),echo "$(5)";) \
} > $(1)/README.txt
endef

PART_HANDOFF_NOTE = The partition tfo_part (instances u_part_0 to u_part_3) is in ../tfo_part, which serves both revisions.

PART_HANDOFF_FILES   = $(PART_RESULTS)/6_final.odb $(PART_GDS) $(PART_VIEWS)/tfo_part.lef $(PART_RESULTS)/6_final.v \
                       $(PART_RESULTS)/6_final.spef $(PART_ROUTED_DEF) $(PART_HANDOFF_REPORT)
TOP_HANDOFF_FILES    = $(TOP_RESULTS)/6_final.odb $(TOP_FINAL_GDS) $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
                       $(TOP_FINAL_DEF) $(TOP_HANDOFF_REPORT)
NARROW_HANDOFF_FILES = $(NARROW_ODB) $(NARROW_GDS) $(NARROW_NETLIST) $(NARROW_SPEF) $(NARROW_FINAL_DEF) \
                       $(NARROW_HANDOFF_REPORT)

.PHONY: handoff handoff-part handoff-top handoff-top-narrow handoff-partition-views

handoff: handoff-part handoff-top handoff-top-narrow

handoff-part:
	@$(call handoff_need,$(PART_HANDOFF_FILES))
	@$(call handoff_files,$(HANDOFF)/tfo_part,tfo_part,$(PART_RESULTS)/6_final.odb,$(PART_GDS),$(PART_VIEWS),$(PART_RESULTS)/6_final.v,$(PART_RESULTS)/6_final.spef,$(PART_ROUTED_DEF),$(PART_SDCS))
	@$(call handoff_gds,$(HANDOFF)/tfo_part,tfo_part,$(PART_GDS),$(PART_HANDOFF_REPORT))
	@$(call handoff_readme,$(HANDOFF)/tfo_part,tfo_part,tfo_part: partition of both revisions,It is routed on M1 to M5. The abstract blocks M1 to M5 and leaves the M5 supply straps open.,)
	@echo "hand-off: tfo_part in $(HANDOFF)/tfo_part"; ls $(HANDOFF)/tfo_part

# The partition views that a top was built on must be those handed off.
handoff-partition-views:
	@$(call handoff_need,$(PART_VIEWS)/tfo_part.lef)
	@for view in tfo_part.lef $(HANDOFF_CORNERS:%=tfo_part_%.lib); do \
	    cmp -s $(TOP_PART_VIEWS)/$$view $(PART_VIEWS)/$$view \
	        || { echo "hand-off: FAIL: $(TOP_PART_VIEWS)/$$view differs from the partition's $(PART_VIEWS)/$$view"; exit 1; }; \
	done

# The base top's pins must still be those of the committed base pin file.
handoff-top: handoff-partition-views
	@$(call handoff_need,$(TOP_HANDOFF_FILES))
	@$(call handoff_views,$(TOP_VIEWS),$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef)
	@$(call handoff_files,$(HANDOFF)/tfo_top,tfo_top,$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL_GDS),$(TOP_VIEWS),$(TOP_RESULTS)/6_final.v,$(TOP_RESULTS)/6_final.spef,$(TOP_FINAL_DEF),$(TOP_SDCS))
	@$(call handoff_gds,$(HANDOFF)/tfo_top,tfo_top,$(TOP_FINAL_GDS),$(TOP_HANDOFF_REPORT))
	@python3 scripts/pin_compare.py $(BASE_PINS) $(TOP_FINAL_DEF) > $(HANDOFF)/tfo_top/pin_compare.txt \
	    || { cat $(HANDOFF)/tfo_top/pin_compare.txt; exit 1; }
	@$(call handoff_readme,$(HANDOFF)/tfo_top,tfo_top,tfo_top: base revision,It is routed on M1 to M7 with supply on M8 and M9. The abstract blocks M1 to M8 and leaves the M9 supply straps open. pin_compare.txt compares its pins with the committed base pin file.,$(PART_HANDOFF_NOTE) The GDS holds the partition's layout in its four places.)
	@echo "hand-off: tfo_top in $(HANDOFF)/tfo_top"; ls $(HANDOFF)/tfo_top

handoff-top-narrow: handoff-partition-views
	@$(call handoff_need,$(NARROW_HANDOFF_FILES))
	@$(call handoff_views,$(NARROW_VIEWS),$(NARROW_ODB),$(NARROW_SPEF))
	@$(call handoff_files,$(HANDOFF)/tfo_top_narrow,tfo_top,$(NARROW_ODB),$(NARROW_GDS),$(NARROW_VIEWS),$(NARROW_NETLIST),$(NARROW_SPEF),$(NARROW_FINAL_DEF),$(TOP_SDCS))
	@$(call handoff_gds,$(HANDOFF)/tfo_top_narrow,tfo_top,$(NARROW_GDS),$(NARROW_HANDOFF_REPORT))
	@python3 scripts/pin_compare.py $(BASE_PINS) $(NARROW_FINAL_DEF) > $(HANDOFF)/tfo_top_narrow/pin_compare.txt \
	    || { cat $(HANDOFF)/tfo_top_narrow/pin_compare.txt; exit 1; }
	@$(call handoff_readme,$(HANDOFF)/tfo_top_narrow,tfo_top,tfo_top: narrowed revision with the east 8 % ceded,It has the cell name and ports of the base revision in ../tfo_top and replaces it. pin_compare.txt compares its pins with the base pin file.,$(PART_HANDOFF_NOTE) The GDS holds the partition's layout in its four places.)
	@echo "hand-off: narrowed tfo_top in $(HANDOFF)/tfo_top_narrow"; ls $(HANDOFF)/tfo_top_narrow
