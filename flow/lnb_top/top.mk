# ==============================================================================
# top.mk : lnb_top flow stages
# ==============================================================================

# Paths are relative to the project root, where make runs. ORFS runs in its
# own folder and gets absolute ones.
TOP_BUILD    := build/lnb_top
TOP_FLOW     := flow/lnb_top
TOP_ORFS     := $(TOP_BUILD)/orfs
TOP_RESULTS  := $(TOP_ORFS)/results/asap7/lnb_top/base
TOP_REPORTS  := $(TOP_ORFS)/reports/asap7/lnb_top/base
NUM_CORES    ?= 9
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3

TOP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ------------------------------------------------------------------------------
# Partition views and the cell list
# ------------------------------------------------------------------------------

# The partition's own rules build its views and the cell list, and CI derives
# the list before any level starts. Absolute paths keep this file from starting
# those rules, so that no top target writes into the partition's or the cell
# list's folders: a missing view or list stops the top instead.
TOP_PART_SOURCE ?= $(abspath build/lnb_part/abstract)
PART_OUTLINE  := flow/lnb_part/outline.tcl
CELLS_MK      := $(abspath build/cells/cells.mk)
CELLS_TCL     := $(abspath build/cells/cells.tcl)

# The top works on its own copy of the views, so that a partition run that
# rewrites them cannot change the inputs halfway through the top's stages.
# A view written before the partition's clock tree has no insertion delay of
# its own and takes the partition's figure for the corner. A view written
# after the tree is copied unchanged.
PART_INSERTION_SS ?= $(shell sed -n 's/^set part_clock_latency_ss *//p' flow/lnb_part/clock.tcl)
PART_INSERTION_TT ?= $(shell sed -n 's/^set part_clock_latency_tt *//p' flow/lnb_part/clock.tcl)
PART_INSERTION_FF ?= $(shell sed -n 's/^set part_clock_latency_ff *//p' flow/lnb_part/clock.tcl)
PART_VIEW     := $(TOP_BUILD)/part_view
PART_LEF      := $(PART_VIEW)/lnb_part.lef
PART_LIB_SLOW := $(PART_VIEW)/lnb_part_ss.lib
PART_LIB_FAST := $(PART_VIEW)/lnb_part_ff.lib

-include $(CELLS_MK)

export PART_LEF PART_LIB_SLOW PART_LIB_FAST PART_OUTLINE

$(PART_LEF): $(TOP_PART_SOURCE)/lnb_part.lef
	mkdir -p $(PART_VIEW)
	cp $< $@

$(PART_VIEW)/lnb_part_%.lib: $(TOP_PART_SOURCE)/lnb_part_%.lib flow/lnb_top/part_view.py flow/lnb_part/clock.tcl
	mkdir -p $(PART_VIEW)
	$(PYTHON) flow/lnb_top/part_view.py $< $@ --insertion-ps $(PART_INSERTION_$(call top_upper,$*))

top_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so the flops are kept to DFFHQN for the scan swap.
# The platform resets DONT_USE_CELLS unless it comes from the command line.
TOP_DONT_USE = $(CELLS_DONT_USE) DFFHQx4_ASAP7_75t_*

TOP_ORFS_MAKE = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_ORFS)) \
	TOP_ROOT=$(CURDIR) TOP_RTL="$(abspath $(TOP_RTL))" NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-pins top-pdn top-scan top-place top-cts top-grt top-route top-eco top-fix top-hold top-final \
        top-gds top-timing top-cuts top-picture top-routed-picture \
        top-final-cells top-final-check top-clean

top-synth: $(TOP_BUILD)/1_synth.v

$(TOP_BUILD)/synth.sig: content-force
	$(call content_sign,design.json $(TOP_RTL) $(TOP_FLOW)/config.mk constraints/lnb_top.sdc $(CELLS_MK))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.sig
	mkdir -p $(TOP_BUILD)
	rm -f $(TOP_RESULTS)/1_*
	$(TOP_ORFS_MAKE) $(abspath $(TOP_RESULTS))/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

