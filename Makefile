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

# A stage reruns when the hash of its inputs' content changes
fingerprint = $(shell { echo '$(2)'; cat $(1); } | sha256sum | cut -c1-16)
SYNTH_KEY := $(call fingerprint,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC),$(PAGES) $(RTL_FILES) $(shell $(SYNTH_TOOL) --version))
FLOORPLAN_KEY := $(call fingerprint,flow/config.mk $(wildcard flow/*.tcl) $(FUNC_SDC),$(SYNTH_KEY) $(shell $(LAYOUT_TOOL) --version))
PLACE_KEY := $(call fingerprint,flow/config.mk $(wildcard flow/*.tcl) $(FUNC_SDC) $(SHIFT_SDC),$(FLOORPLAN_KEY))
SYNTH_STAMP := $(STAMPS)/synth-$(SYNTH_KEY)
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
PLACE_STAMP := $(STAMPS)/place-$(PLACE_KEY)

.PHONY: synth floorplan place check-floorplan check-cases early equivalence model bench clean

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)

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
check-cases:
	@mkdir -p $(OUT)
	@if IMA_STAGE=floorplan IMA_DEF=tests/cases/flipped_sram.def \
	    $(LAYOUT_TOOL) -exit flow/check_floorplan.tcl > $(OUT)/flipped_sram.check 2>&1; then \
	    echo "the floorplan check passed a flipped SRAM"; exit 1; fi
	grep "FAIL macro_orientation" $(OUT)/flipped_sram.check
	@test -f $(RESULTS)/3_place.odb || { echo "no placed design in $(RESULTS): make place"; exit 1; }
	@if IMA_STAGE=place IMA_DB=$(RESULTS)/3_place.odb IMA_SDC=tests/cases/unmatched_names.sdc \
	    IMA_REPORT=$(OUT)/unmatched_names $(LAYOUT_TOOL) -exit flow/checks.tcl > $(OUT)/unmatched_names.checks 2>&1; then \
	    echo "the constraint checks passed a misspelt port"; exit 1; fi
	grep "FAIL sdc_read\|FAIL check_setup" $(OUT)/unmatched_names.checks | cut -c1-160

# Constraints and taps of the placed design in every mode
early: | $(PLACE_STAMP)
	signoff run signoff/ima.toml --early $(RESULTS)/3_place.def --out build/signoff_early -j 8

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

bench:
	@test -f tests/run_bench.sh || { echo "tests/run_bench.sh is not there yet"; exit 1; }
	sh tests/run_bench.sh

clean:
	rm -rf build/flow build/signoff_early build/equiv
