Verification
============

The top-level testbench ``harq_combiner_tb`` drives every port of
``harq_combiner`` as the interface specification describes it and checks
every decoder word of every packet that a run reads out.  It was written from
the specification alone.  Two reference models predict the decoder words: a
scoreboard inside the testbench, and the Python model ``model/harq_model.py``,
which also generates the directed case files in ``tests/cases``.  A run is
chosen with ``+test=NAME`` (and ``+seed=N``), and its last line is
``BENCH PASS`` or ``BENCH FAIL``.

Testbench
---------

``clk_core`` takes its period from ``+period_ns``, and ``clk_cfg`` is derived
from it with aligned rising edges.  ``clk_dmd`` runs at 12.715 ns with a phase
drawn from the seed.  Every reset is asserted at power-up and released in a
random order.  The scan inputs are held at 0.

.. list-table::
   :header-rows: 1

   * - interface
     - driver
   * - demodulator
     - offers a word in every ``clk_dmd`` cycle, or with random gaps, or
       after a set pause before a chosen word.  Words
       other than start words carry a random ``dmd_seq``.  On ``rst_dmd_n``
       the demodulator restarts at the next subpacket, or sends the tail of
       the cut one, and offers its word through the reset.
   * - descriptors
     - queues descriptors ahead of their subpackets, or holds a descriptor
       until its subpacket (or a group of subpackets) is in the FIFO, so
       that the words combine back to back.  A held descriptor is released
       when the FIFO refuses words for 40 ``clk_dmd`` cycles.
   * - decoder
     - ``dec_ready`` always high, random, random with gaps of 20 to 600
       cycles, or held low.
   * - registers
     - an AXI4-Lite master with independent address, data and response
       delays.  Writes and reads may be in flight together.  Up to four
       writes may be queued, and their address and data channels run on
       their own, so the data of a write can lead its address and the
       next write's data can follow at once.

The testbench also checks the port rules.  ``dec_valid`` and the decoder word
must hold until the transfer, and AXI responses likewise.  No port may take a
transfer while the logic behind it is in reset, and ``dmd_ready`` must fall
within 3 ``clk_dmd`` cycles of ``rst_core_n``.  After the later release of
``rst_dmd_n`` and ``rst_core_n``, ``dmd_ready`` must be low up to the seventh
``clk_dmd`` rising edge and high after it.  A release that falls within 1 ps
of a ``clk_dmd`` edge is not judged, because the simulator's event order then
decides which edge sees it.  ``desc_ready`` must stay low
for the first 500 ``clk_core`` cycles after ``rst_core_n`` (the clear sweep).
An access to any register but ``ID`` must be answered with SLVERR when its
response is given more than two ``clk_cfg`` cycles after ``rst_core_n`` is
asserted and no later than eight ``clk_cfg`` cycles after the release.  The
two cycles allow for the synchronizer that carries the reset into
``clk_cfg``, and the response time is taken at the edge that raised
``s_axi_bvalid`` or ``s_axi_rvalid``.
No output may be unknown after reset, which only a four-state simulator can
show.

Checking
--------

In runs without ``rst_dmd_n`` or ``rst_core_n`` the scoreboard executes the
specification in order and without timing.  It takes the descriptors and
words as the design accepted them, pairs them by sequence number, applies
the start-flag and legality rules, descrambles with the long code, adds into
one 8-bit sum array per process through A(q), and queues the expected words
of each readout.  The ``ERROR``, ``ERROR_COUNT``, counter and ``STATUS``
registers are compared with the scoreboard once the run is idle.
``SUBPACKETS`` may count short subpackets or not.

