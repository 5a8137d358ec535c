# -----------------------------------------------------------------------------
# flow.mk : flow targets from synthesis to the final layout
# -----------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8

# Optional hooks: scan replacement before the grid, stitching after global
# placement. Both are OpenROAD Tcl sourced into the stage.
FLOW_SCAN_TCL   ?= $(FLOW_ROOT)/scripts/scan_replace.tcl
FLOW_STITCH_TCL ?= $(FLOW_ROOT)/scripts/scan_stitch.tcl

# =============================================================================
# Synthesis in ORFS
# =============================================================================

ORFS_CONFIG    = $(FLOW_DIR)/config.mk
ORFS_WORK      = $(FLOW_BUILD)/orfs
ORFS_RESULTS   = $(ORFS_WORK)/results/ihp-sg13g2/vmc_chip/base
ORFS_REPORTS   = $(ORFS_WORK)/reports/ihp-sg13g2/vmc_chip/base
ORFS_OVERRIDES = $(if $(VMC_FILE_LIST),VMC_FILE_LIST=$(VMC_FILE_LIST)) $(if $(VMC_SDC),VMC_SDC=$(VMC_SDC))
ORFS_MAKE      = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ORFS_CONFIG) \
                 WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) $(ORFS_OVERRIDES)

# Sources and constraints as the ORFS configuration resolves them, looked up
# once and only when a recipe needs them.
orfs_value   = $(shell $(ORFS_MAKE) -s print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
FLOW_SOURCES = $(eval FLOW_SOURCES := $(call orfs_value,VERILOG_FILES))$(FLOW_SOURCES)
FLOW_SDC     = $(eval FLOW_SDC := $(call orfs_value,SDC_FILE))$(FLOW_SDC)
FLOW_LISTS   = $(wildcard $(or $(VMC_FILE_LIST),$(FLOW_ROOT)/rtl/files.f) $(FLOW_ROOT)/design.json)
# The flow reads its own SDC, the common part and its case file; the other
# modes' files do not change a stage.
FLOW_SDCS    = $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))common.sdc $(dir $(FLOW_SDC))case_flow.sdc)

# =============================================================================
# Own stages in OpenROAD
# =============================================================================

STAGE          = $(FLOW_DIR)/stage.sh
IHP_PLATFORM   = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
TCL_BASE       = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/pads.tcl
OPENROAD       = env VMC_BUILD=$(FLOW_BUILD) VMC_SDC=$(FLOW_SDC) \
                 VMC_SCAN_TCL=$(FLOW_SCAN_TCL) VMC_STITCH_TCL=$(FLOW_STITCH_TCL) \
                 openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Extracted wires of a routed stage at the slow and the fast corner
corner_spefs = $(FLOW_BUILD)/$(1)_slow.spef $(FLOW_BUILD)/$(1)_fast.spef

# stage NAME, script, inputs beyond the script and the shared Tcl
run_stage = $(STAGE) $(1) $(FLOW_BUILD)/$(1).odb $(FLOW_DIR)/$(2) $(TCL_BASE) $(3) -- \
            $(OPENROAD) $(FLOW_DIR)/$(2)

.PHONY: synth floorplan scan pdn global place picture check-floorplan padring-drc clean-flow final-eco \
        cts route eco final picture-final

# ORFS reads a copy of the SDC from its results folder, where the files that
# it sources are not found. It gets a one-line SDC that sources the real one.
synth:
	@mkdir -p $(FLOW_BUILD)
	@echo "source $(FLOW_SDC)" > $(FLOW_BUILD)/synth.sdc
	@$(STAGE) 1_synth $(FLOW_BUILD)/1_synth.odb $(ORFS_CONFIG) $(FLOW_LISTS) $(FLOW_SOURCES) $(FLOW_SDCS) -- \
	    sh -c '$(ORFS_MAKE) VMC_SDC=$(FLOW_BUILD)/synth.sdc clean_synth && \
	           $(ORFS_MAKE) VMC_SDC=$(FLOW_BUILD)/synth.sdc synth && \
	           cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/1_synth.odb && \
	           cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v && \
	           cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt'

floorplan: synth
	@$(call run_stage,2_1_floorplan,floorplan.tcl,$(FLOW_BUILD)/1_synth.odb $(FLOW_SDCS))
	@$(call run_stage,2_2_macros,macros.tcl,$(FLOW_BUILD)/2_1_floorplan.odb)
	@$(call run_stage,2_3_tapcell,tapcell.tcl,$(FLOW_BUILD)/2_2_macros.odb)

scan: floorplan
	@$(call run_stage,2_4_scan,scan.tcl,$(FLOW_BUILD)/2_3_tapcell.odb $(FLOW_SCAN_TCL))

