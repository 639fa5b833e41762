Clocking
========

``harq_combiner`` has one clock tree for each of its clock ports.
``clk_core`` and ``clk_cfg`` enter in the north gap between banks 1 and 2,
and ``clk_dmd`` on the west edge beside the demodulator pins.  The three
trees are brought to one insertion delay, and the SRAM clock pins and the
east output registers are then attached to them earlier than the registers,
by the offsets of the skew schedule below.  The tree is built after the scan
chains are stitched and before global routing.  The figures below are from
the final layout of run 11 in the runs table, with the flow's extracted
parasitics, unless a table names another run.

Trees
-----

The tree builder clusters the registers in groups of at most eight, because
the kit's Liberty limits every output to a fanout of eight and that limit
binds clock nets too.  It places an ``sg13g2_buf_8`` at most every 200 um,
which gives a ``clk_core`` tree of 9 to 10 levels.  Four repairs follow the
builder:

- a net with more than eight loads, which the builder leaves where an upper
  level is too short to buffer, gets its loads in clusters of eight under
  buffers of their own
- a register or clock gate that the builder puts on an upper net beside
  that net's buffers gets a leaf buffer of its own, so that every sink of a
  tree sits under the same number of buffers
- a buffer that the builder places on the far side of a macro from the
  driver of its net is moved to another net of the same level (whose driver
  arrival is within 50 ps) that reaches it without crossing a macro and
  over a shorter distance
- a register or clock gate that an upper level reaches directly, with a
  slew over 150 ps at the slow corner, gets a buffer beside it

The last repair runs again on the estimates of global routing.

Clock wires
-----------

A trunk net is a clock net that drives only buffers: the port nets, the
delay chains and every level above the leaf buffers, including the upper
net of each branch of the skew schedule.  Trunk nets carry the rule
``clock_trunk``, with twice the spacing of Metal4 and Metal5 (0.42 um) at
their default width, and global routing keeps them on those two layers.
Wider trunk wires are not used, because the extraction then left some
trunk nets without complete parasitics.  The leaf nets, which reach registers, clock gates and macro clock
pins, are routed on Metal2 to Metal5 like signals.  The stages before
extraction estimate every clock wire with the mean resistance and
capacitance of Metal4 and Metal5.

Over a macro the upper layers are blocked, so a trunk net whose driver and
load lie on opposite sides of a macro is routed around it, often over twice
its estimated length.  The repair of the tree above and the choice of taps
below avoid such nets.

Margins
-------

The limits of the specification apply at the slow corner in extracted
timing, and the offsets at both corners.  The tree is built to tighter
limits, judged in the flow's own extracted timing of the routed design, so
that sign-off's extraction and later changes of routing stay inside the
specification.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - design limit
   * - skew among the registers outside the schedule
     - 0.60 ns
     - 0.45 ns
   * - distance of every scheduled offset from its plan
     - 150 ps
     - 100 ps
   * - latest clock pin, offsets included
     - 2.7 ns
     - 2.7 ns
   * - ``clk_core`` mean at the slow corner
     - 2.2 ns
     - 2.2 ns

In run 08 the skew grew by 0.18 ns from the clock tree stage's estimate to
the flow's extracted timing and by another 0.06 ns in sign-off's, and the
worst bank clock pin went from 87 ps to 176 ps off its plan.  The design
limits keep 0.15 ns and 50 ps of such changes in hand.  The planned offsets
stay as planned, and the tree is changed to meet them.  In run 11 the skew
was 0.316 ns and the worst offset 78 ps from its plan, in the extracted
timing of the project's checks.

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
     - 1.798
     - 1.683 to 1.999
     - 0.316
     - 1.999
   * - ``clk_core``
     - fast
     - 5051
     - 0.768
     - 0.706 to 0.875
     - 0.169
     - 0.875
   * - ``clk_cfg``
     - slow
     - 120
     - 1.877
     - 1.864 to 1.898
     - 0.034
     - 1.898
   * - ``clk_cfg``
     - fast
     - 120
     - 0.790
     - 0.781 to 0.802
     - 0.021
     - 0.802
   * - ``clk_dmd``
     - slow
     - 79
     - 1.858
     - 1.849 to 1.869
     - 0.020
     - 1.869
   * - ``clk_dmd``
     - fast
     - 79
     - 0.781
     - 0.776 to 0.786
     - 0.010
     - 0.786

The skew among the registers outside the schedule is the spread of the row
"outside the schedule", and it is held to the limits under Margins.

Skew schedule
-------------

Offsets are measured from the mean arrival of the pin's own clock.  They are
made of buffer delay and scale with the corner, so each is planned at both
corners.  The plan is kept in ``flow/skew_schedule.csv``, with one row for
each of the 18 SRAM clock pins and one for each register group that the tree
offsets or holds at the mean.  The clock-tree stage, the ECO stage and the
offset check all read this file.  Rows that hang are held off the tree and
attached to it at their offset, and rows on the tree are only measured.  The
rows of one branch share its upper buffer, which keeps the two clock pins of
a bank together.

The file has a header line and these columns:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``row``
     - the row's name
   * - ``instances``, ``pin``
     - instance patterns, matched against names without escapes, and the
       clock pin of each
   * - ``branch``
     - the branch that the row's pins share
   * - ``slow_ns``, ``fast_ns``
     - the planned offset at each corner
   * - ``kind``
     - ``hang`` or ``tree``
   * - ``setup_from``, ``setup_to``, ``hold_from``, ``hold_to``
     - the ends of the setup path that the offset relieves and of the hold
       path whose check it moves, as patterns of ``instance/pin`` or of
       ports; ``*`` is any end and ``-`` means the row has no such path

The planned values come from the paths behind them and are not moved toward
what a tree gives.  Every pin of a row that hangs, and the mean of a row on
the tree, must stay within 150 ps of the plan in extracted timing.  The design
aims at 100 ps, and the offset check reports each row's error against that
margin as well.

