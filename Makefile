# jd_solver implementation

include tools/tools.mk

# Implementation flow
# Every stage is redone only when the content of its inputs changes: each has a stamp with the
# digest of its inputs and settings, which is rewritten only when that digest changes.

# A level is one revision of the block at one lane count: jd_solver and jd_solver_revb at two lanes,
# jd_solver_lanes4 and jd_solver_lanes4_revb at four. The cell is jd_solver at every level.
DESIGN := jd_solver
# LANES and RESULTS follow the level. They are exported to the tools, so a make started by another
# make for another level must not take them from its environment; a command line still sets them.
LEVEL ?= jd_solver
LEVELS := jd_solver jd_solver_lanes4
ifeq ($(LEVEL),jd_solver_lanes4)
LANES := 4
else
LANES := 2
endif
# Folders of the CI checks and early sign-off runs carry the level's suffix (none at two lanes).
TAG := $(patsubst $(DESIGN)%,%,$(LEVEL))
RTL_DIR ?= rtl
RESULTS := build/$(LEVEL)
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
picture: $(RESULTS)/$(LEVEL).jpg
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

# SYNTH_LIKE: the folder of another revision's synthesis, whose operators and kept modules' borders
# this one follows (rev B follows its base revision).
SYNTH_LIKE ?=
export SYNTH_LIKE
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/synth_common.tcl $(SDC_FILE) \
	$(if $(SYNTH_LIKE),$(SYNTH_LIKE)/synth_choices.txt $(SYNTH_LIKE)/synth_borders.txt)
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

PLACE_INPUTS = $(RESULTS)/2_3_pdn.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl $(SDC_FILE)
$(RESULTS)/place.stamp: $(RESULTS)/2_3_pdn.odb FORCE
	$(call stamp,place,$(PLACE_INPUTS))
$(RESULTS)/3_3_place.odb: $(RESULTS)/place.stamp | $(LOGS)
	PLACE_STEP=global $(call LAYOUT,3_1_global,flow/place.tcl)
	SCAN_STEP=stitch $(call LAYOUT,3_2_stitch,flow/scan.tcl)
	PLACE_STEP=timing $(call LAYOUT,3_3_timing,flow/place.tcl)
	$(call LAYOUT,3_3_spares,flow/spares.tcl)
	PLACE_STEP=repair $(call LAYOUT,3_3_place,flow/place.tcl)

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
PICTURE_WIDTH := $(if $(filter 4,$(LANES)),1100,800)
$(RESULTS)/picture.stamp: $(RESULTS)/3_3_place.odb FORCE
	$(call stamp,picture,$(RESULTS)/3_3_place.def flow/picture.tcl,$(PICTURE_WIDTH))
$(RESULTS)/$(LEVEL).jpg: $(RESULTS)/picture.stamp | $(LOGS)
	PICTURE_DEF=$(RESULTS)/3_3_place.def PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(PICTURE) > $(LOGS)/picture.log 2>&1

# The global router's congestion over the die and its macros
.PHONY: congestion-map
congestion-map: $(RESULTS)/congestion.png
$(RESULTS)/congestion.png: $(RESULTS)/3_3_place.odb $(RESULTS)/5_2_route.odb flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py $(RESULTS)/5_1_congestion.rpt --def $(RESULTS)/3_3_place.def \
		$(foreach lef,$(MACRO_LEFS),--lef $(lef)) -o $@

# Floorplan and scan targets of the placed design
PYTHON ?= python3
check-floorplan: $(RESULTS)/3_3_place.odb
	$(PYTHON) flow/check_floorplan.py --def $(RESULTS)/3_3_place.def --floorplan-def $(RESULTS)/2_3_pdn.def \
		--settings flow/settings.tcl --lanes $(LANES)

# The check must reject a placement that breaks the targets, each for its own reason.
BAD_ITEMS := starting_utilization outline macro_orientation halos spine writeback_room corridor pin_sides scan_swap scan_chains
check-floorplan-bad: | $(RESULTS)
	@$(PYTHON) flow/check_floorplan.py --def tests/cases/bad_floorplan.def --floorplan-def tests/cases/bad_floorplan.def \
		--settings flow/settings.tcl --lanes 2 \
		> $(RESULTS)/bad_floorplan.txt; test $$? -eq 1 || { cat $(RESULTS)/bad_floorplan.txt; exit 1; }
	@for item in $(BAD_ITEMS); do \
		grep -q "^FAIL $$item:" $(RESULTS)/bad_floorplan.txt || { echo "not detected: $$item"; exit 1; }; \
	done
	@echo "bad floorplan rejected for: $(BAD_ITEMS)"

# Sign-off's supply feed points follow the power grid's pins, so they are written again whenever the
# outline changes. Rev B keeps the base revision's grid, and its configuration gets the same points.
.PHONY: power-sources
power-sources: $(RESULTS)/2_3_pdn.odb
	for toml in signoff/$(LEVEL).toml signoff/$(LEVEL)_revb.toml; do \
		$(PYTHON) flow/power_sources.py --def $(RESULTS)/2_3_pdn.def --source "the power grid's DEF, 2_3_pdn.def" \
			--toml $$toml || exit 1; \
	done

