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
``reg_clk`` domain. A ``CMD`` write crosses to ``clk`` as a level through a
two-stage synchronizer, and the core answers with a level acknowledge and
a busy level, both synchronized back. The staging registers, the command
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

================  =============  ===============  =================================================
level             planned cells  our own count    main content
================  =============  ===============  =================================================
``lpm_tile``      22,000         about 12,000     4 queues, 8 compares, 8 parity trees, lane and
                                 at depth 4       response registers
``lpm_top``       18,000         about 25,000     32 contexts, 4 hash units, ingress and result
                                 at 48 contexts   queues, arbiter, register block
================  =============  ===============  =================================================

A context holds about 140 bits. At 48 contexts the top had about 8,700
flip-flops before any logic, and the 32 that the cycle model chose take
about 2,200 fewer. The first synthesis decides both counts.
``QUEUE_DEPTH`` moves the tile's area most and is set within 2 to 8 to
come nearest the 22,000 planned cells, since every depth in that range is
acceptable and a deeper queue absorbs more bank conflicts. At our own
count this is 8, the RTL's default. If the counts are still off, the
planned size is corrected. We add no logic to reach a size.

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
                          reused after it, ``DRAIN`` with nothing in flight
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
