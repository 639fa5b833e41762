Electrical repair after routing
===============================

The first sign-off failed on the macro pins' slew and capacitance.  This
run added electrical repair to the flow after routing and a repair of slow
clock edges on the routed estimates, and showed that both treat a
placement fault.

Changes
-------

Global route now runs ``repair_design`` before its timing repair, and
buffers every load of a clock net whose edge is over 150 ps on the routed
estimates.  The ECO stage also repairs when slew, capacitance or fanout
fail, with ``repair_design`` first.

Result
------

Repair fixed the capacitance of most read-data nets with chains of
buffers, which then made the macro read path late::

  6.954    8.885 ^ g_bank[3].u_bank.u_sram.u_macro/A_DOUT[16] (RM_IHPSG13_2P_512x32_c2_bm_bist)
  0.324    9.209 ^ wire19759/X (sg13g2_buf_1)
  0.380    9.589 ^ wire19656/X (sg13g2_buf_4)
  0.305    9.894 ^ wire19655/X (sg13g2_buf_4)
  0.265   10.159 ^ wire19654/X (sg13g2_buf_4)
  0.226   10.386 ^ wire18426/X (sg13g2_buf_4)
                                    -0.120   slack (VIOLATED)

27 slew and capacitance violations remained, most on write-data inputs of
banks 2 and 3 behind delay cells.  The clock repair buffered the trunk of
``clk_core`` as well as leaves, which raised the mean insertion from 1.88 to
2.16 ns, and the read-data registers of banks 2 and 3 were still the latest
sinks, so the registers outside the schedule spread by 0.74 ns.

Diagnosis and fix
-----------------

The read-data, write-data and address registers of the banks were placed
toward the crossbar and lanes they also serve, up to a millimetre from the
macro pins.  Their nets to the macro break its pin limits, and their clock
leaves are long.  Placement now moves every register that takes a macro
output or drives a macro input beside that pin, outside the halo, before
the placement is legalized, as the floorplan intends.  The clock repair
now buffers only sinks (registers and clock gates), and never a buffer of
the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - this run
   * - setup WNS, slow (ns)
     - 0.384
     - -0.120
   * - hold WNS (ns)
     - 0.030
     - 0.020
   * - slew and capacitance violations
     - 37
     - 27
   * - ``clk_core`` mean insertion, slow (ns)
     - 1.88
     - 2.16
   * - spread outside the schedule, slow (ns)
     - 0.60
     - 0.74
   * - standard-cell area (um2)
     - 603,290
     - 605,970

Not checked
-----------

Sign-off was not run on this layout.  The figures are the flow's own final
report on extracted parasitics.