# Hand-off views
# Each corner's timing model comes from a session with that corner alone, since with several corners
# loaded the fast model gets the slow corner's delays. The model's constraints are the functional
# ones without their driving cells, which the model would count into every arc.
# Both revisions are delivered, each from its own final database into its own folder. The files take
# the level's name, and the cell inside keeps the database's name (jd_solver).
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# handoff_views(level, results): the views of one level
handoff_views = $(addprefix $(2)/handoff/$(1),.gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# handoff_rules(level, results): their rules, whose sessions read the level's database
define handoff_rules
$(2)/handoff/%: RESULTS := $(2)
$(2)/handoff/%: LOGS := $(2)/logs

$(2)/handoff:
	mkdir -p $$@ $(2)/logs
$(2)/handoff/$(1).gds: $(2)/6_final.gds | $(2)/handoff
	cp $$< $$@
$(2)/handoff/$(1).v: $(2)/6_final.odb | $(2)/handoff
	cp $(2)/6_final.v $$@
$(2)/handoff/$(1).lef: $(2)/6_final.odb flow/handoff.tcl | $(2)/handoff
	HANDOFF_STEP=abstract HANDOFF_LEVEL=$(1) $$(call LAYOUT,handoff_abstract,flow/handoff.tcl)
$(2)/handoff/model.sdc: $(SDC_FILE) | $(2)/handoff
	grep -v '^set_driving_cell' $$< > $$@
	@! grep -q set_driving_cell $$@
$(2)/handoff/$(1)_%.lib $(2)/handoff/$(1)_%.spef: $(2)/6_final.odb $(2)/handoff/model.sdc flow/handoff.tcl $(FLOW_COMMON)
	HANDOFF_STEP=corner HANDOFF_CORNER=$$* HANDOFF_LEVEL=$(1) $$(call LAYOUT,handoff_$$*,flow/handoff.tcl)
$(2)/handoff/$(1)_%.sdc: $(2)/6_final.odb $(2)/handoff/$(1)_slow.spef constraints/%.sdc flow/handoff.tcl
	HANDOFF_STEP=constraints HANDOFF_MODE=$$* HANDOFF_LEVEL=$(1) $$(call LAYOUT,handoff_$$*,flow/handoff.tcl)
endef

.PHONY: handoff pin-table
handoff: $(call handoff_views,$(LEVEL),$(RESULTS))
$(eval $(call handoff_rules,$(LEVEL),$(RESULTS)))

# The pin table of the integration notes, from the hand-off LEF
pin-table: $(RESULTS)/handoff/$(LEVEL).lef
	$(PYTHON) flow/pin_table.py $< > $(RESULTS)/pin_table.rst
	@cat $(RESULTS)/pin_table.rst

# Measurements beyond sign-off
# Utilization as the specification defines it, on the placed and the final layout, and the clock's
# insertion delay and skew at the registers, at the registers at ports and at the SRAMs' clock pins,
# at both corners in the flow's mode.
.PHONY: utilization clock-skew
utilization: $(RESULTS)/3_3_place.odb $(RESULTS)/6_final.odb
	$(PYTHON) flow/utilization.py --settings flow/settings.tcl $(RESULTS)/3_3_place.def $(RESULTS)/6_final.def \
		> $(RESULTS)/utilization.txt
	@cat $(RESULTS)/utilization.txt
clock-skew: $(RESULTS)/6_final.odb | $(LOGS)
	$(call LAYOUT,clock_arrivals,flow/clock_arrivals.tcl)
	$(PYTHON) flow/clock_skew.py $(RESULTS)/clock_arrivals.tsv > $(RESULTS)/clock_skew.txt
	@cat $(RESULTS)/clock_skew.txt

# Lane area by module
# The release netlist names only the registers by their module, so a second synthesis keeps jd_lane
# and its modules apart and names every cell by its module. No logic is optimised across the kept
# borders, so a lane's area differs a little from the release netlist's. Flops count as their scan
# twins.
LANE_AREA := build/lane_area
LANE_AREA_CASES := tests/cases/lane_area
MACRO_LEFS = $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
LANE_AREA_CHECK = $(PYTHON) flow/lane_area.py --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	--settings flow/settings.tcl $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef))
OUTLINE_CHECK = $(PYTHON) flow/outline.py --settings flow/settings.tcl --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach lef,$(MACRO_LEFS),--lef $(lef))

.PHONY: lane-area lane-area-bad outline-lanes2 outline-lanes4
lane-area:
	rm -f $(LANE_AREA)/lane_synth.v && mkdir -p $(LANE_AREA)/logs
	RESULTS=$(LANE_AREA) $(LANE_SYNTHESIZE) > $(LANE_AREA)/logs/synth.log 2>&1 || { tail -20 $(LANE_AREA)/logs/synth.log; exit 1; }
	@grep FLOW-040 $(LANE_AREA)/logs/synth.log
	$(LANE_AREA_CHECK) $(LANE_AREA)/lane_synth.v > $(LANE_AREA)/lane_area.txt
	@cat $(LANE_AREA)/lane_area.txt

# The outline that the floorplan would derive, from the release synthesis at two or four lanes in a
# folder of its own
outline-lanes2 outline-lanes4: outline-lanes%:
	$(MAKE) --no-print-directory synth LANES=$* RESULTS=build/$(DESIGN)_lanes$*
	$(OUTLINE_CHECK) build/$(DESIGN)_lanes$*/synth.v > build/$(DESIGN)_lanes$*/outline.txt
	@cat build/$(DESIGN)_lanes$*/outline.txt

# Both scripts must refuse a netlist line they cannot read, a cell that the library lacks and a
# missing netlist, and take a small good netlist.
lane-area-bad:
	@rm -rf $(LANE_AREA)/bad && mkdir -p $(LANE_AREA)/bad
	@$(LANE_AREA_CHECK) $(LANE_AREA_CASES)/good.v > $(LANE_AREA)/bad/good.txt
	@$(OUTLINE_CHECK) $(LANE_AREA_CASES)/good.v > $(LANE_AREA)/bad/outline_good.txt
	@for case in unparsed unknown_cell absent; do \
		if $(LANE_AREA_CHECK) $(LANE_AREA_CASES)/$$case.v > $(LANE_AREA)/bad/$$case.txt 2>&1; then \
			cat $(LANE_AREA)/bad/$$case.txt; echo "lane area passed on $$case.v"; exit 1; fi; \
		cat $(LANE_AREA)/bad/$$case.txt; \
	done
	@for case in unparsed absent; do \
		if $(OUTLINE_CHECK) $(LANE_AREA_CASES)/$$case.v > $(LANE_AREA)/bad/outline_$$case.txt 2>&1; then \
			cat $(LANE_AREA)/bad/outline_$$case.txt; echo "outline passed on $$case.v"; exit 1; fi; \
		cat $(LANE_AREA)/bad/outline_$$case.txt; \
	done
	@for report in unparsed outline_unparsed; do grep -q 'unparsed.v:15: cannot read' $(LANE_AREA)/bad/$$report.txt || exit 1; done
	@grep -q 'does not hold' $(LANE_AREA)/bad/unknown_cell.txt
	@for report in absent outline_absent; do grep -q 'no such netlist' $(LANE_AREA)/bad/$$report.txt || exit 1; done
	@echo "unreadable line, unknown cell and missing netlist refused"

