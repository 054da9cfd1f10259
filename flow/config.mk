# Pool-HMR on IHP SG13G2, OpenROAD-flow-scripts settings by stage

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# design
export DESIGN_NAME = pool_hmr
export DESIGN_NICKNAME = pool_hmr
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/pool_hmr.sdc

# SRAM views from the kit, slow and fast
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Synthesis maps at the slow corner; the platform would take the typical view.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# The clock_gate wrapper instantiates sg13g2_slgcp_1, which the platform lists as do-not-use: mapping
# never infers it and leaves the instances alone, and placement takes them as they are.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# ABC's area script maps for delay as well and gives faster logic on this library than its speed script.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8330

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
# The netlist comes with about one ABC buffer for every four cells; placement buffers afresh.
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
# Repair keeps a fifth of each slew and capacitance limit in hand: the SRAM pins' limits are tight
# (0.595 ns, 64 fF at the slow corner) and the placement estimate misses detours around the strips.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/bist_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# clock tree
# The library's fanout limit of 8 holds for clock nets too: leaves of 8 sinks and buffers along the root.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Repair runs in post_cts.tcl, after the SRAM clocks are hung and the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POOL_HMR_SDC = $(FLOW_DIR)/pool_hmr.sdc
export SRAM_CLOCK_LEAD = 0.6
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
