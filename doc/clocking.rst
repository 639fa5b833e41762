Clocking
========

``harq_combiner`` has one clock tree for each of its clock ports.
``clk_core`` and ``clk_cfg`` enter in the north gap between banks 1 and 2,
and ``clk_dmd`` on the west edge beside the demodulator pins.  The three
trees are brought to one insertion delay, and the SRAM clock pins and the
east output registers are then attached to them earlier than the registers,
by the offsets of the skew schedule below.  The tree is built after the scan
chains are stitched and before global routing.  The figures below are from
the routed design of run 08 in the runs table, with extracted parasitics.

Trees
-----

The tree builder clusters the registers in groups of at most eight, because
the kit's Liberty limits every output to a fanout of eight and that limit
binds clock nets too.  It places an ``sg13g2_buf_8`` at most every 200 um,
which gives a ``clk_core`` tree of 9 to 10 levels.  Two repairs follow the
builder:

- a net with more than eight loads, which the builder leaves where an upper
  level is too short to buffer, gets its loads in clusters of eight under
  buffers of their own
- a register or clock gate that an upper level reaches directly, with a
  slew over 150 ps at the slow corner, gets a buffer beside it

The second repair runs again on the estimates of global routing, where
detours around the macros show.

``clk_cfg`` and ``clk_dmd`` reach few registers, and their own trees are
shallow.  Each gets a chain of ``sg13g2_buf_4`` at its port that brings its
mean register arrival to that of ``clk_core`` at the slow corner.
``clk_cfg`` is timed with ``clk_core`` as a related clock and needs this for
the register transfer between them.  ``clk_dmd`` needs it for scan shift,
where all three clocks are timed together and the FIFO's pointer crossings
have a hold check.

The mean arrival of a clock is the mean over every register clock pin of
that clock, each pin taken midway between its early and late arrival.  The
macros' clock pins are left out.  The port budgets of the constraints count
from the register nearest this mean.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean (ns)
     - outside the schedule (ns)
     - spread (ns)
     - latest register (ns)
   * - ``clk_core``
     - slow
     - 5051
     - 1.868
     - 1.625 to 2.140
     - 0.515
     - 2.140
   * - ``clk_core``
     - fast
     - 5051
     - 0.790
     - 0.691 to 0.969
     - 0.278
     - 0.969
   * - ``clk_cfg``
     - slow
     - 120
     - 1.778
     - 1.771 to 1.795
     - 0.024
     - 1.795
   * - ``clk_cfg``
     - fast
     - 120
     - 0.762
     - 0.757 to 0.768
     - 0.011
     - 0.768
   * - ``clk_dmd``
     - slow
     - 79
     - 1.856
     - 1.846 to 1.865
     - 0.019
     - 1.865
   * - ``clk_dmd``
     - fast
     - 79
     - 0.778
     - 0.773 to 0.783
     - 0.010
     - 0.783

The skew among the registers outside the schedule is the spread of the row
"outside the schedule".  The limit is 0.6 ns, and no register may be
clocked later than 2.7 ns.

Skew schedule
-------------

Offsets are measured from the mean arrival of the pin's own clock.  They are
made of buffer delay and scale with the corner.  The plan's first estimates
were -0.40 ns slow and -0.20 ns fast for the SRAM clock pins and -0.30 ns and
-0.15 ns for the east output registers.  The tree as built gives the planned
values in the table, and every offset must stay within 150 ps of them in
extracted timing.

