Interface cells in the pin channels
===================================

The flow from synthesis with the outline fixed at 2,295.84 x 1,538.46 um and
the interface cells of every macro packed into its pin channel before global
placement, with the clock tree of run 08.  The run was stopped three times
at global routing, and each stop decided a change.

Shared drivers and long nets
----------------------------

The first placement put 750 cells in the channels and passed the floorplan
check, but global routing found slew misses on the read address of several
banks::

  g_bank[0].u_bank.u_sram.u_macro/A_ADDR[2]    0.60    0.66   -0.07 (VIOLATED)
  g_bank[5].u_bank.u_sram.u_macro/A_ADDR[2]    0.60    0.66   -0.06 (VIOLATED)

Each address register stood beside its macro pin and drove the pin and the
far logic on one long net.  The same holds for the read-data registers,
whose outputs run to the crossbar, and which sign-off had found over the
flops' 300 fF limit in run 08.  Each interface cell now keeps its macro pin
on a short net of its own and drives its other loads through an
``sg13g2_buf_4`` beside it.  A driver that serves more than one macro is
left to the placer, so that no shared register is pulled to one bank.

The first version of that split reused the pin of the last cell of each
macro for all of them, and strung 39 buffers on the FIFO's read enable::

   0.067    0.129    0.264    5.146 ^ place13691/X (sg13g2_buf_4)
   0.009    0.046    0.212    5.357 ^ interface_split_750/X (sg13g2_buf_4)
   0.011    0.044    0.144    5.501 ^ interface_split_749/X (sg13g2_buf_4)
   ...
  setup  slow  clk_core           10775    -6.540    -25.757        4

With each cell's own pin, the clock tree stage met setup at +0.049 ns.

Repair at global routing
------------------------

Electrical repair ran inside an incremental global routing, and stood at
its first iteration for over an hour.  A stack sample showed the router
rerouting the congested cells at every buffer::

  grt::FastRouteCore::mazeRouteMSMD
  grt::GlobalRouter::updateDirtyRoutes(bool)
  est::EstimateParasitics::ensureWireParasitic
  rsz::RepairDesign::makeRepeater

The congestion was 32 to 45 cells over by one track at the west mouths of
the two shared channels of the east banks, where both banks' interface
wiring leaves for the core::

  Metal3          335831        143539           42.74%             1 /  0 /  7
  Metal5          585233        103833           17.74%             1 /  0 / 17
  Total          1575170        407137           25.85%             3 /  2 / 32

Metal3 now keeps 65% of its tracks instead of 50%, and repair runs on the
global routing's parasitics outside an incremental routing, after which
everything is routed again.  A region adjustment over the two channels was
tried first, and made the router count 21.7 million tracks with 986
overflows, so it was dropped.  With both changes::

  Total          1688143        406247           24.06%             0 /  0 /  0
  [INFO RSZ-0034] Found 88 slew violations.
  [INFO RSZ-0036] Found 51 capacitance violations.
  [INFO RSZ-0038] Inserted 98 buffers in 125 nets.

and the stage took a few minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - this run
   * - starting utilization
     - 52.00%
     - 51.99%
   * - interface cells outside their channels
     - not checked
     - 0 of 750
   * - setup WNS after the tree, slow (ns)
     - 0.036 (global route)
     - 0.049
   * - global routing overflow
     -
     - 0 (45 before the adjustment)

Not checked
-----------

This run did not reach detailed routing, and nothing was extracted.  The
ECO stage's buffers for extracted slew and capacitance misses were first
run in the next run.
