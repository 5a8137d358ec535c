# -----------------------------------------------------------------------------
# Makefile : bench, models, flow, sign-off and hand-off views
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD   := $(ROOT)/build
CONFIG  := signoff/vmc_chip.toml
THREADS ?= 8

.DEFAULT_GOAL := all

include flow/flow.mk
include model/ordering/model.mk
include scripts/scripts.mk
include scripts/views.mk

.PHONY: all bench mutants placed-timing early test ci signoff clean

all: place

# =============================================================================
# Function
# =============================================================================
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

placed-timing: place
	for mode in func mbist capture jtag shift; do \
	    VMC_BUILD=$(FLOW_BUILD) VMC_MODE=$$mode openroad -no_init -no_splash -threads $(THREADS) -exit scripts/placed_timing.tcl || exit 1; \
	done

# =============================================================================
# Constraints and taps on the placed chip
# =============================================================================
early: place
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_3_detail.odb -j $(THREADS)

# =============================================================================
# Continuous integration
# =============================================================================
test:
	bash scripts/run_tests

ci:
	bash .ci/run

# =============================================================================
# Full sign-off from a clean checkout
# =============================================================================
# The sign-off command first, then the project's own checks of what it does
# not measure. Every step runs, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. Release 1.2's power targets
# are 1.40 mW idle and release 1.1's 14.03 mW at full load.
IDLE_TARGET_MW = 1.40
FULL_TARGET_MW = 14.03

# The strict antenna run takes half an hour or more, so it runs beside the
# sign-off command and is waited for at the end.
signoff: final picture-final views
	status=0; mkdir -p $(BUILD)/antenna_strict; \
	scripts/antenna_strict --gds $(FLOW_BUILD)/6_final.gds --threads $(ANTENNA_THREADS) \
	    > $(BUILD)/antenna_strict/result.txt 2>&1 & antenna_job=$$!; \
	signoff run $(CONFIG) -D flow=$(FLOW_BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory flow-slack || status=1; \
	$(MAKE) --no-print-directory voter-room-proof || status=1; \
	scripts/scan_shift_sim $(FLOW_BUILD)/6_final.odb || status=1; \
	scripts/xprop_sim --netlist $(FLOW_BUILD)/6_final.odb || status=1; \
	scripts/idle_power --database $(FLOW_BUILD)/6_final.odb --spef $(FLOW_BUILD)/6_final.spef \
	    --idle-limit-mw $(IDLE_TARGET_MW) --full-limit-mw $(FULL_TARGET_MW) || status=1; \
	$(MAKE) views-check || status=1; \
	scripts/views/pin_timing.py $(VIEWS) || status=1; \
	for check in check_floorplan check_scan check_routing_layers; do \
	    openroad -no_init -no_splash -threads $(THREADS) -db $(FLOW_BUILD)/6_final.odb -exit scripts/$$check.tcl || status=1; \
	done; \
	CLOCK_TREES_DB=$(FLOW_BUILD)/6_final.odb CLOCK_TREES_SPEF_SLOW=$(FLOW_BUILD)/6_final_slow.spef \
	    CLOCK_TREES_SPEF_FAST=$(FLOW_BUILD)/6_final_fast.spef \
	    openroad -no_init -no_splash -threads $(THREADS) -exit scripts/clock_trees.tcl || status=1; \
	wait $$antenna_job || status=1; cat $(BUILD)/antenna_strict/result.txt; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model