.. list-table::
   :header-rows: 1

   * - rows
     - planned, slow / fast (ns)
     - path behind the offset
   * - bank port A (read)
     - -0.40 / -0.20
     - macro read (6.62 ns clock to output at the slow corner) into the
       read-data register beside the macro; the early clock also cuts the
       input hold of the read address and enables
   * - bank port B (write)
     - -0.40 / -0.20
     - port B only writes, so no setup path gains; the early clock cuts the
       write port's input hold of about 1.0 ns on ``B_DIN`` and ``B_BM``
   * - FIFO port A (write, ``clk_dmd``)
     - -0.40 / -0.20
     - the input hold of the FIFO's write port
   * - FIFO port B (read, ``clk_core``)
     - -0.40 / -0.20
     - the FIFO's read into ``clk_core``, as for the banks
   * - east output registers
     - -0.30 / -0.15
     - the pin-referenced 65% output budget of the ``dec_*`` ports, which
       leaves at most 2.04 ns of insertion at these registers
   * - long-code state
     - 0 / 0
     - the one-cycle state loop of ``u_lc.code_state``, held at the mean
   * - lane forwarding registers
     - 0 / 0
     - the one-cycle forwarding loop through ``merged`` and ``fetched`` of
       each lane, held at the mean
   * - readout ready register
     - 0 / 0
     - the pin-referenced input ``dec_ready`` into
       ``u_readout.ready_before``, held at the mean

The table below gives each row as built.  The measured offset is the mean of
the row's pins, and the error is that of its worst pin where the row hangs
and that of the mean where it is on the tree.  The setup path is the worst
path that the offset relieves, at the slow corner, and the hold path the
worst one whose check it moves, at the fast corner.

.. skew schedule table begin

This table is generated by ``flow/schedule_table.py`` from
``flow/skew_schedule.csv`` and the extracted timing of run 11.

.. list-table::
   :header-rows: 1

   * - row
     - clock
     - planned, slow / fast (ns)
     - measured, slow / fast (ns)
     - error, slow / fast (ps)
     - setup path relieved, slack at slow (ns)
     - hold path moved, slack at fast (ns)
   * - bank 0 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.478 / -0.203
     - -78 / -3
     - ``g_bank[0].u_bank.u_sram.u_macro/A_DOUT[26]`` to ``bank_rd_data[26]$_DFF_P_/D``, +1.493
     - ``g_lane[0].u_lane.rd_addr[6]$_DFF_PN0_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/A_ADDR[6]``, +0.453
   * - bank 0 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.478 / -0.203
     - -78 / -3
     - none
     - ``g_bank[0].u_bank.u_sram.b_en$_DFF_PN0_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/B_MEN``, +0.095
   * - bank 1 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.458 / -0.198
     - -58 / +2
     - ``g_bank[1].u_bank.u_sram.u_macro/A_DOUT[28]`` to ``bank_rd_data[60]$_DFF_P_/D``, +1.457
     - ``g_lane[3].u_lane.rd_addr[0]$_DFF_PN0_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/A_ADDR[0]``, +0.270
   * - bank 1 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.458 / -0.198
     - -57 / +2
     - none
     - ``g_bank[1].u_bank.u_sram.b_wdata[30]$_SDFFCE_PN0P_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/B_DIN[30]``, +0.083
   * - bank 2 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.430 / -0.173
     - -30 / +27
     - ``g_bank[2].u_bank.u_sram.u_macro/A_DOUT[2]`` to ``bank_rd_data[66]$_DFF_P_/D``, +1.487
     - ``readout_rd_addr[4]$_DFFE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/A_ADDR[4]``, +0.241
   * - bank 2 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.429 / -0.173
     - -29 / +27
     - none
     - ``g_bank[2].u_bank.u_sram.b_wdata[28]$_SDFFCE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/B_DIN[28]``, +0.094
   * - bank 3 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.449 / -0.170
     - -49 / +30
     - ``g_bank[3].u_bank.u_sram.u_macro/A_DOUT[2]`` to ``bank_rd_data[98]$_DFF_P_/D``, +1.451
     - ``readout_rd_addr[5]$_DFFE_PN0P_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/A_ADDR[5]``, +0.206
   * - bank 3 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.449 / -0.170
     - -49 / +30
     - none
     - ``g_bank[3].u_bank.u_sram.b_wdata[31]$_SDFFCE_PN0P_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/B_DIN[31]``, +0.067
   * - bank 4 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.423 / -0.170
     - -23 / +30
     - ``g_bank[4].u_bank.u_sram.u_macro/A_DOUT[6]`` to ``bank_rd_data[134]$_DFF_P_/D``, +1.587
     - ``readout_rd_addr[3]$_DFFE_PN0P_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/A_ADDR[3]``, +0.224
   * - bank 4 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.423 / -0.170
     - -23 / +30
     - none
     - ``g_bank[4].u_bank.u_sram.b_addr[3]$_DFFE_PN0P_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/B_ADDR[3]``, +0.060
   * - bank 5 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.433 / -0.175
     - -33 / +25
     - ``g_bank[5].u_bank.u_sram.u_macro/A_DOUT[28]`` to ``bank_rd_data[188]$_DFF_P_/D``, +1.451
     - ``g_lane[1].u_lane.bank[13]$_DFF_PN0_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/A_ADDR[0]``, +0.398
   * - bank 5 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.432 / -0.174
     - -32 / +26
     - none
     - ``g_bank[5].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/B_DIN[2]``, +0.030
   * - bank 6 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.441 / -0.204
     - -41 / -4
     - ``g_bank[6].u_bank.u_sram.u_macro/A_DOUT[15]`` to ``bank_rd_data[207]$_DFF_P_/D``, +1.458
     - ``g_lane[2].u_lane.rd_addr[3]$_DFF_PN0_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/A_ADDR[3]``, +0.281
   * - bank 6 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.441 / -0.204
     - -41 / -4
     - none
     - ``g_bank[6].u_bank.u_sram.b_wdata[31]$_SDFFCE_PN0P_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/B_DIN[31]``, +0.028
   * - bank 7 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.453 / -0.187
     - -53 / +13
     - ``g_bank[7].u_bank.u_sram.u_macro/A_DOUT[13]`` to ``bank_rd_data[237]$_DFF_P_/D``, +1.677
     - ``g_lane[1].u_lane.bank[12]$_DFF_PN0_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/A_ADDR[0]``, +0.427
   * - bank 7 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.453 / -0.187
     - -53 / +13
     - none
     - ``g_bank[7].u_bank.u_sram.b_addr[6]$_DFFE_PN0P_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/B_ADDR[6]``, +0.082
   * - FIFO port A
     - ``clk_dmd``
     - -0.40 / -0.20
     - -0.457 / -0.194
     - -57 / +6
     - none
     - ``u_fifo.u_sram.a_addr[4]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/A_ADDR[4]``, +0.048
   * - FIFO port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.433 / -0.200
     - -33 / +0
     - ``u_fifo.u_sram.u_macro/B_DOUT[22]`` to ``u_fifo.g_buffer[0].kept[22]$_DFF_P_/D``, +1.393
     - ``u_fifo.rd_ptr[5]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/B_ADDR[5]``, +0.066
   * - east output registers
     - ``clk_core``
     - -0.30 / -0.15
     - -0.330 / -0.137
     - -38 / +19
     - ``dec_data[6]$_DFFE_PN0P_/Q`` to ``dec_data[6]``, +0.153
     - ``dec_data[30]$_DFFE_PN0P_/Q`` to ``dec_data[30]``, +0.742
   * - long-code state
     - ``clk_core``
     - +0.00 / +0.00
     - +0.001 / -0.003
     - +1 / -3
     - ``u_lc.code_state[41]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[10]$_DFFE_PN0P_/D``, +4.003
     - ``u_lc.code_state[21]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[21]$_DFFE_PN0P_/D``, +0.265
   * - lane forwarding registers
     - ``clk_core``
     - +0.00 / +0.00
     - +0.012 / +0.003
     - +12 / +3
     - ``g_lane[3].u_lane.merged[25]$_DFF_P_/Q`` to ``g_lane[3].u_lane.merged[26]$_DFF_P_/D``, +3.386
     - ``g_lane[1].u_lane.merged[26]$_DFF_P_/Q`` to ``g_lane[1].u_lane.fetched[26]$_DFF_P_/D``, +0.221
   * - readout ready register
     - ``clk_core``
     - +0.00 / +0.00
     - +0.057 / +0.023
     - +57 / +23
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +1.280
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +0.267