Across ``rst_dmd_n`` and ``rst_core_n`` the outcome depends on timing, so the
reset runs generate traffic in which each readout depends on its own
subpacket alone.  Processes 0 to 3 always stream and clear, and processes 4
to 7 always start a new packet.  A subpacket whose start word was taken
after the last reset of the FIFO must then be combined whole and read out
exactly.  A subpacket that a reset may have cut must be read out as some
prefix of its words, or not at all.  Subpackets that wait whole in the FIFO
for their descriptors when the reset comes must never be read out.  After
every ``rst_core_n`` the masks and states must read 0, ``ID`` must answer
during the sweep and ``STATUS`` must show the sweep.

The directed case files hold register writes, descriptors with their hold
points, words and the decoder words that the Python model computes.  The
testbench replays them and compares each decoder word with the file and with
its own scoreboard, so that a disagreement of the two models is reported as
such.  A run with ``+trace`` prints every accepted descriptor, word and
register write and every decoder word, and ``make -f tb/bench.mk
bench-replay`` checks such a log with the Python model.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - stimulus and checks
     - review findings
   * - ``workload``
     - all users' long codes set, eight descriptors with N = L = 2048 and
       ``new_packet`` each, then 36 of mixed N, m and L, queued ahead.  The
       demodulator runs at full rate and the decoder never stalls.  Prints
       both figures below, and fails on a low ``lane_rate``.
     - R4, R14, S3
   * - ``forward``
     - case file: m = 2 with J = 4 to 20, so that a word recurs 1 to 5 cycles
       apart; one sum hit by back-to-back subpackets L/4 = 1 to 5 cycles
       apart; N = 80 with J = 20; a process combined under another m at once;
       softer-handoff copies of one subpacket; store-back and an immediate
       load.  Then groups of m = 2 subpackets held until all are in the FIFO.
       Then 32 pairs with N = 32 on one process, mostly 4 to 7, where the
       first subpacket's second word follows a pause of 6 to 18 ``clk_dmd``
       cycles and the second subpacket changes m and comes at once.  In a
       quarter of them the process that differs in bit 2 alone runs a
       subpacket of its own in between.
     - R1, R3
   * - ``saturate``
     - case file: repetition to +127 and to the lower clamp (-128 in
       release 1.0, -127 in release 1.1) with mask 0 and with a full mask,
       random codes at both ends, and L = 16380.  Then repeated extremes of
       random sign.  Release 1.1 adds the directed checks described below.
     - 
   * - ``geometry``
     - case file: every legal m with the smallest J, the largest J and an
       odd multiple of 4 between, N up to 2048, random starts; repetition
       that wraps from s = N - 4; a short N after a long one on one process.
       Then one random N for each m.
     - R5
   * - ``backpressure``
     - random ``dec_ready``, then long gaps.  A descriptor for process 2
       while its stream-only readout is stalled, with ``STATUS`` showing the
       process busy and ``AVAIL_CYCLES`` standing still.  Early termination,
       then a new packet on the same process.  Then the FIFO is filled at
       full rate while the descriptors are held back.  ``dmd_ready`` must
       fall at exactly the 516th word and take no other.  The descriptor of
       a one-word subpacket at the head then frees one place, which must take
       exactly one word, with ``dmd_ready`` rising at the third ``clk_dmd``
       edge after the ``clk_core`` read.
     - R2, R4, R8, R9
   * - ``axi``
     - ``ID``, ``STATUS``, read-only registers under writes, unmapped and
       unaligned addresses, masks and states with random byte strobes, a
       write and a read offered in one cycle, writes with reads in flight,
       store-back read back in ``STATE``, store-back followed at once by a
       load of the same user, a mask written while its subpacket waits in
       the FIFO, ``ERROR`` write-one-to-clear, counters.  ``AVAIL_CYCLES``
       must stand still while the combiner is idle, while a descriptor waits
       for its first word and while an open subpacket waits for its next
       word.  Eight pairs of writes with the first write's data 3 to 6
       cycles ahead of its address and the second write's data offered
       right after, each register read back, then every mask and state.
     - R3
   * - ``errors``
     - each legality rule once (an illegal descriptor must not clear its
       process), a subpacket without descriptor, a descriptor without
       subpacket (its clear is still made), d = 127 and d = 128, words
       without a start flag between and in place of subpackets, a short
       subpacket that must not store back, a long one, five lost subpackets.
       ``ERROR`` and ``ERROR_COUNT`` after each.
     - S1
   * - ``reset_dmd``
     - ``rst_dmd_n`` in mid-traffic, a cut that must set
       ``ERROR.subpacket_cut`` and keep its readout, a full FIFO emptied, a
       sweep of 18 assertion points half a ``clk_core`` cycle apart after a
       word, and the demodulator's tail after the reset.  After the reset
       ``sop_missing`` must stay clear.
     - R6, S1, S2
   * - ``reset_core``
     - ``rst_core_n`` in mid-traffic with descriptors queued ahead, a full
       FIFO emptied, a sweep over 14 ``clk_core`` cycles of a register write,
       which must not come back after the reset, a sweep over 16 cycles of a
       register read, which must return the register's value if it is
       answered with OKAY, and a sweep over 10 cycles after a word.
     - R6, R7, S1, S2
   * - ``reset_cfg``
     - traffic runs while ``rst_cfg_n`` is swept over 24 ``clk_core`` cycles
       of a write to an unused user's mask, which must be either done or not.
       A read is offered in the first cycle after each release.  Finished
       writes to ``ERROR`` and ``STATE`` must not be repeated by later
       resets.  Checked by the exact scoreboard.
     - R7, S2
   * - ``reset_all``
     - the three resets together, and in pairs, in mid-traffic, with register
       reads running throughout.
     - R6, R7, S2
   * - ``random``
     - four phases of random traffic, driver gaps, ``dec_ready`` mode and
       AXI delays, with lost subpackets and descriptors, words without a
       start flag, short subpackets and illegal descriptors mixed in.
     - 

