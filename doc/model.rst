Reference models
================

Two Python models stand behind the RTL. The functional model
(``model/lpm_model.py``) builds route tables as software loads them and
searches them as the engine does, bit for bit in the key word, the hashes
and the 128-bit entries. The cycle model (``model/lpm_cycle.py``) runs the
functional model's table and keys through the probe loop one clock at a
time, and it sets the number of lookup contexts. Both use the Python 3
standard library alone.

``make model`` runs both models, writes their output to
``build/model/functional.txt`` and ``build/model/cycle.txt``, and fails when
a figure misses its bar. It takes about 70 seconds, with the cycle model
spread over four worker processes. Every figure on this page comes from
``make model`` at the default seed (1), except where another command is
named.

Functional model
----------------

Hashes and key words
~~~~~~~~~~~~~~~~~~~~

The model forms the H3 matrices from the two xorshift seeds and prints the
first rows next to the values the specification gives. They agree.

=========  =====  ======================
row        model  specification
=========  =====  ======================
Q_A[0]     0xDA5  0xDA5
Q_A[1]     0xBAF  0xBAF
Q_B[0]     0x21E  0x21E
Q_B[1]     0xDD6  0xDD6
=========  =====  ======================

The next rows are Q_A[2..7] = C99 5B9 6D9 9B2 E22 018 and
Q_B[2..7] = 718 9EC E56 82D 5C6 34C. As a worked example for the
testbench, the /8 prefix 10.0.0.0 in VRF 0 has the key word
``0x00001500000000000000`` and its candidate buckets are bank 10, row 198
(tile 2) and bank 13, row 56 (tile 3). The lookups use per-byte tables of
both hashes for speed, and the model checks them against the row-by-row
XOR on 1,000 random words before it starts.

Tables
~~~~~~

Routes are drawn at random in four VRFs (0, 1, 2 and 100). Six in ten are
IPv4-like, with lengths from /8 to /32 in the upper 32 address bits and most
at /24. The rest are IPv6-like, from /16 to /64 and mostly /48 and /32.
About a third of the routes are nested under a shorter route already drawn,
so that markers carry real best matches. Each route brings a marker at every
shorter length that the search probes with a hit on its way to it. Routes
are added until routes and markers together fill 85% of the 8,192 entries.
Each route gets a random next-hop index, and the 4,096 next-hop entries are
random words.

Every entry is then given its best match (the longest route of its VRF, no
longer than the entry, that matches its bits) and packed into the 128-bit
format with even parity. The entries are inserted in random order. An entry
takes a free way in the emptier of its two buckets. If both are full, it
evicts a random way of one of them, and the evicted entry moves to its
other bucket, which may evict again, up to 500 kick-outs.

===============================================  ==========================
figure                                           value
===============================================  ==========================
routes                                           3,309 (1,983 IPv4-like)
markers that are not also routes                 3,655
entries stored                                   6,964 of 8,192 (85.01%)
entries per bank                                 419 to 450 of 512
inserts that needed kick-outs                    777 of 6,964
kick-outs, mean and largest per insert           0.77 and 96
kick-outs over the last 10% of inserts           mean 5.72, largest 96
insertion failures                               0
===============================================  ==========================

The kick-outs per insert spread as follows: none for 6,187 inserts, one for
232, 2 to 3 for 196, 4 to 7 for 165, 8 to 15 for 93, 16 to 31 for 57, 32
to 63 for 31 and 64 or more for 3. The load leaves some room. With
``python3 model/lpm_model.py --load 0.95 --keys 2000`` the insertion first
fails near 91.7% (272 entries left out), and the check then fails as it
should.

Lookups
~~~~~~~

The search follows the specification's Search section step for step. Each
probe forms the key word at the middle length, hashes it, reads both ways of
both candidate buckets with the tag compare and parity check, and counts a
hit when any entry matches. The brute-force reference tries every length
from /64 down in the route list itself. Three keys in four are drawn under a
random route (IPv4-like keys keep their lower 32 bits zero), 15% also have
one prefix bit flipped, and 10% are a random address in a random VRF.

======================================  ===================
figure                                  value
======================================  ===================
keys                                    100,000
hits                                    78,029 (78.0%)
mismatches against brute force          0
probes per lookup, mean                 6.029
six probes                              97,137 (97.14%)
seven probes                            2,863 (2.86%)
======================================  ===================

