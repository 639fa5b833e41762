Release 1.5: first release run
==============================

Run 27 is ``make -j3 release THREADS=8`` in a clean checkout of commit
5d90327, started at 02:44.  Its flows and views finished, and its sign-off
phase was stopped with the session, so it signed off nothing.  It is recorded for what its flows showed and for
the trial of the sign-off recipe beside it.

Flows
-----

Release 1.5's flow changed four stage scripts that every release runs (the
place stage, the spare clusters, the clock tree and the ECO stage), each
only behind a setting that the other releases do not set.  The final DEF of
the releases that had finished came out byte-identical to run 24's:

============ ====================================================
release      final DEF against run 24
============ ====================================================
1.0          identical
1.2          identical
1.3          identical
1.4          identical
1.1          identical
============ ====================================================

Release 1.5's final DEF is byte-identical to run 26's development
database, so run 26's sign-off figures are those of the layout that a clean
checkout of 5d90327 builds.

With three jobs, make ran the grade's, the spares' and release 1.5's flows
as makes of their own, each holding its job slot from synthesis to GDS,
while release 1.0's stages were targets of the top make.  After its clock
tree at 02:52, release 1.0 waited for a free slot until the grade had
finished, and its global route took until 04:04, so release 1.0, the ECO of
release 1.1 after it and the whole sign-off phase could not finish in the
session.  Release 1.0's final database was written at 04:47 and release 1.1's ECO
after it, so the sign-off phase began only at about 05:05 and was stopped
with the session.  A release run needs release 1.0's flow started first and
given a slot of its own, or four jobs.

Sign-off recipe
---------------

Beside the flows, three sign-off runs of four jobs were started a minute
apart in run 24's checkout (releases 1.0, 1.3 and 1.4 at 8.70 ns), as the
recipe starts them.  The machine's used memory peaked at 38.7 GB of 47 GB,
three flows included, and the runs' own peaks were 12.95 GB (1.3) and
13.29 GB (1.4 at 8.70 ns); both gave SIGNOFF PASS.  Release 1.5's
development sign-off with eight jobs peaked at 14.0 GB.  Three runs side by
side therefore keep about 8 GB in hand, and four would not.

Not checked
-----------

No sign-off run of run 27 started, so release 1.5 has no run with
``--record`` or ``--release`` from a clean checkout, and ``runs/signoff.csv``
has no row for it.  