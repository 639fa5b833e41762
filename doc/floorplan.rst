Floorplan and power grid
========================

``harq_combiner`` is placed flat in one rectangular core, long from west to
east, with its nine ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros along the
edges and the combine engine in the centre.  The outline is fixed at the
figures that the frozen netlist gave (below), so that a later synthesis
moves neither the outline nor the pins.  The scripts in ``flow/`` find every
macro and port by name and place them against that outline.  The derivation
below is from a run of ``make -f flow/flow.mk flow`` on the complete RTL with
LANES = 4, whose synthesized netlist holds 24,967 instances once ABC's
buffers are removed.

Outline
-------

The core was sized from the frozen netlist's cell area at a starting
utilization of 52%, macros included, in a 1.5:1 rectangle.  ABC's buffers are
removed before the area is counted, and the scan flops that replace the plain
ones come after it.  The die of 2,295.84 um x 1,538.46 um (3,532,008 um2,
aspect 1.492) is set in the floorplan settings, and the floorplan script and
the floorplan check report the starting utilization of each run's netlist in
that fixed core against the planned 52%.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - standard cells
     - synthesized netlist without ABC buffers
     - 437,797 um2
   * - macros
     - 9 x 685.49 um x 219.77 um
     - 1,355,851 um2
   * - core area wanted
     - (cells + macros) / 0.52
     - 3,449,323 um2
   * - core height
     - square root of (area / 1.5), down to whole rows of 3.78 um
     - 1,515.78 um (401 rows)
   * - core width
     - area / height, up to whole sites of 0.48 um
     - 2,275.68 um (4,741 sites)
   * - core
     - width x height, aspect 1.501
     - 3,449,430 um2, 52.00% utilized
   * - die
     - core and a margin of 10.08 um west and east, 11.34 um south and north
     - 2,295.84 um x 1,538.46 um

The west and east margins are 21 sites and the south and north margins three
rows, and each is a whole number of track pitches across it (0.48 um in x,
0.42 um in y), so the cells' pins lie on the routing tracks, which start at
the die origin.  After placement the core is 55.44% utilized.  The
difference is the scan flops (5,250 of ``sg13g2_sdfrbpq_1``), 965 tie cells
and 4,637 buffers from repair and port buffering.

Macros
------

The macro LEF has all signal pins on Metal2 along its lower edge, so R0 puts
them on the south side and MX on the north side.  Only these two orientations
are used, and each macro faces its pins toward the logic that drives them.
Lower-left corners are on the 0.48 um site grid in x and on row boundaries in
y.  A macro against the north or east core edge therefore sits up to one row
or one site inside it.

.. list-table::
   :header-rows: 1

   * - instance
     - position
     - orientation
     - lower left (um)
     - pins face
   * - ``g_bank[0].u_bank.u_sram.u_macro``
     - north row, west
     - R0
     - 10.08, 1304.10
     - south
   * - ``g_bank[1].u_bank.u_sram.u_macro``
     - north row, middle
     - R0
     - 804.96, 1304.10
     - south
   * - ``g_bank[2].u_bank.u_sram.u_macro``
     - north row, east
     - R0
     - 1599.84, 1304.10
     - south
   * - ``g_bank[3].u_bank.u_sram.u_macro``
     - middle band, east, upper
     - MX
     - 1599.84, 963.90
     - north, toward bank 2
   * - ``g_bank[4].u_bank.u_sram.u_macro``
     - middle band, east, lower
     - R0
     - 1599.84, 351.54
     - south, toward bank 7
   * - ``g_bank[5].u_bank.u_sram.u_macro``
     - south row, west
     - MX
     - 10.08, 11.34
     - north
   * - ``g_bank[6].u_bank.u_sram.u_macro``
     - south row, middle
     - MX
     - 804.96, 11.34
     - north
   * - ``g_bank[7].u_bank.u_sram.u_macro``
     - south row, east
     - MX
     - 1599.84, 11.34
     - north
   * - ``u_fifo.u_sram.u_macro``
     - middle band, west, centred
     - R0
     - 10.08, 657.72
     - south, toward the demodulator pins

