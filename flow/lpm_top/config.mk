export DESIGN_NAME = lpm_top
export DESIGN_NICKNAME = lpm_top
export PLATFORM = asap7
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1

# Sources
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = constraints/lpm_top_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# Hardened tile and next-hop SRAMs
export TILE_VIEWS ?= build/lpm_top/tile_view
RAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(RAM_LEF) $(TILE_VIEWS)/lpm_tile.lef

# Synthesis reads the tile's RTL as a black box, with no view of it, and the
# later stages read the tile's views through the corner lists below.
export ADDITIONAL_LIBS = $(RAM_LIB)

# Corners
# The specification drives every input from an RVT buffer. Its library is
# read for that alone: with no LEF, none of its cells can be placed.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = WC BC
PORT_DRIVER_WC = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
PORT_DRIVER_BC = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_VIEWS)/lpm_tile_slow.lib $(PORT_DRIVER_WC)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIB) $(TILE_VIEWS)/lpm_tile_fast.lib $(PORT_DRIVER_BC)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = lpm_tile
export SYNTH_CANONICALIZE_TCL = flow/lpm_top/synth_tiles.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
# -nordff keeps the step tables behind their length registers, which sign-off
# pairs with the RTL (runs/top_rtl_check.rst).
export SYNTH_ARGS = -noabc -nordff

# Floorplan
# Outline and tile size fixed at RTL freeze (doc/outline.rst)
export TOP_DIE_WIDTH = 695.250
export TOP_DIE_HEIGHT = 278.100
export TILE_DIE_WIDTH = 219.510
export TILE_DIE_HEIGHT = 128.520
export PRE_FLOORPLAN_TCL = flow/lpm_top/outline.tcl
export FOOTPRINT_TCL = flow/lpm_top/pins.tcl
export POST_FLOORPLAN_TCL = flow/lpm_top/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/lpm_top/macros.tcl
export PDN_TCL = flow/lpm_top/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/lpm_top/global_route.tcl

# Placement
# Timing-driven global placement stops in its buffering of the scan enable's
# input buffer (RSZ-2008, wire step options empty), with or without the scan
# enable tree, so placement is driven by wire length and timing is repaired
# after it.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = flow/lpm_top/place_seed.tcl
export POST_GLOBAL_PLACE_TCL = flow/lpm_top/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/lpm_top/place_report.tcl

# Clock tree
export PRE_CTS_TCL = flow/lpm_top/cts_plan.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/lpm_top/cts_timing.tcl
# The tile's clock insertion delay, which the top's tree leads its clock pins by
export TILE_CLOCK_INSERTION ?= $(TILE_VIEWS)/clock_insertion.txt
export HOLD_SLACK_MARGIN = 15