The largest error is -78 ps, for bank 0 port A and bank 0 port B at the slow
corner.

.. skew schedule table end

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
on the placed design.  A tap whose driver would reach the branch only
around a macro is tried only when no other tap is in reach.  Each branch keeps the tap whose measured offsets at
the two corners come nearest the plan.  A long wire to the tap ends at the
leaf buffer, never at a macro pin.

The branches' wires do not scale with the corner as the buffers do, so a
branch with a long wire reaches less of its slow offset at the fast corner.
The trial at both corners prefers taps with short wires for this reason.

Routing moves the offsets from the tree stage's estimate, most where an
upper net of a branch is long.  The ECO stage measures every macro branch in extracted timing, and a branch
that arrives more than 0.10 ns earlier than planned at the slow corner gets
one ``sg13g2_buf_4`` ahead of its upper buffer for each 0.12 ns.  A branch
that arrives late is left as it is.

Hold cells
----------

The hold cells of run 11's final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - hold cells
     - 370
   * - hold-cell area
     - 6,042 um2
   * - standard-cell area
     - 616,032 um2
   * - share
     - 0.98%

The budget for hold cells is 8% of the standard-cell area.

Release 1.2: the 122.88 MHz grade
---------------------------------

The grade, ``harq_combiner_122m88``, is laid out anew with the stages above
and the settings of ``flow/grade_122m88.tcl``; it has a skew schedule file
of its own, ``flow/skew_schedule_122m88.csv``, whose rows are those of the
release: the SRAM clock pins at -0.40 / -0.20 ns and the east output
registers at -0.30 / -0.15 ns from the mean, slow / fast.  The figures in
this section are from the grade's layout of run 20 in the runs table (the
same database as run 18b), from the project's checks with the flow's
extracted parasitics where not said otherwise.

The east budgets at 8.138 ns need a lower absolute insertion of the whole
``clk_core`` tree (the plan's section on the grade, and finding G1 of the
design review).  The grade's tree builder places ``sg13g2_buf_16`` at most
every 600 um above leaf clusters of ``sg13g2_buf_8``, and the port buffers
and the splits of overfull nets are ``sg13g2_buf_16`` as well; everything
else of the tree stage is the release's, including the trunk rule of twice
the spacing at the default width.  ``clk_cfg`` and ``clk_dmd`` are brought
to the lower ``clk_core`` mean by their port chains, as in the release.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 13)
     - grade (run 20)
   * - ``clk_core`` mean, slow / fast
     - 1.798 / 0.768 ns
     - 1.521 / 0.703 ns
   * - east output registers, slow / fast
     - 1.468 / 0.631 ns
     - 1.145 / 0.543 ns
   * - east offset from the mean, slow / fast
     - -0.330 / -0.137 ns
     - -0.377 / -0.160 ns
   * - skew outside the schedule, slow
     - 0.316 ns
     - 0.416 ns
   * - latest clock pin, slow
     - 1.999 ns
     - 1.718 ns
   * - worst offset error against the plan
     - 78 ps
     - 94 ps
   * - hold cells, share of the standard-cell area
     - 370, 0.98%
     - 382, 0.98%

With the grade's own pins (run 18a) the same settings gave a mean of
1.443 / 0.673 ns and a skew of 0.317 ns; with release 1.0's pins, which the
grade must keep, the clock ports stand elsewhere in the north gap and the
tree came out 0.078 ns slower and 0.10 ns wider.  The skew and the worst
offset error are within 34 ps and 6 ps of the design limits.

The planned mean of the grade is 1.50 ns at the slow corner (release 1.0's
1.798 ns less the 0.30 ns that the plan asks for); the insertion check of
``make grade-checks`` reports the measured mean beside it, as it does the
release's 2.2 ns, and holds every clock pin to the specification's 2.7 ns.  The trunk was not widened:
in the release, trunk nets at twice the width came out of the checks'
extraction without complete parasitics (section "Clock wires"), and the
larger buffers reached the plan without it.

The table below gives each row of the grade's schedule as built, in the
same form as the release's.

.. skew schedule table 122m88 begin

This table is generated by ``flow/schedule_table.py`` from
``flow/skew_schedule_122m88.csv`` and the extracted timing of run 20.

