Tile clock tree and routing, first attempt
==========================================

We took the placed tile of the third placement run (``runs/tile_place.rst``)
on through ``make tile-final``. The clock tree and global routing finished.
Detailed routing was stopped in its second iteration after 54 minutes,
because it was not converging within the time left.

Clock tree
----------

The tree step runs without its own timing repair. Our hook
(``flow/lpm_tile/cts_timing.tcl``) reads the constraints again with the tree
built, so that the port budgets count from the registers' mean clock
arrival, and then repairs setup and hold at both corners. The stock report
of this step (``4_cts_final.rpt``, WNS -329 ps) is written before the hook
and still has the port delays against an ideal clock, so it is not a
figure of the tile.

.. code-block:: text

   [INFO RSZ-0094] Found 12 endpoints with setup violations.
          0* | ... |  -102.796 | ... | banks\[0\].u_bank.u_queue.slots\[3\].u_gate.u_icg/ENA
      final | ... |     2.326 | ... | banks\[2\].u_bank.u_queue.slots\[0\].u_gate.u_icg/ENA
   [INFO RSZ-0046] Found 792 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2302 hold buffers.
   worst slack max 2.23
   worst slack min 6.01

The setup misses were all at the enables of the queue slots' clock gates.
A gate's clock pin sits at the root of its own branch, so it is clocked
about 210 ps before the flops (185 ps against up to 397 ps of latency at
global routing), and its enable loses that time. Repair sized the enable
logic until the worst gate had 2.3 ps. Most hold buffers sit on the input
ports, whose minimum input delay is 0, and on the macros' inputs.

Global routing
--------------

Global routing on M2 to M6 ended without overflow, at 24.9% of the
resources (M2 30.9%, M3 26.8%, M4 29.9%, M5 10.1%, M6 29.2%), and added 530
hold buffers. With global-route parasitics the setup WNS was -14.5 ps and
TNS -29.5 ps, on response outputs of the western banks, and no hold check
failed.

Detailed routing
----------------

The first iteration ended with 18,373 violations, most of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0   1862     74    438     11    473      9     47     11     82
   eolKeepOut           0   6036      0    855      0    871      0     84      0      0
   [INFO DRT-0267] cpu time = 04:51:45, elapsed time = 00:38:08, memory = 12012.84 (MB), peak = 13576.76 (MB)

The second iteration had reached 20% after 10 minutes. The likely cause is
the density of the southeastern cluster, where the placer put most of the
logic beside the pins and where the hold buffers of the input ports
collect, while the west of the southern strip and bank 0's channel stay
nearly empty. Global routing averages over its tiles and does not show it.

Next steps, none of them run yet: spread the placement (a lower placement
density, or bank logic guided into its own channel), raise the global-route
adjustment of M2 so that fewer nets take it, and give the input ports a
minimum input delay from the top's clock-to-output, agreed with the top, to
cut the hold buffers at the pins.
