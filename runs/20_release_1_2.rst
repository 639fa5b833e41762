Release 1.2, with releases 1.0 and 1.1 rebuilt
===============================================

``make -j2 release THREADS=8`` in a clean checkout of commit 428e35d
(``/var/cache/bateleur-harq/clean/r20``), 95 minutes, exit
status 0.  The two flows (release 1.0 and the grade) ran side by
side, then the ECO of release 1.1; the three sign-off runs with
``--record`` shared the machine with five jobs each, followed by ``make
checks``, ``make eco-checks`` and ``make grade-checks``; then the hand-off
views of the three releases and the three sign-off runs with the release
bars.  The first attempt at this run (run 19, commit e3c5b76) stopped in the
flows on two sub-makes of the grade writing one hash file; the grade's later
targets now wait for its layout.

Databases
---------

- Release 1.0's final DEF is byte-identical to run 16's, and release 1.1's
  to run 16's ECO database: the shared scripts gained the grade's settings
  (constraints, schedule, settings file, pin source, leaf buffer) without
  changing either release's databases.  The same held in a clean checkout of
  commit 47f7fd6 (``make final eco-final``), before the pin source was
  added.
- The grade's final DEF is byte-identical to run 18b's development build.

Results
-------

Sign-off with ``--record``::

  SIGNOFF PASS harq_combiner: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_saturation: 29 passed; not applicable: lock, rebuilt, levels, faults, record
  SIGNOFF PASS harq_combiner_122m88: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The record check has nothing to compare in a run that writes the record.
``runs/signoff.csv`` gained the grade's 16 rows; the rows of releases 1.0
and 1.1 were written again unchanged.  The ``lock`` check finds no shared
lock from a clean checkout outside the project's folder and is not
applicable there; in the project's tree ``signoff lock`` passes (21 locked
files, the grade's limits and the locked bench and patches among them).

With the release bars::

  SIGNOFF PASS harq_combiner: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_saturation: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS harq_combiner_122m88: 30 passed; not applicable: lock, rebuilt, levels, faults

each with ``PASS  record       18 of 18 items passed``.

The grade's figures (sign-off command):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, func, slow / typical / fast
     - +0.245 / +1.126 / +1.618 ns
   * - setup, shift, slow
     - +3.247 ns
   * - hold, func, fast / slow
     - +0.045 / +0.092 ns
   * - hold, shift, fast
     - +0.020 ns (``dec_tag[0]`` output)
   * - power, workload at typical
     - 77.1 mW (macros 35.7 mW, clock 15.4 mW)
   * - static drop
     - 0.130% (feeds on every TopMetal1 strap)
   * - DRC, LVS, antennas
     - 0, clean, 0
   * - coverage; mutants
     - 100% lines, 99.2% branches; 29 of 30 and 19 of 20 (survivors 13 and 104)
   * - bench at 8.138 ns
     - 12 of 12, lane rate 1.000, hand-off 1,933 cycles
   * - frozen against release 1.0
     - ports, pins, pin order, outline: 4 of 4

The east interface is that of run 18b (the same database): ``dec_*``
output setup +0.245 ns, ``dec_ready`` setup +0.255 ns and hold +0.204 ns,
shift output hold +0.020 ns.

The five worst paths of each mode and corner of the grade
(``runs/worst_paths.py`` on the grade's sign-off timing)::

  func slow setup      +0.245  dec_data[7]$_DFFE_PN0P_ -> dec_data[7]
                       +0.255  dec_ready -> dec_data[17]$_DFFE_PN0P_
                       +0.256  dec_ready -> dec_data[5]$_DFFE_PN0P_
                       +0.263  dec_ready -> dec_data[21]$_DFFE_PN0P_
                       +0.263  dec_ready -> dec_data[16]$_DFFE_PN0P_
  func fast hold       +0.045  dec_data[14]$_DFFE_PN0P_ -> u_readout.entry_data[110]$_DFF_P_
                       +0.046  g_bank[6].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_ -> g_bank[6].u_bank.u_sram.u_macro
                       +0.056  dec_valid$_DFFE_PN0P_ -> u_readout.ready_before$_DFF_PN0_
                       +0.057  u_readout.entry_tag[1]$_DFF_P_ -> u_readout.flight_tag[6]$_DFF_PN0_
                       +0.060  dec_valid$_DFFE_PN0P_ -> u_readout.valid_before$_DFF_PN0_
  func slow hold       +0.092  g_bank[6].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_ -> g_bank[6].u_bank.u_sram.u_macro
                       +0.200  u_readout.entry_tag[1]$_DFF_P_ -> u_readout.flight_tag[6]$_DFF_PN0_
                       +0.217  u_readout.entry_data[161]$_DFF_P_ -> readout_return_bank[2]$_DFF_PN0_
                       +0.234  u_fifo.u_sram.a_addr[3]$_SDFFE_PN0P_ -> u_fifo.u_sram.u_macro
                       +0.241  g_bank[5].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_ -> g_bank[5].u_bank.u_sram.u_macro
  shift fast hold      +0.020  dec_tag[0]$_DFFE_PN0P_ -> dec_tag[0]
                       +0.022  dec_data[25]$_DFFE_PN0P_ -> dec_data[25]
                       +0.024  dec_tag[7]$_DFFE_PN0P_ -> dec_tag[7]
                       +0.030  dec_tag[6]$_DFFE_PN0P_ -> dec_tag[6]
                       +0.032  dec_data[18]$_DFFE_PN0P_ -> dec_data[18]

The project's checks, all passing on the three databases:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
     - release 1.2
   * - clock skew outside the schedule, slow
     - 0.316 ns
     - 0.316 ns
     - 0.416 ns
   * - insertion, latest slow / fast; ``clk_core`` mean slow
     - 1.999 / 0.875; 1.798 ns
     - 1.999 / 0.875; 1.798 ns
     - 1.718 / 0.819; 1.521 ns (planned 1.50)
   * - worst offset error
     - 78 ps
     - 78 ps
     - 94 ps
   * - hold cells
     - 370, 0.98%
     - 370, 0.98%
     - 382, 0.98% (6,229 of 636,753 um2)
   * - utilization, starting / placed
     - 51.99 / 55.66%
     - release 1.0's floorplan
     - 52.02 / 55.73%
   * - TopMetal2 shapes
     - 0
     - 0
     - 0
   * - scan shift
     - 10 chains, 5,250 flops
     - 10 chains, 5,250 flops
     - 10 chains, 5,250 flops
   * - four-state reset, synthesis and final
     - clean
     - clean
     - clean
   * - clock slew
     - not needed (no limit in the SDC)
     - not needed
     - not needed

Hand-off views of the grade (``make grade-views``): GDS, LEF, Liberty at
both corners with the model checks (largest difference from the flat
netlist 48 ps slow, 36 ps fast; release 1.0's: 41 and 25 ps), scan netlist
and chain list, SPEF at both corners, standalone constraints of both modes
with their read-back checks, and the skew schedule.  The grade's LEF has
the same 276 pins, in the same order and with the same shapes, as release
1.0's (a comparison of the PIN sections of both files).
