# Before the final report: the platform gives M8 and M9 no resistance, and
# the top's grid has straps there, so the report's drop analysis stopped
# with PSM-0021 (runs/top_route_1.rst). The values, in the units of the
# platform's setRC.tcl, are those that 'signoff help closing' gives for the
# two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