# Worst paths by group
# The worst setup and hold path of each group of paths in every mode and at every corner, from the final
# database with the parasitics of a sign-off run, and rev B's gated write-back from its own database and
# sign-off run. Each session times one mode at one corner. The layout is taken as it stands and never
# rebuilt here, so a missing database fails the target.
WORST_PATHS := $(RESULTS)/worst_paths
WORST_PATHS_SIGNOFF ?= build/signoff/$(LEVEL)
WORST_PATHS_SIGNOFF_REVB ?= build/signoff/$(LEVEL)_revb
WORST_PATHS_CORNERS := slow typical fast
WORST_PATHS_REVB_CORNERS := slow fast
WORST_PATHS_THREADS ?= 2
WORST_PATHS_ARGS = --modes $(MODES) --corners $(WORST_PATHS_CORNERS) --signoff $(WORST_PATHS_SIGNOFF) \
	--revb-corners $(WORST_PATHS_REVB_CORNERS) --revb-signoff $(WORST_PATHS_SIGNOFF_REVB)

.PHONY: worst-paths worst-paths-bad
worst-paths: THREADS = $(WORST_PATHS_THREADS)
worst-paths:
	@for database in $(RESULTS)/6_final.odb $(REVB_RESULTS)/6_final.odb; do \
		test -f $$database || { echo "$$database is missing; this target does not build the layout"; exit 1; }; \
	done
	rm -rf $(WORST_PATHS) && mkdir -p $(WORST_PATHS)
	for corner in $(WORST_PATHS_CORNERS); do for mode in $(MODES); do \
		mkdir -p $(WORST_PATHS)/$$mode/$$corner; \
		PATHS_REVISION=base PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_OUT=$(WORST_PATHS)/$$mode/$$corner \
			PATHS_SPEF=$(WORST_PATHS_SIGNOFF)/parasitics SDC_FILE=constraints/$$mode.sdc \
			$(call LAYOUT_CHECK,$(WORST_PATHS)/$$mode/$$corner/session.log,flow/worst_paths.tcl); \
	done; done
	for corner in $(WORST_PATHS_REVB_CORNERS); do \
		mkdir -p $(WORST_PATHS)/revb/func/$$corner; \
		RESULTS=$(REVB_RESULTS) PATHS_REVISION=revb PATHS_MODE=func PATHS_CORNER=$$corner \
			PATHS_OUT=$(WORST_PATHS)/revb/func/$$corner PATHS_SPEF=$(WORST_PATHS_SIGNOFF_REVB)/parasitics \
			SDC_FILE=constraints/func.sdc \
			$(call LAYOUT_CHECK,$(WORST_PATHS)/revb/func/$$corner/session.log,flow/worst_paths.tcl); \
	done
	@$(PYTHON) flow/worst_paths.py $(WORST_PATHS) $(WORST_PATHS_ARGS) > $(WORST_PATHS)/summary.txt; \
	status=$$?; cat $(WORST_PATHS)/summary.txt; exit $$status

# The summary must reject a copy of the reports with one report missing, one without a path, one cut
# short, one with a row it cannot read, one whose drivers without parasitics are not all unloaded and
# one whose worst slack is not sign-off's, each for its own reason.
WORST_PATHS_BAD := build/h_paths/worst_paths_bad
WORST_PATHS_BAD_ITEMS := missing empty truncated unparsed annotation signoff
worst-paths-bad:
	@test -f $(WORST_PATHS)/summary.txt || { echo "$(WORST_PATHS) holds no reports; run make worst-paths"; exit 1; }
	rm -rf $(WORST_PATHS_BAD) && mkdir -p $(WORST_PATHS_BAD)
	cp -r $(WORST_PATHS)/. $(WORST_PATHS_BAD)
	rm $(WORST_PATHS_BAD)/func/slow/lane_mac.setup.rpt
	echo "No paths found." > $(WORST_PATHS_BAD)/func/fast/writeback.hold.rpt
	head -n 30 $(WORST_PATHS)/shift/slow/scan_shift.hold.rpt > $(WORST_PATHS_BAD)/shift/slow/scan_shift.hold.rpt
	sed -i '0,/data arrival time/s//data arival time/' $(WORST_PATHS_BAD)/revb/func/slow/revb_iterate.setup.rpt
	: > $(WORST_PATHS_BAD)/func/typical/unloaded.txt
	sed -i 's/^worst setup .*/worst setup 9.9999/' $(WORST_PATHS_BAD)/shift/fast/worst.txt
	@$(PYTHON) flow/worst_paths.py $(WORST_PATHS_BAD) $(WORST_PATHS_ARGS) > $(WORST_PATHS_BAD)/summary.txt; \
	test $$? -eq 1 || { cat $(WORST_PATHS_BAD)/summary.txt; echo "the broken reports were accepted"; exit 1; }
	@grep '^FAIL' $(WORST_PATHS_BAD)/summary.txt
	@for item in $(WORST_PATHS_BAD_ITEMS); do \
		grep -q "^FAIL $$item:" $(WORST_PATHS_BAD)/summary.txt || { echo "not detected: $$item"; exit 1; }; \
	done
	@echo "broken reports rejected for: $(WORST_PATHS_BAD_ITEMS)"

# Rev B
# The committed RTL and testbench stay the base revision. Rev B's copies are patched under
# build/revb, resynthesized for sign-off's equivalence reference, and the change itself is a script
# on the base revision's final database.
REVB := build/revb
REVB_RESULTS := build/$(LEVEL)_revb
ECO_BASE ?= build/$(LEVEL)
REVB_PATCHES := eco/revb_rtl.patch eco/revb_tb.patch

.PHONY: revb-rtl revb-synth revb revb-equiv handoff-revb

revb-rtl: $(REVB)/patched.stamp

