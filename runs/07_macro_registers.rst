Registers beside the macro pins
===============================

The full flow with every register that takes a macro output or drives a
macro input moved beside that pin after global placement, and with the
clock repair limited to sinks.

Moving the registers cut the clock spread and the read-path trouble of the
run before.  Global routing found no slow clock edge and three capacitance
misses, against 17 and 15 before, and setup held at every stage::

  0 buffers for slow clock edges
  [INFO RSZ-0036] Found 3 capacitance violations.
  routed setup slack 0.076 ns, hold slack -0.080 ns, 50 slew, capacitance or fanout violations

The ECO stage could not mend the 50 electrical misses of the routed design.
Its ``repair_design`` runs on extracted parasitics, has no estimate for the
nets it would change, and falls back to wire-load models::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0036] Found 26 capacitance violations.
  [INFO RSZ-0038] Inserted 4 buffers in 43 nets.

40 remained: 22 read-data registers whose outputs now drive the long wire to
the crossbar (up to 0.38 pF against 0.30 pF), 15 write-data inputs of banks
2 and 3 that a placement buffer in the centre reaches over 330 um (up to
0.86 ns against 0.60 ns), and three buffers.  Global routing had seen them
under their limits, because its estimates fall short of the extracted load
of long nets by up to 45%.  Its ``repair_design`` now keeps 40% of each slew
and capacitance limit in hand.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - this run
   * - setup WNS, slow (ns)
     - -0.120
     - 0.238
   * - hold WNS (ns)
     - 0.020
     - 0.021
   * - slew, capacitance and fanout violations
     - 27
     - 40
   * - ``clk_core`` mean insertion, slow (ns)
     - 2.16
     - 1.87
   * - spread outside the schedule, slow (ns)
     - 0.74
     - 0.52
   * - standard-cell area (um2)
     - 605,970
     - 602,110

Not checked
-----------

Sign-off was not run on this layout.
