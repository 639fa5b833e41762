Integration
===========

``harq_combiner`` is a flat hard block in IHP SG13G2 with one supply pair,
three clocks and 274 signal pins on Metal2 and Metal3.  It uses the routing
layers up to Metal5 and TopMetal1 for its supply straps, and leaves
TopMetal2 to the chip.  It is delivered as the hand-off views listed in the
README, built by ``make views`` from the final database.

The figures in this document are from the signed-off layout of run 11 in
the runs table, measured on its database with the hand-off scripts.  The
release run 13 built the same database.  Figures from other runs name their
run.

Release 1.1
-----------

Release 1.1 changes the function only: every sum is clamped to -127 to +127
instead of -128 to +127 (section "Combining" of the interface
specification).  It is the release 1.0 layout with 48 cells added at the
lanes' merged-word registers and the nets to them routed again.  No cell of
release 1.0 was moved or removed, and the outline, pins, pin order, clock
tree, supply straps and port budgets are those of release 1.0, so the chip
takes release 1.1 exactly as it takes release 1.0.  Its hand-off views are
built by ``make eco-views`` from the ECO's database, and its timing models
differ from release 1.0's only by the paths through the new cells, inside
the block.

Release 1.2: the 122.88 MHz grade
---------------------------------

Release 1.2, ``harq_combiner_122m88``, is the speed grade of release 1.1's
function for a chip that clocks its core at 122.88 MHz.  It is a new layout,
from synthesis onwards, inside release 1.0's outline and with release 1.0's
pins: every signal pin has the same layer, shape and place as in release
1.0's database, and the sign-off configuration of the grade holds its
ports, pins, pin order and outline to release 1.0's final database (its
``[frozen]`` table).  The chip can therefore place either grade in the same
slot with the same routing to the pins.  Its hand-off views are built by
``make grade-views`` into ``build/harq_combiner_122m88/views/``, with the
same names as release 1.0's.

What differs for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - releases 1.0 and 1.1
     - release 1.2
   * - ``clk_core``
     - 8.70 ns (115 MHz)
     - 8.138 ns (122.88 MHz)
   * - ``clk_cfg``
     - 17.40 ns, ``clk_core`` divided by two, aligned rising edges
     - 16.276 ns, ``clk_core`` divided by two, aligned rising edges
   * - ``clk_dmd``, scan shift
     - 12.715 ns; 40 ns on every clock
     - unchanged
   * - ``clk_core`` mean insertion, slow / fast
     - 1.798 / 0.768 ns
     - 1.521 / 0.703 ns (run 20)
   * - ``desc_*`` budgets (45%)
     - 3.915 ns
     - 3.662 ns
   * - ``s_axi_*`` budgets (50% of ``clk_cfg``)
     - 8.70 ns
     - 8.138 ns
   * - ``dec_*`` budgets (65%, from the clock edge at the pin)
     - 5.655 ns
     - 5.290 ns
   * - scan ports on ``clk_core`` in func (50%)
     - 4.35 ns
     - 4.069 ns
   * - reset bound (``set_max_delay``)
     - 8.70 ns
     - 8.138 ns
   * - power, workload at typical
     - 71.6 mW
     - 77.1 mW (run 20)
   * - static drop estimate
     - 0.080%
     - 0.130% (run 20)
   * - Liberty
     - ``harq_combiner_slow.lib``, ``harq_combiner_fast.lib``
     - the grade's own, written from its routed database in one session a
       corner, with its own insertion delays
   * - LEF
     - release 1.0's pins and obstructions
     - the same pins; obstructions of the grade's own routing

The ``dmd_*`` budgets are unchanged, since ``clk_dmd`` is.  The supply
straps, their pins on TopMetal1 and the TopMetal2 crossings that the
section on power asks of the chip are the same as release 1.0's.  The
standalone constraints of the grade's views (``func.sdc``, ``shift.sdc``) are
written from ``sdc/func_122m88.sdc`` and ``sdc/shift_122m88.sdc``.

Release 1.3: spare cells
------------------------

