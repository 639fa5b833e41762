Release 1.4: development of the metal-only change
=================================================

Release 1.4's ECO developed on a copy of run 22's build (release 1.3's final
database, byte for byte), eight threads.  The map was written from release
1.3's final netlist, timed on a copy of that database, then routed by the ECO
stage in several attempts, and the result signed off in both configurations
without ``--record``.  It decided the map, the routing session's held
patches and the list of neighbours that the stage routes again.

Map
---

The nets that the map taps were read from the final netlist, not from the
synthesized patch, which had re-mapped the read multiplexer:

.. list-table::
   :header-rows: 1

   * - function
     - net of release 1.3
     - driver, loads
   * - registered ``dec_valid`` and ``dec_ready``
     - ``u_readout.valid_before``, ``u_readout.ready_before``
     - the readout's registers, 3 loads each
   * - write decode of ``ERROR`` (low)
     - ``net14039``
     - a buffer of the ``nand4`` of select, write, strobe and address, 6
       loads at the ``ERROR`` bits' ``o21ai``
   * - write data bit 6 (low)
     - ``_13081_``
     - the inverter of ``reg_wdata[6]``, 1 load; ``reg_wdata[6]`` itself and
       its leaf buffers already drive 8
   * - register select 2
     - ``_08751_``
     - ``nor2``, 7 loads at the ``ERROR`` bits' read terms
   * - no read of the controller
     - ``net14287``
     - a buffer of the read gate, 7 loads
   * - read-data bit 6 before the change
     - ``_00060_``
     - the ``a21oi`` at ``ctrl_rdata[6]``'s D, cut at the pin
   * - controller reset
     - ``net15938``
     - a reset buffer 28 um from cluster 29, 4 loads

The first map put every gate but the readout's two in cluster 29.  The pin
access test (a free Metal2 track over each pin within its row, release 1.1's
rule) failed one pin, the B input of ``spare_29_nand2_2_0``, so the
next-state gate became the cluster's ``a21oi_2`` with B1 moved to the
cluster's ``tielo`` net.  Routing then left markers at the D pin of
``spare_29_sdfrbpq_1_0`` and the Y pin of ``spare_29_o21ai_1_0``, which
``u_ctrl.subpackets[4]`` (the flop's scan input) covers; the map moved to the
cluster's second flop and to cluster 28's ``o21ai``.  That map
(``eco/dec_held/map.csv``) changes 24 nets, 8 of them new, and uses nine
cells.

Timing of the map before routing (``make dec-held-map``, estimated wires,
8.138 ns): 236 endpoints whose logic the map cuts or loads, none below 0.1 ns
of setup or with negative hold.  The figure for an endpoint of release 1.3 is
its extracted slack moved by the change in the placement estimate:

.. code-block:: text

      setup  setup    hold   hold
      start  with map start  with map
      0.140   0.140   0.288   0.288  start ok   dec_tag[7]$_DFFE_PN0P_/D
      2.154   1.790   0.276   0.346  start ok   ctrl_rdata[6]$_DFF_PN0_/D
          -   2.054       -   0.521  new   ok   spare_29_sdfrbpq_1_1/D
          -   5.887       -   0.633  new   ok   spare_29_sdfrbpq_1_1/RESET_B
    236 endpoints, 0 below 0.1 ns of setup or 0 of hold
    0 changed nets over a slew, capacitance or fanout limit

The read OR at ``ctrl_rdata[6]`` costs 0.36 ns and keeps 1.79 ns, so the
second-flop form of review finding D1 was not needed and the RTL patch keeps
its form.  The set net, driven by the ``nand2_2`` of cluster 23 over about
1.2 mm, has a slew of 0.94 ns at the slow corner without the cluster's
``buf_4``.  The clusters within 400 um of ``ctrl_rdata[6]`` (28, 29, 30, 20)
keep at least the map's count of every kind it uses.

Routing
-------

The stage routes the changed nets on Metal2 and Metal3 in a session that
holds every other net as a special net.  Every changed net lay on Metal1 to
Metal3 in release 1.3, so rerouting them whole keeps the mask budget.

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed
     - result
   * - map only, held nets without the router's patches
     - 24, then 26, 28
     - markers at held ``u_ctrl.subpackets[4]``, ``reg_wdata[26]``, then at
       ``u_ctrl.subpackets[3]`` and ``_17288_``; 0 in the third round
   * - the same, signed off
     - 29
     - routing FAIL: two Metal2 spacing violations, ``_00032_`` to
       ``net14287`` and ``_19461_`` to ``reg_wdata[26]``, which the session's
       router had not reported
   * - held nets with their patches, check of the database after import
     - 29
     - 0 markers in the session, 0 in the check; sign-off routing check
       PASS
   * - the same, map only, neighbours found by the stage's rounds
     - 24, then 27, 29
     - markers at ``_08650_``, ``u_ctrl.subpackets[4]`` and
       ``reg_wdata[26]``, then at ``u_ctrl.subpackets[3]`` and ``_17288_``;
       0 in the third round, with the same wiring as the run above

The held copies had been written from the wire path iterator, which leaves
out the router's patch rectangles (``RECT`` in the DEF), so the session
routed next to patches that it could not see.  ``flow/eco_held_patches.py``
now adds them, and the stage checks the imported wiring with the router's
checker in a session of its own around the changed nets before it accepts a
round.

Sign-off of the development layout
----------------------------------

Both configurations were run on the 29-net layout made before the patches
were held (``signoff run`` without ``--record``).  Every check passed but
routing and DRC, on the two spacing faults above, and the record, which has
no row yet.

.. code-block:: text

    PASS  frozen       14 of 14 items passed
    PASS  goals        11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal2: 2 ... _00032_ and net14287 at 1111.200 1153.085 um, _19461_ and reg_wdata[26] at 857.280 1120.348 um
    FAIL  drc          3 of 4 items passed
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (857.28, 1120.35) in harq_combiner, (1111.20, 1153.09) in harq_combiner
    figures: ... power_mw=77.818 period_ns=8.138 setup_slack_ns=0.17718 hold_slack_ns=0.011452 ...
    figures: ... power_mw=73.584 period_ns=8.7 setup_slack_ns=0.36809 hold_slack_ns=0.011452 ...

The layout with held patches passed the routing check (``--only
routing,drc,frozen,goals,antenna,equiv``): routing, DRC (3 of 3), frozen, antenna and
equivalence PASS; goals could not be judged in a partial run.  ``make
dec-held-checks`` passed on the development layout (skew 0.349 ns, latest
pin 1.652 ns, offsets 54 ps, hold cells 0.95%, scan shift of ten chains
with the used flop in chain 3, ``ERROR = 00000000`` after reset in both
netlists, 27 mapped pins on their nets), and ``make dec-held-checks-bad``
failed on each bad input.

Open
----

The nets routed again on purpose were found by routing attempts, not by the
access test, which passed every mapped pin; the ``nets_rerouted`` goal of 29
is the map's 24 and these 5, set after the first routed attempts.
