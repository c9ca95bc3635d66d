Tile repair on the routed database, first trial
===============================================

``flow/lpm_tile/eco_repair.tcl`` repairs the routed tile on its extracted
parasitics inside an incremental global route, then routes in detail the
nets it touched. This trial ran it by hand on a copy of the final database
of ``runs/signoff_tile_2.rst`` (``build/lpm_tile_eco``, 8 threads), to see
whether one round can meet the tile's setup, slew and hold.

.. code-block:: text

   worst slack max -153.82
   worst slack min -7.85
   [INFO RSZ-0034] Found 85 slew violations.
   [INFO RSZ-0038] Inserted 74 buffers in 85 nets.
   [INFO RSZ-0094] Found 106 endpoints with setup violations.
       final |       0 |      56 |        0 |      0 |     5 |    +0.0% |    9.089 |        0.0 |        0.0 |      0 | ...
   [INFO RSZ-0046] Found 157 endpoints with hold violations.
       final |       0 |     157 |            0 |    +0.1% |   4.045 |   0.000 | banks[0].u_bank.read_word[23]$_DFF_P_/D
   [ERROR DRT-1231] Pin banks\[1\].u_bank.u_queue.slots\[2\].data\[28\]$_DFF_P_/SE does not have access point

The starting slacks equal sign-off's (-153.8 ps setup; -7.85 ps hold
against sign-off's -7.0 ps). Repair of slew first (74 buffers) took setup
to -59.6 ps, and setup repair to +9.1 ps with 56 cells resized, most of
them to SLVT; hold repair added 157 buffers. These figures use the old
extraction for untouched nets and estimates for the rest.

Detailed routing then stopped four minutes in with DRT-1231 on a scan
enable pin of a flop that the repair did not touch, so no repaired
database exists yet. The next trial destroys the wires of every net with a
pin next to a moved or new cell before the incremental route, as well as
those of the nets the repair changed, and then runs the stage from the
Makefile with sign-off's checks on its result.