Every reset is applied for exactly its minimum length, and asserted clear of
a clock edge.  After each reset an access is offered on every port that the
reset reaches in the first cycle after the release.  In the rounds of
``reset_dmd``, ``reset_core`` and ``reset_all`` new traffic follows at once
and must meet its own descriptors.  R10 to R13 and S4 concern the floorplan,
timing and elaboration and are not covered by the testbench.

Figures
-------

The ``workload`` run prints two figures.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
   * - ``lane_rate``
     - ``VALUES / (4 x AVAIL_CYCLES)``, from the two registers read over AXI
       at the end of the run.  ``VALUES`` is checked against the scoreboard
       first.  The run fails when it is below 0.99, which leaves room for
       the one-cycle stalls that readouts may cause.
   * - ``handoff_cycles``
     - the largest number of ``clk_core`` periods, rounded up, from the
       ``clk_dmd`` edge that took the last word of a subpacket to the
       ``clk_core`` edge that transferred ``dec_last`` of its readout, over
       every readout of the run

Running
-------

The targets are in ``tb/bench.mk`` and ``proofs/proofs.mk``, which the top
``Makefile`` includes.

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``cases``
     - regenerates ``tests/cases`` with the Python model
   * - ``model-self-test``
     - checks the Python model against hand-worked values
   * - ``bench-build``
     - builds the testbench with Verilator in ``build/bench``
   * - ``bench-runs``
     - runs every entry of ``bench.plusargs`` in ``design.json`` and prints
       its wall time and verdict
   * - ``bench-replay``
     - runs ``BENCH_RUN`` with ``+trace`` and checks its decoder words with
       the Python model
   * - ``proofs``
     - runs the proofs of mutant 13 (``proof-bank``) and of the bank inputs
       they assume (``proof-bank-inputs``) in ``build/proofs``, from
       ``proofs/proofs.mk``

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic.  With the FIFO checks above, its run (``signoff run`` with
``--only lock,design,bench,coverage,mutants``, four jobs) catches 29 of 30
and 19 of 20.  Before them, mutants 8, 13 and 104 survived.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - outcome
   * - 8
     - bit 1 of the FIFO's fill plus its pending write stuck at 1, in
       ``wr_claim``
     - caught by ``backpressure``, where ``dmd_ready`` falls after 514 words
       and rises again instead of falling at the 516th
   * - 13
     - port B memory enable of the bank 3 macro held at 1 (``write_valid``
       at ``B_MEN``)
     - proved equivalent at the ports by the proofs below.  The sign-off
       check still lists it as a survivor.
   * - 104
     - bit 1 of the FIFO's read-side hold-off counter stuck at 1 in its
       increment, so the ``clk_core`` side opens two cycles early
     - survives, no port can see it (below)

