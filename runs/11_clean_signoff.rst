First sign-off from a clean checkout
====================================

``make signoff`` with eight threads, in a clean checkout.  The stages up to
the clock tree ran in a clean checkout of 8d061c7 (run 10's changes and the
rebuilt clock tree of run 09).  Global routing of that checkout repaired on
estimates outside an incremental routing and left 52 setup misses down to
-1.075 ns, so the run was stopped there, the repair was put back inside an
incremental routing (56cf34a), and the same build folder went on from
global routing in a clean checkout of 56cf34a.  The stages before global
routing read no file that differs between the two commits.

Result
------

Sign-off failed only on the two rows of the pending list, whose checks now
pass::

  FAIL  electrical   19 of 20 items passed, 244 s
        fail pending/*: nothing fails under the pending row harq_combiner:electrical: remove the row
  PASS  drc          3 of 3 items passed, 1285 s
  PASS  goals        6 of 6 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row harq_combiner:record: remove the row
  SIGNOFF FAIL harq_combiner (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Both rows were then removed.  ``make checks`` passed::

  PASS clock_skew: worst 0.316 ns on clk_core at the slow corner, limit 0.600 ns
  PASS insertion: latest 1.999 ns at slow, 0.875 ns at fast, limit 2.70 ns; clk_core mean 1.798 ns at slow, 0.768 ns at fast, planned 2.20 ns at slow
  PASS offsets: worst 78 ps from the plan, tolerance 150 ps
  PASS hold_area: 370 hold cells, 6042 um2 of 616032 um2 standard-cell area, 0.98% (limit 8.0%)
  PASS utilization: starting 51.99%, placed 55.66%

Global routing ended without overflow and detailed routing without
markers.  The ECO stage found setup at -0.274 ns and hold at -0.013 ns in
the routed design, resized three cells, added two hold cells and two
buffers for slew, and routed 16 nets again.

Electrical
----------

The macro pins' loads and slews, read on the final layouts with the flow's
extraction, each corner in a session of its own (run 05's layout is no
longer at hand; its figures are sign-off's):

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 08
     - this run
   * - worst load on a macro output, slow (fF, limit 64)
     - 245.4 (bank 4 ``A_DOUT[16]``)
     - 24.2
     - 13.4
   * - worst load on a macro output, fast (fF)
     - over 64 on 3 pins
     - 20.4
     - 11.6
   * - bank 4 ``A_DOUT[16]``, slow / fast (fF)
     - 245.4 / not read
     - 6.0 / 5.8
     - 6.7 / 6.3
   * - worst slew at a macro input, slow (ns, limit 0.595)
     - 0.849 (bank 3 ``B_DIN[10]``)
     - 0.609
     - 0.523
   * - worst slew at a macro input, fast (ns, limit 0.38)
     - under the limit
     - 0.265
     - 0.180
   * - bank 3 ``B_DIN[10]``, slow / fast (ns)
     - 0.849 / not read
     - 0.546 / 0.265
     - 0.149 / 0.056
   * - worst capacitance at any pin, slow, sign-off (fF)
     - 245.4 over 64
     - 337.3 over 300
     - 271.7 under 300

Worst paths
-----------

The five worst setup and hold paths of each mode and corner in sign-off's
reports, as ``runs/worst_paths.py`` prints them (slack in ns; a macro
endpoint is its data pin)::

  func fast_1p32V_m40C hold
       0.043  dec_tag[4]$_DFFE_PN0P_  ->  u_readout.valid_before$_DFF_PN0_
       0.050  g_bank[5].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_  ->  g_bank[5].u_bank.u_sram.u_macro
       0.050  g_bank[6].u_bank.u_sram.b_wdata[31]$_SDFFCE_PN0P_  ->  g_bank[6].u_bank.u_sram.u_macro
       0.053  g_bank[6].u_bank.u_sram.b_wdata[21]$_SDFFCE_PN0P_  ->  g_bank[6].u_bank.u_sram.u_macro
       0.058  u_fifo.u_sram.a_addr[4]$_SDFFE_PN0P_  ->  u_fifo.u_sram.u_macro
  func fast_1p32V_m40C setup
       1.737  dec_data[6]$_DFFE_PN0P_  ->  dec_data[6]
       1.766  dec_data[8]$_DFFE_PN0P_  ->  dec_data[8]
       1.772  dec_data[0]$_DFFE_PN0P_  ->  dec_data[0]
       1.782  dec_data[4]$_DFFE_PN0P_  ->  dec_data[4]
       1.783  dec_data[9]$_DFFE_PN0P_  ->  dec_data[9]
  func slow_1p08V_125C hold
       0.131  g_bank[6].u_bank.u_sram.b_wdata[31]$_SDFFCE_PN0P_  ->  g_bank[6].u_bank.u_sram.u_macro
       0.198  g_bank[6].u_bank.u_sram.b_wdata[21]$_SDFFCE_PN0P_  ->  g_bank[6].u_bank.u_sram.u_macro
       0.218  dec_tag[4]$_DFFE_PN0P_  ->  u_readout.valid_before$_DFF_PN0_
       0.225  u_fifo.u_sram.a_addr[4]$_SDFFE_PN0P_  ->  u_fifo.u_sram.u_macro
       0.229  g_bank[1].u_bank.u_sram.b_wdata[30]$_SDFFCE_PN0P_  ->  g_bank[1].u_bank.u_sram.u_macro
  func slow_1p08V_125C setup
       0.172  dec_data[6]$_DFFE_PN0P_  ->  dec_data[6]
       0.274  dec_data[8]$_DFFE_PN0P_  ->  dec_data[8]
       0.298  dec_data[0]$_DFFE_PN0P_  ->  dec_data[0]
       0.330  dec_data[7]$_DFFE_PN0P_  ->  dec_data[7]
       0.334  dec_data[20]$_DFFE_PN0P_  ->  dec_data[20]
  func typ_1p20V_25C hold
       0.083  g_bank[6].u_bank.u_sram.b_wdata[31]$_SDFFCE_PN0P_  ->  g_bank[6].u_bank.u_sram.u_macro
       0.097  g_bank[6].u_bank.u_sram.b_wdata[21]$_SDFFCE_PN0P_  ->  g_bank[6].u_bank.u_sram.u_macro
       0.110  g_bank[5].u_bank.u_sram.b_wdata[2]$_SDFFCE_PN0P_  ->  g_bank[5].u_bank.u_sram.u_macro
       0.110  dec_tag[4]$_DFFE_PN0P_  ->  u_readout.valid_before$_DFF_PN0_
       0.117  u_fifo.u_sram.a_addr[4]$_SDFFE_PN0P_  ->  u_fifo.u_sram.u_macro
  func typ_1p20V_25C setup
       1.177  dec_data[6]$_DFFE_PN0P_  ->  dec_data[6]
       1.233  dec_data[8]$_DFFE_PN0P_  ->  dec_data[8]
       1.246  dec_data[0]$_DFFE_PN0P_  ->  dec_data[0]
       1.267  dec_data[4]$_DFFE_PN0P_  ->  dec_data[4]
       1.267  dec_data[9]$_DFFE_PN0P_  ->  dec_data[9]
  shift fast_1p32V_m40C hold
       0.024  dec_data[30]$_DFFE_PN0P_  ->  dec_data[30]
       0.042  dec_data[24]$_DFFE_PN0P_  ->  dec_data[24]
       0.042  dec_tag[2]$_DFFE_PN0P_  ->  dec_tag[2]
       0.043  dec_data[26]$_DFFE_PN0P_  ->  dec_data[26]
       0.043  dec_tag[4]$_DFFE_PN0P_  ->  u_readout.valid_before$_DFF_PN0_
  shift fast_1p32V_m40C setup
       6.886  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[4]$_DFFE_PN0P_
       6.886  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[5]$_DFFE_PN0P_
       6.887  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[3]$_DFFE_PN0P_
       6.887  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[0]$_DFFE_PN0P_
       6.887  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[7]$_DFFE_PN0P_
  shift slow_1p08V_125C hold
       0.131  g_bank[6].u_bank.u_sram.b_wdata[31]$_SDFFCE_PN0P_  ->  g_bank[6].u_bank.u_sram.u_macro
       0.138  dec_data[30]$_DFFE_PN0P_  ->  dec_data[30]
       0.191  dec_data[24]$_DFFE_PN0P_  ->  dec_data[24]
       0.195  dec_data[26]$_DFFE_PN0P_  ->  dec_data[26]
       0.196  dec_tag[2]$_DFFE_PN0P_  ->  dec_tag[2]
  shift slow_1p08V_125C setup
       3.856  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[4]$_DFFE_PN0P_
       3.856  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[5]$_DFFE_PN0P_
       3.857  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[3]$_DFFE_PN0P_
       3.857  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[0]$_DFFE_PN0P_
       3.857  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[7]$_DFFE_PN0P_
  shift typ_1p20V_25C hold
       0.066  dec_data[30]$_DFFE_PN0P_  ->  dec_data[30]
       0.083  g_bank[6].u_bank.u_sram.b_wdata[31]$_SDFFCE_PN0P_  ->  g_bank[6].u_bank.u_sram.u_macro
       0.097  g_bank[6].u_bank.u_sram.b_wdata[21]$_SDFFCE_PN0P_  ->  g_bank[6].u_bank.u_sram.u_macro
       0.098  dec_data[24]$_DFFE_PN0P_  ->  dec_data[24]
       0.100  dec_data[26]$_DFFE_PN0P_  ->  dec_data[26]
  shift typ_1p20V_25C setup
       5.779  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[4]$_DFFE_PN0P_
       5.779  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[5]$_DFFE_PN0P_
       5.779  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[3]$_DFFE_PN0P_
       5.780  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[0]$_DFFE_PN0P_
       5.780  rst_core_n  ->  g_bank[7].u_bank.u_sram.b_addr[7]$_DFFE_PN0P_

.. list-table::
   :header-rows: 1

   * - figure
     - run 08
     - this run
   * - setup WNS, sign-off (ns)
     - 0.237
     - 0.172
   * - hold WNS, sign-off (ns)
     - 0.037
     - 0.024 (shift, fast)
   * - skew outside the schedule, slow (ns)
     - 0.515
     - 0.316
   * - worst offset from the plan (ps)
     - 176
     - 78
   * - slew, capacitance and fanout misses in sign-off
     - 11
     - 0
   * - standard-cell area (um2)
     - 604,400
     - 616,032
   * - power, workload at typical (mW)
     -
     - 71.6

Not checked
-----------

The ``lock`` check reads the shared lock, which a clean checkout outside the
project's folder does not reach, so it was not applicable here.  It passes
in the project's own tree.  The flow's report counts antenna diodes as loads and
lists 21 drivers over the Liberty fanout limit of 8.  Sign-off counts the
diodes as capacitance only and finds none over it (worst 8 of 8).
