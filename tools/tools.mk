# Tool commands of the implementation flow, included by the Makefile

THREADS := 8

GATESYN := gatesyn
LAYPNR := laypnr
OPENROAD := openroad
KLAYOUT := klayout

# Synthesis reads its inputs from the environment that the Makefile exports.
SYNTHESIZE = $(GATESYN) tools/synth.tcl
# The same synthesis with the lane modules kept apart, for their areas
LANE_SYNTHESIZE = $(GATESYN) tools/lane_synth.tcl

# A layout stage is one session on one script; the stage's name selects the log.
LAYOUT = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }

# Rev B's change in metal: the router's antenna cure may add repeaters, which a metal-only change
# can't, so the ECO's detailed routes cure antennas with metal bridges alone.
ECO_ROUTE_OPTIONS := -bridge_antennas
export ECO_ROUTE_OPTIONS

# Pictures come from OpenROAD's GUI without a display, GDS from KLayout.
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl
KLAYOUT_BATCH = $(KLAYOUT) -zz -r

# Checks

EQCHECK := eqcheck
POPPY := poppy

# A check's session on the layout, logged beside the check's reports
LAYOUT_CHECK = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# Equivalence: the RTL as word-level cells against the final netlist, both without the scan outputs
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder with its inputs one below.
EQUIV_WALL_SECONDS := 1800
EQUIV_REFERENCE = $(GATESYN) ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
	--remove-port scan_out --threads $(THREADS) --findings $(1)/reference.findings -o $(1)/in/ref.v $(RTL_FILES) \
	> $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
comma := ,
EQUIV_JOB = sed -e "s|@LIBERTY@|$(subst ' ','$(comma) ',$(foreach lib,$(EQUIV_LIBERTY),'$(lib)'))|" \
	-e "s|@WALL@|$(EQUIV_WALL_SECONDS)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv_job.yaml > $(1)/job.yaml
EQUIV = cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1

# Lint of the RTL: the simulator's elaboration at the built LANES, which fails on any error.
LINT = $(POPPY) elab -DFUNCTIONAL --top $(DESIGN) -G LANES=$(LANES)

# The four-state simulator runs a netlist from X with the kit's cell models and no timing.
SIMULATE_X = $(POPPY) sim -f $(1) --top $(2) -nospecify -DFUNCTIONAL --threads $(THREADS) > $(3) 2>&1

# An RTL testbench in the same simulator at the given LANES, with the bench's plusargs
SIMULATE_RTL = $(POPPY) sim -f $(1) --top $(2) -G LANES=$(3) -DFUNCTIONAL --threads $(THREADS) $(4) > $(5) 2>&1
