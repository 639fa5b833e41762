Formal models
=============

Process control (``harq_ctrl`` with the readout and the bank clear engines)
and one accumulate lane (``acc_lane`` with its bank) are model-checked in
Murphi before their RTL is relied upon.  Each model is the smallest instance
in which every pair of requests that can meet on one resource does meet, and
Rumur explores every interleaving of it.  ``make model`` generates both
verifiers, compiles them with ``gcc -O2 -mcx16 -pthread`` and runs them on
four threads.  It fails on any error, deadlock, liveness violation or unhit
cover, on a missing verdict, and on a run longer than 300 s.

.. list-table::
   :header-rows: 1

   * - model
     - file
     - instance
     - states
     - rules fired
     - run time
     - memory
   * - process control
     - ``model/process.m``
     - 2 processes, queue of 2, 2 words a process
     - 2,418,342
     - 7,640,204
     - 35 s
     - 112 MB
   * - lane
     - ``model/lane.m``
     - 3 value addresses in 2 words, one bank
     - 636,174
     - 13,689,648
     - 18 s
     - 31 MB

The figures are from the last run, with Rumur 2025.02.02 on the shared build
machine and four verifier threads.  Run times vary by a few seconds between
runs.  The whole target took 58 s with generation and compilation.  Memory
is the peak resident size, measured once with GNU time.

Process control model
---------------------

The model holds the descriptor queue and process states of the control, a
readout with one request register and one active readout, one bank clear
engine, the lanes reduced to a queue of writes not yet at the macro, and the
bank contents.  The four internal messages (``rdq``, ``rd_done``, ``clr``,
``clr_done``) are one-entry channels.  Each is sent by one rule and taken
by another, so any delay between the units is explored, and a receiver that
gets a message its state does not expect stops the run with an error.

.. list-table::
   :header-rows: 1

   * - unit
     - rules
   * - descriptor port
     - a descriptor of either process, with or without ``new_packet``, with
       any ``readout``, whenever the queue has room and the sweep is done
   * - control
     - new-packet clear request, readout clear request, pairing of the head
       descriptor (paired or dropped), end of the subpacket (complete or cut
       short), receipt of ``rd_done`` and ``clr_done``
   * - lanes
     - an operation on the next word of the open subpacket, and the oldest
       write reaching the macro
   * - readout
     - takes a request, reads one word
   * - clear engine
     - takes a request, clears one word
   * - banks
     - the sweep after reset, one word of every process a step

Sums are small counters of subpackets that saturate at 2.  A reference copy
of every sum is kept in descriptor order, as the interface specification
defines it (Combining, Readout), and every bank read is compared with it.
Processes are a scalarset, so the two are explored once up to symmetry.  A
subpacket has one operation per word, and a cut after none or one word
stands for ``subpacket_short`` and ``subpacket_cut``.

.. list-table::
   :header-rows: 1

   * - check
     - kind
     - fails when
   * - combine and readout of one process
     - invariant
     - a combine is open on a process with a readout requested or running
       (design review R9)
   * - combine and clear of one process
     - invariant
     - a combine is open on a process that the clear engine is clearing
   * - clear and readout of one process
     - invariant
     - a clear runs on a process with a readout requested or running
   * - clear against lane writes in flight
     - invariant
     - a clear runs on a process that has a write not yet at the macro
   * - readout of a process that is not busy
     - invariant
     - a readout is requested or running while its process is idle
   * - combine adds to the wrong sum
     - assertion
     - a lane reads a sum other than the reference, which covers a new
       packet adding to a stale sum (design review R4)
   * - readout differs from the subpackets combined since the last clear
     - assertion
     - a readout word differs from the reference taken at its request
   * - sum read before the sweep cleared it
     - assertion
     - a combine or readout reads a word left from power-up
   * - readouts leave out of request order
     - assertion
     - a readout finishes before one requested earlier
   * - rd_done for a process without a readout
     - error
     - ``rd_done`` reaches the control for a process that is not reading
   * - clear request while a clear runs
     - error
     - ``clr`` reaches the clear engine while it is clearing
   * - clr_done without a matching clear request
     - error
     - ``clr_done`` reaches the control when no clear of that process is
       outstanding
   * - every unit can return to idle
     - liveness
     - a state is reached from which the queue, lanes, readout and clear
       engine cannot all drain once descriptors stop
   * - deadlock
     - Rumur
     - a state has no enabled rule

Seven covers confirm that the cases behind these checks are reached, among
them a new-packet clear beside the combine of the other process, a readout
waiting for lane writes and two writes to one word in flight.

Rules settled by the process model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification and the plan leave the following open.  The model takes
the choice given, and the RTL and the reference model must take the same.

#. Stream and clear.  The interface specification (Requests on one
   resource) starts the clear after the readout's last read.  The model
   makes it a ``clr`` request from the control after ``rd_done``, served by
   the bank clear engine, and the process stays busy until ``clr_done``.
   The stream-only readout ends busy at ``rd_done``.
