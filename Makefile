# Dundalk-IMA build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export DESIGN_CONFIG := $(CURDIR)/flow/config.mk
include flow/config.mk
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

PAGES ?= 128
VARIANT ?= base
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC := constraints/ima_func.sdc
SHIFT_SDC := constraints/ima_shift.sdc

# Folders of one variant; the base one publishes to build/flow/results
OUT := build/flow$(if $(filter base,$(VARIANT)),,/$(VARIANT))
SYNTH_DIR := $(OUT)/synth
RESULTS := $(OUT)/results
STAMPS := $(OUT)/stamps
ORFS_HOME := $(CURDIR)/$(OUT)/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
ORFS_REPORTS := $(ORFS_HOME)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ORFS_HOME) \
        FLOW_VARIANT=$(VARIANT) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/ima.v \
        YOSYS_EXE=$(shell command -v yosys)

# Scripts of each stage
FLOORPLAN_FILES := flow/config.mk flow/geometry.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
                   flow/rows.tcl flow/tracks.tcl flow/route_layers.tcl flow/pdn.tcl flow/write_def.tcl \
                   flow/check_floorplan.tcl flow/feed_points.tcl
PLACE_FILES := flow/config.mk flow/scan_stitch.tcl flow/placed.tcl flow/checks.tcl flow/check_floorplan.tcl \
               flow/report_timing.tcl flow/picture.tcl
CTS_FILES := flow/clock.mk tools/layout.mk flow/sram_clock.tcl flow/clock_tree.tcl flow/clock_report.tcl \
             flow/report_timing.tcl flow/write_def.tcl
GRT_FILES := flow/route.mk flow/sram_antennas.tcl flow/congestion.py
ROUTE_FILES := flow/route.mk flow/fill.tcl flow/report_timing.tcl flow/write_def.tcl
FINAL_FILES := flow/report_timing.tcl flow/picture.tcl
GDS_FILES := flow/gds_pins.py
HANDOFF_FILES := flow/handoff.tcl flow/cut_resistance.tcl flow/abstract.py flow/check_floorplan.tcl \
                 flow/handoff_rules.py flow/kit_update.py flow/pin_table.py

# A stage reruns when the hash of its inputs' content changes
fingerprint = $(shell { echo '$(2)'; cat $(1); } | sha256sum | cut -c1-16)
SYNTH_KEY := $(call fingerprint,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(PAGES) $(RTL_FILES) $(shell $(SYNTH_TOOL) --version))
FLOORPLAN_KEY := $(call fingerprint,$(FLOORPLAN_FILES) $(FUNC_SDC),$(SYNTH_KEY) $(shell $(LAYOUT_TOOL) --version))
PLACE_KEY := $(call fingerprint,$(PLACE_FILES) $(FUNC_SDC) $(SHIFT_SDC),$(FLOORPLAN_KEY))
CTS_KEY := $(call fingerprint,$(CTS_FILES) $(FUNC_SDC),$(PLACE_KEY))
GRT_KEY := $(call fingerprint,$(GRT_FILES),$(CTS_KEY))
ROUTE_KEY := $(call fingerprint,$(ROUTE_FILES) $(FUNC_SDC),$(GRT_KEY))
FINAL_KEY := $(call fingerprint,$(FINAL_FILES),$(ROUTE_KEY))
GDS_KEY := $(call fingerprint,$(GDS_FILES),$(FINAL_KEY))
HANDOFF_KEY := $(call fingerprint,$(HANDOFF_FILES) $(FUNC_SDC) $(SHIFT_SDC),$(GDS_KEY))
SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_KEY)
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
PLACE_STAMP := $(STAMPS)/place-$(PLACE_KEY)
CTS_STAMP := $(STAMPS)/cts-$(CTS_KEY)
GRT_STAMP := $(STAMPS)/grt-$(GRT_KEY)
ROUTE_STAMP := $(STAMPS)/route-$(ROUTE_KEY)
FINAL_STAMP := $(STAMPS)/final-$(FINAL_KEY)
GDS_STAMP := $(STAMPS)/gds-$(GDS_KEY)
HANDOFF_STAMP := $(STAMPS)/handoff-$(HANDOFF_KEY)
# Updated-kit views, rebuilt when the scripts or the installed views change
KIT_UPDATE_DIR := build/kit_update
KIT_UPDATE_INPUTS := flow/kit_update.py flow/check_kit_update.py $(TECH_LEF) $(PLATFORM_DIR)/rcx_patterns.rules
KIT_UPDATE_STAMP := $(KIT_UPDATE_DIR)/stamp-$(call fingerprint,$(KIT_UPDATE_INPUTS),$(FLOW_HOME) $(PDK_ROOT))

