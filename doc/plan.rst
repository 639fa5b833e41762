Design plan
===========

``harq_combiner`` is one reverse-link H-ARQ subpacket combiner, implemented
flat in IHP SG13G2 with nine ``RM_IHPSG13_2P_512x32_c2_bm_bist`` two-port
macros.  Its ports, registers and behaviour are given in the interface
specification.  This document gives the units, their pipelines, the
floorplan and the clocking that implement it.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_fifo``
     - ``sym_fifo``
     - input FIFO on one macro, port A written on ``clk_dmd``, port B read on
       ``clk_core``, Gray pointers through two-stage synchronizers
   * - ``u_ctrl``
     - ``harq_ctrl``
     - descriptor queue, pairing, process states, pre-clear, readout
       requests, errors and counters
   * - ``u_lc``
     - ``lc_gen``
     - 16 users' masks and states, four steps a cycle, four descrambling bits
   * - ``u_addr``
     - ``addr_gen``
     - transmitted position to value address for each lane
   * - ``g_lane[l].u_lane``
     - ``acc_lane``
     - descramble, read, saturating add, write back, word forwarding
   * - ``u_xbar``
     - ``acc_xbar``
     - lane and readout requests to banks, bank read data back
   * - ``g_bank[b].u_bank``
     - ``acc_bank``
     - macro with its read-data, address and write-data registers, and the
       bank's clear engine
   * - ``u_readout``
     - ``readout``
     - streams a packet, credit-based readout buffer, east output registers
   * - ``u_regs``
     - ``cfg_regs``
     - AXI4-Lite slave on ``clk_cfg`` and the register transfer to
       ``clk_core``
   * - ``u_rst_core``, ``u_rst_cfg``, ``u_rst_dmd``
     - ``rst_sync``
     - reset synchronizers, bypassed in test mode
   * -
     - ``sram_2p_512x32``, ``clk_gate``, ``sync_2ff``
     - the only places where kit cells and macros are instantiated

``LANES`` is 2 or 4 (4 is built).  Lane l takes the values with
j mod LANES = l.  With 4 lanes one FIFO word is consumed a cycle; with 2
lanes a word takes two cycles and lane l takes values l and l+2 of it.  Any
other value stops elaboration.

Value address and banks
-----------------------

The value address is v = 2048 p + A, 14 bits.  The byte in the word is
v[1:0], the word in the bank is v[13:5] and the bank is
v[4:2] ^ v[7:5] ^ v[10:8] ^ v[13:11].  The four values of one cycle differ
only in bits m and m+1 of v, so they reach four different banks, and every
word of a process belongs to one lane.  Each bank holds 64 words of every
process, at word addresses 64p to 64p + 63, so a bank clears a process on
its own without computing v.

Internal interfaces
-------------------

The combine engine (lanes, crossbar, banks, readout) is fed by the control
units through three interfaces on ``clk_core``.  Each handshake transfers
where valid and ready are both 1.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``op_valid``, ``op_ready``
     - ``addr_gen`` / lanes
     - one operation: LANES values of one cycle
   * - ``op_addr[l]`` (14)
     - ``addr_gen``
     - value address v of lane l
   * - ``op_value[l]`` (5)
     - ``harq_ctrl``
     - soft value of lane l
   * - ``op_flip[l]``
     - ``lc_gen``
     - descrambling bit of lane l
   * - ``inflight`` (8)
     - lanes
     - bit p: an operation of process p has been taken and its write has not
       reached the macro
   * - ``rdq_valid``, ``rdq_ready``
     - ``harq_ctrl`` / ``readout``
     - a readout request
   * - ``rdq_process`` (3), ``rdq_words`` (10), ``rdq_tag`` (8)
     - ``harq_ctrl``
     - process, N/4 and tag
   * - ``rd_done``, ``rd_done_process``
     - ``readout``
     - pulse: the request's last bank read has been issued
   * - ``pkt_sent``
     - ``readout``
     - pulse: ``dec_last`` transferred
   * - ``clr_valid``, ``clr_ready``, ``clr_process``
     - ``harq_ctrl`` / banks
     - clear every sum of one process; ``clr_ready`` is 1 while no clear runs
   * - ``clr_done``
     - banks
     - pulse: every bank has cleared the process
   * - ``sweep_busy``
     - banks
     - the clear sweep after reset is running

Read-modify-write pipeline
--------------------------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - place
   * - E0
     - lane issues the operation (word, bank, descrambled value)
     - centre
   * - E1
     - bank port A samples the read address
     - at the macro
   * - E2
     - read data registered beside the macro
     - at the macro
   * - E3
     - read word registered at the lane
     - centre
   * - E4
     - merged word with the saturated sum registered
     - centre
   * - E5
     - write data, mask and address registered beside the macro
     - at the macro
   * - E6
     - bank port B samples the write
     - at the macro