Going over the 65 possible outcomes of the binary search, six probes are
needed on 63 and seven on two, as the plan says. The seven-probe paths are
the keys that hit at /32, /48, /56, /60, /62 and /63.

Cycle model
-----------

Structure
~~~~~~~~~

The model keeps every register and queue of the lookup path of the plan
and moves them once a cycle. A probe granted by the arbiter in cycle ``t``
goes through these stages without contention:

=====  ======================================================================
cycle  stage
=====  ======================================================================
t      arbiter grant, lane register
t+1    wire to the tiles, tile input register
t+2    bank queue write or bypass, macro address
t+3    bank read, tag compare and parity, tile response register
t+4    wire back, top response register
t+5    tally, ready picker (bypassed), step unit, step register
t+6    mask and hash, group ready queue
t+7    arbiter grant of the next probe
=====  ======================================================================

A key taken at cycle ``k`` is allocated a context in ``k+1``, takes its first
step in ``k+2`` and is hashed in ``k+3``, so its first grant can come in
``k+4``. After the last step, the next-hop read is granted in the next
cycle, and the result is on the ``res_`` port two cycles later.

The parts follow the plan and the design review (R1, R4 and R7):

* The ingress queue holds 16 keys and is bypassed when empty. It allocates
  one key a cycle to the group with the most free contexts.
* Each probe's two responses are counted in its context's tally. A context
  with both responses back, or with a new key, joins its group's ready set,
  and the group's picker takes one a cycle in round-robin order. A context
  that completes in the current cycle can be taken at once, which is the
  bypass.
* Each group has its own ready queue, which the arbiter reads at the head.
  The arbiter visits the four lanes in an order that rotates by one every
  cycle. It grants a lane only if both of its banks will have room for the
  probe in its arrival cycle, counting the grants already given in that
  cycle. The room is the queue depth plus the bypass, less the exact
  occupancy that the top works out from its own grants and one pop a cycle.
* Each bank reads its queue head, or else the first request that arrives,
  once a cycle. The bank model raises an error the moment a queue holds
  more than ``QUEUE_DEPTH`` requests.
* A finished lookup waits in its context for the next-hop read. The groups
  are visited in rotating order, each macro takes one read a cycle, and a
  read starts only with a free result-queue slot. A miss needs no read but
  still takes a slot. The context is freed when its read is granted.
* The result queue holds 16 results and takes up to four a cycle, one from
  each group. ``res_ready`` is held high.

Every result is compared with the functional model, and so is each
lookup's probe count. The throughput runs hold ``key_valid`` high on 20,000
keys and measure the window between the first and the last tenth of the
results. The latency runs give one key at a time (six keys on a seven-probe
path and six on a six-probe path) and take the longest.

Throughput
~~~~~~~~~~

Cycles per lookup, ``key_valid`` held high:

================  =====  =====  =====  =====  =====  =====  =====
contexts / group  2      3      4      5      6      7      8
================  =====  =====  =====  =====  =====  =====  =====
8                 1.784  1.779  1.779  1.778  1.778  1.778  1.778
10                1.759  1.758  1.758  1.758  1.758  1.758  1.758
12                1.758  1.758  1.758  1.758  1.758  1.758  1.758
14                1.757  1.757  1.757  1.757  1.757  1.757  1.757
16                1.757  1.758  1.757  1.757  1.757  1.757  1.757
================  =====  =====  =====  =====  =====  =====  =====

The columns are ``QUEUE_DEPTH``. Above eight contexts the figure stops at
1.757 because of the step units, not the banks or the lanes. Every lookup
takes one step per probe plus one for its new key, and each group steps
once a cycle, so four groups give at most 4 / 7.03 lookups a cycle, which is
1.757 cycles per lookup. The banks are 43% busy and the lanes issue 3.4
probes a cycle of their four.

Below eight, the contexts set the rate. ``python3 model/lpm_cycle.py
--contexts 5 6 7`` gives 2.47 cycles at five contexts per group, 2.13 at
six and 1.91 at seven, at every depth.

Latency
~~~~~~~

With one key at a time, a seven-probe lookup takes 54 cycles from the key
transfer to the result transfer, and a six-probe lookup 47, at every depth
and context count. The bar is 55.

Contention and queues
~~~~~~~~~~~~~~~~~~~~~

At eight contexts per group with ``key_valid`` held high:

=====  ======  =========  ========  =============================
depth  split   multiple   lanes     high water, bank / group
       return  complete   blocked   ready / ingress / result
