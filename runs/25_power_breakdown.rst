Release 1.5: power breakdown, start figure and clock tree
=========================================================

The 115 MHz part runs release 1.4's function on a layout made for 8.138 ns.
On the bench workload at the typical corner it spends 73.58 mW, while release
1.1 spends 71.58 mW on its own 8.70 ns layout. Release 1.5 must come down to
66.0 mW (the architecture, section "Release 1.5: the 115 MHz part with power
recovered"). This record splits both sign-off figures by kind of cell, by unit
and by register group, counts the macro port edges of the same workload, and
from them sets the budget of the release's levers.

How the figures were made
-------------------------

Every power figure comes from the per-instance table of the signed-off runs
``harq_combiner_dec_held_115m`` and ``harq_combiner_saturation`` of run 24.
The sign-off command took the activity of each net from its own gate-level run
of the workload, a window of 181,451.55 ns or 20,856 clk_core cycles at
8.70 ns. ``flow/power_breakdown.py`` reads that table with the final netlist
and puts every cell into one kind and one unit. A register counts as gated
when its clock pin traces back through buffers to an ``sg13g2_slgcp_1``, and
as holding through a feedback multiplexer when Yosys left an enable type in
its name (``$_DFFE_``, ``$_SDFFE_``, ``$_SDFFCE_``). Hold cells are the tree
stage's ``hold*`` delay cells and the ``dec_ready_register`` branch buffer.
Clock buffers are the cells whose outputs reach register, gate or macro clock
pins.

A register named after a top-level net (503 flops such as ``bank_rd_data``,
``dec_data`` and ``reg_wdata``) takes the unit whose registers drive its D
pin, and every other cell takes the unit that owns more than half of the
registers, gates and macros its outputs reach first. In release 1.4, 26,537
logic, clock and hold cells were placed that way. Another 1,304 reach several
units with no majority and 98 reach no register at all, and both groups are
counted at the top level. The first group holds the clock trunk (68 buffers,
1.69 mW) and repair buffers on buses that cross units, such as a lane's write
data to the eight banks (0.84 mW). The crossbar
has no registers of its own, so its logic lands in the lanes and banks that it
feeds. Two known errors remain. The 32 flops of ``ctrl_rdata`` (0.16 mW) land
in ``u_regs``, whose address selects their multiplexer, although they belong
to ``u_ctrl``. And 27 top-level flops such as ``readout_rd_addr`` and
``locate_offset`` stay at the top level.

The macro lines come from ``make -f eco/low_power/counts.mk lp-counts``. It
runs the workload on each release's RTL with a monitor bound into ``acc_bank``
and ``sym_fifo``. The monitor reads the pins of the kit model itself, counts
each port's clock edges by the Liberty's power condition, and keeps a shadow
copy of each macro that finds the clear writes of zero over zero. Each edge is
charged with the typical Liberty's energy for its condition, which the file
gives as 36.0099 pJ for a read, 42.3165 pJ for a write, 47.6101 pJ for both,
0.3230 pJ for a disabled edge with REN at 1, 0.5389 pJ with WEN at 1 and
1.2182 pJ with both. Every other edge is free.

In this record, measured means the sign-off command's per-instance power, or
the workload's counts times the Liberty energy. An estimate scales a measured
figure by an assumed behaviour, which is named beside it.

By kind
-------

Kinds hold internal and switching power, and leakage is one line of its own.

===================================================== ====== ====== ====== ====== ======
kind                                                  cells  mW     cells  mW     change
                                                      1.4    1.4    1.1    1.1    mW
===================================================== ====== ====== ====== ====== ======
macros                                                9      34.09  9      34.09  0.00
clock buffers                                         1,446  14.40  1,496  12.64  +1.77
clock gates                                           200    0.35   200    0.35   0.00
registers behind a clock gate                         1,672  1.37   1,672  1.37   0.00
free-running registers without feedback               1,841  9.71   1,841  9.72   -0.01
free-running registers holding through a feedback mux 1,737  7.91   1,737  7.91   0.00
combinational logic                                   26,115 5.28   25,812 5.35   -0.07
hold cells                                            378    0.15   371    0.15   0.00
spare cells                                           640    0.32   0      0.00   +0.32
leakage of every cell                                        0.01          0.01   0.00
total                                                        73.58         71.58  +2.00
sign-off ``power_mw``                                        73.58         71.58
===================================================== ====== ====== ====== ====== ======

The kinds add up to the sign-off total within 0.0001% in both releases. Clock
buffers and gates give 14.757 mW against the sign-off's ``clock_power_mw`` of
14.759 mW. The sign-off's sequential figure of 19.31 mW also holds the 64
spare flops. Of the 2.00 mW between the releases, 1.77 mW is the clock tree of
the 8.138 ns layout, whose 877 ``buf_16`` cells take 6.19 mW where release 1.1
has only ``buf_8``. Another 0.32 mW is the spare cells, almost all of it in
the 64 spare flops, which sit on the clock tree. Registers, logic and macros
differ by less than 0.08 mW.

By unit
-------

The clock tree column holds buffers and gates. Logic includes hold and spare
cells. Each figure includes leakage.

====================== ====== ====== ====== ====== ====== ====== ====== ====== ======
unit                   macros tree   tree   regs   regs   logic  logic  total  total
                              1.4    1.1    1.4    1.1    1.4    1.1    1.4    1.1
====================== ====== ====== ====== ====== ====== ====== ====== ====== ======
``u_ctrl``             0.00   2.89   2.68   4.11   4.12   0.10   0.11   7.11   6.91
``u_lc``               0.00   2.08   2.00   1.43   1.43   0.45   0.44   3.96   3.88
``u_fifo``             4.80   0.98   0.84   1.18   1.18   0.28   0.28   7.23   7.10
``u_readout``          0.00   0.62   0.56   1.30   1.29   1.18   1.21   3.10   3.07
``u_regs``             0.00   0.68   0.44   0.66   0.66   0.01   0.00   1.34   1.10
``u_addr``             0.00   0.06   0.06   0.21   0.21   0.01   0.01   0.28   0.28
``u_xbar``             0.00   0.00   0.00   0.00   0.00   0.00   0.00   0.00   0.00
``g_lane[0].u_lane``   0.00   0.85   0.76   1.81   1.80   0.29   0.31   2.95   2.87
``g_lane[1].u_lane``   0.00   0.83   0.57   1.60   1.61   0.30   0.29   2.73   2.47
``g_lane[2].u_lane``   0.00   0.75   0.71   1.60   1.60   0.28   0.27   2.62   2.59
``g_lane[3].u_lane``   0.00   0.67   0.70   1.57   1.57   0.29   0.28   2.54   2.55
``g_bank[0].u_bank``   3.66   0.28   0.28   0.42   0.42   0.26   0.26   4.63   4.63
``g_bank[1].u_bank``   3.66   0.23   0.19   0.42   0.42   0.10   0.11   4.41   4.38
``g_bank[2].u_bank``   3.66   0.30   0.27   0.42   0.42   0.15   0.14   4.53   4.49
``g_bank[3].u_bank``   3.66   0.30   0.28   0.42   0.42   0.15   0.14   4.54   4.51
``g_bank[4].u_bank``   3.66   0.38   0.31   0.42   0.42   0.18   0.14   4.64   4.53
``g_bank[5].u_bank``   3.66   0.35   0.27   0.42   0.42   0.25   0.24   4.68   4.59
``g_bank[6].u_bank``   3.66   0.27   0.26   0.42   0.42   0.11   0.10   4.46   4.44
``g_bank[7].u_bank``   3.66   0.33   0.29   0.42   0.42   0.18   0.14   4.59   4.51
top level              0.00   1.91   1.51   0.15   0.14   1.19   1.03   3.24   2.69
total                  34.09  14.76  12.99  18.99  19.00  5.75   5.51   73.58  71.58
====================== ====== ====== ====== ====== ====== ====== ====== ====== ======

The leaf tree costs about as much as the registers it clocks. ``u_ctrl``'s
buffers take 2.89 mW for 926 flops, or 3.1 uW a flop beside the flop's own
4.4 uW.

Register groups
---------------

Groups are instance names with the bit and generate indices stripped. These
are the largest of release 1.4, and release 1.1's figures are within 0.005 mW
of them.

================================== ========== ===== ===== ========
group                              kind       flops mW    uW/flop
================================== ========== ===== ===== ========
``g_lane.u_lane.history``          free       384   2.09  5.45
``g_bank.u_bank.u_sram.b_wdata``   holding    256   1.28  5.00
``bank_rd_data``                   free       256   1.25  4.88
``g_lane.u_lane.merged``           free       128   0.88  6.85
``u_lc.g_user.g_group.state_bits`` gated      672   0.82  1.22
``g_lane.u_lane.word``             free       150   0.75  4.97
``g_lane.u_lane.fetched``          free       128   0.67  5.22
``u_readout.entry_data``           gated      256   0.52  2.02
``g_lane.u_lane.addend``           free       96    0.50  5.18
``u_fifo.buffer_word``             free       87    0.48  5.56
``g_bank.u_bank.u_sram.b_addr``    holding    72    0.37  5.19
``u_ctrl.request_words``           holding    72    0.33  4.62
``g_bank.u_bank.clear_addr``       holding    72    0.33  4.60
``u_ctrl.in_desc``                 holding    64    0.27  4.21
``u_lc.g_user.g_group.mask_bits``  gated      672   0.01  0.012
================================== ========== ===== ===== ========

A free-running flop on clk_core costs 4 to 7 uW and one on clk_cfg about
2.5 uW. The long-code flops average 0.62 uW behind their gates, whose clocks
ran in under 0.02% of the cycles. The state bits cost 1.22 uW because their D pins
keep switching, and the mask bits 0.012 uW.

Macro ports
-----------

Both releases give the same count on every line. Their cases are the same
files, and release 1.4's change does not reach the macros. The bank ports run
on clk_core. The FIFO writes on port A at clk_dmd and reads on port B.

=========================== ======= ======== ======== ========== ========== ======
ports                       edges   reads    writes   disabled,  disabled,  mW
                                                      REN at 1   WEN at 1
=========================== ======= ======== ======== ========== ========== ======
eight banks, port A         166,856 56,464   0        110,392    0          11.40
eight banks, port B         166,856 0        74,200   0          92,656     17.58
FIFO, port A                14,270  0        10,870   0          3,400      2.55
FIFO, port B                20,857  10,870   0        9,987      0          2.17
total                       368,839 67,334   85,070   120,379    96,056     33.70
=========================== ======= ======== ======== ========== ========== ======

The edge energy of 33.70 mW stands against 34.07 mW of macro internal power in
the sign-off, which also charges the address, data, mask and enable pins. No
edge had REN and WEN high together, and no enabled edge had both low.

The writes on the banks' port B split as follows. A clear write's data is
unused when it writes zero over a word that is already zero. Whole-process
means that no word of the process was written in that bank since its last
clear. All eight banks found the same 18 such clears out of 52.

============================================= ======== ======== ======== ======
write                                         count    count    energy   mW
                                              1.4      1.1      nJ
============================================= ======== ======== ======== ======
lane write                                    43,480   43,480   1839.92  10.14
clear, power-up sweep                         4,096    4,096    173.33   0.96
clear over data                               12,446   12,446   526.67   2.90
clear unused, process already clear           9,216    9,216    389.99   2.15
clear unused, word not written since clear    4,916    4,916    208.03   1.15
clear unused, word written with zero sums     46       46       1.95     0.01
============================================= ======== ======== ======== ======

Another 376 lane writes put zero over zero (0.09 mW). They are counted with
the lane writes, since nothing short of a read could find them.

Each lane had neither an issue nor a valid bit in 8,063 of 20,857 clk_core
cycles (38.66%), the same in all four lanes and in both releases. The lane's
``pending`` flags clear in the first idle cycle, so a lane gate may close only
from the second. That leaves 8,050 cycles (38.60%).

Start figure and clock tree
---------------------------

A new 8.70 ns layout without any RTL lever was built to the clock tree from
release 1.4's RTL with the release's synthesis, floorplan and spare grid and
release 1.0's tree settings (``build/lp_start``, commit 02535ce's flow at
eight threads), and its power estimated on the workload with
``flow/power_estimate.mk``.  The estimate simulates the database's own
netlist, so gated clocks count as they run.  On release 1.4's routed database
it gives 73.99 mW against the sign-off's 73.58 mW, within 2% in every group.