Mutant 13 writes the bank while it is idle.  Port B then still holds the
address and data of its last write, whose word is in the memory, and the
extra write changes nothing.  A core reset is the exception.  It clears
``write_addr`` but not ``write_data``, so the mutant can write a stale word to
address 0 in reset and in the first cycle after it.  The clear sweep writes 0
there in the second cycle after the release, and bank 3 is not read before the
third.  Two SymbiYosys proofs in ``proofs/`` show this by k-induction, with no
bound on the trace:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - proof
     - content
   * - ``bank_b_enable.sby``, task ``prove``
     - a miter of two ``acc_bank`` copies on the kit's behavioural macro
       model, with ``B_MEN`` of one macro tied to 1 by the script.  The
       inputs are shared and free, except that the bank takes no write in
       reset and in the first cycle after it, and no read before the third
       cycle.  Both copies start in reset from one state.  ``clearing`` and
       every ``rd_data`` read from a watched address that the solver chooses
       must agree, with the registers and the watched word as invariants.
   * - ``bank_b_enable.sby``, task ``cover``
     - the same miter reaches a read of the watched word (step 5) and an idle
       write of the mutant to it (step 67), so neither case is excluded by
       the assumptions
   * - ``bank_inputs.sby``
     - on ``harq_combiner`` in functional mode (``test_mode`` = 0), bank 3
       takes no write while ``core_rst_n`` is low and in the first cycle
       after it, and no read before the third cycle.  The FIFO, the register
       slave, the macros and the clock-gate cells are cut, so all their
       outputs and the registers behind the gates are free.

Both proofs hold the asynchronous resets across clock edges (Yosys
``async2sync``).  ``core_rst_n`` leaves its synchronizer at a ``clk_core``
edge and is low across two edges at least, so this covers every reset the
banks see in functional mode.  ``read_slang`` keeps a ``celldefine`` module as
a black box and cannot elaborate real variables, so ``proofs/proofs.mk``
reads copies of the kit model without those lines, made in the build folder
at each run.  The proofs take 10 s together.  Each was also seen to fail on a
change kept out of the repository: with ``B_MEN`` tied to 0 the miter fails at
step 3 on the watched word, with reads allowed right after the reset it fails
at step 2 on the macro output, and with the readout leaving reset on a read
of bank 3 the inputs proof fails at once.

Mutant 104 opens the ``clk_core`` side of the FIFO after the fourth
``clk_core`` edge that follows a release instead of the sixth.  The sixth
edge comes at most 52.2 ns after the release.  The first word is taken at the
eighth ``clk_dmd`` edge and written at the ninth, more than 100 ns after the
release, so the memory is empty while the two versions differ and no port
can tell them apart.  This holds whenever ``clk_core`` is at least as fast as
``clk_dmd``, which the FIFO needs anyway, because it asserts that the write
pointer it samples moves by at most one step per ``clk_core`` cycle.  A run
with ``clk_core`` slowed to 2.5 us, until the memory fills inside the
hold-off, shows the difference at ``dmd_ready`` but breaks that assertion.
No run can therefore catch the mutant.

Known limits
------------

