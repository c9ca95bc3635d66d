Nausori-LPM specification
=========================

Nausori-LPM is the route lookup engine of the switch. It finds the longest
matching prefix of a key made of a 12-bit VRF and the upper 64 bits of an
IPv4 or IPv6 address, and returns the matched length and a 32-bit next-hop
entry. The switch carries sixteen engines, and each one holds a slice of a
table of roughly 70,000 routes, about 4,400 routes and the markers that
lead to them.

The engine runs at 1.0 GHz on ASAP7. It sustains one lookup every two
cycles on a random stream over a table loaded to 85%, and answers a key
within 55 cycles when nothing contends. Keys arrive tagged on one
valid/ready port and results leave tagged on another, in any order.
Software loads the tables through a request/acknowledge register port on
its own 250 MHz clock. Everything seen at the ports and registers is
defined in the *Nausori-LPM interface*, and this document explains how the
design meets it.

The block has two levels. ``lpm_tile`` holds four table banks and is
hardened once and placed four times. ``lpm_top`` holds the four tiles and
everything else.

Lookup algorithm
----------------

We search the prefix lengths by binary search, with one hash table for
each length, as described in *Scalable High Speed IP Routing Lookups*,
section 3.2. A probe at length ``L`` looks for the key's first ``L`` bits in
the table of length ``L``. A hit sends the search to longer lengths and a
miss to shorter ones. Two kinds of entry make this correct. A marker is
placed at every shorter length that the search probes on its way to a
route, and it draws the search towards the route. Every entry also carries
its precomputed best match, the longest route that its own bits match
(section 3.5 of the same paper). The last best match seen is therefore the
answer, and a miss after a marker never has to backtrack. The exact search
rule and the rule for building the tables are in the *Nausori-LPM
interface*, section "Search".

Take four routes along one address of a VRF, at /8, /16, /24 and /40. The
/40 route needs a marker at /32 that carries the /24 route as its best
match, and the /16 route serves as the marker that the /24 route needs.
A key that matches all four routes goes through these probes:

=====  ======  ===============================  ===========  ==========
probe  length  entry found                      next bounds  best match
=====  ======  ===============================  ===========  ==========
1      32      marker, best match /24           33 to 64     /24
2      48      none                             33 to 47     /24
3      40      route /40                        41 to 47     /40
4      44      none                             41 to 43     /40
5      42      none                             41 to 41     /40
6      41      none                             search ends  /40
=====  ======  ===============================  ===========  ==========

A key that shares the first 32 bits of the /40 route but differs from it
further on still hits the marker at /32. It then misses at 48, 40, 36, 34
and 33, and ends with the /24 route that the marker carries. The search over 64
lengths makes six probes on 63 of its 65 paths and seven on the other two.

A key word is the VRF and the prefix in marker-bit form, 77 bits in all
(*Nausori-LPM interface*, section "Key word"). The prefix is followed by a
one and then zeros, so that one compare covers the VRF, the prefix bits and
the length together, and an all-zero word can never match. This is a
common way to hold prefixes of different lengths in one fixed-width word
(*Fast Binary and Multiway Prefix Searches*, section 4).

Tables
------

Entries of all 64 lengths share 16 banks, four in each tile. A bank holds
256 buckets of two 128-bit entries. The engine holds 8,192 entries, and a
table loaded to 85% fills 6,963 of them. The entry format, the two H3
hashes and the bucket numbering are in the *Nausori-LPM interface*,
sections "Hash functions" and "Entries and buckets".

Each key word has two candidate buckets, one from each hash, and the
candidates always lie in different tiles. A probe therefore reads two
buckets (four entries) and never reads two banks of one tile. Software
places entries by cuckoo insertion over the two candidates and two ways,
moving an older entry to its other candidate when both are full. We use
even parity over the whole entry, so that the all-zero word left by a
clear is a valid empty entry.

Units
-----

The top holds, in data-flow order:

#. An ingress queue of 16 keys with a bypass, and context allocation.
#. The context store of eight lookup contexts in each of four lane
   groups, 32 in all (see "Throughput"). A context holds the key, tag, search bounds, best match and the tally of
   its current probe (responses back, hit, and the best match of a hit).
   Any of the 16 response registers can write any context, because the two
   buckets of a probe often come back on different cycles.
#. One step unit per group behind a ready picker. A context whose probe has
   both responses, or a new key, raises a ready flag, and the picker takes
   one a cycle. The step unit applies the search rule and decides when the
   lookup is done. When nothing waits, the response registers bypass the
   picker, so the loop stays at seven cycles.
#. One mask and hash unit per group, which forms the key word at the new
   length and computes both hashes.
#. The arbiter, which grants up to four probes a cycle (one per group).
#. Four probe lanes. A lane sends the key word and context (83 bits) to all
   four tiles and a valid bit, bank and row (11 bits) to each tile that
   holds a candidate. Each tile receives 94 bits of each lane.
#. Sixteen response registers, one per bank.
#. The next-hop table of 4,096 32-bit entries in four macros, four entries
   to a row, with a four-way arbiter per macro. A finished lookup that loses
   the arbiter waits in its context. The macros have no write mask, so
   software always writes a whole row.
