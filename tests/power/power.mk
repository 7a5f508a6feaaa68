# ==============================================================================
# power.mk
# Power ratios of the final netlist
# ==============================================================================

POWER_DIR       := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR        ?= build/flow
POWER_ODB       ?= $(FLOW_DIR)/6_final.odb
POWER_SPEF      ?= $(FLOW_DIR)/6_final.spef
POWER_BUILD     ?= build/power
POWER_THREADS   ?= 3
POWER_IDLE_FROM ?= idle

POWER_ENV = FLOW_DIR=$(FLOW_DIR) POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_BUILD=$(POWER_BUILD) \
            POWER_THREADS=$(POWER_THREADS) POWER_IDLE_FROM=$(POWER_IDLE_FROM)

.PHONY: power power-report

# An empty POWER_SPEF estimates the parasitics from placement
power: $(POWER_ODB)
	$(POWER_ENV) $(POWER_DIR)/run.sh

# Power and ratios again from the VCDs of the last power run
power-report: $(POWER_ODB)
	$(POWER_ENV) $(POWER_DIR)/run.sh report
