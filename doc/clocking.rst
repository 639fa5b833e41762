Clocking
========

``harq_combiner`` has one clock tree for each of its clock ports.
``clk_core`` and ``clk_cfg`` enter in the north gap between banks 1 and 2,
and ``clk_dmd`` on the west edge beside the demodulator pins.  The three
trees are brought to one insertion delay, and the SRAM clock pins and the
east output registers are then attached to them earlier than the registers,
by the offsets of the skew schedule below.  The tree is built after the scan
chains are stitched and before global routing.  The figures below are from
the routed design of run 09 in the runs table, with the flow's extracted
parasitics ahead of the ECO stage, unless a table names another run.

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
limits keep 0.15 ns and 50 ps of such changes in hand.  The planned offsets stay as planned, and
the tree is changed to meet them.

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
     - 1.779
     - 1.678 to 1.976
     - 0.298
     - 1.976
   * - ``clk_core``
     - fast
     - 5051
     - 0.760
     - 0.719 to 0.873
     - 0.154
     - 0.873
   * - ``clk_cfg``
     - slow
     - 120
     - 1.875
     - 1.864 to 1.898
     - 0.034
     - 1.898
   * - ``clk_cfg``
     - fast
     - 120
     - 0.791
     - 0.781 to 0.803
     - 0.022
     - 0.803
   * - ``clk_dmd``
     - slow
     - 79
     - 1.860
     - 1.854 to 1.871
     - 0.018
     - 1.871
   * - ``clk_dmd``
     - fast
     - 79
     - 0.783
     - 0.780 to 0.787
     - 0.008
     - 0.787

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
``flow/skew_schedule.csv`` and the extracted timing of run 08's routed
layout.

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
     - -0.447 / -0.188
     - -47 / +12
     - ``g_bank[0].u_bank.u_sram.u_macro/A_DOUT[18]`` to ``bank_rd_data[18]$_DFF_P_/D``, +0.285
     - ``g_lane[2].u_lane.rd_addr[3]$_DFF_PN0_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/A_ADDR[3]``, +0.263
   * - bank 0 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.447 / -0.188
     - -47 / +12
     - none
     - ``g_bank[0].u_bank.u_sram.b_addr[3]$_DFFE_PN0P_/Q`` to ``g_bank[0].u_bank.u_sram.u_macro/B_ADDR[3]``, +0.090
   * - bank 1 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.407 / -0.207
     - -7 / -7
     - ``g_bank[1].u_bank.u_sram.u_macro/A_DOUT[22]`` to ``bank_rd_data[54]$_DFF_P_/D``, +1.399
     - ``readout_rd_addr[0]$_DFFE_PN0P_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/A_ADDR[0]``, +0.224
   * - bank 1 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.407 / -0.207
     - -7 / -7
     - none
     - ``g_bank[1].u_bank.u_sram.b_addr[4]$_DFFE_PN0P_/Q`` to ``g_bank[1].u_bank.u_sram.u_macro/B_ADDR[4]``, +0.029
   * - bank 2 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.476 / -0.175
     - -76 / +25
     - ``g_bank[2].u_bank.u_sram.u_macro/A_DOUT[0]`` to ``bank_rd_data[64]$_DFF_P_/D``, +1.593
     - ``g_lane[1].u_lane.rd_addr[1]$_DFF_PN0_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/A_ADDR[1]``, +0.328
   * - bank 2 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.476 / -0.175
     - -76 / +25
     - none
     - ``g_bank[2].u_bank.u_sram.b_wdata[8]$_SDFFCE_PN0P_/Q`` to ``g_bank[2].u_bank.u_sram.u_macro/B_DIN[8]``, +0.061
   * - bank 3 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.374 / -0.125
     - +26 / +75
     - ``g_bank[3].u_bank.u_sram.u_macro/A_DOUT[2]`` to ``bank_rd_data[98]$_DFF_P_/D``, +1.456
     - ``g_lane[1].u_lane.rd_addr[1]$_DFF_PN0_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/A_ADDR[1]``, +0.252
   * - bank 3 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.374 / -0.125
     - +26 / +75
     - none
     - ``g_bank[3].u_bank.u_sram.b_wdata[18]$_SDFFCE_PN0P_/Q`` to ``g_bank[3].u_bank.u_sram.u_macro/B_DIN[18]``, +0.095
   * - bank 4 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.321 / -0.122
     - +79 / +78
     - ``g_bank[4].u_bank.u_sram.u_macro/A_DOUT[13]`` to ``bank_rd_data[141]$_DFF_P_/D``, +1.398
     - ``g_lane[1].u_lane.rd_addr[1]$_DFF_PN0_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/A_ADDR[1]``, +0.290
   * - bank 4 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.321 / -0.122
     - +79 / +78
     - none
     - ``g_bank[4].u_bank.u_sram.b_wdata[11]$_SDFFCE_PN0P_/Q`` to ``g_bank[4].u_bank.u_sram.u_macro/B_DIN[11]``, +0.028
   * - bank 5 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.529 / -0.210
     - -129 / -10
     - ``g_bank[5].u_bank.u_sram.u_macro/A_DOUT[2]`` to ``bank_rd_data[162]$_DFF_P_/D``, +0.938
     - ``readout_rd_addr[3]$_DFFE_PN0P_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/A_ADDR[3]``, +0.379
   * - bank 5 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.529 / -0.210
     - -129 / -10
     - none
     - ``g_bank[5].u_bank.u_sram.b_wdata[16]$_SDFFCE_PN0P_/Q`` to ``g_bank[5].u_bank.u_sram.u_macro/B_DIN[16]``, +0.098
   * - bank 6 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.576 / -0.236
     - -176 / -36
     - ``g_bank[6].u_bank.u_sram.u_macro/A_DOUT[1]`` to ``bank_rd_data[193]$_DFF_P_/D``, +1.624
     - ``g_lane[2].u_lane.rd_addr[0]$_DFF_PN0_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/A_ADDR[0]``, +0.300
   * - bank 6 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.576 / -0.236
     - -176 / -36
     - none
     - ``g_bank[6].u_bank.u_sram.b_addr[2]$_DFFE_PN0P_/Q`` to ``g_bank[6].u_bank.u_sram.u_macro/B_ADDR[2]``, +0.026
   * - bank 7 port A
     - ``clk_core``
     - -0.40 / -0.20
     - -0.437 / -0.164
     - -37 / +36
     - ``g_bank[7].u_bank.u_sram.u_macro/A_DOUT[6]`` to ``bank_rd_data[230]$_DFF_P_/D``, +1.595
     - ``g_lane[1].u_lane.rd_addr[1]$_DFF_PN0_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/A_ADDR[1]``, +0.360
   * - bank 7 port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.437 / -0.164
     - -37 / +36
     - none
     - ``g_bank[7].u_bank.u_sram.b_wdata[4]$_SDFFCE_PN0P_/Q`` to ``g_bank[7].u_bank.u_sram.u_macro/B_DIN[4]``, +0.026
   * - FIFO port A
     - ``clk_dmd``
     - -0.40 / -0.20
     - -0.429 / -0.183
     - -29 / +17
     - none
     - ``u_fifo.u_sram.a_addr[3]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/A_ADDR[3]``, +0.042
   * - FIFO port B
     - ``clk_core``
     - -0.40 / -0.20
     - -0.390 / -0.155
     - +10 / +45
     - ``u_fifo.u_sram.u_macro/B_DOUT[14]`` to ``u_fifo.g_buffer[0].kept[14]$_DFF_P_/D``, +1.396
     - ``u_fifo.rd_ptr[1]$_SDFFE_PN0P_/Q`` to ``u_fifo.u_sram.u_macro/B_ADDR[1]``, +0.066
   * - east output registers
     - ``clk_core``
     - -0.30 / -0.15
     - -0.286 / -0.094
     - +24 / +63
     - ``dec_data[7]$_DFFE_PN0P_/Q`` to ``dec_data[7]``, +0.219
     - ``dec_tag[3]$_DFFE_PN0P_/Q`` to ``dec_tag[3]``, +0.815
   * - long-code state
     - ``clk_core``
     - +0.00 / +0.00
     - -0.003 / -0.006
     - -3 / -6
     - ``u_lc.code_state[41]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[34]$_DFFE_PN0P_/D``, +3.767
     - ``u_lc.code_state[34]$_DFFE_PN0P_/Q`` to ``u_lc.code_state[34]$_DFFE_PN0P_/D``, +0.275
   * - lane forwarding registers
     - ``clk_core``
     - +0.00 / +0.00
     - -0.003 / -0.005
     - -3 / -5
     - ``g_lane[3].u_lane.merged[25]$_DFF_P_/Q`` to ``g_lane[3].u_lane.merged[29]$_DFF_P_/D``, +3.677
     - ``g_lane[1].u_lane.fetched[7]$_DFF_P_/Q`` to ``g_lane[1].u_lane.merged[7]$_DFF_P_/D``, +0.220
   * - readout ready register
     - ``clk_core``
     - +0.00 / +0.00
     - -0.049 / -0.021
     - -48 / -21
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +0.655
     - ``dec_ready`` to ``u_readout.ready_before$_DFF_PN0_/D``, +0.514

The largest error is -176 ps, for bank 6 port A and bank 6 port B at the
slow corner.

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

The hold cells of run 08's final layout:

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
