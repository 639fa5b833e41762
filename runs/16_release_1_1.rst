Release 1.1, the moved neighbour put back
=========================================

Run 15 left release 1.1 open on one ECO goal: the incremental detailed
route of the ECO moved one net that the logic difference does not touch,
``_00095_`` (``g_lane[1].u_lane.addend[22]`` D), so ``nets_rerouted`` was
177 against 176.  This run found the cause, changed the ECO stage, and
rebuilt both releases with ``make release`` in a clean checkout of commit
c672179, with eight threads.

Cause
-----

The DEF of both databases, read around the lane 1, byte 0 cells, shows
what the router did.  Release 1.0 has a Metal2 jog of ``_00095_`` from
x 1019.42 to 1022.02 um at y 641.24 um, two rows below the ``or4`` of that
byte (row 168, x 1020.00 um).  The ECO routes ``g_lane[1].u_lane.sum[3]``
(bit 3 of the byte, now also read by the ``or4``) from the south on the
Metal2 track at x 1020.48 um, straight across the jog, and the router
lifted the jog to Metal3 at y 642.92 um::

  release 1.0   _00095_ Metal2 1019.42 641.24 1022.02 641.44
  ECO, run 15   _00095_ Metal3 1019.42 642.92 1022.02 643.12
                g_lane\[1\].u_lane.sum\[3\] Metal2 1020.38 640.70 1020.58 648.16

The site rule of the ECO (E3) asks for a free Metal2 track over each pin
within the pin's own row; the crossing lies two rows away, on the way to
the net's driver, which no rule about the site can foresee.  Putting the
old jog back and routing the two nets again in the same database did not
help: the router's first pass, with no marker left, moved the jog again in
the same way (a development trial in a scratch folder).

Method
------

After the incremental route, ``flow/eco_saturation.tcl`` compares every
net that existed before the ECO with its wiring before routing, as it did
in run 15.  For each net that moved, it now:

- gives the net its release 1.0 wiring back, from a DEF written before the
  routing (read into the database by ``dbWireEncoder``; the shapes equal
  the old ones);
- takes the wires off the ECO's nets (D nets and new nets) that have a
  shape within 1 um of the restored shapes: here ``sum[3]`` and
  ``eco_sat_1_0_bit0``;
- routes those nets again in a session of their own
  (``flow/eco_saturation_route.tcl``), from a DEF in which every other
  routed net is a special net of fixed rectangles and vias
  (``flow/eco_held_def.py``), so that the router can move nothing else;
- reads their new wiring back into the database, runs the antenna check,
  and compares again.

A marker left by the session, an antenna violation, or a net still moved
after one round stops the stage.  The last of these was seen to fail once:
a scratch copy of the stage that leaves out the put-back (the import of the
old wiring) stopped with::

  Error: eco_neg.tcl, 685 other nets still rerouted after the restore step: _00095_

The marker and antenna stops were not seen to fail, since no run gave them
a marker or a violation.  Holding every other net fixed from the
start had left markers at release 1.0 register pins (run 14), since every
D net was then routed from nothing beside fixed neighbours; here only the
two nets beside the restored jog are routed so, after the ordinary
incremental route has found access to every pin.

The ECO's report (``reports/eco_cells.txt``)::

  incremental route: 1 other nets rerouted: _00095_
  restore round 1: _00095_ back to release 1.0's wiring, 2 ECO nets routed again: g_lane\[1\].u_lane.sum\[3\] eco_sat_1_0_bit0
  128 D nets and 48 new nets routed, 0 other nets rerouted

The routing session ended with no marker (5, 3, 2 and 0 markers after its
four passes) and took 11 s.  ``sum[3]`` now comes up on Metal3 and Metal4
and goes down to the ``or4`` pin on Metal2 above the jog.  The report also
counted the 48 new nets among the other nets in run 15 ("49 other nets
rerouted"); it now compares only nets that existed before the ECO.

The same stage in the development build gave the same final DEF, byte for
byte, as this run; release 1.0's final DEF is the same as run 15's.

Result
------

``make release`` ran for 82 minutes: release 1.0's flow, the ECO and the
synthesis of the patched RTL, the two sign-off runs with ``--record`` side
by side (seven jobs each), ``make checks``, ``make eco-checks``, ``make
views``, ``make eco-views``, and the two ``--release`` runs side by side.
Every step passed and ``make`` ended with status 0.  The record rows that
the sign-off runs wrote equal those in ``runs/signoff.csv``, which is
unchanged.

Release 1.0::

  SIGNOFF PASS harq_combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and with the release bars::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS harq_combiner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.1::

  PASS  frozen       6 of 6 items passed, 123 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS harq_combiner_saturation: 29 passed; not applicable: lock, rebuilt, levels, faults, record

and with the release bars::

  PASS  frozen       6 of 6 items passed, 122 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS harq_combiner_saturation: 30 passed; not applicable: lock, rebuilt, levels, faults

The goal items of the release run of release 1.1 (``report.json``)::

  cells_added: 48 (at most 48)
  cells_removed: 0 (at most 0)
  cells_moved: 0 (at most 0)
  nets_rerouted: 176 (at most 176)

and ``cells_resized`` was 0.  The frozen check found 0 changes in ports,
pins, pin order, outline, clock tree and placement.  The 1.1 bench passed
its 12 runs on the patched RTL and in gate simulation; coverage 100% of
lines (829 of 829) and 99.16% of branches (356 of 359); mutants 29 of 30 and
19 of 20, with the survivors 13 and 104 of release 1.0; DRC 0 markers, LVS
clean.

``make checks`` and ``make eco-checks`` passed with the figures of run 15,
on both databases: skew 0.316 ns, insertion 1.999 ns at slow, offsets
within 78 ps of the schedule, 370 hold cells (0.98% of 616,032 and of
616,613 um2), utilization 51.99% at the start, no TopMetal2, ten scan chains
(5,250 flops) shifted through, and no control output unknown after reset.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1, run 15
     - release 1.1, run 16
   * - nets rerouted (goal 176)
     -
     - 177
     - 176
   * - forwarding loop setup, slow (ns)
     - 3.386
     - 2.536
     - 2.536
   * - forwarding loop hold, fast (ns)
     - 0.361
     - 0.376
     - 0.376
   * - worst setup, func, slow (ns)
     - 0.172
     - 0.172
     - 0.172
   * - worst hold, shift, fast (ns)
     - 0.024
     - 0.024
     - 0.024
   * - skew, insertion, worst offset
     - 0.316 ns, 1.999 ns, 78 ps
     - the same
     - the same
   * - standard-cell area (um2)
     - 616,032
     - 616,613
     - 616,613
   * - wire length (um)
     - 2,962,889
     - 2,966,332
     - 2,966,331
   * - power, workload at typical (mW)
     - 71.56
     - 71.58
     - 71.58

Figures are the sign-off command's, except the loop, which is
``flow/eco_loop_timing.tcl`` on the extracted database.  The five worst
setup and hold paths of each mode and corner, as ``runs/worst_paths.py``
prints them from this run's sign-off reports, are those of run 15's
release 1.1 line for line; they differ from release 1.0's in two slacks by
1 ps, as in run 15.  The views of release 1.1 (``make eco-views``)
have the abstract of release 1.0 apart from the header, and models within
41 ps (slow) and 25 ps (fast) of the flat netlist.  ``runs/eco_rows.png``
from this run is the same file, byte for byte, as run 15's.

Not checked
-----------

The ``lock`` check found no shared lock from the clean checkout and was not
applicable; it passes in the project's tree.  The restore step was seen to
act on one net only; whether one round serves a larger change is not
known, and the stage stops if it does not.
