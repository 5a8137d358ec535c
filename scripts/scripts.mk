# -----------------------------------------------------------------------------
# scripts.mk : idle power, X-propagation, crossing jitter and voter proofs
# -----------------------------------------------------------------------------

SCRIPTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: idle-power xprop cdc-jitter voter-room-proof flow-slack antenna-strict

# Both read the routed database once it exists, else the placed one.
idle-power: place
	$(SCRIPTS_DIR)/idle_power

xprop: place
	$(SCRIPTS_DIR)/xprop_sim

# The bench with late-resolving synchronizers (three rounds), then the bad
# input that it must fail on.
cdc-jitter:
	$(SCRIPTS_DIR)/cdc_jitter_sim
	$(SCRIPTS_DIR)/cdc_jitter_sim --rounds 1 --bad trst-late --work $(BUILD)/cdc_jitter_bad

# Voter events only with a request FIFO write, then the four faults that it
# must fail on.
voter-room-proof:
	$(SCRIPTS_DIR)/voter_room_proof
	for fault in lone-drop late-rejoin event-alone opcode; do \
	    $(SCRIPTS_DIR)/voter_room_proof --bad $$fault --work $(BUILD)/voter_room_proof_$$fault || exit 1; \
	done

# The flow's own slack on the final database, mode by mode, against the
# sign-off report of the same database.
SLACK_MODES  = func shift capture mbist jtag
SLACK_REPORT ?= $(BUILD)/signoff/vmc_chip/report.json

flow-slack:
	for mode in $(SLACK_MODES); do \
	    VMC_BUILD=$(FLOW_BUILD) VMC_MODE=$$mode VMC_SLACK_JSON=$(FLOW_BUILD)/slack_$$mode.json \
	        openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS_DIR)/flow_slack.tcl || exit 1; \
	done
	python3 $(SCRIPTS_DIR)/slack_table.py --corners=slow_1p08V_125C,fast_1p32V_m40C --difference \
	    flow=$$(echo $(SLACK_MODES:%=$(FLOW_BUILD)/slack_%.json) | tr ' ' ,) sign-off=$(SLACK_REPORT)

# The kit's antenna rules on the final GDS, with a driver or diode counted
# only from the metal that joins it and the SRAM and pad layouts read in
# (the deck is rewritten at run time; see the script's header).
ANTENNA_THREADS ?= 6

antenna-strict: final
	$(SCRIPTS_DIR)/antenna_strict --gds $(FLOW_BUILD)/6_final.gds --threads $(ANTENNA_THREADS)