Release 1.3, built in ``build/harq_combiner_spares``, is the layout that a
chip would take for mask making.  It has release 1.2's function, netlist,
constraints, outline and pins, and is laid out again from placement with 32
clusters of spare cells, so that a later change of a few gates can be made on
Metal1 to Metal5 and their vias alone.  Its one database is signed off at
both clocks that a chip can run it at:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``clk_core``
     - limits, constraints and bench
   * - ``harq_combiner_spares``
     - 8.138 ns (122.88 MHz)
     - the grade's locked limits, ``sdc/func_122m88.sdc``,
       ``sdc/shift_122m88.sdc``, the bench at 8.138 ns
   * - ``harq_combiner_spares_115m``
     - 8.70 ns (115 MHz)
     - release 1.0's locked limits, ``sdc/func.sdc``, ``sdc/shift.sdc``,
       release 1.1's bench at 8.70 ns

Every port budget is a share of its clock's period, so the longer period
only relaxes setup, and hold does not depend on the period, since every
minimum port delay is 0.  The budgets of the table in the section on
release 1.2 therefore apply at 122.88 MHz, and release 1.0's at 115 MHz.  The
pins and the abstract's pins are release 1.0's.  What differs from release
1.2 for the chip (run 22):

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - mean insertion, slow / fast: ``clk_core``, ``clk_cfg``, ``clk_dmd``
     - 1.521 / 0.703 ns for ``clk_core``
     - 1.456 / 0.684, 1.367 / 0.618, 1.478 / 0.638 ns
   * - power, workload at typical
     - 77.1 mW
     - 77.8 mW at 122.88 MHz, 73.6 mW at 115 MHz
   * - static drop estimate, worse rail
     - 0.130%
     - 0.095% at 122.88 MHz, 0.089% at 115 MHz
   * - LEF
     - release 1.0's pins
     - the same 276 pins; obstructions of its own routing

``make spares-views`` builds the views of release 1.3 into
``build/harq_combiner_spares/views/`` with the names of release 1.0's; its
timing models and standalone constraints are written with the grade's
constraints, and the models hold at 115 MHz as well, since no arc depends on
the period.

``make spares-list`` adds ``harq_combiner_spare_list.csv`` to the views, with
one line for every spare cell: cluster, instance, cell, lower-left corner in
um, clock and scan chain with position for the flops.  A cluster holds two
``sg13g2_sdfrbpq_1``, two each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
``sg13g2_inv_2`` and ``sg13g2_antennanp``, one each of ``sg13g2_a21oi_2``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1``, ``sg13g2_buf_4``
and ``sg13g2_dlygate4sd3_1``, and two tie cells of each kind.  The floorplan
document gives the grid and its coverage.

A metal-only change uses a cluster as follows:

* A gate's input is on a short tie net of its own cluster, so the change
  cuts that net at the pin and joins the pin to its signal.  The gate's
  output is open and is joined to its load, whose old driver is cut.
* A flop is already a sink of its clock's tree, balanced with the other
  registers, and already in its clock's scan chain, whose next flop its
  ``Q`` drives.  The change cuts ``D`` from the ``tielo``, and ``RESET_B``
  from the ``tiehi`` where the register needs the domain's reset, and adds
  its loads to ``Q`` beside the chain.
* A long new net that breaks the antenna rule takes one of the cluster's two
  ``sg13g2_antennanp``, or changes layer, because no diode can be added.
* The change keeps the base layers, pins and outline (the release 1.4 plan
  signs it off with ``[frozen] keep = ["base_layers", "pins", "outline"]``).

One flop in each of the three clusters nearest the register unit's
``clk_cfg`` registers is a ``clk_cfg`` sink.  No spare flop is on
``clk_dmd``: a change in the ``clk_dmd`` domain must use a ``clk_core`` flop
behind the FIFO's crossing, or move a spare flop's clock pin to the
``clk_dmd`` tree, which leaves that flop outside the tree's balance and must
then be timed and its scan chain checked again.

Release 1.4: ERROR.dec_held, metal only
---------------------------------------

