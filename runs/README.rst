Runs
====

Each run that decided something has a record in this folder.  Slack is in
ns, the setup figures at the slow corner and hold the worst of both corners.
Cell area is the standard-cell area without fill, in um2.  Figures before
routing are estimates from placement or global routing, and figures after
it come from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC markers
     - cell area
   * - 01
     - c8b6eea
     - global route
     - -0.175
     - -0.263
     - -0.230
     - 0
     - 
     - 556,428
   * - 02
     - 273d5db (trials)
     - clock tree
     - 0.086
     - 0
     - 0.031
     - 
     - 
     - 600,358
   * - 03
     - 273d5db (scratch folder)
     - final, GDS
     - 0.233
     - 0
     - 0.020
     - 0
     - 0
     - 602,056
   * - 04
     - 5a76916
     - sign-off
     - 0.384
     - 0
     - 0.030
     - 0
     - 0
     - 603,288
   * - 05
     - 5a76916
     - sign-off
     - 0.384
     - 0
     - 0.030
     - 0
     - 0
     - 603,288
   * - 06
     - after 702b2a6
     - final
     - -0.120
     - -0.120
     - 0.020
     - 0
     - 0
     - 605,970
   * - 07
     - after 702b2a6
     - final
     - 0.238
     - 0
     - 0.021
     - 0
     - 0
     - 602,110
   * - 08
     - after 702b2a6
     - sign-off
     - 0.237
     - 0
     - 0.037
     - 0
     - 0
     - 604,400
   * - 09
     - 335511f, clock-tree trials
     - detailed route
     - 0.301
     - 0
     - -0.020
     - 0
     - 0
     -
   * - 10
     - 4ae1345 to 3489989
     - global route
     - 0.049 (tree)
     -
     - 0.050 (tree)
     - 0
     -
     -
   * - 11
     - 8d061c7, 56cf34a from global route
     - sign-off
     - 0.172
     - 0
     - 0.024
     - 0
     - 0
     - 616,032
   * - 12
     - 56cf34a and an ECO trial
     - final
     - 0.118
     - 0
     - 0.028
     - 0
     - 0
     - 616,248
   * - 13
     - 06e0e7c, release 1.0
     - sign-off, release bars
     - 0.172
     - 0
     - 0.024
     - 0
     - 0
     - 616,032
   * - 14
     - bf9d881 to 9b50821, ECO trials on run 13's layout
     - sign-off
     - 0.172
     - 0
     - 0.024
     - 
     - 0
     - 616,613
   * - 15
     - 9b50821, release 1.0 and 1.1
     - sign-off, release bars
     - 0.172
     - 0
     - 0.024
     - 0
     - 0
     - 616,032 (1.0), 616,613 (1.1)
   * - 16
     - c672179, release 1.0 and 1.1
     - sign-off, release bars
     - 0.172
     - 0
     - 0.024
     - 0
     - 0
     - 616,032 (1.0), 616,613 (1.1)
   * - 17
     - e124807, release 1.1's layout at 8.138 ns
     - sign-off timing
     - -0.190
     - -2.203
     - 0.024
     - 
     - 
     - 616,613
   * - 18
     - 47f7fd6 (a), 7821826 (b), the grade
     - sign-off
     - 0.172 (a), 0.245 (b)
     - 0
     - 0.033 (a), 0.020 (b)
     - 0
     - 0
     - 635,788 (a), 636,753 (b)
   * - 19
     - e3c5b76, releases 1.0, 1.1 and 1.2
     - stopped in the flows
     - 
     - 
     - 
     - 
     - 
     - 
   * - 20
     - 428e35d, releases 1.0, 1.1 and 1.2
     - sign-off, release bars
     - 0.172 (1.0, 1.1), 0.245 (1.2)
     - 0
     - 0.024 (1.0, 1.1), 0.020 (1.2)
     - 0
     - 0
     - 616,032 (1.0), 616,613 (1.1), 636,753 (1.2)
   * - 21
     - 54a180b, release 1.3 (development)
     - sign-off without the record
     - 0.178
     - 0
     - 0.011
     - 0
     - 0
     - 646,220
   * - 22
     - 467539b (sign-off recipe of 500788e), releases 1.0 to 1.3
     - sign-off, release bars
     - 0.172 (1.0, 1.1), 0.245 (1.2), 0.178 (1.3)
     - 0
     - 0.024 (1.0, 1.1), 0.020 (1.2), 0.011 (1.3)
     - 0
     - 0
     - 616,032 (1.0), 616,613 (1.1), 636,753 (1.2), 646,220 (1.3)
   * - 23
     - ff2c8b7 to 4b40700 (development), release 1.4
     - ECO, sign-off without record
     - 0.177
     - 0
     - 0.011
     - 
     - 2, then 0
     - 646,220
   * - 24
     - 4b40700, releases 1.0 to 1.4
     - sign-off, release bars
     - 0.172 (1.0, 1.1), 0.245 (1.2), 0.178 (1.3), 0.177 (1.4)
     - 0
     - 0.024 (1.0, 1.1), 0.020 (1.2), 0.011 (1.3, 1.4)
     - 0
     - 0
     - 616,032 (1.0), 616,613 (1.1), 636,753 (1.2), 646,220 (1.3, 1.4)
   * - 25
     - 02535ce (``build/lp_start``, trials)
     - clock tree
     - 0.152 (start), 0.155 (tree of 600 um)
     - 0
     - 0.051
     - 
     - 
     - 624,709 (start)
   * - 26
     - cb17c5b to 5d90327 (development)
     - sign-off without the record
     - 0.281 (``lp_try3``)
     - 0
     - 0.041
     - 0
     - 0
     - 629,368
   * - 27
     - 5d90327, releases 1.0 to 1.5
     - flows and views of 1.0 to 1.5; sign-off stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - 28
     - a5a509d, releases 1.0 to 1.4 (build folder)
     - sign-off, release bars
     - 0.172 (1.0, 1.1), 0.245 (1.2), 0.178 (1.3), 0.177 (1.4)
     - 0
     - 0.024 (1.0, 1.1), 0.020 (1.2), 0.011 (1.3), 0.011 (1.4)
     - 0
     - 0
     - 616,118 (1.0), 616,698 (1.1), 636,753 (1.2), 646,268 (1.3, 1.4)
   * - 29
     - 3986199, release 1.5 (build folder)
     - sign-off without the record
     - 0.281
     - 0
     - 0.041
     - 0
     - 0
     - 629,479
   * - 30
     - fa4f6da, release 1.5 (build folder)
     - sign-off with the record
     - 0.281
     - 0
     - 0.041
     - 0
     - 0
     - 629,272