A register write that meets a store-back of the same user in one cycle, the
bound of 17 cycles on a readout's wait, and the saturation of
``ERROR_COUNT`` at 0xFFFF are not reached by any run.  The ``clk_core`` edge
that reads a word out of the FIFO's memory is not visible at the ports.  With
the process idle, no clear to wait for and the word already at the head, it
is the seventh ``clk_core`` edge after the descriptor's transfer, and the
``backpressure`` run takes that edge as given.  The sums are checked only
through readouts, so a fault in sums that no later readout covers goes
unseen.  Under Verilator the checks for unknown outputs cannot fail.

Release 1.1 testbench
---------------------

Release 1.1 clamps every sum to -127 to 127, so a total of -128 gives -127
whether or not the addition overflows.  Its testbench and model are not
edited in ``tb/`` and ``model/``.  They are kept as the patch
``eco/saturation/bench.patch`` against release 1.0, which ``make eco-src``
applies together with the RTL patch in ``build/eco/saturation/src``.  The
patched model then writes the case files there and runs its self-test.  The
patch changes ``sat8`` in the scoreboard package and in the model, the
``saturate`` case and run, and the self-test, which checks the clamp on the
totals below and a worked case of nine passes over N = 16.  It also adds the
plusarg ``+cases=DIR`` (default ``tests/cases``), through which the runs of
``eco/saturation/design.json`` read the patched cases from the repository
root.

The ``saturate`` run begins with directed subpackets of user 0, whose mask is
0, and compares 194 of their sums on the readout with values worked out by
hand, besides the scoreboard.  The case file then repeats the same stimulus
as computed by the patched model, ahead of the release 1.0 content of the
run.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - part
     - stimulus
     - sums checked
   * - ladder
     - m = 2 with N = 16, where a lane hits its word in every cycle, and with
       N = 128, where the word comes back from its bank every eighth cycle.
       Eight passes, then the first block once more (L = 8N + N/4).
     - as the last hit on their word, -120 - 16 and -112 - 16 give -127,
       120 + 15 gives 127 and -127 - 1 gives -127.  A sum landed on -127 in
       the eighth pass stays there beside the later hits on its word.
       -112 - 15 and -112 - 14 give -127 and -126 without a clamp.
   * - distance 1 to 5
     - sums 0 to 15 brought to -112, then sums 0, 4, 8 and 12 landed on -128
       by the first word of a subpacket with J = 4 x distance, then one word
       that hits them again exactly that many cycles later.  The three
       subpackets are held until all their words are in the FIFO.
     - on the same sums, -127 + 15 gives -112, and -127 - 16, -127 + 0 and
       -127 - 1 give -127.  When the last word hits sums 2, 6, 10 and 14 of
       the same words instead (start J), the landed sums stay at -127,
       -112 + 15 gives -97 and -112 - 16 gives -127.

The clamps are checked on the last hit of their word, because every hit
passes the whole word through the saturation.  A sum that a wrong clamp
leaves at -128 after an overflow becomes -127 at the next hit on any sum of
its word.  A scratch copy of the RTL with the release 1.0 result on overflow
got through an earlier ladder that left its overflowing sums beside later
hits, and was caught only by the distance groups.  The present ladder
catches it.  The distances were confirmed once in a scratch
copy of the bench that printed, for each lane, the nearest earlier hit on
the issued word (``issue_hit`` in ``acc_lane``).  The last word of each group
met its word at exactly 1 to 5 cycles in all four lanes, and the N = 128
ladder never met a word within five cycles.

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - ``eco-bench``
     - builds the patched testbench on the patched RTL in
       ``build/eco_bench/patched`` and runs the twelve runs of
       ``eco/saturation/design.json``.  It fails when a run does not end
       with ``BENCH PASS``.
   * - ``eco-bench-release-1.0``
     - builds the patched testbench on the release 1.0 RTL of ``rtl/`` in
       ``build/eco_bench/release_1.0`` and runs ``saturate``.  It passes
       only when the run ends with ``BENCH FAIL`` and one of its errors is a
       sum of -128 where -127 is wanted, and prints the first such line.

