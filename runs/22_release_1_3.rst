Release 1.3, with releases 1.0 to 1.2 rebuilt
==============================================

``make -j2 release THREADS=8`` in a clean checkout of commit 467539b
(``/var/cache/bateleur-harq/clean/r22``).  The four flows ran, two at a
time, but the sign-off recipe stopped at once, and make finished only the
jobs already started, the hand-off views of all four releases among them::

  /bin/bash: -c: line 1: unexpected EOF while looking for matching `}'
  make: *** [Makefile:64: signoff] Error 2

The recipe's ``${run#*:}`` stood in a make variable, where ``#`` starts a
comment, so the shell got half a command.  Commit 500788e escapes it (the
expansion was then tried with a stand-in ``signoff`` in a scratch makefile).
The fix was pulled into the same checkout and ``make -j2 release THREADS=8``
run again: every flow and view target was up to date by content and nothing
was rebuilt but the spare list, and the five sign-off runs with
``--record`` (three jobs each, side by side), the project's checks on the
four databases and the five sign-off runs with the release bars followed.
The first invocation took 78 minutes, and the second 76 minutes.

Databases
---------

- Release 1.0's, 1.1's and 1.2's final DEF are byte-identical to run 20's:
  the shared scripts gained the spare clusters, the copied netlist, the
  settings-file list and ``fix_spares`` without changing those databases.
- Release 1.3's final DEF differs from run 21's only in the placement
  status of the spare flops (FIXED) and in the spares' supply connections;
  the flow's final report is the same (setup +0.033 ns, hold +0.011 ns,
  377 hold cells, 0 routing markers, 0 antenna violations).

Results
-------

Sign-off with ``--record``::

  SIGNOFF PASS harq_combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_saturation: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_122m88: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_spares: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_spares_115m: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``runs/signoff.csv`` gained 16 rows for each release 1.3 configuration;
the rows of releases 1.0 to 1.2 were written again unchanged.  The ``lock``
check finds no shared lock from a clean checkout outside the project's
folder; in the project's tree ``signoff lock`` passes.

With the release bars::

  SIGNOFF PASS harq_combiner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_saturation: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_122m88: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_spares: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_spares_115m: 30 passed; not applicable: lock, rebuilt, levels, faults

each with ``PASS  record       18 of 18 items passed``.  The second
invocation ended with exit status 0.

Release 1.2 against release 1.3 (sign-off command, and the project's checks
for the clock figures):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 8.138 ns
     - release 1.3 at 8.138 ns
     - release 1.3 at 8.70 ns
   * - setup, func, slow
     - +0.245 ns (``dec_data[7]`` output)
     - +0.178 ns (``reg_write`` to a long-code clock gate's enable)
     - +0.374 ns (``dec_ready`` to ``dec_tag[7]``)
   * - hold, func, fast
     - +0.045 ns
     - +0.037 ns (``b_wdata[14]`` to bank 6's ``B_DIN[14]``)
     - +0.037 ns
   * - hold, shift, fast
     - +0.020 ns (``dec_tag[0]`` output)
     - +0.011 ns (``dec_data[23]`` output)
     - +0.011 ns
   * - ``dec_*`` output setup, func, slow
     - +0.245 ns
     - +0.439 ns
     - +0.618 ns
   * - ``dec_ready`` setup, func, slow / hold, func, fast
     - +0.255 / +0.204 ns
     - +0.194 / +0.183 ns
     - +0.374 / +0.183 ns
   * - ``clk_core`` mean, slow / fast
     - 1.521 / 0.703 ns
     - 1.456 / 0.684 ns
     - the same
   * - east output registers from the mean, slow / fast
     - -0.377 / -0.160 ns
     - -0.350 / -0.155 ns
     - the same
   * - skew outside the schedule, slow
     - 0.416 ns
     - 0.349 ns
     - the same
   * - latest clock pin, slow / fast
     - 1.718 / 0.819 ns
     - 1.652 / 0.801 ns
     - the same
   * - worst offset error
     - 94 ps
     - 54 ps
     - the same
   * - hold cells
     - 382, 0.98%
     - 377, 0.95% (6,156 of 646,220 um2)
     - the same
   * - utilization, starting / placed
     - 52.02 / 55.73%
     - 52.31 / 56.00%
     - the same
   * - scan shift
     - 10 chains, 5,250 flops
     - 10 chains, 5,314 flops
     - the same
   * - power, workload at typical
     - 77.1 mW
     - 77.8 mW
     - 73.6 mW
   * - static drop, VDD / VSS
     - 0.130% (the worse rail)
     - 0.077 / 0.095%
     - 0.072 / 0.089%
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
     - 0, clean, 0
   * - coverage; mutants
     - 100%, 99.2%; 29/30, 19/20
     - the same
     - the same
   * - bench
     - 12 of 12 at 8.138 ns, hand-off 1,933 cycles
     - the same
     - 12 of 12 at 8.70 ns, hand-off 1,971 cycles
   * - frozen against release 1.0
     - 4 of 4
     - 4 of 4
     - 4 of 4

The differences at the east interface follow from the tree and the
placement, since the netlist, settings and pins are release 1.2's.  The
east output registers arrive 0.042 ns earlier at the slow corner (1.103
against 1.145 ns), which gives ``dec_ready``, whose capture registers they
are, 0.061 ns less setup, and the registers and their output buffers stand
closer to the pins, which gives the outputs 0.19 ns more.  The least hold
is the shift-mode output hold of the east registers, as in release 1.2
(finding G1), 9 ps lower.  The setup at the slow corner is now set by a
clock-gate enable in the long-code generator, 0.067 ns below release 1.2's
worst path.  The ``dec_ready`` hold cells were not sized again after
routing, so ``dec_ready``'s hold at the fast corner keeps 0.133 ns above its
50 ps margin.  The static drop is lower than release 1.2's; its cause was
not looked into.

The five worst paths of the slow-corner setup and fast-corner hold of
``harq_combiner_spares`` (``runs/worst_paths.py`` on its sign-off timing)::

  func slow setup      +0.178  reg_write$_SDFFE_PN0P_ -> u_lc.g_user[3].g_group[2].u_state_gate.u_cell
                       +0.194  dec_ready -> dec_tag[7]$_DFFE_PN0P_
                       +0.217  dec_ready -> dec_data[2]$_DFFE_PN0P_
                       +0.221  dec_ready -> dec_data[4]$_DFFE_PN0P_
                       +0.221  dec_ready -> dec_data[3]$_DFFE_PN0P_
  func fast hold       +0.037  g_bank[6].u_bank.u_sram.b_wdata[14]$_SDFFCE_PN0P_ -> g_bank[6].u_bank.u_sram.u_macro
                       +0.048  dec_valid$_DFFE_PN0P_ -> u_readout.ready_before$_DFF_PN0_
                       +0.049  dec_data[25]$_DFFE_PN0P_ -> u_readout.entry_data[234]$_DFF_P_
                       +0.050  dec_valid$_DFFE_PN0P_ -> u_readout.valid_before$_DFF_PN0_
                       +0.055  dec_data[23]$_DFFE_PN0P_ -> u_readout.entry_data[87]$_DFF_P_
  shift fast hold      +0.011  dec_data[23]$_DFFE_PN0P_ -> dec_data[23]
                       +0.021  dec_data[25]$_DFFE_PN0P_ -> dec_data[25]
                       +0.023  dec_data[10]$_DFFE_PN0P_ -> dec_data[10]
                       +0.023  dec_tag[6]$_DFFE_PN0P_ -> dec_tag[6]
                       +0.025  dec_tag[0]$_DFFE_PN0P_ -> dec_tag[0]

Project checks
--------------

``make checks``, ``make eco-checks``, ``make grade-checks``, ``make
spares-checks`` and ``make spares-checks-115m`` passed.  Releases 1.0 to 1.2
gave the figures of run 20.  On release 1.3 the spare check passed on the
placed and the final database: 32 complete clusters, 64 flops (3 on
``clk_cfg``) each in its clock's chain, every cell fixed where it was placed,
and the farthest logic cell outside the pin channels 248 um from a complete
cluster (495 um inside them).  ``make spares-checks-115m`` gave the same
clock figures with release 1.0's constraints and reported the mean against
release 1.0's planned 2.2 ns.

Views
-----

The views of all four releases were built.  Release 1.3's LEF has the same
276 pins, in the same order, as release 1.2's; its timing models are within
46 ps (slow) and 37 ps (fast) of the flat netlist; the spare list holds 640
cells; ``runs/layout_spares.png`` was drawn from its GDS and spare list
(``flow/spare_image.py``).

Not run: a second invocation from an empty build folder after the Makefile
fix (the flows of the first invocation were reused); the strict antenna deck
on the GDS.
