Placement and global route
==========================

The flow through placement and a global route of the placed design, on the
complete RTL with LANES = 4, before scan stitching and the clock tree.
Clocks are ideal, so the hold figures only show where hold cells will be
needed.  The floorplan document gives the outline and the macro places from
this run.

Results
-------

From the global route of the placed design:

::

  setup  slow  clk_core           10767    -0.175     -0.263        2
  hold   slow  clk_dmd              195    -0.565    -15.570       32
  hold   fast  clk_core           10767    -0.135     -6.735      103
  hold   fast  clk_dmd              195    -0.230     -6.459       34

  Metal2          191860         70872           36.94%             0 /  0 /  0
  Metal3          335831        129400           38.53%             0 /  0 /  0
  Total          1575170        328381           20.85%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - global route
   * - setup WNS, slow (ns)
     - 0.228
     - -0.175
   * - setup TNS, slow (ns)
     - 0
     - -0.263
   * - hold WNS, slow (ns)
     - -0.582
     - -0.565
   * - hold WNS, fast (ns)
     - -0.236
     - -0.230
   * - overflow
     -
     - 0
   * - standard-cell area (um2)
     - 556,428
     -

The two setup misses are read-data registers of bank 3
(``bank_rd_data[123]`` and ``[121]``), on the macro read path that the skew
schedule's early SRAM clock is meant to relieve.  The worst hold misses are
the FIFO's write data (``A_DIN``) at the macro, the input hold that the same
schedule reduces.

Not checked
-----------

The placement report lists 5,455 slew, capacitance and fanout violations.
All but four are on the one unbuffered ``scan_en`` net and its 5,450 ``SCE``
pins, which repair leaves alone because the functional constraints hold the
net at 0.  The scan stage buffers it.  The other four are three read-data
outputs of bank 2 at 0.07 pF against the macro's limit of 0.06 pF and one
address input of bank 4 at a slew of 0.61 ns against 0.60 ns.