Release 1.4, built in ``build/harq_combiner_dec_held``, is release 1.3's
routed database with ``ERROR`` bit 6 ``dec_held`` made in its spare cells.  No
cell is added, removed, moved or resized, fill and the clock tree stay, and
only the wiring of Metal1 to Metal3 with Via1 and Via2 changes, so a chip
that has release 1.3's base masks re-makes five masks for it: Metal1, Via1,
Metal2, Via2 and Metal3.  The changed-mask list of the views
(``harq_combiner_changed_masks.txt``, from a per-layer XOR of release 1.3's
and release 1.4's GDS) names them.  Pins, abstract, timing budgets and clock
insertion are release 1.3's, and the one database is signed off at both
clocks as release 1.3 is (``harq_combiner_dec_held`` at 8.138 ns and
``harq_combiner_dec_held_115m`` at 8.70 ns).

Firmware must mask bit 6 when it tests ``ERROR`` for a fault.  The bit is a
status bit that sets whenever the decoder holds a word (``dec_valid`` high and
``dec_ready`` low), which is normal operation, while bits 0 to 5 are the error
events that ``ERROR_COUNT`` counts.  Releases 1.0 to 1.3 read bit 6 as 0 in the
same slot.  The interface specification gives the bit's timing.

The change uses nine of the 640 spare cells (``eco/dec_held/map.csv``, copied
to the views as ``harq_combiner_eco_map.csv``; the spare list marks them
``used``):

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
     - function
   * - 23, beside the readout
     - ``inv_2``, ``nand2_2``
     - the held word (low) from the readout's registered ``dec_valid`` and
       ``dec_ready``, driven about 1.2 mm to cluster 29
   * - 28, beside the register transfer
     - ``o21ai_1``
     - the bit kept unless an ``ERROR`` write clears it, from the write
       decode and write data bit 6 of the controller
   * - 29, beside the ``ERROR`` register
     - ``sdfrbpq_1``, ``a21oi_2`` (as a ``nand``), ``nand2_2``, two
       ``nor2_2``, ``inv_2``
     - the bit, its next state, and its term ORed into the D input of the
       controller's read-data bit 6

The flop ``spare_29_sdfrbpq_1_1`` keeps its clock leaf and its place in scan
chain 3, and takes the controller's reset from a buffer 28 um away.  The
clusters near the register unit keep enough for a second change of the same
size: cluster 28 all but its ``o21ai``, with cluster 29's second flop,
``nand2``, ``mux2``, ``xor2``, ``buf_4`` and ``dlygate4sd3`` and the whole of
clusters 27 and 30.  ``make dec-held-views`` builds release 1.3's views from
the changed database, and ``make dec-held-list`` adds the spare list with the
used cells marked and the map.

Release 1.5: the 115 MHz part with power recovered
--------------------------------------------------

Release 1.5, built in ``build/harq_combiner_lp``, is the layout that the
115 MHz chip takes at its next full-mask revision.  Its function at the
ports is release 1.4's, cycle for cycle, including ``ERROR`` bit 6, so
firmware written for release 1.4 needs no change.  It is a new synthesis and
layout at 8.70 ns in release 1.0's outline and with its pins, and it is
signed off at 8.70 ns alone (``harq_combiner_lp``); it is not a 122.88 MHz
part.  Power on the bench's workload at the typical corner is given in the
README with the run that measured it.

Inside, the macros' read and write enables are low whenever a port is
disabled, a clear writes only the words that a combine touched since the
last clear, and 28 clock gates stop rarely loaded register groups and the
lanes' pipeline while they hold.  None of this is visible at the ports.  In
scan shift ``scan_en`` opens every gate, so the chains shift as in the
earlier releases.

The spare grid and cluster contents are release 1.3's, all unused, and the
two clusters nearest the FIFO's write side each give one flop to
``clk_dmd``, in that clock's scan chain, so that a later metal-only change in
the demodulator domain has a flop of its own.  Three clusters give one to
``clk_cfg`` as before.  ``make lp-views`` builds release 1.3's set of views
from the release's database, ``make lp-list`` the spare list, and the
release run adds the power breakdown
(``harq_combiner_power_breakdown.txt``) from the sign-off's per-instance
power.

Outline and pins
----------------

The die is 2,295.84 um wide (west to east) and 1,538.46 um high, with its
origin at the lower left corner.  Every signal pin lies on the die edge, in a
gap between two SRAM macros, and the pins of one group are one track apart.
The spans below run from the first pin centre to the last.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - pins
     - layer
     - span along the edge (um)
   * - west
     - ``rst_dmd_n``, ``dmd_*``, ``clk_dmd``
     - 33
     - Metal3
     - y 612.78 to 647.64
   * - east
     - ``dec_*``
     - 43
     - Metal3
     - y 692.16 to 822.78
   * - north
     - ``s_axi_*``
     - 106
     - Metal2
     - x 714.24 to 794.88
   * - north
     - ``desc_*``, ``rst_cfg_n``, ``rst_core_n``, ``clk_cfg``, ``clk_core``
     - 70
     - Metal2
     - x 1,500.48 to 1,589.76
   * - south
     - ``scan_en``, ``scan_in[9:0]``, ``test_mode``
     - 12
     - Metal2
     - x 705.60 to 722.40
   * - south
     - ``scan_out[9:0]``
     - 10
     - Metal2
     - x 1,500.48 to 1,587.84

The exact place of each pin is in the abstract.  Its obstructions cover the
whole outline on Metal1 to Metal5, and TopMetal1 carries only the supply
pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
     - mean insertion, slow / fast (ns)
   * - ``clk_core``
     - 8.70 ns
     - main clock
     - 1.798 / 0.768
   * - ``clk_cfg``
     - 17.40 ns
     - ``clk_core`` divided by two, rising edges aligned
     - 1.877 / 0.790
   * - ``clk_dmd``
     - 12.715 ns
     - asynchronous to both
     - 1.858 / 0.781

``clk_cfg`` must be generated from ``clk_core`` by a divide by two, and each
of its rising edges must reach the block's pin together with a rising edge of
``clk_core``.  The block times the register transfer between the two as
synchronous, with the uncertainty of the constraints already taken.  A
``clk_cfg`` edge that arrives late at the pins takes its delay from the
setup slack of the paths from ``clk_cfg`` to ``clk_core`` and from the hold
slack of those back, and an early edge from the other two.  The two edges
must arrive within each release's tolerance below of each other at the pins.
Each figure is the least of those four slacks over every path between the two
clocks at both corners, measured on the release's final layout with the
sign-off command's parasitics in run 28 (release 1.5 in run 29), and the
project's check clock_alignment holds each layout to it (implementation
checks).