Runs 04 and 05 read the same layout: 04 is the first sign-off run, whose
configuration faults were then fixed, and 05 the run after those fixes, with
only ``electrical`` and ``record`` failing.  Runs 06 to 08 are full runs of
the flow in its own build folder, each with the changes that the run before
it decided.  Run 09 rebuilt the clock tree on run 08's stitched design, in a
build folder of its own, and run 10 placed the interface cells in their pin
channels with run 08's tree, without reaching detailed routing.  Run 11 is
the first ``make signoff`` from a clean checkout, and run 12 an ECO trial
on its routed database that was dropped.  Run 13 is the release run, and
gave SIGNOFF PASS with the release bars.  Run 14 developed the ECO of
release 1.1 (the symmetric saturation) on run 13's routed database, in
``build/eco/saturation``, and run 15 is the release run of both releases
from a clean checkout, with release 1.1 open on one ECO goal.  Run 16 put
back the net that the ECO's router moved and made the release run of both
releases again, both signed off with the release bars.  Run 17 timed
release 1.1's layout at the 122.88 MHz grade's periods before any change
for the grade (setup figures at the grade's constraints).  Run 18 is the
grade's development layout: 18a with its own pins, 18b with release 1.0's;
run 18b's setup and hold come from ``--only timing,frozen``.  Run 19, the
first ``make -j2 release`` of all three releases from a clean checkout,
stopped in the flows: two parallel sub-makes of the grade wrote one hash
file (``mv: cannot stat 'build/harq_combiner_122m88/hashes/synth.sha.new'``),
so the grade's later targets now wait for its layout.  Run 20 is the release
run of all three releases from a clean checkout.  Run 21 is release 1.3's
development layout, with the grade's netlist placed again around 32 spare
clusters; its sign-off failed the supply grid and the drop on the spares'
open supply pins, which the release run's scripts connect.  Run 22 is the
release run of all four releases from a clean checkout.  Run 23 is release 1.4's
development: the ECO map on a copy of release 1.3's database, the routing
attempts that found the neighbours to route again, and a sign-off whose
routing and DRC checks found two Metal2 spacing faults that the routing
session had not reported, fixed before run 24.  Run 24 is the release run of
all five releases from a clean checkout.  Run 25 is release 1.5's power breakdown of
release 1.4 at 8.70 ns and release 1.1, with the macro port counts, the
start figure of a new 8.70 ns layout without the RTL changes, and the clock
tree trials.  Run 26 is release 1.5's development layout: gate cloning and
balancing, the power recovery after routing in three forms, and three
sign-off runs of copies of its final database.  Run 27 is the first release run of all six releases
from a clean checkout; its sign-off phase was stopped with the session.  Run 28
timed ``scan_en`` in scan shift, which added the scan enable stage to the
flow and resized two ``scan_en`` buffers in releases 1.0 and 1.3, and
measured the ``clk_cfg`` to ``clk_core`` alignment that each release
tolerates; it ran in the project's build folder.  Run 29 rebuilt release 1.5
with the scan enable stage: its sign-off failed the fanout of one ECO drive
buffer on the ``scan_en`` tree in shift, and its macro power figure read as
in run 26.  Run 30 rebuilt every release in a new build folder with release
1.5's ECO stage mending electrical misses at the driver: release 1.5 gave
SIGNOFF PASS with ``--record``, and four other configurations passed with
their records unchanged.
