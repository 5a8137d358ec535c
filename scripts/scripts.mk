# -----------------------------------------------------------------------------
# scripts.mk : idle power, reset X-propagation and clock-crossing jitter checks
# -----------------------------------------------------------------------------

SCRIPTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: idle-power xprop cdc-jitter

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