#. A result queue of 16 results to the ``res_`` port. A lookup reads the
   next-hop table only when the queue has a slot for it.
#. The register block, with its staging and read registers, command and
   status, the clear sweep, the parity error counters and the
   synchronizers.

A tile holds four banks. Each bank has a request queue of ``QUEUE_DEPTH``
entries that takes up to four requests a cycle and issues one, two macros
read at the same row (the bucket's two ways), a 77-bit compare and a
parity check on each way, and the way select. A request that finds the
queue empty goes straight to the macros. A table command uses a bank only
when its queue is empty, and the top holds probes off that bank
meanwhile.

Bank occupancy
~~~~~~~~~~~~~~

The top keeps an exact count of every bank queue instead of waiting for
credits. This works because a bank issues one request in every cycle in
which its queue or its input holds one, so the top knows every pop in
advance. Each cycle the arbiter takes the four groups in a rotating order.
A group is granted only if both of its banks still have room after the
grants already given in that cycle, counted for the cycle in which the
probe reaches the queue. Room is counted with the depth and the bypass,
less the pops the top already knows of. Counting only probes issued less
probes popped would be safe too, but it blocks a lane too often at depth 2
to hold the throughput.

Probe loop
----------

The loop is fixed at seven cycles, with both sides of every partition port
registered and the bank read inside it.

=====  ===========  =============================================  ===============================
cycle  level        work                                           ends in
=====  ===========  =============================================  ===============================
1      top          arbiter and bank occupancy                     lane register
2      top to tile  wire only, fan-out to four tiles               tile input register
3      tile         queue write or bypass, bank select             macro address and enable pins
4      tile         bank read, tag compare, parity, way select     tile response register
5      tile to top  wire only                                      top response register
6      top          merge of both candidates, search step          step register
7      top          mask and two hash XOR trees                    group ready queue
=====  ===========  =============================================  ===============================

Cycle 4 is the hardest. The macro's read takes 218 ps at the slow corner,
and 240 ps with the 10% derate that its typical-only timing view needs.
The 77-bit compare, the 128-bit parity tree and the way select follow it,
and our first estimate of the whole cycle with LVT cells is about 840 ps,
inside the 970 ps left after the setup uncertainty. Cycles 2 and 5 carry
no logic and leave the whole period to the wires that reach the east tile,
the farthest one.

Latency
~~~~~~~

Without contention, the key register, allocation and first hash take 3
cycles. The longest search makes seven probes. The first six take a full
loop of 7 cycles each and the last one 6 cycles to its step, which is 48
cycles. The next-hop address, macro read and result register take 3 more.
That is 54 cycles from a key's transfer to its result, against the 55
allowed.

Throughput
~~~~~~~~~~

One lookup every two cycles at six probes each needs three probes a cycle.
With two bank reads a probe, the 16 banks serve six reads a cycle and are
38% busy. Each lane group issues 0.75 probes a cycle. A lookup holds its
context for about 52 cycles, and at that rate about 26 contexts are busy
on average.

The step units set the highest rate. Each group steps once a cycle, and a
lookup takes one step per probe and one for its new key, about 7.03 steps
on average. Four groups therefore finish at most 4 / 7.03 lookups a cycle,
which is 1.757 cycles per lookup, inside the 2.0 allowed.

The cycle model (``make model``) runs this loop cycle by cycle with a real
table and keys. It sets the context count to the smallest that holds 1.90
cycles per lookup, 5% inside the bar, at every depth from 2 to 8. That is
eight contexts per group, which give 1.784 cycles per lookup at depth 2 and
1.778 from depth 5 up, close to the step-unit limit. Seven per group give
1.91, and more than eight buy almost nothing. The lanes keep their 6-bit
context field. In the same runs no bank queue overflowed, and a
seven-probe lookup took 54 cycles at every depth. The method and the full
tables are in *Reference models*.

Register port and table commands
--------------------------------

The register port's handshake, register map and commands are in the
*Nausori-LPM interface*, sections "Register port" and "Table commands and
lookups". Accesses to the staging registers and ``STATUS`` complete in the
``reg_clk`` domain. A read of ``READ0`` to ``READ3`` waits while the core
is busy, because the core writes them. A ``CMD`` write crosses to ``clk``
as a level through a two-stage synchronizer, and the core answers with a
level acknowledge and a busy level, both synchronized back. The staging registers, the command
fields and the read registers have no reset, because they cross between
the domains and a reset on one side alone could tear them.

An entry command on a bank raises a hold on that bank, waits until no
probe is queued or on its way there, and then drives the tile's ``cfg_``
port one 32-bit word at a time. A ``CLEAR`` holds every bank and the
next-hop table, and all 36 macros are written with zeros in 256 cycles.
Software reads the parity error counters through ``COUNTER_READ``, which
takes a snapshot in the core. The counters run at 1 GHz, and a direct read
from ``reg_clk`` could return a torn value.

Clocks and resets
-----------------

``clk`` enters on the south edge. Each tile builds its own clock tree. The
top's tree drives the four tile clock pins early by the tile's insertion
delay, so that the registers on both sides of the lanes see one edge. The
top's clock latency is then large, about 430 ps. The port budgets count
from the mean clock arrival at the port registers, so this latency does
not take from the 500 ps output delay of the results. The port registers
of each interface share one balanced branch of the tree to keep their skew
within the sign-off bar. A flat timing run across both levels checks the
tile and top registers together.

``reg_clk`` enters on the west edge with the register port and clocks only
the register-port side of the register block. It is asynchronous to
``clk``, and every crossing goes through a synchronizer wrapper.

Each reset goes through a two-stage synchronizer in its own domain, for
assertion as well as release, so that nothing in the design changes between
clock edges. A register in each domain follows the synchronizer and opens
that domain's handshake outputs: ``key_ready`` and ``res_valid`` are ANDed
with the core's, and ``reg_ack`` with the register port's. The logic behind
them takes its reset from one more register, so the outputs fall at a clock
edge one cycle before that logic enters reset, and a transfer on that edge
is taken by logic that still runs. Every register with a reset resets
synchronously, because the kit's scan flops have no asynchronous reset. The
core reset reaches each tile through one pipeline register, so a tile sees
a plain synchronous reset.

An earlier plan asserted the synchronizers asynchronously and ANDed their
outputs into the handshake outputs, so that these fell as soon as a reset
pin fell. A neighbour that is not being reset then saw them fall at any
point of its cycle, inside its setup window for about half of all assertion
times, and no timing check covers that path. What a reset of one domain
alone does is given in the *Nausori-LPM interface*, section "Resets". After
a register-port reset the register side starts nothing until the core's
busy level has fallen and its acknowledge is low. The busy synchronizer has
no reset, so it goes on showing the core busy through the reset. This keeps
the acknowledge of a command issued before the reset from being taken for a
new one.

Clock gates sit on the context store, the bank queues and the staging
registers, each behind the clock-gate wrapper. The wrapper ORs its
domain's reset into the enable, so that a gated register still takes its
synchronous reset. Without this, a context that powers up busy would never
be freed. The staging registers have no reset, so their gates take a
constant 0 for reset and open only on a write: a register-port reset during
a command leaves the staged entry as software wrote it.

Modes
~~~~~

===========  ===============================  ========================================
mode         clocks                           conditions
===========  ===============================  ========================================
``func``     ``clk`` 1.0 GHz, ``reg_clk``     ``scan_en`` low
             250 MHz
``shift``    both at 100 MHz                  ``scan_en`` high
===========  ===============================  ========================================

In shift the tester drives both clocks from one 100 MHz timing generator
with their rising edges together, and a capture cycle pulses one domain at
a time. The shift constraints time the paths between the domains for setup
at the shift period and leave their hold out (*Nausori-LPM integration
notes*, section "Test").

Scan
----

The design is full scan in both clock domains, with separate chains for
``clk`` and ``reg_clk`` and no lockup latch between domains. Each tile has
four chains of its own, with scan ports in its RTL, and the top adds seven
``clk`` chains and one ``reg_clk`` chain, 24 chains in all. Their numbering
is in the *Nausori-LPM interface*, section "Top ports". The flow swaps
flip-flops for scan flip-flops and stitches the chains by location after
placement. The reset synchronizers stay outside the chains. The clock
gates take ``scan_en`` as their test enable and stay open during shift.

Cells and thresholds
--------------------

Flip-flops, the clock trees and most logic use LVT cells. SLVT cells are
allowed only on critical paths and at most on 25% of the cells. We use no
SLVT flip-flops, because the kit's late release bans them (see "Late kit
release" below).

Power
-----

Tiles route signals on M1 to M6 and bring their supply pins out on M6. The
top routes signals on M1 to M7 and uses M8 and M9 as its supply mesh.
Supply straps run over every macro on M5 and reach its M4 supply pins.

The static IR drop limit of 3% per rail is divided between the levels,
because their drops add. A tile may drop 1.0% and the top 2.0%. Each SRAM
macro counts 3 mW, 108 mW for the 36 macros. The top is fed at points on
its M9 straps on a 50 um grid for each rail, as a bump array above the
block would feed it, and not along whole straps.

Top-level grid
~~~~~~~~~~~~~~

Each tile draws 50.1 mW on the workload, about 80 mA at 0.63 V and 72 mA at
the 0.7 V of the typical corner at which the drop is analysed. The top's
own cells and its next-hop SRAMs add 36 mW. The top's 2.0% is 14 mV at
0.7 V, so the path from the M9 straps to a tile's supply pins may have 0.2 ohm
on each rail. The grid below comes to about 0.12 ohm. All resistances here
are those of the drop analysis: 0.38 ohm/sq on M6 and M7, 0.4 ohm/sq on M8
and M9, and 8.2, 8.2 and 6.3 ohm for a single V6, V7 and V8 cut.

The analysis feeds a tile's current into the middle of each of its M6
supply pins, so the current spreads sideways along the pins to the top's
straps. The 24 pins of a rail are 0.288 um wide, 0.055 ohm per um all
together, so 2 um of them already cost 0.11 ohm, half of the budget. With
the M7 straps 21.6 um apart, the pins alone dropped 14 mV. A tile routes
only to M6, so the top covers each tile with M7 straps of 0.544 um, the
widest that the layer allows, of both rails side by side: a strap of each
rail every 1.344 um, 163 over a tile. Each crossing of a strap with a pin
of its own rail has 28 V6 cuts (4 by 7 at 0.078 um, which keeps the cuts
the kit's 45 nm apart). The M8 straps of a rail are 5.2 um apart, so no pin
is more than 2.6 um of M7 from one.

The M9 straps of a rail stand 50 um apart under the bumps, so a tile's
middle can lie up to 21 um from the nearest one (the east tile on VSS), and
M8 carries the tile's current across that distance. M8 carries power only,
so it is a mesh of 1.6 um straps at the 1.0 um spacing that wide M8 needs,
which gives each rail 31% of the layer, 1.3 ohm/sq. Across a tile's 128.5
um height, 21 um of it cost 1.3 x 21 / 128.5 = 0.21 ohm, and 0.12 ohm with
the strap 29 um away on the other side in parallel, 9 mV at 72 mA. This is
the largest part of the drop, and it is set by the bump pitch. The vias are
small beside it: 196 V8 cuts (14 by 14 at 0.114 um) at each crossing of M8
and M9 straps of a rail, and 147 V7 cuts at each crossing of M7 and M8
straps.

Outside the tiles M7 keeps a pair of straps every 21.6 um, since it is the
top's highest signal layer. The M5 straps are a pair every 5.4 um, as in
the tile. At 10.8 um, a row that ends at a macro's halo was up to 9 um of
M1 and M2 rail from the next strap, and that rail dropped 4.7 mV at the
cells there. Each next-hop SRAM has M5 straps every 2.7 um across it, which
reach its M4 supply bars.

With this grid the analysis of the routed top gives 1.02% on VDD and 1.20%
on VSS, both at tiles, and 0.98% at the top's own cells, and sign-off's
drop check on that trial read the same. Sign-off feeds each rail along its
whole M9 straps. Fed at points on the straps on a 50 um grid instead, the
same analysis gives 1.52% and 1.72%, again at tiles. These figures are
estimates from a trial on the routed database, whose routing was not redone
(run top_grid_1 in runs/).

Floorplan
---------

The outline is 2.5 to 1 with its long side east-west. It is a 3 by 2 grid
of equal cells with the northeast cell removed, and that cell is the notch
kept for the chip's next-hop resolver (a third of the width by half the
height). Keys and results use the south edge, facing the parsers, and the
register port uses the west edge.

::

    +-----------+-----------+
    |  tile NW  |  tile N   |   notch (outside the block)
    +-----------+-----------+-----------+
    |  tile SW  |    top    |  tile E   |
    +-----------+-----------+-----------+
                  south edge: key_, res_, clk, scan_

The tiles sit in the southwest, northwest and north-middle cells and at the
far end of the east arm. The top's own logic takes the south-middle cell.
That cell touches the south edge and three of the tiles and meets the
northwest tile at a corner.

Tile
~~~~

A tile's four banks stand side by side along its long edge. Each bank is a
pair of macros, mirrored so that their pins face a logic channel of about
18 um between them, and the macros stand against the north edge. The
tile's lane, response and configuration logic runs in a strip along the
south edge.

We size the tile from its cells and macros at a starting utilization of
54%. The figures below are first figures from the planned cell count. At
RTL freeze they are replaced by the synthesized area of the tile at the
frozen ``QUEUE_DEPTH`` (the tile synthesis run recorded in runs/), and the
outline then joins the sign-off limits.

=====================================  ==============================================
item                                   first figure
=====================================  ==============================================
macros                                 8 x 16.72 x 84.0 um = 11,236 um2
standard cells                         22,000 x 0.15 um2 = 3,300 um2
core at 54%                            (11,236 + 3,300) / 0.54 = 26,920 um2
width                                  4 banks of 2 x 16.72 + 18 um, with edges, 215 um
height                                 26,920 / 215, rounded to 125 um
tile                                   215 x 125 um = 26,875 um2 (54.1%)
=====================================  ==============================================

The 125 um height leaves a strip of about 40 um below the 84 um macros for
the lane, response and configuration logic.

Die
~~~

The east arm sets the height. Each row holds a tile and the 10 um strip
that the east tile needs below the notch, so the height is
2 x (125 + 10) = 270 um and the width at 2.5 to 1 is 675 um. A grid cell,
and so the notch, is 225 x 135 um.

=====================================  ==============================================
item                                   first figure
=====================================  ==============================================
die (bounding box)                     675 x 270 um = 182,250 um2
notch                                  225 x 135 um = 30,375 um2
block area                             151,875 um2
channels between tiles                 12 um, routing only
strip between east tile and notch      10 um
top cell                               225 x 135 um = 30,375 um2
=====================================  ==============================================

The west column holds two tiles and the channel between them in 262 um.
Of the 8 um left, about 7 um form a south margin, which carries the
register port from the west edge to the top cell, and 1 um a north margin.
The north tile starts 12 um east of the northwest tile. With a 4 um west
margin it ends at 446 um, inside its cell. If the tile comes out wider at
RTL freeze, the die grows until the north tile fits beside the northwest
tile. The die follows the tile's size at RTL freeze in the same way as the
tile follows its cells.

The top's own content is about 2,700 um2 of cells (18,000 planned, at
0.15 um2) and 5,618 um2 for the four next-hop macros, about 27% of its
cell. This leaves room for the lane buffers and for cells to grow in place
during the ECO.

