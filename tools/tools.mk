# Tool commands of the implementation flow, included by the Makefile

THREADS := 8

GATESYN := gatesyn
LAYPNR := laypnr
OPENROAD := openroad
KLAYOUT := klayout

# Synthesis reads its inputs from the environment that the Makefile exports.
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# A layout stage is one session on one script; the stage's name selects the log.
LAYOUT = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }

# Pictures come from OpenROAD's GUI without a display, GDS from KLayout.
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl
KLAYOUT_BATCH = $(KLAYOUT) -zz -r
