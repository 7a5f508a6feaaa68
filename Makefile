# ------------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of madoc_pal
# ------------------------------------------------------------------------------

SHELL     := /bin/bash
BUILD     := build
CONFIG    := signoff/madoc_pal.toml
THREADS   ?= 8
export TMPDIR := /tmp

# A stage that fails leaves no output that could pass for a finished one
.DELETE_ON_ERROR:

.PHONY: all test ci ci-flow ci-test bench-signoff coverage early signoff handoff clean

all: place

include model/model.mk
include flow/flow.mk
include tests/reset_x/reset_x.mk
include tests/reset_use/reset_use.mk
include tests/scan_shift/scan_shift.mk
include flow/handoff.mk

ifneq ($(wildcard tests/power/power.mk),)
include tests/power/power.mk
endif

# ------------------------------------------------------------------------------
# Tests run at every landing
# ------------------------------------------------------------------------------

BENCH_THREADS    ?= 4
COVERAGE_THREADS ?= 3
EARLY_THREADS    ?= 3

test: model-test reset-x reset-use bench-signoff

bench-signoff:
	signoff run $(CONFIG) -j $(BENCH_THREADS) --only lock,design,bench,mutants

# Each signoff run empties its own output folder, so this one has its own
coverage:
	signoff run $(CONFIG) -j $(COVERAGE_THREADS) --only coverage --out $(BUILD)/signoff_coverage

early: $(FLOW_PLACED_ODB)
	signoff run $(CONFIG) -j $(EARLY_THREADS) --early $(FLOW_PLACED_ODB)

# The test group and the flow group share no file, so CI runs them side by
# side. Every OpenROAD and Yosys run takes four threads. Four jobs with the
# signoff thread counts above stay within 15 cores, the worst case being both
# design checks, the early run and the bench. The tests are listed first
# because the bench is the longest job when the flow is up to date, and the
# model's tests free a slot for synthesis within seconds when it is not.
CI_JOBS := 4

ci:
	$(MAKE) --jobs=$(CI_JOBS) --keep-going --output-sync=target ci-test ci-flow

# CI's placement serves its checks alone, so it is quick and kept in a flow
# folder of its own, away from the one that sign-off reads
CI_FLOW_DIR := $(BUILD)/ci/flow

ci-flow:
	$(MAKE) FLOW_DIR=$(CI_FLOW_DIR) FLOW_PLACE_MODE=quick flow-ci early

ci-test: test coverage

# ------------------------------------------------------------------------------
# Full sign-off, outside CI
# ------------------------------------------------------------------------------

SIGNOFF_ITEMS := $(BUILD)/signoff_items

# Runs one item into its own log and records its verdict in a file of its
# own. A failed item does not stop the others. An item that ran to the end
# and missed only limits whose keys stand in the pending list is open, not
# passed. The keys are taken from the miss lines of the reports in the log,
# because the closing "clock limits missed:" line wraps after its first key
# when several limits miss. The power ratios report theirs alike.
signoff_make = $(MAKE) --no-print-directory
PENDING      := signoff/pending

define signoff_item
	@echo "signoff: $(1) started"
	@( $(2) ) > $(SIGNOFF_ITEMS)/$(1).log 2>&1; status=$$?; \
	  missed=""; \
	  if grep -q '^[a-z]* limits missed:' $(SIGNOFF_ITEMS)/$(1).log; then \
	    missed=$$(awk '$$1 == "miss" { print $$2 }' $(SIGNOFF_ITEMS)/$(1).log | sort -u); \
	  fi; \
	  unlisted=""; \
	  for key in $$missed; do \
	    awk -v key=$$key '$$1 == key { found = 1 } END { exit !found }' $(PENDING) || unlisted="$$unlisted $$key"; \
	  done; \
	  if [ $$status -eq 0 ]; then verdict=pass; \
	  elif [ -n "$$missed" ] && [ -z "$$unlisted" ]; then verdict="open ($$(echo $$missed))"; \
	  else verdict="FAIL (exit $$status)"; fi; \
	  printf "%-16s %-14s %s\n" $(1) "$$verdict" $(SIGNOFF_ITEMS)/$(1).log | tee $(SIGNOFF_ITEMS)/$(1).verdict
endef

# The items, in the order of the summary. Each command is a variable of its
# own, and items call make through signoff_make, so that make -n lists them
# instead of running them. The configuration names the databases under
# build/flow, so the command cannot judge a flow built anywhere else.
SIGNOFF_ITEM_LIST := signoff-run clock-report scan-shift clear-arcs reset-x reset-use check-floorplan power
signoff_cmd_signoff-run      = $(if $(filter $(BUILD)/flow,$(FLOW_DIR)), \
  signoff run $(CONFIG) -j $(THREADS), \
  echo "$(CONFIG) judges $(BUILD)/flow, not $(FLOW_DIR)"; exit 1)
signoff_cmd_clock-report     = $(signoff_make) final-clock-report
signoff_cmd_scan-shift       = $(signoff_make) scan-shift-final
signoff_cmd_clear-arcs       = $(signoff_make) clear-arcs
signoff_cmd_reset-x          = $(signoff_make) reset-x
signoff_cmd_reset-use        = $(signoff_make) reset-use
signoff_cmd_check-floorplan  = $(signoff_make) check-floorplan
signoff_cmd_power            = $(if $(wildcard tests/power/power.mk), \
  $(signoff_make) power, \
  echo "tests/power/power.mk not found"; exit 1)

# The items run side by side once the flow has ended, at most SIGNOFF_JOBS at
# a time, longest first: the sign-off command on THREADS threads, the power
# runs on POWER_THREADS, and the others on four threads or one.
SIGNOFF_JOBS  ?= 3
SIGNOFF_START := signoff-run power clock-report clear-arcs scan-shift reset-x reset-use check-floorplan

.PHONY: signoff signoff-items $(addprefix signoff-item-,$(SIGNOFF_ITEM_LIST))

signoff: flow-all
	@$(MAKE) --no-print-directory signoff-items

signoff-items:
	@rm -rf $(SIGNOFF_ITEMS)
	@mkdir -p $(SIGNOFF_ITEMS)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-item-,$(SIGNOFF_START)) || true
	@echo
	@for item in $(SIGNOFF_ITEM_LIST); do \
	  if [ -f $(SIGNOFF_ITEMS)/$$item.verdict ]; then cat $(SIGNOFF_ITEMS)/$$item.verdict; \
	  else printf "%-16s %-14s %s\n" $$item "FAIL (no verdict)" $(SIGNOFF_ITEMS)/$$item.log; fi; \
	done > $(SIGNOFF_ITEMS)/summary.txt
	@cat $(SIGNOFF_ITEMS)/summary.txt
	@failed=$$(grep -c FAIL $(SIGNOFF_ITEMS)/summary.txt); \
	  open=$$(grep -c " open (" $(SIGNOFF_ITEMS)/summary.txt); \
	  items=$$(wc -l < $(SIGNOFF_ITEMS)/summary.txt); \
	  if [ $$failed -gt 0 ]; then echo "signoff: $$failed of $$items items failed, $$open open"; exit 1; fi; \
	  if [ $$open -gt 0 ]; then echo "signoff: $$open of $$items items open in $(PENDING), none failed"; exit 0; fi; \
	  echo "signoff: all $$items items passed"

$(addprefix signoff-item-,$(SIGNOFF_ITEM_LIST)): signoff-item-%:
	$(call signoff_item,$*,$(signoff_cmd_$*))

clean:
	rm -rf $(BUILD)/*
