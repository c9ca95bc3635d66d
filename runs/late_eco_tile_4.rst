Late kit's ECO of the tile: wire-bound clock leaves split
========================================================

The late kit's ECO on the signed-off tile failed sign-off only on clock slew,
63.3 ps at TT against 60 ps on 9 register clock pins of one queue slot's leaf
(signoff_tile_eco_2, runs/late_eco_tile_1.rst). The record of that run
said the stage read the leaf under 60 ps at WC before the metal fill. That
was wrong.

Reading the leaf
----------------

An OpenSTA session on sign-off's final database with the late kit's
Liberty read the net ``clknet_3_0_0_banks[2].u_bank.u_queue.slots[4].slot_clock``
with sign-off's TT parasitics, the stage's final SPEF and the SPEF of its
repair, one after the other (a session script that is not kept):

* the driver is a BUFx16f_ASAP7_75t_L, the largest clock buffer, and
  switches its own output in 21.0 ps at TT;
* it drives 19 register clock pins over 20.5 fF of wire;
* the loads see 63.34 ps at TT and 67.79 ps at SS on all three
  extractions alike.

The stage's extraction therefore sees the miss. Its clock resize
(flow/common/clock_resize.tcl) takes a driver one size up when its loads
see more than the bound, and passes silently by a driver that has no larger
size. The frozen second pass of late_eco_tile_3 ended with "clock nets over
60.0 ps at register clock pins: 3" for that reason. The slew builds up
along the wire, so no driver size helps.

Fix
---

eco/late_clock_split.tcl, sourced by the late ECO's edits inside the
incremental global route, splits each clock net whose driver is a buffer
at the largest size and whose register clock pins see more than the stage's
bound at WC: a twin of the driver on the same input net takes the half of
the loads beyond the median along the longer side of their box, and stands
at the middle of that half. The driver stays where it is routed, so the
stage holds it in place as it holds every unchanged cell. The frozen tile's
repair stage does not source it, so the signed-off tile's database is
rebuilt as it was.

Run (late_eco_tile_4)
---------------------

`make late-eco-tile NUM_CORES=5 LATE_ECO_FROZEN=build/lpm_tile/results/asap7/lpm_tile/eco`
took 58 min 12 s beside the top's sign-off. From its log:

* before repair, on the late kit's extraction: setup -2.96 ps, hold +0.44 ps;
* no banned instance to swap;
* two leaves split, the one above (67.1 ps at WC) and the leaf of slot 3 of
  the same bank (64.9 ps), 9 and 10, and 10 and 10 loads;
* 8 clock drivers one size up, 70 new or resized cells;
* every net routed again: 9,878, 1,437, 983, 31, 6, 6 and 0 violations;
  detailed route 53 min 44 s on 5 threads, 11.8 GB peak;
* after repair, on its own extraction: setup +17.49 ps, hold +0.36 ps, no
  slew or capacitance violator, no clock net over 60 ps at WC, so the
  second pass did not run.

Sign-off (signoff_tile_eco_4)
-----------------------------

`signoff run signoff/lpm_tile_eco.toml --record -j 5`: SIGNOFF PASS, 29
checks passed. Setup +17.49 ps, hold +0.36 ps, clock slew 55.0 ps at TT,
IR drop 0.62% on VDD and 0.63% on VSS, 50.05 mW, DRC and LVS clean, and
the frozen table's ports, pins, outline and logic unchanged.

The ECO's own checks and their bad inputs (late_eco_checks_2,
`make late-eco-checks late-eco-cases`): 0 banned of 98,397 instances;
27,203 of 27,207 standard cells in their frozen place (99.99%), the 8
macros and 588 ports unmoved; 232 of 27,259 standard cells SLVT (0.85%).
Each check failed on its bad input: three banned instances, a moved macro,
port and 12.5% of the cells, and a 30% SLVT share.

The row lpm_tile_eco:clocks:slew/* left signoff/pending. Hold at FF is met
by 0.36 ps only.
