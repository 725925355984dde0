# Tools of each flow step; the rest of the build names only these variables

# Synthesis: gatesyn, from a Tcl script (tools/synth.tcl)
SYNTHESIZE ?= gatesyn tools/synth.tcl
# Layout stages: laypnr runs OpenROAD's Tcl, one stage a call. A make
# include can set LAYOUT_THREADS for its own targets.
LAYOUT_THREADS ?= 8
LAYOUT ?= laypnr -threads $(LAYOUT_THREADS) -exit
# Equivalence of the synthesized netlist with the RTL: eqcheck with a job file
EQUIVALENCE ?= tools/eqcheck.sh
# Pictures and DEF reading: OpenROAD itself
OPENROAD ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
# Equivalence of the placed database with the RTL, scan outputs left out,
# and of the same netlist with one fault, which must fail
EQUIVALENCE_PLACED ?= tools/eqcheck_placed.sh
EQUIVALENCE_PLACED_DIR ?= $(BUILD)/equivalence_placed
