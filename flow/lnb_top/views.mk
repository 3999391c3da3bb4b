# ==============================================================================
# views.mk : lnb_top abstract, timing views and the hand-off folder
# ==============================================================================

# The views and the hand-off read both levels from HANDOFF_BUILD. It can name
# a copy of the build folder with the same layout, so that they can be made
# while a level is being rebuilt. Only the build folder itself has rules that
# make the inputs, so a copy that lacks a file stops the target.
HANDOFF_BUILD  ?= $(BUILD)
TOP_VIEWS_ODB  ?= $(HANDOFF_BUILD)/lnb_top/final.odb
TOP_VIEWS_SPEF ?= $(HANDOFF_BUILD)/lnb_top/final.spef
TOP_VIEWS_PART ?= $(HANDOFF_BUILD)/lnb_top/part_view
TOP_VIEWS      ?= $(HANDOFF_BUILD)/lnb_top/abstract

.PHONY: top-views top-views-check handoff handoff-part handoff-collect

# The final stage writes these beside its database.
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/6_final.odb ;

# ------------------------------------------------------------------------------
# LEF abstract and timing views
# ------------------------------------------------------------------------------

TOP_VIEWS_COMMON = $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/common.tcl flow/common/kit.tcl flow/common/view_checks.tcl
TOP_VIEWS_RUN    = TOP_VIEWS=$(TOP_VIEWS) TOP_VIEWS_ODB=$(TOP_VIEWS_ODB) TOP_VIEWS_SPEF=$(TOP_VIEWS_SPEF) \
                   $(TOP_TIME) $(TOP_OPENROAD)

$(TOP_VIEWS)/lnb_top.lef.sig: content-force | $(TOP_VIEWS_ODB)
	$(call content_sign,$(TOP_VIEWS_ODB) $(TOP_VIEWS_COMMON))

$(TOP_VIEWS)/lnb_top.lef: $(TOP_VIEWS)/lnb_top.lef.sig
	rm -f $@
	TOP_VIEW=lef $(TOP_VIEWS_RUN) -log $(TOP_VIEWS)/abstract_lef.log $(TOP_FLOW)/abstract.tcl || { rm -f $@; exit 1; }
	@test -f $@ && ! grep -q '^\[ERROR' $(TOP_VIEWS)/abstract_lef.log || { rm -f $@; echo "lef view failed"; exit 1; }

$(TOP_VIEWS)/lnb_top_%.lib.sig: content-force | $(TOP_VIEWS_ODB) $(TOP_VIEWS_SPEF) $(TOP_VIEWS_PART)/lnb_part_%.lib
	$(call content_sign,$(TOP_VIEWS_ODB) $(TOP_VIEWS_SPEF) $(TOP_VIEWS_PART)/lnb_part_$*.lib $(TOP_VIEWS_COMMON) \
	  constraints/lnb_top_views.sdc constraints/lnb_top.sdc)

# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output and hides hold misses.
$(TOP_VIEWS)/lnb_top_%.lib: $(TOP_VIEWS)/lnb_top_%.lib.sig
	rm -f $@
	TOP_VIEW=$* TOP_VIEWS_PART_LIB=$(TOP_VIEWS_PART)/lnb_part_$*.lib $(TOP_VIEWS_RUN) \
	  -log $(TOP_VIEWS)/abstract_$*.log $(TOP_FLOW)/abstract.tcl || { rm -f $@; exit 1; }
	@test -f $@ && ! grep -q '^\[ERROR' $(TOP_VIEWS)/abstract_$*.log || { rm -f $@; echo "$* view failed"; exit 1; }

# Kept when made on the way to a view: the signatures, and the TT partition
# view that the top's own stages never ask for
.PRECIOUS: $(TOP_VIEWS)/lnb_top_%.lib.sig $(TOP_VIEWS_PART)/lnb_part_%.lib

TOP_VIEW_FILES = $(TOP_VIEWS)/lnb_top.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/lnb_top_$(corner).lib)

top-views: $(TOP_VIEW_FILES)

top-views-check: $(TOP_VIEW_FILES)
	taskset -c $(TOP_CPUS) $(PYTHON) scripts/handoff/check_views.py --views $(TOP_VIEWS) --cell lnb_top \
	  | tee $(TOP_VIEWS)/check.txt

# ------------------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------------------

HANDOFF      ?= $(BUILD)/handoff
HANDOFF_RUNS ?=
HANDOFF_PART := $(HANDOFF_BUILD)/lnb_part
HANDOFF_TOP  := $(HANDOFF_BUILD)/lnb_top

# Name in the hand-off folder, then source. The mode files read their common
# file as constraints/NAME, so the SDC keep that folder.
HANDOFF_PART_FILES = \
	lnb_part.gds=$(HANDOFF_PART)/final.gds \
	lnb_part.lef=$(HANDOFF_PART)/abstract/lnb_part.lef \
	$(foreach corner,ss tt ff,lnb_part_$(corner).lib=$(HANDOFF_PART)/abstract/lnb_part_$(corner).lib) \
	lnb_part.v=$(HANDOFF_PART)/abstract/lnb_part.v \
	$(foreach corner,ss tt ff,lnb_part_$(corner).spef=$(HANDOFF_PART)/abstract/lnb_part_$(corner).spef) \
	lnb_part_cells.txt=$(HANDOFF_BUILD)/cells/lnb_part.final.txt \
	$(foreach name,lnb_part_func lnb_part_shift lnb_part_ports,constraints/$(name).sdc=constraints/$(name).sdc)

HANDOFF_TOP_FILES = \
	lnb_top.gds=$(HANDOFF_TOP)/final.gds \
	lnb_top.lef=$(TOP_VIEWS)/lnb_top.lef \
	$(foreach corner,ss tt ff,lnb_top_$(corner).lib=$(TOP_VIEWS)/lnb_top_$(corner).lib) \
	lnb_top.v=$(HANDOFF_TOP)/final.v \
	lnb_top.spef=$(HANDOFF_TOP)/final.spef \
	lnb_top_cells.txt=$(HANDOFF_BUILD)/cells/lnb_top.final.txt \
	$(foreach name,lnb_top_func lnb_top_shift lnb_top,constraints/$(name).sdc=constraints/$(name).sdc) \
	cell_list.py=scripts/cells/cell_list.py

handoff_sources = $(foreach pair,$(1),$(lastword $(subst =, ,$(pair))))

# The cell reports of the build folder come from the levels' own targets.
$(CELLS_BUILD)/lnb_part.final.txt: $(PART_BUILD)/final.odb scripts/cells/cell_list.py
	$(MAKE) --no-print-directory part-final-cells

$(CELLS_BUILD)/lnb_top.final.txt: $(TOP_BUILD)/6_final.odb scripts/cells/cell_list.py
	$(MAKE) --no-print-directory top-final-cells

# The partition's files are made first, because the top's rules only read
# its views and never start its flow.
handoff:
	$(MAKE) --no-print-directory handoff-part
	$(MAKE) --no-print-directory handoff-collect

handoff-part: $(call handoff_sources,$(HANDOFF_PART_FILES))

handoff-collect: $(call handoff_sources,$(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES)) \
                 scripts/handoff/handoff.py scripts/handoff/check_views.py scripts/handoff/check_views.tcl
	taskset -c $(TOP_CPUS) $(PYTHON) scripts/handoff/handoff.py --out $(HANDOFF) --runs "$(HANDOFF_RUNS)" \
	  $(HANDOFF_PART_FILES) $(HANDOFF_TOP_FILES)
