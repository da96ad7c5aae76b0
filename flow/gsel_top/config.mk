PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
# The top is placed against the views of the placed partition and takes those of the
# routed partition from the clock tree on.
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/gsel_part/views

# design, with each partition taken from its views rather than its RTL
export DESIGN_NAME = gsel_top
export DESIGN_NICKNAME = gsel_top
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/gsel_part.v,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/gsel_top.json)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gsel_top_flow.sdc
# the flow unsets SDC_FILE after synthesis
export FLOW_SDC = $(SDC_FILE)
export NUM_CORES = 8

# corners and macro views
# The SRAM fast view is characterized at -55 C while the standard cells are at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/gsel_part_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/gsel_part_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_VIEWS)/gsel_part.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7352

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/top_outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/top_floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Macros are placed by script and the macro placer only finds them fixed.
export MACRO_PLACE_HALO = 0 0
export SRAM_HALO = 10 4
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/top_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_place.tcl
export SCAN_CHAINS = 16 clk 17 clk 18 clk 19 ctl_clk
export SCAN_SYNC_FIRST_STAGE = */capture*
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export ASYNC_INPUTS = rst_n ctl_rst_n

# clock tree, routing and GDS, kept apart so that their changes leave placement alone
include $(PROJECT_ROOT)/flow/gsel_top/backend.mk