# ------------------------------------------------------------------------------
# Own stages, one database each
# ------------------------------------------------------------------------------

TOP_OPENROAD = taskset -c $(TOP_CPUS) openroad -exit -no_init -threads $(NUM_CORES)
TOP_CPUS    ?= 0-$(shell echo $$(( $(NUM_CORES) - 1 )))
TOP_TIME     = /usr/bin/time -f 'elapsed %e s, peak memory %M kB'
TOP_COMMON   = $(TOP_FLOW)/common.tcl flow/common/kit.tcl $(CELLS_TCL) $(PART_LEF) $(PART_LIB_SLOW) $(PART_LIB_FAST)

# One signature and one database a stage. A failed stage leaves no database.
# A stage that keeps an earlier round's database copies it with its old date,
# which would leave it older than its signature, so the result is touched.
define top_stage
$(TOP_BUILD)/$(1).sig: content-force | $(2) $(TOP_COMMON)
	$$(call content_sign,$(2) $(TOP_FLOW)/$(3).tcl $(TOP_COMMON),$(NUM_CORES))

$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/$(1).sig
	TOP_THREADS=$(NUM_CORES) $(TOP_TIME) $(TOP_OPENROAD) -log $(TOP_BUILD)/$(1).log $(TOP_FLOW)/$(3).tcl \
	  || { rm -f $$@; exit 1; }
	@test -f $$@ && ! grep -q '^\[ERROR' $(TOP_BUILD)/$(1).log || { rm -f $$@; echo "$(1) failed"; exit 1; }
	@touch $$@
endef

$(eval $(call top_stage,2_1_floorplan,$(TOP_BUILD)/1_synth.v $(PART_OUTLINE) constraints/lnb_top.sdc,floorplan))
$(eval $(call top_stage,2_2_pins,$(TOP_BUILD)/2_1_floorplan.odb constraints/lnb_top_pins.tcl,pins))
$(eval $(call top_stage,2_3_pdn,$(TOP_BUILD)/2_2_pins.odb $(PART_OUTLINE),pdn))
$(eval $(call top_stage,2_4_scan,$(TOP_BUILD)/2_3_pdn.odb flow/common/scan.tcl,scan))
$(eval $(call top_stage,3_place,$(TOP_BUILD)/2_4_scan.odb flow/common/scan.tcl,place))
$(eval $(call top_stage,4_cts,$(TOP_BUILD)/3_place.odb,cts))
$(eval $(call top_stage,5_1_grt,$(TOP_BUILD)/4_cts.odb,global_route))
$(eval $(call top_stage,5_2_route,$(TOP_BUILD)/5_1_grt.odb,detail_route))
$(eval $(call top_stage,5_3_eco,$(TOP_BUILD)/5_2_route.odb flow/common/eco.tcl flow/lnb_top/repair.tcl,eco))
$(eval $(call top_stage,5_4_fix,$(TOP_BUILD)/5_3_eco.odb $(TOP_BUILD)/5_3_eco.spef flow/common/eco.tcl flow/lnb_top/repair.tcl,fix))
$(eval $(call top_stage,5_5_hold,$(TOP_BUILD)/5_4_fix.odb $(TOP_BUILD)/5_4_fix.spef flow/common/eco.tcl flow/lnb_top/repair.tcl,hold))
$(eval $(call top_stage,6_final,$(TOP_BUILD)/5_5_hold.odb,final))

