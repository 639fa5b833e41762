Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by reviewers who had no part in it.  Each finding below was shown on a
concrete case, and the plan was changed before the RTL was written.  A second
review of the plan (S1 to S4) followed, and its changes are in the interface
specification and the design plan.  The plan of release 1.1, the symmetric
saturation made as a functional ECO on the release 1.0 layout, had a review of
its own (E1 to E4).  E1, that the ECO's sign-off configuration would fail the
lock check by including the locked limits under another name, was tried and is
not a fault.  The plan's section on release 1.2, the 122.88 MHz grade, was
reviewed once from the requirements, the plan and the grade's limits, with its
budgets recomputed at both corners and in both modes; its two findings (G1,
G2) changed the plan before the grade's work began.  The plan's section on
release 1.3, spare cells for metal-only changes, was reviewed once in the
same way from the requirements, the plan and release 1.2's records and
scripts, and its five findings (H1 to H5) changed the plan before the spares
were placed.  The plan of release 1.4, ``ERROR`` bit 6 made as a metal-only
change in those spares, was reviewed once from the requirements, the plan,
the RTL, release 1.3's scripts and the sign-off command's notes on frozen
tables and ECOs, without a database, so its slacks, pin coverage and cluster
distances were estimates; its five findings (D1 to D5) changed the plan
before the map was written.  The plan of release 1.5, the 115 MHz part with
its power recovered, was reviewed once from the requirements, the plan, the
RTL, the kit's Liberty and the earlier releases' measured figures; the
reviewer ran nothing, so its savings were estimates, and its five findings
(P1 to P5) changed the plan before the power breakdown was made.  Runs named in the last column are bench runs (``+test=NAME``),
Murphi models (``make model``), flow stages or sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - N = 80 (J = 20, m = 2): lane 0 issues q = 0 (word 0) and, five cycles
       later, q = 20 (word 0, another byte), whose read is sampled on the edge
       where port B writes word 0.  The macro has no conflict handling, so
       the read is undefined, and byte matching misses it.
     - whole-word forwarding with a five-word history matched on v[13:2]
     - ``forward`` with m = 2 and small J; the assertion in ``acc_bank`` that
       port A never reads the word port B writes on the same edge; lane model
   * - R2
     - high
     - the decoder drops ``dec_ready``; with a two-entry skid buffer the
       reads already in flight lose two words, whose clears were issued
     - readout buffer of at least eight words with a credit for each read
     - ``backpressure``
   * - R3
     - high
     - softer-handoff copies A and B of one subpacket of one user arrive back
       to back; B, with no user switch, is descrambled from A's end state
     - the long-code state is loaded at the start of every subpacket, and a
       store-back followed by a load of the same user is forwarded
     - ``forward``, ``axi``
   * - R4
     - high
     - a process streamed without a clear, then a new packet on it adds onto
       the old sums (+60 - 7 = 53, not -7)
     - ``new_packet`` bit, which clears the process before its first combine
     - ``backpressure``, ``workload``; process model
   * - R5
     - medium
     - N = 64 factors as (16, 2), (8, 3) or (4, 4); q = 5 maps to 20, 40 or
       24, and the descriptor carried only N
     - the descriptor carries m, and J = N >> m
     - ``geometry``; the reference model's self-test
   * - R6
     - high
     - the FIFO holds 20 words; ``rst_dmd_n`` alone zeroes the write pointer,
       several Gray bits change at once, and the read side passes stale
       words; ``dmd_ready`` stayed high in reset
     - FIFO shared state cleared on either reset, synchronously in each
       domain (see S2); ``dmd_ready`` low until both sides are out of reset;
       the cut subpacket ends with an error
     - ``reset_dmd``, ``reset_core``, ``reset_all``
   * - R7
     - high
     - after a register write both toggles are 1; ``rst_cfg_n`` alone clears
       the request, and ``clk_core`` executes a write nobody issued
     - both halves of the toggle pair and the held address and data are
       cleared on either reset; core registers answer SLVERR during core reset
     - ``reset_cfg``, ``reset_core``
   * - R8
     - high
     - with ``dec_ready`` registered before it controls anything, the output
       registers load the next word while the decoder refuses the current one
     - ``dec_ready`` drives the output registers' hold enable directly; only
       the upstream ready is registered
     - ``backpressure``; ``dec_ready`` setup and hold in sign-off timing
   * - R9
     - medium
     - a stream-only readout of process 2 stalls; a new descriptor for
       process 2 adds into words not yet sent
     - a process is busy from its readout request to its last read or clear;
       no combine of a busy process starts
     - ``backpressure``; process model
   * - R10
     - high
     - a 60 um channel shared by two banks leaves 20 um of rows after halos,
       too little for two banks' registers
     - a channel shared by two banks' pins is at least 120 um
     - floorplan check (``make check-floor``)
   * - R11
     - high
     - east outputs: 2.04 ns of insertion are left; a 2.4 ns mean with a
       -0.25 ns offset misses by 0.12 ns
     - ``clk_core`` mean held to 2.2 ns at the slow corner; east output
       registers planned 0.30 ns early
     - sign-off timing of the ``dec_*`` ports; the insertion and offset
       script (after the clock tree)
   * - R12
     - medium
     - the middle of the north edge lies over bank 1, and the clock trunk
       would detour about 630 um
     - ``clk_core`` and ``clk_cfg`` pins in the north gap between banks 1
       and 2
     - floorplan check; the insertion script
   * - R13
     - medium
     - offsets of buffer delay halve at the fast corner, so a single -0.40 ns
       is 0.18 to 0.23 ns off there; the write-port hold still needs delay
       cells
     - each offset planned at both corners; write-port hold cells counted in
       the hold budget; read-path slack restated
     - the offset script at both corners; the hold-buffer area script
   * - R14
     - medium
     - ``cells`` = 62,000 lets a 93,000-cell netlist pass against a planned
       31,000; the ACK deadline had no goal
     - goal ``bench_handoff_cycles`` within one slot; planned size reported
       against 31,000 and set through LANES
     - ``workload`` (``FIGURE handoff_cycles``); the cell count in the README
   * - S1
     - high
     - the FIFO holds the end of subpacket A and all of B and C, with
       descriptors B and C queued; ``rst_dmd_n`` alone empties the FIFO, and
       D is then combined under B's descriptor.  ``rst_core_n`` alone is the
       mirror case.
     - an 8-bit sequence number on ``dmd_seq`` with the start flag and in
       the descriptor; a mismatch drops the older of the two
     - ``reset_dmd``, ``reset_core``, ``errors``
   * - S2
     - high
     - ``rst_dmd_n`` falls just before a ``clk_core`` edge and asynchronously
       clears the FIFO's ``clk_core`` pointers while the control keeps
       running; ``rst_cfg_n`` clearing a request toggle looks like a new
       request
     - no flop is reset by another domain's reset; shared state is cleared
       synchronously in each domain from a synchronized copy of each reset,
       with a hold-off after release; minimum reset lengths cover it
     - ``reset_dmd``, ``reset_core``, ``reset_cfg``, ``reset_all``
   * - S3
     - high
     - every descriptor a new packet with N = L = 2048: a clear of 512 words
       before each combine of 512 cycles halves the rate
     - each bank clears its 64 words of a process on port B in cycles without
       a lane write, started for queued descriptors while earlier ones combine
     - ``workload`` (``FIGURE lane_rate``)
   * - S4
     - medium
     - LANES = 3 leaves values with q mod 4 = 3 without a lane, and three
       consecutive values can share a bank
     - LANES is 2 or 4 and elaboration stops otherwise; with 2 lanes, lane l
       takes j mod 2 = l
     - elaboration of the top (LANES = 4 is built)
   * - E2
     - medium
     - fill is redone over the free rows and a timing ECO then upsizes or
       buffers a cell in the forwarding loop; with no free site left,
       legalization shifts a neighbour, first the leaf clock buffers beside
       the lane registers, and the frozen clock tree and cells_moved fail
     - every release 1.0 cell is fixed first; fill is removed only under the
       ECO cells; the ECO cells are checked for slew and capacitance before
       routing and nothing is sized or buffered; the emptied sites are filled
       after routing, and no legalizer runs
     - ``frozen`` (placement, clock tree) and ``placement`` of the ECO's
       sign-off; ``cells_moved`` goal
   * - E3
     - medium
     - a fill site beside a lane register has a Metal1 segment or Via1 of an
       unrelated crossbar net over it; a cell placed there shorts its pins
       to that wire, and only the changed nets are rerouted
     - a site is taken only where no other net's Metal1 or Via1 lies within
       the Metal1 spacing of the footprint (no net had to join the reroute
       set for it), and where each signal pin has a Metal2 track free of
       other nets' Metal2 and Via2 across its row; a net that the router
       moves beyond the changed ones gets its release 1.0 wiring back, and
       the ECO nets beside it are routed again with every other net held
       fixed; the ECO's report lists both steps
     - ``routing``, ``drc`` and ``nets_rerouted`` of the ECO's sign-off
       (176 of 176, run 16); the ECO's report (runs 14 and 16)
   * - E4
     - medium
     - synthesis maps each merged-word bit's input cone as one network and
       names no net after a saturator, so a cone-by-cone difference of the
       two netlists grows to hundreds of cells
     - add-only at the merged-word registers: bit 0's D net becomes bit 0 OR
       (byte = 0x80) in three cells a byte (or4, nor3, a21o), 48 in all,
       with 16 D nets cut and no cell removed
     - ``equiv`` and ``rtl`` of the ECO's sign-off against the patched RTL;
       ``cells_added`` and ``cells_removed`` goals
   * - G1
     - high
     - the 122.88 MHz grade moves the east output registers earlier at the
       fast corner to shorten the ``dec_ready`` hold delay; in scan shift the
       ``dec_*`` outputs are timed from the mean arrival, and their hold at
       the fast corner (release 1.0's worst hold, +24 ps) then fails on all
       42 outputs
     - the east group keeps its offset of -0.30 / -0.15 ns; the grade's clock
       tree lowers the absolute insertion of the whole ``clk_core`` tree
       instead (larger buffers above the leaves, ``flow/grade_122m88.tcl``),
       with ``clk_cfg`` and ``clk_dmd`` balanced to it; the output registers
       stay where the placer puts them, since placing them beside their pins
       shortens the output wire that the shift hold needs (run 17)
     - sign-off timing of the grade: output hold in shift at the fast corner,
       ``dec_*`` output setup and ``dec_ready`` setup and hold in func; the
       project's insertion and offset checks on the grade's database
       (``make grade-checks``)
   * - G2
     - medium
     - the grade keeps release 1.0's outline, so a netlist synthesized at
       8.138 ns that is 7% larger in cell area starts at about 53.0%,
       outside the floorplan check's 52% plus or minus 0.5 points
     - the 52% target and its tolerance stay; synthesis is timing-driven
       only where placed paths need it, and a larger netlist would be a
       listed miss; the release's synthesis at 8.138 ns gives release 1.1's
       netlist unchanged (run 17), so the growth is 0%
     - the floorplan check on the grade's placed database in CI
       (``make grade-check-floor``, in ``make test``); the cell area in the
       grade's run records
   * - H1
     - high
     - the first metal-only change was to flag a clamped sum and count it as
       an error event; synthesis merges each register's input cone, so no
       clamp net exists, and rebuilding it with its valid qualifier and a
       seventh input to the ``ERROR_COUNT`` incrementer comes to about 250
       cells, against 10 logic gates a cluster
     - the change is ``ERROR`` bit 6 ``dec_held``, set from the readout's
       registered ``dec_valid`` and ``dec_ready`` and not counted; its patch
       (``eco/dec_held/rtl.patch``) is synthesized before the clusters are
       fixed and its difference at the ``ERROR`` and read-data registers
       counted by cell kind: one flop and five gates of its own (two
       ``o21ai``, two ``inv``, one ``buf``), and no gate on the read path
     - ``make -f eco/dec_held/count.mk dec-held-count`` and the cluster
       distances in run 21; release 1.4's ECO
   * - H2
     - medium
     - the cluster named ``sg13g2_sdfrbp_1`` as the design's scan flop, which
       is ``sg13g2_sdfrbpq_1``; the floorplan check rejects any other scan
       cell, and an unstitched spare would leave a used register outside
       every chain
     - spare flops are ``sg13g2_sdfrbpq_1`` and are stitched into their
       clock's chains by the scan stage like every other flop
     - the floorplan check and the spare check's chain test on release
       1.3's databases; the scan shift simulation on its final database
   * - H3
     - medium
     - the place stage gives every tied pin its own tie cell and then merges
       ties in 40 um bins; spares placed before that step would lose their
       own ties and share tie nets with design pins
     - the clusters are created after the tie repair and the merging, with
       ``dont_touch`` ties and tie nets
     - the spare check's own-tie test on the placed and final databases,
       seen to fail on a spare input moved to a design tie net
   * - H4
     - medium
     - a 250 um reach from every logic cell cannot be met in the shared pin
       channels of banks 2/3 and 4/7 without clusters inside them, and those
       channels were release 1.0's routing bottleneck
     - the reach rule covers logic cells outside the pin channels; the
       channels (and the port gaps between the row banks) get no clusters,
       and the farthest cell in them is reported
     - the spare check's coverage figures
   * - H5
     - medium
     - a metal-only change cannot add diodes, and a long ECO net into a small
       spare gate (22 um2 of metal for ``sg13g2_dlygate4sd3_1`` at the ratio
       of 200) breaks the antenna rule with no repair left
     - every cluster holds two ``sg13g2_antennanp``
     - the spare check's cell count; release 1.4's antenna and DRC checks,
       not yet run
   * - D1
     - high
     - cutting the D net of read-data bit 6 and returning it through a
       cluster about 120 um away lengthens the path from ``reg_write``
       through the address select and read multiplexer, one of the grade's
       last failing groups, and taps on ``reg_write``, ``reg_addr`` or the
       strobe load the path of release 1.3's worst setup; a metal-only change
       cannot resize a cell to win the time back
     - the map is applied to a copy of release 1.3's database and timed at
       8.138 ns with estimated wires before any routing; every endpoint that
       it cuts or loads keeps 0.1 ns of setup at the slow corner and its hold
       at the fast corner; taps are leaf nets near the cluster (the select,
       the no-read term and the write decode beside the ``ERROR`` bits); a
       second spare flop behind the read-data register is the fallback, not
       needed here: the read OR keeps 1.79 ns of estimated setup
     - ``make dec-held-map`` (236 endpoints, none below the margin, run 23);
       sign-off timing of both release 1.4 configurations
   * - D2
     - high
     - a spare output had no net in release 1.3, so other nets' Metal2 runs
       over it; the incremental route moves that neighbour, the restore
       step puts it back, and the held session then cannot reach the pin
     - every candidate pin is tested for a free Metal2 track on release
       1.3's final database and only reachable cells are mapped (the
       ``nand2`` of cluster 29 whose B input has none is left out); the
       changed nets are routed in a session that holds every other net, and
       a held neighbour at a router marker, in the session or in the check
       of the database after it, is routed again on purpose, listed in
       ``eco/dec_held/reroute.csv`` and counted in ``nets_rerouted``
     - the access test in ``make dec-held-map``; the routing rounds of run
       23; the sign-off routing check and the ``nets_rerouted`` goal
   * - D3
     - medium
     - release 1.3 made the spare gates, ties and tie nets ``dont_touch``;
       OpenROAD refuses to connect their pins, and the unchanged spare check
       would fail every used cell
     - the ECO stage clears ``dont_touch`` on the mapped instances and nets,
       connects the pins and sets it again; the spare check reads the map,
       requires each mapped pin on its mapped net and every other spare pin
       as in release 1.3
     - the spare check on release 1.4's database, seen to fail on a copy with
       a mapped pin left on its tie net (``make dec-held-checks-bad``)
   * - D4
     - medium
     - the bit sets in normal operation whenever the decoder holds a word,
       while every setting of an ``ERROR`` bit was an error event, so
       firmware of releases 1.0 to 1.3 would report a fault on every part
     - error events are the settings of bits 0 to 5, ``ERROR_COUNT`` leaves
       bit 6 out, and the register map and the integration notes say that
       software testing ``ERROR`` for a fault must mask bit 6
     - the 1.4 bench (bit 6 set with ``ERROR_COUNT`` unchanged); the interface
       specification and the integration notes
   * - D5
     - medium
     - no mask budget: with the set net at about 1.3 mm and taps rerouted
       whole, every mask from Metal1 to Metal5 could change, which defeats
       a metal-only change
     - the budget is Metal1 to Metal3 with Via1 and Via2, set before the
       map; the stage routes on Metal2 and Metal3 only and stops on any
       shape outside the budget; every changed net lay within it in release
       1.3 already, so Metal4 and Via3 were never needed
     - the frozen check of both release 1.4 configurations (``layers``); the
       changed-mask list from the per-layer XOR of the two GDS
       (``make dec-held-masks``), seen to fail on a GDS with a moved cell
   * - P1
     - high
     - a lighter tree built to the first budget's 2.04 ns of insertion at
       the east output registers makes the ``dec_*`` outputs arrive near
       3.21 ns against 2.784 ns required, since about 1.07 ns lies between
       those registers' clock pins and the pins; the east offset cannot grow,
       because the scan-shift output hold keeps only +0.011 to +0.024 ns
     - the east registers arrive at most about 1.6 ns after the clock pin at
       the slow corner, the east offset stays at -0.30 / -0.15 ns and the
       ``clk_core`` mean at most about 1.9 ns; the tree's saving is found
       inside that
     - the insertion check's limits on release 1.5's database (``make
       lp-checks``, seen to fail at 0.5 ns); ``dec_*`` output setup and
       shift output hold in its sign-off (runs 26 and 27)
   * - P2
     - high
     - the macro-enable lever saves nothing, since every port is already
       enabled only for an access; what the Liberty still charges is a
       disabled edge with ``REN`` or ``WEN`` at 1 and clear writes whose data
       nothing uses
     - ``REN`` and ``WEN`` are low whenever ``MEN`` is low, and a per-process
       record of the words written since the last clear lets the sweep skip
       the macro writes of clear processes and untouched words; the sums at
       the decoder stay the same
     - the macro lines of the power breakdown before and after (run 25,
       ``make lp-counts-check``, seen to fail on a copy whose banks clear
       every word); the locked bench and the port trace on the patched RTL
   * - P3
     - high
     - the long-code store and the readout buffer are gated already, and the
       rest that loads rarely is about 700 flops, worth about 2 mW; a new
       layout with spares starts near 72 mW, not 71.6 mW
     - the gated groups leave the candidates, the remaining ones are named
       and budgeted from the breakdown, and the start is estimated before
       the levers are sized
     - the register-group and clock lines of the power breakdown and the
       start estimate at placement (run 25)
   * - P4
     - medium
     - the lanes' history is a delay line indexed by cycles; gated per
       operation, a one-cycle bubble leaves it a cycle behind and a later
       operation adds to a stale word
     - a lane is gated only as a whole, on while an operation is taken or
       any valid bit is set, budgeted at the measured idle share of 38.6%
     - the locked bench's ``forward`` and ``saturate`` runs and the port
       trace against release 1.4 on every run (``make lp-trace``); the lane
       mutants of the sign-off's draw
   * - P5
     - medium
     - the utilization band was computed on cells and macros; on cells alone
       it is about -6% to +1.7% of release 1.1's cell area
     - the band is stated in cell area, and a lever that would leave it is
       not taken
     - the starting-utilization check on release 1.5's placed database
       (``make lp-check-floor``)
