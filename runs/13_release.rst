Release 1.0
===========

The release run of commit 06e0e7c, in three steps in clean checkouts of
that commit with eight threads:

1. ``make signoff SIGNOFF_FLAGS="--record --release"`` built the whole
   layout in 34 minutes, and then stopped at the sign-off command, which
   does not take both flags in one run::

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   ``make views`` then built the hand-off views from that database.
2. ``make signoff`` in a second clean checkout whose build folder was that
   of step 1.  Make found nothing to rebuild, and the sign-off command ran
   with ``--record`` and the project's checks after it.
3. ``signoff run signoff/harq_combiner.toml --release`` on the same build
   folder, comparing with the record of run 11.

The Makefile now has a ``release`` target that runs the release bars after
``make signoff`` and ``make views``.

Every database of the flow, from synthesis to the final layout, was the
same as run 11's, byte for byte except the dates in the SPEF and GDS
headers, and the recorded figures were the same.

Result
------

::

  SIGNOFF PASS harq_combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  every check passed

and with the release bars::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS harq_combiner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's checks::

  PASS clock_skew: worst 0.316 ns on clk_core at the slow corner, limit 0.600 ns
  PASS insertion: latest 1.999 ns at slow, 0.875 ns at fast, limit 2.70 ns; clk_core mean 1.798 ns at slow, 0.768 ns at fast, planned 2.20 ns at slow
  PASS offsets: worst 78 ps from the plan, tolerance 150 ps
  PASS hold_area: 370 hold cells, 6042 um2 of 616032 um2 standard-cell area, 0.98% (limit 8.0%)
  PASS utilization: starting 51.99%, placed 55.66%
  PASS tm2_spacing: 0 TM2.bR violations, 0 TopMetal2 shapes drawn (0 on layer 134 in all), 0 wider than 5 um
  PASS scan_shift: 10 chains, 5250 flops, 79 to 632 long, 696 shift cycles at 40 ns, every bit out after exactly its chain's length
  PASS reset_x: no control output unknown in 200 clk_core cycles after reset, build/harq_combiner/final.odb
  PASS clock_slew: not needed, since no set_max_transition -clock_path in sdc/func.sdc sdc/shift.sdc

The five worst paths of each mode and corner are those of run 11.  The
Liberty models differ from the flat netlist by at most 41 ps at the slow
corner and 25 ps at the fast one (views of this run).

Not checked
-----------

The ``lock`` check found no shared lock from the clean checkouts and was not
applicable; it passes in the project's own tree.  Mutants 13 and 104 survive
in sign-off; 13 is proved equivalent by ``make proofs``, and 104 cannot be
observed at the specified clocks.
