# lpm_top, final stage: the settings that only the GDS and the final report read

include flow/lpm_top/config.mk

# The tile's layout comes from its own flow. The kit's SRAM models have no
# layout, so their cells stay empty in the GDS.
export ADDITIONAL_GDS = $(TILE_VIEWS)/lpm_tile.gds
export GDS_ALLOW_EMPTY = fakeram_256x128
