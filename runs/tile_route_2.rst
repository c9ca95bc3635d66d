Tile routed to GDS, second attempt
==================================

The first attempt (``runs/tile_route_attempt.rst``) did not converge in
detailed routing: 18,373 violations after the first pass, three in four of
them on M2. This run took the tile from synthesis to GDS at commit 932ac6f
with three changes, each aimed at a cause read in that attempt.

Changes
-------

* Placement density 0.60 to 0.42 (``flow/lpm_tile/config.mk``). The logic
  takes about a quarter of the free area, and at 0.60 the placer packed it
  into the southeast beside the pins. At 0.42 it fills the whole southern
  strip and the lower bank channels (``doc/img/lpm_tile_place.png``).
* Global-route adjustment of M2 from the platform's 0.25 to 0.45, and M3 to
  0.30 (``flow/lpm_tile/global_route.tcl``), so that fewer nets take M2,
  which also carries the cells' pin access.
* The scan enable reached 4,027 pins as one net, because the flow held it
  constant and repair never buffered it. The flow now leaves it free
  (sign-off still holds it in each mode), and repair buffers it.

The tile's own lane pins (``probe_valid``, ``probe_bank``, ``probe_row``)
moved to the south edge in the same run, for the channel loads (R5).

Figures
-------

.. code-block:: text

   [INFO FLW-0950] placed: setup WNS 68.9 ps, TNS 0.0 ps; 22094 cells, 0.0% SLVT
   [INFO RSZ-0046] Found 1060 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3778 hold buffers.
   worst slack max 1.69
   worst slack min 5.70

Global routing ended without overflow at 31.1% of the resources (M2 42.4%,
M3 36.3%, M4 40.0%, M5 11.8%, M6 30.9%). Its repair left setup at -11.9 ps
on two clock-gate enables of bank 0's queue and added 210 hold buffers.

Detailed routing converged in 1 h 54 min on 8 threads:

=========  ==========
iteration  violations
=========  ==========
0          13,610
1          2,841
2          2,231
3          117
4          7
5, 6       4
7          0
=========  ==========

The four that stayed for three iterations were end-of-line and
end-of-line keep-out conflicts between two nets at one point of M2; the
router's stubborn-tile pass cleared them.

After fill and extraction the flow's final report gives setup WNS
-153.8 ps and TNS -33.1 ns at the slow corner. The worst path runs from
``lane_valid[2]`` to a data flop of bank 0's queue slot 4. The register's
output reaches a BUFx3 with eighteen loads, whose wire across the tile
ends at a slew of 637 ps. Global-route estimates did not show this wire.
The tile's clock tree also starts with eight delay buffers (``delaybuf_*``,
about 200 ps) that the tree builder put ahead of the register tree, which
makes the insertion delay 464 ps at WC.

Diagnosis and next steps
------------------------

The spread placement that made the tile routable lengthened the lane
fan-out from the pins in the southeast to bank 0 in the west. Sign-off's
figures for this database are in ``runs/signoff_tile_1.rst``. The next
round is a scripted repair of the routed database on extracted parasitics
(``repair_design`` and ``repair_timing`` with incremental routing), and a
clock tree without the root delay chain.

The GDS comes from ``do-gds`` with the SRAM models left empty
(``GDS_ALLOW_EMPTY``), which the final stage now runs.
