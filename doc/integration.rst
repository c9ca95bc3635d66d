Nausori-LPM integration notes
=============================

Nausori-LPM is delivered as one hardened block, ``lpm_top``, with the four
``lpm_tile`` partitions inside it. The chip places sixteen copies. These
notes give what chip integration needs around the block. The behaviour at
the ports is in the *Nausori-LPM interface*, and the design behind it in
the *Nausori-LPM specification*.

Ports
-----

Every data and handshake port is registered inside the block. A budget is
the delay outside the block that its constraints allow. A key input may
arrive 400 ps after the clock edge, and a result output is valid within
500 ps of the edge, which leaves the other 500 ps to the receiver. On the
register port the outside takes 1.8 ns of the 4 ns period in each
direction. Budgets count
from the mean clock arrival at the block's port registers, at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, and hold is checked at the fast
corner as well. Each input is timed as driven by a ``BUFx4_ASAP7_75t_R``
and each output with a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 38 8 11 15 28

   * - ports
     - side
     - clock
     - budget
     - note
   * - ``clk``, ``rst_n``
     - south
     -
     -
     - core clock and reset
   * - ``key_valid``, ``key_tag``, ``key_vrf``, ``key_addr``
     - south
     - ``clk``
     - input 400 ps
     - key port
   * - ``key_ready``
     - south
     - ``clk``
     - output 500 ps
     - closed by the core reset at a clock edge
   * - ``res_ready``
     - south
     - ``clk``
     - input 400 ps
     - result port
   * - ``res_valid``, ``res_tag``, ``res_hit``, ``res_len``, ``res_nexthop``
     - south
     - ``clk``
     - output 500 ps
     - ``res_valid`` closed by the core reset at a clock edge
   * - ``reg_clk``, ``reg_rst_n``
     - west
     -
     -
     - register-port clock and reset
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - west
     - ``reg_clk``
     - input 1.8 ns
     - register port
   * - ``reg_ack``, ``reg_rdata``
     - west
     - ``reg_clk``
     - output 1.8 ns
     - ``reg_ack`` closed by the register-port reset at a clock edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     -
     -
     - scan, 100 MHz shift

The ``key_`` and ``res_`` pins sit on the south edge below the top cell,
facing the parsers. The register-port pins sit at the south end of the
west edge.

Clocks
------

``clk`` runs at 1.0 GHz and ``reg_clk`` at 250 MHz, asynchronous to each
other. The block synchronizes every crossing inside, so the chip needs no
relation between the two clocks. In scan shift both clocks run at 100 MHz
with ``scan_en`` high.

The block's own tree drives the tile clock pins early by the tiles'
insertion delay, so the top's clock latency is large (about 430 ps in the
first estimate). The timing views carry it, and the port budgets above
already allow for it because they count from the mean arrival.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may be asserted
asynchronously. Each is synchronized inside the block in its own domain,
for assertion and release, so the chip need not synchronize them. Hold each
low for at least four cycles of its clock, with the clock running. Either
may be applied alone. The handshake outputs fall at the third clock edge
after their reset pin falls, never between edges, and the logic behind
them enters reset one cycle later.

After ``rst_n`` ends the block clears all its tables in 256 ``clk`` cycles
and holds ``key_ready`` low meanwhile. Software must then load the tables
again. A ``reg_rst_n`` alone leaves the tables and lookups untouched.

Scan
----

The block has 24 scan chains on ``scan_in`` and ``scan_out``, with
``scan_en`` as the shift enable. Chains 0 to 15 run through the tiles, 16 to
22 through the top's ``clk`` registers and 23 through its ``reg_clk``
registers. Each chain stays in one clock domain, and there is no lockup latch
between the domains. The chain lengths are fixed when the flow
stitches them and are reported with the hand-off.

Outline
-------

The block is 2.5 to 1 with its long side east-west, and its northeast
corner is left out for the chip's next-hop resolver. The notch is a third of
the width by half the height, and the block puts no cell, wire or supply
strap in it. The first figures are a bounding box of 675 x 270 um and a
notch of 225 x 135 um. They are fixed at RTL freeze from the synthesized
area, as the *Nausori-LPM specification*, section "Floorplan", derives
them.

Routing and power
-----------------