The middle bank of each row is centred in the core.  Banks 3 and 4
stand one shared channel inside the north and south rows, and the readout
logic and the ``dec_*`` pins lie between their backs.

::

     s_axi_*          desc_* clk_core clk_cfg rst_core_n rst_cfg_n
  +------------+ 109 +------------+ 109 +------------+
  | bank 0  R0 |     | bank 1  R0 |     | bank 2  R0 |   pins south
  +------------+     +------------+     +------------+
                                          120 (shared)
                                        +------------+
                                        | bank 3  MX |   pins north
  +------------+                        +------------+
  | FIFO    R0 |  lanes, crossbar,         393         dec_*
  +------------+  control, long code    +------------+
  dmd_* clk_dmd                         | bank 4  R0 |   pins south
  rst_dmd_n                             +------------+
                                          120 (shared)
  +------------+     +------------+     +------------+
  | bank 5  MX |     | bank 6  MX |     | bank 7  MX |   pins north
  +------------+ 109 +------------+ 109 +------------+
     scan_en scan_in* test_mode       scan_out*

Channels
--------

A channel between two macros that both have pins on it must be at least
120 um wide, and any other channel at least 60 um.  Every macro also keeps a
halo of 20 um on each side.

.. list-table::
   :header-rows: 1

   * - channel
     - pins on it
     - width (um)
     - least (um)
   * - bank 0 to bank 1, bank 5 to bank 6
     - none
     - 109.39
     - 60
   * - bank 1 to bank 2, bank 6 to bank 7
     - none
     - 109.39
     - 60
   * - bank 2 to bank 3
     - both
     - 120.43
     - 120
   * - bank 4 to bank 7
     - both
     - 120.43
     - 120
   * - bank 3 to bank 4
     - none
     - 392.59
     - 60
   * - FIFO to bank 5
     - both
     - 426.61
     - 120
   * - bank 0 to FIFO
     - bank 0
     - 426.61
     - 60

Before anything else is placed, the interface cells of every macro (the
registers that take its read data, and the drivers of its write data, mask,
address and enables, 750 cells in the nine macros) are found by following
each signal pin's net, and are packed into the rows of the pin channel, each
at most 30 um east of its pin and within 45 um past the halo.  They stay
fixed through global placement, which then draws the crossbar and the lanes
toward them.  The macro's read data allow 64 fF and its inputs a slew of
0.6 ns, which these short wires meet, and the far side of the registers is
the crossbar's one-cycle hop.  The floorplan check finds the same cells again
on the placed database, through any repair buffers, and fails on one outside
its channel.

The rows are cut 20 um around every macro, which makes the halo.  The four
channels between neighbouring banks of the north and south rows carry the
ports and the clock trunks into the core, so each is covered over the height
of its row by a soft placement blockage.  Global placement leaves them empty,
and only port and repair buffers are placed there.

Pins
----

Nothing is routed down over a macro, so every port lies in a gap between
macros on its side, at least 10 um from the macro edges.  The pins are placed
once with the macros and again after a first global placement, so that each
lies next to the logic it serves.  Pins are one track apart.

.. list-table::
   :header-rows: 1

   * - side
     - gap
     - range (um)
     - layer
     - ports
   * - west
     - bank 5 to FIFO
     - 241.11 to 647.72
     - Metal3
     - ``dmd_*``, ``clk_dmd``, ``rst_dmd_n``
   * - east
     - bank 4 to bank 3
     - 581.31 to 953.90
     - Metal3
     - ``dec_*``
   * - north
     - bank 0 to bank 1
     - 705.57 to 794.96
     - Metal2
     - ``s_axi_*``
   * - north
     - bank 1 to bank 2
     - 1500.45 to 1589.84
     - Metal2
     - ``desc_*``, ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
   * - south
     - bank 5 to bank 6
     - 705.57 to 794.96
     - Metal2
     - ``scan_en``, ``scan_in*``, ``test_mode``
   * - south
     - bank 6 to bank 7
     - 1500.45 to 1589.84
     - Metal2
     - ``scan_out*``

The 106 ``s_axi_*`` ports do not fit the bank 0 to bank 1 gap at the default
two-track spacing, which is why the pins are one track apart.

Power grid
----------