Five tree settings were then tried on the same scan database, each judged by
its clock group, the clk_core mean, the east registers' latest arrival and
the setup slack after the tree:

==================================== ======== ======== ======== ========
tree                                 clock mW clk_core east     setup
                                              mean     latest   slack
==================================== ======== ======== ======== ========
release 1.0: buf_8, 200 um           10.9     1.810    1.521    0.152
buf_4 leaves, buf_8, 200 um          8.26     1.834    1.511    0.136
buf_4 everywhere, 200 um             7.00     2.304    2.149    -0.244
buf_4 leaves, buf_8, 400 um          7.75     1.630    1.304    0.191
buf_4 leaves, buf_8, 600 um          7.69     1.556    1.270    0.155
buf_4 leaves, 400 um, 80 um clusters 7.72     1.631    1.367    0.154
==================================== ======== ======== ======== ========

The clock figure is report_power's with its default activity, which serves
to rank trees of one netlist and nothing more; times are in ns at the slow
corner.

A tree of ``sg13g2_buf_4`` alone missed both the clk_core mean of about
1.9 ns and setup.  The last three are alike, and the 600 um repeater spacing
has the fewest buffers and the lowest mean, so the release takes it.  The
workload estimates at the tree:

=============================================== ======= ======= ========== ============= =======
database                                        total   clock   sequential combinational macro
=============================================== ======= ======= ========== ============= =======
release 1.4 RTL, release 1.0's tree (start)     72.57   13.71   19.34      5.41          34.11
release 1.4 RTL, buf_4 leaves every 600 um      69.11   10.37   19.23      5.41          34.11
=============================================== ======= ======= ========== ============= =======

