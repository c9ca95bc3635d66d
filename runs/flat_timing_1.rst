Flat timing, first run
======================

``make flat-timing`` (``scripts/flat_timing.sh`` and ``scripts/flat_timing.tcl``)
times ``lpm_top`` with its four tiles flat in OpenSTA: the top's netlist and
SPEF, and the tile's netlist with its SPEF read once for each of
``u_tile_0`` to ``u_tile_3`` by ``read_spef -path``, in ``func`` and
``shift`` at the slow (SS) and fast (FF) corners, one session each. It
fails on any negative slack, on a missing input, on a SPEF warning and on
any driver left without parasitics.

Run
---

At commit 45c4ce3 the top had no routed database, so the run took the
top's placed netlist (``FLAT_STAGE=place``, no clock tree, no SPEF) with
the routed tile's netlist and SPEF. It failed, as it must without the top's
parasitics:

.. code-block:: text

   parasitics: unannotated drivers 51913, partially unannotated 1235, outputs without a net 1024
   setup inside tiles      -167.4  u_tile_0/lane_valid[2]$_SDFF_PP0_/QN -> u_tile_0/banks[0].u_bank.u_queue.slots[4].data[44]$_DFF_P_/D
   hold  inside tiles       -20.5  u_tile_0/banks[0].u_bank.u_queue.slots[0].data[65]$_DFF_P_/QN -> u_tile_0/banks[0].u_bank.read_word[51]$_DFF_P_/D
   result FAIL: no parasitics for the top; ...

Only the figures inside the tiles mean anything here, since the top's
registers have no tree: setup -167.4 ps and hold -20.5 ps at SS in
``func``, against -153.8 ps and -7.0 ps for the tile alone at sign-off
(``runs/signoff_tile_1.rst``). Hold inside a tile reads worse in the flat
run because the tile's ports are driven by the top's cells rather than by
the SDC's drivers. Run times were 337 to 441 s a corner on 4 threads.

Bad inputs
----------

``make flat-timing-case`` runs the script without the tile's SPEF and
checks that it fails before any timing; it did. A second case removes the
net ``probe_valid[0]`` from a run-time copy of the tile's SPEF; on
estimated SPEFs it added exactly four partly unannotated drivers, one a
tile, and the run failed. On the routed tile it waits for the top's
routed database.

Second run: both levels routed (flat_timing_2)
----------------------------------------------

``make flat-timing`` with ``FLAT_JOBS=2 FLAT_THREADS=3``, on the routed
top's ``6_final.v`` and ``6_final.spef`` (copies taken after the top's
first final stage wrote them; the second wrote the same netlist, and a
SPEF that differs only in its date line) and the repaired tile's
(``eco`` variant). Every driver was annotated. Worst slack by group, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - setup, top to tiles
     - -45.6
     - 234.3
     - 8954.4
     - 9234.3
   * - setup, tiles to top
     - -28.8
     - 124.8
     - 8996.1
     - 9146.5
   * - setup, inside the top
     - -85.9
     - 243.1
     - 664.2
     - 823.4
   * - hold, top to tiles
     - 165.1
     - 43.3
     - 165.1
     - 43.3
   * - hold, tiles to top
     - -15.8
     - -9.0
     - -15.8
     - -9.0

The worst setup path between the levels runs from a lane register of the
top to ``u_tile_3/lane_row[14]``; the worst from the tiles ends at
``scan_out[8]``. Hold from the tiles to the top fails on
``response_parity_error`` into ``u_search.perr_event[15]``. The top's tree
was balanced to the tile's estimated insertion (302.4 ps), and the routed
tile's is 288.8 ps, so the tiles launch about 14 ps earlier than planned.
Setup inside the top (-85.9 ps, arbiter to a lane's valid register) is worse
than the +0.4 ps of its global-route estimates (top_grt_3). Inside the
tiles the figures equal the tile's sign-off (setup -3.4 ps, hold -50.3 ps
against -50.7 ps at FF). The run ends in FLAT TIMING FAIL, as it must with
these misses. Run times were 199 to 262 s a run.
