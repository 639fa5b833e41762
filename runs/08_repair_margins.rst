Electrical margins at global route
==================================

The full flow with the electrical repair of global routing keeping 40% of
each slew and capacitance limit in hand, then the hand-off views and a whole
sign-off run on the result.

Global routing now repairs before the routes lengthen the nets::

  [INFO RSZ-0034] Found 74 slew violations.
  [INFO RSZ-0036] Found 62 capacitance violations.
  [INFO RSZ-0038] Inserted 120 buffers in 121 nets.

After detailed routing 13 electrical misses were left, against 50, and the
ECO stage repaired timing and fanout but again not slew or capacitance::

  routed setup slack 0.217 ns, hold slack -0.062 ns, 13 slew, capacitance or fanout violations
  52 nets routed again

Sign-off passed every check but ``electrical`` and ``record``, both of them
on the list of open items::

  OPEN  electrical   13 of 19 items passed, 379 s
        fail slew/func/slow_1p08V_125C: 1 pins over; worst g_bank[3].u_bank.u_sram.u_macro/B_DIN[4] 0.6093 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 10 pins over; worst bank_rd_data[154]$_DFF_P_/Q 337.3 fF (at most 300), ...
        fail capacitance/func/typ_1p20V_25C: 2 pins over; worst bank_rd_data[154]$_DFF_P_/Q 302.1 fF (at most 300), ...
  PASS  drc          3 of 3 items passed, 1447 s
  SIGNOFF OPEN harq_combiner (not signed off): 28 passed; open: electrical, record; not applicable: frozen, rebuilt, levels, faults

The shift mode fails on the same pins.  What is left are read-data
registers, now beside their macros, that drive the long wire to the
crossbar, one write-data register of banks 2 and 3 each, three buffers,
and one write-data input of bank 3 at 0.61 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - this run
   * - setup WNS, slow (ns)
     - 0.238
     - 0.237 (sign-off)
   * - hold WNS (ns)
     - 0.021
     - 0.037 (sign-off)
   * - slew, capacitance and fanout violations at the slow corner
     - 40
     - 11
   * - clock skew, sign-off (ns)
     -
     - 0.571
   * - clock-pin slew at the typical corner, sign-off (ps)
     -
     - 78
   * - hold cells
     - 202
     - 212
   * - standard-cell area (um2)
     - 602,110
     - 604,400

Open
----

The remaining capacitance misses want a buffer after the read-data register
on the crossbar side, which the repair on routed estimates does not place
even with the margin, and the ECO cannot add on extracted parasitics.  The
clock pins of bank 6 come out 176 ps earlier than planned in extracted
timing.  Sign-off ran without ``--record``.
