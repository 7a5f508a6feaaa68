# ==============================================================================
# handoff.mk
# Hand-off views of madoc_pal and their checks
# ==============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
STA             ?= sta

export HANDOFF_DIR

HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_SUMMARY := $(HANDOFF_DIR)/summary.txt
HANDOFF_FINAL   := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v \
                   $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.gds

handoff_openroad = $(OPENROAD) -no_init -threads 4 -exit flow/$(1).tcl
handoff_python   = $(OPENROAD) -no_init -threads 4 -exit -python flow/$(1).py
handoff_sta      = $(STA) -no_init -no_splash -threads 4 -exit flow/$(1).tcl

# Runs one step, timed, into its own log and writes its verdict with the
# step's own check lines beside it. A failed step does not stop the ones
# after it, whose checks then fail too.
define handoff_run
/usr/bin/time -f "%e" -o $(HANDOFF_LOGS)/$(1).time $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then verdict=pass; else verdict="FAIL (exit $$status)"; fi; \
  printf "%-16s %-14s %6.0f s   %s\n" $(1) "$$verdict" "$$(tail -n 1 $(HANDOFF_LOGS)/$(1).time)" "$(strip $(3))" \
    > $(HANDOFF_LOGS)/$(1).summary; \
  grep -E "^(pass|FAIL|note) " $(HANDOFF_LOGS)/$(1).log | sed "s/^/    /" >> $(HANDOFF_LOGS)/$(1).summary; true
endef

handoff_record = head -n 1 $(HANDOFF_LOGS)/$(1).summary; cat $(HANDOFF_LOGS)/$(1).summary >> $(HANDOFF_SUMMARY)

define handoff_step
	@echo "handoff: $(1)"
	@$(call handoff_run,$(1),$(2),$(3)); $(call handoff_record,$(1))
endef

.PHONY: handoff

# ------------------------------------------------------------------------------
# Views and checks
# ------------------------------------------------------------------------------

# One OpenROAD or OpenSTA session at a time, but for the two Liberty writers,
# which run side by side with four threads each. Each corner's pair is still
# written in a session of its own, from a model SDC of its own.
handoff: $(HANDOFF_FINAL)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/checks
	@printf "%-16s %-14s %8s   %s\n" step verdict time views > $(HANDOFF_SUMMARY)
	$(call handoff_step,write-views,$(call handoff_openroad,handoff_views), \
	  madoc_pal.gds madoc_pal.lef madoc_pal.v madoc_pal.lvs.v madoc_pal_SS.spef madoc_pal_FF.spef madoc_pal_TT.spef)
	$(call handoff_step,write-sdc-func,env HANDOFF_MODE=func $(call handoff_openroad,handoff_sdc), \
	  madoc_pal_func.sdc)
	$(call handoff_step,write-sdc-shift,env HANDOFF_MODE=shift $(call handoff_openroad,handoff_sdc), \
	  madoc_pal_shift.sdc)
	@echo "handoff: write-lib-SS and write-lib-FF side by side"
	@( $(call handoff_run,write-lib-SS,env HANDOFF_CORNER=SS HANDOFF_STA=$(STA) $(call handoff_openroad,handoff_liberty), \
	    madoc_pal_SS.lib madoc_pal_SS_early.lib) ) & \
	  ( $(call handoff_run,write-lib-FF,env HANDOFF_CORNER=FF HANDOFF_STA=$(STA) $(call handoff_openroad,handoff_liberty), \
	    madoc_pal_FF.lib madoc_pal_FF_early.lib) ) & \
	  wait; $(call handoff_record,write-lib-SS); $(call handoff_record,write-lib-FF)
	$(call handoff_step,check-gds,$(call handoff_python,handoff_layout) gds, \
	  madoc_pal.gds against the database)
	$(call handoff_step,check-lef,$(call handoff_python,handoff_layout) lef, \
	  madoc_pal.lef with the technology LEF against the database and netlists)
	$(call handoff_step,check-netlist,$(call handoff_python,handoff_layout) netlist, \
	  madoc_pal.v and madoc_pal.lvs.v against the database)
	$(call handoff_step,check-spef,$(call handoff_sta,handoff_spef), \
	  madoc_pal_SS.spef madoc_pal_FF.spef madoc_pal_TT.spef on madoc_pal.v in OpenSTA)
	$(call handoff_step,check-sdc-func,env HANDOFF_MODE=func $(call handoff_sta,handoff_sdc_check), \
	  madoc_pal_func.sdc WNS in OpenSTA against the block)
	$(call handoff_step,check-sdc-shift,env HANDOFF_MODE=shift $(call handoff_sta,handoff_sdc_check), \
	  madoc_pal_shift.sdc WNS in OpenSTA against the block)
	$(call handoff_step,check-lib-SS,env HANDOFF_CORNER=SS $(call handoff_sta,handoff_model), \
	  madoc_pal_SS.lib and madoc_pal_SS_early.lib as a pair in OpenSTA against the block)
	$(call handoff_step,check-lib-FF,env HANDOFF_CORNER=FF $(call handoff_sta,handoff_model), \
	  madoc_pal_FF.lib and madoc_pal_FF_early.lib as a pair in OpenSTA against the block)
	@echo
	@cat $(HANDOFF_SUMMARY)
	@failed=$$(grep -cE "^[A-Za-z-]+ +FAIL" $(HANDOFF_SUMMARY)); \
	  if [ $$failed -gt 0 ]; then echo "handoff: $$failed steps failed"; exit 1; fi; \
	  echo "handoff: every view written and checked"