The search's longest paths run between the arbiter, the lane registers and
the response registers. These 786 flip-flops are held in a block in the
middle of the top cell during global placement, at x 295 to 340 um and y
100 to 140 um, just below the north tile, and their logic gathers round
them. The lanes of the west tiles take the block's west side and those of
the north and east tiles its east side. Left free, the registers followed
their nets out to the tiles and the worst paths crossed the top cell up to
three times (runs/top_place_seed.rst).

Tile placement and pins
~~~~~~~~~~~~~~~~~~~~~~~

A tile has 586 signal pins by the *Nausori-LPM interface*, section "Tile
ports". They are 332 broadcast lane bits, 44 lane bits of its own, 116
response bits, 83 configuration bits and the clock, reset and scan pins.
They sit near the southeast corner of a tile placed R0. The broadcast bits
and a few others are on the long (south) edge and the rest on the short
(east) edge.

========  ==========  ===========  =============================================
instance  site        orientation  pin corner faces
========  ==========  ===========  =============================================
tile 0    northwest   R0           the other tiles across both channels
tile 1    southwest   MX           tile 0 across the west channel
tile 2    north       MY           tile 0 across the north channel
tile 3    east arm    R180         the top cell (short edge) and the notch strip
========  ==========  ===========  =============================================

Tile ``t`` of the hashes is the instance ``u_tile_t``. The mirrored tiles
meet the northwest tile with their pins at the same offsets, so a broadcast
net crosses the channel straight from pin to pin and takes one track along
the channel for both tiles. The southwest tile's short edge and the north
tile's long edge face the top cell directly. The east tile's short edge
faces the top cell, and its long-edge pins are reached along the strip
below the notch.