.. list-table::
   :header-rows: 1

   * - row
     - clock
     - planned, slow / fast (ns)
     - measured, slow / fast (ns)
     - error, slow / fast (ps)
     - setup path relieved, slack at slow (ns)
     - hold path moved, slack at fast (ns)
   * - bank 0 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.428 / -0.210
     - -28 / -10
     - ``g_bank[0].u_bank.u_sram.u_macro/A_DOUT[23]`` to ``bank_rd_data[23]$_DFF_P_/D``, +0.942
     - ``g_lane[0].u_lane.rd_addr[8]$_DFF_PN0_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/A_ADDR[8]``, +0.478
   * - bank 0 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.428 / -0.210
     - -28 / -10
     - none
     - ``g_bank[0].u_bank.u_sram.b_wdata[23]$_SDFFCE_PN0P_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/B_DIN[23]``, +0.103
   * - bank 1 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.417 / -0.197
     - -17 / +3
     - ``g_bank[1].u_bank.u_sram.u_macro/A_DOUT[30]`` to ``bank_rd_data[62]$_DFF_P_/D``, +0.929
     - ``g_lane[0].u_lane.rd_addr[1]$_DFF_PN0_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/A_ADDR[1]``, +0.300
   * - bank 1 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.417 / -0.197
     - -17 / +3
     - none
     - ``g_bank[1].u_bank.u_sram.b_wdata[3]$_SDFFCE_PN0P_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/B_DIN[3]``, +0.089
   * - bank 2 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.400 / -0.192
     - +0 / +8
     - ``g_bank[2].u_bank.u_sram.u_macro/A_DOUT[0]`` to ``bank_rd_data[64]$_DFF_P_/D``, +1.027
     - ``readout_rd_addr[7]$_DFFE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/A_ADDR[7]``, +0.296
   * - bank 2 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.400 / -0.192
     - +0 / +8
     - none
     - ``g_bank[2].u_bank.u_sram.b_wdata[0]$_SDFFCE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/B_DIN[0]``, +0.175
   * - bank 3 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.404 / -0.196
     - -4 / +5
     - ``g_bank[3].u_bank.u_sram.u_macro/A_DOUT[26]`` to ``bank_rd_data[122]$_DFF_P_/D``, +1.001
     - ``readout_rd_addr[3]$_DFFE_PN0P_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/A_ADDR[3]``, +0.279
   * - bank 3 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.404 / -0.195
     - -4 / +5
     - none
     - ``g_bank[3].u_bank.u_sram.b_wdata[25]$_SDFFCE_PN0P_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/B_DIN[25]``, +0.127
   * - bank 4 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.404 / -0.192
     - -4 / +8
     - ``g_bank[4].u_bank.u_sram.u_macro/A_DOUT[0]`` to ``bank_rd_data[128]$_DFF_P_/D``, +1.007
     - ``readout_rd_addr[1]$_DFFE_PN0P_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/A_ADDR[1]``, +0.261
   * - bank 4 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.404 / -0.192
     - -4 / +8
     - none
     - ``g_bank[4].u_bank.u_sram.b_wdata[8]$_SDFFCE_PN0P_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/B_DIN[8]``, +0.087
   * - bank 5 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.446 / -0.216
     - -46 / -16
     - ``g_bank[5].u_bank.u_sram.u_macro/A_DOUT[29]`` to ``bank_rd_data[189]$_DFF_P_/D``, +1.029
     - ``g_lane[1].u_lane.rd_addr[3]$_DFF_PN0_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/A_ADDR[3]``, +0.304
   * - bank 5 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.446 / -0.216
     - -46 / -16
     - none
     - ``g_bank[5].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/B_DIN[2]``, +0.089
   * - bank 6 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.415 / -0.208
     - -15 / -8
     - ``g_bank[6].u_bank.u_sram.u_macro/A_DOUT[15]`` to ``bank_rd_data[207]$_DFF_P_/D``, +0.945
     - ``g_lane[0].u_lane.rd_addr[5]$_DFF_PN0_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/A_ADDR[5]``, +0.250
   * - bank 6 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.415 / -0.208
     - -15 / -8
     - none
     - ``g_bank[6].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/B_DIN[2]``, +0.021
   * - bank 7 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.394 / -0.201
     - +6 / -1
     - ``g_bank[7].u_bank.u_sram.u_macro/A_DOUT[2]`` to ``bank_rd_data[226]$_DFF_P_/D``, +0.995
     - ``g_lane[3].u_lane.rd_addr[1]$_DFF_PN0_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/A_ADDR[1]``, +0.414
   * - bank 7 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.394 / -0.201
     - +6 / -1
     - none
     - ``g_bank[7].u_bank.u_sram.b_wdata[7]$_SDFFCE_PN0P_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/B_DIN[7]``, +0.109
   * - FIFO port A
     - ``clk_dmd``
     - -0.40 / -0.20
     - -0.447 / -0.206
     - -47 / -6
     - none
     - ``u_fifo.u_sram.a_addr[3]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/A_ADDR[3]``, +0.066
   * - FIFO port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.427 / -0.207
     - -27 / -7
     - ``u_fifo.u_sram.u_macro/B_DOUT[28]`` to ``u_fifo.g_buffer[0].kept[28]$_DFF_P_/D``, +0.939
     - ``u_fifo.rd_ptr[4]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/B_ADDR[4]``, +0.198
   * - east output registers
     - ``clk_core``
     - -0.30 / -0.15
     - -0.377 / -0.160
     - -94 / -22
     - ``dec_data[7]$_DFFE_PN0P_/Q`` to ``dec_data[7]``, +0.228
     - ``dec_tag[0]$_DFFE_PN0P_/Q`` to ``dec_tag[0]``, +0.676
   * - long-code state
     - ``clk_core``
     - +0.00 / +0.00
     - +0.022 / -0.003
     - +22 / -3
     - ``u_lc.code_state[39]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[6]$_DFFE_PN0P_/D``, +3.178
     - ``u_lc.code_state[6]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[6]$_DFFE_PN0P_/D``, +0.258
   * - lane forwarding registers
     - ``clk_core``
     - +0.00 / +0.00
     - +0.037 / +0.021
     - +37 / +21
     - ``g_lane[2].u_lane.merged[16]$_SDFF_PP1_/Q`` to ``g_lane[2].u_lane.merged[16]$_SDFF_PP1_/D``, +2.668
     - ``g_lane[0].u_lane.merged[31]$_DFF_P_/Q`` to ``g_lane[0].u_lane.fetched[31]$_DFF_P_/D``, +0.229
   * - readout ready register
     - ``clk_core``
     - +0.00 / +0.00
     - -0.014 / -0.009
     - -14 / -10
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +1.183
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +0.204

