# jd_solver implementation

include tools/tools.mk

# Implementation flow
# Every stage is redone only when the content of its inputs changes: each has a stamp with the
# digest of its inputs and settings, which is rewritten only when that digest changes.

DESIGN := jd_solver
LANES ?= 2
RTL_DIR ?= rtl
RESULTS ?= build/$(DESIGN)
LOGS := $(RESULTS)/logs
SDC_FILE ?= constraints/func.sdc
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_COMMON := flow/load.tcl flow/settings.tcl

export RESULTS SDC_FILE LANES THREADS
export RTL_FILES := $(RTL_FILES)

.PHONY: synth floorplan place cts route finish gds picture flow check-floorplan check-floorplan-bad FORCE

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/2_3_pdn.odb
place: $(RESULTS)/3_3_place.odb
cts: $(RESULTS)/4_1_cts.odb
route: $(RESULTS)/5_2_route.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds
picture: $(RESULTS)/$(DESIGN).png
flow: route

$(RESULTS) $(LOGS):
	mkdir -p $@

# stamp(name, inputs, settings): digest of the inputs' content and the settings
define stamp
	@mkdir -p $(RESULTS)
	@{ cat $(2) | sha256sum; echo '$(3)'; } > $(RESULTS)/$(1).stamp.new
	@if cmp -s $(RESULTS)/$(1).stamp.new $(RESULTS)/$(1).stamp; then rm $(RESULTS)/$(1).stamp.new; \
	else mv $(RESULTS)/$(1).stamp.new $(RESULTS)/$(1).stamp; fi
endef

SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(SDC_FILE)
$(RESULTS)/synth.stamp: FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),LANES=$(LANES) $(notdir $(RTL_FILES)))
$(RESULTS)/synth.v: $(RESULTS)/synth.stamp | $(LOGS)
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep FLOW-040 $(LOGS)/synth.log

FLOORPLAN_INPUTS = $(RESULTS)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(SDC_FILE)
$(RESULTS)/floorplan.stamp: $(RESULTS)/synth.v FORCE
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS))
$(RESULTS)/2_3_pdn.odb: $(RESULTS)/floorplan.stamp | $(LOGS)
	$(call LAYOUT,2_1_floorplan,flow/floorplan.tcl)
	SCAN_STEP=swap $(call LAYOUT,2_2_scan,flow/scan.tcl)
	$(call LAYOUT,2_3_pdn,flow/pdn.tcl)

PLACE_INPUTS = $(RESULTS)/2_3_pdn.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl $(SDC_FILE)
$(RESULTS)/place.stamp: $(RESULTS)/2_3_pdn.odb FORCE
	$(call stamp,place,$(PLACE_INPUTS))
$(RESULTS)/3_3_place.odb: $(RESULTS)/place.stamp | $(LOGS)
	PLACE_STEP=global $(call LAYOUT,3_1_global,flow/place.tcl)
	SCAN_STEP=stitch $(call LAYOUT,3_2_stitch,flow/scan.tcl)
	PLACE_STEP=timing $(call LAYOUT,3_3_place,flow/place.tcl)

CTS_INPUTS = $(RESULTS)/3_3_place.odb $(FLOW_COMMON) flow/cts.tcl $(SDC_FILE)
$(RESULTS)/cts.stamp: $(RESULTS)/3_3_place.odb FORCE
	$(call stamp,cts,$(CTS_INPUTS))
$(RESULTS)/4_1_cts.odb: $(RESULTS)/cts.stamp | $(LOGS)
	$(call LAYOUT,4_1_cts,flow/cts.tcl)

ROUTE_INPUTS = $(RESULTS)/4_1_cts.odb $(FLOW_COMMON) flow/route.tcl $(SDC_FILE)
$(RESULTS)/route.stamp: $(RESULTS)/4_1_cts.odb FORCE
	$(call stamp,route,$(ROUTE_INPUTS))
$(RESULTS)/5_2_route.odb: $(RESULTS)/route.stamp | $(LOGS)
	ROUTE_STEP=global $(call LAYOUT,5_1_global_route,flow/route.tcl)
	ROUTE_STEP=detail $(call LAYOUT,5_2_route,flow/route.tcl)

FINISH_INPUTS = $(RESULTS)/5_2_route.odb $(FLOW_COMMON) flow/finish.tcl $(SDC_FILE)
$(RESULTS)/finish.stamp: $(RESULTS)/5_2_route.odb FORCE
	$(call stamp,finish,$(FINISH_INPUTS))
$(RESULTS)/6_final.odb: $(RESULTS)/finish.stamp | $(LOGS)
	$(call LAYOUT,6_final,flow/finish.tcl)

$(RESULTS)/gds.stamp: $(RESULTS)/6_final.odb FORCE
	$(call stamp,gds,$(RESULTS)/6_final.def flow/gds.py)
$(RESULTS)/6_final.gds: $(RESULTS)/gds.stamp | $(LOGS)
	rm -f $@
	$(KLAYOUT_BATCH) flow/gds.py -rd def=$(RESULTS)/6_final.def -rd gds=$@ > $(LOGS)/6_gds.log 2>&1
	@test -s $@ || { grep -v '^Warning' $(LOGS)/6_gds.log | tail -5; exit 1; }

# The picture shows the placed design, where the cells can still be seen under the wiring.
$(RESULTS)/picture.stamp: $(RESULTS)/3_3_place.odb FORCE
	$(call stamp,picture,$(RESULTS)/3_3_place.def flow/picture.tcl)
$(RESULTS)/$(DESIGN).png: $(RESULTS)/picture.stamp | $(LOGS)
	PICTURE_DEF=$(RESULTS)/3_3_place.def PICTURE_PNG=$@ $(PICTURE) > $(LOGS)/picture.log 2>&1

# Floorplan and scan targets of the placed design
PYTHON ?= python3
check-floorplan: $(RESULTS)/3_3_place.odb
	$(PYTHON) flow/check_floorplan.py --def $(RESULTS)/3_3_place.def --settings flow/settings.tcl

# The check must reject a placement that breaks the targets, each for its own reason.
BAD_ITEMS := macro_orientation halos spine writeback_room pin_sides scan_swap scan_chains
check-floorplan-bad: | $(RESULTS)
	@$(PYTHON) flow/check_floorplan.py --def tests/cases/bad_floorplan.def --settings flow/settings.tcl \
		> $(RESULTS)/bad_floorplan.txt; test $$? -eq 1 || { cat $(RESULTS)/bad_floorplan.txt; exit 1; }
	@for item in $(BAD_ITEMS); do \
		grep -q "^FAIL $$item:" $(RESULTS)/bad_floorplan.txt || { echo "not detected: $$item"; exit 1; }; \
	done
	@echo "bad floorplan rejected for: $(BAD_ITEMS)"