pdn: scan
	@$(call run_stage,2_5_pdn,pdn.tcl,$(FLOW_BUILD)/2_4_scan.odb)

global: pdn
	@$(call run_stage,3_1_global,global_place.tcl,$(FLOW_BUILD)/2_5_pdn.odb $(FLOW_SDCS) $(FLOW_STITCH_TCL))

place: global
	@$(call run_stage,3_2_resized,resize.tcl,$(FLOW_BUILD)/3_1_global.odb $(FLOW_SDCS))
	@$(call run_stage,3_3_detail,detail_place.tcl,$(FLOW_BUILD)/3_2_resized.odb $(FLOW_SDCS))

cts: place
	@$(call run_stage,4_1_cts,cts.tcl,$(FLOW_BUILD)/3_3_detail.odb $(FLOW_SDCS) $(FLOW_DIR)/clock_report.tcl)

route: cts
	@$(call run_stage,5_1_grt,global_route.tcl,$(FLOW_BUILD)/4_1_cts.odb $(FLOW_SDCS) $(FLOW_DIR)/clock_report.tcl)
	@$(call run_stage,5_2_route,detail_route.tcl,$(FLOW_BUILD)/5_1_grt.odb $(FLOW_SDCS))

# Two ECO rounds: the second repairs timing on the first round's own wires.
eco: route
	@$(call run_stage,5_3_eco,eco.tcl,$(FLOW_BUILD)/5_2_route.odb $(call corner_spefs,5_2_route) $(FLOW_SDCS) \
	    $(FLOW_DIR)/clock_report.tcl)
	@$(STAGE) 5_4_eco $(FLOW_BUILD)/5_4_eco.odb $(FLOW_DIR)/eco.tcl $(TCL_BASE) $(FLOW_BUILD)/5_3_eco.odb \
	    $(call corner_spefs,5_3_eco) $(FLOW_SDCS) $(FLOW_DIR)/clock_report.tcl -- \
	    env VMC_ECO_ROUND=2 $(OPENROAD) $(FLOW_DIR)/eco.tcl

# Clock leaf check and shift-mode port register lift on the routed chip
final-eco: eco
	@$(call run_stage,5_5_fix,final_eco.tcl,$(FLOW_BUILD)/5_4_eco.odb $(FLOW_SDCS) \
	    $(FLOW_DIR)/clock_report.tcl)

# =============================================================================
# Final layout
# =============================================================================

SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
GDS_LEFS    = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
              $(IHP_PLATFORM)/lef/sg13g2_io.lef $(IHP_PLATFORM)/lef/bondpad_70x70.lef \
              $(foreach macro,$(SRAM_MACROS),$(SRAM_LEF_DIR)/$(macro).lef)
GDS_CELLS   = $(IHP_PLATFORM)/gds/sg13g2_stdcell.gds $(IHP_PLATFORM)/gds/sg13g2_io.gds \
              $(IHP_PLATFORM)/gds/bondpad_70x70.gds \
              $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
KLAYOUT_KIT = env KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz

# The SRAM views hold empty placeholder cells, which the merge may leave
# empty. The kit's generator draws the seal ring at the die's size.
final: final-eco
	@$(call run_stage,6_final,finish.tcl,$(FLOW_BUILD)/5_5_fix.odb $(FLOW_SDCS) $(FLOW_DIR)/clock_report.tcl)
	@$(STAGE) 6_final_gds $(FLOW_BUILD)/6_final.gds $(FLOW_DIR)/finish_gds.py $(FLOW_BUILD)/6_final.def -- sh -c '\
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(IHP_PLATFORM)/sg13g2.lyt \
	        --output $(FLOW_BUILD)/klayout.lyt --reference-dir $(FLOW_BUILD) --map-files $(IHP_PLATFORM)/sg13g2.map \
	        --lef-files $(GDS_LEFS) && \
	    env GDS_ALLOW_EMPTY="RM_IHPSG13_1P_BITKIT_16x2_.*" \
	    klayout -zz -rd design_name=vmc_chip -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(GDS_CELLS)" \
	        -rd seal_file= -rd layer_map= -rd out_file=$(FLOW_BUILD)/6_final_merged.gds \
	        -rd tech_file=$(FLOW_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py && \
	    $(KLAYOUT_KIT) -rd output=$(FLOW_BUILD)/6_final_seal.gds \
	        $$(awk "/^DIEAREA/ {print \"-rd width=\" \$$7 / 1000, \"-rd height=\" \$$8 / 1000}" $(FLOW_BUILD)/6_final.def) \
	        -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py && \
	    $(KLAYOUT_PYTHON) $(FLOW_DIR)/finish_gds.py --input $(FLOW_BUILD)/6_final_merged.gds \
	        --seal $(FLOW_BUILD)/6_final_seal.gds --output $(FLOW_BUILD)/6_final.gds --top vmc_chip \
	        --report $(FLOW_BUILD)/6_final_density.txt --threads $(FLOW_THREADS)'

