Release 1.3: development layout with spare clusters
===================================================

Release 1.3's layout in ``build/harq_combiner_spares``, built with the flow
scripts of commit 54a180b (release 1.2's netlist copied, the grade's
constraints and schedule, ``flow/spares.tcl`` after the grade's settings),
eight threads.  Both sign-off configurations were run on it without
``--record``, and the project's checks, the hand-off views and the spare list
were made from it in a scratch folder.  It decided three fixes before the
release run.

Cluster grid
------------

The place stage was run three times before the layout went on:

.. list-table::
   :header-rows: 1

   * - search
     - clusters
     - spare check on the placed database
   * - 12 steps, macro pin channels only
     - 27
     - ``harq_combiner_1779 is 533 um from a complete cluster``: a tie cell in
       the south port gap between banks 6 and 7
   * - 12 steps, port gaps counted as pin channels
     - 27
     - ``u_fifo.g_wr_sync[8].u_sync.stage1$_DFF_P_`` 305 um from a cluster:
       the grid points in the FIFO's pin channel found no place, which left
       the band south of that channel uncovered
   * - 16 steps
     - 27
     - the same; the point moved 16 rows still overlapped the channel by 0.74 um
   * - 18 steps
     - 32
     - PASS, farthest logic cell 248 um outside the pin channels, 494 um in
       them (bank 7's interface cells)

With 18 steps the three FIFO points land north and south of the FIFO's halo
and pin channel, and the points at the west ends of banks 3 and 4 land west
of those banks.  No point inside a bank finds a place.  The spare area is
10,045 um2, and the starting utilization 52.31%.

The register cones of release 1.4's ``dec_held`` (``eco/dec_held``) have
clusters near them: the ``ERROR`` register ``u_ctrl.error_bits`` is 97 um and
194 um from clusters 29 and 28, the read-data register ``ctrl_rdata`` 122 um
from cluster 28, and the readout's ``valid_before`` and ``ready_before`` 175
to 242 um from clusters 15 and 14 (centre distances on the placed database).
The change needs one flop and five gates of its own
(``make -f eco/dec_held/count.mk dec-held-count``), so clusters 28 and 29
hold it twice.

Timing against release 1.2
--------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.2 (run 18b)
     - release 1.3 (this run)
   * - placement, setup slow
     - +0.076 ns
     - +0.027 ns
   * - global route, setup slow / hold fast (estimate)
     - +0.020 / +0.052 ns
     - -0.006 / +0.018 ns (one endpoint, ``u_readout.current_tag[3]``)
   * - global route overflow, routing markers
     - 0, 0
     - 0, 0
   * - flow's final setup slow / hold fast
     - +0.065 / +0.021 ns
     - +0.033 / +0.011 ns
   * - sign-off setup, func slow
     - +0.245 ns (``dec_data[7]`` output)
     - +0.178 ns (``reg_write`` to a long-code clock gate enable)
   * - sign-off ``dec_*`` output setup / ``dec_ready`` setup
     - +0.245 / +0.255 ns
     - +0.439 / +0.194 ns
   * - sign-off hold, func fast / shift fast
     - +0.045 / +0.020 ns
     - +0.037 / +0.011 ns (``dec_data[23]`` output)
   * - hold cells
     - 382, 0.98%
     - 377, 0.95%
   * - power, workload at typical
     - 77.1 mW
     - 77.8 mW (73.6 mW at 8.70 ns)

The clusters are fixed before the timing-driven placement, so the placer
plans around them, and the tree and routing came out much as release 1.2's.
The least hold is the same class as release 1.2's: the shift-mode output
hold of an east output register, timed from the mean ``clk_core`` arrival
(finding G1 of the design review).  Here the east group arrives 0.155 ns
before the mean at the fast corner, and ``dec_data[23]`` drives its pin
through an ``sg13g2_buf_1``, 0.208 ns from clock to pin.  The project's clock
checks on this database: skew 0.349 ns (release 1.2: 0.416), ``clk_core``
mean 1.456 / 0.684 ns (1.521 / 0.703), latest pin 1.652 ns (1.718), worst
offset error 54 ps (94).

Failures and fixes
------------------

Both sign-off runs ended::

  FAIL  grid         6 of 7 items passed, 253 s
          fail pins: 1152 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_30_a21oi_2_0/VSS, ...
  ERROR ir           0 of 1 items passed, 532 s
          error run: the current of spare_30_a21oi_2_0, spare_29_antennanp_1, spare_29_tiehi_0 and 573 more cannot be counted, since their supply pins are on no supply net
  SIGNOFF FAIL harq_combiner_spares (not signed off): 28 passed; failed: grid, ir, record

The 576 cells are every spare gate and tie: ``global_connect`` passes over
``dont_touch`` instances, and the flops, which are not ``dont_touch``, were
connected.  ``flow/spare_clusters.tcl`` now runs ``global_connect`` before it
sets ``dont_touch``; on the floorplan database this leaves no spare supply
pin open.  The record check fails until a run writes the configuration's row.
Everything else passed in both configurations, equivalence, DRC and LVS
among them.

The spare check failed on the final database.  Four spare flops
(``spare_10``, ``spare_16``, ``spare_19``, ``spare_20``) were PLACED instead
of FIRM, at the same places, after global and detailed routing; the routing
stages now set every spare back to FIRM after their repairs
(``fix_spares``).  The check itself had two faults, fixed: the flop at a
chain's end reaches its ``scan_out`` port and no shift input, and the
router's diodes on a spare flop's output counted as loads.  The check now
also compares every spare's place and orientation with the placed database.

The clock-arrival sessions of the project's checks stopped with
``[ERROR STA-2204] get_property NULL is not an object``: an open spare
output has no net, and the parasitic-annotation test asked for its name.
The check now passes such a pin over.

Not run on this layout: the sign-off runs with ``--record`` or
``--release``, which are run 22's.