Each lane keeps its last five written words with their word addresses
v[13:2].  An operation issued one to five cycles after an earlier operation
on the same word reads on or before the edge where that earlier write
reaches port B.  It takes the word from this history and ignores the macro's
data, and its bank read is skipped, because the macro has no conflict
handling between its ports.  Word matches are computed from the
issued addresses two cycles ahead of the add, so only the source select and
the saturating add sit in the one-cycle loop.

The readout takes port A of a bank in a cycle that no lane uses.  After 16
cycles without one it holds ``op_ready`` low for one cycle and takes the next
bank cycle, so a readout read waits at most 17 cycles.  Clears use port B in
every cycle in which no lane write reaches that bank, so a new-packet clear
runs beside the combine of other processes.

A clear of process p starts only when no operation of p is in flight
(``inflight[p]`` = 0), no readout of p is pending, and no earlier descriptor
in the queue uses p.  A readout starts only when ``inflight[p]`` = 0.  Lane
ownership of a word follows bits m and m+1 of v, so a subpacket whose m
differs from the last m used on its process waits for ``inflight[p]`` = 0;
otherwise a word could change lanes while its earlier write is in flight.

Resets
------

Each clock has its own reset synchronizer (``rst_sync``), which asserts its
domain's reset at once and releases it two cycles after the port rises.  In
scan shift ``test_mode`` bypasses the synchronizer to the raw port.

No flop is reset asynchronously by another domain's reset.  State that two
domains share is cleared synchronously instead.  Each domain that shares
state takes a two-stage synchronized copy (``sync_2ff``) of every raw reset
involved, and while any copy shows reset it blocks its side of the transfer
and clears its own half of the shared state on its own clock.  It stays
blocked for four of its cycles after the copies clear.

.. list-table::
   :header-rows: 1

   * - shared state
     - domains
     - resets seen
   * - FIFO pointers, Gray copies and their synchronizers
     - ``clk_dmd``, ``clk_core``
     - ``rst_dmd_n``, ``rst_core_n``
   * - register request and acknowledge toggles, held address and data
     - ``clk_cfg``, ``clk_core``
     - ``rst_cfg_n``, ``rst_core_n``

A synchronized copy reaches its domain within three cycles, so a reset held
for eight cycles of the slowest clock it reaches is seen in every domain
before it ends, and the shared state on both sides is cleared before either
side leaves its hold-off.  The minimum lengths in the interface
specification follow from this.

Descriptors and subpackets carry an 8-bit sequence number, so that a reset of
one domain, which loses FIFO words or queued descriptors but not both, cannot
shift the pairing of later subpackets.

Clocks and skew schedule
------------------------

``clk_core`` and ``clk_cfg`` enter in the north gap between banks 1 and 2,
``clk_dmd`` on the west edge beside the demodulator pins.  Each clock is
built as a trunk to the centre and a balanced tree to the registers, and the
``clk_cfg`` tree is balanced to the same insertion delay as ``clk_core``
because the two are timed as related clocks.  Insertion delay is at most
2.7 ns, scheduled offsets included, and the ``clk_core`` mean is held to
2.2 ns at the slow corner.  Flops outside the schedule stay within 0.6 ns of
each other.

Offsets are made of buffer delay and scale with the corner, so each is
planned at both corners.  The SRAM clock pins are disconnected before the
tree is built and attached afterwards at a point of the tree with the
planned arrival.

.. list-table::
   :header-rows: 1

   * - group
     - offset from the clock's mean, slow / fast
     - path behind it
   * - bank clock pins and FIFO port B
     - -0.40 / -0.20 ns
     - macro read (6.62 ns clock to output at the slow corner) into the
       read-data register; also reduces the write port's input hold of about
       1.0 ns on B_DIN and B_BM
   * - FIFO port A clock pin
     - -0.40 / -0.20 ns from the ``clk_dmd`` mean
     - the same input hold on the write side
   * - east output registers
     - -0.30 / -0.15 ns
     - the pin-referenced 65% output budget, at most 2.04 ns of insertion
   * - ``dec_ready`` into the output registers' hold enable
     - 0
     - pin-referenced input hold, met with delay cells on that one net
   * - long-code state register group
     - 0 / 0
     - one-cycle state loop, held at the mean
   * - lane word registers
     - 0 / 0
     - one-cycle forwarding loop, held at the mean

