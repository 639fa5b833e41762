Clock tree and skew schedule
============================

Trial runs of the clock tree stage on the stitched design of the first run,
with the flow's scripts in a scratch folder.  They set the buffer distance,
the way the scheduled sinks are attached, the fanout repair of the tree and
the repair order.  All figures are placement estimates at the slow corner
unless a corner is named.

Buffer distance
---------------

With a buffer at most every 100 um the tree was 13 to 14 buffers deep and
the ``clk_core`` mean insertion was 2.38 ns, over the 2.2 ns that the east
outputs allow.  In that run the SRAM clock pins were still on the tree, and
the tree builder put them with the 200 clock gates into one macro tree::

  [INFO CTS-0011]  Clock net "clk_core" for macros has 217 sinks.
  [INFO CTS-0102]  Path depth 13 - 14

At 200 um the tree is 9 to 10 deep and the mean is 1.82 ns.  A trial
session first read 1.18 ns for the same tree.  It had estimated the wires
while the clocks were still ideal, which leaves the clock nets without
parasitics.  Every stage therefore estimates or reads parasitics after the
clocks are propagated, and reads the constraints again once it has them, so
that the reference register of the port budgets is picked with wires.

Attaching the schedule
----------------------

The SRAM clock pins and the east output registers are held off the tree and
attached to it afterwards.  The first method picked one tap for each branch
from an estimate of its delay.  The bank clock pins came out at -0.17 ns
from the mean instead of -0.40 ns, spread from -0.43 to +0.24 ns, and
bank 5 in the south-west corner stayed 0.37 ns late because no early net lay
within 800 um.  The stage now tries the ten best taps within 1,600 um on the
placed design, keeps the one that measures nearest the plan at both corners,
and puts a leaf buffer at the sinks under the buffer at the tap, so that a
long wire never reaches a macro pin.  Without the leaf, ``B_CLK`` of bank 5
had a slew of 0.50 ns against its limit of 0.38 ns.

::

  {bank clock pins} clk_core {g_bank[5].u_bank.u_sram.u_macro} tap delaynet_22_clk_core   offset error -0.038 ns slow,  0.046 ns fast
  {east output registers} clk_core   tap clknet_2_2_1_clk_core_regs   offset error -0.014 ns slow,  0.038 ns fast

Fanout
------

The tree builder left the short upper levels of the ``clk_cfg`` tree
unbuffered, so that one buffer drove 32 others::

  clkbuf_0_clk_cfg/X                        8     32    -24 (VIOLATED)

The stage now splits every clock net with more than eight loads into
clusters of eight under buffers of their own::

  clknet_0_clk_cfg: 32 loads split over 4 buffers

Repair order
------------

Hold repair put three ``sg13g2_dlygate4sd3_1`` on the shared ``dec_ready``
input, which the registered ready (``u_readout.ready_before``) needs at the
fast corner.  At the slow corner they add 2.07 ns, and the path through the
load enable of the output registers failed::

  5.655    5.655 v input external delay
  0.616    6.276 v hold19516/X (sg13g2_dlygate4sd3_1)
  0.724    7.198 v hold19517/X (sg13g2_dlygate4sd3_1)
  0.727    7.924 v hold19518/X (sg13g2_dlygate4sd3_1)
  ...
                                    -0.062   slack (VIOLATED)

Setup and hold are now repaired twice, the second setup pass without
removing buffers, which resizes the load-enable fanout instead.

.. list-table::
   :header-rows: 1

   * - figure
     - 100 um, SRAM pins on the tree
     - 200 um, one estimated tap
     - as the stage now runs
   * - ``clk_core`` mean insertion, slow (ns)
     - 2.38
     - 1.82
     - 1.82
   * - bank clock pins from the mean, slow (ns)
     - on the tree
     - -0.17
     - -0.44
   * - east output registers from the mean, slow (ns)
     - on the tree
     - -0.15
     - -0.32
   * - setup WNS after repair, slow (ns)
     - -0.50
     - 0.084
     - 0.086
   * - hold WNS after repair, fast (ns)
     - 0.030
     - 0.031
     - 0.031
   * - hold cells
     - 309
     - 126
     - 73

Not checked
-----------

These runs use placement estimates only.  The offsets in extracted timing
are in the clocking document, from the full run.