The grid has one supply pair, ``VDD`` and ``VSS``.  Every cell supply pin is
joined to it, and so are the macro pins ``VDD!``, ``VDDARRAY!`` (both to
``VDD``) and ``VSS!``.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - Metal1
     - horizontal
     - 0.44
     - 3.78
     - cell rails on every row edge
   * - Metal5
     - horizontal
     - 2.0
     - 75.6 for a pair, VDD and VSS 37.8 apart
     - mesh over the core, each stripe centred on a rail of its own net
   * - Metal5
     - horizontal
     - 2.0
     - 37.8 for a pair, VDD and VSS 18.9 apart
     - straps over each macro (12 a macro), crossing its Metal4 supply pins
   * - TopMetal1
     - vertical
     - 3.0
     - 75.6 for a pair, VDD and VSS 37.8 apart
     - stripes over the whole core, also the block pins (30 for each net)

Vias join the Metal1 rails to TopMetal1 at every crossing, the macro pins to
the Metal5 straps, and the Metal5 stripes and straps to TopMetal1.  TopMetal2
is left to the chip, so the Metal5 mesh is what joins the TopMetal1 stripes
across the core.  A mesh stripe runs along the rails and covers the vias of
any rail under it, which is why each one lies on a rail of its own net (VDD
on odd row edges, VSS on even ones).  The mesh is a grid of its own in the
script, because the grid generator cannot repair the rails of a grid whose
only stripes above them run parallel to them.

Scan chains
-----------

Every flop is an ``sg13g2_sdfrbpq_1`` with its scan enable on ``scan_en``.
The chains are stitched on the placed design by location, and each holds the
flops of one clock only, so no chain needs a lockup latch.  A flop behind a
clock gate belongs to the gate's clock.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ports
   * - 0 to 7
     - ``clk_core``
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
   * - 8
     - ``clk_cfg``
     - ``scan_in[8]``, ``scan_out[8]``
   * - 9
     - ``clk_dmd``
     - ``scan_in[9]``, ``scan_out[9]``

The ``clk_core`` flops are cut into eight strips from west to east that hold
equal numbers of flops, one chain to a strip, so those chains differ in
length by one flop at most.  A chain runs north through the west half of its
strip and back south through the east half, in bands of four rows that
alternate in direction, and so starts and ends near the south ports.  The
second stage of a synchronizer always follows its first stage in the chain.
The first stage then drives nothing but its second stage, and no chain ends
on a first stage.  Each scan port gets a buffer of its own
(``sg13g2_buf_2``).  ``scan_en`` is buffered to the kit's fanout limit in the
same step, because the functional constraints hold it at 0 and placement
repair leaves a constant net alone.  Its drivers are sized on the routed
wires by the scan enable stage (Stages).

The stitched order is written to ``scan_chains.txt`` in the flow's build
folder.  A line that starts with ``#`` is a comment, and every other line
names one flop in four fields separated by spaces:

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - 1
     - chain, 0 to 9
   * - 2
     - position in the chain, from 0
   * - 3
     - instance name, as in the final netlist without escapes
   * - 4
     - clock port

Position 0 takes ``scan_in`` on its scan data input, each later position
takes the output of the one before, and the last position drives
``scan_out``.

Routing layers and tracks
-------------------------

Signals and clocks are routed on Metal2 to Metal5.
Metal1 to Metal5 have tracks at 0.48 um in x and 0.42 um in y from the die
origin, which matches the cells' pin grid.  TopMetal1 keeps the kit's
2.28 um tracks, and TopMetal2 has none.  Global routing reduces the capacity of
Metal2 by 65%, of Metal3 by 50% and of Metal4 and Metal5 by 15%, which keeps
congestion away from the lower layers where the cell pins are.  Global
routing of the placed design in the run above finished without overflow,
with 37% of Metal2 and 39% of Metal3 in use, and after the clock tree and
repair it uses 40% and 43%, again without overflow.

Stages
------

