Symmetric saturation ECO
========================

Release 1.1 clamps every 8-bit sum to -127 to +127.  The RTL change is a
patch to the lane's saturating add (``eco/saturation/rtl.patch``), and the
layout change is an ECO on the routed database of release 1.0 (run 13's
layout, commit 06e0e7c), by ``flow/eco_saturation.tcl`` in
``build/eco/saturation``.  This record covers the ECO's development runs on
that database, with eight threads.

Method
------

Release 1.0 gives 0x80 for exactly the totals of -128 and below, and
release 1.1 wants 0x81 for those, so for each byte of each lane's merged
word the D net of bit 0 becomes bit 0 OR (byte = 0x80).  Since bit 0 is set
anyway when it is 1, the term needs only bits 7 to 1: an ``or4`` of bits 6
to 3, a ``nor3`` of that and bits 2 and 1, and an ``a21o`` of bit 7 with the
``nor3`` output, ORed with bit 0.  The script finds the 128 merged-word
registers and their D nets by name, checks that each D net has one load,
and writes what it connected to ``reports/eco_cells.txt``::

  eco_sat_0_0_or         sg13g2_or4_1     1378.56    468.72  row 121, 3 fill cells removed
  eco_sat_0_0_nor        sg13g2_nor3_1    1349.28    472.50  row 122, 1 fill cells removed
  eco_sat_0_0_ao         sg13g2_a21o_1    1354.08    472.50  row 122, 2 fill cells removed
  g_lane\[0\].u_lane.merged\[0\]$_DFF_P_/D cut from g_lane\[0\].u_lane.sum\[0\] to eco_sat_0_0_bit0
  48 cells added, 76 fill cells removed, 48 nets added

Every release 1.0 instance is set FIRM before the first edit.  A cell goes
on the nearest run of fill sites to the pins it connects, where no other
net's Metal1 or Via1 lies within the Metal1 spacing of its footprint (E3),
and where each of its signal pins has a Metal2 track that no other net's
Metal2 or Via2 crosses within the row.  Only the fill under the new cells is
removed, the new cells' slew and capacitance are checked on placement
estimates before routing (no miss, so nothing is sized or buffered), the
128 D nets and the 48 new nets are routed incrementally, and the emptied
sites are filled with 97 fill cells afterwards.  No legalizer or resizer
runs.  (The lines above are from the last development run, as run 15
repeated them; an earlier development run, quoted here before, removed 80
fill cells and placed 88.)

Findings
--------

- A database in which the script created instances after destroying some
  fill cells could not be read back (``Assertion '__n < this->size()'
  failed`` in ``odb::operator>>(odb::dbIStream&, odb::_dbBlock&)``), both
  when ``filler_placement`` ran in the final stage and when it ran inside
  the ECO.  Small cases of destroy and create did not reproduce it.  The
  script now creates every new instance (the ECO cells and the fill for the
  emptied sites, left unplaced until after routing) before it destroys the
  old fill, and the final stage then places no filler.
- With only the Metal1 and Via1 rule, the incremental detailed route moved
  44 other nets, two clock leaf nets among them (``nets_rerouted`` 220
  against the 176 of the logic difference).  Most of its markers lay within
  2 um of a new cell, where another net's Metal2 covered the new pins.  The
  Metal2 track rule for the pins brought the moved nets down to one.
- Two ways of holding every other net fixed were tried and dropped.  Made
  special nets of their own shapes in the database, they crashed the
  detailed router as it wrote its result back (signal 11).  Written as
  special nets into a DEF for a routing session of its own, they left 9
  spacing markers that 64 iterations did not clear, each between a D net
  and a neighbour at a release 1.0 register or driver pin.  Releasing those
  neighbours to the router made their own neighbours collide in turn (10,
  11, then 56 markers in three rounds).

Result
------

The last development run moved one net outside the ECO's own:
``_00095_`` (``g_lane[1].u_lane.addend[22]`` D), whose Metal2 jog beside the
lane 1, byte 0 cells went up to Metal3.  ``nets_rerouted`` is therefore 177
against 176.  Detailed routing ended with no marker and no antenna
violation.  Run 16 found the cause and puts the net back
(``runs/16_release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 13)
     - ECO
   * - forwarding loop setup, slow (ns)
     - 3.386
     - 2.536 (bit 0 of lane 0)
   * - forwarding loop hold, fast (ns)
     - 0.361
     - 0.376
   * - bit 0 setup, slow (ns)
     - 3.570
     - 2.536
   * - worst setup, func, slow (ns)
     - 0.172
     - 0.172
   * - worst hold, shift, fast (ns)
     - 0.024
     - 0.024
   * - standard cells
     - 34,248
     - 34,296
   * - cell area (um2)
     - 616,032
     - 616,613
   * - hold cells
     - 370, 0.98%
     - 370, 0.98%
   * - cells added, removed, moved
     -
     - 48, 0, 0
   * - nets rerouted
     -
     - 177 (goal 176)

The loop figures are from ``flow/eco_loop_timing.tcl`` on each database with
its extracted parasitics; the others are from the sign-off command.
