# ==============================================================================
# part.mk : lnb_part flow from synthesis to the timing views
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
PDK_ROOT      ?= /opt/pdk
PART_DESIGN   ?= designs/lnb_part.json
PART_BUILD    := build/lnb_part
CELLS_BUILD   := build/cells
PART_THREADS  := 8
PART_LATE_THREADS := 8
PART_LOGS     := $(PART_BUILD)/logs
PART_REPORTS  := $(PART_BUILD)/reports
PART_RTL      := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PART_DESIGN))
PART_TIME     := /usr/bin/time -f 'elapsed %e s, peak memory %M kB'

# Each stage runs in a fresh session and logs its run time and memory.
PART_ENV = PART_BUILD=$(abspath $(PART_BUILD)) CELLS_TCL=$(abspath $(CELLS_BUILD))/cells.tcl PART_THREADS=$(PART_THREADS)
part_run = mkdir -p $(PART_LOGS) && $(PART_ENV) $(3) $(PART_TIME) openroad -no_init -no_splash -exit -threads $(or $(4),$(PART_THREADS)) $(1) 2>&1 | tee $(PART_LOGS)/$(2).log

.PHONY: cells cells-test part-synth part-floorplan part-pdn part-scan part-place part-timing \
        part-cells part-floorplan-check part-floorplan-check-test part-abstract part-ci content-force \
        part-cts part-repair part-grt part-route part-fill part-final part-gds part-views \
        part-picture part-final-cells part-final-check part-layout part-eco part-corners

# ------------------------------------------------------------------------------
# Approved cells
# ------------------------------------------------------------------------------

