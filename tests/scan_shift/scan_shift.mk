# ==============================================================================
# scan_shift.mk
# Scan shift simulation of the stitched and routed netlists
# ==============================================================================

SCAN_SHIFT_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: scan-shift scan-shift-final

scan-shift: $(FLOW_DIR)/5_4_scan_stitch.odb
	$(SCAN_SHIFT_DIR)/run.sh

# The routed netlist keeps the chains of the clock tree stage and its report
scan-shift-final: $(FLOW_DIR)/6_final.odb
	SCAN_ODB=$(FLOW_DIR)/6_final.odb $(SCAN_SHIFT_DIR)/run.sh
