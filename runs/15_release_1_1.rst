Release 1.1
===========

The release run of commit 9b50821, in a clean checkout of that commit with
eight threads.  ``make release`` built release 1.0's layout again, then the
ECO (``make eco-final``) and the synthesis of the patched RTL, and ran the
sign-off command with ``--record`` on both configurations.  In that commit
the recipe's background mark bound only to the exit-status echo, so the two
sign-off runs ran one after the other; the Makefile now starts them side by
side.  To land within the session, ``make views``, ``make eco-views``,
``make checks`` and the two ``signoff run --release`` runs were started as
separate commands in the same checkout while the second sign-off ran, each
release run once its configuration's record was written.  ``make`` itself
then ran ``make checks`` and ``make eco-checks``, both passing, and was
stopped when it began its own release runs, which had already been made.
The stopped duplicate had emptied ``build/signoff/release``, so release
1.0's release run is kept as its printed log.

Release 1.0's databases were the same as run 13's (the final DEF byte for
byte), and the ECO's report and final DEF were those of the last run of
run 14.

Result
------

Release 1.0::

  SIGNOFF PASS harq_combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and with the release bars::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS harq_combiner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.1::

  PASS  frozen       6 of 6 items passed, 105 s
  PASS  equiv        6 of 6 items passed, 131 s
  OPEN  goals        9 of 10 items passed, 0 s
          fail nets_rerouted: 177 (at most 176) [open: ...]
  SIGNOFF OPEN harq_combiner_saturation (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

and with the release bars, where nothing may be open::

  PASS  record       18 of 18 items passed, 0 s
  FAIL  goals        9 of 10 items passed, 0 s
          fail nets_rerouted: 177 (at most 176) [open: ...]
  SIGNOFF FAIL harq_combiner_saturation (not signed off): 29 passed; failed: goals; not applicable: lock, rebuilt, levels, faults

The frozen check found 0 changes in ports, pins, pin order, outline, clock
tree and placement.  The ECO figures were 48 cells added, 0 removed, 0
resized and 0 moved, and 177 nets rerouted.  The 1.1 bench passed its 12
runs on the patched RTL and in gate simulation; coverage 100% of lines (829)
and 99.16% of branches (356 of 359); mutants 29 of 30 and 19 of 20, with
the survivors 13 and 104 of release 1.0.

The project's checks, both databases::

  release 1.0 (make checks)
  PASS clock_skew: worst 0.316 ns on clk_core at the slow corner, limit 0.600 ns
  PASS insertion: latest 1.999 ns at slow, 0.875 ns at fast, limit 2.70 ns; clk_core mean 1.798 ns at slow, 0.768 ns at fast, planned 2.20 ns at slow
  PASS offsets: worst 78 ps from the plan, tolerance 150 ps
  PASS hold_area: 370 hold cells, 6042 um2 of 616032 um2 standard-cell area, 0.98% (limit 8.0%)
  PASS utilization: starting 51.99%, placed 55.66%
  PASS tm2_spacing: 0 TM2.bR violations, 0 TopMetal2 shapes drawn (0 on layer 134 in all), 0 wider than 5 um
  PASS scan_shift: 10 chains, 5250 flops, 79 to 632 long, 696 shift cycles at 40 ns, every bit out after exactly its chain's length
  PASS reset_x: no control output unknown in 200 clk_core cycles after reset, build/harq_combiner/final.odb
  PASS clock_slew: not needed, since no set_max_transition -clock_path in sdc/func.sdc sdc/shift.sdc
  every check passed

  release 1.1 (make eco-checks)
  PASS clock_skew: worst 0.316 ns on clk_core at the slow corner, limit 0.600 ns
  PASS insertion: latest 1.999 ns at slow, 0.875 ns at fast, limit 2.70 ns; clk_core mean 1.798 ns at slow, 0.768 ns at fast, planned 2.20 ns at slow
  PASS offsets: worst 78 ps from the plan, tolerance 150 ps
  PASS hold_area: 370 hold cells, 6042 um2 of 616613 um2 standard-cell area, 0.98% (limit 8.0%)
  PASS utilization: starting 51.99%, placed 55.66%
  PASS tm2_spacing: 0 TM2.bR violations, 0 TopMetal2 shapes drawn (0 on layer 134 in all), 0 wider than 5 um
  PASS scan_shift: 10 chains, 5250 flops, 79 to 632 long, 696 shift cycles at 40 ns, every bit out after exactly its chain's length
  PASS reset_x: no control output unknown in 200 clk_core cycles after reset, build/eco/saturation/synth.v
  PASS reset_x: no control output unknown in 200 clk_core cycles after reset, build/eco/saturation/final.odb
  PASS clock_slew: not needed, since no set_max_transition -clock_path in sdc/func.sdc sdc/shift.sdc
  every check passed

The utilization check reads release 1.0's floorplan for both, since the ECO
places no cell through the placer.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - forwarding loop setup, slow (ns)
     - 3.386
     - 2.536
   * - forwarding loop hold, fast (ns)
     - 0.361
     - 0.376
   * - worst setup, func, slow (ns)
     - 0.172
     - 0.172
   * - worst hold, shift, fast (ns)
     - 0.024
     - 0.024
   * - skew outside the schedule, slow (ns)
     - 0.316
     - 0.316
   * - insertion, slow (ns)
     - 1.999
     - 1.999
   * - worst offset from the schedule (ps)
     - 78
     - 78
   * - hold cells
     - 370, 6,042 um2, 0.98%
     - 370, 6,042 um2, 0.98%
   * - standard-cell area (um2)
     - 616,032
     - 616,613
   * - power, workload at typical (mW)
     - 71.56
     - 71.58
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The loop figures come from ``flow/eco_loop_timing.tcl`` (worst path from a
merged-word register to a merged-word D pin, extracted parasitics); the
loop's worst setup moved to bit 0 of lane 0 through the new cells, and its
worst hold stayed at bit 28 of lane 3.  The five worst setup and hold paths
of each mode and corner, as ``runs/worst_paths.py`` prints them from the
sign-off reports, are release 1.0's, except two slacks 1 ps apart::

  func slow_1p08V_125C setup
       0.172  dec_data[6]$_DFFE_PN0P_  ->  dec_data[6]
       0.274  dec_data[8]$_DFFE_PN0P_  ->  dec_data[8]
       0.298  dec_data[0]$_DFFE_PN0P_  ->  dec_data[0]
       0.330  dec_data[7]$_DFFE_PN0P_  ->  dec_data[7]
       0.334  dec_data[20]$_DFFE_PN0P_  ->  dec_data[20]
  shift fast_1p32V_m40C hold
       0.024  dec_data[30]$_DFFE_PN0P_  ->  dec_data[30]
       0.042  dec_data[24]$_DFFE_PN0P_  ->  dec_data[24]
       0.042  dec_tag[2]$_DFFE_PN0P_  ->  dec_tag[2]
       0.043  dec_data[26]$_DFFE_PN0P_  ->  dec_data[26]
       0.043  dec_tag[4]$_DFFE_PN0P_  ->  u_readout.valid_before$_DFF_PN0_

  func slow_1p08V_125C hold (1.0 / 1.1)
       0.131 / 0.132  g_bank[6].u_bank.u_sram.b_wdata[31]  ->  g_bank[6].u_bank.u_sram.u_macro
  shift slow_1p08V_125C hold (1.0 / 1.1)
       0.196 / 0.195  dec_tag[2]$_DFFE_PN0P_  ->  dec_tag[2]

The views of release 1.1 (``make eco-views``) were built from the ECO's
database: its abstract equals release 1.0's apart from the header, and its
Liberty models differ from the flat netlist by at most 41 ps at the slow
corner and 25 ps at the fast one, as release 1.0's do.  ``runs/eco_rows.png``
shows the ECO's cells, highlighted, in the rows around the four lanes.

Not signed off, not checked
---------------------------

Release 1.1 is not signed off: the goal ``nets_rerouted`` is open in
``signoff/pending`` (run 14 gives its cause and the attempts), and
``signoff run --release`` fails on that open item.  The ``lock`` check
found no shared lock from the clean checkout and was not applicable; it
passes in the project's tree.  The skew, insertion and offset figures of
the ECO's database equal release 1.0's to the picosecond; they were not
expected to move, since no clock cell or clock net was touched.