The flow's stages run in this order, each from the database of the one
before, and ``make`` reruns a stage when the content of one of its inputs
has changed.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
   * - ``synth``
     - ``synth.tcl``
     - ``synth.v``
   * - ``floorplan``
     - ``floorplan.tcl``, ``macros.tcl``, ``pdn.tcl``
     - ``1_floorplan.odb``, ``2_macros.odb``, ``3_pdn.odb``
   * - ``place``
     - ``place.tcl``
     - ``4_place.odb``
   * - ``scan``
     - ``scan.tcl``
     - ``5_scan.odb``, ``scan_chains.txt``
   * - ``cts``
     - ``cts.tcl``
     - ``6_cts.odb``
   * - ``groute``
     - ``groute.tcl``
     - ``7_groute.odb``
   * - ``route``
     - ``route.tcl``
     - ``8_route.odb``
   * - ``eco``
     - ``extract.tcl``, ``eco.tcl``
     - ``9_eco.odb``
   * - ``final``
     - ``extract.tcl``, ``scan_enable.tcl``
     - ``9_scan.odb``
   * - ``final``
     - ``final.tcl``, ``gds.py``, ``extract.tcl``, ``report.tcl``,
       ``image.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``,
       ``final.png`` and the final reports
   * - ``views``
     - ``abstract.tcl``, ``model.tcl``, ``model_check.tcl``,
       ``standalone_sdc.tcl``, ``check_sdc.tcl``, ``scan_list.py``,
       ``schedule_timing.tcl``, ``schedule_table.py``
     - the hand-off views in ``views/``

Global routing buffers the clock sinks that its estimates show with slow
edges, routes again, and repairs slew, capacitance and fanout with 40% of
each limit in hand before it repairs timing.  It then puts diodes on nets
that break the antenna rule.  Detailed routing alternates with diodes until
the antenna check is clean, three times at most.  The ECO stage reads the
routed design with its extracted parasitics and repairs only where setup or
hold slack is under 0.02 ns at either corner, where an electrical limit
fails, or where a macro's clock arrives more than 0.10 ns earlier than the
skew schedule plans.  A driver over its capacitance limit, or whose output
misses its slew limit, gets an ``sg13g2_buf_8`` beside it that drives its
loads, and an input over its slew limit gets one beside that pin.  Release
1.5's settings for this stage alone (``flow/low_power_eco.tcl``) mend a net
whose driver misses at the driver only: its load pins get no buffers of
their own and no antenna diode gets one, so that no drive buffer drives a
buffer for each of its loads.  Releases 1.0 to 1.4 keep the layouts made
without that setting.  The stage then routes the changed nets again, which
makes the router go over the whole design.  These repairs hold ``scan_en``
at 0, as the functional constraints do, so they time none of its paths,
though they mend slew and capacitance misses on its tree's nets as on any
other.  The scan enable stage therefore reads the ECO stage's database with its extracted
parasitics and the shift constraints, in which ``scan_en`` is timed, and
gives each buffer of the ``scan_en`` tree whose net loads more than 90% of
its capacitance limit at the slow corner, or whose loads miss their slew
limit, the smallest buffer that brings it under 90%.  The flow's extraction
reads within 1% of the sign-off's on these nets.  Only the resized cells
may move, and their nets are routed again with diodes where the antenna
check needs them.  Fill uses plain filler cells.

The hand-off views are listed in the README, and the integration notes say
how each is used.  ``make signoff`` builds the layout
to ``final`` from a clean checkout, then runs the sign-off command and the
project's own checks (``make checks``).

Checks
------

Each stage stops on what it can judge:

