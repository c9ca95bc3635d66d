# lpm_tile on asap7

export DESIGN_NAME     = lpm_tile
export DESIGN_NICKNAME = lpm_tile
export PLATFORM        = asap7

export TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR   := $(abspath $(TILE_FLOW_DIR)/../..)
export COMMON_DIR    := $(PROJECT_DIR)/flow/common

# Sources
ifeq ($(origin TILE_RTL),undefined)
  TILE_RTL := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/lpm_tile.json))
endif
ifeq ($(strip $(TILE_RTL)),)
  $(error designs/lpm_tile.json lists no RTL files)
endif
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE      = $(PROJECT_DIR)/constraints/lpm_tile_func.sdc
export TILE_SDC      = $(SDC_FILE)

QUEUE_DEPTH ?= 8
export VERILOG_TOP_PARAMS = QUEUE_DEPTH $(QUEUE_DEPTH)

# Kit views
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = WC BC
RAM_LEF                = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RAM_LIB                = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(RAM_LEF)
export ADDITIONAL_LIBS = $(RAM_LIB)
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(RAM_LIB)
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(RAM_LIB)
export TC_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(RAM_LIB)

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0

# Floorplan
export PRE_FLOORPLAN_TCL   = $(TILE_FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL  = $(TILE_FLOW_DIR)/floorplan_scan.tcl
export IO_CONSTRAINTS      = $(TILE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(TILE_FLOW_DIR)/pdn.tcl
export TILE_CORE_UTILIZATION = 54
# Outline fixed at RTL freeze (doc/outline.rst)
export TILE_DIE_WIDTH        = 219.510
export TILE_DIE_HEIGHT       = 128.520
export TILE_CHANNEL_UM       = 18

# Placement
# The logic takes about a quarter of the free area. At 0.60 the placer packed
# it into the southeast beside the pins, where detailed routing did not
# converge (runs/tile_route_attempt.rst); 0.42 spreads it along the southern
# strip and into the bank channels.
export PLACE_DENSITY              = 0.42
# The first iteration of the tile's detailed route left 14,011 violations, of
# which 6,743 on M2 alone and 4,752 of those end-of-line keep-outs between
# the pin access wires of neighbouring cells (runs/tile_route_time.rst). The
# logic fills about a quarter of its area, so each cell keeps a site free on
# either side.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL      = $(TILE_FLOW_DIR)/place_scan.tcl
export POST_DETAIL_PLACE_TCL      = $(TILE_FLOW_DIR)/place_report.tcl
export TILE_SCAN_CHAINS           = 4

# Repair margins
# On the first routed tile, long lane nets that global-route estimates kept
# under the 320 ps slew limit reached 685 ps once extracted, and setup fell
# from -11.9 ps to -153.8 ps (runs/signoff_tile_1.rst). Repair now overfixes
# slew and capacitance and leaves setup slack in hand.
export SLEW_MARGIN        = 30
export CAP_MARGIN         = 10
export SETUP_SLACK_MARGIN = 20

# Clock tree
export PRE_CTS_TCL            = $(TILE_FLOW_DIR)/cts_plan.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/cts_timing.tcl
# Hold margin of the repairs after the tree and at global route. At 6 ps,
# one path (a queue slot register to an SRAM's read_context[3] input) came
# out of the route at -0.9 ps at FF (signoff_tile_6). At 15 ps the tree
# stage put in 3,990 hold buffers and the routed tile lost 10 ps of setup
# (tile_build_7), so 10 ps it is.
export HOLD_SLACK_MARGIN      = 10
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Configuration word 0's registers are spread over the bank channels, and with
# the default clusters its gated net reached 48 um of wire a sink and 162 ps
# of slew at TT (signoff_tile_5). Leaf clusters of 20 um keep each leaf short.
export CTS_CLUSTER_DIAMETER   = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