The channels open at their crossing onto the top cell's northwest corner.
In ASAP7 a 12 um channel holds 770 tracks on the three layers of its
direction (333 on M2 or M3, 250 on M4 or M5, 187 on M6 or M7).

============  ===================  ===============  ======  =====
channel       layers               nets             tracks  load
============  ===================  ===============  ======  =====
west          M2, M4, M6           332 + about 120  770     59%
north         M3, M5, M7           about 380        770     49%
============  ===================  ===============  ======  =====

These loads are first figures from the planned pin list. The script
scripts/channel_tracks.py recounts them from the real pin list before pin
placement and fails above 60%.

In the top cell, the four next-hop macros sit along the south edge next to
the result queue. The contexts, step units, hash units and arbiter sit in
the northern half, between the three tiles that meet at the northwest
corner and the east tile.

Size
----

================  ==============  =============  ==============================
level             first estimate  planned cells  synthesized at RTL freeze
================  ==============  =============  ==============================
``lpm_tile``      22,000          22,000         22,390 (tile_synth_q8)
``lpm_top``       18,000          50,000         50,190 (top_synth_3)
whole design      106,000         138,000        139,750
================  ==============  =============  ==============================

We first estimated 22,000 cells per tile and 18,000 in the top. The tile
meets its estimate with ``QUEUE_DEPTH`` at 8. The depth was set within 2
to 8 to come nearest the estimate, since every depth in that range is
acceptable and a deeper queue absorbs more bank conflicts
(runs/tile_synthesis_depth.rst). The top's first synthesis at RTL freeze
gave 50,190 cells, 2.8 times its estimate. Every unit below serves a
function that this specification requires, and none was cut, so the
planned size of the top is corrected to 50,000 cells. That is about
7,000 um2 of standard cells (7,043 um2 in top_synth_3), which with the
5,618 um2 of the next-hop macros fills 39% of the top cell in the
*Nausori-LPM outline*. The counts include the macros and, in the top, the
four tile instances, one cell each, as the flow counts them. We add no
logic to reach a size.

