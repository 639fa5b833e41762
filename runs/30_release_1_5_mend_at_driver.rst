Run 30: release 1.5 with its drive buffers mended at the driver
===============================================================

Run 30 built every release's layout in a new, empty project build folder
with eight threads a flow: the stages up to detailed routing from commit
e033145's scripts, and the rest from commit fa4f6da's, whose changes reach
only the ECO stage (``flow/eco.tcl`` and release 1.5's
``flow/low_power_eco.tcl``).  It then signed off the configurations with
``--record``, each with the sign-off recipe's command (four jobs, at most
three runs side by side), and ran release 1.5's project checks.  It decided
the fix of release 1.5's fanout miss in scan shift.

The miss
--------

Run 29's sign-off failed ``fanout/shift`` at every corner on
``eco_drive_1119009/X``, an ``sg13g2_buf_8`` with ten loads against the
limit of 8.  On the routed database of this run the net of
``fanout18387`` (``sg13g2_buf_1``, a ``scan_en`` tree buffer) has six
buffer loads and four antenna diodes.  All ten pins and the driver's own
output miss their slew limit in the ECO stage's extracted timing, and the
stage used to give each of the ten load pins an ``sg13g2_buf_8`` and then
put one more beside the driver for its output, which then drove the other
ten, four of them there only to drive a diode.

The fix
-------

With ``eco_mend_at_driver`` set, the ECO stage mends a net whose driver
output misses at the driver alone: the load pins of that net get no
buffers, and no antenna diode is ever buffered.  Release 1.5 sets it in
settings that the ECO stage alone reads (``FLOW_ECO_SETTINGS``, hashed
into that stage only), so its stages up to routing did not run again.
Release 1.5's ECO stage now reports:

.. code-block:: text

    routed setup slack 0.098 ns, hold slack 0.021 ns, 30 slew, capacitance or fanout violations
    ANTENNA_165/A: slew mended at its net's driver
    ...
    fanout18386/A: slew mended at its net's driver
    4 buffers for slew and capacitance
    eco_drive_118999/A: slew mended at its net's driver
    power recovery: 15382 cells held, 1 buffers for slew and capacitance, setup slack 0.098 ns before and 0.130 ns after
    98 nets routed again

``fanout18387`` now drives one ``sg13g2_buf_8``.  A scratch count on the
databases (not a project check) found no cell named ``eco_*`` that drives
more than six loads other than diodes after the ECO stage, and no cell of
release 1.5's or release 1.0's final database that drives more than eight.  The
scan enable stage then resized ``fanout18339`` to ``sg13g2_buf_2``
(305.6 fF), as in run 29, and its rerouting added 18 and then 2 diodes.

Releases 1.0 to 1.4 keep the stage as it was.  In this run's first
attempt the setting was on for every release: release 1.0's stage skipped
nothing, but release 1.2's skipped four load pins on nets whose drivers it
buffered, which would have changed a signed-off layout, so those attempts
were stopped and the setting made release 1.5's alone.  With it off,
release 1.2's stage inserted 6 buffers and routed 16 nets again, and
release 1.0's inserted 2 and routed 16 nets again, as run 11 did.

Sign-off
--------

Release 1.5 (``signoff run signoff/harq_combiner_lp.toml -j 4 --record``,
version 1.6d, beside two other runs):

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 1580 s
            note: antenna diodes count as capacitance, and not as fanout
    SIGNOFF PASS harq_combiner_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.281 ns, hold +0.041 ns, 35,435 timed endpoints, cell area
629,272 um2, power 42.89 mW: run 29's figures but for the cell area
(629,479 um2 there).  Its 16 figures are the first ``harq_combiner_lp`` rows
in ``runs/signoff.csv``.

The other configurations that finished in the session gave SIGNOFF PASS
with ``--record`` and left their rows in ``runs/signoff.csv`` unchanged,
so their figures are run 28's: ``harq_combiner_saturation``,
``harq_combiner_spares``, ``harq_combiner_spares_115m`` and
``harq_combiner_dec_held_115m``.  ``harq_combiner`` and the grade's second
run were still running when the session's results were committed, and
``harq_combiner_dec_held``'s run was stopped to give release 1.5's run its
slot; none of the three has a result from this run.

``make lp-checks`` on release 1.5's final database passed every check:
skew 0.286 ns, latest insertion 1.924 ns, ``clk_core`` mean 1.763 ns and
east registers 1.440 ns at slow, offsets within 86 ps, 415 hold cells
(1.08%), utilization 52.25% / 55.94%, scan shift through 10 chains and
5,348 flops, the reset simulation on both netlists, alignment 0.135 ns early
and 0.199 ns late, the spare check and the setup floor (0.281 ns func,
3.321 ns shift).

Not checked
-----------

- The run used the project's build folder, new and empty at its start,
  not a clean checkout, and the whole ``make signoff`` target was not run
  in one piece: the flows ran as targets of their own (``make place``,
  ``route``, ``grade-route``, ``spares-route``, ``lp-route``, then
  ``final eco-final eco-synth``, ``grade-final``, ``spares-final
  dec-held-final dec-held-synth`` and ``lp-final``) and the sign-off runs
  were started by a script with the recipe's command.
- Two makes of the grade's flow ran side by side in its build folder from
  synthesis to detailed routing, after a first ``make -j2 grade-route
  spares-route`` hit the known race of two sub-makes on one hash file; the
  older was stopped during detailed routing.  The grade's sign-off figures
  below equal run 28's.
- The grade's first sign-off run started before release 1.0's final
  database, its frozen reference, was written, and failed ``frozen`` for
  that reason alone (``there is no file build/harq_combiner/final.odb``);
  it was run again.
- ``make release`` and the ``--release`` runs were not run, and a dry run
  of ``.ci/run`` on a clean clone of fa4f6da passed in 106 minutes beside
  this run's flows and sign-off runs (niced), against an aim of 20.
