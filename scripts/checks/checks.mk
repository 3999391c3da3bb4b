# ==============================================================================
# checks.mk : project checks beside the sign-off command
# ==============================================================================

CHECKS_BUILD    := build/checks
# sta keeps its main thread busy beside the workers that -threads asks for.
CHECKS_THREADS  ?= 1

# Final layouts once routed; until then the placed partition serves the scan check.
CHECKS_PART_ODB ?= $(firstword $(wildcard build/lnb_part/final.odb) build/lnb_part/3_place.odb)
CHECKS_TOP_ODB  ?= $(firstword $(wildcard build/lnb_top/final.odb) build/lnb_top/3_place.odb)

# Final netlists and parasitics as the sign-off runs leave them
CHECKS_PART_OUT ?= build/signoff/lnb_part
CHECKS_TOP_OUT  ?= build/signoff/lnb_top

CHECKS_VIEWS = CHECKS_PART_OUT=$(CHECKS_PART_OUT) CHECKS_TOP_OUT=$(CHECKS_TOP_OUT) CHECKS_THREADS=$(CHECKS_THREADS)

.PHONY: checks checks-bad \
        check-scan-shift check-scan-shift-part check-scan-shift-top check-scan-shift-bad \
        check-four-state check-four-state-rtl check-four-state-netlist check-four-state-bad \
        check-four-state-rtl-bad check-four-state-netlist-bad \
        check-flat-timing check-flat-timing-bad check-clock-slew check-clock-slew-bad

checks: check-scan-shift check-four-state check-flat-timing check-clock-slew

checks-bad: check-scan-shift-bad check-four-state-bad check-flat-timing-bad check-clock-slew-bad

# A bad input must fail the check, and for the reason given.
define checks_expect_failure
	@mkdir -p $(dir $(3))
	@if $(1) >$(3) 2>&1; then cat $(3); echo "BAD INPUT PASSED: $@"; exit 1; fi; \
	 cat $(3); \
	 if grep -q '$(2)' $(3); then echo "BAD INPUT CAUGHT: $@"; \
	 else echo "BAD INPUT FAILED FOR ANOTHER REASON: $@ (expected '$(2)')"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

check-scan-shift: check-scan-shift-part check-scan-shift-top

check-scan-shift-part:
	scripts/checks/scan_shift/run.sh --top lnb_part --out $(CHECKS_BUILD)/scan_shift/lnb_part \
	  --odb $(CHECKS_PART_ODB)

check-scan-shift-top:
	scripts/checks/scan_shift/run.sh --top lnb_top --out $(CHECKS_BUILD)/scan_shift/lnb_top \
	  --odb $(CHECKS_TOP_ODB) --odb $(CHECKS_PART_ODB)

# One scan flop of the partition loses its scan enable.
SCAN_BAD = $(CHECKS_BUILD)/scan_shift/bad

check-scan-shift-bad:
	mkdir -p $(SCAN_BAD)
	CHECK_ODB=$(CHECKS_PART_ODB) CHECK_NETLIST=$(SCAN_BAD)/lnb_part.v openroad -no_init -no_splash -exit \
	  -threads 1 scripts/checks/scan_shift/write_netlist.tcl >$(SCAN_BAD)/write_netlist.log 2>&1
	python3 scripts/checks/scan_shift/break_netlist.py $(SCAN_BAD)/lnb_part.v $(SCAN_BAD)/lnb_part_broken.v
	$(call checks_expect_failure,scripts/checks/scan_shift/run.sh --top lnb_part --out $(SCAN_BAD)/run \
	  --netlist $(SCAN_BAD)/lnb_part_broken.v,corrupt the shifted pattern,$(SCAN_BAD)/check.log)

# ------------------------------------------------------------------------------
# Four-state control outputs
# ------------------------------------------------------------------------------

check-four-state: check-four-state-rtl $(if $(wildcard build/lnb_top/final.odb),check-four-state-netlist)

check-four-state-rtl:
	scripts/checks/four_state/run.sh --out $(CHECKS_BUILD)/four_state/rtl --cycles 3000

check-four-state-netlist:
	scripts/checks/four_state/run.sh --out $(CHECKS_BUILD)/four_state/netlist --cycles 3000 \
	  --odb $(CHECKS_TOP_ODB) --odb $(CHECKS_PART_ODB)