The largest error is -94 ps, for east output registers at the slow corner.

.. skew schedule table 122m88 end

Release 1.3: spare cells
------------------------

Release 1.3 builds its tree with the grade's settings and schedule
(``flow/grade_122m88.tcl``, ``flow/skew_schedule_122m88.csv``) on a placement
that holds 32 fixed spare clusters.  Their 64 flops are free sinks, 61 on
``clk_core`` and 3 on ``clk_cfg``, balanced with the other registers, and
count in the skew and the means below.  The figures are the project's
checks on run 22's database.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 20)
     - release 1.3 (run 22)
   * - ``clk_core`` mean, slow / fast
     - 1.521 / 0.703 ns
     - 1.456 / 0.684 ns
   * - skew outside the schedule, slow
     - 0.416 ns
     - 0.349 ns
   * - latest clock pin, slow
     - 1.718 ns
     - 1.652 ns
   * - worst offset error against the plan
     - 94 ps
     - 54 ps
   * - hold cells, share of the standard-cell area
     - 382, 0.98%
     - 377, 0.95%

The tree came out lower and narrower than release 1.2's with the same
netlist, settings and pins.  The placement differs everywhere once the
spares are fixed, and the tree builder's clusters follow the placement; no
other cause was looked for.  The same clocks
serve the 115 MHz configuration, since no arrival depends on the period; its
checks (``make spares-checks-115m``) differ only in the planned mean of
2.2 ns that the insertion check reports.

The table below gives each row of the schedule as built in release 1.3.

.. skew schedule table spares begin

This table is generated by ``flow/schedule_table.py`` from
``flow/skew_schedule_122m88.csv`` and the extracted timing of run 22.

.. list-table::
   :header-rows: 1

   * - row
     - clock
     - planned, slow / fast (ns)
     - measured, slow / fast (ns)
     - error, slow / fast (ps)
     - setup path relieved, slack at slow (ns)
     - hold path moved, slack at fast (ns)
   * - bank 0 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.434 / -0.211
     - -34 / -11
     - ``g_bank[0].u_bank.u_sram.u_macro/A_DOUT[31]`` to ``bank_rd_data[31]$_DFF_P_/D``, +0.940
     - ``g_lane[2].u_lane.rd_addr[5]$_DFF_PN0_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/A_ADDR[5]``, +0.505
   * - bank 0 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.434 / -0.211
     - -34 / -11
     - none
     - ``g_bank[0].u_bank.u_sram.b_wdata[27]$_SDFFCE_PN0P_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/B_DIN[27]``, +0.109
   * - bank 1 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.427 / -0.217
     - -27 / -17
     - ``g_bank[1].u_bank.u_sram.u_macro/A_DOUT[1]`` to ``bank_rd_data[33]$_DFF_P_/D``, +0.926
     - ``g_lane[3].u_lane.rd_addr[4]$_DFF_PN0_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/A_ADDR[4]``, +0.267
   * - bank 1 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.427 / -0.217
     - -27 / -17
     - none
     - ``g_bank[1].u_bank.u_sram.b_wdata[1]$_SDFFCE_PN0P_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/B_DIN[1]``, +0.105
   * - bank 2 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.370 / -0.165
     - +30 / +35
     - ``g_bank[2].u_bank.u_sram.u_macro/A_DOUT[0]`` to ``bank_rd_data[64]$_DFF_P_/D``, +0.979
     - ``readout_rd_addr[5]$_DFFE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/A_ADDR[5]``, +0.358
   * - bank 2 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.369 / -0.165
     - +31 / +36
     - none
     - ``g_bank[2].u_bank.u_sram.b_wdata[0]$_SDFFCE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/B_DIN[0]``, +0.117
   * - bank 3 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.447 / -0.219
     - -47 / -19
     - ``g_bank[3].u_bank.u_sram.u_macro/A_DOUT[2]`` to ``bank_rd_data[98]$_DFF_P_/D``, +1.041
     - ``readout_rd_addr[0]$_DFFE_PN0P_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/A_ADDR[0]``, +0.301
   * - bank 3 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.446 / -0.219
     - -46 / -19
     - none
     - ``g_bank[3].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/B_DIN[2]``, +0.177
   * - bank 4 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.417 / -0.200
     - -17 / -0
     - ``g_bank[4].u_bank.u_sram.u_macro/A_DOUT[0]`` to ``bank_rd_data[128]$_DFF_P_/D``, +1.017
     - ``readout_rd_addr[8]$_DFFE_PN0P_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/A_ADDR[8]``, +0.360
   * - bank 4 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.417 / -0.200
     - -17 / -0
     - none
     - ``g_bank[4].u_bank.u_sram.b_wdata[7]$_SDFFCE_PN0P_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/B_DIN[7]``, +0.113
   * - bank 5 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.402 / -0.203
     - -2 / -3
     - ``g_bank[5].u_bank.u_sram.u_macro/A_DOUT[26]`` to ``bank_rd_data[186]$_DFF_P_/D``, +0.916
     - ``g_lane[1].u_lane.rd_addr[3]$_DFF_PN0_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/A_ADDR[3]``, +0.212
   * - bank 5 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.402 / -0.203
     - -2 / -3
     - none
     - ``g_bank[5].u_bank.u_sram.b_addr[5]$_DFFE_PN0P_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/B_ADDR[5]``, +0.043
   * - bank 6 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.382 / -0.196
     - +18 / +5
     - ``g_bank[6].u_bank.u_sram.u_macro/A_DOUT[23]`` to ``bank_rd_data[215]$_DFF_P_/D``, +0.900
     - ``g_lane[0].u_lane.rd_addr[4]$_DFF_PN0_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/A_ADDR[4]``, +0.201
   * - bank 6 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.382 / -0.196
     - +18 / +5
     - none
     - ``g_bank[6].u_bank.u_sram.b_wdata[14]$_SDFFCE_PN0P_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/B_DIN[14]``, +0.011
   * - bank 7 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.454 / -0.222
     - -54 / -21
     - ``g_bank[7].u_bank.u_sram.u_macro/A_DOUT[0]`` to ``bank_rd_data[224]$_DFF_P_/D``, +1.072
     - ``readout_rd_addr[8]$_DFFE_PN0P_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/A_ADDR[8]``, +0.381
   * - bank 7 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.454 / -0.222
     - -54 / -21
     - none
     - ``g_bank[7].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/B_DIN[2]``, +0.177
   * - FIFO port A
     - ``clk_dmd``
     - -0.40 / -0.20
     - -0.453 / -0.208
     - -53 / -8
     - none
     - ``u_fifo.u_sram.a_addr[3]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/A_ADDR[3]``, +0.074
   * - FIFO port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.408 / -0.186
     - -8 / +14
     - ``u_fifo.u_sram.u_macro/B_DOUT[19]`` to ``u_fifo.g_buffer[0].kept[19]$_DFF_P_/D``, +0.886
     - ``u_fifo.rd_ptr[5]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/B_ADDR[5]``, +0.043
   * - east output registers
     - ``clk_core``
     - -0.30 / -0.15
     - -0.350 / -0.155
     - -53 / -8
     - ``dec_data[7]$_DFFE_PN0P_/Q`` to ``dec_data[7]``, +0.419
     - ``dec_data[23]$_DFFE_PN0P_/Q`` to ``dec_data[23]``, +0.649
   * - long-code state
     - ``clk_core``
     - +0.00 / +0.00
     - +0.040 / +0.014
     - +40 / +14
     - ``u_lc.code_state[39]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[3]$_DFFE_PN0P_/D``, +3.122
     - ``u_lc.code_state[30]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[30]$_DFFE_PN0P_/D``, +0.258
   * - lane forwarding registers
     - ``clk_core``
     - +0.00 / +0.00
     - +0.028 / +0.020
     - +28 / +20
     - ``g_lane[0].u_lane.merged[24]$_SDFF_PP1_/Q`` to ``g_lane[0].u_lane.merged[24]$_SDFF_PP1_/D``, +3.064
     - ``g_lane[1].u_lane.merged[24]$_SDFF_PP1_/Q`` to ``g_lane[1].u_lane.fetched[24]$_DFF_P_/D``, +0.194
   * - readout ready register
     - ``clk_core``
     - +0.00 / +0.00
     - -0.011 / -0.018
     - -11 / -18
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +1.274
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +0.183