.PHONY: all synth floorplan place cts grt route final gds handoff handoff-eco kit-update kit-update-cases eco eco-banned check-floorplan check-cases early equivalence antenna-strict antenna-strict-case \
        signoff signoff-drc slack model bench clean

# Everything up to both blocks' hand-off views
.DEFAULT_GOAL := all
all: handoff handoff-eco

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
final: $(FINAL_STAMP)
gds: $(GDS_STAMP)
handoff: $(HANDOFF_STAMP)

# Synthesis of the RTL with the functional constraints
$(SYNTH_STAMP):
	@echo "== synthesis at PAGES=$(PAGES) into $(SYNTH_DIR)"
	rm -rf $(SYNTH_DIR) $(STAMPS)
	mkdir -p $(SYNTH_DIR) $(STAMPS) $(RESULTS)
	$(SYNTHESIZE) $(CURDIR)/$(SYNTH_DIR) $(PAGES) $(CURDIR)/$(FUNC_SDC) $(abspath $(RTL_FILES)) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	tail -4 $(SYNTH_DIR)/synth.log
	python3 flow/outline.py $(SYNTH_DIR)/ima.v | tee $(SYNTH_DIR)/outline.txt
	cp $(SYNTH_DIR)/ima.v $(RESULTS)/1_synth.v
	touch $@

