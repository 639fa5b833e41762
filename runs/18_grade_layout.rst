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

Run 18b: release 1.0's pins
---------------------------

The grade's flow again from synthesis, with every signal pin taken from
release 1.0's placed database (274 pins; the log line ``274 pins as in
build/harq_combiner/4_place.odb``).  Global routing had 0 overflow and
+0.034 ns of setup; routing 0 markers after four passes; the routed timing
before the ECO stage was already positive (+0.046 ns setup, +0.017 ns hold
in the flow's extraction), and the flow's final report gave +0.065 ns setup
and +0.021 ns hold.

Run 17's failing cones, judged at placement (ideal clocks, the flow's
placement estimate; ``make grade-timing`` gives +0.076 ns of setup at the
slow corner, worst on the east registers' D pins behind ``dec_ready``) and
at sign-off (run 18b, ``--only timing``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - run 17 (release 1.1's layout)
     - run 18b placed
     - run 18b sign-off
   * - ``u_readout.current_tag[1]`` D
     - -0.190 ns
     - +0.410 ns
     - +0.356 ns
   * - ``u_readout.current_final[2]`` D
     - -0.171 ns
     - +0.491 ns
     - +0.452 ns
   * - ``u_lc.code_mask[23]`` D
     - -0.182 ns
     - +1.578 ns
     - +1.383 ns
   * - ``u_lc.code_state[29]`` D (loop)
     - +0.006 ns
     - +1.693 ns
     - +1.489 ns

The timing-driven placement at the grade's period takes up these cones with
the release's netlist, as run 17 expected.

The clock ports now stand where release 1.0's logic put them, and the tree
came out a little slower and wider than in run 18a:

.. list-table::
   :header-rows: 1

   * - figure (project's checks, final database)
     - run 18a
     - run 18b
   * - ``clk_core`` mean, slow / fast
     - 1.443 / 0.673 ns
     - 1.521 / 0.703 ns
   * - east output registers, slow / fast
     - 1.104 / 0.525 ns
     - 1.145 / 0.543 ns
   * - skew outside the schedule, slow (design limit 0.45 ns)
     - 0.317 ns
     - 0.416 ns
   * - worst offset error (design limit 100 ps)
     - 71 ps
     - 94 ps (east outputs at slow, -0.377 ns against -0.30)
   * - latest clock pin, slow
     - 1.570 ns
     - 1.718 ns
   * - hold cells
     - 395, 1.01%
     - 382, 0.98%

The mean is 0.277 ns below release 1.0's, against the plan's "about
0.30 ns".  Every project check passes (``make grade-checks``), and the
sign-off command's timing and frozen checks
(``--only timing,frozen``) passed::

  PASS  frozen       4 of 4 items passed, 35 s
  PASS  slack        39 of 39 items passed, 44 s
  PASS  clocks       22 of 22 items passed, 93 s
  figures: period_ns=8.138 setup_slack_ns=0.24533 hold_slack_ns=0.02026 ...

East interface of run 18b:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's tree at 8.138 ns (run 17)
     - run 18b
   * - ``dec_*`` output setup, func, slow
     - -0.008 ns
     - +0.245 ns (``dec_data[7]``)
   * - ``dec_ready`` setup, func, slow
     - +0.198 ns
     - +0.255 ns (``dec_data[17]``)
   * - ``dec_ready`` hold, func, fast
     - +0.265 ns
     - +0.204 ns (``dec_valid``)
   * - ``dec_*`` output hold, shift, fast
     - +0.024 ns
     - +0.020 ns (``dec_tag[0]``)
   * - ``clk_core`` mean insertion, slow / fast
     - 1.798 / 0.768 ns
     - 1.521 / 0.703 ns
   * - east group insertion, slow / fast
     - 1.468 / 0.631 ns
     - 1.145 / 0.543 ns
   * - ``dec_ready`` delay cells
     - three ``sg13g2_dlygate4sd3_1``, 1.989 ns at slow
     - two ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_buf_1``, 1.467 ns at slow

The east total is +0.500 ns (plan +0.44 ns).  The ``dec_ready`` hold at the
fast corner keeps 0.154 ns more than its 50 ps margin: the tree stage sizes
the hold cells on its estimate of the tree, and routing then lowered the
capture registers' fast insertion.  No stage trims them after routing; the
setup that this costs is inside the +0.255 ns above.  The shift-mode output
hold of ``dec_tag[0]`` (+0.020 ns) is the block's least hold margin.

Run 18b's database is the one that run 20 rebuilt from a clean checkout.