The values are first estimates.  The first clock tree gives the values that
are finally planned, and every offset is then measured in extracted timing
and held within 150 ps of this table.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - derivation
   * - macro read path
     - 6.62 ns x 1.05 OCV + 0.35 ns register setup + 0.26 ns uncertainty =
       7.56 ns, leaving 1.13 ns of the 8.70 ns period, about 1.5 ns with the
       -0.40 ns offset
   * - crossbar hop
     - one full cycle for up to 1.5 mm of wire and a 4:1 or 8:1 multiplexer,
       registered at both ends
   * - east outputs
     - 8.70 x 0.35 - 0.26 = 2.78 ns, or 2.65 ns after derate, for insertion,
       clock to output (0.40 ns), the port buffer (0.18 ns) and the wire
       (0.03 ns), so at most 2.04 ns of insertion at the east output
       registers
   * - ``dec_ready``
     - setup 2.78 ns plus the capture insertion; hold needs the insertion
       delay at the fast corner in delay cells
   * - hold buffers
     - under 8% of standard-cell area, about 40,000 um2 at 0.5 mm2; the
       macros' write ports need about one delay cell a pin at the slow corner
       even with the offset (about 600 pins, 10,000 um2)
   * - sustained rate
     - four values a cycle (460 Mvalue/s) against the demodulator's peak of
       four values per ``clk_dmd`` cycle (315 Mvalue/s), so the FIFO only
       absorbs bursts and descriptor gaps
   * - new-packet clear
     - each bank clears its 64 words of a process using port B in cycles
       without a lane write; the lanes take four of the eight banks a cycle,
       so a clear needs about 128 cycles against 512 for a combine of
       L = 2048
   * - hand-off
     - The FIFO words ahead of a subpacket's last value wait behind busy
       processes for every readout queued ahead of them, so the hand-off is
       set by the R words of readouts still to be made for the descriptors
       ahead, sent at one word a cycle.  Besides R it takes the subpacket's
       own readout (512 words and about 33 cycles of pipeline, 545 cycles)
       and, at LANES = 2, up to 150 cycles for each of at most 524
       subpackets, the 516 one-word subpackets that the FIFO holds and up to
       8 that have left it with their processes busy.  These 150 cycles are
       2 combine cycles, about 12 cycles of pipeline between one readout of a
       process and the next, and two clears of the process of about 68
       cycles each (one after a readout that clears, one for
       ``new_packet``).  Each of at most 127 descriptors that have lost their
       subpackets (interface specification, Readout) adds a clear of about
       70 cycles.  Against one slot, R = 191,000 - 545 - 524 x 150 -
       127 x 70 = 102,965 words, which the interface specification rounds
       down to 100,000 (195 readouts of N = 2048).  The 2,965 cycles left
       cover lane writes that stall a clear and lane reads that delay a
       readout word, at most 1,032 cycles each at LANES = 2, and the clears
       for the descriptors queued behind the subpacket's own (three at
       most).

Release 1.2: the 122.88 MHz grade
---------------------------------

The grade lays out release 1.1's function at ``clk_core`` 8.138 ns and
``clk_cfg`` 16.276 ns, with ``clk_dmd``, scan shift, the port budgets' shares
and the outline and pins of release 1.0.  Its budgets at 8.138 ns:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
   * - macro read path
     - 6.62 ns x 1.05 + 0.35 ns setup + 0.244 ns uncertainty = 7.545 ns,
       leaving 0.59 ns of the period, about 1.0 ns with the -0.40 ns offset
       (run 17 measured +0.871 ns on release 1.1's layout, run 18a +0.902 ns)
   * - east outputs
     - 8.138 x 0.35 - 0.244 = 2.604 ns for the east registers' insertion,
       clock to output and the output path; the insertion of the whole
       ``clk_core`` tree is lowered, and the east group's offset stays at
       -0.30 / -0.15 ns (design review G1)
   * - ``dec_ready``
     - setup 2.604 ns plus the capture insertion, less the hold delay, logic
       and setup; the hold delay follows the capture insertion at the fast
       corner
   * - crossing bound
     - every ``set_max_delay`` at most 8.138 ns
   * - starting utilization
     - 52% of release 1.0's core within 0.5 points, which allows about 3.9%
       more cell area at the start than release 1.0's netlist (G2)

The grade's tree, schedule and results are in the clocking document and
the run records 17 to 20.

Release 1.3: spare cells
------------------------

Release 1.3 lays out release 1.2's netlist again in the same floorplan, with
clusters of spare cells for changes made on Metal1 to Metal5 alone, and is
signed off at 8.138 ns and at 8.70 ns from one database.  Its budgets:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
   * - spare area
     - 32 clusters of 314 um2 (20 cells) = 10,045 um2, 2.3% of the netlist's
       cell area; starting utilization 52.02% + 0.29 = 52.31%, inside 52%
       plus or minus 0.5 points
   * - reach
     - a grid of 252.9 um x 252.6 um puts a complete cluster within 250 um
       (Manhattan) of every logic cell outside the pin channels
   * - first change (release 1.4, ``dec_held``)
     - one flop and five gates of its own on the synthesized netlist
       (design review H1); the two clusters nearest the ``ERROR`` register
       hold it twice
   * - clock tree
     - 64 more sinks (61 on ``clk_core``, 3 on ``clk_cfg``), 1.2% of the
       registers, balanced with the rest
   * - timing at 8.70 ns
     - every budget is a share of the period and every minimum port delay is
       0, so the grade's layout meets release 1.0's constraints with more
       setup slack and the same hold

The layout, grid and coverage are in the floorplan document, and the run
records 21 and 22 give the results.

Release 1.4: ERROR.dec_held, metal only
---------------------------------------

Release 1.4 makes ``ERROR`` bit 6 ``dec_held`` in release 1.3's spare cells
on its routed database, so that only the masks of Metal1 to Metal3 with Via1
and Via2 change.  Its budgets:

.. list-table::
   :header-rows: 1

   * - item
     - derivation
   * - masks
     - five of the metal stack, set before the map (design review D5);
       Metal4 and Via3 would join only after a routed attempt within the
       five had failed
   * - cells
     - nine spares: one flop and eight gates, three more than the synthesized
       count because the read term is ORed at the D input of read-data bit
       6 rather than re-mapped into the read multiplexer; the clusters within
       400 um of that register keep every kind twice over
   * - timing
     - 0.1 ns of setup at the slow corner and the hold margin at the fast
       corner on every endpoint that the map cuts or loads, from release
       1.3's extracted slack moved by the estimated change (design review
       D1); the read OR keeps 1.79 ns
   * - set net
     - about 1.2 mm on Metal2 and Metal3 from cluster 23 beside the readout
       to cluster 29 beside the ``ERROR`` register, 0.94 ns of slew at the
       slow corner from the cluster's ``nand2_2`` without its ``buf_4``
   * - nets routed again
     - the map's 24 (16 of release 1.3 and 8 new) and 5 neighbours that
       covered mapped pins, 29 in all