=====  ======  =========  ========  =============================
2      35.6%   56.7%      0.034     2 / 6 / 16 / 7
3      35.6%   57.3%      0.005     3 / 5 / 16 / 9
4      35.9%   57.0%      0.001     4 / 3 / 16 / 8
5      35.8%   57.4%      0.000     5 / 2 / 16 / 9
6      35.8%   57.4%      0.000     6 / 1 / 16 / 9
7      35.8%   57.4%      0.000     6 / 1 / 16 / 9
8      35.8%   57.4%      0.000     6 / 1 / 16 / 9
=====  ======  =========  ========  =============================

"Split return" is the share of probes whose two responses come back on
different cycles. "Multiple complete" is the share of cycles in which two
or more probes of at least one group complete together. "Lanes blocked" is
the mean number of lanes a cycle whose head probe had to wait for bank
room. At ten to sixteen contexts the split return is 36.0% to 36.6% and the
multiple completions 57.9% to 59.0%. The ingress queue is full here only
because keys are offered faster than they can be taken.

The review's estimates were made at the stated rate, so the model was also
run with one key offered every two cycles at eight contexts per group:

=====  ==========  ======  ===========  =========  ========  ===============
depth  latency     split   multiple     multiple   next-hop  high water,
       mean / max  return  (any group)  (a group)  conflict  bank / contexts
=====  ==========  ======  ===========  =========  ========  ===============
2      53.8 / 70   30.5%   44.2%        12.2%      1.07%     2 / 29
3      53.6 / 70   30.6%   44.0%        12.1%      1.10%     3 / 30
4      53.6 / 72   30.7%   44.0%        12.1%      1.15%     4 / 29
5      53.7 / 71   31.0%   44.0%        12.1%      1.12%     5 / 29
6      53.7 / 71   30.8%   44.1%        12.1%      1.12%     6 / 29
7      53.7 / 71   30.8%   44.1%        12.1%      1.12%     7 / 29
8      53.7 / 71   30.8%   44.1%        12.1%      1.12%     7 / 29
=====  ==========  ======  ===========  =========  ========  ===============

"Multiple (a group)" counts group-cycles, the other rates count cycles.
"Next-hop conflict" is the share of cycles in which two finished lookups ask
for one next-hop macro. The split return sits at the top of the review's 22%
to 31%, and multiple completions are a little above its 35% to 43%. The
next-hop conflicts are rarer than its 1.7%. The engine keeps up with the
offered keys at every depth, and no more than 30 of the 32 contexts are ever
busy. The ingress queue stays empty and the result queue holds at most five.

No bank queue, the ingress queue or the result queue overflowed in any run.

Context count
~~~~~~~~~~~~~

We take eight contexts per group, 32 in all, in place of the plan's 12 per
group. The rule is the smallest count that holds 1.90 cycles per lookup (the
2.0 bar less 5%) at every depth from 2 to 8, with ``key_valid`` held high.
Eight gives 1.784 at the worst depth, 11% inside the bar, and is within 1.5%
of the step-unit limit. Seven gives 1.91 and misses the margin. More contexts
buy nothing, because the step units already limit the rate at ten. With
32 contexts the context number still fits the specification's 6-bit
``probe_ctx`` and ``resp_ctx`` fields, with the top bit zero.

The margin also covers the mix of probe counts. A stream in which every key
took seven probes would need eight steps per lookup, and the step units
alone would then allow exactly 2.0 cycles per lookup.

Queue depth
~~~~~~~~~~~

Throughput hardly depends on ``QUEUE_DEPTH``. At eight contexts it is 1.784
cycles per lookup at depth 2 and 1.778 from depth 5 up. A shallow queue
shows only in blocked lanes (0.034 a cycle at depth 2). The bank queues
fill to their depth up to 6, and no run put more than seven requests in
a queue of depth 7 or 8. The choice of depth can therefore follow area.

Limits of the models
--------------------

The models leave out software table accesses (which hold a bank while they
run), table updates during lookups, parity errors, resets, ``res_ready``
held low and the register port. The functional model checks parity on every
read, but no entry in its tables has a parity error. The cycle model checks
a bank queue against its depth every cycle, but it checks the arbiter's
occupancy count only through that bound. The figures above use one table and
one set of keys (seed 1). ``python3 model/lpm_cycle.py --seed 2 --depths 2 8
--contexts 7 8 12``, and the same with seed 3, gave cycles per lookup within
0.004 of seed 1 at those points.