# Floorplan, scan swap, SRAMs, rows and grid
$(FLOORPLAN_STAMP): | $(SYNTH_STAMP)
	@echo "== floorplan in $(ORFS_RESULTS)"
	rm -f $(STAMPS)/floorplan-* $(STAMPS)/place-*
	rm -rf $(ORFS_RESULTS) $(ORFS_HOME)/logs $(ORFS_HOME)/reports
	$(ORFS) do-yosys do-1_synth do-floorplan
	IMA_DB=$(ORFS_RESULTS)/2_floorplan.odb IMA_DEF=$(ORFS_RESULTS)/2_floorplan.def \
	    $(LAYOUT_TOOL) -exit flow/write_def.tcl > /dev/null
	IMA_STAGE=floorplan IMA_DB=$(ORFS_RESULTS)/2_floorplan.odb \
	    $(LAYOUT_TOOL) -exit flow/check_floorplan.tcl | grep -v "^read\|generated-by" | tee $(RESULTS)/2_floorplan.check
	cp $(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.def $(RESULTS)/
	IMA_DB=$(RESULTS)/2_floorplan.odb IMA_FEED_PITCH=500 IMA_FEED_POINTS=$(RESULTS)/feed_points.toml \
	    $(LAYOUT_TOOL) -exit flow/feed_points.tcl | grep "feed points"
	touch $@

# Placement: stitch, global placement, checks, repair and legalization
$(PLACE_STAMP): | $(FLOORPLAN_STAMP)
	@echo "== placement in $(ORFS_RESULTS)"
	rm -f $(STAMPS)/place-*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in func shift; do \
	    IMA_STAGE=global IMA_DB=$(ORFS_RESULTS)/3_3_place_gp.odb IMA_SDC=constraints/ima_$$mode.sdc \
	    IMA_REPORT=$(ORFS_REPORTS)/3_3_$$mode $(LAYOUT_TOOL) -exit flow/checks.tcl > $(ORFS_REPORTS)/3_3_$$mode.checks 2>&1; \
	    status=$$?; grep "PASS\|FAIL\|failed" $(ORFS_REPORTS)/3_3_$$mode.checks; [ $$status -eq 0 ] || exit 1; \
	done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	IMA_DB=$(ORFS_RESULTS)/3_place.odb IMA_DEF=$(ORFS_RESULTS)/3_place.def \
	    $(LAYOUT_TOOL) -exit flow/write_def.tcl > /dev/null
	cp $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.def $(ORFS_RESULTS)/scan_chains.tsv $(RESULTS)/
	IMA_DB=$(RESULTS)/3_place.odb IMA_SDC=$(FUNC_SDC) IMA_REPORT=$(RESULTS)/3_place_func \
	    $(LAYOUT_TOOL) -exit flow/report_timing.tcl > $(RESULTS)/3_place_func.log 2>&1
	cat $(RESULTS)/3_place_func.summary
	IMA_DEF=$(RESULTS)/3_place.def IMA_PICTURE=$(RESULTS)/placed.png QT_QPA_PLATFORM=offscreen \
	    $(VIEW_TOOL) -gui -exit flow/picture.tcl > $(RESULTS)/placed.png.log 2>&1
	$(MAKE) --no-print-directory check-floorplan VARIANT=$(VARIANT)
	touch $@

# Clock trees, SRAM clock lead, repair and legalization
$(CTS_STAMP): | $(PLACE_STAMP)
	@echo "== clock tree in $(ORFS_RESULTS)"
	rm -f $(STAMPS)/cts-*
	$(ORFS) do-4_1_cts do-4_cts
	IMA_DB=$(ORFS_RESULTS)/4_cts.odb IMA_DEF=$(ORFS_RESULTS)/4_cts.def \
	    $(LAYOUT_TOOL) -exit flow/write_def.tcl > /dev/null
	cp $(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.def $(RESULTS)/
	IMA_DB=$(RESULTS)/4_cts.odb IMA_SDC=$(FUNC_SDC) \
	    $(LAYOUT_TOOL) -exit flow/clock_report.tcl | grep "PASS\|FAIL\|failed" | tee $(RESULTS)/4_cts.clock
	IMA_STAGE=cts IMA_DB=$(RESULTS)/4_cts.odb IMA_SDC=$(FUNC_SDC) IMA_REPORT=$(RESULTS)/4_cts_func \
	    $(LAYOUT_TOOL) -exit flow/report_timing.tcl > $(RESULTS)/4_cts_func.log 2>&1
	cat $(RESULTS)/4_cts_func.summary
	touch $@

# Global routing, judged by its overflow, congestion map and timing
$(GRT_STAMP): | $(CTS_STAMP)
	@echo "== global routing in $(ORFS_RESULTS)"
	rm -f $(STAMPS)/grt-*
	$(ORFS) do-5_1_grt
	python3 flow/congestion.py $(ORFS_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(VARIANT) $(ORFS_REPORTS) \
	    $(ORFS_RESULTS)/route.guide flow/route_layers.tcl $(RESULTS)/4_cts.def $(RESULTS)/5_1_grt \
	    | tee $(RESULTS)/5_1_grt.judged
	touch $@

# Fillers and detailed routing, only after a clean global route
$(ROUTE_STAMP): | $(GRT_STAMP)
	@echo "== detailed routing in $(ORFS_RESULTS)"
	rm -f $(STAMPS)/route-*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	IMA_DB=$(ORFS_RESULTS)/5_route.odb IMA_DEF=$(ORFS_RESULTS)/5_route.def \
	    $(LAYOUT_TOOL) -exit flow/write_def.tcl > /dev/null
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.def $(RESULTS)/
	grep -c "violation type" $(ORFS_REPORTS)/5_route_drc.rpt > $(RESULTS)/5_route.drc_count || true
	echo "router violations: $$(cat $(RESULTS)/5_route.drc_count)"
	IMA_STAGE=route IMA_DB=$(RESULTS)/5_route.odb IMA_SDC=$(FUNC_SDC) IMA_REPORT=$(RESULTS)/5_route_func \
	    $(LAYOUT_TOOL) -exit flow/report_timing.tcl > $(RESULTS)/5_route_func.log 2>&1
	cat $(RESULTS)/5_route_func.summary
	touch $@

# Final database, netlist, extraction and the routed picture
$(FINAL_STAMP): | $(ROUTE_STAMP)
	@echo "== final in $(ORFS_RESULTS)"
	rm -f $(STAMPS)/final-*
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.def $(ORFS_RESULTS)/6_final.v $(RESULTS)/
	IMA_STAGE=route IMA_DB=$(RESULTS)/6_final.odb IMA_SDC=$(FUNC_SDC) IMA_REPORT=$(RESULTS)/6_final_func \
	    $(LAYOUT_TOOL) -exit flow/report_timing.tcl > $(RESULTS)/6_final_func.log 2>&1
	cat $(RESULTS)/6_final_func.summary
	for width in 1600 640; do \
	    IMA_DEF=$(RESULTS)/6_final.def IMA_PICTURE=$(RESULTS)/routed_$$width.png IMA_WIRES=1 IMA_PICTURE_WIDTH=$$width \
	    QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -gui -exit flow/picture.tcl > $(RESULTS)/routed_$$width.png.log 2>&1; \
	done
	touch $@

# GDS streamed from the final DEF, with the pins drawn on the metal layers
$(GDS_STAMP): | $(FINAL_STAMP)
	@echo "== GDS in $(ORFS_RESULTS)"
	rm -f $(STAMPS)/gds-*
	$(ORFS) do-gds
	python3 flow/gds_pins.py $(ORFS_RESULTS)/6_final.gds $(RESULTS)/6_final.gds
	touch $@

# Hand-off views: GDS, pin table, netlist, abstract, each corner's
# parasitics, both modes' constraints, and a timing model of each mode at
# each corner. Each corner's parasitics and each model are written in a
# session of their own, so that no corner's delays leak into another's model.
# The arguments are the final database, its GDS, the output folder, the
# platform whose technology LEF and nominal rules apply, the folder of the
# slow and fast corners' rules, and the block's name.
HANDOFF := $(OUT)/handoff
HANDOFF_ECO := $(OUT)/eco/handoff
HANDOFF_RULES := $(OUT)/rc_corners
HANDOFF_THREADS ?= 4
define handoff_views
	@echo "== hand-off views of $(6) in $(3)"
	rm -rf $(3)
	mkdir -p $(3)
	cp $(2) $(3)/ima.gds
	python3 flow/pin_table.py $(basename $(1)).def > $(3)/ima_pins.rst
	session() { \
	    lib_files="$(TYP_LIB_FILES)"; rules=$(4)/rcx_patterns.rules; \
	    if [ $$1 = slow ]; then lib_files="$(SLOW_LIB_FILES)"; rules=$(5)/max.rules; fi; \
	    if [ $$1 = fast ]; then lib_files="$(FAST_LIB_FILES)"; rules=$(5)/min.rules; fi; \
	    start=$$SECONDS; \
	    IMA_BLOCK=$(6) IMA_CORNER=$$1 IMA_MODE=$$2 IMA_VIEWS="$$3" IMA_LIB_FILES="$$lib_files" IMA_RULES=$$rules \
	        IMA_DB=$(1) IMA_HANDOFF=$(3) PLATFORM_DIR=$(4) \
	        $(LAYOUT_TOOL) -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(3)/$$4.log 2>&1 \
	        || { tail -20 $(3)/$$4.log; exit 1; }; \
	    echo "$$4: $$3 at $$1 in $$((SECONDS - start)) s"; \
	}; \
	session typ - "netlist lef" views; \
	IMA_KEEPOUT=$(IMA_KEEPOUT) python3 flow/abstract.py $(3)/ima_occupied.lef $(3)/ima.lef \
	    && rm $(3)/ima_occupied.lef || exit 1; \
	IMA_STAGE=abstract IMA_LEF=$(3)/ima.lef $(LAYOUT_TOOL) -exit flow/check_floorplan.tcl > $(3)/abstract.log 2>&1 \
	    || { tail -5 $(3)/abstract.log; exit 1; }; \
	grep "keepout_abstract" $(3)/abstract.log; \
	for corner in slow typ fast; do session $$corner - spef spef_$$corner; done; \
	for mode in func shift; do \
	    session typ $$mode sdc sdc_$$mode; \
	    for corner in slow typ fast; do session $$corner $$mode liberty $${mode}_$$corner; done; \
	done
	ls -l $(3) | grep -v "\.log$$"
endef
$(HANDOFF_STAMP): | $(GDS_STAMP)
	rm -f $(STAMPS)/handoff-*
	python3 flow/handoff_rules.py $(PLATFORM_DIR)/rcx_patterns.rules $(TECH_LEF) $(OUT)
	$(call handoff_views,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.gds,$(HANDOFF),$(PLATFORM_DIR),$(HANDOFF_RULES),ima)
	touch $@

# The placed design against the floorplan, scan and supply targets
check-floorplan:
	@test -f $(RESULTS)/3_place.odb || { echo "no placed design in $(RESULTS): make place"; exit 1; }
	IMA_STAGE=place IMA_DB=$(RESULTS)/3_place.odb \
	    $(LAYOUT_TOOL) -exit flow/check_floorplan.tcl | grep -v "^read\|generated-by" | tee $(RESULTS)/3_place.check
	for mode in func shift; do \
	    IMA_STAGE=place IMA_DB=$(RESULTS)/3_place.odb IMA_SDC=constraints/ima_$$mode.sdc \
	    IMA_REPORT=$(RESULTS)/3_place_$$mode $(LAYOUT_TOOL) -exit flow/checks.tcl > $(RESULTS)/3_place_$$mode.checks 2>&1; \
	    status=$$?; grep "PASS\|FAIL\|failed" $(RESULTS)/3_place_$$mode.checks; [ $$status -eq 0 ] || exit 1; \
	done

# The checks must reject a flipped SRAM and constraints that miss ports
check-cases: | $(KIT_UPDATE_STAMP)
	@mkdir -p $(OUT)
	@if IMA_STAGE=floorplan IMA_DEF=tests/cases/flipped_sram.def \
	    $(LAYOUT_TOOL) -exit flow/check_floorplan.tcl > $(OUT)/flipped_sram.check 2>&1; then \
	    echo "the floorplan check passed a flipped SRAM"; exit 1; fi
	grep "FAIL macro_orientation" $(OUT)/flipped_sram.check
	@if IMA_STAGE=abstract IMA_LEF=tests/cases/covered_keepout.lef \
	    $(LAYOUT_TOOL) -exit flow/check_floorplan.tcl > $(OUT)/covered_keepout.check 2>&1; then \
	    echo "the floorplan check passed an abstract that covers the keep-out"; exit 1; fi
	grep "FAIL keepout_abstract" $(OUT)/covered_keepout.check
	@if python3 flow/eco_rules.py tests/cases/eco_corner_missing.toml; then \
	    echo "the ECO took a configuration without the slow corner's rules"; exit 1; fi
	@test -f $(RESULTS)/3_place.odb || { echo "no placed design in $(RESULTS): make place"; exit 1; }
	@if IMA_STAGE=place IMA_DB=$(RESULTS)/3_place.odb IMA_SDC=tests/cases/unmatched_names.sdc \
	    IMA_REPORT=$(OUT)/unmatched_names $(LAYOUT_TOOL) -exit flow/checks.tcl > $(OUT)/unmatched_names.checks 2>&1; then \
	    echo "the constraint checks passed a misspelt port"; exit 1; fi
	grep "FAIL sdc_read\|FAIL check_setup" $(OUT)/unmatched_names.checks | cut -c1-160
	@if python3 flow/banned_cells.py $(KIT_UPDATE_DIR)/banned.txt tests/cases/banned_cell.v; then \
	    echo "the banned cell check passed a drive-1 buffer"; exit 1; fi

# The kit's antenna deck without its driver credit, as sign-off's notes on
# IHP describe it, on both blocks' GDS (about 80 minutes and 7 GB each, one
# thread); outside make signoff
ANTENNA_OUT := build/antenna
antenna-strict: | $(GDS_STAMP) $(ECO_STAMP)
	python3 flow/antenna_strict.py $(RESULTS)/6_final.gds ima $(ANTENNA_OUT)/ima
	python3 flow/antenna_strict.py build/flow/eco/6_final.gds ima $(ANTENNA_OUT)/ima-eco

# The same check on a gate under a Metal1 plate (tests/cases), which must fail
antenna-strict-case:
	@mkdir -p $(ANTENNA_OUT)/case
	$(or $(PYTHON_EXE),python3) tests/cases/antenna_plate.py $(ANTENNA_OUT)/case/antenna_plate.gds
	@if python3 flow/antenna_strict.py $(ANTENNA_OUT)/case/antenna_plate.gds antenna_plate $(ANTENNA_OUT)/case; then \
	    echo "the strict antenna check passed a gate under a Metal1 plate"; exit 1; fi
	@echo "the strict antenna check failed the gate under a Metal1 plate, as it must"

# Constraints and taps of the placed design in every mode
early: | $(PLACE_STAMP)
	signoff run signoff/ima.toml --early $(RESULTS)/3_place.def --out build/signoff_early -j 8


# Slack and electrical checks alone, between layouts
slack: | $(FINAL_STAMP)
	signoff run signoff/ima.toml --only slack,electrical --out build/signoff_slack -j $(SIGNOFF_JOBS)

# Updated-kit views and their check
kit-update: $(KIT_UPDATE_STAMP)
$(KIT_UPDATE_STAMP):
	@echo "== updated-kit views in $(KIT_UPDATE_DIR)"
	rm -rf $(KIT_UPDATE_DIR)
	python3 flow/kit_update.py $(KIT_UPDATE_DIR)
	python3 flow/check_kit_update.py $(KIT_UPDATE_DIR)
	touch $@

# The kit-update check must reject scaled, missing and unscaled values
kit-update-cases:
	bash tests/kit_update_cases.sh

# ECO on the kit update: a script on the frozen routed database, read with
# the updated kit's views, then the stock flow's last steps in the variant eco
ECO_OUT := $(OUT)/eco
ECO_ORFS_RESULTS := $(ORFS_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_PLATFORM := $(CURDIR)/$(KIT_UPDATE_DIR)/platform
ECO_KEY := $(call fingerprint,flow/eco.tcl flow/eco_rules.py signoff/layout-eco.toml flow/cut_resistance.tcl flow/route_layers.tcl \
           flow/gds_pins.py $(FUNC_SDC),$(GDS_KEY) $(KIT_UPDATE_STAMP))
ECO_STAMP := $(STAMPS)/eco-$(ECO_KEY)
ORFS_ECO := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(ORFS_HOME) FLOW_VARIANT=eco \
            PLATFORM_DIR=$(ECO_PLATFORM) TECH_LEF=$(ECO_PLATFORM)/lef/sg13g2_tech.lef \
            SC_LEF=$(ECO_PLATFORM)/lef/sg13g2_stdcell.lef SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/ima.v \
            YOSYS_EXE=$(shell command -v yosys)
# The ECO repairs hold only below 0.05 ns, half the flow's margin: the flow's
# margin also covers the wires that detailed routing moves, and the ECO
# times the extracted final wires of each corner on that corner's rules.
eco: $(ECO_STAMP)
$(ECO_STAMP): | $(GDS_STAMP) $(KIT_UPDATE_STAMP)
	@echo "== ECO on the kit update in $(ECO_OUT)"
	rm -rf $(ECO_OUT) $(ECO_ORFS_RESULTS) $(STAMPS)/eco-*
	mkdir -p $(ECO_OUT) $(ECO_ORFS_RESULTS)
	rules=$$(python3 flow/eco_rules.py signoff/layout-eco.toml) || exit 1; \
	IMA_ECO_RULES="$$rules" IMA_KIT_PLATFORM=$(ECO_PLATFORM) IMA_KIT_DIR=$(KIT_UPDATE_DIR) IMA_FROZEN_DEF=$(RESULTS)/6_final.def \
	    IMA_SDC=$(FUNC_SDC) IMA_ECO_DIR=$(ECO_OUT) IMA_ECO_DB=$(ECO_ORFS_RESULTS)/6_1_fill.odb \
	    IMA_ECO_HOLD_MARGIN=0.05 $(LAYOUT_TOOL) -exit flow/eco.tcl > $(ECO_OUT)/eco.log 2>&1 \
	    || { tail -20 $(ECO_OUT)/eco.log; exit 1; }
	grep "^eco:" $(ECO_OUT)/eco.log
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_ORFS_RESULTS)/6_1_fill.sdc
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_ORFS_RESULTS)/6_final.sdc
	$(ORFS_ECO) do-6_report do-gds
	cp $(ECO_ORFS_RESULTS)/6_final.odb $(ECO_ORFS_RESULTS)/6_final.def $(ECO_ORFS_RESULTS)/6_final.v $(ECO_OUT)/
	python3 flow/gds_pins.py $(ECO_ORFS_RESULTS)/6_final.gds $(ECO_OUT)/6_final.gds
	touch $@

# Hand-off views of the ECO, with the updated kit's rules and their corners
HANDOFF_ECO_STAMP := $(STAMPS)/ecoviews-$(call fingerprint,$(HANDOFF_FILES) $(FUNC_SDC) $(SHIFT_SDC),$(ECO_KEY))
handoff-eco: $(HANDOFF_ECO_STAMP)
$(HANDOFF_ECO_STAMP): | $(ECO_STAMP)
	rm -f $(STAMPS)/ecoviews-*
	$(call handoff_views,$(ECO_OUT)/6_final.odb,$(ECO_OUT)/6_final.gds,$(HANDOFF_ECO),$(ECO_PLATFORM),$(KIT_UPDATE_DIR)/rc_corners,ima-eco)
	touch $@

# No banned cell in the ECO's netlist
eco-banned: | $(ECO_STAMP)
	python3 flow/banned_cells.py $(KIT_UPDATE_DIR)/banned.txt $(ECO_OUT)/6_final.v

# Whole sign-off of the final layout and of the ECO, then the project's own
# checks. Each run takes about an hour; their output goes to
# build/signoff/ima.log and ima-eco.log, and the verdicts are printed at the
# end, so they can run in the background.
SIGNOFF_JOBS ?= 8
# The project's own checks after the command; SIGNOFF_FLAGS=--record writes runs/signoff.csv
SIGNOFF_CHECKS ?= scan-shift reset-xcheck check-floorplan eco-banned
SIGNOFF_FLAGS ?=
SIGNOFF_VARIANTS ?= base eco
# SIGNOFF_PARALLEL=1 runs the variants side by side; each takes 15 GB or more
# with its tools, and two ran out of memory on a 48 GB machine (run r19):
# keep the default 0 there
SIGNOFF_PARALLEL ?= 0
signoff: | $(GDS_STAMP) $(ECO_STAMP)
	@mkdir -p build/signoff
	@status=0; pids=""; \
	for variant in $(SIGNOFF_VARIANTS); do \
	    name=ima$$([ $$variant = base ] || echo -$$variant); \
	    echo "== signoff run signoff/ima.toml for $$name -j $(SIGNOFF_JOBS), log in build/signoff/$$name.log"; \
	    if [ "$(SIGNOFF_PARALLEL)" = 1 ]; then \
	        signoff run signoff/ima.toml -D variant=$${name#ima} -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	            > build/signoff/$$name.log 2>&1 & pids="$$pids $$!"; \
	    else \
	        signoff run signoff/ima.toml -D variant=$${name#ima} -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	            > build/signoff/$$name.log 2>&1 || status=1; \
	    fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for variant in $(SIGNOFF_VARIANTS); do \
	    name=ima$$([ $$variant = base ] || echo -$$variant); \
	    tail -n 60 build/signoff/$$name.log; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	    echo "== $$check"; $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The kit's extra DRC rules and density rules on both blocks' GDS, through the
# deck settings of signoff/variant-drc.toml and variant-eco-drc.toml, one
# variant after the other. Each takes about 3.5 hours (the extra rules' LU.c
# part and their remaining part each run over 2.5 hours on one core) and about
# 20 to 25 GB with its tools; side by side the two took 42 GB (run r21). Both
# end SIGNOFF FAIL on the density minima, which the chip's fill must meet
# ("Dundalk-IMA integration notes", Fill and density): read the failed items,
# which should all be density rules.
DRC_VARIANTS ?= drc eco-drc
signoff-drc: | $(GDS_STAMP) $(ECO_STAMP)
	@mkdir -p build/signoff
	@status=0; \
	for variant in $(DRC_VARIANTS); do \
	    echo "== signoff run signoff/ima.toml for ima-$$variant --only drc -j $(SIGNOFF_JOBS), log in build/signoff/ima-$$variant.log"; \
	    signoff run signoff/ima.toml -D variant=-$$variant --only drc -j $(SIGNOFF_JOBS) \
	        --out build/signoff/ima-$$variant > build/signoff/ima-$$variant.log 2>&1 || status=1; \
	    tail -n 25 build/signoff/ima-$$variant.log; \
	done; \
	exit $$status

# Equivalence of the placed netlist with the RTL
equivalence: | $(PLACE_STAMP)
	PAGES=$(PAGES) SYNTH_TOOL=$(SYNTH_TOOL) LAYOUT_TOOL=$(LAYOUT_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
	    SYNTH_STAGES=$(SYNTH_DIR)/stages sh tools/equiv.sh $(RESULTS)/3_place.odb build/equiv $(RTL_FILES)

.PHONY: scan-shift reset-xcheck

# Shift through every chain of the newest scanned netlist, then the broken chains
scan-shift:
	SIM_TOOL=$(SIM_TOOL) LAYOUT_TOOL=$(LAYOUT_TOOL) bash tools/scan_shift.sh \
	    --case tests/cases/scan_swapped_inputs.tcl --case tests/cases/scan_tied_input.tcl \
	    $(RESULTS) build/scan

# Control outputs known from reset on in the RTL, then a register left out of reset
reset-xcheck:
	SIM_TOOL=$(SIM_TOOL) bash tools/reset_xcheck.sh --case tests/cases/in_ready_without_reset.sed \
	    build/xcheck $(RTL_FILES)

model:
	$(MAKE) -C model
	python3 model/addressing/rings.py

# Every bench run, in the sign-off command's build and in the four-state simulator
bench:
	signoff run signoff/ima.toml --only lock,design,bench --out build/bench_signoff -j 4
	SIM_TOOL=$(SIM_TOOL) bash tools/bench_sim.sh build/bench_sim

clean:
	rm -rf build/flow build/signoff_early build/signoff_slack build/signoff build/equiv