#. A clear of a process, new-packet or readout, starts only when its
   ``inflight`` bit is 0.  The design plan (Internal interfaces) states this
   wait only for the readout.  Without it the last writes of the previous
   subpacket land after the clear (see the counterexamples).
#. A new-packet clear of a queued descriptor starts only when no earlier
   descriptor in the queue names the same process, the process is idle, and
   no other clear runs.  Only one clear is outstanding at a time.
#. A legal descriptor with ``new_packet`` = 1 clears its process whether or
   not it is then paired with a subpacket.  The interface specification
   (Pairing) says that a descriptor that has lost its subpacket is
   discarded, but the background clear is made before the pairing is known.
#. The readout waits for ``inflight`` before its first read only.  The
   process is busy from the request, so no write of it can be issued later.

Left out of the process model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Values, addresses, N, L and the long code are not modelled, and a subpacket
touches every word of its process at most once.  Illegal descriptors and
subpackets that lost their descriptor have no effect on process state and
are left out.  The readout buffer, its credits and ``dec_ready`` are left
out, so readout order is checked at the last read rather than at
``dec_last``.  A core reset returns every unit to the start state of the
model (banks undefined, sweep running), so a reset rule would add no state,
and it is left out so that the drain check cannot pass through it.  Cycle
timing is not modelled.  In particular the first port B write of a clear
must come after the edge on which port A samples the last read of the
readout, one edge after ``rd_done``, and that is left to the bench.

Lane model
----------

The model steps one lane and one bank a clock edge at a time.  Every edge
moves each register of the pipeline on by one stage.

.. list-table::
   :header-rows: 1

   * - register
     - loaded on
     - holds
   * - ``stage[0]``
     - E0
     - issued operation (value address, expected version)
   * - ``stage[1]``
     - E1
     - read data sampled on port A, flagged when undefined
   * - ``stage[2]``
     - E2
     - source select
   * - ``stage[3]``
     - E3
     - read word at the lane
   * - ``history[0]``
     - E4
     - merged word and its word address
   * - ``history[1]`` to ``history[4]``
     - every edge
     - the four merged words before it, bubbles included
   * - ``write``
     - E5
     - write data and word beside the macro
   * - macro
     - E6
     - port B write

Port A serves the operation in ``stage[0]`` or, in a cycle without one, the
readout.  A read sampled on the edge on which port B writes the same word
returns any of the eight values, chosen nondeterministically, and carries a
flag that the add checks.  The readout counts the edges on which it is
refused.  At the WAIT-th it holds ``op_ready`` low for the next cycle, and
no operation is taken on the following edge.

The source select is computed on E2 from the issued addresses.  It picks the
newest earlier operation on the same word issued one to five cycles before,
found in ``stage[2]`` and ``stage[3]`` (distances 1 and 2) or in
``history[0]`` to ``history[2]`` (distances 3 to 5), and otherwise the macro
data.  At E4 the add takes ``history[d - 1]`` for distance d.  Distance 5
is the read sampled on the edge of the earlier write.

Values are write versions modulo 8, kept relative to the newest operation
on each word, so the state does not grow with the number of operations.
Each operation expects the version that the operation before it on the same
word writes, and writes that version plus one.  Eight versions are enough
because at most six operations on one word are in flight.  Any sequence of
operations and bubbles is offered, which includes every sequence the address
unit can issue.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - operation misses the latest write to its word
     - the word added into is not the newest write to that word
   * - undefined read data reaches a sum
     - the add takes macro data sampled on the edge of a write to its word
   * - history entry holds another word
     - the selected history entry has another word address
   * - write reaches the macro out of issue order
     - a port B write is not the next version of its word
   * - two reads on port A
     - the readout and an operation sample port A on one edge
   * - readout waits past its stall
     - the readout is refused more than WAIT + 1 times in a row

Five covers confirm a read sampled against a write, sources at distances 1
and 5, a stall, and a readout refused WAIT + 1 times.

Rules settled by the lane model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Bypass window.  The design plan (Read-modify-write pipeline) says the
   history is used when the read is sampled "within five cycles after an
   earlier write to the same word, that write's own edge included".  Read
   as a window after the write's edge, that rule misses operations issued
   one to four cycles apart, whose reads come before the write.  The model
   uses the history for operations issued one to five cycles apart, which
   is every read sampled on or before the earlier write's edge.
#. The history shifts on every edge, bubbles included, so that it spans
   exactly five cycles.
#. Stall timing.  The operation taken on the edge before ``op_ready`` falls
   still reads port A on the next edge, so the cycle that the readout takes
   is the one after the cycle in which ``op_ready`` is low.  The readout is
   then refused at most WAIT + 1 times and served on the next edge, which
   is 17 refusals with the design's 16.

Left out of the lane model
~~~~~~~~~~~~~~~~~~~~~~~~~~

WAIT is 2 in the model against 16 in the design.  The wait only decides
when a bubble is forced, and bubbles are offered freely, so the count does
not change what the pipeline can do.  The saturating add, descrambling,
byte merge and write mask are abstracted to the version count.  The other
lanes, the crossbar and the other banks are left out because a word belongs
to one lane and one bank.  The bank clear engine and the sweep, which write
port B only in cycles with an empty write register, are left out, and so is
the readout's data, which belongs to a busy process.

