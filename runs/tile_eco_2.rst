Tile's repair stage on the routed database, first full run
==========================================================

``make tile-eco`` ran for the first time on the tile's second build
(``runs/tile_build_3.rst``), on 8 threads, from the flow files of 0b2a87b
(``flow/lpm_tile/eco_repair.tcl`` as it stood there). It read the base
variant's routed database and its extracted parasitics, and wrote the eco
variant, which the flow then filled, reported and wrote to GDS. The tile's
views followed (``make tile-abstract``, one corner a run), then a whole
``signoff run`` on the eco variant (signoff_tile_4).

Repair
------

The stage's own lines (``build/lpm_tile/logs/asap7/lpm_tile/eco/6_eco.log``):

.. code-block:: text

   tile_eco: before repair
   worst slack max -48.23
   worst slack min -14.49
   tile_eco: clkbuf_3_3_0_clk_regs BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L, clock slew 279.5 ps at WC
   tile_eco: clkbuf_2_0__f_u_config.words\[3\].u_gate.gated_clk BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, clock slew 179.4 ps at WC
   tile_eco: 8 clock drivers resized
   [INFO RSZ-0034] Found 94 slew violations.
   [INFO RSZ-0038] Inserted 85 buffers in 89 nets.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
       final |  0 |  10 |  0 |  0 |  1 |  +0.0% |   13.274 |  0.0 |  0.0 |  0 | ...
   [INFO RSZ-0046] Found 26 endpoints with hold violations.
       final |  0 |  26 |  0 |  +0.0% |   6.146 |   0.000 | ...
   tile_eco: 131 new or resized cells
   tile_eco: wires of 4360 nets taken off for routing again

Detailed routing of those nets ran eight iterations (15,986, 1,821, 1,030,
51, 13, 12, 12, 0 violations) and, with the repair, the stage took 2 h 10
min beside the top's global route. The flow's final report on a fresh
extraction read setup WNS -3.36 ps (TNS -7.5 ps), against -48.2 ps before,
and no slew violation.

Two faults of the script showed:

* The report after repair repeated the one before it, figure for figure,
  because the parasitics read at the start stayed in the timer. The shared
  script (``flow/common/eco_repair.tcl``) now writes the new extraction and
  reads it back.
* The script extracted parasitics before it wrote the database, and the
  extraction drops the router's patches. Sign-off's routing check read no
  patch on any wire, and failed on the minimum-area and corner-spacing rules
  (below). The shared script now writes the database first. The eco
  variant has to be built again with it.

Views
-----

``make tile-abstract`` wrote the slow, typical and fast views, each in an
OpenROAD run of its own, from the constraints without the clock port's
driving cell, and the abstract LEF. The tile's clock insertion delay on the
extracted database is 288.8 ps at WC, to the mean of its 3,990 registers
(302.4 ps estimated after the tree, ``runs/tile_build_3.rst``). The LEF's
obstruction on M1 to M6 now reaches 128.039 um in y, against 127.463 um in
the view of the tile after its tree that the top was routed with.

Sign-off (signoff_tile_4)
-------------------------

``signoff run signoff/lpm_tile.toml`` on the eco variant, every check:

.. code-block:: text

   OPEN  slack        31 of 36 items passed
     fail setup/func/SS: -0.003359 ns (at least 0), banks[0].u_bank.u_way0.u_macro/rd_out[25] to banks[0].u_bank.response_best_valid$_DFF_P_/D; 4 of 9120 endpoints miss
     fail hold/func/FF: -0.050681 ns (at least 0), u_config.words[3].data[26]$_SDFF_PP0_/QN to banks[2].u_bank.u_way0.u_macro/wd_in[122]; 27 of 9120 endpoints miss
     fail hold/func/TT: -0.016799 ns (at least 0), ...; 14 of 9120 endpoints miss
   OPEN  electrical   fail slew/func/FF: 8 pins over; worst _31881_/B1 0.3284 ns (at most 0.32)
   OPEN  clocks       fail slew/func/TT: 162.08 ps (at most 60), u_config.words[0].data[15]$_SDFF_PP0_/CLK; 5 of 3990 pins over
   FAIL  lvs          fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 156.756 7.443 um, on M2 at 56.994 30.123 um
   FAIL  routing      5 of 17 items passed
     fail rules/Min_Area/M2: 15566 ...
     fail rules/Corner_Spacing/M3: 2741 ...
     note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Setup is now within 3.4 ps on 4 endpoints (from -48.2 ps on 12), data slew
within 8.4 ps on 8 pins at FF (from 392 ps on 31 at SS) and clock slew on 5
pins (from 13). Hold at FF is worse: -50.7 ps against -14.5 ps before.

Hold path read from ``timing/func/FF/hold.rpt``: a configuration word's
register to an SRAM's write data. The launch clock passes the word's clock
gate and the two buffers after it, one of which the repair upsized, and
reaches the register at 146.4 ps. The SRAM's clock goes through its tap
(``..._clock_leaf_tap``), whose input arrives 130.4 ps after the register
leaf that feeds it, and reaches the macro at 308.4 ps. With the macro's 50
ps hold time, five hold buffers on the path are not enough. The tap sits
beside the feed net's driver, so the 130 ps is the feed net's wire to the
tap's pin at FF; the tap on the SRAM's own branch is the fix to plan, in the
tree stage, so that the SRAM is not clocked 160 ps after the registers that
write it. The flow's hold repair in this stage saw +6.1 ps, on the
parasitics read at the start for every net it had not touched.

The two wires missing from the GDS sit at the ends of two routes that the
DEF closes with a 3 nm step of zero extension. For
``banks\[3\].u_bank.u_queue.slots\[7\].next_data\[9\]`` in ``6_final.def``:

.. code-block:: text

   + ROUTED M1 ( 155961 7605 ) VIA12 ( 156393 * ) VIA23 ( * 7443 ) VIA23 ( 156750 * )
    ( 156753 * 0 ) ;

Read with KLayout's Python module, the GDS has that M2 wire from 156.384 to
156.753 um, ending at the zero-extension point; sign-off's point, 156.756
um, lies just beyond that end, where it reads metal in the database. The other
wire (``_01250_``, at 56.994 30.123 um) ends the same way. Why the router
left these steps was not traced.

Other checks passed: placement, grid, size, structure, design, macros,
equiv, parasitics, corners, crossings, exceptions, constrained, sdc,
coverage, bench and rtl. The figures of the checks that had not ended when
this record was written are in runs/runs.csv (signoff_tile_4).

The scan flush on the eco variant's final netlist passed: 4 chains of 997
and 998 flops, 3,990 scan flops, 4,138 bits compared (``make
scan-shift-tile``, 4 min 48 s).

Next
----

Build the eco variant again with the corrected script, so that the
router's patches stay, and give each SRAM's leaf its tap on a branch of its
own in the tree stage.