The run records 23 and 24 give the results.

Release 1.5: the 115 MHz part with power recovered
--------------------------------------------------

Release 1.5 is release 1.4's function synthesized again at 8.70 ns with
release 1.0's settings and laid out in release 1.0's outline and pins, with
release 1.3's spare grid, for the 115 MHz part's next full-mask revision.
Its power goal is 66.0 mW on the bench's workload at the typical corner.
Every change comes from a line of the power breakdown of release 1.4 at
8.70 ns (run record 25), and none changes a latency, the pipeline, the east
output registers or a port's behaviour, cycle for cycle.

.. list-table::
   :header-rows: 1

   * - change
     - breakdown line
     - budget
   * - ``REN`` and ``WEN`` low while ``MEN`` is low (``sram_2p_512x32``)
     - 120,379 disabled edges with ``REN`` at 1 and 96,056 with ``WEN`` at 1,
       at 0.323 and 0.539 pJ
     - 0.50 mW, measured
   * - a record of the words written since a process's last clear, in
       groups of eight, so that a clear sweep writes only those groups of a
       process that a combine touched (``harq_ctrl``, ``acc_bank``); the
       sweep keeps its length and handshakes, and the power-up sweep writes
       every word
     - 9,216 clear writes of a process already clear and 4,916 of words not
       written since the last clear, at 42.3 pJ
     - 3.0 mW, measured
   * - clock gates on the descriptor input register, the slot fields, the
       readout request queue and its output register, the readout's queued
       and current fields, the packet, subpacket and error counters and the
       register unit's answer data and AXI address and data, 759 flops
       behind 27 gates, each enabled from registers or, for the descriptor
       register, through one gate from its port
     - 693 flops of the named groups at 2.88 mW, holding through a feedback
       multiplexer
     - 2.3 mW, estimate
   * - one clock gate for the lanes' pipeline registers, on while an
       operation is taken or any valid bit is set, 1,118 flops
     - 6.58 mW in the lanes' registers, idle in 38.6% of the cycles
     - 2.5 mW, estimate
   * - a clock tree of ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8``
       repeaters every 600 um, in place of release 1.4's ``sg13g2_buf_16``
       tree built for 8.138 ns
     - 14.76 mW of clock network in release 1.4 against 12.99 mW in release
       1.1
     - 1.8 mW, measured difference of two existing trees
   * - downsizing after routing off the critical paths, to a setup floor
       of 0.087 ns, clock cells, hold cells, east output drivers and spares
       left alone
     - 5.28 mW of combinational logic
     - a few tenths of a mW, estimate

Words taken and available cycles are left free-running (their enable is on in
about half the cycles), as is the clear record itself.  The bank read-data
and write registers were not gated: their enables come through the
crossbar, not from a register.

The starting utilization must stay within 52% plus or minus 0.5 points with
the spares counted (design review P5), so the cell area may move between
about -6% and +1.7% of release 1.1's netlist with spares.  The changes
remove feedback multiplexers and add 28 gates and 32 flops of record.
