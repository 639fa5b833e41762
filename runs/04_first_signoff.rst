First full sign-off
===================

The first ``signoff run signoff/harq_combiner.toml`` on the routed layout of
the full flow (final database of run 03's flow, rebuilt in the design's own
build folder), eight cores, about 25 minutes, most of it in DRC.

Verdict
-------

::

  PASS  lvs          10 of 10 items passed, 389 s
  PASS  power        5 of 5 items passed, 429 s
  PASS  gatesim      24 of 24 items passed, 481 s
  PASS  ir           2 of 2 items passed, 493 s
  PASS  drc          3 of 3 items passed, 1305 s
  SIGNOFF FAIL harq_combiner (not signed off): 23 passed; failed: equiv, rtl,
    structure, crossings, electrical, exceptions, record

``slack`` passed in both modes at all three corners (39 items), with
``setup_slack_ns`` 0.384 and ``hold_slack_ns`` 0.030.

Diagnosis and fixes
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - what it printed
     - cause and fix
   * - structure
     - ``2 constant outputs not listed ... s_axi_bresp[0], s_axi_rresp[0]``
     - the slave answers only OKAY and SLVERR; listed under ``[[allow]]``
       with that reason
   * - equiv, rtl
     - ``5142 of 5250 registers' next states differ``
     - the configuration did not yet say that scan is inserted after
       synthesis; ``[[inserted]]`` now holds ``scan_en`` at 0 and leaves the
       scan ports out
   * - crossings
     - ``34 crossings with no [[crossing]] entry``, among them
       ``u_fifo.g_rd_sync[8].u_sync.q`` to ``scan_out``
     - the Gray pointers, the reset synchronizers and the reset copies are
       now listed; the scan ports of the ``clk_cfg`` and ``clk_dmd`` chains
       were timed against ``clk_core`` and now follow their chain's clock
   * - exceptions
     - ``5 of 10 exceptions have no reason`` at shifted line numbers
     - the constraints were edited while the run was reading them; a rerun
       on the edited files passed
   * - electrical
     - ``g_bank[4].u_bank.u_sram.u_macro/A_DOUT[16] 245.4 fF (at most 64)``,
       ``g_bank[3].u_bank.u_sram.u_macro/B_DIN[10] 0.8492 ns (at most 0.5952)``
     - open: the registers at these macros' pins are placed away from the
       pin channel; listed in ``signoff/pending``
   * - record
     - ``runs/signoff.csv has no row for harq_combiner``
     - open until a full run with ``--record``; listed in ``signoff/pending``

After the fixes, runs with ``--only structure,crossings,equiv,exceptions,
sdc,constrained`` and ``--only rtl`` on the same layout passed every item.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, func
     - 0.384 ns
   * - hold slack, fast, func
     - 0.030 ns
   * - clock latency (clk_core mean, slow)
     - 1.880 ns
   * - cell area
     - 603,288 um2
   * - utilisation
     - 56.8%
   * - wire length
     - 2,707,616 um
   * - router violations, DRC markers
     - 0, 0
   * - power (workload, typical)
     - 71.2 mW
   * - static IR drop
     - 0.085%

Not checked here: the IR drop feeds every TopMetal1 strap, as no bump plan
is given, so the figure is an estimate of the block's own share.
