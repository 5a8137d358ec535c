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
include eco/eco.mk

.PHONY: all bench mutants placed-timing early test ci signoff signoff-1.0 clean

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
# SIGNOFF_FLAGS=--record renews runs/signoff.csv. `make signoff` judges
# release 1.1, the ECO chip; `make signoff-1.0` judges release 1.0.
signoff: eco-views
	status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/vmc_eco $(SIGNOFF_FLAGS) || status=1; \
	scripts/scan_shift_sim $(ECO_FLOW)/6_final.odb || status=1; \
	scripts/xprop_sim --files $(ECO_SRC)/rtl/files.f --netlist $(ECO_FLOW)/6_final.odb \
	    --work $(ECO_BUILD)/xprop || status=1; \
	scripts/idle_power --database $(ECO_FLOW)/6_final.odb --spef $(ECO_FLOW)/6_final.spef --design $(ECO_SRC)/design.json \
	    --work $(ECO_BUILD)/idle_power || status=1; \
	$(MAKE) eco-views-check || status=1; \
	for check in check_floorplan check_scan check_routing_layers; do \
	    openroad -no_init -no_splash -threads $(THREADS) -db $(ECO_FLOW)/6_final.odb -exit scripts/$$check.tcl || status=1; \
	done; \
	exit $$status

signoff-1.0: final picture-final views
	status=0; \
	signoff run $(CONFIG) -D flow=$(FLOW_BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	scripts/scan_shift_sim $(FLOW_BUILD)/6_final.odb || status=1; \
	scripts/xprop_sim --netlist $(FLOW_BUILD)/6_final.odb || status=1; \
	scripts/idle_power --database $(FLOW_BUILD)/6_final.odb --spef $(FLOW_BUILD)/6_final.spef || status=1; \
	$(MAKE) views-check || status=1; \
	for check in check_floorplan check_scan check_routing_layers; do \
	    openroad -no_init -no_splash -threads $(THREADS) -db $(FLOW_BUILD)/6_final.odb -exit scripts/$$check.tcl || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model
