Interface specification
=======================

The combiner ``harq_combiner`` takes four 5-bit soft values per word from the
demodulator, descrambles each with its user's long code, adds it with
saturation into an 8-bit sum at the code-symbol position that the channel
interleaver and sequence repetition map it to, and streams finished packets
to the turbo decoder four sums per word.  Packet descriptors come from the MAC
scheduler, and the registers are reached over AXI4-Lite.  This document gives
everything that can be seen at the ports and registers.  It is the reference
for the testbench and the reference model (``model/harq_model.py``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - relation
     - reset
   * - ``clk_core``
     - 8.70 ns
     - main clock
     - ``rst_core_n``
   * - ``clk_cfg``
     - 17.40 ns
     - ``clk_core`` divided by two, rising edges aligned with every second
       ``clk_core`` rising edge
     - ``rst_cfg_n``
   * - ``clk_dmd``
     - 12.715 ns
     - asynchronous to both
     - ``rst_dmd_n``

Every reset is active low and may be asserted and released at any time with
respect to any clock.  Clocks run while a reset is asserted.  The minimum
asserted length of a reset is eight cycles of the slowest clock that it
reaches:

.. list-table::
   :header-rows: 1

   * - reset
     - reaches
     - minimum length
   * - ``rst_core_n``
     - ``clk_core``, ``clk_cfg``, ``clk_dmd``
     - 139.2 ns
   * - ``rst_cfg_n``
     - ``clk_cfg``, ``clk_core``
     - 139.2 ns
   * - ``rst_dmd_n``
     - ``clk_dmd``, ``clk_core``
     - 101.8 ns

The length covers the two-stage synchronizer that carries each reset into
every other domain that shares state with it, the synchronous clear of that
state, and four hold-off cycles after release.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``, ``clk_cfg``, ``clk_dmd``
     - in
     - 1
     -
     - clocks
   * - ``rst_core_n``, ``rst_cfg_n``, ``rst_dmd_n``
     - in
     - 1
     -
     - asynchronous resets, active low
   * - ``dmd_valid``
     - in
     - 1
     - ``clk_dmd``
     - a word is offered
   * - ``dmd_ready``
     - out
     - 1
     - ``clk_dmd``
     - the word is taken
   * - ``dmd_data``
     - in
     - 20
     - ``clk_dmd``
     - four soft values, value i in bits 5i+4 to 5i, two's complement
   * - ``dmd_sop``
     - in
     - 1
     - ``clk_dmd``
     - the word is the first of a subpacket
   * - ``dmd_seq``
     - in
     - 8
     - ``clk_dmd``
     - subpacket sequence number, read on words with ``dmd_sop`` = 1
   * - ``desc_valid``
     - in
     - 1
     - ``clk_core``
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - ``clk_core``
     - the descriptor is taken
   * - ``desc_data``
     - in
     - 64
     - ``clk_core``
     - descriptor (below)
   * - ``dec_valid``
     - out
     - 1
     - ``clk_core``
     - a readout word is offered
   * - ``dec_ready``
     - in
     - 1
     - ``clk_core``
     - the decoder takes the word
   * - ``dec_data``
     - out
     - 32
     - ``clk_core``
     - four 8-bit sums, sum i in bits 8i+7 to 8i
   * - ``dec_last``
     - out
     - 1
     - ``clk_core``
     - last word of a packet
   * - ``dec_tag``
     - out
     - 8
     - ``clk_core``
     - ``seq`` of the descriptor that requested the readout
   * - ``s_axi_*``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite slave, 12-bit address, 32-bit data (below)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 10
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - scan chain outputs; 0 in the RTL, connected by scan insertion

Every handshake transfers on a rising edge of its clock where valid and ready
are both 1.  A source holds valid and its data until the transfer.  The
combiner's outputs leave registers.  ``dec_valid``, ``dec_data``,
``dec_last`` and ``dec_tag`` are held while ``dec_valid`` is 1 and
``dec_ready`` is 0.

Soft values and subpackets
--------------------------

A subpacket is a run of L soft values in transmission order.  Its first word
carries ``dmd_sop`` = 1 and the subpacket's ``seq``; the other words carry
``dmd_sop`` = 0.  Value i of word k is value j = 4k + i of the subpacket.
A soft value x lies in -16 to 15.

Demodulator FIFO
----------------

Words taken on the demodulator port wait in a FIFO until they are combined.
It holds 512 words in a two-port memory written in the ``clk_dmd`` domain.
The ``clk_core`` side moves words from the memory into a buffer of four
words ahead of the combiner, one per cycle while the buffer has room.  The
demodulator can rely on these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - capacity, in words taken while no word is combined
     - 516 (512 in the memory and 4 in the buffer)
   * - ``dmd_ready`` after the word that fills the FIFO
     - 0 from the ``clk_dmd`` edge that takes that word
   * - ``dmd_ready`` after the ``clk_core`` side reads a word out of the
       full memory
     - 1 from the third ``clk_dmd`` rising edge after that ``clk_core`` edge
   * - ``dmd_ready`` after the later release of ``rst_dmd_n`` and
       ``rst_core_n``
     - 1 from the seventh ``clk_dmd`` rising edge

``dmd_ready`` is a register in the ``clk_dmd`` domain.  At each rising edge
of ``clk_dmd`` it is set to 1 when the write side has left its hold-off and

    F + W + T < 512

and to 0 otherwise.  F is the number of words in the memory as the write
side sees it, W is 1 while a word taken at the previous edge waits to be
written, and T is 1 when the edge takes a word.  F is formed with the read
pointer after a two-stage synchronizer, so a word read out shows in F two
``clk_dmd`` edges later, and ``dmd_ready`` follows at the next edge.  A
demodulator that offers a word in every cycle while nothing is combined
therefore sees ``dmd_ready`` stay at 1 for 516 words and fall at the edge
that takes the last of them.

After a reset the write side waits two edges for its synchronizers, counts
four hold-off cycles and then sets ``dmd_ready`` at the seventh edge.  The
falls of ``dmd_ready`` when a reset is asserted are given under Resets.  A
synchronizer may take one ``clk_dmd`` cycle more when its input changes close
to a ``clk_dmd`` edge, so the third and seventh edges above can each be one
edge later in silicon.

The testbench checks the capacity and the freed place in its
``backpressure`` run and the release figure after every reset of every run
(Verification, Runs).

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``process``
     - H-ARQ process, 0 to 7
   * - 6:3
     - ``user``
     - user, 0 to 15
   * - 8:7
     - ``sector``
     - sector-carrier, 0 to 2
   * - 12:9
     - ``m``
     - interleaver parameter, 2 to 9
   * - 24:13
     - ``n``
     - code length N, 16 to 2048
   * - 38:25
     - ``l``
     - subpacket length L in values, 4 to 16380
   * - 50:39
     - ``start``
     - starting position s in the transmitted sequence
   * - 51
     - ``new_packet``
     - clear the process before the subpacket is combined
   * - 52
     - ``store_back``
     - store the long-code end state back to the user
   * - 54:53
     - ``readout``
     - 0 none, 1 stream, 2 stream and clear, after the subpacket
   * - 62:55
     - ``seq``
     - subpacket sequence number
   * - 63
     -
     - reserved, 0

A descriptor is legal when every one of these holds: 2 <= m <= 9;
16 <= N <= 2048 and N is a multiple of 2^(m+2), so that J = N / 2^m is a
multiple of 4; L is a non-zero multiple of 4; s < N and s is a multiple of 4;
``readout`` is not 3; ``sector`` is not 3; bit 63 is 0.  An illegal
descriptor is taken and discarded without waiting for the descriptors queued
ahead of it, and ``ERROR.desc_illegal`` is set when it is taken.  Its
subpacket is then dropped by the sequence rule below.

Pairing
-------

Descriptors are executed in the order they arrive, one at a time.  Each
legal descriptor is paired with the next subpacket in the input FIFO.  The
pair is checked by sequence number, with d = (descriptor ``seq`` - subpacket
``seq``) modulo 256:

.. list-table::
   :header-rows: 1

   * - d
     - outcome
   * - 0
     - the subpacket is combined under the descriptor
   * - 1 to 127
     - the subpacket has lost its descriptor.  Its words are dropped up to the
       next start flag, ``ERROR.subpacket_dropped`` is set, and the descriptor
       is paired again with the next subpacket.
   * - 128 to 255
     - the descriptor has lost its subpacket.  The descriptor is discarded,
       ``ERROR.desc_dropped`` is set, and the subpacket waits for the next
       descriptor.  The clear of a ``new_packet`` descriptor is still made,
       because it may already have run in the background.

Sequence numbers therefore re-align descriptors and subpackets after any
reset of one domain.  The demodulator and the MAC must keep within 127
subpackets of each other.

A word without a start flag where a subpacket should begin is dropped at once,
whether or not a descriptor waits, with ``ERROR.sop_missing``, and so is every
following word up to the next start flag.  A start flag that arrives before
the paired subpacket has delivered its L values ends that subpacket early with
``ERROR.subpacket_short``.  The values already combined stay, the long-code
end state is not stored back, and the readout that the descriptor requested is
still made.  The word with the new start flag begins the next pairing.

Combining
---------

For the descriptor's process p, interleaver parameter m and code length N,
with J = N / 2^m, value j of the subpacket sits at transmitted position
q = (s + j) mod N, which carries the code symbol

    A(q) = 2^m (q mod J) + BRO_m(floor(q / J))

where BRO_m reverses the m low bits of its argument.  The value is descrambled
with the long-code bit c_j (below) and added into the sum of code symbol A of
process p:

    sum[p][A] = sat8(sum[p][A] + (c_j ? -x : x))

where sat8 clamps to the symmetric range -127 to 127, so that a soft value
and its negation are both representable.  A total below -127 gives -127, and
so does a total of exactly -128 without overflow (for example -112 plus -16).
Release 1.0 clamps to -128 to 127 instead, and gives -128 for those totals;
release 1.1 is the first with the symmetric range.  Sums of a process outside
0 to N-1 are not touched.  Repetition (L > N, or s + L > N) adds more copies onto the same
sums.  Because every addition saturates, the order matters: values are added
in subpacket order, and subpackets in descriptor order.

A descriptor with ``new_packet`` = 1 first sets every sum of its process to 0.
A process is **busy** from the end of a subpacket whose descriptor requests a
readout until that readout has read its last word, or until its clear has
finished where the readout clears.  The combine of a descriptor whose process
is busy waits until the process is idle; later descriptors wait behind it.
This wait is not an error.

Long code
---------

Each user u has a 42-bit mask MASK[u] and a 42-bit stored state STATE[u].
One generator step is

    step(S) = ((S << 1) mod 2^42) XOR (S[41] ? P : 0)

with P having bits 35, 33, 31, 27, 26, 25, 22, 21, 19, 18, 17, 16, 10, 7, 6,
5, 3, 2, 1 and 0 set (P = 0xA_8E6F_04EF).  At the start of every subpacket
the generator loads S_0 = STATE[user].  Value j is descrambled with
c_j = parity(MASK[user] AND S_j), and S_{j+1} = step(S_j).  When the
subpacket has delivered all L values and ``store_back`` = 1, STATE[user]
takes S_L.  A subpacket with ``store_back`` = 1 that is followed at once by a
subpacket of the same user loads the stored-back state.  A register write to
STATE[u] (either half) in the same cycle as a store-back to user u wins, and
the whole store-back is dropped.  A register write to MASK[u] or STATE[u] is used by the next
subpacket of user u that starts after the write's response.

Readout
-------

A descriptor with ``readout`` = 1 or 2 queues a readout of its process after
its subpacket has been combined; readouts run in the order in which they were
queued.  A readout sends N / 4 words in code-symbol order, where N is that
descriptor's.  Word w carries sum[p][4w + i] in ``dec_data`` bits 8i+7 to 8i,
``dec_tag`` is the descriptor's ``seq``, and ``dec_last`` is 1 on word
N/4 - 1 alone.  With ``readout`` = 2 every sum of the process is then set to
0.  Back-to-back readouts may follow one another on consecutive words.

From the cycle in which the last value of a subpacket is taken on the
demodulator port to the transfer of ``dec_last`` of its readout, at most
191,000 ``clk_core`` cycles pass (one slot) while the decoder holds
``dec_ready`` at 1 and no reset occurs, provided that, when that value is
taken, the readouts still to be made for the descriptors ahead of its own
total at most 100,000 words and at most 127 of those descriptors lose their
subpackets.  The design plan derives this limit (Budgets).

Throughput
----------

The combiner adds LANES values per ``clk_core`` cycle (LANES is the low byte
of ``ID``, 4 or 2) while it holds an open descriptor and the FIFO holds a word
of its subpacket, so a word takes one cycle with LANES = 4 and two with
LANES = 2.  A clear for a ``new_packet`` descriptor is made in the background
during earlier combines and costs no combine cycles when the queue holds the
descriptor ahead of time.  The counters ``VALUES`` and ``AVAIL_CYCLES`` give
the measured rate as ``VALUES / (LANES x AVAIL_CYCLES)`` values per lane per
cycle.  With LANES = 2 the second cycle of a subpacket's last word is counted
only when the next subpacket's start word and its descriptor already wait, so
a subpacket of n words on its own, all of them waiting in the FIFO, counts
2n - 1 cycles (16 values in 7 cycles for n = 4).

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two values of one cycle on one sum
     - cannot happen: the four values of a cycle go to four different code
       symbols and four different banks
   * - values of cycles 1 to 5 apart on one word or one sum
     - added in order; the later value sees the earlier sum
   * - readout against combine on a bank
     - the combine goes first; the readout waits at most 17 cycles and then
       stalls the combine for one cycle.  Sums are unaffected.
   * - readout against clear on a process
     - the clear starts after the readout's last read
   * - descriptor against a busy process
     - the descriptor waits until the process is idle
   * - new-packet clear against combine of the same process
     - the combine starts after the clear has finished
   * - store-back against a load of the same user
     - the load takes the stored-back state
   * - store-back against a register write of the same state
     - the register write wins
   * - AXI write against AXI read
     - served one at a time.  A read whose address is taken in the same cycle
       as, or after, the later of a write's address and data is served after
       that write.

Registers
---------

Addresses are byte addresses of 32-bit registers.  Byte strobes are honoured
on writes.  An access to an address not listed, or not a multiple of 4, gets
SLVERR, and such a write changes nothing.  A read answered with SLVERR
returns 0.  Read-only registers ignore writes with OKAY.

Every register but ``ID`` lives in the ``clk_core`` domain.  An access to one
of them whose address is taken while the ``clk_core`` logic is in reset, or
within six ``clk_cfg`` cycles after ``rst_core_n`` is released, completes
with SLVERR.  One whose address is taken eight or more cycles after the
release is served, and in between either may happen.  For a write the later
of its address and data transfers counts.  An access taken before the
response of the access ahead of it has been transferred counts from that
transfer.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4852_0004
     - constant; the low byte is LANES
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0001_0001
     - bit 0 clear sweep running, bit 16 descriptor queue empty (a descriptor
       counts from its transfer until its subpacket ends or it is discarded),
       bits 15:8 process busy (bit 8+p for process p)
   * - 0x008
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``desc_illegal``, bit 1 ``desc_dropped``, bit 2
       ``subpacket_dropped``, bit 3 ``sop_missing``, bit 4
       ``subpacket_short``, bit 5 ``subpacket_cut``, bit 6 ``dec_held``
       (release 1.4 and later, below); bits 31:7 read 0
   * - 0x00C
     - ``ERROR_COUNT``
     - RO
     - 0
     - error events, 16 bits, saturating at 0xFFFF
   * - 0x010
     - ``SUBPACKETS``
     - RO
     - 0
     - subpackets that delivered all L values, wrapping
   * - 0x014
     - ``PACKETS``
     - RO
     - 0
     - readouts whose last word was transferred, wrapping
   * - 0x018
     - ``VALUES``
     - RO
     - 0
     - values added, wrapping
   * - 0x01C
     - ``AVAIL_CYCLES``
     - RO
     - 0
     - ``clk_core`` cycles with an open descriptor (legal, paired, process
       idle, clear done or not needed) and a word of its subpacket in the
       FIFO, wrapping
   * - 0x100 + 16u
     - ``MASK_LO[u]``
     - RW
     - 0
     - MASK[u] bits 31:0
   * - 0x104 + 16u
     - ``MASK_HI[u]``
     - RW
     - 0
     - MASK[u] bits 41:32 in bits 9:0.  Bits 31:10 read 0 and ignore writes.
   * - 0x108 + 16u
     - ``STATE_LO[u]``
     - RW
     - 0
     - STATE[u] bits 31:0; reads give the stored state, store-backs included
   * - 0x10C + 16u
     - ``STATE_HI[u]``
     - RW
     - 0
     - STATE[u] bits 41:32 in bits 9:0.  Bits 31:10 read 0 and ignore writes.

An error event is one setting of one of ``ERROR`` bits 0 to 5.  Every event
counts, whether or not its bit is already 1.  The counters are cleared by
``rst_core_n`` alone.

Release 1.4 adds ``ERROR`` bit 6, ``dec_held``, a status bit and not an error
event.  It is set at the ``clk_core`` edge after a cycle in which the
readout's registered copies of the decoder port show ``dec_valid`` high and
``dec_ready`` low, so it rises on the second ``clk_core`` edge after a cycle in
which the decoder holds a word at the pins.  Like bits 0 to 5 it is cleared by
writing 1 to it (a write of 0 changes nothing), a set in the same cycle as a
write of 1 wins, and ``rst_core_n`` clears it.  ``ERROR_COUNT`` does not count
it.  Because the bit sets in normal operation whenever the decoder applies back
pressure, software that tests ``ERROR`` for a fault must mask bit 6.  Releases
1.0 to 1.3 read bit 6 as 0; every release reads bits 31:7 as 0.

Resets
------

Each domain's own logic is cleared at once when its reset is asserted and
leaves reset two of its own cycles after release.  State shared between two
domains (the FIFO's pointers, and the register transfer between ``clk_cfg``
and ``clk_core`` with its held address and data) is cleared synchronously in
each domain while either reset is seen there, so no running domain sees a
shared signal change except on its own clock.

.. list-table::
   :header-rows: 1

   * - reset
     - outcome
   * - ``rst_dmd_n`` alone
     - ``dmd_ready`` falls at once.  The FIFO is emptied; words not yet
       combined are lost.  A subpacket whose start word the combiner has
       taken from the FIFO, and whose last word it has not, ends with
       ``ERROR.subpacket_cut``.  The values of the words that it has taken
       are added and stay, and its readout, if requested, is still made.
       Words are then dropped up to the next start flag without an error
       bit, and pairing re-aligns by sequence number.  Descriptors, sums,
       long-code settings and readouts are kept.
   * - ``rst_core_n`` alone
     - ``desc_ready``, ``dec_valid`` fall at once, and ``dmd_ready`` within 3
       ``clk_dmd`` cycles; words taken in those cycles are lost.  Words of a
       subpacket that was cut arrive after release without a start flag and
       are dropped with ``ERROR.sop_missing``.  The FIFO,
       descriptor queue, process states, readout, long-code masks and
       states, counters and errors are cleared.  After release a clear sweep
       sets every sum to 0 in 512 cycles with ``desc_ready`` low.  AXI
       accesses to ``clk_core`` registers complete with SLVERR until the
       window given under Registers ends, and ``STATUS`` bit 0 then shows the
       rest of the sweep.
   * - ``rst_cfg_n`` alone
     - the AXI slave is cleared and takes no transfer until released.  An
       access that was in flight is either done completely in ``clk_core``
       or not at all; its response is lost.  Nothing else changes.
   * - several together
     - each has its own outcome, and the clear sweep follows the release of
       ``rst_core_n``.  Words that arrive after the releases without a start
       flag are dropped with ``ERROR.sop_missing`` when ``rst_dmd_n`` is low
       at any time from the assertion of ``rst_core_n`` to three ``clk_core``
       cycles after its release, because the FIFO's ``clk_core`` side then
       leaves its hold-off after both.  When ``rst_dmd_n`` is asserted six or
       more ``clk_core`` cycles after that release, they are dropped without
       an error bit, as for ``rst_dmd_n`` alone.  In between either may
       happen.

``dmd_ready`` rises only when both FIFO sides are out of reset.  No port
takes a transfer while the logic behind it is in reset.  After release, a
transfer offered in the first cycle is taken as soon as ready rises.

Power-up
--------

The banks hold random data at power-up.  Every reset must be asserted at
power-up.  After ``rst_core_n`` releases, the clear sweep writes zero to every
word of every bank.
