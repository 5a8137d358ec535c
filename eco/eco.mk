# -----------------------------------------------------------------------------
# eco.mk : release 1.1, a functional ECO on release 1.0's routed database
# -----------------------------------------------------------------------------
#
# Release 1.0's rtl/, constraints/ and flow/ stay as they were released, and
# `make final` still builds release 1.0's database from them. Release 1.1 is
# made from that database:
#
#   eco-src      copy of the frozen rtl/, tb/ and model/ with eco/*.patch applied
#   eco-synth    the patched RTL through release 1.0's synthesis settings
#   eco-route    new cones copied into 1.0's final database, placed with every
#                1.0 cell locked, and only their nets routed again
#   eco-rc       sign-off's extraction of the ECO database (slow and fast)
#   eco-fix      timing on those parasitics; repairs only what the change broke
#   eco-final    fill, the seal ring and the GDS
#
# Everything is written under build/eco; signoff/vmc_eco.toml judges it.

ECO_DIR    := $(ROOT)/eco
ECO_BUILD  ?= $(BUILD)/eco
ECO_SRC    := $(ECO_BUILD)/src
ECO_FLOW   := $(ECO_BUILD)/flow
ECO_CONFIG := signoff/vmc_eco.toml
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(wildcard $(ECO_DIR)/tb.patch)

.PHONY: eco-src eco-synth eco-bench-on-1.0