top-floorplan: $(TOP_BUILD)/2_1_floorplan.odb
top-pins:      $(TOP_BUILD)/2_2_pins.odb
top-pdn:       $(TOP_BUILD)/2_3_pdn.odb
top-scan:      $(TOP_BUILD)/2_4_scan.odb
top-place:     $(TOP_BUILD)/3_place.odb
top-cts:       $(TOP_BUILD)/4_cts.odb
top-grt:       $(TOP_BUILD)/5_1_grt.odb
top-route:     $(TOP_BUILD)/5_2_route.odb
top-eco:       $(TOP_BUILD)/5_3_eco.odb
top-fix:       $(TOP_BUILD)/5_4_fix.odb
top-hold:      $(TOP_BUILD)/5_5_hold.odb
top-final:     $(TOP_BUILD)/6_final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The SRAM macros inside the partition's GDS have no layout in the kit and
# stay empty cells, as at the partition.

TOP_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
               $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TOP_KIT_GDS  = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PART_GDS    ?= $(abspath build/lnb_part/final.gds)

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
$(TOP_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(PART_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_KIT_LEFS) $(PART_LEF) --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/klayout.lyt $(PART_GDS)
	GDS_ALLOW_EMPTY='fake(ram|ram7|regfile)_.*' $(TOP_TIME) klayout -zz \
	  -rd design_name=lnb_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_KIT_GDS) $(PART_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(TOP_BUILD)/final.partial.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_BUILD)/gds.log
	mv $(TOP_BUILD)/final.partial.gds $@

top-gds: $(TOP_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Reports on the top
# ------------------------------------------------------------------------------

# TOP_STAGE names the database, placed by default.
TOP_STAGE ?= 3_place

top-timing: $(TOP_BUILD)/$(TOP_STAGE).odb
	TOP_STAGE=$(TOP_STAGE) $(TOP_OPENROAD) -log $(TOP_BUILD)/$(TOP_STAGE)_timing.log $(TOP_FLOW)/report_timing.tcl

top-cuts: $(TOP_BUILD)/3_place.odb
	$(TOP_OPENROAD) -log $(TOP_BUILD)/3_place_cuts.log $(TOP_FLOW)/cut_count.tcl

# A picture of the placed top, small enough for the README
TOP_PICTURE = klayout -zz -rd tech=$(TOP_BUILD)/klayout.lyt

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/3_place.odb
	$(TOP_OPENROAD) -log $(TOP_BUILD)/3_place_def.log $(TOP_FLOW)/write_def.tcl

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/3_place.def $(TOP_BUILD)/klayout.lyt flow/common/picture.py
	$(TOP_PICTURE) -rd layout=$< -rd image=$@ -rd width=900 \
	  -rd layers="19" -r flow/common/picture.py
	@test $$(stat -c %s $@) -lt 204800 || { echo "$@ is over 200 KB"; exit 1; }

top-picture: $(TOP_BUILD)/placed.png

# The routed picture shows the top's cells and wires over the partitions' outlines.
$(TOP_BUILD)/routed.png: $(TOP_BUILD)/final.gds $(TOP_BUILD)/klayout.lyt flow/common/picture.py
	$(TOP_PICTURE) -rd layout=$< -rd image=$@ -rd width=900 \
	  -rd layers="11 20 30 40 50 60 70" -r flow/common/picture.py
	@test $$(stat -c %s $@) -lt 204800 || { echo "$@ is over 200 KB"; exit 1; }

top-routed-picture: $(TOP_BUILD)/routed.png

# ------------------------------------------------------------------------------
# Reports on the routed top
# ------------------------------------------------------------------------------

top-final-cells: $(TOP_BUILD)/6_final.odb
	$(PYTHON) scripts/cells/cell_list.py report --level lnb_top --design $(TOP_BUILD)/final.odb \
	  --approved build/cells/approved.txt --block lnb_part --out build/cells/lnb_top.final.txt

top-final-check: $(TOP_BUILD)/6_final.odb
	CHECK_ODB=$(TOP_BUILD)/final.odb openroad -no_init -no_splash -exit \
	  scripts/checks/floorplan_check_top.tcl 2>&1 | tee $(TOP_BUILD)/final_floorplan_check.txt

top-clean:
	rm -rf $(TOP_BUILD)