The largest error is -54 ps, for bank 7 port A, bank 7 port B, FIFO port A
and east output registers at the slow corner.

.. skew schedule table spares end

Release 1.4: a metal-only change
--------------------------------

Release 1.4 keeps release 1.3's clock tree cell for cell and wire for wire:
the frozen check holds the tree and every mask above Metal3.  Its flop for
``ERROR`` bit 6 is the spare ``spare_29_sdfrbpq_1_1``, already a
``clk_core`` sink on leaf ``clknet_leaf_81_clk_core_regs``.  The rerouted
signal nets on Metal2 and Metal3 change the coupling near a few clock wires,
so the arrivals move by a few tenths of a picosecond.  The table below gives
the schedule as built in release 1.4.

.. skew schedule table dec_held begin

This table is generated by ``flow/schedule_table.py`` from
``flow/skew_schedule_122m88.csv`` and the extracted timing of run 24.

.. list-table::
   :header-rows: 1

   * - row
     - clock
     - planned, slow / fast (ns)
     - measured, slow / fast (ns)
     - error, slow / fast (ps)
     - setup path relieved, slack at slow (ns)
     - hold path moved, slack at fast (ns)
   * - bank 0 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.434 / -0.211
     - -34 / -11
     - ``g_bank[0].u_bank.u_sram.u_macro/A_DOUT[31]`` to ``bank_rd_data[31]$_DFF_P_/D``, +0.940
     - ``g_lane[2].u_lane.rd_addr[5]$_DFF_PN0_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/A_ADDR[5]``, +0.505
   * - bank 0 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.434 / -0.211
     - -34 / -11
     - none
     - ``g_bank[0].u_bank.u_sram.b_wdata[27]$_SDFFCE_PN0P_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/B_DIN[27]``, +0.109
   * - bank 1 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.427 / -0.217
     - -27 / -17
     - ``g_bank[1].u_bank.u_sram.u_macro/A_DOUT[1]`` to ``bank_rd_data[33]$_DFF_P_/D``, +0.925
     - ``g_lane[3].u_lane.rd_addr[4]$_DFF_PN0_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/A_ADDR[4]``, +0.267
   * - bank 1 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.426 / -0.217
     - -26 / -17
     - none
     - ``g_bank[1].u_bank.u_sram.b_wdata[1]$_SDFFCE_PN0P_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/B_DIN[1]``, +0.105
   * - bank 2 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.370 / -0.165
     - +30 / +35
     - ``g_bank[2].u_bank.u_sram.u_macro/A_DOUT[0]`` to ``bank_rd_data[64]$_DFF_P_/D``, +0.979
     - ``readout_rd_addr[5]$_DFFE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/A_ADDR[5]``, +0.358
   * - bank 2 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.369 / -0.165
     - +31 / +36
     - none
     - ``g_bank[2].u_bank.u_sram.b_wdata[0]$_SDFFCE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/B_DIN[0]``, +0.117
   * - bank 3 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.447 / -0.219
     - -47 / -19
     - ``g_bank[3].u_bank.u_sram.u_macro/A_DOUT[2]`` to ``bank_rd_data[98]$_DFF_P_/D``, +1.040
     - ``readout_rd_addr[0]$_DFFE_PN0P_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/A_ADDR[0]``, +0.305
   * - bank 3 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.446 / -0.219
     - -46 / -19
     - none
     - ``g_bank[3].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/B_DIN[2]``, +0.177
   * - bank 4 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.417 / -0.200
     - -17 / -0
     - ``g_bank[4].u_bank.u_sram.u_macro/A_DOUT[0]`` to ``bank_rd_data[128]$_DFF_P_/D``, +1.017
     - ``readout_rd_addr[8]$_DFFE_PN0P_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/A_ADDR[8]``, +0.360
   * - bank 4 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.417 / -0.200
     - -17 / -0
     - none
     - ``g_bank[4].u_bank.u_sram.b_wdata[7]$_SDFFCE_PN0P_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/B_DIN[7]``, +0.113
   * - bank 5 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.402 / -0.203
     - -2 / -3
     - ``g_bank[5].u_bank.u_sram.u_macro/A_DOUT[26]`` to ``bank_rd_data[186]$_DFF_P_/D``, +0.916
     - ``g_lane[1].u_lane.rd_addr[3]$_DFF_PN0_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/A_ADDR[3]``, +0.212
   * - bank 5 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.402 / -0.203
     - -2 / -3
     - none
     - ``g_bank[5].u_bank.u_sram.b_addr[5]$_DFFE_PN0P_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/B_ADDR[5]``, +0.043
   * - bank 6 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.382 / -0.196
     - +18 / +5
     - ``g_bank[6].u_bank.u_sram.u_macro/A_DOUT[23]`` to ``bank_rd_data[215]$_DFF_P_/D``, +0.900
     - ``g_lane[0].u_lane.rd_addr[4]$_DFF_PN0_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/A_ADDR[4]``, +0.201
   * - bank 6 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.382 / -0.196
     - +18 / +5
     - none
     - ``g_bank[6].u_bank.u_sram.b_wdata[14]$_SDFFCE_PN0P_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/B_DIN[14]``, +0.011
   * - bank 7 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.454 / -0.222
     - -54 / -21
     - ``g_bank[7].u_bank.u_sram.u_macro/A_DOUT[0]`` to ``bank_rd_data[224]$_DFF_P_/D``, +1.072
     - ``readout_rd_addr[8]$_DFFE_PN0P_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/A_ADDR[8]``, +0.381
   * - bank 7 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.454 / -0.222
     - -54 / -21
     - none
     - ``g_bank[7].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/B_DIN[2]``, +0.177
   * - FIFO port A
     - ``clk_dmd``
     - -0.40 / -0.20
     - -0.453 / -0.208
     - -53 / -8
     - none
     - ``u_fifo.u_sram.a_addr[3]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/A_ADDR[3]``, +0.074
   * - FIFO port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.408 / -0.186
     - -8 / +14
     - ``u_fifo.u_sram.u_macro/B_DOUT[19]`` to ``u_fifo.g_buffer[0].kept[19]$_DFF_P_/D``, +0.886
     - ``u_fifo.rd_ptr[5]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/B_ADDR[5]``, +0.043
   * - east output registers
     - ``clk_core``
     - -0.30 / -0.15
     - -0.349 / -0.155
     - -53 / -8
     - ``dec_data[7]$_DFFE_PN0P_/Q`` to ``dec_data[7]``, +0.418
     - ``dec_data[23]$_DFFE_PN0P_/Q`` to ``dec_data[23]``, +0.649
   * - long-code state
     - ``clk_core``
     - +0.00 / +0.00
     - +0.040 / +0.014
     - +40 / +14
     - ``u_lc.code_state[39]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[3]$_DFFE_PN0P_/D``, +3.122
     - ``u_lc.code_state[30]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[30]$_DFFE_PN0P_/D``, +0.258
   * - lane forwarding registers
     - ``clk_core``
     - +0.00 / +0.00
     - +0.028 / +0.020
     - +28 / +20
     - ``g_lane[0].u_lane.merged[24]$_SDFF_PP1_/Q`` to ``g_lane[0].u_lane.merged[24]$_SDFF_PP1_/D``, +3.064
     - ``g_lane[1].u_lane.merged[24]$_SDFF_PP1_/Q`` to ``g_lane[1].u_lane.fetched[24]$_DFF_P_/D``, +0.194
   * - readout ready register
     - ``clk_core``
     - +0.00 / +0.00
     - -0.011 / -0.018
     - -11 / -18
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +1.274
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +0.183

