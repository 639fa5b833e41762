First routed run
================

The whole flow from synthesis to the final report, in a scratch build
folder, on the same RTL as the first run.  It was the first run through
global route with repair, detailed route, extraction, the ECO stage, fill
and the GDS.

Routing
-------

Global routing after the clock tree had no overflow, with 40% of Metal2 and
42% of Metal3 in use.  Repair on the routed estimates left setup at
+0.054 ns and hold at +0.030 ns.  Detailed routing took 23 minutes on eight
threads and ended clean::

  [INFO DRT-0199]   Number of violations = 10989.
  ...
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 1 net violations.

One diode and a second routing pass cleared the antenna rule.

ECO
---

In extracted timing three shift paths in the readout missed hold at the
fast corner::

  routed setup slack 0.239 ns, hold slack -0.009 ns
     -0.009  u_readout.entry_data[225]$_DFF_P_/SCD

The ECO stage added three hold cells and routed the six changed nets again.
The router went over the whole design from its guides (2,427 markers after
its first pass, none at the end), which took as long as the first route.
The hold margin of the stages before routing was raised from 0.03 to
0.05 ns to make such a repair rarer.

Parasitics lost by name
-----------------------

The extracted offsets of the skew schedule came out far from those of the
clock tree stage (bank clock pins at -0.63 ns against -0.44 ns).  Every net
that the clock tree stage created had the name of the buffer that drove it,
and the timer read the nodes of such a net in the SPEF as pins of the
buffer::

  [WARNING STA-1652] build/.../final_slow.spef line 231343, pin clock_branch_12:12 not found.

Those nets were timed without their wires.  The branch to bank 5 showed
0.01 pF where the wire is 0.14 pF.  The nets now have names of their own,
and the final stage stops on any net that is named like an instance::

  Error: final.tcl, 18 27 nets are named like instances, such as clock_branch_1

The final report also stopped, on a wire length that Tcl could not read, and
now sums the router's report by layer.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - routed, before the ECO
     - final
   * - setup WNS, slow (ns)
     - 0.074
     - 0.054
     - 0.239
     - 0.233
   * - hold WNS (ns)
     - 0.031
     - 0.030
     - -0.009
     - 0.020
   * - router markers
     -
     -
     - 0
     - 0
   * - standard-cell area (um2)
     - 600,358
     -
     -
     - 602,056

Not checked
-----------

The extracted figures of this run are optimistic, because 27 clock nets
had no parasitics, and sign-off was not run on it.