.. list-table::
   :header-rows: 1

   * - release, ``clk_core`` period
     - ``clk_cfg`` early by at most (ns)
     - ``clk_cfg`` late by at most (ns)
     - tolerance (ns)
   * - 1.0, 8.70 ns
     - 0.124, hold into the long-code masks
     - 0.122, hold into ``s_axi_rdata``
     - 0.12
   * - 1.1, 8.70 ns
     - 0.124, hold into the long-code masks
     - 0.122, hold into ``s_axi_rdata``
     - 0.12
   * - 1.2, 8.138 ns
     - 0.090, hold into the long-code masks
     - 0.150, setup into the long-code read data
     - 0.09
   * - 1.3, 8.138 ns
     - 0.040, hold into the long-code masks
     - 0.033, setup of a long-code state clock gate's enable
     - 0.03
   * - 1.3, 8.70 ns
     - 0.040, hold into the long-code masks
     - 0.203, hold into ``s_axi_rdata``
     - 0.04
   * - 1.4, 8.138 ns
     - 0.040, hold into the long-code masks
     - 0.033, setup of a long-code state clock gate's enable
     - 0.03
   * - 1.4, 8.70 ns
     - 0.040, hold into the long-code masks
     - 0.203, hold into ``s_axi_rdata``
     - 0.04
   * - 1.5, 8.70 ns
     - 0.135, hold into the long-code masks
     - 0.199, hold into ``s_axi_rdata``
     - 0.12

Releases 1.2 to 1.4 tolerate less than release 1.0's 0.12 ns, the figure
that these notes gave for every release until run 28.  Their tightest paths
are the register writes into the long-code masks, with 24 endpoints under
0.12 ns of hold slack at the fast corner in releases 1.3 and 1.4 and 4 in release 1.2,
and in releases 1.3 and 1.4 at 8.138 ns the enable of a long-code state clock gate,
0.033 ns inside its setup at the slow corner.

``clk_dmd`` is asynchronous.  Its only paths into the other domains are Gray
pointers and reset flags into two-stage synchronizers, so the chip needs no
relation between ``clk_dmd`` and the other clocks.

The mean insertion is the mean arrival at the block's registers, taken from
the clock pin.  Each tree is balanced to the ``clk_core`` mean at the slow
corner.  The SRAM clock pins and the east output registers are clocked
earlier on purpose, by the skew schedule in the clocking document.

Port budgets
------------

