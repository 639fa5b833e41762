Implementation checks
=====================

``harq_combiner`` is signed off with ``signoff``, which times the routed
layout at both corners and judges its function, layout and electrical limits.
The targets that ``signoff`` does not measure are held by the project's checks
in ``checks/``.  Each check reads what the flow has built in
``build/harq_combiner/``, prints one line that begins with PASS or FAIL and
gives its figure, and exits non-zero on a failure.  A check that cannot run,
because a file is missing, a tool stops, a report cannot be read or the
time-out of 30 minutes is reached, prints FAIL as well.  Logs and
intermediate files are written to ``build/checks/``.

``make eco-checks`` runs the same checks on release 1.1, the ECO's database
in ``build/eco/saturation/``, with its own synthesis for the four-state
reset check and its logs in ``build/checks/saturation/``.  The utilization
check and the placement reference of the hold-area check stay release 1.0's,
since the ECO places no cell through the flow's placer.

Running the checks
------------------

``make checks`` runs all of them and names those that failed.  ``make NAME``
runs one, for example ``make clock_skew``, and ``make reset_x`` runs both
reset checks.  A check never rebuilds a flow stage and reads the files as
they are.  The inputs default to the flow's files and can be given on the
command line:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - read by
   * - ``CHECK_ODB``
     - ``final.odb``
     - clock_skew, insertion, offsets, hold_area, reset_x_final
   * - ``CHECK_REFERENCE_ODB``
     - ``4_place.odb``
     - hold_area
   * - ``CHECK_SCAN_ODB``
     - the first of ``final.odb``, ``6_cts.odb`` and ``5_scan.odb`` that
       exists
     - scan_shift
   * - ``CHECK_CHAINS``
     - ``scan_chains.txt``
     - scan_shift
   * - ``CHECK_GDS``
     - ``final.gds``
     - tm2_spacing
   * - ``CHECK_SYNTH``
     - ``synth.v``
     - reset_x_synth
   * - ``CHECK_FLOOR_BUILD``
     - ``build/harq_combiner``
     - utilization
   * - ``CHECK_SDC``
     - ``sdc/*.sdc``
     - clock_slew
   * - ``CHECK_SIGNOFF_DIR``
     - ``build/signoff/full``
     - clock_alignment
   * - ``CHECK_ALIGNMENT_NS``
     - 0.12
     - clock_alignment

Checks
------

The limits are the specification's.  They are set once, at the top of
``checks/checks.mk``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - check
     - limit
     - measures
   * - clock_skew
     - 0.6 ns
     - spread of the clock arrivals at the registers of each clock outside
       the skew schedule, at the slow and fast corners
   * - insertion
     - 2.7 ns
     - latest clock arrival at any register or macro clock pin, scheduled
       offsets included, at each corner.  The ``clk_core`` mean is reported
       beside the planned 2.2 ns at the slow corner.
   * - offsets
     - 150 ps
     - distance of each group of the skew schedule from its planned offset,
       at each corner
   * - hold_area
     - 8% of the standard-cell area
     - area of the cells added by hold repair
   * - utilization
     - 52% at the start
     - the floorplan check's verdict on utilization
   * - tm2_spacing
     - 5 um between TopMetal2 lines where one is wider than 5 um and they
       run side by side for more than 50 um (TM2.bR), and no TopMetal2 at all
     - the final GDS
   * - scan_shift
     - each bit out after its chain's length, no sooner and no later
     - a shift simulation of the latest netlist with scan chains
   * - reset_x_synth, reset_x_final
     - no control output unknown after reset
     - a four-state simulation of the synthesized and the final netlists
   * - clock_slew
     - none while no SDC limits the clock slew
     - whether an SDC sets ``set_max_transition -clock_path``
   * - clock_alignment
     - the tolerance stated in the integration notes (Clocks), 0.12 ns
     - least setup and hold slack of the paths between ``clk_cfg`` and
       ``clk_core``, in each direction, at each corner

Clock arrivals
--------------

clock_skew, insertion and offsets share one measurement, made by
``checks/clock_arrival.tcl`` in an OpenROAD session for each corner with only
that corner's Liberty loaded.  The session reads the database, sets the
clocks propagated and reads ``sdc/func.sdc``.  The parasitics come from the
first source that applies:

#. the SPEF of the last ``signoff`` run for that corner, when the database is
   ``final.odb`` and the SPEF is newer than it,
#. an extraction with the kit's rules (``IHP_rcx_patterns.rules``) and the
   technology LEF's cut resistances, with the capacitance scaled by 1.12 at
   the slow corner and by 0.88 at the fast corner as ``signoff`` does,
#. an estimate from placement, for a database without routing.

A check on estimated parasitics prints its figures and fails, because only
extracted timing can sign the targets.  The session also stops when a net
of a clock tree has no parasitics.  This was seen on databases in which the
clock branch nets had the names of their buffers, so that the SPEF could not
be matched to the netlist.

The arrival at a pin is the latency of the clock's rising edge, taken midway
between the early and the late arrival.  The two differ only by the 5%
derates, so the midpoint is the latency without on-chip variation, which is
the figure that the plan's budgets use.  The mean of a clock is the mean over
its registers with the macros left out, which is also the mean that the port
budgets count from.  The arrivals are kept in ``build/checks/arrivals/`` until
the database, the SDC, the flow settings or the script change.

Skew schedule
-------------

The planned offsets are read from one table, ``flow/skew_schedule.csv``,
which the flow settings also read for the clock tree and ECO stages.  Each row
gives its planned offset from the mean of its own clock at the slow and the
fast corner, its clock pins as instance patterns and a pin name, its branch,
and its placement:

* A group that hangs (the macro clock pins and the east output registers) is
  held off the tree and attached to it afterwards.  Each of its pins has a
  planned arrival of its own, so each pin must lie within 150 ps of the plan.
  Its registers are left out of clock_skew.
* A group on the tree (the long-code state and the lane word registers) is
  only measured.  Its mean offset must lie within 150 ps of the plan, and its
  registers count in clock_skew.

The values in the table are the plan's first estimates until the first clock
tree gives the final ones, as the design plan describes (Clocks and skew
schedule).  A group whose patterns match no clock pin fails all three clock
checks.

Hold buffers
------------

``checks/hold_area.tcl`` counts as hold buffers the cells of the final
database that are not in the placed database from before the clock tree and
that are either named ``holdN``, as ``repair_timing -hold`` names its
buffers, or are delay cells (``sg13g2_dlygate*``), as a hold fix placed by
hand would be.  The standard-cell area is that of all cells other than
macros, fillers and decaps.

Clock alignment
---------------

The integration notes give the chip a tolerance for the arrival of
``clk_cfg``'s edges against ``clk_core``'s at the pins.  A ``clk_cfg`` edge
that arrives late by d takes d from the setup slack of the paths from
``clk_cfg`` to ``clk_core`` and from the hold slack of those from
``clk_core`` to ``clk_cfg``, and an early one from the other two.
``checks/clock_alignment.tcl`` reads the database with the functional
constraints and the parasitics that the sign-off command extracted from it,
one corner in a session, and writes the worst setup and hold path of each
direction with its count of endpoints.  ``checks/clock_alignment.py`` takes
the least of the four over both corners as the tolerance and fails when it
is below ``CHECK_ALIGNMENT_NS``.  Each release's make file names the folder
of its own sign-off run.  The check stops if that folder holds no
parasitics of the corner, if they are older than the database, or if a
loaded net lacks them.

Scan shift
----------

``checks/scan_shift.py`` reads the chains from ``scan_chains.txt``, which has
a line for each flop with its chain, position, instance and clock, and the
netlist that ``checks/write_netlist.tcl`` writes from the database.  It first
requires a chain for each ``scan_in`` bit, positions numbered from 0 without
gaps, one clock in each chain, and all scan flops of the netlist on a chain.
It then writes a testbench that runs the netlist in Icarus with the kit's
cell and macro models, ``test_mode`` and ``scan_en`` at 1, the resets
released and all three clocks at 40 ns from one source.  A random pattern is
shifted into each chain for the longest chain's length plus 64 cycles.  The
check fails if a bit leaves a chain sooner or later than the chain's length,
or if a flop does not hold, after the last cycle, the bit that its position
predicts.  On the placed netlist with scan chains the run took 20 s.

The kit's cell models have no delay.  In zero-delay simulation a flop whose
clock passes more buffers or a clock gate than its neighbour's can take the
neighbour's new value, so the check uses a run-time copy of the models in
``build/checks/cells/`` whose flop and latch outputs have a delay of 100 ps.
On the trial netlists with a clock tree the unmodified models gave the same
result, and the delay is kept because the order of events in zero time is
left to the simulator.

Reset
-----

``checks/reset_x_tb.v`` powers the netlist up with all registers and macro
words unknown, runs the three clocks at their periods (``clk_cfg`` rising
with every second ``clk_core`` rise) and asserts each reset from time 0 for
its minimum length in the interface specification (Clocks and resets).  The
other inputs are idle.  For 200 ``clk_core`` cycles after the last reset
ends, these outputs are sampled at each falling edge of ``clk_core`` and must
never be unknown: ``dmd_ready``, ``desc_ready``, ``dec_valid``,
``dec_last``, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready`` and ``s_axi_rvalid``.  reset_x_synth runs it on the
synthesized netlist, and reset_x_final on the netlist written from
``final.odb``.

Layout
------

``checks/tm2_spacing.py`` reads the GDS with KLayout.  It fails on a file
without Metal1 shapes, because an empty or cut-down stream would pass.  The
wide parts of TopMetal2 (layer 134/0) are those left after an opening by
2.5 um, and a violation is a pair of edges less than 5 um apart, one of them
on a wide part, with a projection of more than 50 um.  The count of TopMetal2
shapes is reported, and any shape on layer 134 fails the check, because
TopMetal2 is left to the chip.

The starting utilization is already judged by ``flow/check_floor.tcl``, so
the utilization check runs it and takes its verdict on utilization alone.

No SDC of the design sets ``set_max_transition -clock_path``, so no clock
slew measurement is needed beyond ``signoff``'s own.  The clock_slew check
fails once an SDC sets one, until a measurement is written.

Speed grade
-----------

``make grade-checks`` runs every check above on the 122.88 MHz grade's
database (``build/harq_combiner_122m88``), with its constraints
(``sdc/func_122m88.sdc``), skew schedule (``flow/skew_schedule_122m88.csv``)
and settings (``flow/grade_122m88.tcl``) passed to the clock-arrival
sessions and the floorplan check, and the planned ``clk_core`` mean of the
grade, 1.50 ns at the slow corner, reported beside the measured one.  The
limits are the specification's, as for the release.

Spare cells
-----------

``make spares-checks`` runs every check above on release 1.3's database
(``build/harq_combiner_spares``) with the grade's constraints, schedule and
planned ``clk_core`` mean, and adds the spare check.  ``make
spares-checks-115m`` repeats clock_skew, insertion and offsets with release
1.0's constraints (``sdc/func.sdc``) and its planned mean of 2.2 ns, for the
115 MHz configuration.  The arrivals do not depend on the period, so only the
planned mean differs.  The hold-area check does not count the spare delay
cells, since they are already in the placed database that it compares
with.

``checks/spares.tcl`` reads each database that ``CHECK_SPARE_ODBS`` names
(``make spares-check`` gives the placed and the final database, and ``make
spares-check-placed`` the placed one in CI) with release 1.3's settings, and
fails when:

* the number of clusters differs from ``spare_cluster_count``, or a cluster
  lacks a cell of the settings' list or spans more than 20 um,
* a spare cell is not fixed, a gate or tie is not ``dont_touch``, or a flop
  is,
* a gate input is not on a tie net of its own cluster, a spare tie net
  reaches a cell outside its cluster, or a gate output has a load,
* a flop's ``D`` is not on its cluster's ``tielo``, its ``RESET_B`` not on
  its ``tiehi``, its ``SCE`` not behind ``scan_en``, its clock neither
  ``clk_core`` nor ``clk_cfg``, or its ``Q`` reaches anything but shift
  inputs,
* the number of ``clk_cfg`` spare flops differs from
  ``spare_config_clusters``,
* once the chains are stitched, a flop is in no chain, in a chain of another
  clock, or drives more than one shift input,
* a logic cell outside the pin channels lies more than 250 um (Manhattan,
  centre to cluster outline) from a complete cluster.

The farthest logic cell inside the pin channels is reported with its
distance.

Metal-only change
-----------------

``make dec-held-checks`` runs every check above on release 1.4's database
(``build/harq_combiner_dec_held``) as ``make spares-checks`` does on release
1.3's, with three additions.  The spare check reads the ECO map
(``CHECK_SPARE_MAP``): on the databases that ``CHECK_SPARE_MAP_ODBS`` names,
each mapped pin must be on its mapped net, and the checks of the list above
skip the mapped pins alone, so every other spare pin is held to release
1.3's rules.  A used flop's ``Q`` is checked only for its shift path.  The
reset simulation runs with ``+read_error``: after the 200 cycles it reads
``ERROR`` over the AXI slave and fails unless the data and response are known
and the data is 0, which covers bit 6 and its read path.  Last, ``make
dec-held-masks`` writes the changed-mask list from a per-layer XOR of release
1.3's and release 1.4's GDS (``flow/mask_diff.py``, layer names from the kit's
layer properties) and fails if a mask outside Metal1, Via1, Metal2, Via2 and
Metal3 differs, or if a file, the top cell or a layer name is missing.  Every
layer with its own name counts as a mask, marker layers included.
``make dec-held-checks-115m`` repeats clock_skew, insertion and offsets with
release 1.0's constraints.

Power recovery
--------------

``make lp-checks`` runs every check above on release 1.5's database
(``build/harq_combiner_lp``) with release 1.0's constraints, the release's
schedule and the spare check, with three changes.  The insertion check also
limits the clk_core mean to 1.90 ns and the latest east output register to
1.60 ns at the slow corner (``--mean-limit``, ``--row-limit``), the bounds of
design review P1.  The spare check counts the flops on ``clk_dmd`` against
the settings (two) and requires each in that clock's chain.  The setup floor
(``checks/setup_floor.py``) reads the sign-off command's report of the final
layout and fails if any mode's setup slack at the slow corner is below
0.087 ns, the floor that the downsizing after routing must keep.
``make lp-counts-check`` and ``make lp-power-check`` read the workload's macro
counts: the first that every macro change is at work, the second the power
with the macros charged edge by edge against the goal of 66.0 mW, which
stands in for the sign-off's macro figure (see the README).

Failure runs
------------

Each check was run once on a bad input, a scratch copy under
``build/checks/bad/``, and failed as follows.  The routed trial database is a
clock tree from an earlier version of the flow, routed with the flow's
routing layers and adjustments, and with the 17 nets that shared a name with
an instance renamed.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - check
     - bad input
     - result
   * - clock_skew
     - the routed trial database with three ``sg13g2_dlygate4sd3_1`` cells
       inserted and routed before the clock pin of ``u_ctrl.open``
     - skew 1.907 ns on ``clk_core`` at the slow corner
   * - insertion
     - the same database
     - latest arrival 3.626 ns at the slow corner
   * - offsets
     - the routed trial database
     - bank clock pins 186 ps from the plan at the slow corner
   * - hold_area
     - the placed database after ``repair_timing -hold`` with a margin of
       0.8 ns
     - 14,461 hold cells, 29.82% of the standard-cell area
   * - utilization
     - the placed database with the recorded synthesized cell area raised
       by 10%
     - starting utilization 53.27%
   * - tm2_spacing
     - a GDS with a 10 um wide TopMetal2 line and a 3 um line 4 um from it
       over 100 um
     - one TM2.bR violation at 4.000 um
   * - scan_shift
     - a netlist in which one flop of chain 2 is bypassed
     - 29 wrong bits out of chain 2, and 299 flops away from their positions
   * - reset_x_synth
     - the synthesized netlist with the reset pin of ``s_axi_bvalid`` tied
       high
     - ``s_axi_bvalid`` unknown in all 200 cycles
   * - reset_x_final
     - a trial clock tree database with the reset pin of ``s_axi_bvalid``
       left open
     - ``s_axi_bvalid`` unknown in all 200 cycles
   * - clock_slew
     - a copy of ``sdc/func.sdc`` with ``set_max_transition 0.5
       -clock_path``
     - FAIL on the line that sets it
   * - spares
     - release 1.3's placed database with cluster 05 removed
       (``make spares-check-bad``, ``checks/spares_bad.tcl``)
     - 31 clusters against 32, and a logic cell 271 um from a complete
       cluster
   * - spares
     - the same database with input A of ``spare_03_nand2_2_0`` moved to a
       tie net of the design
     - ``spare_03_nand2_2_0/A is not on a tie net of cluster 03``
   * - reset_x_synth with ``+read_error``
     - release 1.4's synthesized netlist with the reset pin of
       ``u_ctrl.error_bits[6]`` tied high
     - ``ERROR = 000000X0``, one unknown sample
   * - spares with the map
     - release 1.4's final database with a mapped pin moved back to its
       release 1.3 tie net (``make dec-held-checks-bad``)
     - ``mapped pin spare_23_inv_2_0/A is on 'spare_23_low_0', not on
       u_readout.ready_before``
   * - changed-mask list
     - release 1.4's GDS with one standard cell moved by 0.48 um
       (``make dec-held-masks-bad``)
     - ``masks outside the allowed list changed: Activ GatPoly pSD Cont``
   * - insertion with limits
     - release 1.5's final database with a clk_core mean limit and an east
       limit of 0.5 ns (``make lp-checks-bad``)
     - both limits over
   * - setup_floor
     - release 1.5's sign-off report with a floor of 8.7 ns (``make
       lp-checks-bad``)
     - FAIL with each mode's slack
   * - spares with ``clk_dmd`` flops
     - release 1.5's placed database with ``spare_08_sdfrbpq_1_1`` moved to
       ``clk_core`` (``make lp-checks-bad``)
     - ``1 spare flops on clk_dmd, the settings give 2``
   * - macro counts
     - release 1.5's RTL with every clear writing all its words (``make
       lp-counts-bad``)
     - ``clear_unused_process_clear 9216; clear_unused_word_unwritten 4916
       over 1229``
   * - power with counted macro edges
     - release 1.4's sign-off run at 8.70 ns (``make lp-power-check-bad``)
     - 73.59 mW against the goal of 66.0 mW
   * - port trace
     - release 1.4's RTL with ``s_axi_rresp`` reset to SLVERR (``make
       lp-trace-bad``)
     - every run differs at the first ``clk_cfg`` edge
   * - clock_alignment
     - release 1.0's final database with a stated tolerance of 5.0 ns, and
       with no sign-off parasitics (``make clock-alignment-bad``)
     - ``tolerance 0.122 ns, stated 5.000 ns``, and ``expected one slow
       parasitics file``
