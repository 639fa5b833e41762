Run 29: release 1.5 with the scan enable stage
==============================================

Run 29 rebuilt release 1.5 (``make lp-final THREADS=8``) in the project's
build folder from commit 3986199's flow, the first layout of the release
with the scan enable stage and with ``scan_en`` timed in shift.  The flow
took 68 minutes.  The sign-off command then ran once on the final database
without ``--record`` (``signoff run signoff/harq_combiner_lp.toml -j 4``,
version 1.6d, 32 minutes), and ``make lp-checks`` ran on the same database.
It decided two things: the sign-off's macro power figure, the reason for the
``lp-macro-power`` row in ``signoff/pending``, reads as it did in run 26, and
release 1.5 no longer passes every check but the record.

scan_en tree
------------

The stage found 1,011 buffers on the ``scan_en`` tree and resized one, as
the earlier releases' runs did for their own trees:

.. code-block:: text

    fanout18339 sg13g2_buf_1 to sg13g2_buf_2, 307.3 fF
    1 scan_en drivers resized

Routing its net again added 18 and then 2 antenna diodes.

Sign-off
--------

.. code-block:: text

    FAIL  electrical   16 of 19 items passed, 1036 s
            fail fanout/shift/slow_1p08V_125C: 1 pins over; worst eco_drive_1119009/X 10 (at most 8)
    ...
    SIGNOFF FAIL harq_combiner_lp (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

The same pin fails at the typical and fast corners.  Every other check
passed, and ``record`` fails as it must without ``--record``.

``eco_drive_1119009`` is one of eleven ``sg13g2_buf_8`` cells that the ECO
stage put on one branch of the ``scan_en`` tree.  The branch's driver,
``fanout18387`` (``sg13g2_buf_1``), missed the slew limit at its ten loads,
so the stage inserted a buffer in front of each of the ten load pins and
then one more at the driver's output for its capacitance.  That last buffer
now drives the other ten.  Both modes held ``scan_en`` constant until run
28, so no run timed this net, and the scan enable stage sizes for
capacitance and slew alone, not for fanout.  The stage scripts up to the
ECO stage and their inputs are unchanged since commit 5d90327, so run 26's
layout holds the same structure.  A fix belongs to the ECO stage, which should size the
driver rather than buffer each load, and is release 1.5's work (deferred
with the release); it was not made here.

The power figures are run 26's to the last digit shown:

=================== ======== ========
figure (mW)         run 26   run 29
=================== ======== ========
``power_mw``        42.90    42.89
``macro_power_mw``  12.64    12.64
``clock_power_mw``  10.31    10.31
=================== ======== ========

So version 1.6d still weights the macro's clock-pin conditions as if
``MEN``, ``REN`` and ``WEN`` were independent, and the pending row stays
with ``make lp-power-check`` standing in (it was not run again here).

Other figures of the sign-off: setup +0.281 ns (func, slow, ``dec_valid``
output), hold +0.041 ns (fast, bank 6 write data, both modes), shift output
hold +0.044 ns (fast, ``dec_tag[4]``), 35,435 timed endpoints, cell area
629,479 um2.

Project checks
--------------

``make lp-checks`` passed every check.  The clock alignment, measured for
the first time on release 1.5:

.. code-block:: text

    fast   clk_cfg to clk_core hold   1609 endpoints    0.135 ns  reg_wdata[14]$_SDFF_PN0_/Q -> u_lc.g_user[14].g_group[1].mask_bits[6]$_DFF_PN0_/D
    fast  clk_core to clk_cfg  hold     39 endpoints    0.199 ns  u_regs.core_data[14]$_SDFF_PN0_/Q -> s_axi_rdata[14]$_DFFE_PN0P_/D
    PASS clock_alignment: clk_cfg may arrive 0.135 ns early and 0.199 ns late at the pins; tolerance 0.135 ns, stated 0.120 ns

Hold cells 415 (1.08% of the cell area), skew 0.286 ns, latest insertion
1.924 ns, offsets within 85 ps, scan 10 chains and 5,348 flops, setup floor
0.281 ns (func) and 3.320 ns (shift), all as in run 26 or within a few ps.

Not checked
-----------

Run 29 ran in the project's build folder, not in a clean checkout, and
wrote no record; release 1.5's release run stays open.  ``make lp-views``,
``make lp-power-check`` and the layout picture were not run again.