$(REVB)/patched.stamp: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(REVB_PATCHES)
	rm -rf $(REVB)/rtl $(REVB)/tb
	mkdir -p $(REVB)
	cp -r rtl tb $(REVB)/
	for patch in $(REVB_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(REVB) < $$patch || exit 1; done
	touch $@

# Sign-off proves the ECO's netlist against this synthesis of the patched RTL, which builds the
# operators and the kept product modules as the base revision's synthesis did.
revb-synth: revb-rtl $(ECO_BASE)/synth.v
	$(MAKE) --no-print-directory synth RESULTS=$(REVB_RESULTS) RTL_DIR=$(REVB)/rtl SYNTH_LIKE=$(ECO_BASE)

# The base revision is brought up to date first, and the ECO's own stages then run in a make of
# their own, so that none of the base revision's rules sees the rev B folder.
revb: revb-synth $(ECO_BASE)/6_final.odb
	$(MAKE) --no-print-directory $(REVB_RESULTS)/6_final.gds

# The synthesis above runs in a make whose RESULTS is the rev B folder, where the flow's own rules
# stand for these targets.
ifneq ($(RESULTS),$(REVB_RESULTS))
REVB_STAGES := $(addprefix $(REVB_RESULTS)/,eco.stamp 6_final.odb gds.stamp 6_final.gds)
$(REVB_STAGES): RESULTS := $(REVB_RESULTS)
$(REVB_STAGES): LOGS := $(REVB_RESULTS)/logs

ECO_INPUTS = $(ECO_BASE)/6_final.odb $(FLOW_COMMON) flow/eco_revb.tcl flow/idle_cells.tcl $(SDC_FILE)
$(REVB_RESULTS)/eco.stamp: FORCE
	$(call stamp,eco,$(ECO_INPUTS),$(ECO_ROUTE_OPTIONS))
$(REVB_RESULTS)/6_final.odb: $(REVB_RESULTS)/eco.stamp
	@mkdir -p $(LOGS)
	ECO_BASE=$(ECO_BASE) $(call LAYOUT,6_final,flow/eco_revb.tcl)
	@grep '^ECO cells' $(LOGS)/6_final.log

$(REVB_RESULTS)/gds.stamp: $(REVB_RESULTS)/6_final.odb FORCE
	$(call stamp,gds,$(REVB_RESULTS)/6_final.def flow/gds.py)
$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/gds.stamp
	rm -f $@
	$(KLAYOUT_BATCH) flow/gds.py -rd def=$(REVB_RESULTS)/6_final.def -rd gds=$@ > $(LOGS)/6_gds.log 2>&1
	@test -s $@ || { grep -v '^Warning' $(LOGS)/6_gds.log | tail -5; exit 1; }

# Rev B's views come from the ECO's database as it stands, which make revb brings up to date.
handoff-revb: $(call handoff_views,$(LEVEL)_revb,$(REVB_RESULTS))
$(eval $(call handoff_rules,$(LEVEL)_revb,$(REVB_RESULTS)))
endif

# Equivalence of rev B's final netlist with the patched RTL, in the same job as the base revision's
REVB_EQUIV := $(REVB_RESULTS)/equiv
# The patched RTL is given to this recipe alone (private), so that the base revision's synthesis,
# which revb brings up to date, keeps the committed RTL.
revb-equiv: private RTL_FILES = $(sort $(wildcard $(REVB)/rtl/*.sv))
revb-equiv: revb
	rm -rf $(REVB_EQUIV) && mkdir -p $(REVB_EQUIV)/in
	$(call EQUIV_REFERENCE,$(REVB_EQUIV))
	$(PYTHON) flow/drop_ports.py $(REVB_RESULTS)/6_final.v $(REVB_EQUIV)/in/netlist.v --port scan_out
	$(call EQUIV_JOB,$(REVB_EQUIV))
	@start=$$(date +%s); ($(call EQUIV,$(REVB_EQUIV))); status=$$?; \
	grep -m 1 -i 'verdict' $(REVB_EQUIV)/run.log || tail -n 5 $(REVB_EQUIV)/run.log; \
	echo "equivalence: exit $$status after $$(($$(date +%s) - start)) s"; exit $$status

# Continuous integration
# Every check works in a build/ci_* folder of its own. "make ci" goes on past a failed check and
# counts them at the end.

.PHONY: ci lint model-check signoff-ci lanes-test ci-flow check-flow-bad ci-equiv ci-early ci-early-revb scan-sim reset-x

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# The kit's cell models, for the clock gate in the RTL and for the netlists
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
FINAL := $(RESULTS)/6_final
MODES := func shift

# The two-lane steps and the four-lane ones run side by side, each level in a make of its own at the
# pinned thread count; a level's steps run in turn.
CI_STEPS := lint model-check signoff-ci lanes-test ci-flow check-flow-bad ci-equiv ci-early check-floorplan \
	check-floorplan-bad check-spares check-spares-bad idle-cells-bad scan-sim reset-x current-density-bad lane-area-bad \
	revb-equiv ci-early-revb scan-sim-revb check-spares-revb mask-xor mask-xor-bad
# At four lanes sign-off's bench runs without coverage and mutants, which the two-lane level runs.
# The strict antenna check's drawn bad input needs no layout; it runs beside the four-lane steps.
CI_STEPS_LANES4 := signoff-ci ci-flow ci-equiv ci-early check-floorplan check-spares scan-sim antenna-strict-bad revb \
	scan-sim-revb check-spares-revb mask-xor

# Rev B's patched sources are shared by both levels, so they are made once before the levels start.
ci:
	@begin=$$(date +%s); \
	$(MAKE) --no-print-directory revb-rtl || exit 1; \
	$(MAKE) --no-print-directory ci-level LEVEL=jd_solver_lanes4 CI_LEVEL_STEPS="$(CI_STEPS_LANES4)" CI_MUTANTS= \
		> build/ci_lanes4.log 2>&1 & lanes4=$$!; \
	$(MAKE) --no-print-directory ci-level LEVEL=jd_solver CI_LEVEL_STEPS="$(CI_STEPS)"; lanes2=$$?; \
	wait $$lanes4; lanes4=$$?; \
	echo "== four lanes"; cat build/ci_lanes4.log; \
	echo "two lanes exit $$lanes2, four lanes exit $$lanes4, after $$(($$(date +%s) - begin)) s"; \
	test $$lanes2 -eq 0 && test $$lanes4 -eq 0

# One level's steps, which go on past a failed one and count them at the end
CI_LEVEL_STEPS ?= $(CI_STEPS)
.PHONY: ci-level
ci-level:
	@passed=0; failed=0; failures=; times=; begin=$$(date +%s); \
	for step in $(CI_LEVEL_STEPS); do \
		echo "== $(LEVEL) $$step"; start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
		else failed=$$((failed + 1)); failures="$$failures $$step"; result=FAILED; fi; \
		echo "== $(LEVEL) $$step $$result after $$(($$(date +%s) - start)) s"; \
		times="$$times $$step=$$(($$(date +%s) - start))"; \
	done; \
	echo "$(LEVEL) step times (s):$$times"; \
	if [ -n "$$failures" ]; then echo "$(LEVEL) failed:$$failures"; fi; \
	echo "$(LEVEL): $$passed passed, $$failed failed after $$(($$(date +%s) - begin)) s"; \
	test $$failed -eq 0

lint:
	$(LINT) $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS)

model-check:
	$(PYTHON) model/jd_model.py --check
	$(PYTHON) model/gen_cases.py --check

# Sign-off's checks of the sources and the bench
# Coverage and mutants run on every landing since the bench first passed.
CI_MUTANTS := coverage,mutants
CI_SIGNOFF_ONLY := lock,design,bench$(if $(CI_MUTANTS),$(comma)$(CI_MUTANTS))

# verdict(log): the sign-off run's exit status and its SIGNOFF line
define verdict
	status=$$?; tail -n 1 $(1); \
	test $$status -eq 0 && tail -n 1 $(1) | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '
endef

signoff-ci:
	@mkdir -p build
	@signoff run signoff/$(LEVEL).toml --only $(CI_SIGNOFF_ONLY) --out build/signoff_ci$(TAG) > build/signoff_ci$(TAG).log 2>&1; \
	$(call verdict,build/signoff_ci$(TAG).log)

ci-early: $(RESULTS)/3_3_place.odb
	@signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_3_place.def --out build/signoff_early$(TAG) \
		> build/signoff_early$(TAG).log 2>&1; \
	$(call verdict,build/signoff_early$(TAG).log)

# Rev B's constraints on its routed database, which revb-equiv has just built
ci-early-revb:
	@signoff run signoff/$(LEVEL)_revb.toml --early $(REVB_RESULTS)/6_final.def --out build/signoff_early$(TAG)_revb \
		> build/signoff_early$(TAG)_revb.log 2>&1; \
	$(call verdict,build/signoff_early$(TAG)_revb.log)

# LANES beyond the built two, on the RTL
CI_LANES := build/ci_lanes
LANES_TB := tb/jd_tb_pkg.sv tb/jd_tb_downlink.sv tb/jd_tb_link.sv tb/jd_tb_model.sv tb/jd_tb_output.sv \
	tb/jd_tb_regs.sv tb/jd_lanes_tb.sv
lanes-test:
	@test -f tb/jd_lanes_tb.sv || { echo "tb/jd_lanes_tb.sv is missing"; exit 1; }
	rm -rf $(CI_LANES) && mkdir -p $(CI_LANES)
	echo $(LANES_TB) $(RTL_FILES) $(CELL_MODELS) $(SRAM_MODELS) | tr ' ' '\n' > $(CI_LANES)/lanes.f
	for lanes in 3 4; do \
		$(call SIMULATE_RTL,$(CI_LANES)/lanes.f,jd_lanes_tb,$$lanes,+seed=1,$(CI_LANES)/lanes$$lanes.log); status=$$?; \
		tail -n 3 $(CI_LANES)/lanes$$lanes.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(CI_LANES)/lanes$$lanes.log \
			&& ! grep -q 'BENCH FAIL' $(CI_LANES)/lanes$$lanes.log || exit 1; \
	done

# Routed design
# Constraints, endpoints, macros, supplies, wires and slack of the final database in each mode, with
# the router's DRC report; signoff/pending may list slack and DRC misses.
CI_FLOW := build/ci_flow$(TAG)
ci-flow: $(FINAL).odb
	rm -rf $(CI_FLOW) && mkdir -p $(CI_FLOW)
	for mode in $(MODES); do \
		CHECKS=$(CI_FLOW) CHECK_MODE=$$mode SDC_FILE=constraints/$$mode.sdc \
			$(call LAYOUT_CHECK,$(CI_FLOW)/$$mode.log,flow/check_routed.tcl); \
	done
	@$(PYTHON) flow/check_routed.py --checks $(CI_FLOW) --modes $(MODES) --drc $(RESULTS)/5_2_route_drc.rpt \
		--pending signoff/pending --design $(LEVEL) > $(CI_FLOW)/verdict.txt; \
	status=$$?; cat $(CI_FLOW)/verdict.txt; exit $$status

# The check must reject a broken copy of the final database and a broken SDC, each for its own
# reason, and a missing or unreadable report.
CI_FLOW_BAD := build/ci_flow_bad$(TAG)
FLOW_BAD_ITEMS := sdc constrained extraction slack placement macros supply unrouted drc reports
check-flow-bad: $(FINAL).odb
	rm -rf $(CI_FLOW_BAD) && mkdir -p $(CI_FLOW_BAD)
	BROKEN=$(CI_FLOW_BAD) $(call LAYOUT_CHECK,$(CI_FLOW_BAD)/break.log,tests/cases/break_routed.tcl)
	RESULTS=$(CI_FLOW_BAD) CHECKS=$(CI_FLOW_BAD) CHECK_MODE=func \
		$(call LAYOUT_CHECK,$(CI_FLOW_BAD)/func.log,flow/check_routed.tcl)
	CHECKS=$(CI_FLOW_BAD) CHECK_MODE=bad SDC_FILE=tests/cases/bad_routed.sdc \
		$(call LAYOUT_CHECK,$(CI_FLOW_BAD)/bad.log,flow/check_routed.tcl)
	echo "not a marker" >> $(CI_FLOW_BAD)/5_2_route_drc.rpt
	@$(PYTHON) flow/check_routed.py --checks $(CI_FLOW_BAD) --modes func bad absent \
		--drc $(CI_FLOW_BAD)/5_2_route_drc.rpt --pending signoff/pending --design $(LEVEL) \
		> $(CI_FLOW_BAD)/verdict.txt; test $$? -eq 1 || { cat $(CI_FLOW_BAD)/verdict.txt; exit 1; }
	@for item in $(FLOW_BAD_ITEMS); do \
		grep -q "^FAIL $$item:" $(CI_FLOW_BAD)/verdict.txt || { cat $(CI_FLOW_BAD)/verdict.txt; echo "not detected: $$item"; exit 1; }; \
	done
	@echo "broken layout and constraints rejected for: $(FLOW_BAD_ITEMS)"

# Equivalence of the final netlist with the RTL
CI_EQUIV := build/ci_equiv$(TAG)
EQUIV_LIBERTY := $(CELL_LIBERTY) $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
ci-equiv: $(FINAL).odb
	rm -rf $(CI_EQUIV) && mkdir -p $(CI_EQUIV)/in
	$(call EQUIV_REFERENCE,$(CI_EQUIV))
	$(PYTHON) flow/drop_ports.py $(FINAL).v $(CI_EQUIV)/in/netlist.v --port scan_out
	$(call EQUIV_JOB,$(CI_EQUIV))
	@start=$$(date +%s); ($(call EQUIV,$(CI_EQUIV))); status=$$?; \
	grep -m 1 -i 'verdict' $(CI_EQUIV)/run.log || tail -n 5 $(CI_EQUIV)/run.log; \
	echo "equivalence: exit $$status after $$(($$(date +%s) - start)) s"; exit $$status

# Scan shift through every chain of the final netlist, which must fail on a copy with one chain cut.
# Rev B keeps the base revision's chains, and its netlist is taken as make revb left it.
CI_SCAN := build/ci_scan$(TAG)
SCAN_SOURCES = tests/jd_scan_tb.sv $(CELL_MODELS) $(SRAM_MODELS) -I$(1)

# scan_sim(netlist, folder): both runs on one netlist
define scan_sim
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) tests/scan_chains.py $(1) --header $(2)/chains.svh --log $(LOGS)/3_2_stitch.log \
		--cut 3 --copy $(2)/cut.v
	for netlist in $(1) $(2)/cut.v; do echo $$netlist $(call SCAN_SOURCES,$(2)) \
		| tr ' ' '\n' > $(2)/$$(basename $$netlist .v).f; done
	$(call SIMULATE_X,$(2)/6_final.f,jd_scan_tb,$(2)/6_final.log); status=$$?; \
	cat $(2)/6_final.log; test $$status -eq 0 && grep -q '^SCAN PASS' $(2)/6_final.log
	@if $(call SIMULATE_X,$(2)/cut.f,jd_scan_tb,$(2)/cut.log); then \
		echo "the cut chain was not caught"; exit 1; fi
	@grep -m 1 'SCAN FAIL' $(2)/cut.log && echo "cut chain caught"
endef

.PHONY: scan-sim-revb
scan-sim: $(FINAL).odb
	$(call scan_sim,$(FINAL).v,$(CI_SCAN))
scan-sim-revb:
	@test -f $(REVB_RESULTS)/6_final.v || { echo "$(REVB_RESULTS)/6_final.v is missing; make revb builds it"; exit 1; }
	$(call scan_sim,$(REVB_RESULTS)/6_final.v,$(CI_SCAN)_revb)

# Control outputs known after reset, from X, which must fail on a copy with dm_valid's reset removed
CI_RESET := build/ci_reset$(TAG)
RESET_SOURCES = $(CELL_MODELS) $(SRAM_MODELS)
reset-x: $(FINAL).odb
	rm -rf $(CI_RESET) && mkdir -p $(CI_RESET)
	$(PYTHON) tests/tie_pin.py $(FINAL).v $(CI_RESET)/unreset.v --instance 'u_output_unit.dm_valid$$*' --pin RESET_B
	for netlist in $(FINAL).v $(CI_RESET)/unreset.v; do echo tests/jd_reset_tb.sv $$netlist $(RESET_SOURCES) \
		| tr ' ' '\n' > $(CI_RESET)/$$(basename $$netlist .v).f; done
	$(call SIMULATE_X,$(CI_RESET)/6_final.f,jd_reset_tb,$(CI_RESET)/6_final.log); status=$$?; \
	tail -n 2 $(CI_RESET)/6_final.log; test $$status -eq 0 && grep -q '^RESET PASS' $(CI_RESET)/6_final.log
	@if $(call SIMULATE_X,$(CI_RESET)/unreset.f,jd_reset_tb,$(CI_RESET)/unreset.log); then \
		echo "the missing reset was not caught"; exit 1; fi
	@grep -m 1 'RESET FAIL' $(CI_RESET)/unreset.log && echo "missing reset caught"

# Antennas behind a higher metal
# The kit's antenna deck takes a gate as protected when a diode lies anywhere on its net, even where
# only a higher metal joins them. A stricter copy made at run time counts each layer until a diode is
# joined, on the final GDS of both revisions, one after the other, since make signoff runs it beside
# sign-off's own runs and a four-lane run leaves little memory for two decks.
# In CI the check reads a drawn case instead, since the deck takes about 25 minutes on the whole GDS:
# one gate on a long net, which must pass with a diode on its Metal1, fail on the metal ratio without
# it, and fail on a missing GDS. The layouts from commit fb17c0a on hold no router diode whose net
# breaks the rule without it, so the case no longer comes from the layout (run record "Products
# built apart").
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS := 4
ANTENNA_CHECK = $(PYTHON) flow/check_antennas.py --kit-deck $(ANTENNA_DECK) --klayout $(KLAYOUT) \
	--threads $(ANTENNA_THREADS) --top $(DESIGN)
ANTENNA_BAD := build/antenna_bad$(TAG)

.PHONY: antenna-strict antenna-strict-bad
antenna-strict:
	@$(ANTENNA_CHECK) --gds $(RESULTS)/6_final.gds --work $(RESULTS)/antenna_strict \
		> $(RESULTS)/antenna_strict.txt 2>&1; base=$$?; \
	$(ANTENNA_CHECK) --gds $(REVB_RESULTS)/6_final.gds --work $(REVB_RESULTS)/antenna_strict \
		> $(REVB_RESULTS)/antenna_strict.txt 2>&1; revb=$$?; \
	cat $(RESULTS)/antenna_strict.txt $(REVB_RESULTS)/antenna_strict.txt; \
	test $$base -eq 0 && test $$revb -eq 0

antenna-strict-bad:
	rm -rf $(ANTENNA_BAD) && mkdir -p $(ANTENNA_BAD)
	$(PYTHON) tests/draw_antenna_case.py $(ANTENNA_BAD)/diode_nets.gds $(ANTENNA_BAD)/no_diodes.gds --top $(DESIGN)
	@$(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/diode_nets.gds --work $(ANTENNA_BAD)/diode_nets \
		> $(ANTENNA_BAD)/diode_nets.txt 2>&1; status=$$?; cat $(ANTENNA_BAD)/diode_nets.txt; \
		test $$status -eq 0 || { echo "the diodes' nets failed with their diodes"; exit 1; }
	@if $(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/no_diodes.gds --work $(ANTENNA_BAD)/no_diodes \
		> $(ANTENNA_BAD)/no_diodes.txt 2>&1; then cat $(ANTENNA_BAD)/no_diodes.txt; \
		echo "the missing diodes were not caught"; exit 1; fi
	@cat $(ANTENNA_BAD)/no_diodes.txt; grep -q '^FAIL Ant\.b_' $(ANTENNA_BAD)/no_diodes.txt
	@if $(ANTENNA_CHECK) --gds $(ANTENNA_BAD)/absent.gds --work $(ANTENNA_BAD)/absent > $(ANTENNA_BAD)/absent.txt 2>&1; then \
		echo "a missing GDS passed"; exit 1; fi
	@cat $(ANTENNA_BAD)/absent.txt
	@echo "diodes' nets passed; missing diodes and missing GDS caught"

# Spare cells
# On the base revision: kinds and counts by region, ties of at most eight inputs, free outputs and
# fixed status, with the spares' area and typical leakage. On rev B: the same for the spares left,
# the spares used and left by region and kind, and the supply wiring against the base revision's.
# The check must fail on a tie net of nine, a reserve group without its MUX2, an unfixed spare, a
# connected spare output, a moved supply wire and a missing DEF.
SPARE_CHECK = $(PYTHON) flow/check_spares.py --settings flow/settings.tcl \
	--cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --lanes $(LANES) \
	--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SPARES_BAD := build/spares_bad$(TAG)

.PHONY: check-spares check-spares-revb check-spares-bad idle-cells-bad mask-xor mask-xor-bad
check-spares: $(FINAL).odb
	@$(SPARE_CHECK) --def $(FINAL).def > $(RESULTS)/spares.txt; status=$$?; cat $(RESULTS)/spares.txt; exit $$status

check-spares-revb:
	@test -f $(REVB_RESULTS)/6_final.def || { echo "$(REVB_RESULTS)/6_final.def is missing; make revb builds it"; exit 1; }
	@$(SPARE_CHECK) --def $(REVB_RESULTS)/6_final.def --used --base-def $(FINAL).def > $(REVB_RESULTS)/spares.txt; status=$$?; \
	cat $(REVB_RESULTS)/spares.txt; exit $$status

check-spares-bad: $(FINAL).odb
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	$(PYTHON) tests/break_spares.py $(FINAL).def $(SPARES_BAD)
	@for case in nine:tie_fanout missing:kinds placed:fixed connected:outputs grid:grid absent:input; do \
		if $(SPARE_CHECK) --def $(SPARES_BAD)/$${case%%:*}.def \
			$$(test $${case%%:*} = grid && echo --used --base-def $(FINAL).def) > $(SPARES_BAD)/$${case%%:*}.txt; then \
			cat $(SPARES_BAD)/$${case%%:*}.txt; echo "the spare check passed on $${case%%:*}.def"; exit 1; fi; \
		grep "^FAIL $${case##*:}:" $(SPARES_BAD)/$${case%%:*}.txt || { cat $(SPARES_BAD)/$${case%%:*}.txt; exit 1; }; \
	done
	@echo "tie net of nine, missing kind, unfixed spare, connected output, moved supply wire and missing DEF caught"

# The ECO's rule that no buffer, delay cell or inverter drives nothing exempts unused spares and must
# still catch a buffer that is not a spare.
idle-cells-bad: $(FINAL).odb
	@$(call LAYOUT_CHECK,$(RESULTS)/idle_buffer.log,tests/cases/idle_buffer.tcl)
	@tail -n 2 $(RESULTS)/idle_buffer.log; grep -q '^IDLE PASS' $(RESULTS)/idle_buffer.log

# Masks that rev B changes: the two revisions' GDS, layer by layer. Only interconnect layers may
# differ; the check must fail on a drawn case with an added cell and on a missing GDS.
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_XOR = $(PYTHON) flow/mask_xor.py --top $(DESIGN) --layers $(KIT_LAYERS) --threads $(MASK_XOR_THREADS)
MASK_XOR_THREADS := 4
MASKS_BAD := build/masks_bad$(TAG)
mask-xor: $(RESULTS)/6_final.gds
	@test -f $(REVB_RESULTS)/6_final.gds || { echo "$(REVB_RESULTS)/6_final.gds is missing; make revb builds it"; exit 1; }
	@$(MASK_XOR) $(FINAL).gds $(REVB_RESULTS)/6_final.gds > $(REVB_RESULTS)/masks.txt; status=$$?; \
	grep -v ' same$$' $(REVB_RESULTS)/masks.txt; exit $$status

mask-xor-bad:
	rm -rf $(MASKS_BAD) && mkdir -p $(MASKS_BAD)
	$(PYTHON) tests/draw_mask_case.py $(MASKS_BAD) --top $(DESIGN)
	@$(MASK_XOR) $(MASKS_BAD)/base.gds $(MASKS_BAD)/metal_only.gds > $(MASKS_BAD)/metal_only.txt \
		|| { cat $(MASKS_BAD)/metal_only.txt; echo "a metal-only change failed"; exit 1; }
	@if $(MASK_XOR) $(MASKS_BAD)/base.gds $(MASKS_BAD)/added_cell.gds > $(MASKS_BAD)/added_cell.txt; then \
		cat $(MASKS_BAD)/added_cell.txt; echo "an added cell passed"; exit 1; fi
	@grep '^FAIL masks:' $(MASKS_BAD)/added_cell.txt
	@if $(MASK_XOR) $(MASKS_BAD)/base.gds $(MASKS_BAD)/absent.gds > $(MASKS_BAD)/absent.txt; then \
		echo "a missing GDS passed"; exit 1; fi
	@grep '^FAIL input:' $(MASKS_BAD)/absent.txt
	@echo "metal-only case passed; added cell and missing GDS caught"

# Current density of the supply grid
# Sign-off's drop analysis writes the current of every grid segment but holds none to a limit, so the
# segments of the last whole run of each level are held to the kit's DC limits here.
CURRENT_CHECK = $(PYTHON) flow/check_current_density.py --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(foreach macro,$(MACROS),--macro-lef $(KIT)/sg13g2_sram/lef/$(macro).lef)
CURRENT_CASES := tests/cases/current_density
.PHONY: current-density current-density-bad
current-density:
	@failed=; \
	for level in $(LEVEL) $(LEVEL)_revb; do \
		$(CURRENT_CHECK) --def build/$$level/6_final.def --currents VDD=build/signoff/$$level/ir/VDD.current.csv \
			--currents VSS=build/signoff/$$level/ir/VSS.current.csv > build/$$level/current_density.txt 2>&1 \
			|| failed="$$failed $$level"; \
		echo "== $$level"; cat build/$$level/current_density.txt; \
	done; \
	test -z "$$failed"

current-density-bad: | $(RESULTS)
	@for case in over malformed absent; do \
		if $(CURRENT_CHECK) --def $(CURRENT_CASES)/grid.def --currents VDD=$(CURRENT_CASES)/$$case.csv \
			> $(RESULTS)/current_density_$$case.txt 2>&1; then \
			cat $(RESULTS)/current_density_$$case.txt; echo "current density passed on $$case.csv"; exit 1; fi; \
		grep -q '^FAIL current density' $(RESULTS)/current_density_$$case.txt || exit 1; \
	done
	@grep -q '^VDD   Metal1 .* FAIL$$' $(RESULTS)/current_density_over.txt
	@grep -q '^VDD   Via1 .* FAIL$$' $(RESULTS)/current_density_over.txt
	@$(CURRENT_CHECK) --def $(CURRENT_CASES)/grid.def --currents VDD=$(CURRENT_CASES)/within.csv
	@echo "over-limit, malformed and missing currents caught"

# The kit's extra DRC rules
# Sign-off leaves them out (see the configurations), so they run here on the final GDS of both levels,
# each from a copy of its configuration with the extra rules on, side by side on three cores each.
DRC_EXTRA := build/drc_extra$(TAG)
.PHONY: drc-extra
drc-extra:
	rm -rf $(DRC_EXTRA) && mkdir -p $(DRC_EXTRA)
	for level in $(LEVEL) $(LEVEL)_revb; do \
		sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$$level.toml > $(DRC_EXTRA)/$$level.toml; \
		grep -q '^extra_rules = true$$' $(DRC_EXTRA)/$$level.toml || exit 1; \
	done
	@signoff run $(DRC_EXTRA)/$(LEVEL).toml --only drc -j 3 --out $(DRC_EXTRA)/$(LEVEL) \
		> $(DRC_EXTRA)/$(LEVEL).log 2>&1 & base=$$!; \
	signoff run $(DRC_EXTRA)/$(LEVEL)_revb.toml --only drc -j 3 --out $(DRC_EXTRA)/$(LEVEL)_revb \
		> $(DRC_EXTRA)/$(LEVEL)_revb.log 2>&1; \
	wait $$base; \
	grep -h '^PASS  drc\|^FAIL\|^SIGNOFF' $(DRC_EXTRA)/$(LEVEL).log $(DRC_EXTRA)/$(LEVEL)_revb.log; \
	grep -q '^PASS  drc ' $(DRC_EXTRA)/$(LEVEL).log && grep -q '^PASS  drc ' $(DRC_EXTRA)/$(LEVEL)_revb.log

# Sign-off
# Every level is rebuilt to GDS and its hand-off views, rev B's ECO included, and then judged:
# sign-off's whole run for each level, one after the other, and the project's own checks of what
# sign-off does not measure. The strict antenna check runs beside them, since it takes about 25 minutes
# on one core. The verdict of each run is its last line; only SIGNOFF PASS is signed off, and make
# fails otherwise.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=
SIGNOFF_OWN := revb-equiv ci-equiv utilization clock-skew worst-paths current-density scan-sim scan-sim-revb reset-x lanes-test \
	check-floorplan check-spares check-spares-revb mask-xor

.PHONY: signoff signoff-level signoff-base signoff-revb

# signoff_copies(level, results): the level's sign-off report and verdict line in its hand-off folder
# keep_signoff(level, results): copies them there after the level's run, whatever the verdict, so that
# the folder never keeps an earlier run's report beside new views. A run that leaves no report or no
# verdict line fails here.
signoff_copies = $(2)/handoff/$(1)_signoff.json $(2)/handoff/$(1)_signoff.txt
keep_signoff = mkdir -p $(2)/handoff && cp build/signoff/$(1)/report.json $(2)/handoff/$(1)_signoff.json \
	&& tail -n 1 build/signoff_$(1).log | grep '^SIGNOFF ' > $(2)/handoff/$(1)_signoff.txt

signoff:
	@failed=; \
	for level in $(LEVELS); do \
		$(MAKE) --no-print-directory signoff-level LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed at:$$failed"; exit 1; fi

# One level and its rev B
signoff-level:
	$(MAKE) --no-print-directory flow finish gds picture handoff revb
	$(MAKE) --no-print-directory handoff-revb
	@$(MAKE) --no-print-directory antenna-strict > build/antenna_strict$(TAG).log 2>&1 & antenna=$$!; \
	failed=; \
	for step in signoff-base signoff-revb $(SIGNOFF_OWN); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait $$antenna || failed="$$failed antenna-strict"; \
	cat build/antenna_strict$(TAG).log; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# Release: sign-off's release bars on both levels after make signoff, one run after the other, each in
# a folder of its own. Nothing may be open.
.PHONY: release
release:
	@mkdir -p build/release; failed=; \
	for level in $(foreach level,$(LEVELS),$(level) $(level)_revb); do \
		signoff run signoff/$$level.toml --release -j $(THREADS) --out build/release/$$level \
			> build/release/$$level.log 2>&1; status=$$?; \
		tail -n 1 build/release/$$level.log; \
		test $$status -eq 0 && tail -n 1 build/release/$$level.log | grep -q '^SIGNOFF PASS ' \
			|| failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "release failed:$$failed"; exit 1; fi

signoff-base:
	@rm -f $(call signoff_copies,$(LEVEL),$(RESULTS))
	@signoff run signoff/$(LEVEL).toml -j $(THREADS) $(SIGNOFF_ARGS) > build/signoff_$(LEVEL).log 2>&1; status=$$?; \
	tail -n 1 build/signoff_$(LEVEL).log; $(call keep_signoff,$(LEVEL),$(RESULTS)) || exit 1; \
	test $$status -eq 0 && tail -n 1 build/signoff_$(LEVEL).log | grep -q '^SIGNOFF PASS '

signoff-revb:
	@rm -f $(call signoff_copies,$(LEVEL)_revb,$(REVB_RESULTS))
	@signoff run signoff/$(LEVEL)_revb.toml -j $(THREADS) $(SIGNOFF_ARGS) > build/signoff_$(LEVEL)_revb.log 2>&1; status=$$?; \
	tail -n 1 build/signoff_$(LEVEL)_revb.log; $(call keep_signoff,$(LEVEL)_revb,$(REVB_RESULTS)) || exit 1; \
	test $$status -eq 0 && tail -n 1 build/signoff_$(LEVEL)_revb.log | grep -q '^SIGNOFF PASS '
