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

# Cell area by unit, from a synthesis that keeps the units apart. The flow
# settings include this file a second time, so the rule is defined once.
ifndef AREA_RULE
AREA_RULE := defined
AREA_DIR := build/area
.PHONY: area
area:
	@echo "== synthesis with the units kept at PAGES=$(PAGES) into $(AREA_DIR)"
	rm -rf $(AREA_DIR)
	mkdir -p $(AREA_DIR)
	$(SYNTH_TOOL) $(CURDIR)/tools/area_units.tcl $(CURDIR)/$(AREA_DIR) $(PAGES) $(CURDIR)/$(FUNC_SDC) $(abspath $(RTL_FILES)) \
	    > $(AREA_DIR)/synth.log 2>&1 || { tail -20 $(AREA_DIR)/synth.log; exit 1; }
	tail -4 $(AREA_DIR)/synth.log
	python3 tools/area_table.py $(AREA_DIR) --flat $(SYNTH_DIR)/results.txt --output $(AREA_DIR)/area.rst
endif
