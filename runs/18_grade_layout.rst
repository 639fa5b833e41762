Release 1.2: the grade's layout
===============================

The grade's development runs, with eight threads in the development build
folder (``make grade-final``, ``make grade-checks``, and ``signoff run
signoff/harq_combiner_122m88.toml`` without ``--record``).  Run 18a is the
first full layout (commit 47f7fd6); run 18b takes release 1.0's pins (commit
of this record).  Figures are the sign-off command's unless the flow's
extraction is named.

Synthesis
---------

The release's synthesis script at 8.138 ns (``clock_period_ps 8138`` in
``flow/grade_122m88.tcl``) writes a netlist identical to release 1.1's
synthesis, byte for byte: 28,809 cells, 1,821,133 um2 with the macros in
Yosys's count (``reports/synth_stat.txt`` of both builds).  Growth against
release 1.1's synthesis: 0 cells, 0 um2.  The starting utilization in the
fixed core is 52.02% (G2: 52% plus or minus 0.5 points).

Placement and global routing
----------------------------

The first placement of the grade tried the east output registers beside
their pins (run 17, "What this decided"); it gave +0.264 ns of setup at the
slow corner on ideal clocks, the worst endpoints being those registers' D
pins behind ``dec_ready``, and was dropped.  With the release's placement
script, global routing after the tree of run 18a had 0 overflow, setup
+0.034 ns at the slow corner (``dec_ready`` into ``dec_data[6]``) and hold
+0.050 ns at the fast corner, in the flow's estimate.

Clock tree
----------

The plan asks for a ``clk_core`` mean about 0.30 ns below release 1.0's.
Before the grade's run, the tree builder was tried alone on release 1.0's
scan database with two threads in scratch sessions (not a stage of the
flow; its own estimate of the mean register arrival of ``clk_core``, no
hanging rows, no repair after the builder):

.. list-table::
   :header-rows: 1

   * - trial
     - buffers above the leaves, leaf buffer, distance
     - mean, slow / fast (ns)
     - clock buffers
   * - T0
     - ``sg13g2_buf_8``, the same, 200 um (the release)
     - 2.375 / 1.019
     - 1441
   * - T1
     - as T0, two levels of sink clusters
     - 2.350 / 1.007
     - 1468
   * - T2
     - ``sg13g2_buf_16``, the same, 400 um
     - 1.955 / 0.869
     - 1371
   * - T7
     - ``sg13g2_buf_16``, the same, 300 um
     - 2.034 / 0.908
     - 1445
   * - T4
     - ``sg13g2_buf_16``, the same, 600 um
     - 1.900 / 0.848
     - 1371
   * - T8
     - ``sg13g2_buf_16``, leaves ``sg13g2_buf_8``, 600 um
     - 1.889 / 0.841
     - 1371
   * - T9
     - ``sg13g2_buf_16``, the same, 800 um
     - 1.838 / 0.828
     - 1351

The estimate without the release's repairs reads higher than the stage's
report (the release's tree stage reports 1.797 ns at slow), so only the
differences count.  T8 was taken: 0.49 ns below T0 at slow and 0.18 ns at
fast, with leaves of the release's size; T9's spread of arrivals was 0.70
ns against T8's 0.59 ns, before any balancing.  The tree of run 18a:

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction, final database)
     - release 1.0 (run 13)
     - run 18a
   * - ``clk_core`` mean, slow / fast
     - 1.798 / 0.768 ns
     - 1.443 / 0.673 ns
   * - east output registers, slow / fast
     - 1.468 / 0.631 ns
     - 1.104 / 0.525 ns
   * - skew outside the schedule, slow
     - 0.316 ns
     - 0.317 ns
   * - latest register, slow
     - 1.999 ns
     - 1.570 ns
   * - worst offset error
     - 78 ps
     - 71 ps

Routing and ECO stage
---------------------

Run 18a routed with 0 markers after four passes (13,056 violations after
the first).  The flow's extraction then showed -0.350 ns of setup at the
slow corner on 34 endpoints: the bank-clear address registers behind
``g_bank[3].u_bank.clear_active``, whose nets cross the die on
``sg13g2_buf_1`` repair buffers (slews up to 1.27 ns on 0.20 pF), the
register transfer into ``ctrl_rdata`` and three long-code clock-gate
enables.  The release's ECO stage upsized four cells and added two buffers
for slew and one hold buffer, and the flow's final report gave setup
+0.056 ns and hold +0.012 ns.

Sign-off of run 18a
-------------------

::

  SIGNOFF FAIL harq_combiner_122m88 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but ``record`` passed; ``record`` fails for want of the grade's
row in ``runs/signoff.csv``, which only a run with ``--record`` writes.
Setup +0.172 ns (func, slow), hold +0.033 ns (fast, both modes), power
76.8 mW, static drop 0.100%, DRC 0 and LVS clean, mutants 29 of 30 and 19 of
20 (the release's survivors 13 and 104).

East interface:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's tree at 8.138 ns (run 17)
     - run 18a
   * - ``dec_*`` output setup, func, slow
     - -0.008 ns
     - +0.310 ns (``dec_data[5]``)
   * - ``dec_ready`` setup, func, slow
     - +0.198 ns
     - +0.265 ns
   * - ``dec_ready`` hold, func, fast
     - +0.265 ns
     - +0.050 ns
   * - ``dec_*`` output hold, shift, fast
     - +0.024 ns
     - +0.045 ns
   * - ``clk_core`` mean insertion, slow / fast
     - 1.798 / 0.768 ns
     - 1.443 / 0.673 ns
   * - east group insertion, slow / fast
     - 1.468 / 0.631 ns
     - 1.104 / 0.525 ns
   * - ``dec_ready`` delay cells
     - three ``sg13g2_dlygate4sd3_1``, 1.989 ns at slow
     - two ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_buf_1``, 1.524 ns at slow

The east total rose from +0.19 to +0.575 ns, against the plan's +0.44 ns.

Pins
----

Run 18a placed its pins after its own logic, as release 1.0 does, so their
places inside the gaps differ from release 1.0's, and the chip could not
take either grade in the same slot.  The place stage now takes every signal
pin of a speed grade from release 1.0's placed database (``pin_source``,
``copy_pins`` in ``flow/util.tcl``, the release's placed database named by
``flow/grade_122m88.mk`` and hashed with the stage), and the grade's
sign-off configuration holds ports, pins, pin order and outline to release
1.0's final database with a ``[frozen]`` table.  The first try of the copy
stopped on the supply ports, whose pins are the grid's 30 straps each::

  Error: place.tcl, 106 port VSS of build/harq_combiner/4_place.odb is not a single shape

The copy takes the signal ports only (274); the supply pins are the power
grid's, built alike in both.