The first tree's offsets are group means on the placed design with
estimated wires, from the clock tree stage's report.  The measured offsets
are group means in extracted timing, from the flow's final clock report.
The last column is the largest distance of a single pin from its planned
offset at either corner.  The clock pins of bank 6 come out at -0.58 ns at
the slow corner, 176 ps earlier than planned and over the 150 ps that the
plan allows, and those of bank 5 at -0.53 ns.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - pins
     - planned, slow / fast (ns)
     - first tree, estimated (ns)
     - measured, slow / fast (ns)
     - worst pin error (ps)
   * - bank clock pins
     - ``clk_core``
     - 16
     - -0.40 / -0.20
     - -0.435 / -0.172
     - -0.446 / -0.178
     - 176
   * - FIFO port B
     - ``clk_core``
     - 1
     - -0.40 / -0.20
     - -0.440 / -0.187
     - -0.390 / -0.155
     - 45
   * - FIFO port A
     - ``clk_dmd``
     - 1
     - -0.40 / -0.20
     - -0.450 / -0.192
     - -0.429 / -0.183
     - 29
   * - east output registers
     - ``clk_core``
     - 42
     - -0.30 / -0.15
     - -0.304 / -0.108
     - -0.286 / -0.094
     - 62
   * - long-code state
     - ``clk_core``
     - 42
     - +0.00 / +0.00
     - +0.045 / +0.021
     - -0.003 / -0.006
     - 133
   * - lane word registers
     - ``clk_core``
     - 256
     - +0.00 / +0.00
     - -0.010 / -0.006
     - -0.003 / -0.005
     - 79

The groups with a planned offset of 0 are ordinary sinks of the tree, and
their rows only show where the tree put them.  The paths behind each group
are:

.. list-table::
   :header-rows: 1

   * - group
     - path behind the offset
   * - bank clock pins
     - macro read (6.62 ns clock to output at the slow corner) into the
       read-data register beside the macro; the early clock also cuts the
       write port's input hold of about 1.0 ns on ``B_DIN`` and ``B_BM``
   * - FIFO port B
     - the FIFO's read into ``clk_core``, as for the banks
   * - FIFO port A
     - the input hold of the FIFO's write port on ``clk_dmd``
   * - east output registers
     - the pin-referenced 65% output budget of the ``dec_*`` ports, which
       leaves at most 2.04 ns of insertion at these registers
   * - long-code state
     - the one-cycle state loop of ``u_lc.code_state``, held at the mean
   * - lane word registers
     - the one-cycle forwarding loop through ``merged`` and ``fetched`` of
       each lane, held at the mean

``dec_ready`` drives the registered ready of the readout and the load
enable of the east output registers.  Its port is referenced to the clock
pin, so its hold check needs nearly a whole fast-corner insertion of delay
cells.  The registered ready, which is clocked at the mean, gets a buffer of
its own on ``dec_ready`` before repair, so that its delay cells stay off the
load enable, whose registers are clocked 0.30 ns early and whose setup is
short.

Building the offsets
--------------------

The scheduled sinks are disconnected before the tree is built.  Afterwards
each macro's clock pins on one clock, and each register group, get a branch:
a leaf ``sg13g2_buf_8`` over each cluster of at most eight sinks, beside
them, and one ``sg13g2_buf_8`` over the leaves.  The upper buffer is moved
beside the driver of a tap, a net of the same clock's tree that can take one
more load.  The taps within 1,600 um are ranked by an estimate of the
arrival they give (the arrival at the tap's driver, 0.3 ns for the branch
and 0.2 ns for each millimetre of wire), and the best ten are tried in turn
on the placed design.  Each branch keeps the tap whose measured offsets at
the two corners come nearest the plan.  A long wire to the tap ends at the
leaf buffer, never at a macro pin.

The branches' wires do not scale with the corner as the buffers do, so a
branch with a long wire reaches less of its slow offset at the fast corner.
The trial at both corners prefers taps with short wires for this reason.

Routing moves the offsets by up to 0.15 ns from the tree stage's estimate.
The ECO stage measures every macro branch in extracted timing, and a branch
that arrives more than 0.10 ns earlier than planned at the slow corner gets
one ``sg13g2_buf_4`` ahead of its upper buffer for each 0.12 ns.  A branch
that arrives late is left as it is.

Hold cells
----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - hold cells
     - 212
   * - hold-cell area
     - 3,462 um2
   * - standard-cell area
     - 604,400 um2
   * - share
     - 0.57%

The budget for hold cells is 8% of the standard-cell area.
