Tile sign-off, checks run again after the naming fix
====================================================

In ``runs/signoff_tile_1.rst`` the parasitics, power and IR-drop checks
stopped on the four scan output buffers, whose names held a bus bit's
brackets (``scan_out_buffer_scan_out[3]``). The stitching script now writes
underscores (``flow/common/scan.tcl``). The same four instances were renamed
in place on the tile's final database, which changes no cell, wire or pin,
and these checks ran again:

``signoff run signoff/lpm_tile.toml --only parasitics,slack,electrical,clocks,power,ir --out build/signoff/lpm_tile_2 -j 8``

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  slack        31 of 36 items passed
   FAIL  electrical   1 of 13 items passed
   FAIL  clocks       5 of 10 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.3939 % (at most 1), 9.76 mV at delaybuf_3_clk (182.358, 127.17)
           note: static, with ideal supplies: VDD over its 24 pin shapes on M6; VSS over its 24 pin shapes on M6
   figures: power_mw=50.299 period_ns=1 setup_slack_ns=-0.15382 hold_slack_ns=-0.006991

Slack, slew, capacitance and clock figures are the same as in the first
run. The tile draws 50.3 mW on the bench's workload. Its VDD drop, 1.39%,
exceeds the tile's 1.0% share of the 3% budget; the worst point is a clock
delay buffer at the north edge, far from the M6 pins in the southeast
corner's rows. Denser M5 and M6 straps, or pins along more of the edge,
are the next steps there.