The block routes signals on M1 to M7. M8 and M9 carry its supply mesh, so
the chip should route no signal over the block.

The supply nets are ``VDD`` and ``VSS``. The chip feeds them at points on
the block's M9 straps on a 50 um grid for each rail, as a bump array above
the block would. The block's static IR drop is held to 3% per rail from
those points down (2.0% in the top and 1.0% in a tile). The drop above the
feed points belongs to the chip. In the power analysis each SRAM macro
counts 3 mW, 108 mW for the 36 macros. The block's total power comes from
the workload run of the testbench and is not yet measured.

Hand-off views
--------------

The hand-off holds these views, once for the frozen design and once after
the ECO that brings in the kit's late release. The repository's Makefile
builds them from a clean checkout.

===========  ======================================================
view         content
===========  ======================================================
GDS          layout of ``lpm_top`` with the tiles and macros
LEF          abstract with pins and obstructions
Liberty      timing model, one file per corner
netlist      Verilog of the final layout
SPEF         extracted parasitics, one file per corner
SDC          constraints of the ``func`` and ``shift`` modes
===========  ======================================================

Tile ports
----------

The top drives each ``lpm_tile`` as the *Nausori-LPM interface*, section
"Tile ports", describes. It never sends a tile anything during a sweep,
and sends entry operations only to a bank that it has emptied, but the tile
still defines what it does in those cases, as below. The tile's own
testbench (``tb/lpm_tile_tb.sv``) checks these rules cycle by cycle.

Inputs are taken at a rising ``clk`` edge. An operation taken at an edge
runs in the cycle that edge starts, unless the table says that it waits.
``cfg_op``, ``cfg_bank``, ``cfg_row``, ``cfg_way`` and ``cfg_word`` are
read only in the cycle of ``cfg_valid``, and the tile holds them while an
operation waits. ``cfg_wdata`` is read when a stage write runs, so the top
holds it until that write's ``cfg_ack``.

================  ===============================================  ==========================================
operation         waits for                                        ``cfg_ack``
================  ===============================================  ==========================================
stage write       the end of a sweep                               the cycle after it runs
stage read        nothing, also during a sweep                     the cycle after it runs, with ``cfg_rdata``
entry write       the end of a sweep, then a cycle in which its    the cycle after it runs
                  bank has no probe queued or arriving
entry read        as an entry write                                two cycles after it runs
clear             the end of a sweep                               with the fall of ``cfg_busy`` at the end
                                                                   of its own sweep
codes 5 to 7      nothing                                          the cycle after, with no effect
================  ===============================================  ==========================================

A clear holds ``cfg_busy`` high for the 256 cycles after the cycle in which
it runs. A clear that arrives during a sweep therefore starts when that
sweep ends, and ``cfg_busy`` is low for one cycle between the two sweeps.
A reset or a clear zeroes the staging register, so a stage read during a
sweep returns zero and the sweep writes zeros. The sweep after a reset
gives no ``cfg_ack``.

A bank reads no probe while ``cfg_busy`` is high. Probes that arrive
meanwhile are queued, up to ``QUEUE_DEPTH`` per bank, and are read in order
when the sweep ends, so they see the cleared table. A clear does not wait
for queued probes. Probes that reach one bank at the same edge are queued
in lane order, behind those already queued. Because an entry operation
runs only in a cycle in which its bank reads nothing, every probe that
arrived before it sees the old entry and every later probe the new one.

The tile registers ``rst_n``. It ignores its inputs at every edge at which
``rst_n`` is low and at the first edge after ``rst_n`` rises. The reset
drops every queued probe and any operation that waits. A response or
``cfg_ack`` that the first edge with ``rst_n`` low brings out still leaves,
and those due later are dropped. ``cfg_busy`` rises in the cycle after that
edge and falls 256 cycles after the first edge with ``rst_n`` high.

Not yet done
------------

* No view has been built yet. The outline, the pin positions and the
  chain lengths follow the first synthesis and placement.
* Power, IR drop, timing and area are not yet measured. The README's
  table of targets lists them as they are measured, each with its run.
* The ECO for the kit's late release follows sign-off of the frozen design.
* How the abstract shows the notch (a cut-out outline, or the bounding box
  with the notch open) is settled with the first top-level abstract.