check-four-state-bad: check-four-state-rtl-bad $(if $(wildcard build/lnb_top/final.odb),check-four-state-netlist-bad)

# drain_last loses its reset and loads only on a pop, so it stays unknown
# until the first drain.
FOUR_STATE_BAD = $(CHECKS_BUILD)/four_state/bad

check-four-state-rtl-bad:
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	cp -r rtl $(FOUR_STATE_BAD)/rtl
	perl -0pi -e 's/\n\s*drain_last\s*<=\s*1.b0;//; s/(drain_last\s*)<=\s*fifo_head\[64\] & !fifo_empty;/$$1<= fifo_pop ? fifo_head[64] : drain_last;/' $(FOUR_STATE_BAD)/rtl/lnb_drain.sv
	grep -q 'fifo_pop ? fifo_head' $(FOUR_STATE_BAD)/rtl/lnb_drain.sv
	! grep -q 'drain_last *<= *1.b0' $(FOUR_STATE_BAD)/rtl/lnb_drain.sv
	$(call checks_expect_failure,scripts/checks/four_state/run.sh --out $(FOUR_STATE_BAD)/run \
	  --rtl $(FOUR_STATE_BAD)/rtl --cycles 3000,unknown after reset: drain_last,$(FOUR_STATE_BAD)/check.log)

# The drain_last flop of the routed top holds its start value, which only
# the comparison of power-up states can see.
FOUR_STATE_NETLIST_BAD = $(CHECKS_BUILD)/four_state/netlist_bad

check-four-state-netlist-bad:
	rm -rf $(FOUR_STATE_NETLIST_BAD)
	mkdir -p $(FOUR_STATE_NETLIST_BAD)
	CHECK_ODB=$(CHECKS_TOP_ODB) CHECK_NETLIST=$(FOUR_STATE_NETLIST_BAD)/lnb_top.v openroad -no_init -no_splash \
	  -exit -threads 1 scripts/checks/scan_shift/write_netlist.tcl >$(FOUR_STATE_NETLIST_BAD)/write_netlist.log 2>&1
	python3 tests/cases/four_state/hold_flop.py $(FOUR_STATE_NETLIST_BAD)/lnb_top.v \
	  $(FOUR_STATE_NETLIST_BAD)/lnb_top_held.v 'u_drain.drain_last$$'
	$(call checks_expect_failure,scripts/checks/four_state/run.sh --out $(FOUR_STATE_NETLIST_BAD)/run \
	  --netlist $(FOUR_STATE_NETLIST_BAD)/lnb_top_held.v --odb $(CHECKS_PART_ODB) --cycles 100 \
	  --power-up zero --power-up one,power-up state reaches: drain_last,$(FOUR_STATE_NETLIST_BAD)/check.log)

# ------------------------------------------------------------------------------
# Flat timing across both levels
# ------------------------------------------------------------------------------

check-flat-timing:
	$(CHECKS_VIEWS) scripts/checks/flat_timing/run.sh --out $(CHECKS_BUILD)/flat_timing/final

# A setup uncertainty of nearly a whole period in every mode
check-flat-timing-bad:
	$(call checks_expect_failure,$(CHECKS_VIEWS) scripts/checks/flat_timing/run.sh \
	  --out $(CHECKS_BUILD)/flat_timing/bad --extra-sdc tests/cases/flat_timing/setup_uncertainty.sdc,setup misses,$(CHECKS_BUILD)/flat_timing/bad/check.log)

# ------------------------------------------------------------------------------
# Clock slew on the clock tree
# ------------------------------------------------------------------------------

check-clock-slew:
	$(CHECKS_VIEWS) scripts/checks/clock_slew/run.sh --out $(CHECKS_BUILD)/clock_slew/final

# A clock-path limit of 5 ps, which no pin of a tree meets
check-clock-slew-bad:
	$(call checks_expect_failure,$(CHECKS_VIEWS) scripts/checks/clock_slew/run.sh \
	  --out $(CHECKS_BUILD)/clock_slew/bad --extra-sdc tests/cases/clock_slew/tight_limit.sdc,over the clock-path limit,$(CHECKS_BUILD)/clock_slew/bad/check.log)