The budgets of all ports except ``dec_*`` count from the mean insertion of
their clock.  An input delay is the time after that edge that the chip may
take to deliver the data, and an output delay is the time before the next
such edge that the chip needs to receive it.  A chip whose clock tree treats
the block as a sink with the mean insertion above clocks its own registers at
that point, and the budgets are then its share of the cycle.  The ``dec_*``
budgets count from
the clock edge at the block's pin, because the decoder's input stage is
unregistered, and the block spends its own insertion out of them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - delay outside, max / min (ns)
     - counted from
   * - ``dmd_valid``, ``dmd_data``, ``dmd_sop``, ``dmd_seq``
     - ``clk_dmd``
     - in
     - 5.086 (40%) / 0
     - mean insertion
   * - ``dmd_ready``
     - ``clk_dmd``
     - out
     - 5.722 (45%) / 0
     - mean insertion
   * - ``desc_valid``, ``desc_data``
     - ``clk_core``
     - in
     - 3.915 (45%) / 0
     - mean insertion
   * - ``desc_ready``
     - ``clk_core``
     - out
     - 3.915 (45%) / 0
     - mean insertion
   * - ``s_axi_*``
     - ``clk_cfg``
     - in and out
     - 8.70 (50%) / 0
     - mean insertion
   * - ``dec_ready``
     - ``clk_core``
     - in
     - 5.655 (65%) / 0
     - clock edge at the pin
   * - ``dec_valid``, ``dec_data``, ``dec_last``, ``dec_tag``
     - ``clk_core``
     - out
     - 5.655 (65%) / 0
     - clock edge at the pin
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - in, out
     - 4.35 (50%) / 0
     - mean insertion
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_cfg``
     - in, out
     - 8.70 (50%) / 0
     - mean insertion
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``clk_dmd``
     - in, out
     - 6.358 (50%) / 0
     - mean insertion

In scan shift every clock runs at 40 ns, and each scan port and
``scan_en`` has 20.0 ns (50%) / 0 against its chain's clock, counted from
the mean insertion (``scan_en`` against ``clk_core``).  ``scan_en`` is timed
in this mode alone, from its pin to the ``SCE`` pin of every scan flop and
clock gate, and the functional constraints hold it at 0.  ``test_mode`` is
held at 0 in functional operation and at 1 in scan shift, so it is timed in
neither mode and must not change while any clock runs.

Every input is timed with an ``sg13g2_buf_4`` driving it and every output
with a load of 10 fF.  In the standalone constraints the mean references are
resolved to one register clock pin of each clock, the register nearest the
mean at both corners.

Resets
------

The three resets are active low and asynchronous.  Each may be asserted and
released at any time and in any order, with its clock running, and the
block releases it through its own synchronizers.  A reset must stay asserted
for at least eight cycles of the slowest clock that it reaches.  The path
from each reset pin is bounded to 8.70 ns and has no hold relation to any
clock.  Every reset must be asserted at power-up.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone, at the ports
   * - ``rst_core_n``
     - 139.2 ns
     - ``desc_ready`` and ``dec_valid`` fall at once and ``dmd_ready`` within
       three ``clk_dmd`` cycles.  After release a clear sweep of 512
       ``clk_core`` cycles keeps ``desc_ready`` low.  AXI accesses to the
       ``clk_core`` registers complete with SLVERR until the window given in
       the interface specification (Registers) ends, and ``STATUS`` bit 0
       then shows the rest of the sweep.
   * - ``rst_cfg_n``
     - 139.2 ns
     - the AXI slave takes no transfer until release, and the response of an
       access in flight is lost.  No other port changes.
   * - ``rst_dmd_n``
     - 101.8 ns
     - ``dmd_ready`` falls at once and rises again only when both sides of
       the input FIFO are out of reset.  Descriptors, sums and readouts are
       kept.

The behaviour behind the ports, such as what is cleared and how the pairing
of descriptors and subpackets recovers, is given in the interface
specification (Resets).

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, each with 30 pins on
TopMetal1.  The pins are the block's vertical straps, 3.0 um wide and running
from y 11.12 um to y 1,527.34 um.  The ``VSS`` straps start at x 22.18 um and
the ``VDD`` straps at x 59.98 um, each net at a pitch of 75.6 um, so the two
nets alternate every 37.8 um.  The block has no shape on TopMetal2, which is
left free over the whole outline for the chip's straps and routing.

The chip feeds the block by horizontal TopMetal2 straps that cross the
TopMetal1 pins, with TopVia2 at each crossing of a strap with a pin of its own
net.  These straps must cross at most 300 um apart, over the whole height of
the block.

