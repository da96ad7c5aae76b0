PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# design
export DESIGN_NAME = gsel_part
export DESIGN_NICKNAME = gsel_part
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/gsel_part.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gsel_part_flow.sdc
# the flow unsets SDC_FILE after synthesis
export FLOW_SDC = $(SDC_FILE)
export NUM_CORES = 8

# corners and macro views
# The SRAM fast view is characterized at -55 C while the standard cells are at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7352

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/part_outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/part_floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/scripts/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Outline at 52% with 15% of the standard-cell area kept for the clock tree, repair and
# hold buffers still to come.
export PART_UTILIZATION = 52
export PART_GROWTH = 15
# core width of the outline frozen at RTL freeze, 1,031.04 um with the margins
export PART_CORE_WIDTH = 1021.44
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/scripts/part_macros.tcl
# The SRAMs are placed by script and the macro placer only finds them fixed. With a
# halo it would reject the east pair, whose halo reaches past the core.
export MACRO_PLACE_HALO = 0 0
export SRAM_HALO = 10 4
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/scripts/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/scripts/part_pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/post_place.tcl
export SCAN_CHAINS = 0 clk 1 clk 2 clk 3 clk
export SCAN_SYNC_FIRST_STAGE = */capture*
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export ASYNC_INPUTS = rst_n

# clock tree, routing and views, kept apart so that their changes leave placement alone
include $(PROJECT_ROOT)/flow/gsel_part/backend.mk
