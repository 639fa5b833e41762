Release 1.5: development layout
===============================

Release 1.5's layout developed in the project's build folder at eight
threads, from the RTL of commit cb17c5b and the flow of commits e198cb4 to
5d90327.  It decided how the clock gates are placed and balanced, how the
power recovery after routing is held in, and what the sign-off command's
power figure means for this release.  Three sign-off runs on copies of the
final database (``build/lp_try1`` to ``lp_try3``, without ``--record``)
judged the fixes.

Clock gates and the tree
------------------------

With the tree of run 25 (``sg13g2_buf_4`` leaves, repeaters every 600 um)
and the RTL's gates as synthesized, the lanes' one gate drove 1,118
registers.  The tree builder gave its subtree four levels below the gate and
held every other branch back to match:

============================== ====== ====== ======= ======= ========
database                        mean   east   lane    skew    setup
                                       latest offset          at tree
============================== ====== ====== ======= ======= ========
one lane gate                  2.146  1.864  -0.197  0.430   0.046
gates over 48 sinks cloned     1.704  1.436  -0.121  0.360   0.051
and early gates delayed        1.732  1.429  -0.059  0.244   0.069
final, flow's extraction       1.764  1.443  -0.052  0.285
============================== ====== ====== ======= ======= ========

Times are in ns at the slow corner; skew is among the flops outside the
schedule.  The place stage now clones a gate with more than 48 sinks into
one gate beside each group of nearby sinks (36 clones: 31 for the lanes, one
more for each slot's fields and for the descriptor register), and after the
tree a gate whose registers arrive more than 60 ps before their clock's mean
takes delay buffers ahead of its clock pin (49 gates, most of them the
long-code groups).  Both steps run only where the settings ask for them, so
the other releases' stages are unchanged.

Routing and power recovery
--------------------------

Global routing left no overflow with +0.088 ns of setup and +0.037 ns of
hold, and detailed routing ended with no marker.  The ECO stage's power
recovery went through three forms:

========================================== ======== ============================================
recovery                                    resized  result
========================================== ======== ============================================
setup floor 0.087 ns, clock, hold and east  282      flow's final setup +0.074 ns; sign-off:
cells held                                           28 pins over slew or load, three reset
                                                     buffers now delay cells, scan shift's
                                                     reset recovery -1.225 ns (``lp_try1``)
delay cells kept out, 40 ps in hand,        270      sign-off: one buffer over its load, one
drivers over their limits buffered                   macro input over its slew limit, shift
                                                     recovery -0.007 ns (``lp_try2``)
buffers, reset tree and macro input         37       sign-off: every electrical and slack
drivers held as well                                 item passes (``lp_try3``)
========================================== ======== ============================================

The recovery times the functional mode only, so it cannot see scan shift's
reset path from the port, and the extraction after its reroute differs from
its own estimate; both cost the first two forms their sign-off.  The third
leaves logic gates alone to recover, and 37 of them were downsized, a saving
too small to see in the power figures.

Sign-off
--------

``lp_try3`` passed every check of the sign-off command except the record,
which fails without a row in ``runs/signoff.csv`` (a run with ``--record``
writes it).  Setup at the slow corner was +0.200 ns in ``lp_try1``; the
flow's own extraction reads +0.068 ns on ``u_ctrl.subpackets[31]``, whose
incrementer synthesis left as a ripple of single-strength gates, so the
project's setup floor is judged on the sign-off's timing.

The sign-off's power is 42.9 mW, of which 12.6 mW is macros.  The counts of
run 25 give the macros 30.5 mW on the same workload (30.1 mW of clock-edge
energy and 0.4 mW for the other pins).  The power analysis weights each of
the macro's clock-pin conditions by the probabilities of ``MEN``, ``REN`` and
``WEN`` as if they were independent; with ``REN`` and ``WEN`` now driven from
``MEN``, an access counts at about the square of its rate.  With the macros
charged by their counted edges the release spends 60.8 mW, which
``make lp-power-check`` computes.

======================= ====================== ========================
group                   release 1.4 at 8.70 ns release 1.5 (lp_try3)
======================= ====================== ========================
macros                  34.09                  12.63 (30.53 by counted edges)
clock network           14.76                  10.31
registers               19.31                  14.46
combinational and hold  5.43                   5.49
total                   73.58                  42.90 (60.79)
======================= ====================== ========================

The register line includes the spare flops, and the clock network includes
the gates.
