Clock tree to the design margins
================================

The clock tree stage, global routing, detailed routing and extraction of
the flow, in a build folder of their own, from the stitched design of
run 08.  The run traced the registers at the ends of the
``clk_core`` spread in run 08's final layout and rebuilt the tree against
the causes found.  The design limits it aims at are 0.45 ns of skew and
100 ps of offset error, as the clocking document derives.

Cause
-----

In run 08 nearly every free register of ``clk_core`` sat behind twelve
buffers, the port buffer included, and the spread came from its two ends.
The latest registers were the read-data registers beside the clock pins of
bank 3, in the channel north of it.  The tree builder had hung their leaf
buffers on two level-7 nets whose drivers stand south of bank 3.  Their
wires went around the macro at minimum width and spacing, and the leaf
buffers saw a slew of 0.45 ns (late arrivals)::

  clkbuf_7_127__f_clk_core_regs/A   (2022.3  939.5) arr 1.578 slew 0.064
  clkbuf_leaf_230_clk_core_regs/A   (2216.2 1211.7) arr 1.973 slew 0.451
  bank_rd_data[120]$_DFF_P_/CLK     (2153.2 1207.5) arr 2.264 slew 0.078

The five nets of that kind in the east carried 0.16 to 0.26 pF each
(``clknet_7_127__leaf_clk_core_regs`` 0.26 pF over 463 um between its
pins).  The estimates of the stages before routing take clock wires on
Metal4 and Metal5 and cannot see the detour, so the late end appeared only
after routing.  The earliest registers were eight that the builder had put
on level-7 nets beside the leaf buffers, one buffer short (1.63 to 1.81 ns
against a mean of 1.87 ns).  Clock gates and their registers were within
0.1 ns of the free registers, and the slew repair had added one buffer.

Fix
---

- Registers and clock gates beside buffers on one net get a leaf buffer of
  their own (13 nets, 17 sinks).
- A trunk buffer that lies across a macro from its driver moves to a net of
  the same level that reaches it directly and no farther (14 leaf buffers
  moved, three emptied nets removed with their drivers; five behind bank 3
  found no such net and stayed).
- The taps of the schedule's branches are chosen among those that reach the
  branch without crossing a macro.
- Trunk nets, the branches' upper nets among them, take the rule
  ``clock_trunk`` (twice the spacing on Metal4 and Metal5), and global
  routing keeps them on those layers, where the clock wire estimate already
  put them.

The tree stage gave 679 nets the rule.  Global routing ended without
overflow and with one electrical miss after repair, and detailed routing
without markers or antenna violations.

A first trial gave the trunk nets twice the width as well.  The checks' own
extraction of its ECO result left 58 trunk nets without complete
parasitics, and ``clock_arrival.tcl`` stopped::

  Error: clock_arrival.tcl, 82 58 clock nets lack parasitics, such as the one from clkbuf_7_122__f_clk_core_regs/X

Three of them were level-7 nets that the move of their loads had left
empty.  The figures of that trial are not used.

Figures
-------

The clock figures are at the slow corner.  Run 08's tree column is its tree
stage report, its global route column a rerun of global routing on its
tree, and its routed column its final report (after the ECO stage) for the
clocks and its ECO stage's input for slack.  This run's routed column is
the flow's extraction of the routed design before the ECO stage, and
``checks/clock_arrival.tcl`` read the same skew, offsets and insertion from
its own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08, tree
     - run 08, global route
     - run 08, routed
     - this run, tree
     - this run, global route
     - this run, routed
   * - skew outside the schedule (ns)
     - 0.333
     - 0.696
     - 0.515
     - 0.227
     - 0.256
     - 0.298
   * - worst offset from the plan (ps)
     - 87
     - 168
     - 176
     - 91
     - 77
     - 136
   * - ``clk_core`` mean (ns)
     - 1.762
     - 2.182
     - 1.868
     - 1.765
     - 1.805
     - 1.779
   * - latest clock pin (ns)
     - 1.909
     - 2.687
     - 2.140
     - 1.887
     - 1.941
     - 1.976
   * - setup WNS, slow (ns)
     -
     - 0.036
     - 0.217
     - 0.162
     - 0.200
     - 0.301
   * - hold WNS, fast (ns)
     -
     - 0.047
     - -0.062
     - 0.052
     - 0.046
     - -0.020

The routed hold misses, one endpoint at the slow corner (-0.029 ns) and
five at the fast one (worst -0.020 ns), are left to the ECO stage.  The worst clock-pin slew of the routed design
was 91 ps, the worst of both corners.

::

  PASS clock_skew: worst 0.298 ns on clk_core at the slow corner, limit 0.450 ns
  FAIL offsets: worst 136 ps from the plan, tolerance 100 ps, missed by bank clock pins at slow
  PASS insertion: latest 1.976 ns at slow, 0.873 ns at fast, limit 2.70 ns; clk_core mean 1.779 ns at slow, 0.760 ns at fast, planned 2.20 ns at slow

Open
----

The skew meets its design limit of 0.45 ns, and the offsets only the
specification's 150 ps.  Banks 5 and 6 come out 120 and 136 ps early in
extracted timing, against 16 and 25 ps in the tree stage's estimate.  Their
upper nets run along the south edge, and in the trial with wide trunk wires
their extracted capacitance came out 30% under the estimate.  The ECO stage
would add one ``sg13g2_buf_4`` ahead of each, as it did in that trial.  The
leaf buffers behind bank 3 still hang on nets from the south of it and give
the latest registers.  The ECO stage, the final stage and sign-off were not
run on this layout.
