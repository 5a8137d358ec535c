# -----------------------------------------------------------------------------
# views.mk : hand-off views of the finished chip
# -----------------------------------------------------------------------------

VIEWS_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/views
VIEWS          = $(BUILD)/views
VIEWS_WORK     = $(BUILD)/views_work
VIEWS_DB       = $(FLOW_BUILD)/6_final.odb
VIEWS_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_WIRES    = $(VIEWS_CORNERS)
VIEWS_MODES    = func shift capture mbist jtag
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
VIEWS_TCL      = $(VIEWS_SCRIPTS)/common.tcl $(ROOT)/flow/settings.tcl

VIEWS_FILES = $(VIEWS)/vmc_chip.gds $(VIEWS)/vmc_chip.lef \
              $(VIEWS_CORNERS:%=$(VIEWS)/vmc_chip_%.lib) \
              $(VIEWS)/vmc_chip.v $(VIEWS)/vmc_chip_pg.v \
              $(VIEWS_WIRES:%=$(VIEWS)/vmc_chip_%.spef) \
              $(VIEWS_MODES:%=$(VIEWS)/vmc_chip_%.sdc) \
              $(VIEWS)/vmc_chip_pads.csv

# view NAME, outputs, command: logged in the work folder, timed, and its
# outputs deleted if it fails, so that a broken view is never up to date
run_view = @mkdir -p $(VIEWS) $(VIEWS_WORK) && start=$$(date +%s) && \
    if ! $(3) > $(VIEWS_WORK)/$(1).log 2>&1; then \
        tail -n 20 $(VIEWS_WORK)/$(1).log; rm -f $(2); \
        echo "views: $(1) failed, see $(VIEWS_WORK)/$(1).log" >&2; exit 1; \
    fi && \
    printf '%-22s %5d s\n' $(1) $$(( $$(date +%s) - start )) | tee -a $(VIEWS_WORK)/runtimes.txt

.PHONY: views views-check views-update clean-views

# The views read a finished build and never start the flow: make final first.
views: $(VIEWS_FILES)

# =============================================================================
# Layout
# =============================================================================

# Sign-off reads 6_final.gds, with seal ring and fill. The flow's
# vmc_chip_final.gds beside it is only the outline drawing of the picture.
$(VIEWS)/vmc_chip.gds: $(FLOW_BUILD)/6_final.gds
	$(call run_view,gds,$@,cp $< $@)

$(VIEWS)/vmc_chip.lef: $(VIEWS_DB) $(VIEWS_SCRIPTS)/abstract_lef.tcl $(VIEWS_TCL)
	$(call run_view,lef,$@,env VMC_DB=$(VIEWS_DB) VMC_VIEW=$@ $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/abstract_lef.tcl)

# The pad script also writes a table for the documents. Here it goes to the
# work folder, so that building views leaves the checkout alone.
$(VIEWS)/vmc_chip_pads.csv: $(VIEWS_DB) $(VIEWS_SCRIPTS)/pad_list.tcl $(ROOT)/doc/specification.rst
	$(call run_view,pads,$@,env VMC_DB=$(VIEWS_DB) VMC_PADS_CSV=$@ VMC_PADS_RST=$(VIEWS_WORK)/vmc_chip_pads.rst \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/pad_list.tcl)

# =============================================================================
# Netlists and constraints
# =============================================================================

$(VIEWS)/vmc_chip.v $(VIEWS)/vmc_chip_pg.v &: $(VIEWS_DB) $(VIEWS_SCRIPTS)/netlist.tcl
	$(call run_view,netlist,$(VIEWS)/vmc_chip.v $(VIEWS)/vmc_chip_pg.v,env VMC_DB=$(VIEWS_DB) \
	    VMC_VIEW=$(VIEWS)/vmc_chip.v VMC_POWERED_VIEW=$(VIEWS)/vmc_chip_pg.v \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/netlist.tcl)

$(VIEWS)/vmc_chip_%.sdc: $(VIEWS_DB) $(VIEWS_SCRIPTS)/mode_sdc.tcl $(VIEWS_TCL) $(wildcard $(ROOT)/constraints/*.sdc)
	$(call run_view,sdc_$*,$@,env VMC_DB=$(VIEWS_DB) VMC_MODE=$* VMC_VIEW=$@ \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/mode_sdc.tcl)

# =============================================================================
# Parasitics and timing models
# =============================================================================

$(VIEWS)/vmc_chip_%.spef: $(VIEWS_DB) $(VIEWS_SCRIPTS)/spef.tcl $(VIEWS_TCL)
	$(call run_view,spef_$*,$@,env VMC_DB=$(VIEWS_DB) VMC_CORNER=$* VMC_VIEW=$@ \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/spef.tcl)

# write_timing_model counts a driving cell into every arc of the model, so
# the models read the functional SDC without them.
$(VIEWS_WORK)/func_undriven.sdc: $(VIEWS)/vmc_chip_func.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# Each model reads the wires of its own corner.
$(VIEWS)/vmc_chip_%.lib: $(VIEWS_DB) $(VIEWS)/vmc_chip_%.spef $(VIEWS_WORK)/func_undriven.sdc \
                         $(VIEWS_SCRIPTS)/liberty.tcl $(VIEWS_TCL)
	$(call run_view,lib_$*,$@,env VMC_DB=$(VIEWS_DB) VMC_CORNER=$* VMC_SDC=$(VIEWS_WORK)/func_undriven.sdc \
	    VMC_SPEF=$(filter %.spef,$^) VMC_VIEW=$@ $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/liberty.tcl)

# =============================================================================
# Read-back and committed copies
# =============================================================================

# Checks what lies in the views folder without building it, so that a
# missing or broken view fails here.
views-check:
	VMC_THREADS=$(THREADS) $(VIEWS_SCRIPTS)/read_back.sh $(VIEWS) $(VIEWS_WORK)/read_back

# The rebuilt check of sign-off compares these copies with a fresh build.
# Netlists, SPEF and GDS are built, never committed.
views-update: $(VIEWS)/vmc_chip.lef $(VIEWS_CORNERS:%=$(VIEWS)/vmc_chip_%.lib) \
              $(VIEWS_MODES:%=$(VIEWS)/vmc_chip_%.sdc) $(VIEWS)/vmc_chip_pads.csv
	@mkdir -p $(ROOT)/views
	cp $^ $(ROOT)/views/

clean-views:
	rm -rf $(VIEWS) $(VIEWS_WORK)
