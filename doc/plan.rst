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
v[13:2].  An operation whose read is sampled within five cycles after an
earlier write to the same word, that write's own edge included, takes the
word from this history and ignores the macro's data, because the macro has
no conflict handling between its ports.  Word matches are computed from the
issued addresses two cycles ahead of the add, so only the source select and
the saturating add sit in the one-cycle loop.

The readout takes port A of a bank in a cycle that no lane uses.  After 16
cycles without one it holds ``op_ready`` low for one cycle and takes that
cycle.  Clears use port B in every cycle in which no lane write reaches that
bank, so a new-packet clear runs beside the combine of other processes.