Both targets are in ``eco/saturation/bench.mk`` and use the patched copy of
``make eco-src``.  On the release 1.0 RTL the ``saturate`` run failed at its
first readout with this line and stopped after twelve errors::

  [6581.6 ns] ERROR N 16, -120 - 16 overflows: sum 0 of readout 189 is -128, want -127

In a scratch build with the error limit raised, 113 of the 194 sums failed on
release 1.0.  These were every sum at the floor in both ladders and all 50
sums of the distance groups, where -127 + 15 gives -113.  The sums at 127 and
above -127 passed, as they must.

The sign-off function checks of the ECO (``signoff run
signoff/harq_combiner_saturation.toml`` with ``--only
lock,design,bench,coverage,mutants`` and four jobs) gave these results.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 of 12 runs pass
   * - coverage
     - 829 of 829 lines, 356 of 359 branches
   * - mutants
     - 29 of 30 over all modules, 19 of 20 in control logic

The survivors are mutants 13 and 104 of release 1.0 (Mutants).  The one
mutant drawn in the new saturator, number 28, inverts the test for -128 in
lane 3 and is caught.

Release 1.2 testbench
---------------------

The 122.88 MHz grade has release 1.1's function, so its bench is release
1.1's: the patched copy of ``eco/saturation/``, its model and cases,
unchanged and locked with ``tb/`` and the two patches.  The grade's design
JSON (``design_122m88.json``) names that copy and gives the grade's clock
periods, and the sign-off command adds ``+period_ns=8.138`` to each of the
twelve runs; the bench derives ``clk_cfg`` as twice that period and keeps
``clk_dmd`` at 12.715 ns.  ``make test-function-grade`` (in ``make test``)
runs ``lock``, ``design`` and ``bench`` of the grade's configuration: 12 of
12 runs pass, lane rate 1.000, hand-off 1,933 cycles (the same workload
takes 1,971 cycles at 8.70 ns).  Coverage, mutants, gate simulation,
equivalence and the RTL check of the grade run in its full sign-off (run
20).

Release 1.3 testbench
---------------------

Release 1.3 has release 1.2's netlist and function, so both of its sign-off
configurations run release 1.1's locked bench: ``harq_combiner_spares``
through the grade's design JSON at 8.138 ns, and
``harq_combiner_spares_115m`` through release 1.1's at 8.70 ns.  The spare
cells add no function.  Their gates have open outputs, and their flops take
a constant ``D`` and reach only the shift inputs of the scan chains, so the
bench, the coverage, the mutants and the equivalence with ``scan_en`` at 0
see the same logic as in release 1.2.  The spare flops are checked in scan
shift by the project's shift simulation, which runs every chain of release
1.3's final database.  ``make test-function-spares`` runs ``lock``,
``design`` and ``bench`` of both configurations.  CI does not run it,
because it repeats the grade's and release 1.1's bench runs on the same
design files, and it runs in the full sign-off of both configurations.

Release 1.4
-----------

Release 1.4 adds ``ERROR`` bit 6 ``dec_held``.  Its RTL patch and its bench
and model patch (``eco/dec_held/rtl.patch``, ``eco/dec_held/bench.patch``)
are applied by make after release 1.1's patches, to a copy in
``build/dec_held/src``.  The bench keeps its own model of the bit, built only
from ``dec_valid`` and ``dec_ready`` at the pins with the two-edge delay, a
set winning over a write of 1 and the clear by ``rst_core_n``, and checks it
at every ``ERROR`` read of every run, with bits 31:7 read as 0 and bit 6 left
out of ``ERROR_COUNT``.  A run that never reads ``ERROR`` fails.  The
``backpressure`` run adds directed checks: a readout without back pressure,
a 40-cycle stall that sets the bit with ``ERROR_COUNT`` unchanged, writes of
0 and of ones elsewhere that must leave it set, a write of 1 that clears it,
and two sweeps of 14 steps that move a read around a single held cycle and a
write of 1 across the edge that sets the bit.  ``reset_core`` sets the bit
and reads it as 0 after ``rst_core_n``.  The Python model gains
``Combiner.decoder_edge`` with self-test cases.

