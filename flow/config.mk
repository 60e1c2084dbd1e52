# Dundalk-IMA flow settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = ima
export DESIGN_NICKNAME = ima

export IMA_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(IMA_FLOW_DIR)/..)
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELL := RM_IHPSG13_1P_2048x64_c2_bm_bist
include $(PROJECT_DIR)/tools/tools.mk

# Layout tool
export OPENROAD_EXE = $(LAYOUT_TOOL)
export NUM_CORES = 8

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/ima.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ima_func.sdc

# Corners, with the SRAM's views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_CELL)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_CELL)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
export ADDITIONAL_LEFS = $(KIT_DIR)/sg13g2_sram/lef/$(SRAM_CELL).lef
export ADDITIONAL_GDS = $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_CELL).gds
export ADDITIONAL_LIBS = $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_CELL)_typ_1p20V_25C.lib
export LOAD_ADDITIONAL_FILES = 0

# Cells kept out of repair
export DONT_USE_CELLS = sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 \
                        sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Outline, derived in the flow guide (Outline)
export DIE_AREA = 0 0 3948.00 2642.22
export CORE_AREA = 10.08 11.34 3937.92 2630.88
export IMA_SRAM_CELL = $(SRAM_CELL)
export IMA_KEEPOUT = 300
export IMA_HALO = 20
export MACRO_PLACE_HALO = $(IMA_HALO) $(IMA_HALO)
export IMA_SRAM_GAP = 10.08
export IMA_BANK_DEPTH = 30.24
export IMA_TARGET_UTILIZATION = 0.52

# Floorplan hooks
export FOOTPRINT_TCL = $(IMA_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(IMA_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(IMA_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(IMA_FLOW_DIR)/rows.tcl
export PDN_TCL = $(IMA_FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(IMA_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(IMA_FLOW_DIR)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IMA_FLOW_DIR)/scan_stitch.tcl
export IMA_SCAN_CHAINS = 8
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Cells may fill 40% of a placement bin. The general-depth netlist has 23%
# more cells on the frozen outline (run r15), and at 45% the placer once
# packed the page table's lookups and the upstream contexts into the east
# column below the keep-out, whose wires overflowed global routing (run r17).
export PLACE_DENSITY = 0.40
# Global placement pads every cell by two sites on each side. With less, the
# page table's four lookups packed into bands whose wires overflowed global
# routing: unpadded across the bands, and by a track on Metal1 in the
# second band with one site (run r13).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export POST_DETAIL_PLACE_TCL = $(IMA_FLOW_DIR)/placed.tcl

# Clock tree, routing and finishing, each keyed apart from the earlier stages
include $(IMA_FLOW_DIR)/clock.mk $(IMA_FLOW_DIR)/route.mk $(PROJECT_DIR)/tools/layout.mk