The start figure of 72.6 mW is the plan's "near 72 mW" (design review P3),
and the tree alone recovers 3.5 mW of it.  At placement, before the tree,
the estimate reads the clock group as almost nothing, so only the tree stage
gives a start figure.

Budget of levers
----------------

The new 8.70 ns layout with spares starts near 72 mW (the design review,
section "Review of the release 1.5 plan", P3), so about 6 mW must be found.

====================================== ======= ========== =====================================================
lever                                  saving  basis      source of the figure
                                       mW
====================================== ======= ========== =====================================================
\(i) REN and WEN low while MEN is low  0.50    measured   all disabled-edge lines, 120,379 at 0.323 pJ and
                                                          96,056 at 0.539 pJ
\(ii) skip clears of a clear process   2.15    measured   9,216 clear writes of zero over zero
\(ii) skip words not written           1.15    measured   4,916 clear writes of zero over zero
\(iii) gate the plan's groups          2.30    estimate   693 flops at 2.88 mW now, a gated flop at the
                                                          long-code mean of 0.62 uW, 91 gates at 1.77 uW
\(iv) gate each lane as a whole        2.54    estimate   lane registers 6.58 mW times 38.60%
\(v) clock tree built for 8.70 ns      1.77    measured   sign-off clock power 14.76 against 12.99 mW
\(vi) gate ``bank_rd_data`` on a read  0.67    estimate   256 flops at 1.25 mW, read in 33.8% of cycles
\(vi) gate the bank write registers    0.95    estimate   400 flops at 1.99 mW, port B busy in 44.5% of
                                                          cycles, clear address in 18.4%