PICTURE_LEFS = $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
               $(IHP_PLATFORM)/lef/sg13g2_io.lef $(IHP_PLATFORM)/lef/bondpad_70x70.lef \
               $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist,$(SRAM_LEF_DIR)/$(macro).lef)

picture: place
	@$(STAGE) picture $(FLOW_BUILD)/vmc_chip_placed.png $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture.py \
	    $(FLOW_BUILD)/3_3_detail.odb -- sh -c '\
	    mkdir -p $(FLOW_BUILD)/picture && \
	    env VMC_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/picture.tcl && \
	    $(KLAYOUT_PYTHON) $(FLOW_DIR)/picture.py $(FLOW_BUILD)/picture/3_3_detail.def \
	        $(FLOW_BUILD)/vmc_chip_placed.png $(PICTURE_LEFS)'

picture-final: final
	@$(STAGE) picture_final $(FLOW_BUILD)/vmc_chip_final.png $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture.py \
	    $(FLOW_BUILD)/6_final.odb -- sh -c '\
	    mkdir -p $(FLOW_BUILD)/picture && \
	    env VMC_BUILD=$(FLOW_BUILD) VMC_PICTURE_STAGE=6_final openroad -no_init -no_splash -threads $(FLOW_THREADS) \
	        -exit $(FLOW_DIR)/picture.tcl && \
	    $(KLAYOUT_PYTHON) $(FLOW_DIR)/picture.py $(FLOW_BUILD)/picture/6_final.def \
	        $(FLOW_BUILD)/vmc_chip_final.png $(PICTURE_LEFS)'

check-floorplan: place
	openroad -no_init -no_splash -threads $(FLOW_THREADS) -db $(FLOW_BUILD)/3_3_detail.odb \
	    -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

# =============================================================================
# Pad ring DRC
# =============================================================================

PADRING = $(FLOW_BUILD)/padring
DRC_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

# The ring alone, streamed with the kit's pad and bond pad layouts and the
# kit's seal ring at the die's size, under the kit's main and extra rules. Four
# deck parts of two threads each.
padring-drc: floorplan
	@mkdir -p $(PADRING)
	@$(STAGE) padring_def $(PADRING)/vmc_chip_ring.def $(FLOW_DIR)/padring.tcl $(FLOW_BUILD)/2_1_floorplan.odb -- \
	    env VMC_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/padring.tcl
	@$(STAGE) padring_drc $(PADRING)/drc_summary.txt $(FLOW_DIR)/drc_summary.py $(PADRING)/vmc_chip_ring.def -- sh -c '\
	    python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(IHP_PLATFORM)/sg13g2.lyt \
	        --output $(PADRING)/klayout.lyt --reference-dir $(PADRING) --map-files $(IHP_PLATFORM)/sg13g2.map \
	        --lef-files $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_io.lef \
	                    $(IHP_PLATFORM)/lef/bondpad_70x70.lef && \
	    $(KLAYOUT_KIT) -rd output=$(PADRING)/vmc_chip_seal.gds \
	        $$(awk "/^DIEAREA/ {print \"-rd width=\" \$$7 / 1000, \"-rd height=\" \$$8 / 1000}" $(PADRING)/vmc_chip_ring.def) \
	        -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py && \
	    klayout -zz -rd design_name=vmc_chip -rd in_def=$(PADRING)/vmc_chip_ring.def \
	        -rd in_files="$(IHP_PLATFORM)/gds/sg13g2_io.gds $(IHP_PLATFORM)/gds/bondpad_70x70.gds" \
	        -rd seal_file=$(PADRING)/vmc_chip_seal.gds -rd layer_map= -rd out_file=$(PADRING)/vmc_chip_ring.gds \
	        -rd tech_file=$(PADRING)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py && \
	    rm -rf $(PADRING)/drc && \
	    { python3 $(DRC_DIR)/run_drc.py --path=$(PADRING)/vmc_chip_ring.gds --topcell=vmc_chip \
	        --run_dir=$(PADRING)/drc --mp=4 --density_thr=2 --no_density || true; } && \
	    python3 $(FLOW_DIR)/drc_summary.py $(PADRING)/drc $(PADRING)/drc_summary.txt'

clean-flow:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.spef $(FLOW_BUILD)/6_final.* $(FLOW_BUILD)/6_final_merged.gds $(FLOW_BUILD)/*.sha256 $(FLOW_BUILD)/*.log $(FLOW_BUILD)/runtimes.txt \
	       $(FLOW_BUILD)/synth.sdc $(FLOW_BUILD)/picture $(ORFS_WORK) $(PADRING)