The static drop of the block was 0.080% of the supply in the sign-off of run
11, at the typical corner with the bench workload's 71.6 mW and every
TopMetal1 pin held at the supply over its whole length.  The crossing pitch keeps the drop along the pins between
crossings to a tenth of that figure:

- the current per net is 71.6 mW / 1.20 V = 59.7 mA, or 1.99 mA for each of
  the 30 straps, drawn evenly over 1,516 um (1.31 uA/um)
- a strap has 0.021 ohm/sq / 3.0 um = 7.0 mohm/um, the kit's TopMetal1
- fed at crossings a distance p apart, a strap drops at most
  1.31 uA/um x 7.0 mohm/um x p\ :sup:`2` / 8, which is 0.10 mV (0.0086%) at
  p = 300 um and 2.6 mV (0.22%) if it is fed at its ends alone
- each crossing then carries at most 0.39 mA

The Metal5 mesh also carries current between the straps and is left out,
which overstates the drop along the pins.  With the crossings at 300 um the
block uses about 0.089% of the supply, about 3% of the 3% limit, and 2.9% of
the supply is left to the chip between its supply and the TopMetal1 pins,
TopVia2 included.  This is an estimate until the chip's bumps or pads and its
TopMetal2 straps are known.

Scan
----

The block has ten scan chains of ``sg13g2_sdfrbpq_1`` flops, each on one
clock.  Every flop is on a chain, and the SRAM macros are not.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 7
     - ``clk_core``
     - 631 or 632
   * - 8
     - ``clk_cfg``
     - 120
   * - 9
     - ``clk_dmd``
     - 79

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and the chain list gives
the flops in shift order.  ``test_mode`` at 1 bypasses the reset synchronizers,
so each reset pin reaches its flops directly.  ``scan_en`` at 1 selects the
scan data input of every flop and opens every clock gate.

Shift and capture run at 25 MHz (40 ns) with all three clocks from one
source and timed together, so the tester drives ``clk_core``, ``clk_cfg``
and ``clk_dmd`` with the same waveform.  Through a test the tester holds
``test_mode`` and the three resets at 1, and it sets ``scan_en`` to 1 for
shift and to 0 for capture within the budget under Port budgets.  The shift
constraints time ``scan_en`` to every ``SCE`` pin and both data inputs of
every flop, so they cover the capture cycle as well.  In run 28 the shift
mode of release 1.0 has 3.858 ns of setup slack at the slow corner and
0.024 ns of hold slack at the fast corner.  Both test ports are held at 0 in
functional operation.

Timing models
-------------

The Liberty models are written from the routed database with its extracted
parasitics, one for each corner, in the functional mode.  They hold no
on-chip variation derates, so the chip applies its own derates to them as to
any cell (the block is signed off with 5% early and late).  The shift mode
is not in the models, and scan timing at the chip level needs the netlist,
the parasitics and the shift constraints.

Each model was compared with the flat netlist and its parasitics in OpenSTA
on 13 ports, with the clocks propagated, every budget at 0 against the clock
edge at the pin and an ``sg13g2_buf_4`` driving each input:

.. list-table::
   :header-rows: 1

   * - figure, model minus flat (ns)
     - slow
     - fast
   * - input setup slack
     - +0.016 to +0.022
     - +0.004 to +0.006
   * - input hold slack
     - -0.021 to -0.014
     - -0.006 to -0.004
   * - latest clock to output
     - -0.001 to 0.000
     - 0.000
   * - earliest clock to output
     - +0.031 to +0.041
     - +0.018 to +0.025

The models fall short of the flat timing in two places.  Their setup and
hold constraints are single values, taken with an ideal edge at the input,
so they do not see the slower edge of a real driver and are up to 22 ps
optimistic for input setup.  Their earliest clock to output is up to 41 ps
later than the flat netlist's, which is optimistic for the hold check at the
chip's receiving register.  A chip timed with the models should keep 50 ps
of margin on these two checks or time the block from its netlist and
parasitics.  The latest clock to output and the input hold agree or err on
the safe side.

A model written with the outside drivers of the constraints builds them into
its arcs.  On run 08's layout at the slow corner that moved the clock-tree and clock-to-output
arcs by up to 39 ps and the input setup constraints by up to 123 ps, so the
models are written without them.