\(vi) spare flops off the clock tree   0.50    measured   64 flops at 0.32 mW and their leaf buffers at
                                                          0.20 mW, release 1.4 against 1.1
====================================== ======= ========== =====================================================

The measured levers (i), (ii) and (v) give 5.57 mW. Lever (v) is the
difference between two existing trees, so release 1.5's own tree decides how
much of it returns. The plan's gating
estimates (iii) and (iv) add 4.84 mW, and the levers under (vi) another
2.12 mW, for about 12.5 mW in all.

The groups of lever (iii) are these, each estimated as its present power less
the gated figure for its flops and one gate for each eight flops.

========================================== ===== ===== =======
group                                      flops mW    saving
========================================== ===== ===== =======
descriptor input register, ``in_desc``     64    0.27  0.22
descriptor queue fields, ``slot_*``        300   1.25  1.00
readout request queue, ``request_*``       177   0.76  0.61
``u_regs`` held address and data           88    0.30  0.22
packet and subpacket counters              64    0.31  0.25
total                                      693   2.88  2.30
========================================== ===== ===== =======

The queue and counters are ``u_ctrl``'s, and the request queue includes its
output register ``rdq_words`` and ``rdq_tag``. The ``u_regs`` line is
``aw_addr``, ``ar_addr``, ``reg_wdata`` and ``core_data``.