.. list-table::
   :header-rows: 1

   * - stage
     - stops when
   * - every stage that reads ``sdc/func.sdc``
     - an SDC name matches nothing
   * - floorplan, placement, timing, scan, clock tree, global route, final
       report
     - ``check_setup`` reports anything, such as an unconstrained endpoint
   * - macros
     - a macro has no planned position, lies outside the core or off the
       manufacturing grid, is in another orientation than R0 or MX, or
       overlaps another macro's halo
   * - power grid
     - a supply pin is on no net or the wrong one, or ``check_power_grid``
       finds a shape or pin that does not reach the grid
   * - placement, scan, clock tree, global route, fill
     - ``check_placement`` finds an illegal cell
   * - scan
     - a flop's clock has no chain, a synchronizer's first stage drives no
       second stage, a chain would end on a first stage, the chains do not
       match the ``scan_in`` ports, or a ``scan_out`` port is driven by
       anything but a tie cell
   * - clock tree
     - a group of the skew schedule names no clock pin, a branch finds no
       tap within reach or needs more than two levels, a clock needs more
       than 40 buffers to reach the insertion of ``clk_core``, or
       ``dec_ready`` reaches no register directly
   * - extraction
     - the parasitics give no capacitance unit of 1 pF
   * - GDS
     - a cell has no layout (the SRAM's own empty cells aside), a cell is
       placed nowhere, or a shape lies on TopMetal2

Release 1.2: the 122.88 MHz grade
---------------------------------

The grade keeps release 1.0's floorplan so that the chip can place either
grade in the same slot: the same die of 2,295.84 x 1,538.46 um, the same
macro places and orientations, the same pin gaps and pin layers, and the same
power grid.  The grade's run builds the floorplan, the macros and the grid
again from the same settings by the same queries (``flow/floorplan.tcl``,
``flow/macros.tcl``, ``flow/pdn.tcl`` with the grade's build folder,
``flow/grade_122m88.mk``).  The grade's netlist is
release 1.1's: the release's synthesis at 8.138 ns gives the same file
(run 17), so its starting utilization in the fixed core is 52.02% against
the planned 52%, inside the check's 0.5 points (finding G2 of the design
review), and 55.73% after placement (run 20; ``make grade-check-floor``
checks it in CI).

The pins are not placed after the grade's own logic, which would put them
elsewhere in their gaps (run 18a): the place stage takes every signal pin,
with its layer, shape and place, from release 1.0's placed database
(``pin_source`` in the settings, ``copy_pins`` in ``flow/util.tcl``), and
the grade's sign-off holds ports, pins, pin order and outline to release
1.0's final database (``[frozen]``).  The LEF of the grade's views has the
same 276 pins as release 1.0's (run 20).

``make check-floor`` reads the placed database and the flow settings and
fails on any of the following:

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - utilization
     - the starting utilization differs from 52% by more than 0.5 points, the
       placed utilization lies outside 52% to 60%, or the core aspect differs
       from 1.5 by more than 0.01
   * - orientation
     - a macro is not in R0 or MX, not in its planned orientation, or not
       fixed
   * - halo
     - a macro has no halo or one under 20 um, or a standard cell lies within
       20 um of a macro
   * - channels
     - a channel between neighbouring macros is narrower than 120 um where
       both have pins on it, or than 60 um elsewhere
   * - pins
     - a port lies on another side than planned or outside its gap, a port
       has no side in the plan, a pattern matches no port, or a pin is above
       Metal5
   * - layers
     - a routing or pin layer in the settings is above Metal5
   * - scan
     - there is no ``sg13g2_sdfrbpq_1`` or any flop is not a scan flop

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.2's netlist placed again in the same floorplan with
clusters of spare cells, so that a later change of a few gates can be made
on Metal1 to Metal5 and their vias alone.  Outline, macros, power grid and
pins are release 1.0's, built by the same queries and copied by
``copy_pins``, and the sign-off of both release 1.3 configurations holds
ports, pins, pin order and outline to release 1.0's final database.  The
netlist is release 1.2's ``synth.v``, copied (``FLOW_SYNTH_SOURCE`` in
``flow/spares.mk``); the spares are added in the layout only.

Every cluster holds the same 20 cells in five rows of about 19 um, west to
east as listed, from the lowest row up:

.. list-table::
   :header-rows: 1

   * - row
     - cells
     - inputs tied to
   * - 1
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_tiehi``
     - the flops' ``RESET_B``
   * - 2
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_tielo``
     - the flops' ``D``
   * - 3
     - 2 ``sg13g2_nand2_2``, 2 ``sg13g2_nor2_2``, ``sg13g2_tielo``
     - the nearest tie cell with room
   * - 4
     - ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_2``,
       ``sg13g2_xor2_1``, ``sg13g2_tiehi``
     - the nearest tie cell with room
   * - 5
     - 2 ``sg13g2_inv_2``, ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``,
       2 ``sg13g2_antennanp``
     - the nearest tie cell with room

