Release 1.4, with releases 1.0 to 1.3 rebuilt
==============================================

``make -j2 release THREADS=8`` in a clean checkout of commit 4b40700
(``/var/cache/bateleur-harq/clean/r24``), one invocation.  The five flows
ran two at a time, release 1.4's ECO stage on release 1.3's final database
as soon as that existed; then the seven sign-off runs with ``--record``
(two jobs each, side by side), then the project's checks on the five
databases, and then the seven sign-off runs with the release bars.  The
invocation took 146 minutes, and it ended with status 2 before the release
bars: about 20 minutes into the seven sign-off runs the machine ran out of
its 47 GB while their benches and DRC decks ran together, and the kernel
killed the sign-off processes of ``harq_combiner_saturation``,
``harq_combiner_dec_held`` and ``harq_combiner_dec_held_115m`` (status
137).  Their orphaned DRC runs were stopped, and the three sign-off runs
with ``--record`` and all seven with ``--release`` were started by hand in
the same checkout with the recipe's commands, at most six side by side
and three jobs each.  The other four sign-off runs, all the project's checks
and every view had finished inside the invocation.  Commit ad9e5d1 and later
run at most four sign-off runs side by side (``SIGNOFF_PARALLEL``); no
clean run has tried that recipe yet.

The first invocation of the same commit's parent stopped at once on a
missing rule (release 1.3's scan chain list, an input of the ECO stage's
hash, had no rule in a clean checkout); commit 4b40700 adds it.

Databases
---------

- Release 1.0's and 1.1's final DEF are byte-identical to run 20's, and
  release 1.2's and 1.3's to run 22's.
- Release 1.4's final DEF is byte-identical to run 23's last development
  layout.  The ECO stage routed the 29 nets in one round with no router
  marker and no marker in the check of the database after it:

.. code-block:: text

    31 mapped pins, 24 nets changed, 8 of them new
    dont_touch cleared and set again on 8 instances and 7 nets
    routing round 1: 29 nets, 0 router markers
    routing round 1: 0 markers at the changed nets in this database
    Metal2      1330.6 um of the changed nets
    Metal3      3185.3 um of the changed nets
    Via1           134 vias of the changed nets
    Via2           244 vias of the changed nets
    0 other nets changed
    antenna check: 0 nets over the ratio

Results
-------

Sign-off with ``--record`` (the first four inside the invocation, the last
three by hand)::

  SIGNOFF PASS harq_combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_122m88: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_spares: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_spares_115m: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_dec_held: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_saturation: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_dec_held_115m: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``runs/signoff.csv`` gained 16 rows for each release 1.4 configuration; the
other rows were written again unchanged.  Release 1.4's goals, from
``harq_combiner_dec_held``'s report::

  cells_added 0 (at most 0), cells_removed 0, cells_moved 0, cells_resized 0
  nets_rerouted 29 (at most 29)

With the release bars (all by hand)::

  SIGNOFF PASS harq_combiner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_saturation: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_122m88: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_spares: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_spares_115m: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_dec_held: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_dec_held_115m: 30 passed; not applicable: lock, rebuilt, levels, faults

each with ``PASS  record       18 of 18 items passed``.  The last one ended
at 22:20, 199 minutes after the invocation began.  The ``lock`` check finds
no shared lock from a clean checkout outside the project's folder; in the
project's tree ``signoff lock`` passes.

Release 1.4 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 at 8.138 ns
     - release 1.4 at 8.138 ns
     - release 1.4 at 8.70 ns
   * - setup, slow
     - +0.178 ns
     - +0.177 ns
     - +0.368 ns
   * - hold, worst of both corners and modes
     - +0.011 ns
     - +0.011 ns (shift output hold, ``dec_data[23]``)
     - the same
   * - ``dec_*`` output setup / ``dec_ready`` setup, func, slow
     - +0.439 / +0.194 ns
     - +0.438 / +0.188 ns
     - 
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 29
     - the same
   * - masks changed
     - 
     - Metal1, Via1, Metal2, Via2, Metal3
     - the same
   * - static drop, worse rail
     - 0.095%
     - 0.095%
     - 0.089%
   * - power, workload at typical
     - 77.8 mW
     - 77.8 mW
     - 73.6 mW

New paths
---------

From ``make dec-held-paths`` (the flow's extraction of release 1.4's final
database, both corners in one session; slack in ns):

.. code-block:: text

    path          slow max  fast min
    set net          5.385     0.517
    write clear      1.949     0.474
    read term        2.409     0.313
    reset            5.847     0.570

The reset rows are recovery at the slow corner and removal at the fast
corner.  The set net's slowest path:

.. code-block:: text

         Cap     Slew    Delay     Time   Description
                         1.537    1.537   clock network delay (propagated)
       0.084    0.536    0.692    2.229 ^ u_readout.valid_before$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
       0.187    0.951    0.998    3.227 v spare_23_nand2_2_0/Y (sg13g2_nand2_2)
       0.004    0.170    0.378    3.605 ^ spare_29_a21oi_2_0/Y (sg13g2_a21oi_2)
                                  3.605   data arrival time
                                  8.989   data required time
                                  5.385   slack (MET)

Checks
------

Inside the invocation, every project check passed on the five databases
(``make checks``, ``eco-checks``, ``grade-checks``, ``spares-checks``,
``spares-checks-115m``, ``dec-held-checks``, ``dec-held-checks-115m``).
On release 1.4's database: skew 0.349 ns, latest clock pin 1.652 ns slow and
0.801 ns fast, ``clk_core`` mean 1.456 ns, offsets 54 ps, 377 hold cells
(0.95%), starting and placed utilization 52.31% and 56.00%, scan shift of
ten chains and 5,314 flops, the reset simulation with ``ERROR = 00000000``
read back from both netlists, the spare check with 27 mapped pins on their
nets and every other spare pin as in release 1.3, and the changed-mask
list::

  pass: changed masks Metal1 Via1 Metal2 Via2 Metal3, all in the allowed list

Release 1.4's LEF is byte-identical to release 1.3's, and its views hold
the spare list with the nine used cells marked, the map and the list of
neighbours routed again.  The bad inputs of the spare check and the mask
list were run on the development layout of run 23, which is byte-identical
(``make dec-held-checks-bad``).

The picture ``runs/layout_dec_held.png`` shows the changed wiring in green
over clusters 28 (left) and 29 (right), with every other wire hidden.
