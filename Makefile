# ==============================================================================
# Makefile : Harpalyke-LNB build, checks and sign-off
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT        := $(CURDIR)
BUILD       := build
PYTHON      ?= python3

export TMPDIR ?= /tmp

.PHONY: all help bench bench-parts ci ci-function ci-early ci-floorplan signoff clean

all: help

help:
	@echo "make bench        testbench on the RTL (Verilator), every run, reset runs from random starts"
	@echo "make bench-parts  the same at NUM_PARTS 7 and 8"
	@echo "make part-place   lnb_part through global placement"
	@echo "make top-place    lnb_top through global placement"
	@echo "make ci           the checks that run on every landing"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"
	@echo "make handoff      views of both levels and a manifest in build/handoff"

# ------------------------------------------------------------------------------
# Content signatures
# ------------------------------------------------------------------------------

# A stage depends on the signature of its inputs, which is rewritten only when
# a file's content or a setting changes, so a touched file reruns nothing.
define content_sign
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's|  $(CURDIR)/|  |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $(notdir $@)"; fi
endef

.PHONY: content-force
content-force:

# ------------------------------------------------------------------------------
# Flow stages of each level
# ------------------------------------------------------------------------------

include flow/lnb_part/part.mk
include flow/lnb_top/top.mk
include flow/lnb_top/views.mk
include scripts/checks/checks.mk
include scripts/size/size.mk

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Start seeds of the random-start reset runs
BENCH_SEEDS := 4,8,9,16

bench:
	scripts/sim/run_bench.sh --random-starts $(BENCH_SEEDS)

bench-parts:
	scripts/sim/run_bench.sh --parts 7 --random-starts $(BENCH_SEEDS)
	scripts/sim/run_bench.sh --parts 8 --random-starts $(BENCH_SEEDS)

# ------------------------------------------------------------------------------
# Checks on every landing
# ------------------------------------------------------------------------------

ci:
	scripts/ci.sh

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------

signoff:
	scripts/signoff.sh --record

clean:
	rm -rf $(BUILD)/*