``make dec-held-bench`` runs the 12 runs of the design JSON at 8.138 ns (all
pass), and ``make dec-held-bench-release-1.3`` runs the 1.4 bench on release
1.3's RTL, where it must fail on bit 6:

.. code-block:: text

    [287755.6 ns] ERROR ERROR reads 00000000: dec_held 0, the decoder port gives 1, readout held for 40 cycles

Eleven hand mutants of the bit's logic each failed at least one run: the set
term dropped, set on ``dec_valid`` and ``dec_ready``, set on ``dec_ready``
low alone, set one edge early, set one edge late, any ``ERROR`` write
clearing the bit, the byte strobe ignored, the clear winning over the set,
the bit counted in ``ERROR_COUNT``, the bit read as 0, and the bit without a
reset.  Three of them (one edge early, one edge late, clear winning) are
killed by ``backpressure`` alone and the missing reset by ``reset_core``
alone.  The sign-off command's coverage and mutants run on the patched
design at the locked bars.

The bench's delays from a register write to ``ERROR`` (three ``clk_core``
edges before the write response) and from the read sample to the read data
(four edges) were taken from release 1.1's register transfer, which the
specification does not give, so the bench must change with that transfer.
The Python model's ``decoder_edge`` is checked only by its self-test.  In
extra runs outside the design JSON, ``+test=axi +seed=3`` at 8.138 ns fails
with ``AVAIL_CYCLES went from 406 to 441 while idle``, on release 1.1's
bench and RTL as well; it was not investigated.

Release 1.5
-----------

Release 1.5 changes only power, so its verification shows that nothing at
the ports changed and that each change does its work.  Its RTL patch
(``eco/low_power/rtl.patch``) is applied by make after release 1.4's patches,
to a copy in ``build/low_power/src``, and release 1.4's bench, model and
cases run on it unchanged: ``make lp-bench`` passes 12 of 12 runs at
8.70 ns.

``make lp-trace`` runs every run of the design JSON on release 1.4's RTL and
on release 1.5's, both with release 1.4's bench and a monitor bound into
``harq_combiner`` (``eco/low_power/trace.sv``) that records every input and
output port at each rising edge of the three clocks.  The two traces must be
identical, edge for edge; all 12 are.  ``make lp-trace-bad`` changes the
reset value of ``s_axi_rresp`` in a copy of release 1.4's RTL, which the
bench does not notice, and the comparison fails on every run at the first
``clk_cfg`` edge.  The trace sees only what the 12 runs stimulate, and scan
stays off in all of them.

The macro changes leave every port as it was, so the bench cannot see them.
``make lp-counts-check`` runs the workload with a monitor bound into each
macro wrapper (``eco/low_power/counts.sv``) on both releases and fails if
release 1.5 has a disabled edge with ``REN`` or ``WEN`` at 1, a clear write
of a process already clear, or more clear writes of unwritten words than a
quarter of release 1.4's.  Every read of the workload is also checked
against a shadow copy of each macro.  ``make lp-counts-bad`` makes every
clear write all its words, and the check fails on it.

The sign-off command's coverage and mutants on the patched design meet the
locked bars: lines 100%, branches 99.2% (the three branches missed in
release 1.4), all-draw mutants 30 of 30 and control-draw mutants 18 of 20.
One control survivor is in the new logic: the skip term of a bank's clear
stuck at 1, so that every clear writes all 64 words as in release 1.4.  Its
effect is 3.1 mW of macro power and nothing at the ports, so no bench check
can find it, and the bench may not reach inside the design; the counts check
above fails on it.  The other survivor is release 1.0's FIFO hold-off
mutant.  Hand mutants of the record that skip too much (reach compared with
``<``, reach never raised, one clear clearing every process's record) each
failed at least one bench run.
