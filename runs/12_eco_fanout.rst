ECO fanout repair
=================

Run 11's final report listed 21 drivers over the fanout limit of 8, so the
ECO stage was given ``repair_design`` after its own slew and capacitance
buffers, and run again on run 11's routed database.  On extracted
parasitics the resizer falls back to wire-load estimates for the nets it
builds::

  [INFO RSZ-0035] Found 21 fanout violations.
  [INFO RSZ-0038] Inserted 26 buffers in 21 nets.
  63 nets routed again

The new buffers were placed far from their loads, and the final report
then had 14 slew misses up to 3.35 ns::

  place16693/A                            2.51    3.35   -0.84 (VIOLATED)
  _43622_/A2                              2.51    3.32   -0.81 (VIOLATED)

Sign-off of run 11 counts the antenna diodes as capacitance, not as fanout,
and found no fanout miss, so the change was dropped and the ECO stage stays
as run 11 ran it.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11
     - this run
   * - setup WNS, flow's extraction, slow (ns)
     - 0.137
     - 0.118
   * - slew misses in the flow's report
     - 0
     - 14

Sign-off was not run on this layout.