# =============================================================================
# Patched sources
# =============================================================================
# The copy is made afresh and then synchronised by content, so that a stage
# that reads it reruns only when a patched file really changed.
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new/model
	@cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SRC).new/
	@cp $(ROOT)/model/*.sv $(ECO_SRC).new/model/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || { echo "eco-src: $$patch does not apply" >&2; exit 1; }; \
	done
	@sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' $(ROOT)/rtl/files.f > $(ECO_SRC).new/rtl/files.f
	@python3 $(ECO_DIR)/design_json.py $(ROOT)/design.json $(patsubst $(ROOT)/%,%,$(ECO_SRC)) > $(ECO_SRC).new/design.json
	@mkdir -p $(ECO_SRC) && rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).new
	@echo "eco-src: $(notdir $(ECO_PATCHES)) applied in $(ECO_SRC)"

# Release 1.0's synthesis settings (flow/config.mk, locked) on the patched RTL.
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) VMC_FILE_LIST=$(ECO_SRC)/rtl/files.f

# =============================================================================
# Patch on release 1.0's routed database
# =============================================================================

ECO_PYTHON  = $(ECO_BUILD)/venv/bin/python
ECO_LIBERTY = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_CELLS   = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(IHP_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ECO_JSON    = yosys -q -p "$(foreach lib,$(ECO_CELLS),read_liberty -lib $(lib);) read_verilog $(1); write_json $(2)"
ECO_OPENROAD = env VMC_BUILD=$(ECO_FLOW) VMC_SDC=$(FLOW_SDC) VMC_FLOW_DIR=$(FLOW_DIR) \
               VMC_BASE_ODB=$(FLOW_BUILD)/6_final.odb VMC_ECO_PATCH=$(ECO_FLOW)/eco_patch.json \
               openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: eco-patch eco-route eco-rc eco-timing eco-final eco-views eco-picture eco-signoff

# The patch tool's one import outside the standard library, pinned
$(ECO_PYTHON): $(ECO_DIR)/requirements.txt
	python3 -m venv $(ECO_BUILD)/venv
	$(ECO_BUILD)/venv/bin/pip install -q -r $<
	touch $@

eco-patch: eco-synth $(ECO_PYTHON)
	@$(STAGE) eco_patch $(ECO_FLOW)/eco_patch.json $(ECO_DIR)/cone_patch.py $(FLOW_BUILD)/1_synth.v \
	    $(ECO_FLOW)/1_synth.v -- sh -c '\
	    $(call ECO_JSON,$(FLOW_BUILD)/1_synth.v,$(ECO_FLOW)/release_1_0.json) && \
	    $(call ECO_JSON,$(ECO_FLOW)/1_synth.v,$(ECO_FLOW)/release_1_1.json) && \
	    $(ECO_PYTHON) $(ECO_DIR)/cone_patch.py $(ECO_FLOW)/release_1_0.json $(ECO_FLOW)/release_1_1.json \
	        --liberty $(ECO_LIBERTY) --out $(ECO_FLOW)/eco_patch.json'

# Release 1.0's final database is the start; `make final` builds it. The
# patch adds no flop, so the scan chains and their list are release 1.0's.
eco-route: eco-patch final
	@$(STAGE) 5_6_eco $(ECO_FLOW)/5_6_eco.odb $(ECO_DIR)/eco_route.tcl $(TCL_BASE) $(FLOW_BUILD)/6_final.odb \
	    $(ECO_FLOW)/eco_patch.json $(FLOW_SDCS) -- $(ECO_OPENROAD) $(ECO_DIR)/eco_route.tcl
	@cmp -s $(FLOW_BUILD)/scan_chains.tsv $(ECO_FLOW)/scan_chains.tsv || cp $(FLOW_BUILD)/scan_chains.tsv $(ECO_FLOW)/

# =============================================================================
# Timing on sign-off's parasitics
# =============================================================================

# Sign-off extracts the routed ECO database at its own slow and fast corners.
# Each mode is then timed at each corner in a session of its own, with the
# paths through the patch reported beside the chip's worst.
ECO_RC       = $(ECO_FLOW)/rc
ECO_CORNERS  = slow_1p08V_125C fast_1p32V_m40C
ECO_MODES    = func shift capture mbist jtag
ECO_TIMING   = $(ECO_FLOW)/timing

eco-rc: eco-route
	@$(STAGE) eco_rc $(ECO_FLOW)/eco_rc.txt $(ECO_FLOW)/5_6_eco.odb -- sh -c '\
	    rm -rf $(ECO_RC) && \
	    signoff run $(ECO_CONFIG) --only parasitics -D eco=$(ECO_FLOW) -D database=5_6_eco.odb -j $(THREADS) \
	        --out $(ECO_RC) && \
	    ls -l $(ECO_CORNERS:%=$(ECO_RC)/parasitics/%.spef) > $(ECO_FLOW)/eco_rc.txt'

eco-timing: eco-rc
	@$(STAGE) eco_timing $(ECO_TIMING)/summary.txt $(ECO_DIR)/eco_timing.tcl $(ECO_FLOW)/5_6_eco.odb \
	    $(ECO_FLOW)/eco_rc.txt $(wildcard $(ROOT)/constraints/*.sdc) -- \
	    $(ECO_DIR)/eco_timing.sh $(ECO_FLOW)/5_6_eco.odb $(ECO_RC)/parasitics $(ECO_TIMING) "$(ECO_MODES)" \
	        "$(ECO_CORNERS)" $(THREADS)
	@cp $(ECO_FLOW)/5_6_eco.odb $(ECO_FLOW)/5_5_fix.odb

# =============================================================================
# Fill, seal ring, GDS, picture and views
# =============================================================================

# The finish stage of release 1.0 reads 5_5_fix.odb, which here is the timed
# ECO database. Its earlier stages are not remade in the ECO folder.
eco-final: eco-timing
	@$(MAKE) --no-print-directory final picture-final FLOW_BUILD=$(ECO_FLOW) -o final-eco

eco-views: eco-final
	@$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) FLOW_BUILD=$(ECO_FLOW)

eco-views-check:
	@$(MAKE) --no-print-directory views-check BUILD=$(ECO_BUILD) FLOW_BUILD=$(ECO_FLOW)

# 1.1's committed abstract and timing models
eco-views-update: eco-views
	@mkdir -p $(ECO_DIR)/views
	cp $(ECO_BUILD)/views/vmc_chip.lef $(VIEWS_CORNERS:%=$(ECO_BUILD)/views/vmc_chip_%.lib) $(ECO_DIR)/views/

# =============================================================================
# Release 1.1's bench on release 1.0's RTL
# =============================================================================
# The patched bench runs on the frozen rtl/ in the run that holds the full
# buffer tests. It must fail there on a read of the failed copy that gets no
# response; a pass, or a first error of another kind, fails the target.
ECO_ON_1_0     = $(ECO_BUILD)/bench_on_1_0
ECO_ON_1_0_RUN = +test=skew +seed=6
ECO_ON_1_0_LOG = $(ECO_ON_1_0)/signoff/bench/run.test=skew,seed=6.log

# the patched bench's files with the frozen RTL, and the one run
ECO_ON_1_0_JSON = import json, sys; design = json.load(sys.stdin); frozen = json.load(open(sys.argv[1])); \
                  design["files"], design["inc"] = frozen["files"], frozen["inc"]; \
                  design["bench"]["plusargs"] = [sys.argv[2]]; json.dump(design, sys.stdout, indent=2)

eco-bench-on-1.0:
	@rm -rf $(ECO_ON_1_0) && mkdir -p $(ECO_ON_1_0)/src/model
	@cp -r $(ROOT)/tb $(ECO_ON_1_0)/src/
	@cp $(ROOT)/model/*.sv $(ECO_ON_1_0)/src/model/
	@patch -s -p1 --no-backup-if-mismatch -d $(ECO_ON_1_0)/src < $(ECO_DIR)/tb.patch
	@python3 $(ECO_DIR)/design_json.py $(ROOT)/design.json $(patsubst $(ROOT)/%,%,$(ECO_ON_1_0))/src | \
	    python3 -c '$(ECO_ON_1_0_JSON)' $(ROOT)/design.json "$(ECO_ON_1_0_RUN)" > $(ECO_ON_1_0)/design.json
	@{ echo 'include = ["signoff/vmc_chip.limits.toml", "signoff/vmc_common.toml"]'; \
	   echo 'name    = "vmc_chip-bench_1_1-on-1_0"'; \
	   echo 'design  = "$(patsubst $(ROOT)/%,%,$(ECO_ON_1_0))/design.json"'; \
	   awk '/^\[\[corner\]\]/ { on = 1 } on && /^# =+$$/ { exit } on' $(ROOT)/signoff/vmc_chip.toml; \
	 } > $(ECO_ON_1_0)/bench_on_1_0.toml
	@signoff run $(ECO_ON_1_0)/bench_on_1_0.toml --only bench -j 4 --out $(ECO_ON_1_0)/signoff > $(ECO_ON_1_0)/signoff.log 2>&1 || true
	@grep -s -m 6 -e '^ERROR' -e '^BENCH' $(ECO_ON_1_0_LOG) || true
	@grep -qs '^BENCH FAIL skew' $(ECO_ON_1_0_LOG) && \
	 awk '/\[skew\] C full at SKEW_LIMIT 120/ { started = 1 } \
	      /^ERROR/ { found = 1; unanswered = started && /no response to the read/; exit } \
	      END { exit !(found && unanswered) }' $(ECO_ON_1_0_LOG) || \
	 { echo "eco-bench-on-1.0: FAIL, release 1.0 does not fail the full-buffer test on an unanswered read; see $(ECO_ON_1_0_LOG)" >&2; exit 1; }
	@echo "eco-bench-on-1.0: pass, release 1.0 leaves reads of a failed copy unanswered behind its held RESYNC"
