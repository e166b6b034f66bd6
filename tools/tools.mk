# Tools of the flow, and the commands by which the Makefile calls them

SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
SIMULATOR := poppy
THREADS := 8

# Synthesis of one level: level, constraints, output folder, file lists and -blackbox words
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4)

# Settings of the router's own repair, read by the placement stage
export REPAIR_SETTINGS := tools/repair_settings.tcl

# Layer ranges of single nets, read by the clock tree and routing stages
export NET_LAYERS := tools/net_layers.tcl

# One layout session: script and log
layout = $(LAYOUT) -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# Equivalence of the last netlist against the RTL: level, file list, netlist, folder
equivalence = tools/eqcheck.sh $(1) $(2) $(3) $(4)