The ``cells`` value in each level's locked sign-off limits
(signoff/lpm_tile.limits.toml and signoff/lpm_top.limits.toml, 44,000
and 36,000) is not the planned size. Sign-off's size check reads it as a
ceiling on the synthesized netlist and passes up to 1.5 times that value,
66,000 cells for the tile and 54,000 for the top. The planned sizes are
the ones given here.

Cells by unit
~~~~~~~~~~~~~

The flow synthesizes the top flat, so its report gives no count by unit.
Run top_synth_units_1 repeats that synthesis on the canonicalized RTL of
top_synth_3, with the same Liberty files, dont-use list, ABC script and
clock period, but keeps each module as its own level and counts its cells
after mapping. The table is the output of scripts/synth_units.py on that
run's report. A small wrapper (clock gate, synchronizer, picker,
round-robin arbiter or next-length table) is counted with the module that
holds it.

::

    mkdir -p build/sizes/top_hier/results/asap7/lpm_top/base
    cp build/lpm_top/results/asap7/lpm_top/base/1_1_yosys_canonicalize.rtlil \
        build/sizes/top_hier/results/asap7/lpm_top/base/
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lpm_top/config.mk \
        WORK_HOME=build/sizes/top_hier NUM_CORES=1 \
        "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *DFF*_SL *DHL*_SL *DLL*_SL *_ASAP7_75t_SL" \
        SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE= do-yosys
    python3 scripts/synth_units.py build/sizes/top_hier/reports/asap7/lpm_top/base/synth_stat.txt

