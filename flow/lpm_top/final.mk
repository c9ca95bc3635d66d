# lpm_top, final stage: the settings that only the GDS and the final report read

include flow/lpm_top/config.mk

# The tile's layout comes from its own flow. The kit's SRAM models have no
# layout, so their cells stay empty in the GDS.
export ADDITIONAL_GDS = $(TILE_VIEWS)/lpm_tile.gds
export GDS_ALLOW_EMPTY = fakeram_256x128

# M8 and M9 resistances for the final report's drop analysis, and the tree's held
# clock buffers released so that its global_connect reaches them
export PRE_FINAL_REPORT_TCL = flow/lpm_top/final_report_pre.tcl