The largest error is -54 ps, for bank 7 port A, bank 7 port B, FIFO port A
and east output registers at the slow corner.

.. skew schedule table dec_held end

Release 1.5: the tree for power
-------------------------------

Release 1.5 builds a lighter tree for 8.70 ns with its own settings
(``flow/low_power.tcl``) and schedule (``flow/skew_schedule_lp.csv``).
Leaf clusters are driven by ``sg13g2_buf_4`` and the levels above by
``sg13g2_buf_8`` with a repeater every 600 um.  On the release's scan
database that tree estimated 3.5 mW below release 1.0's settings on the
workload, with a clk_core mean of 1.56 ns and the east registers at
1.27 ns.  The east budget bounds it (design review P1): the east output
registers may arrive at most about 1.6 ns after the clock pin at the slow
corner, with their offset kept at -0.30 / -0.15 ns, and the clk_core mean
at most about 1.9 ns.  The project's insertion check holds both limits on
the release's database.

The RTL adds 28 clock gates, one of them for the 1,118 pipeline registers of
the four lanes.  Built as one subtree, that gate's registers came 0.9 ns
below its clock pin, and the tree builder held the rest of clk_core back to
match, which lifted the mean to 2.15 ns and the east registers to 1.86 ns.
The place stage therefore clones any gate with more than 48 sinks, one
clone beside each group of nearby sinks (32 gates for the lanes, two each for
the slot fields and the descriptor register), so that every gated subtree
is as short as the small gates'.  After the tree, a gate whose registers
arrive more than 60 ps before their clock's mean gets delay buffers ahead of
its clock pin; 49 gates took one or two.

The schedule keeps release 1.0's groups.  Their offsets were planned again
on the release's tree: at the tree stage, with the banks' clocks 0.40 ns
early, the read data from each bank keeps 1.45 to 1.52 ns of setup and the
address into port A 1.38 ns or more, while the hold of the write port's
inputs keeps only 0.05 to 0.12 ns at the fast corner with the 0.20 ns early
clock.  Each bank's offset is therefore needed for hold and costs nothing in
setup, and the FIFO's ports alike, so every offset stays.  The lane
forwarding, long-code and readout ready rows are only measured.

.. skew schedule table lp begin

This table is generated by ``flow/schedule_table.py`` from
``flow/skew_schedule_lp.csv`` and the extracted timing of run 26.