Each gating estimate counts the flops alone. The leaf buffers that now clock
these flops would fall too if each gate sits beside its sinks. The lanes'
buffers take 3.10 mW, or 1.20 mW at the idle share, and none of that is in the
budget. The bank read data registers load every cycle, but the macro output
changes only after a read, so a gate enabled by a flop on the bank's read
enable keeps their values. The bank write registers load on ``wr_en``, which
comes through the crossbar from the lanes' write stage, so their enable must
be checked against the rule that a gate enable comes from a register or a
short path. Of the tree's 1.77 mW, about 0.20 mW feeds the spare flops that
release 1.1 lacks, so (v) and the spare lever overlap by that much. Taking the
spares off the tree is a choice for the spare plan, since an ECO would then
have to connect a clock. The power-up sweep (0.96 mW) stays, because the
macro contents are unknown at power-up.

Checks
------

The counting runs end where the sign-off's workload ends.

::

    [181451.5 ns] 35 readouts checked, 12984 decoder words, handoff max 1971 cycles
    window 181451.55 ns, 67334 reads checked against the shadow, 0 differ

Each bank port counts 20,857 clock edges against the sign-off's 20,856
clk_core cycles, and the FIFO's port A counts 14,270 against 14,269 clk_dmd
cycles. Every read of the workload was checked against the shadow copy.

Three bad inputs were tried. A copy of the monitor whose shadow ignored lane
writes made 53,127 of the 67,334 reads differ, so ``lp-counts`` failed. In
that run the clears over data fell from 12,446 to none, and the unused clears
rose from 14,178 to 26,624. The breakdown of release 1.4's table against
release 1.1's ``report.json`` stopped on a total 2.795% off. Release 1.1's
table against release 1.4's netlist stopped on 5,461 instances that the
netlist does not hold.

Not measured
------------

Every saving is a figure for the present layouts. None was made in a new
layout or checked by the sign-off command. The gated-flop figure comes from
the long-code flops, whose D pins behave unlike those of the candidate groups.
The timing of the new gate enables was not checked, and neither was the power
of the enable logic or of the per-process record. The whole-process skip was
measured per bank, and one bit per process gives the same count here. The
macro lines and idle shares come from the RTL, while the sign-off's activity
came from its gate-level run of the final netlist. The two agree on the end
time, the decoder words and the clock edges, but not every pin was compared.
