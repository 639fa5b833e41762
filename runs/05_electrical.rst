First sign-off of the full flow
===============================

The full flow in its own build folder, with the nets of the clock tree named
apart from their buffers, a buffer at each clock port and a hold margin of
0.05 ns before routing, followed by a whole sign-off run.

Timing closed in extracted parasitics after one ECO round.  Before it, the
paths from ``dec_ready`` into the east output registers missed setup by
0.107 ns, because hold repair had again put four delay cells on the shared
input (2.5 ns at the slow corner).  The ECO resized twelve cells on those
paths and added two hold cells::

  routed setup slack -0.107 ns, hold slack -0.035 ns
  [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0032] Inserted 2 hold buffers.
  45 nets routed again

Sign-off passed 28 checks and failed two::

  FAIL  electrical   9 of 19 items passed, 140 s
        fail slew/func/slow_1p08V_125C: 11 pins over; worst g_bank[3].u_bank.u_sram.u_macro/B_DIN[10] 0.8492 ns (at most 0.5952), ...
        fail capacitance/func/slow_1p08V_125C: 22 pins over; worst g_bank[4].u_bank.u_sram.u_macro/A_DOUT[16] 245.4 fF (at most 64), ...
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for harq_combiner: run once with --record, and commit it
  SIGNOFF FAIL harq_combiner (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, rebuilt, levels, faults

The flow had no electrical repair after placement.  The read-data outputs of
banks 3 and 4 drive wires that routing lengthened around the macros to
240 fF, against the macro's limit of 64 fF, and delay cells before some
write-data inputs of banks 2 and 3 have edges of up to 0.85 ns against
0.60 ns.  The flow's own final report showed the same 37 violations.

The routed clock also spread further than the tree stage's estimate.  The
read-data registers of bank 3 were clocked 0.40 ns after the mean, behind a
net of 0.38 pF that the estimate had not seen, and the registers outside the
schedule spread by 0.599 ns, at the limit of 0.6 ns::

  4    0.38    0.27    0.24    1.87 ^ clkbuf_7_126__f_clk_core_regs/X (sg13g2_buf_8)
  8    0.05    0.08    0.55    2.42 ^ clkbuf_leaf_239_clk_core_regs/X (sg13g2_buf_8)

Global route now buffers every load of a clock net whose edge is over 150 ps
on the routed estimates and runs ``repair_design`` before timing repair, and
the ECO stage also repairs when slew, capacitance or fanout fail, with
``repair_design`` first.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - routed, before the ECO
     - final
     - sign-off
   * - setup WNS, slow (ns)
     - 0.283
     - -0.042
     - -0.107
     - 0.308
     - 0.384
   * - hold WNS (ns)
     - 0.050
     - 0.050
     - -0.035
     - 0.022
     - 0.030
   * - router markers
     -
     -
     - 0
     - 0
     - 0
   * - hold cells
     - 92
     -
     -
     - 203
     -
   * - standard-cell area (um2)
     - 600,017
     -
     -
     - 603,288
     - 603,290

Not checked
-----------

The record check needs a run with ``--record``, which this run was not.
