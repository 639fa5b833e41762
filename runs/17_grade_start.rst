Release 1.2: release 1.1's layout at the grade's periods
========================================================

Before any change for the 122.88 MHz grade, release 1.1's routed database
(run 16's development build, the same layout as release 1.0 with the ECO's
48 cells) was timed with the grade's configuration by the sign-off command:
``make grade-start-timing`` (commit e124807 and later), which points a copy
of ``signoff/harq_combiner_122m88.toml`` at ``build/eco/saturation`` and runs
``signoff run ... --only timing``.  Parasitics are the command's own
extraction, at every corner, in both modes.  ``flow/grade_classes.py``
sorted the endpoints into the plan's classes;
``runs/17_grade_start_classes.txt`` holds its output (every class of every
check at slow and fast, and the five worst paths where they matter).

Verdict
-------

::

  FAIL  slack        37 of 39 items passed, 47 s
        fail setup/func/slow_1p08V_125C: -0.19021 ns (at least 0), u_ctrl.sent_valid$_DFF_PN0_/Q to u_readout.current_tag[1]$_DFFE_PN0P_/D; 18 of 11171 endpoints miss, by 2.195 ns in all
        fail output_setup/func/slow_1p08V_125C: -0.008133 ns (at least 0), dec_data[6]$_DFFE_PN0P_/Q to dec_data[6]; 1 of 93 endpoints miss, by 0.008133 ns in all
  PASS  constrained  19 of 19 items passed
  PASS  clocks       22 of 22 items passed
  PASS  exceptions   3 of 3 items passed
  FAIL  sdc          23 of 24 items passed
        fail limits/shift: set_max_delay: 8.7 (at most 8.138)

The ``sdc`` miss is the shift constraints' reset bound, still release 1.0's
8.70 ns in ``sdc/shift.sdc``; the grade now has ``sdc/shift_122m88.sdc``,
equal to it but for the bound of 8.138 ns.  Hold passes everywhere.

Failing endpoints by class
--------------------------

Setup at the slow corner in func is the only check with misses.  Nothing
fails at the fast or typical corner, nor in shift.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - worst (ns)
   * - east outputs (output setup)
     - 42
     - 1
     - -0.008
   * - ``dec_ready``
     - 43
     - 0
     - +0.198
   * - macro read
     - 285
     - 0
     - +0.871
   * - crossbar
     - 675
     - 0
     - +0.381
   * - loops (long code, forwarding)
     - 596
     - 0
     - +0.006
   * - ``clk_cfg`` transfer
     - 1453
     - 0
     - +0.205
   * - other
     - 8139
     - 18
     - -0.190

The 18 ``other`` misses are two cones of the controller:
``u_ctrl.sent_valid`` into the readout's descriptor registers
(``u_readout.current_tag``, ``current_final``, ``current_process``; 14
endpoints, -0.022 to -0.190 ns) and ``u_ctrl.g_candidate[0].slot[0]`` into
the long-code mask (``u_lc.code_mask[16, 20, 22, 23]``, -0.025 to -0.182
ns).  The five worst::

  -0.190  u_ctrl.sent_valid$_DFF_PN0_/Q  ->  u_readout.current_tag[1]$_DFFE_PN0P_/D
  -0.182  u_ctrl.sent_valid$_DFF_PN0_/Q  ->  u_readout.current_tag[2]$_DFFE_PN0P_/D
  -0.182  u_ctrl.g_candidate[0].slot[0]$_DFF_PN0_/Q  ->  u_lc.code_mask[23]$_DFFE_PN0P_/D
  -0.171  u_ctrl.sent_valid$_DFF_PN0_/Q  ->  u_readout.current_final[2]$_DFFE_PN0P_/D
  -0.166  u_ctrl.sent_valid$_DFF_PN0_/Q  ->  u_readout.current_final[1]$_DFFE_PN0P_/D

and the east output::

  -0.008  dec_data[6]$_DFFE_PN0P_/Q  ->  dec_data[6]

The least margins that do not fail are the long-code loop (+0.006 ns,
``u_ctrl.g_candidate[0].slot[0]`` into ``u_lc.code_state[29]``) and, at the
fast corner, the shift-mode output hold of the east outputs (+0.024 ns,
``dec_data[30]``) and the scan-shift holds (+0.043 ns).

East interface with release 1.0's tree at 8.138 ns
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - at 8.138 ns on release 1.0's tree
   * - ``dec_*`` output setup, func, slow
     - -0.008 ns (``dec_data[6]``)
   * - ``dec_ready`` setup, func, slow
     - +0.198 ns (``dec_data[20]``)
   * - ``dec_ready`` hold, func, fast
     - +0.265 ns (``dec_valid``)
   * - ``dec_*`` output hold, shift, fast
     - +0.024 ns (``dec_data[30]``)
   * - ``clk_core`` mean insertion, slow / fast
     - 1.798 / 0.768 ns
   * - east group insertion, slow / fast
     - 1.468 / 0.631 ns (offsets -0.330 / -0.137 ns)
   * - ``dec_ready`` delay
     - three ``sg13g2_dlygate4sd3_1`` on the shared input, 1.989 ns at slow

The insertions are the flow's report of the final database
(``reports/final_clocks.txt``, the flow's extraction); the slacks are the
sign-off command's.  The total of the two east budgets is
+0.19 ns here, against the plan's estimate of +0.14 ns; the ``dec_ready``
hold at the fast corner keeps 0.215 ns more than its 50 ps margin, which is
delay that setup pays for about 2.2 times at the slow corner.

What this decided
-----------------

- Synthesis: only 18 internal endpoints miss, by at most 0.19 ns, all of
  them inside the controller's cones, which placement and repair at the
  grade's period can take up.  No timing-driven remapping is asked of
  synthesis.  The release's script at 8.138 ns gives a netlist identical to
  release 1.1's (``cmp``: the same file; 28,809 cells, 1,821,133 um2 with
  the macros in Yosys's count), because the ABC script maps with fixed
  effort and its delay target does not bind.  The growth in cell area is
  therefore 0%, against the 3.9% that the 52% starting utilization
  allows (G2).
- The east outputs miss by 8 ps, and the only free margin of the interface
  is the ``dec_ready`` hold at the fast corner.  The lever is the clock
  tree's absolute insertion, as the plan says (G1).
- The output registers' clock-to-output was 0.748 ns at slow, because they
  stand 60 to 320 um in from the east edge and drive the wire to their port
  buffers.  Placing them beside their pins was tried in the first
  placement of the grade (``port_registers`` in a development copy of
  ``flow/place.tcl``: 42 registers placed in the rows at the pins).  It was
  dropped before the clock tree: the worst shift-mode output holds above
  belong to the registers nearest the edge (``dec_data[30]``, ``[24]``,
  ``[26]``, ``[21]``, at x 2,202 to 2,222 um), so a shorter output wire
  takes from that hold what it gives to the output setup, which is the
  trade that finding G1 describes.
