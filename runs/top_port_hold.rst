Top hold at the data ports
==========================

The top's tree stage had stopped improving hold at -49.95 ps after 2,251
buffers (top_cts_trial_4), and the second build's tree stage had put in
5,452 hold buffers. We built the tree again on the latest placement
(top_place_9, which repeats top_place_8 figure for figure: setup -5.3 ps,
TNS -59.9 ps, 52,737 cells) with the tile's view after its new tree
(355.5 ps insertion at WC), wrote the database before repair and read the
hold paths (top_cts_diag_1).

Every one of the ten worst hold paths starts at an input port. The worst is
scan_in[21] to an ingress slot's scan input:

.. code-block:: text

   590.4   clock path to the reference register (early)
     0.0   input external delay
    22.0   scan_in[21] (in), fanout 1
   612.4   data arrival time
   673.8   capture register's clock pin (late)
   687.6   data required time (uncertainty 8.0, hold 5.7)
   -75.2   slack (VIOLATED)

Port budgets count from a register's clock pin at the mean arrival (634 ps
at WC, of which 12 BUFx4 stages at the root hold the registers back to the
tile's insertion). The path through that reference pin and the path to the
capture register share the root chain and the first two levels of the tree,
yet the report gives no common-path credit (clock reconvergence pessimism
0.0), so the 5% early and late derates take about a tenth of the insertion
from the hold of every input with a zero minimum delay. The key inputs fan
out to every ingress slot, so the repair met them one endpoint at a time.

The tree stage now puts one chain of BUFx2 beside each data port whose hold
slack is under the margin, shared by all its loads, as long as setup keeps
the margin too (flow/common/port_hold_chains.tcl), and the repair then
works on what is left. On the database before repair (top_port_hold_1):

.. list-table::
   :header-rows: 1

   * - 
     - before
     - port chains
     - hold repair
   * - worst hold, ps
     - -78.1
     - -22.8
     - +15.0 (the margin)
   * - buffers
     - 
     - 465 on 97 ports
     - 2,598 on 2,583 endpoints
   * - time
     - 
     - 109 s
     - 863 s

The chains went on the 56 key_addr, 8 key_tag, 12 key_vrf and key_valid
inputs, six reg_addr inputs and six scan inputs. After them the worst hold
paths are scan inputs from a neighbouring register, and the repair's 2,598
buffers are what a 15 ps margin asks of those paths. Setup was not touched
by the chains (-164.1 ps before and after, on the trial's estimate), and the
trial ran no setup repair. It ran on the tile's view after its tree, not on
the routed tile's.