The cells are those of the plan.  A cluster has two cells of each tie kind
where the plan has one, because its 29 tied inputs exceed the eight that one
tie cell may drive under the cells' fanout limit.  That adds 14.5 um2 to a
cluster, which is 314 um2 in all.  A cluster spans 18.7 um x 18.9 um.

The gates, ties and tie nets are ``dont_touch``, so that no repair removes,
resizes or buffers them.  Gate outputs are left open.  The flops are left
free, because the tree builder stops on a ``dont_touch`` sink.  Their clock
pins are sinks of the ``clk_core`` tree, with ``D`` on the cluster's
``tielo``, ``RESET_B`` on its ``tiehi`` and ``SCE`` on ``scan_en``, and the
scan stage stitches them into their clock's chains by place like every other
flop.  In the three clusters nearest the centre of the register unit's
``clk_cfg`` flops, the second flop is a ``clk_cfg`` sink instead.
Instances are named ``spare_NN_CELL_K`` (cluster, cell without its library
prefix, index) and tie nets ``spare_NN_low_K`` and ``spare_NN_high_K``.

The place stage creates the clusters (``flow/spare_clusters.tcl``, sourced by
``flow/place.tcl`` when the settings name spare cells) after the tie repair
and the merging of ties, which therefore never see a spare tie, and before
the timing-driven global placement.  The clusters are fixed (FIRM) there, so
the placer plans around them and no later legalization moves them.

Grid and coverage
~~~~~~~~~~~~~~~~~

The core is divided into 9 columns and 6 lines of 252.9 um x 252.6 um
(``spare_pitch`` of 250 um), and each grid point gets a cluster at the
nearest free place, searched in steps of ten sites or one row up to 18
steps.  A place is free where every row of the cluster has a row segment
and it lies clear of the macros with their halos, the macro pin channels,
the soft blockages of the port gaps and the interface cells.  Points inside
the nine banks find no place within reach and get no cluster.  The search
reaches far enough for the three points in the FIFO's halo and pin channel,
which move just north or south of them, and for the points at the west ends
of banks 3 and 4, which move west of those banks.  The grid gives 32
clusters, 640 cells and 10,045 um2, which adds 0.29 points to the starting
utilization, 52.31% against the planned 52% with a tolerance of 0.5 points
(the floorplan check counts the spares with the netlist).

A pin channel, for this purpose, is a macro's channel as the interface rows
use it (the macro's width and 45 um beyond each end, from its pin edge out
to 65 um), or one of the four port gaps between the banks of the north and
south rows, which hold the block's pins under their soft blockages.  The
spare check measures, for every logic cell outside the pin channels, the
Manhattan distance from its centre to the nearest complete cluster, and
fails above 250 um.  The cells inside the channels are only reported.

In run 22 the farthest logic cell outside the pin channels is 248 um from a
complete cluster on both the placed and the final database.  Inside the
channels the farthest is 494 um on the placed database (an interface cell in
the shared channel of banks 4 and 7) and 495 um on the final one (a hold
buffer there).  A change at the interface cells of the shared channels
must therefore take its spare cells from the nearest clusters outside the
channel, up to about 500 um away.  The placed utilization is 56.00% (release
1.2: 55.73%), and the floorplan check passes on release 1.3's placed
database in CI (``make spares-check-placed``).

Release 1.4 keeps this floorplan cell for cell.  Its change uses the
``inv_2`` and one ``nand2_2`` of cluster 23, about 200 um north-west of the
readout's registers, the ``o21ai_1`` of cluster 28, and six cells of cluster
29, about 100 um from the ``ERROR`` and read-data registers; the set net
runs about 1.2 mm between clusters 23 and 29 on Metal2 and Metal3.

Release 1.5 takes release 1.0's outline, macros, power grid and pins, and
release 1.3's spare grid, with its own netlist.  Two clusters near the
FIFO's write side, 63 and 252 um from the centre of the ``clk_dmd``
registers, give one flop each to ``clk_dmd``.  The place stage clones every
clock gate with more than 48 sinks after the rough placement, one clone at
the centre of each group of nearby sinks, so that every gate stands beside
its registers.  The starting utilization with spares is 52.25% (run 26),
inside 52% plus or minus 0.5 points.