.. list-table::
   :header-rows: 1

   * - row
     - clock
     - planned, slow / fast (ns)
     - measured, slow / fast (ns)
     - error, slow / fast (ps)
     - setup path relieved, slack at slow (ns)
     - hold path moved, slack at fast (ns)
   * - bank 0 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.477 / -0.201
     - -77 / -1
     - ``g_bank[0].u_bank.u_sram.u_macro/A_DOUT[30]`` to ``bank_rd_data[30]$_DFF_P_/D``, +1.494
     - ``g_lane[1].u_lane.rd_addr[4]$_DFF_PN0_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/A_ADDR[4]``, +0.377
   * - bank 0 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.477 / -0.201
     - -77 / -1
     - none
     - ``g_bank[0].u_bank.u_sram.b_wdata[30]$_SDFFCE_PN0P_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/B_DIN[30]``, +0.097
   * - bank 1 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.453 / -0.206
     - -53 / -6
     - ``g_bank[1].u_bank.u_sram.u_macro/A_DOUT[24]`` to ``bank_rd_data[56]$_DFF_P_/D``, +1.548
     - ``readout_rd_addr[2]$_DFFE_PN0P_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/A_ADDR[2]``, +0.251
   * - bank 1 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.453 / -0.206
     - -53 / -6
     - none
     - ``g_bank[1].u_bank.u_sram.b_en$_DFF_PN0_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/B_MEN``, +0.131
   * - bank 2 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.370 / -0.133
     - +30 / +67
     - ``g_bank[2].u_bank.u_sram.u_macro/A_DOUT[4]`` to ``bank_rd_data[68]$_DFF_P_/D``, +1.390
     - ``readout_rd_addr[6]$_DFFE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/A_ADDR[6]``, +0.355
   * - bank 2 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.370 / -0.133
     - +30 / +68
     - none
     - ``g_bank[2].u_bank.u_sram.b_wdata[28]$_SDFFCE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/B_DIN[28]``, +0.047
   * - bank 3 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.381 / -0.142
     - +19 / +58
     - ``g_bank[3].u_bank.u_sram.u_macro/A_DOUT[30]`` to ``bank_rd_data[126]$_DFF_P_/D``, +1.401
     - ``g_lane[3].u_lane.bank[14]$_DFF_PN0_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/A_ADDR[0]``, +0.334
   * - bank 3 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.380 / -0.142
     - +20 / +58
     - none
     - ``g_bank[3].u_bank.u_sram.b_wdata[17]$_SDFFCE_PN0P_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/B_DIN[17]``, +0.069
   * - bank 4 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.360 / -0.132
     - +40 / +68
     - ``g_bank[4].u_bank.u_sram.u_macro/A_DOUT[29]`` to ``bank_rd_data[157]$_DFF_P_/D``, +1.423
     - ``g_lane[0].u_lane.rd_addr[7]$_DFF_PN0_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/A_ADDR[7]``, +0.377
   * - bank 4 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.360 / -0.132
     - +40 / +68
     - none
     - ``g_bank[4].u_bank.u_sram.b_wdata[31]$_SDFFCE_PN0P_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/B_DIN[31]``, +0.042
   * - bank 5 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.485 / -0.199
     - -85 / +1
     - ``g_bank[5].u_bank.u_sram.u_macro/A_DOUT[25]`` to ``bank_rd_data[185]$_DFF_P_/D``, +1.511
     - ``g_lane[0].u_lane.rd_addr[5]$_DFF_PN0_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/A_ADDR[5]``, +0.331
   * - bank 5 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.485 / -0.199
     - -85 / +1
     - none
     - ``g_bank[5].u_bank.u_sram.b_wdata[0]$_SDFFCE_PN0P_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/B_DIN[0]``, +0.095
   * - bank 6 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.462 / -0.211
     - -62 / -11
     - ``g_bank[6].u_bank.u_sram.u_macro/A_DOUT[1]`` to ``bank_rd_data[193]$_DFF_P_/D``, +1.585
     - ``g_lane[3].u_lane.rd_addr[4]$_DFF_PN0_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/A_ADDR[4]``, +0.237
   * - bank 6 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.462 / -0.211
     - -62 / -11
     - none
     - ``g_bank[6].u_bank.u_sram.b_wdata[24]$_SDFFCE_PN0P_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/B_DIN[24]``, +0.030
   * - bank 7 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.435 / -0.175
     - -35 / +25
     - ``g_bank[7].u_bank.u_sram.u_macro/A_DOUT[29]`` to ``bank_rd_data[253]$_DFF_P_/D``, +1.510
     - ``g_lane[0].u_lane.rd_addr[7]$_DFF_PN0_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/A_ADDR[7]``, +0.412
   * - bank 7 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.435 / -0.175
     - -35 / +25
     - none
     - ``g_bank[7].u_bank.u_sram.b_wdata[30]$_SDFFCE_PN0P_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/B_DIN[30]``, +0.090
   * - FIFO port A
     - ``clk_dmd``
     - -0.40 / -0.20
     - -0.350 / -0.147
     - +50 / +53
     - none
     - ``u_fifo.u_sram.a_addr[0]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/A_ADDR[0]``, +0.044
   * - FIFO port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.471 / -0.199
     - -71 / +1
     - ``u_fifo.u_sram.u_macro/B_DOUT[17]`` to ``u_fifo.g_buffer[0].kept[17]$_DFF_P_/D``, +1.483
     - ``u_fifo.rd_ptr[5]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/B_ADDR[5]``, +0.092
   * - east output registers
     - ``clk_core``
     - -0.30 / -0.15
     - -0.333 / -0.135
     - -45 / +22
     - ``dec_valid$_DFFE_PN0P_/Q`` to ``dec_valid``, +0.263
     - ``dec_tag[4]$_DFFE_PN0P_/Q`` to ``dec_tag[4]``, +0.728
   * - long-code state
     - ``clk_core``
     - +0.00 / +0.00
     - +0.035 / +0.003
     - +35 / +3
     - ``u_lc.code_state[40]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[2]$_DFFE_PN0P_/D``, +3.738
     - ``u_lc.code_state[18]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[18]$_DFFE_PN0P_/D``, +0.266
   * - lane forwarding registers
     - ``clk_core``
     - +0.00 / +0.00
     - -0.053 / -0.018
     - -53 / -18
     - ``g_lane[0].u_lane.merged[27]$_DFF_P_/Q`` to ``g_lane[0].u_lane.merged[24]$_SDFF_PP1_/D``, +3.090
     - ``g_lane[3].u_lane.fetched[23]$_DFF_P_/Q`` to ``g_lane[3].u_lane.merged[23]$_DFF_P_/D``, +0.235
   * - readout ready register
     - ``clk_core``
     - +0.00 / +0.00
     - +0.032 / +0.002
     - +32 / +2
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +1.540
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +0.198

The largest error is -85 ps, for bank 5 port A and bank 5 port B at the slow
corner.

.. skew schedule table lp end