CELLS_KIT := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*) \
             $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_*.lef) \
             $(wildcard $(PDK_ROOT)/asap7/netlist/*.cdl)

$(CELLS_BUILD)/kit.sig: content-force
	$(call content_sign,scripts/cells/cell_list.py $(CELLS_KIT))

$(CELLS_BUILD)/approved.txt: $(CELLS_BUILD)/kit.sig
	python3 scripts/cells/cell_list.py derive --out $(CELLS_BUILD)

$(CELLS_BUILD)/cells.tcl $(CELLS_BUILD)/cells.mk $(CELLS_BUILD)/dont_use.txt: $(CELLS_BUILD)/approved.txt

cells: $(CELLS_BUILD)/approved.txt

# A kit library without CDL and a netlist with an off-list cell must both fail.
cells-test:
	tests/unit/cells/run.sh

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the platform resets DONT_USE_CELLS unless it is
# given on the command line.
PART_SYNTH_EXTRA    = DFFHQx4_ASAP7_75t_* SDF* ICG*
PART_SYNTH_DONT_USE = $$(tr '\n' ' ' < $(CELLS_BUILD)/dont_use.txt) $(PART_SYNTH_EXTRA)
PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath flow/lnb_part/config.mk) \
            PART_DESIGN=$(abspath $(PART_DESIGN)) \
            WORK_HOME=$(abspath $(PART_BUILD))/orfs \
            NUM_CORES=$(PART_THREADS) \
            DONT_USE_CELLS="$(PART_SYNTH_DONT_USE)"
PART_ORFS_RESULTS = $(PART_BUILD)/orfs/results/asap7/lnb_part/base

# Synthesis takes only the clock period from the constraints.
$(PART_BUILD)/synth.sig: content-force | $(CELLS_BUILD)/approved.txt
	$(call content_sign,$(PART_DESIGN) $(PART_RTL) flow/lnb_part/config.mk constraints/lnb_part_func.sdc $(CELLS_BUILD)/dont_use.txt,$(PART_SYNTH_EXTRA) $(PART_THREADS))

$(PART_BUILD)/1_synth.v: $(PART_BUILD)/synth.sig
	mkdir -p $(PART_LOGS) $(PART_REPORTS)
	$(PART_ORFS) clean_synth >/dev/null
	$(PART_TIME) $(PART_ORFS) synth 2>&1 | tee $(PART_LOGS)/synth.log
	cp $(PART_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(PART_BUILD)/orfs/reports/asap7/lnb_part/base/synth_stat.txt $(PART_REPORTS)/synth_stat.txt

part-synth: $(PART_BUILD)/1_synth.v

# ------------------------------------------------------------------------------
# Floorplan, power grid, scan, placement
# ------------------------------------------------------------------------------

PART_COMMON = flow/common/kit.tcl $(CELLS_BUILD)/cells.tcl

$(PART_BUILD)/floorplan.sig: content-force | $(PART_BUILD)/1_synth.v
	$(call content_sign,$(PART_BUILD)/1_synth.v flow/lnb_part/floorplan.tcl flow/lnb_part/outline.tcl flow/lnb_part/pins.tcl $(PART_COMMON) constraints/lnb_part_func.sdc constraints/lnb_part_ports.sdc)

$(PART_BUILD)/2_1_floorplan.odb: $(PART_BUILD)/floorplan.sig
	$(call part_run,flow/lnb_part/floorplan.tcl,floorplan)

$(PART_BUILD)/pdn.sig: content-force | $(PART_BUILD)/2_1_floorplan.odb
	$(call content_sign,$(PART_BUILD)/2_1_floorplan.odb flow/lnb_part/pdn.tcl flow/lnb_part/outline.tcl $(PART_COMMON))

$(PART_BUILD)/2_2_pdn.odb: $(PART_BUILD)/pdn.sig
	$(call part_run,flow/lnb_part/pdn.tcl,pdn)

$(PART_BUILD)/scan.sig: content-force | $(PART_BUILD)/2_2_pdn.odb
	$(call content_sign,$(PART_BUILD)/2_2_pdn.odb flow/lnb_part/scan.tcl flow/common/scan.tcl $(PART_COMMON))

$(PART_BUILD)/2_3_scan.odb: $(PART_BUILD)/scan.sig
	$(call part_run,flow/lnb_part/scan.tcl,scan)

$(PART_BUILD)/place.sig: content-force | $(PART_BUILD)/2_3_scan.odb
	$(call content_sign,$(PART_BUILD)/2_3_scan.odb flow/lnb_part/place.tcl flow/common/scan.tcl $(PART_COMMON) constraints/lnb_part_func.sdc constraints/lnb_part_ports.sdc)

# A constraint that matches nothing is only a warning in the tool, so the log
# is searched for it.
$(PART_BUILD)/3_place.odb: $(PART_BUILD)/place.sig
	$(call part_run,flow/lnb_part/place.tcl,place)
	@if grep -E '\[WARNING STA-0[0-9]+\] .* not found' $(PART_LOGS)/place.log; then \
	  rm -f $@; echo "a constraint matches nothing"; exit 1; fi

part-floorplan: $(PART_BUILD)/2_1_floorplan.odb
part-pdn: $(PART_BUILD)/2_2_pdn.odb
part-scan: $(PART_BUILD)/2_3_scan.odb
part-place: $(PART_BUILD)/3_place.odb

# ------------------------------------------------------------------------------
# Reports and checks on the placed partition
# ------------------------------------------------------------------------------

$(PART_REPORTS)/3_place_timing.txt: $(PART_BUILD)/3_place.odb flow/lnb_part/timing.tcl
	$(call part_run,flow/lnb_part/timing.tcl,timing)

part-timing: $(PART_REPORTS)/3_place_timing.txt

PART_BLOCKS = --block fakeram_256x128 --block fakeram7_128x64 --block fakeregfile_128x64

part-cells: $(PART_BUILD)/1_synth.v $(PART_BUILD)/3_place.odb
	python3 scripts/cells/cell_list.py report --level lnb_part --design $(PART_BUILD)/1_synth.v \
	  --approved $(CELLS_BUILD)/approved.txt $(PART_BLOCKS) --out $(CELLS_BUILD)/lnb_part.synth.txt
	python3 scripts/cells/cell_list.py report --level lnb_part --design $(PART_BUILD)/3_place.odb \
	  --approved $(CELLS_BUILD)/approved.txt $(PART_BLOCKS) --out $(CELLS_BUILD)/lnb_part.place.txt

part-floorplan-check: $(PART_BUILD)/3_place.odb
	CHECK_LEVEL=lnb_part CHECK_ODB=$(PART_BUILD)/3_place.odb openroad -no_init -no_splash -exit \
	  scripts/checks/floorplan_check.tcl 2>&1 | tee $(PART_REPORTS)/floorplan_check.txt

# A copy of the placed partition with one macro turned and one pin moved must fail.
part-floorplan-check-test: $(PART_BUILD)/3_place.odb
	tests/unit/floorplan/run.sh $(PART_BUILD)/3_place.odb

# ------------------------------------------------------------------------------
# Clock tree, repair, routing and fill
# ------------------------------------------------------------------------------

PART_LATE   = flow/lnb_part/load.tcl flow/lnb_part/outline.tcl flow/common/eco.tcl flow/common/scan.tcl $(PART_COMMON) \
              constraints/lnb_part_func.sdc constraints/lnb_part_ports.sdc
PART_STAGES = cts:3_place:4_1_cts repair:4_1_cts:4_2_repair grt:4_2_repair:5_1_grt \
              route:5_1_grt:5_2_route eco:5_2_route:5_3_eco hold:5_3_eco:5_4_hold \
              fill:5_4_hold:6_1_fill

# One signature and one database a stage, each from the database before it.
# A failed stage leaves no database behind.
# A stage that keeps its input copies it with its old date, which would
# leave it older than its signature, so the result is touched.
define part_stage
$$(PART_BUILD)/$(1).sig: content-force | $$(PART_BUILD)/$(2).odb
	$$(call content_sign,$$(PART_BUILD)/$(2).odb flow/lnb_part/$(1).tcl $$(PART_LATE),$$(PART_LATE_THREADS))

$$(PART_BUILD)/$(3).odb: $$(PART_BUILD)/$(1).sig
	$$(call part_run,flow/lnb_part/$(1).tcl,$(1),,$$(PART_LATE_THREADS)) || { rm -f $$@; exit 1; }
	@test -f $$@ && ! grep -q '^\[ERROR' $$(PART_LOGS)/$(1).log || { rm -f $$@; echo "$(1) failed"; exit 1; }
	@touch $$@

part-$(1): $$(PART_BUILD)/$(3).odb
endef
$(foreach stage,$(PART_STAGES),$(eval $(call part_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# ------------------------------------------------------------------------------
# Final database, netlist, parasitics, timing and views
# ------------------------------------------------------------------------------

PART_ABSTRACT := $(PART_BUILD)/abstract

$(PART_BUILD)/final.sig: content-force | $(PART_BUILD)/6_1_fill.odb
	$(call content_sign,$(PART_BUILD)/6_1_fill.odb flow/lnb_part/final.tcl $(PART_LATE),$(PART_LATE_THREADS))

$(PART_BUILD)/final.odb: $(PART_BUILD)/final.sig
	$(call part_run,flow/lnb_part/final.tcl,final,,$(PART_LATE_THREADS)) || { rm -f $@; exit 1; }
	@grep -q '^\[ERROR' $(PART_LOGS)/final.log && { rm -f $@; echo "final failed"; exit 1; } || true

$(PART_BUILD)/3_place.def: $(PART_BUILD)/3_place.odb

$(PART_BUILD)/final.def $(PART_ABSTRACT)/lnb_part.v $(PART_ABSTRACT)/lnb_part.sdc \
$(PART_ABSTRACT)/lnb_part_ss.spef $(PART_ABSTRACT)/lnb_part_tt.spef $(PART_ABSTRACT)/lnb_part_ff.spef: $(PART_BUILD)/final.odb

part-final: $(PART_BUILD)/final.odb

# Each corner's view is written in a session of its own, since with several
# corners loaded the fast view takes the slow clock-to-output.
$(PART_ABSTRACT)/lnb_part.lef: $(PART_BUILD)/final.odb flow/lnb_part/abstract.tcl
	$(call part_run,flow/lnb_part/abstract.tcl,abstract_lef,PART_VIEW=lef)

$(PART_ABSTRACT)/lnb_part_%.lib: $(PART_BUILD)/final.odb $(PART_ABSTRACT)/lnb_part_%.spef flow/lnb_part/abstract.tcl flow/common/view_checks.tcl \
                             flow/lnb_part/clock.tcl $(PART_LATE)
	$(call part_run,flow/lnb_part/abstract.tcl,abstract_$*,PART_VIEW=$*) || { rm -f $@; exit 1; }
	@grep -q '^\[ERROR' $(PART_LOGS)/abstract_$*.log && { rm -f $@; exit 1; } || true

part-abstract: $(PART_ABSTRACT)/lnb_part.lef $(PART_ABSTRACT)/lnb_part_ss.lib \
               $(PART_ABSTRACT)/lnb_part_tt.lib $(PART_ABSTRACT)/lnb_part_ff.lib

part-views: part-abstract $(PART_ABSTRACT)/lnb_part.v $(PART_ABSTRACT)/lnb_part.sdc

# ------------------------------------------------------------------------------
# GDS and layout pictures
# ------------------------------------------------------------------------------

PART_KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PART_KIT_GDS  = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias with only a warning.
$(PART_BUILD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PART_KIT_LEFS) --reference-dir $(PART_BUILD)

# The SRAM macros have no layout in the kit and stay empty cells, named in
# GDS_ALLOW_EMPTY. Any other cell without layout fails the merge.
$(PART_BUILD)/%.gds: $(PART_BUILD)/%.def $(PART_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake(ram|ram7|regfile)_.*' $(PART_TIME) klayout -zz \
	  -rd design_name=lnb_part -rd in_def=$< \
	  -rd in_files="$(PART_KIT_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd out_file=$(PART_BUILD)/$*.partial.gds -rd tech_file=$(PART_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PART_LOGS)/gds_$*.log
	mv $(PART_BUILD)/$*.partial.gds $@

part-gds: $(PART_BUILD)/final.gds

PART_PICTURE = klayout -zz -rd tech=$(PART_BUILD)/klayout.lyt \
               -r flow/common/picture.py

# The placed picture shows the cells' active area, the routed one adds M2 to M6.
$(PART_BUILD)/placed.png: $(PART_BUILD)/3_place.gds flow/common/picture.py
	$(PART_PICTURE) -rd layout=$< -rd image=$@ -rd width=720 -rd layers="11"

$(PART_BUILD)/routed.png: $(PART_BUILD)/final.gds flow/common/picture.py
	$(PART_PICTURE) -rd layout=$< -rd image=$@ -rd width=720 -rd layers="11 20 30 40 50 60"

part-picture: $(PART_BUILD)/placed.png $(PART_BUILD)/routed.png

# ------------------------------------------------------------------------------
# Reports on the routed partition
# ------------------------------------------------------------------------------

part-final-cells: $(PART_BUILD)/final.odb
	python3 scripts/cells/cell_list.py report --level lnb_part --design $(PART_BUILD)/final.odb \
	  --approved $(CELLS_BUILD)/approved.txt $(PART_BLOCKS) --out $(CELLS_BUILD)/lnb_part.final.txt

part-final-check: $(PART_BUILD)/final.odb
	CHECK_LEVEL=lnb_part CHECK_ODB=$(PART_BUILD)/final.odb openroad -no_init -no_splash -exit \
	  scripts/checks/floorplan_check.tcl 2>&1 | tee $(PART_REPORTS)/final_floorplan_check.txt

# Routed timing one corner and mode a session, as sign-off reads it
PART_CORNER_REPORTS = $(foreach corner,ss tt ff,$(foreach mode,func shift,$(PART_REPORTS)/final_$(corner)_$(mode).txt))

$(PART_REPORTS)/final_%.txt: $(PART_BUILD)/final.odb flow/lnb_part/corner.tcl | $(PART_ABSTRACT)/lnb_part_ss.spef
	$(call part_run,flow/lnb_part/corner.tcl,corner_$*,PART_CORNER=$(word 1,$(subst _, ,$*)) PART_MODE=$(word 2,$(subst _, ,$*)))

part-corners: $(PART_CORNER_REPORTS)

part-layout: part-views part-gds part-picture part-final-cells part-final-check

# ------------------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------------------

part-ci: part-place part-timing part-cells part-floorplan-check