=====================  =========  ======  ==========  =====
module                 instances  cells   flip-flops  share
=====================  =========  ======  ==========  =====
``lpm_context``        32         21,887  3,968       39.7%
``lpm_context_group``  4          5,509   236         10.0%
``lpm_ingress``        1          4,655   1,443       8.4%
``lpm_result_queue``   1          4,608   861         8.3%
``lpm_nexthop``        1          3,724   238         6.7%
``lpm_probe_queue``    4          3,144   1,548       5.7%
``lpm_regs_core``      1          2,662   483         4.8%
``lpm_arbiter``        1          2,091   162         3.8%
``lpm_hash``           8          1,908   0           3.5%
``lpm_lane``           4          1,448   508         2.6%
``lpm_regs_host``      1          1,072   235         1.9%
``lpm_mask``           4          1,032   0           1.9%
``lpm_search``         1          1,000   466         1.8%
``lpm_drain``          1          418     56          0.8%
``lpm_top``            1          34      9           0.1%
``lpm_ram_256x128``    4          4       0           0.0%
total                             55,196  10,213      100%
=====================  =========  ======  ==========  =====

The total is 55,196 cells, 10% more than the flow's 50,190, which the same
command without the two hierarchy settings reproduces exactly. The
flip-flops agree (10,213 against 10,209), and the difference lies in the
logic, which is mapped one module at a time with nothing optimized across
module ports. Most of it is inverters, 4,274 more than in the flat
netlist. Synthesis maps every register to DFFHQNx1, which has only an
inverted output, so a register that drives an output port of its module
needs an inverter there. The flat mapping folds that inversion into the
logic that reads the register. In this run 4,712 inverters sit between a
flip-flop and an output port, 3,360 of them in the contexts, so the
contexts' share is somewhat overstated and the other shares are close to
those of the flat netlist.

Where the top's cells go
~~~~~~~~~~~~~~~~~~~~~~~~

The contexts and the queues take over 60% of the top.

The 32 contexts take 40%, about 680 cells each. A context holds 124
flip-flops: the 84-bit key with its tag, the index and length of its best
match, the two lengths that can follow its current probe, and its state
and tally. The rest is its response logic. The two buckets of a probe
come back on any two of the 16 response registers, in one cycle or two,
so every context can take its best match (19 bits) from any of the 16 and
keeps its own count of responses and hits. Each lane group adds about
1,380 cells around its eight contexts, mainly the compare of all 16
response context fields with its own contexts, the 84-bit select of the
key that is stepped next, the done select and the two pickers.

The queues take 22%. The ingress queue holds 16 keys of 84 bits and reads
any of them through an 84-bit 16-to-1 select. The four probe queues hold
three probes of 121 bits each. The result queue holds four results of 48
bits for each lane group. Its registers are written by pointer without
clock gates, and the kit's flip-flops have no enable, so each one has a
2-to-1 select on its input.

The next-hop unit, at 3,724 cells, is the interface of the four next-hop
macros. It has an arbiter and an address select per macro, the 128-bit
write data that the clear sweep forces to zero, a 32-bit select of the
four macros' read words for each lane group, and the 128-bit read-back to
the register block. The eight hash units and four mask units take 2,940
cells, twelve XOR trees over the 77-bit key word per hash and the length
masks. The arbiter (2,091 cells) keeps all 16 bank queues as 8-bit
thermometer codes, each updated for up to four arrivals a cycle. The
register block takes 3,734 cells for its 128-bit staging and read
registers, the command engine and the parity error counters.

The first estimate, and our own count of about 25,000 cells at 48
contexts, were made before the RTL. The synthesized top has 10,209
flip-flops, of which 3,968 are in the contexts, 3,852 in the queues and
974 in the lane and response registers, and close to four cells of logic
per flip-flop. Most of that logic is the wide selects that let any
response reach any context and any queue entry reach its reader, which
the throughput in "Throughput" depends on.

Tile
~~~~

Run tile_synth_units_1 does the same for the tile, on the canonicalized
RTL of the tile's current build (commit accfb23, ``QUEUE_DEPTH`` 8), whose
flat synthesis gives 22,532 cells. The command is the one above with the
tile's configuration (flow/lpm_tile/config.mk) and work folder.

