=============
Design review
=============

The architecture plan was reviewed twice against the requirements, the second
time by reading the plan alone.  Each fault below was shown with a concrete
case worked through the plan, and each is fixed in the design.
The specification and the interface document describe the design after these
fixes.  The last column names the testbench run (``test=NAME``), make target,
model check or timing report that covers the case, with the run that showed
it, and says what is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Block N closes at 256 rows and starts its flush.  About 100 cycles
       later a flush command closes block N+1 with 50 rows.  With a single
       summary snapshot, the headers of columns 6 to 15 of block N leave with
       the minimum and maximum of block N+1.  Holding ``m_axis_tready`` low
       until block N+1 fills does the same.
     - high
     - One snapshot per block set (minimum, maximum, row count, sequence),
       loaded when the block's last row or close marker passes the summary
       stage.  About 1,024 more flip-flops.
     - ``test=close`` (flush during the other set's flush) and
       ``test=backpressure`` (ready held low from inside one flush until the
       next block closes), every header checked against the reference model.
       Block-set model: every header built from its own block's snapshot.
   * - 2
     - The kit's SRAM simulation models OR each write into the stored word
       and start unknown.  An eviction stores old OR new, the replacement bit
       never returns to 0, the clear leaves valid bits unknown, and a bank
       word reused by the third block returns two blocks ORed.
     - high
     - Whole-word simulation models with the kit's names and pins, used in
       every simulation including sign-off.  Read data is used only in the
       cycle after a read, because the models drive unknown data when the
       macro is not enabled.
     - ``test=workload`` (evictions in full sets, four block sets) on RTL.
       Sign-off ran the eleven testbench runs of that time on the synthesized
       netlist and on the final netlist of ``clean-1``, from three random
       starts and from all ones, and all passed (``signoff-2``).  The netlist of the repaired
       layout (``eco-3``) has not been simulated yet.  The next
       ``make signoff`` does it.
   * - 3
     - A read in the issue register meets a row pair write one cycle later.
       Waiting a cycle puts the second beat at the port register 6 cycles
       after issue, and the egress takes the gather register one cycle early.
     - high
     - Banks are read in frame cycle 0 only and written in frame cycle 1
       only.  The slot is decided before the issue register, and nothing
       waits after issue.
     - ``test=workload`` and ``test=all_miss`` print the latency of every
       read of every bank and fail on any read over 5 cycles or any bank
       that differs.  Both gave 5 cycles at each of the eight banks on the
       RTL (``throughput-1``) and, from every start, on the synthesized and
       the ``clean-1`` final netlist (``signoff-2``).  ``make check-final`` read the path
       from the farthest bank (bank 0) at +37.2 ps (``clean-1``).
       Block-set model: bank reads only in frame cycle 0.  On the release
       1.0 layout (``clean-2``) the sign-off's gate-level runs of the final
       netlist gave 5 cycles at each bank in both tests at four seeds
       (``signoff-clean-2``, ``runs/netlist-bench.rst``), and ``make
       check-final`` read the path from bank 0 at +158.1 ps.
   * - 4
     - Every record misses in every dictionary column and each update beat
       leaves alone.  A single beat strands the second cycle of its slot, so
       a fill needs 512 port cycles instead of 400 at ``NUM_DICT`` = 4, and
       about 1,024 per 512-cycle fill at 6, which halves the ingress rate.
     - high at ``NUM_DICT`` = 6
     - Update beats leave in pairs of 16 records, the last pair of a block
       padded with invalid records.  A fill then needs 200 of 256 slots at
       ``NUM_DICT`` = 4 and 232 at 6.
     - ``test=all_miss`` prints ``FIGURE mrecords_per_s`` (at least 500) and
       ``FIGURE ingress_stall_cycles`` (0).  ``make throughput`` runs it and
       ``test=workload`` on the RTL at ``NUM_DICT`` = 3, 4, 5 and 6 and
       fails unless the rate is the same at every value: 500.0 M records/s,
       no stall and 5 cycles of flush latency in all eight runs
       (``throughput-1``).  Only ``NUM_DICT`` = 3 has a netlist.
   * - 5
     - The 64-bit field map needs two 32-bit writes.  A block whose first
       record falls between them uses a map that the host never wrote, with
       one field in two columns and another in none.
     - medium
     - Shadow map registers and a commit bit that moves all 64 bits into the
       live map in one ``lite_clk`` cycle.  The core loads the live map only
       at each block's first record.
     - ``test=map``: one word written, a block started, the other word and the
       commit, and commits at every offset from -3 to +3 edges around a
       block's first record.
   * - 6
     - A register reset with no AXI4-Lite write during it.  The register
       file's clock gate stays closed, so its registers see no edge and keep
       old or unknown values, and the core later loads that map.
     - medium
     - The domain's reset is ORed into the enable of every clock gate whose
       registers have a reset value.
     - ``test=reset_lite`` in mid-traffic, checking the reset map in the next
       block.  ``make xprop``, a four-state simulation of the RTL and of the
       synthesized netlist, finds no control output unknown after reset
       (``clean-1``), and ``make xprop-bad`` fails as it must with the reset
       term taken out of a register file clock gate enable.
   * - 7
     - ``rst_n`` falls in a cycle before an ingress slot.  The reset register
       loads at the end of that cycle, but ``s_axis_tready`` was loaded at the
       same edge from the old state, so a record is accepted in reset and
       lost.  The AXI4-Lite readies have the same window.
     - medium
     - Every ready output is cleared from the reset pin at the same edge that
       loads the reset register.
     - ``test=reset_core``, ``test=reset_lite`` and ``test=reset_both``: each
       reset asserted while its ready is high, a handshake at the first reset
       edge, and an access in the first cycle after each reset.
   * - 8
     - The DMA writer drops ``m_axis_tready`` for one cycle.  If the ready is
       registered first, the egress replaces the beat in its port register
       before it sees the drop, and the beat is lost.
     - low
     - The port register is a register slice with one skid register.
       ``m_axis_tready`` drives only their clock gates, and the rest of the
       egress sees a registered ready.  The 500 ps path from the pin to the
       gates is in the timing budget.
     - ``test=backpressure``: every beat held one cycle and random
       single-cycle drops over header, data and update beats.
       ``test=ready_drop``: a one-cycle drop at each of the 272 header and
       data beat positions of a flush and at both beats of an update pair,
       every beat checked against the reference model (``ready-drop-1``,
       ``function-5``).  It fails on a copy of the RTL whose port slice
       registers the ready first (``make ready-drop-bad``).  The ready path
       into the port gates, one gate for every 65 bits, meets by +39.2 ps
       for setup at SS and +67.3 ps for hold at FF in sign-off on the
       repaired layout (``signoff-eco-3``).
   * - 9
     - Thirteen update records wait in a two-beat update FIFO when a block
       closes, and the last row misses in all four columns, which makes 17.
       The padded second pair, the wait for a slot and the next block's first
       misses then overflow the FIFO.
     - high
     - An update FIFO of 8 beats beside the packing register, sized at
       ``NUM_DICT`` = 6 for a padded pair, the slot wait and every accepted
       record missing in every column.  ``s_axis_tready`` is lowered only when
       that reserve, counted in beats with every block segment completed to
       a whole pair, no longer fits.
     - ``test=reserve`` (``s_axis_tready`` held to the exact reserve rule in
       every slot, with all-miss records, stalled and released egress and
       closes near the boundary), ``test=backpressure`` (update records piling
       up behind a stopped egress) and ``test=all_miss`` (no ingress stall).
       Block-set model: no update FIFO overflow, and ingress always reopens.
   * - 10
     - The flush command had no place in the record order.  The summaries,
       the packer and the row assembly could each close the block after a
       different record.
     - high
     - The command becomes a close marker in an empty ingress slot.  The
       marker travels down the pipeline in the place of a record, so every
       unit closes the block after the same record.
     - ``test=close`` (empty, one-row and odd-count blocks, flushes while
       records stream, back-to-back flushes).  Block-set model: early close by
       the marker at any row.
   * - 11
     - Hold between ``lite_clk`` and ``clk`` registers was signed off with no
       skew between the two clock ports, although the chip's clock generator
       delivers them on separate nets.
     - medium
     - A maximum skew of 20 ps between the two clock ports at the block
       boundary, stated in the integration notes and added to the timing
       constraints as inter-clock uncertainty in both directions, for setup
       and hold.
     - The 20 ps inter-clock uncertainty is in the functional constraints
       for setup and hold in both directions, and sign-off times these paths
       with all others.  ``make paths`` on the final database of ``eco-13``
       (run ``paths-2``, flow extraction, one corner a session) reports
       ``clk`` to ``lite_clk`` hold +11.4 ps at SS and +12.6 ps at FF, and
       ``lite_clk`` to ``clk`` hold +145.9 ps at SS and +7.7 ps at FF, with
       setup above +228 ps both ways; ``lite_clk`` routes 24 ps late at SS
       and 24 ps early at FF against ``clk``.  On the ``eco-14`` database (``paths-3``)
       ``clk`` to ``lite_clk`` reads setup +243.5 ps and hold +11.4 ps at SS,
       +316.7 and +12.5 ps at FF.  On the signed-off ``vt-2`` database
       (``make paths``, flow extraction) ``clk`` to ``lite_clk`` reads setup
       +245.6 ps and hold +10.2 ps at SS, +317.8 and +11.6 ps at FF, and
       ``lite_clk`` to ``clk`` setup +218.7 ps and hold +147.5 ps at SS,
       +388.4 and +21.7 ps at FF; ``signoff-vt-2`` timed these paths with
       all others and passed.
   * - 12
     - A clear command arrives while records are in the dictionary pipeline.
       Clearing at once would leave the lookups of accepted records reading a
       half-cleared table and could meet their inserts.
     - medium
     - The clear marker waits for the lookup and insert of every accepted
       record, which use the old dictionary.  The clear starts at the edge
       after the marker's decision, and ingress stays closed until it ends.
     - ``test=clear`` (clear in mid-block, during a clear, with a flush, with
       the egress stopped).  Dictionary model: every code against the
       reference, no read or insert during a clear.
   * - 13
     - A block with fewer than 256 rows leaves data beats whose rows above the
       row count hold whatever the banks last held, and an empty block had no
       defined output.
     - medium
     - Every column sends 16 data beats, with rows at or above the row count
       forced to zero.  Flushing an empty block sends nothing.
     - ``test=close`` (flush of an empty block, one-row and odd-count blocks),
       every data beat checked against the reference model.
   * - 14
     - At ``NUM_DICT`` = 6 with the DMA writer accepting every beat, a block
       of 256 rows closes with 12 update records of its first two rows in the
       open pair (beat 0 stored, 4 in the packing register) and a last row
       missing in all six columns, and the next block's records miss in all
       six.  At the slot five cycles after the last row the six-beat reserve
       counts 1 + 7 = 8 beats and closes the slot, although the pair
       completed at that edge leaves before the next block's second beat.
     - medium
     - The update FIFO grows to two FIFOs of 4 beats, 8 in all, and every
       limit of the reserve rule rises by two beats.  The rule keeps counting
       every record as missing, because a stalled DMA writer would hold the
       completed pair.  1,024 more flip-flops (Area and outline).
     - ``test=reserve_close`` at ``NUM_DICT`` 3 to 6 (``make throughput``,
       ``make reserve-close`` at 6): the case itself and 4,096 random hit and
       miss records, every record accepted one frame after the one before,
       ``s_axis_tready`` held to the rule in every slot.  ``test=reserve``
       reaches 8 beats in the FIFO and every boundary of the rule.  Both
       fail on the six-beat RTL.