Planted bugs
------------

``make model-mutants`` copies a model into ``build/models/mutants``, plants
one bug with ``sed``, and requires the verifier to fail with the message
listed.  It also fails when the edit no longer applies.  All 22 were caught
in the last run (3 min 0 s).  Every check in both models is among the
messages, as are deadlock and liveness.  The sweep check is shared by the
combine and the readout, and only its combine side has been seen to fail.

.. list-table::
   :header-rows: 1

   * - bug
     - model
     - change
     - caught by
   * - ``combine_before_clear``
     - process
     - pairing ignores the new-packet clear
     - combine and clear of one process
   * - ``combine_while_busy``
     - process
     - pairing ignores busy
     - combine and readout of one process
   * - ``readout_before_writes``
     - process
     - readout ignores ``inflight``
     - readout differs from the subpackets combined since the last clear
   * - ``clear_before_writes``
     - process
     - clear ignores ``inflight``
     - clear against lane writes in flight
   * - ``clear_during_readout``
     - process
     - new-packet clear ignores busy
     - clear and readout of one process
   * - ``clear_ahead_of_process``
     - process
     - new-packet clear ignores earlier descriptors of its process
     - combine and clear of one process
   * - ``dropped_keeps_sums``
     - process
     - reference leaves the sums of a dropped new-packet descriptor
     - combine adds to the wrong sum
   * - ``readout_clear_lost``
     - process
     - readout clear never requested
     - deadlock
   * - ``busy_after_clear``
     - process
     - ``clr_done`` leaves the process busy (deadlock detection off)
     - every unit can return to idle
   * - ``descriptor_in_sweep``
     - process
     - descriptors taken during the sweep
     - sum read before the sweep cleared it
   * - ``busy_not_set``
     - process
     - stream readout requested without busy
     - readout of a process that is not busy
   * - ``rd_done_twice``
     - process
     - ``rd_done`` channel not emptied on receipt
     - rd_done for a process without a readout
   * - ``clr_done_twice``
     - process
     - ``clr_done`` channel not emptied on receipt
     - clr_done without a matching clear request
   * - ``clear_over_clear``
     - process
     - readout clear requested while a clear is outstanding
     - clear request while a clear runs
   * - ``readouts_reordered``
     - process
     - readout starts the next request while the first waits for writes
     - readouts leave out of request order
   * - ``no_distance_five``
     - lane
     - no history match at distance 5
     - undefined read data reaches a sum
   * - ``byte_match``
     - lane
     - distances 1 and 2 matched on value address, not word
     - operation misses the latest write to its word
   * - ``window_after_write``
     - lane
     - history used at distance 5 only
     - operation misses the latest write to its word
   * - ``history_misaligned``
     - lane
     - history entries reported one distance short
     - history entry holds another word
   * - ``no_stall``
     - lane
     - ``op_ready`` never held low
     - readout waits past its stall
   * - ``readout_ignores_lane``
     - lane
     - readout takes port A regardless of the lane
     - two reads on port A
   * - ``write_repeated``
     - lane
     - write register holds its word in a bubble
     - write reaches the macro out of issue order

All but ``busy_after_clear`` fail in under 10 s.  That one has to explore
the whole state space before the liveness check can fail, and took 121 s.

Counterexamples and bench tests
-------------------------------

The models pass as written.  The counterexamples below come from the rules
that the models had to settle, with the other choice planted, and each should
become a bench test.

New-packet descriptor that loses its subpacket.  Process 1 holds the sum of
a subpacket A.  Descriptor B for process 1 with ``new_packet`` = 1 is
cleared and then dropped by pairing.  Descriptor C for process 1 without
``new_packet`` then adds onto 0, where the specification's wording expects
A's sum.  The bench test sends A, then B with a sequence number that makes B
lose its subpacket (d of 128 to 255), then C with a stream readout, and
expects C's subpacket alone.  It belongs with ``errors``.

Clear against the previous subpacket's writes.  Descriptor A for process 1
is cut short after one word, and descriptor B for process 1 with
``new_packet`` = 1 follows it.  B's clear is requested while A's last write
is still in the lane pipeline, and that write reaches the macro after the
clear.  The bench test sends A with a short subpacket followed at once by B
with a stream readout and expects B's subpacket alone.  It is repeated over
the position of A's last values, so that some of them fall in the first
words that the clear engines write.  An assertion in ``harq_ctrl`` that
``clr_valid`` is never raised for a process with its ``inflight`` bit set
covers the same case.

Bypass window read after the write.  With the history used at distance 5
only, operations on one word issued one to four cycles apart add into a
stale word.  ``forward`` with m = 2 and J from 4 to 20 gives same-word
distances 1 to 5 and covers both this case and design review R1 (distance 5
alone dropped, caught as undefined read data).

Readout wait.  With the timing of the model, the readout is refused up to
17 times with the design's 16 before the stall frees port A.  A bench check
on the readout wait should allow 17 refused cycles, or the RTL should lower
``op_ready`` one cycle earlier to keep to 16.