===================  =========  ======  ==========  =====
module               instances  cells   flip-flops  share
===================  =========  ======  ==========  =====
``lpm_bank_queue``   4          16,404  2,932       73.1%
``lpm_entry_check``  8          2,168   0           9.7%
``lpm_bank``         4          1,832   452         8.2%
``lpm_tile``         1          1,047   426         4.7%
``lpm_tile_config``  1          977     180         4.4%
``lpm_ram_256x128``  8          8       0           0.0%
total                           22,436  3,990       100%
===================  =========  ======  ==========  =====

The total is 22,436 cells, 0.4% fewer than the flat synthesis of the same
RTL, with the same 3,990 flip-flops. The four bank queues take 73%, about
4,100 cells each. A queue holds eight requests of 91 bits and takes up to
four a cycle, and it shifts toward its head as it is read, so every slot
selects among the slot above it and the four lanes. The entry checks
(a 77-bit compare and a 128-bit parity tree on each way) take 10%.

Targets
-------

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
and hold also at the fast corner.

==========================================  ===================================
target                                      value
==========================================  ===================================
core clock ``clk``                          1.0 GHz
register-port clock ``reg_clk``             250 MHz, asynchronous
scan shift                                  100 MHz
setup and hold uncertainty                  30 ps and 8 ps
key input delay                             400 ps
result output delay                         500 ps
register-port input and output delay        1.8 ns
throughput                                  one lookup every 2 cycles
latency without contention                  at most 55 cycles
SLVT cells                                  at most 25%
tile starting utilization                   54%
channels between tiles                      at most 12 um
signal routing                              M1 to M6 (tile), M1 to M7 (top)
static IR drop per rail                     3% (1.0% tile, 2.0% top)
==========================================  ===================================

Verification
------------

The reference models and the self-checking testbench are written from this
specification and the *Nausori-LPM interface*. The testbench drives only
the top's ports and takes its expected results from a brute-force
longest-prefix match over the route list, never from its own table
builder.

========================  ================================================================
run                       what it checks
========================  ================================================================
``+test=workload``        85% table, random keys, every result, cycles per lookup
``+test=latency``         one key at a time over /1 to /64, the largest latency
``+test=reset_core``      ``rst_n`` alone in mid-traffic, sweep, first cycle after reset
``+test=reset_reg``       ``reg_rst_n`` alone during ``ENTRY_WRITE`` with the inputs changing,
                          and during ``CLEAR``, with a write held from the first cycle after
``+test=backpressure``    ``res_ready`` held low and toggled, each result once and stable
``+test=bank_conflict``   four lookups on one bank in the same cycles
``+test=nexthop``         whole-row writes and read-back, lookups that use them
``+test=parity``          entries with bad parity miss, counters read and cleared
``+test=edges``           /1 and /64, VRF 0 and 4095, all-zero and all-ones addresses
``+test=registers``       staging read-back, ``STATUS``, unknown addresses, ``CLEAR``
``+test=reset_phase``     each reset alone at phases 0.1 ns apart across its own clock
                          cycle, in traffic on both ports: handshake outputs change only
                          at their clock's edges, and every result is right and given once
``+test=drain``           ``DRAIN`` waits while results are held back, next-hop index
                          reused after it, ``DRAIN`` with nothing in flight, and
                          ``DRAIN`` acknowledged while lookups that started after it
                          are still in flight
========================  ================================================================

The workload run prints the cycles per lookup and the latency run the
largest latency, and sign-off holds them to 2.0 and 55. The workload run
also gives the activity for the power analysis.

Late kit release
----------------

The kit's late release bans the half-drive XOR, XNOR and majority cells in
every threshold and all SLVT flip-flops, and adds 12% to the wire
capacitance of M2 to M5. It lands by ECO on the signed-off database. The
ECO must remove every banned instance and recover the timing that the
capacitance costs, while it keeps at least 90% of the standard cells in
place and moves no macro, pin or outline. The frozen design prepares for
this. It keeps local density low enough for cells to grow in place, uses no
SLVT flip-flops, and its flow writes every database that the ECO starts
from.

Kit views of the release
~~~~~~~~~~~~~~~~~~~~~~~~

The release is applied by script to a copy of the installed kit
(``make late-kit``, which writes build/late_kit/asap7 with
eco/late_kit.tcl), so the installed kit stays as it is. The copy is the
whole ASAP7 platform with three kinds of file changed.

The banned cells, as read from the kit's Liberty and LEF files, are these:

=========================  =============================  ==================================  ======
group                      cells                          Liberty                             marked
=========================  =============================  ==================================  ======
half drive                 XOR2xp5, XNOR2xp5, MAJIxp5     SIMPLE of R, L, SL and SRAM at SS,  12
                                                          TT and FF
SLVT flip-flops            DFFASRHQNx1, DFFHQNx1 to x3,   SEQ of SL at SS, TT and FF          17
                           DFFHQx4, DFFLQNx1 to x3,
                           DFFLQx4, SDFHx1 to x4,
                           SDFLx1 to x4
SLVT multi-bit flip-flops  DFFHQNV2X, DFFHQNH2V2X and     multi-bit SL at SS, TT and FF,      9
                           DFFHQNV4X, x1 to x3 each       read only with ``CLUSTER_FLOPS``
=========================  =============================  ==================================  ======

