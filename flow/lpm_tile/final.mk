# lpm_tile, final stage: the settings that only the GDS and the final report read

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The kit's SRAM models have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram_256x128
