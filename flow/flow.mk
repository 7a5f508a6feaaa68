# ==============================================================================
# flow.mk
# Make rules of the madoc_pal implementation flow
# ==============================================================================

FLOW_DIR     ?= build/flow
FLOW_FILES   ?= rtl/files.f
FLOW_HOME    ?= /opt/orfs/flow
PYTHON       ?= python3
OPENROAD     ?= openroad
YOSYS        ?= yosys

export FLOW_DIR FLOW_FILES FLOW_HOME PYTHON

FLOW_LOGS    := $(FLOW_DIR)/logs
FLOW_DIGESTS := $(FLOW_DIR)/digests
FLOW_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_LIBS    := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                  $(wildcard $(FLOW_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
                $(FLOW_NLDM)/fakeram_256x128.lib $(FLOW_NLDM)/fakeram_256x64.lib
FLOW_RTL     := $(shell cat $(FLOW_FILES) 2>/dev/null | grep -v '^\#')
FLOW_COMMON  := flow/settings.tcl flow/common.tcl
FLOW_ROUTE   := $(FLOW_COMMON) flow/corners.tcl
FLOW_SDC     := $(wildcard constraints/*.sdc)

# Runs one stage, timed, with its log kept and its tail shown on failure
define flow_run
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1)"
	@/usr/bin/time -f "$(1): %e s" -o $(FLOW_LOGS)/$(1).time $(2) > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || (tail -n 30 $(FLOW_LOGS)/$(1).log; exit 1)
	@cat $(FLOW_LOGS)/$(1).time
endef

flow_openroad = $(OPENROAD) -no_init -threads 4 -exit flow/$(1).tcl
flow_route_openroad = $(OPENROAD) -no_init -threads 8 -exit flow/$(1).tcl

# ------------------------------------------------------------------------------
# Input digests
# ------------------------------------------------------------------------------

# Stages depend on a digest file of their committed inputs rather than on the
# inputs, because a checkout gives every file a new date. Make rewrites the
# file while it reads this one, and only when a sum differs. A missing input
# is recorded as its error message. The digest that an output was built from
# is kept, so an undone change does not rerun the stage. A new digest file
# takes the date of its newest input, so results from before the digests are
# judged once by date.
flow_digest = $(shell mkdir -p $(FLOW_DIGESTS); \
  digest=$(FLOW_DIGESTS)/$(1).sha256; built=$(FLOW_DIGESTS)/$(1).built; output=$(2); \
  sha256sum $(3) > $$digest.$$$$ 2>&1; \
  if [ ! -f $$digest ]; then \
    mv -f $$digest.$$$$ $$digest; \
    touch -r "$$(ls -t $(3) 2>/dev/null | head -n 1)" $$digest 2>/dev/null; \
  else \
    if [ -f $$output ] && [ ! $$digest -nt $$output ]; then cp $$digest $$built; fi; \
    if cmp -s $$digest.$$$$ $$digest; then \
      rm -f $$digest.$$$$; \
    elif [ -f $$output ] && cmp -s $$digest.$$$$ $$built; then \
      mv -f $$digest.$$$$ $$digest; touch -r $$output $$digest; \
    else \
      mv -f $$digest.$$$$ $$digest; \
    fi; \
  fi)$(FLOW_DIGESTS)/$(1).sha256

.PHONY: synth floorplan pdn scan global-place resize place flow-clean

synth:        $(FLOW_DIR)/1_synth.v
floorplan:    $(FLOW_DIR)/2_floorplan.odb
pdn:          $(FLOW_DIR)/3_pdn.odb
scan:         $(FLOW_DIR)/4_scan.odb
global-place: $(FLOW_DIR)/5_1_global_place.odb
resize:       $(FLOW_DIR)/5_2_resize.odb
place:        $(FLOW_DIR)/5_3_detail_place.odb $(FLOW_DIR)/reports/5_3_detail_place.maps.rpt

flow-clean:
	rm -rf $(FLOW_DIR)

# ------------------------------------------------------------------------------
# Placement mode
# ------------------------------------------------------------------------------

# CI places without the timing and routability passes (quick), in a folder of
# its own. The mode is kept as an input of global placement, so a placement of
# one mode is never reused for the other, and build/flow, which the sign-off
# configuration names, refuses the quick one.
FLOW_PLACE_MODE ?= full
FLOW_PLACE_FILE := $(FLOW_DIGESTS)/5_1_global_place.mode

ifeq ($(FLOW_PLACE_MODE) $(abspath $(FLOW_DIR)),quick $(abspath build/flow))
$(error a quick placement may not go into build/flow, which sign-off reads)
endif

flow_place_recorded := $(shell mkdir -p $(FLOW_DIGESTS); \
  [ "$$(cat $(FLOW_PLACE_FILE) 2>/dev/null)" = "$(FLOW_PLACE_MODE)" ] \
  || echo "$(FLOW_PLACE_MODE)" > $(FLOW_PLACE_FILE))

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Yosys and ABC read the slow-corner Liberty unpacked, from a run-time copy
$(FLOW_DIR)/lib/.copied:
	@mkdir -p $(FLOW_DIR)/lib
	@for lib in $(FLOW_LIBS); do \
	  case $$lib in \
	    *.gz) gunzip -c $$lib > $(FLOW_DIR)/lib/$$(basename $$lib .gz) ;; \
	    *)    cp $$lib $(FLOW_DIR)/lib/ ;; \
	  esac; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis to placement
# ------------------------------------------------------------------------------

$(FLOW_DIR)/1_synth.v: $(call flow_digest,1_synth,$(FLOW_DIR)/1_synth.v, \
                         flow/synth.tcl flow/settings.tcl $(FLOW_FILES) $(FLOW_RTL)) \
                       $(FLOW_DIR)/lib/.copied
	$(call flow_run,1_synth,env TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(call flow_digest,2_floorplan,$(FLOW_DIR)/2_floorplan.odb, \
                               flow/floorplan.tcl $(FLOW_COMMON)) \
                             $(FLOW_DIR)/1_synth.v
	$(call flow_run,2_floorplan,$(call flow_openroad,floorplan))

$(FLOW_DIR)/3_pdn.odb: $(call flow_digest,3_pdn,$(FLOW_DIR)/3_pdn.odb, \
                         flow/pdn.tcl $(FLOW_COMMON)) \
                       $(FLOW_DIR)/2_floorplan.odb
	$(call flow_run,3_pdn,$(call flow_openroad,pdn))

$(FLOW_DIR)/4_scan.odb: $(call flow_digest,4_scan,$(FLOW_DIR)/4_scan.odb, \
                          flow/scan.tcl $(FLOW_COMMON)) \
                        $(FLOW_DIR)/3_pdn.odb
	$(call flow_run,4_scan,$(call flow_openroad,scan))

$(FLOW_DIR)/5_1_global_place.odb: $(call flow_digest,5_1_global_place,$(FLOW_DIR)/5_1_global_place.odb, \
                                    flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_PLACE_FILE)) \
                                  $(FLOW_DIR)/4_scan.odb
	$(call flow_run,5_1_global_place,env PLACE_MODE=$(FLOW_PLACE_MODE) $(call flow_openroad,global_place))

$(FLOW_DIR)/5_2_resize.odb: $(call flow_digest,5_2_resize,$(FLOW_DIR)/5_2_resize.odb, \
                              flow/resize.tcl $(FLOW_COMMON) $(FLOW_SDC)) \
                            $(FLOW_DIR)/5_1_global_place.odb
	$(call flow_run,5_2_resize,$(call flow_openroad,resize))

$(FLOW_DIR)/5_3_detail_place.odb: $(call flow_digest,5_3_detail_place,$(FLOW_DIR)/5_3_detail_place.odb, \
                                    flow/detail_place.tcl $(FLOW_COMMON) $(FLOW_SDC)) \
                                  $(FLOW_DIR)/5_2_resize.odb
	$(call flow_run,5_3_detail_place,$(call flow_openroad,detail_place))

# The pictures need the offscreen Qt view
$(FLOW_DIR)/reports/5_3_detail_place.maps.rpt: $(call flow_digest,5_3_maps,$(FLOW_DIR)/reports/5_3_detail_place.maps.rpt, \
                                                 flow/maps.tcl flow/heatmap_png.py $(FLOW_COMMON)) \
                                               $(FLOW_DIR)/5_3_detail_place.odb
	$(call flow_run,5_3_maps,env MAP_STAGE=5_3_detail_place QT_QPA_PLATFORM=offscreen $(call flow_openroad,maps))

# The layout picture of the final database and its downscaled palette copy,
# of which runs/images/routed.png is a copy
.PHONY: picture

picture: $(FLOW_DIR)/reports/6_final.layout.small.png

$(FLOW_DIR)/reports/6_final.layout.small.png: $(call flow_digest,6_final_picture,$(FLOW_DIR)/reports/6_final.layout.small.png, \
                                                flow/picture.tcl flow/picture_small.py $(FLOW_COMMON)) \
                                              $(FLOW_DIR)/6_final.odb
	$(call flow_run,6_final_picture,env QT_QPA_PLATFORM=offscreen $(call flow_openroad,picture))
	$(PYTHON) flow/picture_small.py $(FLOW_DIR)/reports/6_final.layout.png $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

FLOW_PLACED_ODB := $(FLOW_DIR)/5_1_global_place.odb

# Runs one check with its log kept, showing its verdict and any failure
define flow_check
	@mkdir -p $(FLOW_LOGS)
	@$(2) > $(FLOW_LOGS)/$(1).log 2>&1; status=$$?; \
	  grep -E "^(FAIL|pass|note|check_)" $(FLOW_LOGS)/$(1).log | grep -v "^pass" ; exit $$status
endef

.PHONY: flow-check-design check-design-func check-design-shift check-floorplan flow-ci

# CI stops after global placement and fails on an open constraint, an illegal
# macro, an unconnected supply or a missed floorplan target
flow-check-design: check-design-func check-design-shift

check-design-func: $(FLOW_PLACED_ODB)
	$(call flow_check,check_func,env CHECK_STAGE=5_1_global_place CHECK_MODE=func $(call flow_openroad,check_design))

check-design-shift: $(FLOW_PLACED_ODB)
	$(call flow_check,check_shift,env CHECK_STAGE=5_1_global_place CHECK_MODE=shift $(call flow_openroad,check_design))

check-floorplan: $(FLOW_DIR)/2_floorplan.odb $(FLOW_PLACED_ODB)
	$(call flow_check,check_floorplan,$(OPENROAD) -no_init -exit -python flow/check_floorplan.py \
	  $(FLOW_DIR)/2_floorplan.odb $(FLOW_PLACED_ODB))

flow-ci: flow-check-design check-floorplan

# The outline that the floorplan's targets give from the scan netlist
.PHONY: scan-outline

scan-outline: $(FLOW_DIR)/4_scan.odb
	$(call flow_run,4_scan_outline,$(call flow_openroad,scan_outline))

# ------------------------------------------------------------------------------
# Index-lane loop report
# ------------------------------------------------------------------------------

.PHONY: loop-report final-loop-report

loop-report: $(FLOW_DIR)/5_3_detail_place.odb
	$(call flow_run,5_3_loop,$(call flow_openroad,loop_report))

final-loop-report: $(FLOW_DIR)/6_final.odb
	$(call flow_run,6_final_loop,env LOOP_STAGE=6_final LOOP_SPEF=$(FLOW_DIR)/6_final.spef $(call flow_openroad,loop_report))

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

.PHONY: scan-stitch

scan-stitch: $(FLOW_DIR)/5_4_scan_stitch.odb

$(FLOW_DIR)/5_4_scan_stitch.odb: $(call flow_digest,5_4_scan_stitch,$(FLOW_DIR)/5_4_scan_stitch.odb, \
                                   flow/scan_stitch.tcl flow/scan_chains.tcl $(FLOW_COMMON)) \
                                 $(FLOW_DIR)/5_3_detail_place.odb
	$(call flow_run,5_4_scan_stitch,$(call flow_openroad,scan_stitch))

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

FLOW_FAST_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                    $(firstword $(sort $(wildcard $(FLOW_NLDM)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*)))))

.PHONY: cts global-route route eco route-repair final gds clock-report final-clock-report flow-all

cts:                $(FLOW_DIR)/6_1_cts.odb $(FLOW_DIR)/reports/6_1_cts.clock.rpt
global-route:       $(FLOW_DIR)/6_2_global_route.odb
route:              $(FLOW_DIR)/6_3_detail_route.odb
eco:                $(FLOW_DIR)/6_4_eco.odb
route-repair:       $(FLOW_DIR)/6_5_route_repair.odb
final:              $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef
gds:                $(FLOW_DIR)/6_final.gds
clock-report:       $(FLOW_DIR)/reports/6_1_cts.clock.rpt
final-clock-report: $(FLOW_DIR)/reports/6_final.clock.rpt
flow-all:           place cts final gds

# Hold is repaired at FF as well, from a run-time copy of its Liberty
$(FLOW_DIR)/lib/.copied_fast:
	@mkdir -p $(FLOW_DIR)/lib
	@for lib in $(FLOW_FAST_LIBS); do \
	  case $$lib in \
	    *.gz) gunzip -c $$lib > $(FLOW_DIR)/lib/$$(basename $$lib .gz) ;; \
	    *)    cp $$lib $(FLOW_DIR)/lib/ ;; \
	  esac; \
	done
	@touch $@

$(FLOW_DIR)/6_1_cts.odb: $(call flow_digest,6_1_cts,$(FLOW_DIR)/6_1_cts.odb, \
                           flow/cts.tcl flow/scan_chains.tcl $(FLOW_ROUTE) $(FLOW_SDC)) \
                         $(FLOW_DIR)/5_4_scan_stitch.odb $(FLOW_DIR)/lib/.copied_fast
	$(call flow_run,6_1_cts,$(call flow_route_openroad,cts))

# Each corner is read in a session of its own
$(FLOW_DIR)/reports/6_1_cts.clock.rpt: $(call flow_digest,6_1_clock,$(FLOW_DIR)/reports/6_1_cts.clock.rpt, \
                                         flow/clock_report.tcl $(FLOW_ROUTE) $(FLOW_SDC)) \
                                       $(FLOW_DIR)/6_1_cts.odb
	$(call flow_run,6_1_clock_ss,env CLOCK_STAGE=6_1_cts CLOCK_CORNER=SS $(call flow_route_openroad,clock_report))
	$(call flow_run,6_1_clock_ff,env CLOCK_STAGE=6_1_cts CLOCK_CORNER=FF $(call flow_route_openroad,clock_report))
	@cat $(FLOW_DIR)/reports/6_1_cts.clock.SS.rpt $(FLOW_DIR)/reports/6_1_cts.clock.FF.rpt > $@

$(FLOW_DIR)/6_2_global_route.odb: $(call flow_digest,6_2_global_route,$(FLOW_DIR)/6_2_global_route.odb, \
                                    flow/global_route.tcl $(FLOW_ROUTE) $(FLOW_SDC)) \
                                  $(FLOW_DIR)/6_1_cts.odb
	$(call flow_run,6_2_global_route,$(call flow_route_openroad,global_route))

$(FLOW_DIR)/6_3_detail_route.odb: $(call flow_digest,6_3_detail_route,$(FLOW_DIR)/6_3_detail_route.odb, \
                                    flow/detail_route.tcl $(FLOW_ROUTE) $(FLOW_SDC)) \
                                  $(FLOW_DIR)/6_2_global_route.odb
	$(call flow_run,6_3_detail_route,$(call flow_route_openroad,detail_route))

$(FLOW_DIR)/6_4_eco.odb: $(call flow_digest,6_4_eco,$(FLOW_DIR)/6_4_eco.odb, \
                           flow/eco.tcl flow/route_common.tcl $(FLOW_ROUTE) $(FLOW_SDC)) \
                         $(FLOW_DIR)/6_3_detail_route.odb
	$(call flow_run,6_4_eco,$(call flow_route_openroad,eco))

# Reads the ECO's router report, so it follows the ECO's database. Each
# router run has a process of its own, and exit code 4 asks for another.
$(FLOW_DIR)/6_5_route_repair.odb: $(call flow_digest,6_5_route_repair,$(FLOW_DIR)/6_5_route_repair.odb, \
                                    flow/route_repair.tcl flow/route_common.tcl $(FLOW_COMMON)) \
                                  $(FLOW_DIR)/6_4_eco.odb
	@mkdir -p $(FLOW_LOGS)
	@rm -f $(FLOW_DIR)/6_5_route_repair_work.odb $(FLOW_DIR)/6_5_route_repair_access_nets \
	  $(FLOW_DIR)/reports/6_5_route_repair_work_drc.rpt $(FLOW_DIR)/reports/6_5_route_repair.rpt
	@for run in $$(seq 1 20); do \
	  echo "flow: 6_5_route_repair, run $$run"; \
	  /usr/bin/time -f "6_5_route_repair_$$run: %e s" -o $(FLOW_LOGS)/6_5_route_repair_$$run.time \
	    env ROUTE_REPAIR_ATTEMPT=$$run $(call flow_route_openroad,route_repair) \
	    > $(FLOW_LOGS)/6_5_route_repair_$$run.log 2>&1; \
	  status=$$?; \
	  cat $(FLOW_LOGS)/6_5_route_repair_$$run.time; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 4 ]; then tail -n 30 $(FLOW_LOGS)/6_5_route_repair_$$run.log; exit 1; fi; \
	done; \
	echo "6_5_route_repair: no end after 20 runs"; exit 1

# Last hold misses, by Vt swaps of the clock cells that clock one register or
# macro alone; no router runs
$(FLOW_DIR)/6_6_hold_vt.odb: $(call flow_digest,6_6_hold_vt,$(FLOW_DIR)/6_6_hold_vt.odb, \
                               flow/hold_vt.tcl flow/route_common.tcl $(FLOW_ROUTE) $(FLOW_SDC)) \
                             $(FLOW_DIR)/6_5_route_repair.odb
	$(call flow_run,6_6_hold_vt,env HOLD_VT_STEP=find $(call flow_openroad,hold_vt))
	$(call flow_run,6_6_hold_vt_apply,env HOLD_VT_STEP=apply $(call flow_openroad,hold_vt))

# The SPEF is written last, so it stands for the three outputs
$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef &: \
    $(call flow_digest,6_final,$(FLOW_DIR)/6_final.spef, \
      flow/final.tcl $(FLOW_ROUTE) $(FLOW_SDC)) \
    $(FLOW_DIR)/6_6_hold_vt.odb
	$(call flow_run,6_final,$(call flow_route_openroad,final))

# The stream reads the database through OpenROAD's Python, which also has
# KLayout's module
$(FLOW_DIR)/6_final.gds: $(call flow_digest,6_final_gds,$(FLOW_DIR)/6_final.gds, \
                           flow/gds.py) \
                         $(FLOW_DIR)/6_final.odb
	$(call flow_run,6_final_gds,$(OPENROAD) -no_init -exit -python flow/gds.py $(FLOW_DIR)/6_final.odb $@)

# The final report times the tree with the extracted parasitics and judges
# it. Both corners are read before a miss at either fails the report, and a
# session that ends with status 3 missed a limit rather than crashed.
$(FLOW_DIR)/reports/6_final.clock.rpt: $(call flow_digest,6_final_clock,$(FLOW_DIR)/reports/6_final.clock.rpt, \
                                         flow/clock_report.tcl $(FLOW_ROUTE) $(FLOW_SDC)) \
                                       $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef
	@mkdir -p $(FLOW_LOGS)
	@missed=""; crashed=""; \
	for corner in SS FF; do \
	  echo "flow: 6_final_clock_$$corner"; \
	  rm -f $(FLOW_DIR)/reports/6_final.clock.$$corner.rpt; \
	  /usr/bin/time -f "6_final_clock_$$corner: %e s" -o $(FLOW_LOGS)/6_final_clock_$$corner.time \
	    env CLOCK_STAGE=6_final CLOCK_CORNER=$$corner CLOCK_SPEF=$(FLOW_DIR)/6_final.spef CLOCK_JUDGE=1 \
	    $(call flow_route_openroad,clock_report) > $(FLOW_LOGS)/6_final_clock_$$corner.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 3 ]; then \
	    cat $(FLOW_DIR)/reports/6_final.clock.$$corner.rpt; \
	    missed="$$missed $$(awk '$$1 == "miss" { print $$2 }' $(FLOW_DIR)/reports/6_final.clock.$$corner.rpt)"; \
	  else \
	    tail -n 30 $(FLOW_LOGS)/6_final_clock_$$corner.log; crashed="$$crashed $$corner"; \
	  fi; \
	done; \
	if [ -n "$$crashed" ]; then echo "clock report did not finish at:$$crashed"; exit 1; fi; \
	if [ -n "$$(echo $$missed)" ]; then echo "clock limits missed:" $$missed; exit 1; fi; \
	cat $(FLOW_DIR)/reports/6_final.clock.SS.rpt $(FLOW_DIR)/reports/6_final.clock.FF.rpt > $@

# ------------------------------------------------------------------------------
# Clock slew read-out
# ------------------------------------------------------------------------------

# Worst slew at TT on each net into register clock pins, from an unpacked copy
# of the kit's TT Liberty. The final stage is read with its extracted
# parasitics, an earlier one with the placement estimate unless LEAF_SPEF
# names its extraction (the detailed route's and the ECO's write one).
LEAF_STAGE  ?= 6_final
LEAF_SPEF   ?= $(if $(filter 6_final,$(LEAF_STAGE)),$(FLOW_DIR)/6_final.spef)
LEAF_TT_DIR := $(FLOW_DIR)/lib_tt
FLOW_TT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                  $(firstword $(sort $(wildcard $(FLOW_NLDM)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*)))))

.PHONY: leaf-slew

$(LEAF_TT_DIR)/.copied:
	@mkdir -p $(LEAF_TT_DIR)
	@for lib in $(FLOW_TT_LIBS); do \
	  case $$lib in \
	    *.gz) gunzip -c $$lib > $(LEAF_TT_DIR)/$$(basename $$lib .gz) ;; \
	    *)    cp $$lib $(LEAF_TT_DIR)/ ;; \
	  esac; \
	done
	@touch $@

leaf-slew: $(FLOW_DIR)/$(LEAF_STAGE).odb $(LEAF_TT_DIR)/.copied $(LEAF_SPEF)
	$(call flow_run,$(LEAF_STAGE)_leaf_slew,env LEAF_STAGE=$(LEAF_STAGE) LEAF_TT_LIBS=$(LEAF_TT_DIR) \
	  LEAF_REPORT=$(FLOW_DIR)/reports/$(LEAF_STAGE).leaf_slew.rpt \
	  $(if $(LEAF_SPEF),LEAF_SPEF=$(LEAF_SPEF)) $(call flow_openroad,leaf_slew))
	@head -n 15 $(FLOW_DIR)/reports/$(LEAF_STAGE).leaf_slew.rpt

# ------------------------------------------------------------------------------
# Clock read-out
# ------------------------------------------------------------------------------

# Stages of the latest core clock sinks at SS, their count by unit, and a
# picture of every sink's latency by location. The final stage is read with
# its extracted parasitics, an earlier one with the placement estimate.
READOUT_STAGE ?= 6_final
READOUT_DIR   := $(FLOW_DIR)/reports/readout_$(READOUT_STAGE)

.PHONY: clock-readout

clock-readout: $(FLOW_DIR)/$(READOUT_STAGE).odb $(if $(filter 6_final,$(READOUT_STAGE)),$(FLOW_DIR)/6_final.spef)
	$(call flow_run,$(READOUT_STAGE)_readout,env CLOCK_STAGE=$(READOUT_STAGE) CLOCK_CORNER=SS READOUT_DIR=$(READOUT_DIR) \
	  $(if $(filter 6_final,$(READOUT_STAGE)),CLOCK_SPEF=$(FLOW_DIR)/6_final.spef) $(call flow_openroad,clock_readout))
	$(PYTHON) flow/arrival_png.py $(READOUT_DIR)/arrival.SS.csv $(READOUT_DIR)/arrival.SS.png

# ------------------------------------------------------------------------------
# Clear arcs
# ------------------------------------------------------------------------------

# Delay from each reset pin through a synchronizer's clear arc to the flags
# of the register handshake, which the sign-off timer does not trace
CLEAR_STAGE ?= 6_final

.PHONY: clear-arcs

clear_arcs_run = $(call flow_run,$(CLEAR_STAGE)_clear_$(1),env CLEAR_STAGE=$(CLEAR_STAGE) CLEAR_CORNER=$(1) \
  CLEAR_REPORT=$(FLOW_DIR)/reports/$(CLEAR_STAGE).clear_arcs.$(1).rpt \
  $(if $(filter 6_final,$(CLEAR_STAGE)),CLEAR_SPEF=$(FLOW_DIR)/6_final.spef) $(call flow_openroad,clear_arcs))

clear-arcs: $(FLOW_DIR)/$(CLEAR_STAGE).odb $(if $(filter 6_final,$(CLEAR_STAGE)),$(FLOW_DIR)/6_final.spef)
	$(call clear_arcs_run,SS)
	$(call clear_arcs_run,FF)
	@cat $(FLOW_DIR)/reports/$(CLEAR_STAGE).clear_arcs.SS.rpt $(FLOW_DIR)/reports/$(CLEAR_STAGE).clear_arcs.FF.rpt