Each of the 38 cells has a LEF view, and each gets ``dont_use : true`` in
every Liberty file that holds it, 24 files in all. The kit has a fourth flavour, SRAM,
besides R, L and SL. Neither the flow nor sign-off reads it, but the copy
marks its three cells too, since the release bans them in every threshold.
A flip-flop is a cell whose Liberty holds an ``ff`` or ``ff_bank`` group.
The SL latches (DHLx1 to x3 and DLLx1 to x3) and clock gates are not
flip-flops and stay in use. Our dont-use lists keep the latches out anyway.

Wire capacitance is held in two files, and both are changed:

* ``rcx_patterns.rules``, the OpenRCX rules, which the flow's
  ``extract_parasitics`` and sign-off's extraction both read. Sign-off uses
  this one set at every corner. The coupling and fringe capacitance of
  every table of an M2 to M5 wire (metals 2 to 5 in the routing order of
  the technology LEF) go up by 12%, 1,240 rows in all. The resistance
  tables are unchanged.
* ``setRC.tcl``, the layer RC of the flow's estimates. The capacitance of
  M2 to M5 in ``set_layer_rc`` goes up by 12%, and so does that of both
  ``set_wire_rc`` lines. These stand for the wiring of a placed design
  before routing, most of which lies on M2 to M5.

The technology LEF holds no capacitance. Sign-off's corner entries take
their own rules and Liberty (``rcx`` and ``lib``), and the ECO's sign-off
configuration is to point them at the copy. That has not been tried yet.
The script stops without writing anything when a banned cell, one of the
listed flip-flops, a LEF view or one of the four layers is missing.
``make late-kit-case`` runs it on a small made-up kit in
tests/cases/late_kit_bad and passes only when it stops on the three faults
placed there.

Banned instances
~~~~~~~~~~~~~~~~

``make late-kit-count`` counts the instances of the 38 cells in copies of
the routed databases, each level's own instances only (late_kit_count_1):

=======================  =======================================  ==========
level                    database                                 banned
=======================  =======================================  ==========
``lpm_tile``             routed and repaired tile                 0
                         (tile_final_eco_3)
four tiles in the top    the same tile, four times                0
``lpm_top``, own cells   routed top (top_final_2)                 69
=======================  =======================================  ==========

The top's 69 are SLVT scan flip-flops (33 SDFHx1, 32 SDFHx2 and 4 SDFHx3),
against what "Cells and thresholds" says. They first appear in the top's
placement stage, in the setup repair that ``flow/lpm_top/place_report.tcl``
runs after detailed placement, although the top's dont-use list names
``SDF*``. The ECO swaps them for their LVT twins, which have the same
footprint. On the late kit's extraction that swap alone takes the top's
worst setup slack at SS from -116.0 ps to -135.4 ps, and 35 more endpoints
miss (late_margin_top_swap_1). Hold changes by at most 2.1 ps.

Timing margin
~~~~~~~~~~~~~

``make late-kit-margin-tile`` and ``late-kit-margin-top`` extract a copy of
each routed database twice, with the installed rules and with the copy's,
and time both at SS and FF with the installed Liberty and the functional
constraints as sign-off reads them (late_margin_tile_1, late_margin_top_1).
The rules are the only difference. At the top, the tile's timing views keep
the installed capacitance, so paths inside the tiles are not raised there.

=============  =============  ============  ============  ===============  ===============
level          check          installed     late kit      largest loss     99th percentile
                                                          at an endpoint   of the losses
=============  =============  ============  ============  ===============  ===============
``lpm_tile``   setup, SS      -3.4 ps       -34.5 ps      46.5 ps          34.7 ps
``lpm_tile``   hold, SS       12.4 ps       13.9 ps       9.1 ps           7.1 ps
``lpm_tile``   hold, FF       -50.7 ps      -57.5 ps      8.0 ps           6.9 ps
``lpm_top``    setup, SS      -85.9 ps      -116.0 ps     63.6 ps          36.9 ps
``lpm_top``    setup, SS,     -85.9 ps      -135.4 ps     69.6 ps          49.7 ps
               LVT flops
``lpm_top``    hold, SS       3.8 ps        13.4 ps       7.1 ps           1.8 ps
``lpm_top``    hold, FF       -10.4 ps      -11.8 ps      7.5 ps           2.9 ps
=============  =============  ============  ============  ===============  ===============

The worst slack of each check is given, and the losses are taken endpoint
by endpoint. The row "LVT flops" is the late kit's extraction with the
top's 69 SLVT flip-flops swapped to LVT, against the installed rules with
them as built. In the tile, setup misses on 16 endpoints instead of 4, and
at the top on 814 instead of 535 (849 with the swap). Slew misses at SS
grow from none to 12 pins in the tile and from 733 to 1,121 at the top.

For the release to leave timing met without repair, the frozen design must
keep on every endpoint at least 47 ps of setup slack at SS in the tile and
70 ps at the top, and 10 ps of hold slack at SS and at FF at both levels.
The losses are spread thin, and 99% of the endpoints lose less than 35 ps
in the tile and 50 ps at the top. Neither level keeps this margin yet, so
the ECO also repairs setup.
