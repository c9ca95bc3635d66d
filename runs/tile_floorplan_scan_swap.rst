Tile floorplan: scan flops by replacement
=========================================

The first floorplan run of ``lpm_tile`` stopped in the scan swap, which
runs after the floorplan is initialized (``flow/lpm_tile/floorplan_scan.tcl``):

.. code-block:: text

   [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L banks\[0\].u_bank.read_context\[0\]$_DFF_P_
   [ERROR FLW-0902] could not swap banks\[0\].u_bank.read_context\[0\]$_DFF_P_ to SDFHx1_ASAP7_75t_L

``dbInst::swapMaster`` only swaps masters with the same pins, and the scan
flop has two more (``SE`` and ``SI``). The swap in ``flow/common/scan.tcl``
now records each flop's connections, destroys it and creates the scan flop
under the same name, then reconnects ``D``, ``CLK`` and ``QN`` and ties
``SE`` to ``scan_en``. Both flops have ``QN`` equal to the stored ``D``
value in their Liberty functions, so the function is unchanged.

The next run swapped every flop and found every clock gate's test enable
already on ``scan_en``:

.. code-block:: text

   [INFO FLW-0904] scan: 3986 flops swapped to scan flops
   [INFO FLW-0905] scan: 36 clock gates, 0 test enables rewired to scan_en
   [INFO FLW-0923] tile: utilization after the scan swap 54.0% of 27484.9 um2

The core is sized with each flop counted at its scan flop's area, so the
floorplan holds 54% after the swap.

That run also placed the banks with a 4 um keep-out between neighbouring
banks, which made the macro row 221.8 um wide against the plan's 215 um.
Neighbouring banks now abut at their macros' pinless edges, and the width
left over widens the bank channels. The tile came to 217.3 x 126.4 um with
channels of 19.87 um.

===================  ==================  ==================
item                 first run           current
===================  ==================  ==================
core                 221.8 x 123.9 um    217.3 x 126.4 um
bank channel         18.0 um             19.87 um
gap between banks    4.0 um              0 (macros abut)
===================  ==================  ==================
