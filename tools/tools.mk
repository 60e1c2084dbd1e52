# Tool commands

# Synthesis
SYNTH_TOOL := /usr/local/bin/gatesyn

# Placement and routing, also run by the stock flow
LAYOUT_TOOL := /usr/local/bin/laypnr

# Simulation
SIM_TOOL := /usr/local/bin/poppy

# Equivalence
EQUIV_TOOL := /usr/local/bin/eqcheck

# Pictures and the second database reader
VIEW_TOOL := /usr/local/bin/openroad

# Synthesis script: output folder, PAGES, constraints, then the sources
SYNTHESIZE = $(SYNTH_TOOL) $(CURDIR)/tools/synth.tcl
