Tile's repair stage, built again with the corrected script
==========================================================

The eco variant of the tile was built again from the base variant's routed
database with the shared script (``flow/common/eco_repair.tcl``), which now
writes the database before it extracts parasitics (``runs/tile_eco_2.rst``).
``make tile-eco`` ran on 8 threads beside the top's whole sign-off and the
top's repair stage (tile_eco_3).

First pass
----------

The repair repeated tile_eco_2 cell for cell: the same eight clock drivers
upsized, 85 slew buffers, 10 cells resized for setup, 26 hold buffers, 131
new or resized cells and the wires of 4,360 nets taken off. Detailed routing
again ran eight iterations (15,986, 1,821, 1,030, 51, 13, 12, 12 and 0
violations). The pass took 2 h 33 min.

The script now reads its own extraction back after repair, so its last
report is a true one:

.. code-block:: text

   eco: after repair, extracted
   worst slack max -3.36
   worst slack min -50.68

The -50.68 ps is the hold miss that sign-off read at FF in signoff_tile_4:
configuration words to SRAM write data, with the SRAM's clock tap at the far
end of its feed net. The repair had seen +6.1 ps before routing, on the
parasitics of the route before it. The feed net of the tap,
``clknet_3_3_0_clk_regs``, spans 64 um from x 82.5 to 146.5 um with 13 loads,
and its driver was upsized and its net routed again in this pass.

Second pass
-----------

The recipe now runs the script a second time on the first pass's database
and extraction, with the clock drivers left alone (``ECO_SOURCE=.``,
``ECO_SPEF=5_route_eco.spef``, ``ECO_CLOCK_RESIZE=0``). Its repair, from
``6_eco_2.log``:

.. code-block:: text

   eco: before repair
   worst slack max -3.36
   worst slack min -50.68
   [INFO RSZ-0034] Found 27 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 27 nets.
   [INFO RSZ-0094] Found 10 endpoints with setup violations.
       final |  0 |  6 |  0 |  0 |  1 |  +0.0% |  10.391 | ...
   [INFO RSZ-0046] Found 147 endpoints with hold violations.
       final |  0 |  196 |  0 |  +0.1% |  6.023 |  0.000 | ...
   eco: 216 new or resized cells
   eco: wires of 4484 nets taken off for routing again

That is 4,484 nets to route again, about as many as in the first pass, because each
new buffer takes its neighbours within a micron with it. On 4 threads beside
the top's repair stage its detailed route would not have ended before these
records were landed, so it was stopped at the start of routing. The tile's
final stage, views and whole sign-off below are of the first pass alone.
The second pass is the next run of this stage.
