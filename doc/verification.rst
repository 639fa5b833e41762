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
within 3 ``clk_dmd`` cycles of ``rst_core_n``.  ``desc_ready`` must stay low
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
     - case file: repetition to +127 and -128 with mask 0 and with a full
       mask, random codes at both ends, and L = 16380.  Then repeated
       extremes of random sign.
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
       then a new packet on the same process.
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

The targets are in ``tb/bench.mk``, which the top ``Makefile`` includes.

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

Known limits
------------

A register write that meets a store-back of the same user in one cycle, the
bound of 17 cycles on a readout's wait, and the saturation of
``ERROR_COUNT`` at 0xFFFF are not reached by any run.  The FIFO's capacity
is not given by the specification, so no run checks how many words it takes
before ``dmd_ready`` falls.  The sums are checked only through readouts, so a
fault in sums that no later readout covers goes unseen.  Under Verilator the
checks for unknown outputs cannot fail.
