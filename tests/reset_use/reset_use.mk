# ==============================================================================
# reset_use.mk
# Reset-use check of madoc_pal on its RTL
# ==============================================================================

RESET_USE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: reset-use

reset-use:
	$(RESET_USE_DIR)/run.sh
