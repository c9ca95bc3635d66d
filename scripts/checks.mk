# Own simulation checks: four-state reset and scan shift

# A patch of the RTL, for a run on a bad copy
FOUR_STATE_PATCH ?=

# Netlists are design names (the newest placed or later result under
# build/DESIGN) or paths. The top needs the tile's netlist beside its own.
SCAN_TILE_NETLIST ?= lpm_tile
SCAN_TOP_NETLIST  ?= lpm_top
SCAN_CUT          ?=
SCAN_OPTIONS       = $(if $(SCAN_CUT),--cut $(SCAN_CUT))

.PHONY: four-state scan-shift scan-shift-tile scan-shift-top

four-state:
	scripts/four_state.sh $(FOUR_STATE_PATCH)

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	python3 scripts/scan_shift.py $(SCAN_OPTIONS) $(SCAN_TILE_NETLIST)

scan-shift-top:
	python3 scripts/scan_shift.py $(SCAN_OPTIONS) $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST)
