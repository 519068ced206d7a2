==========================
Jwaneng-HCE specification
==========================

Jwaneng-HCE (level and top module ``hce``) turns a stream of parsed packet
headers into columns for the capture analytics ASIC, which carries four copies,
one for each 200GbE capture port.  Each record is a 512-bit AXI4-Stream beat of
sixteen 32-bit fields.  A field map places the fields into 16 columns, and the
first ``NUM_DICT`` columns are replaced by 9-bit dictionary codes.  Rows are
written into a column store of eight SRAM banks holding two 256-row block sets.
A closed block is read back column pair by column pair and sent to the host
DMA writer with a header for each column and the dictionary update records.

The block is one flat ASAP7 level with a 1.0 GHz core clock ``clk`` and a
500 MHz register clock ``lite_clk``.  What is seen at the ports and registers
is specified in the Jwaneng-HCE interface document.  This document gives the
implementation: the pipeline, its sizes and margins, the floorplan, the clocks,
the power grid and the timing budget.

Sizing
======

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Dictionary columns ``NUM_DICT``
     - 3 to 6, set from the trial synthesis (see Area and outline)
   * - Dictionary ways
     - 2 x ``NUM_DICT`` macros ``fakeram7_256x34``
   * - Column store banks
     - 8 macros ``fakeram_256x128``
   * - Block set
     - 256 rows of 16 columns, two sets
   * - Update FIFO
     - 8 beats (64 records) beside an 8-record packing register
   * - Egress FIFO
     - 6 beats beside the gather register, then the port register and one
       skid register
   * - Flush queue
     - two closed blocks

The derivation of each size is given in Sizes and margins.

The frame
=========

The core runs on a two-cycle frame.  A phase register selects frame cycle 0
or frame cycle 1 and alternates on every ``clk`` cycle outside core reset.
During core reset it is held at frame cycle 1, so with RL the last edge at
which ``rst_n`` is sampled low, the cycle after RL+1 is frame cycle 1 and
every frame cycle 0 begins at an edge RL+2k.  Ingress accepts a record only in
frame cycle 0.  The dictionary SRAMs are read only in frame cycle 0 and written only in
frame cycle 1, and the bank SRAMs are read only in frame cycle 0 and written
only in frame cycle 1, so a read never meets a write on a single-port macro and
no access ever waits.  The one exception is the dictionary clear, which writes
in both frame cycles while ingress is closed.  Every path is a single-cycle
path, and the design uses no multicycle exceptions.

Cycle schedule
==============

Let A be the edge at which a record is accepted, or the edge that ends the slot
of a close marker.  A is the edge that ends a frame cycle 0, so even offsets
from A end a frame cycle 0 and odd offsets end a frame cycle 1.  The table
gives the register that each stage loads at each edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Register loaded
   * - A
     - ingress
     - ingress register: the 512-bit record, its valid bit, the marker kind,
       block set, row, sequence, first-row and last-row flags; the core map
       when the record is a block's first row
   * - A+1
     - field map
     - column register (16 x 32 bits) and the set index of each dictionary
       column
   * - A+2
     - dictionary
     - both ways sample the set address (frame cycle 0)
   * - A+2
     - summaries
     - running minimum and maximum of each column
   * - A+3
     - dictionary
     - decision register: hit or miss, victim way, code, the words to write
       and the update record
   * - A+3
     - summaries
     - snapshot of the block's set, when the row closes the block
   * - A+4
     - row assembly
     - row register (raw columns delayed, codes zero-extended)
   * - A+4
     - update packer
     - compaction of the record's update records in column order
   * - A+5
     - dictionary
     - both ways sample the insert write (frame cycle 1)
   * - A+5
     - row assembly
     - even-row staging register after an even row; row pair register after
       an odd row or a closing pad
   * - A+5
     - update packer
     - merge into the packing register; a full beat is pushed at once
   * - A+6
     - write rotator
     - write register, rotated by the row pair number modulo 8, with the
       address of each bank
   * - A+7
     - banks
     - all eight banks sample the row pair write (frame cycle 1)
   * - A+7
     - flush sequencer
     - flush queue, when the row or marker closes the block
   * - A+6, A+7
     - update packer
     - after a close, the padded beat and then the zero beat that completes
       the pair; the closing block's last pair is complete by A+7
   * - A+9
     - flush sequencer
     - first slot of the block's flush, when the flush queue was empty and the
       egress has credit

Ingress
=======

The ingress register sits at the north pins.  It loads ``s_axis_tdata`` in
every frame cycle 0 in which ``s_axis_tready`` is high, and its valid bit loads
``s_axis_tvalid`` and ``s_axis_tready`` together, so the valid input drives one
register.  ``s_axis_tready`` is a register loaded at the edge that begins frame
cycle 0, from the conditions given in the interface document.

The ingress assigns each record its block set, row and sequence number.  The
row counter counts from 0 to 255.  A record whose row is 255 carries the last
row flag.  A block set is held busy from the edge at which its block closes at
ingress until the flush sequencer reports that the last read of that block has
been issued.  A record that would start a block in a busy set is not accepted.

Commands arrive from the register file as ``lite_clk`` pulses, which rise at
the write edge W and last two ``clk`` cycles, so the ingress acts on the
rising edge of each pulse, which it sees at W+1.  The level registers of that
edge detection have no reset and keep sampling through a core reset, so a
pulse that spans either reset is never taken as a new command.  A command is
held pending until its slot, the first slot that begins at W+2 or later (W+2
or W+3 by phase).  A core reset sampled at any edge from W+1 to that slot
edge clears the pending command, so the command is lost.

The core map loads the live map at the end of every open slot while the
filling block has no rows.  The last such load is the edge that accepts the
block's first record, so that record and the whole block use the live map
held just before that edge.

A flush command becomes a close marker, which takes an ingress slot with
``s_axis_tready`` low and travels down the pipeline in the place of a record.
Each unit closes the block when the marker reaches it, so every unit closes the
block after the same record.  A marker that reaches a block with no rows is
dropped at ingress, although the command's slot is still taken with
``s_axis_tready`` low.  For a marker, the row field carries the row count of the
block it closes (1 to 255).  A clear command becomes a clear marker in the same
way, and the dictionaries start their clear when it reaches the decision
stage.  A flush and a clear written together share one marker slot, with the
close taking effect first.  A clear whose slot would begin while a clear is
busy, from the slot of its marker until the dictionaries finish, or during the
clear after a core reset, is ignored.  The last ignored slots begin at E+260
after a clear marker whose slot begins at E, and at RL+256 after a core reset,
with RL as in Resets and clock gates.  A clear whose slot begins at E+262 or
RL+258 starts a new clear.

With E the edge that begins a clear marker's slot, the dictionaries' clear
flag rises at E+4 (A+3 of the marker), the clear writes fall at edges E+5 to
E+260, and ``s_axis_tready`` is high again from E+262, so the first record
after the clear is accepted at E+263.  ``STATUS`` bit 0 is a register that is
loaded high at E+1 and low at E+261, so reads at E+2 to E+261 return 1.

Update reserve
  Before each slot the ingress asks the update packer whether one more record
  fits.  The packer counts, in FIFO beats, everything that the records already
  accepted and the one offered could still push, each record missing in every
  dictionary column, with every block segment completed to a whole pair.  The
  exact rule is given in Update packer, and Sizes and margins shows why eight
  beats are enough.

Field map
=========

Each column is a 16:1 multiplexer of 32 bits controlled by a 4-bit entry of the
core map.  The register file writes the 64-bit map into shadow registers, and a
commit copies all 64 bits into the live map in one ``lite_clk`` cycle.  The
core map loads the live map at the edge that accepts a block's first record,
so a block never sees half of a map written by two 32-bit writes.  The live map
is a ``lite_clk`` register and the core map a ``clk`` register, and the path
between them is a single-cycle path of 1 ns.

For each dictionary column a fixed XOR hash gives the 8-bit set index.  Output
bit i is the XOR of value bits i, 8 + (i+7) mod 8, 16 + (i+6) mod 8 and
24 + (i+5) mod 8, which is the four bytes XORed after rotating byte b left by b
bits.  Every output bit is a 4-input XOR, two gate levels.

.. list-table:: Hash matrix (value bits feeding each set bit)
   :header-rows: 1

   * - Set bit
     - Value bits
   * - 0
     - 0, 15, 22, 29
   * - 1
     - 1, 8, 23, 30
   * - 2
     - 2, 9, 16, 31
   * - 3
     - 3, 10, 17, 24
   * - 4
     - 4, 11, 18, 25
   * - 5
     - 5, 12, 19, 26
   * - 6
     - 6, 13, 20, 27
   * - 7
     - 7, 14, 21, 28

Dictionary unit
===============

Each of the ``NUM_DICT`` units has two ``fakeram7_256x34`` ways.  Word bits 31
to 0 hold the value and bit 32 the valid bit.  Bit 33 of way 0 is the set's
replacement bit, and bit 33 of way 1 is always written 0.

Lookup
  Both ways are read at edge A+2.  In the next cycle the read data is compared
  with the value.  When the previous record missed in the same set, its insert
  is still in flight (it is written at edge A+3 of the current record), and the
  words that it writes replace the read data of both ways.  The unit then
  chooses hit or miss and the victim way, and registers the decision at A+3.
  The SRAM read, the compares, the override and the way choice form the
  dictionary loop, which must complete in one cycle.

  To shorten the loop, the override is prepared a cycle early.  Registers
  loaded at A+2 hold whether an insert is pending in the same set and whether
  the value equals each word that it writes.  After the read data the loop is
  then a 32-bit compare, a 2:1 select, the hit, miss and way choice, and the
  decision register.

Insert
  A miss writes both ways at edge A+5, in frame cycle 1, from the decision
  register.  The victim way gets the value with its valid bit set.  The other
  way is written back with the word that the lookup saw, after the override.
  Way 0 always gets the new replacement bit, with its own value and valid bit
  unchanged when it is not the victim.  Because the macros write whole words,
  the replacement bit is written with the way 0 word it belongs to.  The next
  record read its set at A+4, before this write, and sees the insert through
  the override.  A record two frames later reads at A+6 and sees the written
  word, so no override reaches back further than one frame.

Replacement
  The victim is the first invalid way, else the way named by the replacement
  bit.  The replacement bit then names the other way.

Clear
  After a core reset, and after a clear marker reaches the decision stage,
  the unit writes both ways of every set to zero, one set a cycle for 256
  cycles, in both frame cycles.  Ingress stays closed during the clear, so no
  read meets a clear write.  The first clear write falls at the edge after the
  marker's decision edge, because the insert of the record just before the
  marker is written at that decision edge.  Ingress opens again at the first
  slot whose ready register is loaded after the last clear write.

The code of a hit or an insert is {way, set}.  A miss also gives an update
record of the column, code, value, row and sequence.

Summaries
=========

Each of the 16 columns keeps the unsigned minimum and maximum of its raw values
for the block that is filling.  A block's first row loads both.  When the row
that closes the block, or the close marker, passes this stage, the minimum,
maximum, row count and sequence number are copied into the snapshot of that
block's set.  There is one snapshot for each block set (1,088 bits each), so a
block that closes early while the other set is still being sent cannot
overwrite headers that are still to be sent.  The snapshot registers are
clock-gated.

Row assembly and write rotator
==============================

Raw columns are delayed to meet the codes, which are zero-extended to 32 bits.
An even row is held in a staging register until the odd row of its pair
arrives.  A block closed with an odd row count writes its last pair with the
odd row zero.  Rows close on their own only at row 255, which is odd, so only a
close marker pads.  The marker writes pair (count - 1) / 2 when the count is
odd, and writes nothing when it is even.

Row pair p (rows 2p and 2p+1) of block set s holds eight 128-bit words, one for
each column pair c.  Word c holds, from bit 0 upwards, column 2c of row 2p,
column 2c+1 of row 2p, column 2c of row 2p+1 and column 2c+1 of row 2p+1.  It
is written to bank (p + c) mod 8 at address {s, c, p[6:3]}.  Bank b therefore
takes column pair (b - p) mod 8 at address {s, (b - p) mod 8, p[6:3]}.  All
eight banks are written at one edge in frame cycle 1, so the write rotator is a
three-level 1,024-bit rotation by p mod 8.

Flush sequencer and read gather
===============================

When a block closes, it enters the flush queue at A+7 and the flush sequencer
sends it in two-cycle slots.  A read of column pair c and row group k uses
address {s, c, k} in all eight banks, and bank b returns row pair
8k + ((b - c) mod 8).  A rotation by c restores row order, and the gather
register then holds the two beats of the read.

The read path has the same depth for every bank, so the egress takes the two
halves of the gather register by position.

.. list-table:: Flush read latency
   :header-rows: 1

   * - Edge after issue
     - Register
   * - 0
     - issue register in the flush sequencer (slot kind, set, column pair, row
       group, last flag)
   * - 1
     - all eight banks sample the read address (frame cycle 0)
   * - 2
     - capture register beside each bank, loaded only after a read, and the
       row-count mask of the group's 16 rows
   * - 3
     - gather register after the read rotator and the row-count mask, with the
       ``m_axis_tuser`` and ``m_axis_tlast`` of each beat
   * - 4
     - egress port register, first beat (column 2c)
   * - 5
     - egress port register, second beat (column 2c+1)

Header pairs and update pairs take the same slots and reach the gather register
at the same edge: a header slot builds both header beats from the snapshot, and
an update slot takes the oldest issued pair from the update FIFO at edge 3.

Slot choice
  At each slot edge the sequencer issues, in order of priority, an update pair
  that is complete in the update FIFO, then the next slot of the oldest closed
  block.  A block is sent as the header pair of column pair c followed by its
  reads k = 0 to 15, for c from 0 to 7.  A block's first header is issued only
  after its own last update pair has been issued.  The sequencer keeps no
  count of update records per block for this rule.  It follows from the
  priority and from the packer completing the closing block's last pair by
  A+7 at the latest, two edges before the earliest first slot of that block.

Credit
  A slot is issued only when the egress can store every beat already in flight
  and the two new ones.  The count is of beats issued and not yet handed to the
  port slice, in the read pipeline, the gather register or the egress FIFO.
  A slot is issued when that count is 4 or less.  The port register and skid
  register are not counted, because the port slice's own registered ready
  decides each hand-over.

Set release
  The issue of a block's last read (column pair 7, row group 15) loads a
  release pulse for its set at the same edge, and that read carries
  ``m_axis_tlast`` on its second beat.  The ingress sees the pulse in the
  next cycle, so the earliest record of the next block in that set is accepted
  at t+3, and its first bank write falls at t+10, long after the last read
  sampled the banks at t+1.

Egress
  The egress FIFO lies between the gather register and the port register and
  is bypassed while it is empty, so the latency above holds while the DMA
  writer accepts every beat.  The port register is a register slice with one
  skid register.  ``m_axis_tready`` drives only the clock gates of those two
  registers, and the rest of the egress sees a registered ready.  Each of the
  two registers has one gate for every 65 bits, so that each gate drives a
  small branch of the clock tree and its clock arrives late enough for the
  500 ps input budget of ``m_axis_tready``.  The
  ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tlast`` registers carry no
  reset, because ``m_axis_tvalid`` qualifies them, so they are unknown before
  the first beat.

Update packer
=============

Each dictionary unit gives at most one update record per record.  The packer
compacts the valid records of a record in column order into the packing
register, and pushes each full beat of eight records into the update FIFO.  A
pair is complete when both of its beats are in the FIFO.  When the close
marker or the last row of a block reaches the packer and the current pair
holds any record, the pair is completed with padding records.

The update FIFO is two FIFOs of 4 beats, one for beat 0 and one for beat 1 of
each pair, 8 beats in all.  At most one beat is pushed at an edge: a full beat
at a merge, else a padded beat or the zero beat that completes a pair after a
close.  A pair issued at slot edge t is popped at t+3.

Reserve rule
  The rule is evaluated in the frame cycle 1 that ends at edge E, for the slot
  that begins at E.  The packer knows the F beats in the FIFO, the o pairs
  issued and not yet popped (they leave at E+1), the packing count c, the
  parity p of the current pair (0 while a zero beat is pending), the pending
  zero beat (pad, 0 or 1), the compacted record of the item accepted at E-5
  with its n update records and close flag, the item accepted at E-3 and the
  one in the ingress register (accepted at E-1), and whether a pair is issued
  at E.  The misses of the items at E-3 and E-1 and of the offered record are
  taken as ``NUM_DICT`` each (N3, N1 and N, 0 for a marker), and K = c + n.

  With pairs(x, q) the beats that place x records and complete a pair started
  with parity q (ceil(x / 8), plus 1 when that count plus q is odd):

  .. list-table::
     :header-rows: 1

     * - Checkpoint
       - Beats pushed in the worst case
     * - edge E, before the pop at E+1
       - first = pad + 1 when K is 8 or more, else pad
     * - edges E to E+2, before the pop at E+3
       - early = pad + pairs(K, p) when the E-5 item closes its block, else
         pad + floor((K + N3) / 8)
     * - all
       - final = pad + the pairs of each block segment, split at the close in
         flight: pairs(K, p) + pairs(N3 + N1 + N, 0) for a close at E-5,
         pairs(K + N3, p) + pairs(N1 + N, 0) at E-3, pairs(K + N3 + N1, p) +
         pairs(N, 0) at E-1, and pairs(K + N3 + N1 + N, p) with no close

  Ingress opens the slot only if F + first, F - 2o + early and
  F - 2o - 2i + final are each at most 8, with i = 1 when a pair is issued at
  E, and at most one close is in flight.  Two closes in flight mean that the
  offered record would start a block in a set that closed a few cycles
  earlier and is still busy, so that term never costs throughput.

Register file
=============

The register file runs on ``lite_clk``.  Each command bit of ``CONTROL``
(flush, clear, commit) lies in byte 0 and honours ``s_axil_wstrb`` bit 0.  A
command is a register that is high for one ``lite_clk`` cycle after the write,
that is two ``clk`` cycles.  Commit copies the shadow map into the live map at
the edge of the write.  The address and the data of a write are each taken
on their own handshake, and a half that arrives first is held in a register,
with its ready low, until the other half is transferred.  The write is
performed at that edge from the held half and the arriving one.  ``STATUS`` is sampled from ``clk`` registers at each
``lite_clk`` edge over a single-cycle path of 1 ns.  The core reports itself
empty (bit 1) when the filling block has no rows, the ingress register holds
nothing, no set is busy, the packer is empty (FIFO, packing register,
compaction stage and pending zero beat) and the egress is empty.  That flag
is a register and is 0 during core reset.

A write whose handshake is sampled at the first edge of a register reset
changes no register and gives no command pulse and no commit, because the
write enable is gated by the ``lite_rst_n`` pin.  Its response, and the
response of a read at that edge, are dropped with the rest of the reset state.
``s_axil_rdata`` carries no reset, because ``s_axil_rvalid`` qualifies it, so
it is unknown until the first read.

Resets and clock gates
======================

Each reset is registered once at the west edge in its own domain and then fans
out as a synchronous reset.  Datapath registers whose value is qualified by a
valid bit carry no reset.  The ready outputs (``s_axis_tready`` and the
AXI4-Lite readies) are cleared from the reset pin at the same edge that loads
the reset register, so they fall in the first cycle of reset.
``m_axis_tvalid`` is cleared from the pin in the same way.

A clock gate whose registers have a reset value has the domain's reset ORed
into its enable, because a synchronous reset acts only on a clock edge.

Clock gates sit behind a wrapper of the kit's ``ICGx1`` cell, whose test
enable is ``scan_en``.  They gate the bank capture registers, the summary
snapshots, the FIFO entries, the row staging registers and the register file.

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 2 ``clk`` cycles
     - ingress, every dictionary pipeline, the row assembly, both block sets
       and their busy flags, the flush queue, the update packer and FIFO, the
       read pipeline, the egress FIFO and port slice, the sequence number;
       then the dictionary clear of 256 cycles
     - register file, shadow map, live map, the bank contents (which no later
       block reads before writing)
   * - ``lite_rst_n``
     - 2 ``lite_clk`` cycles (4 ``clk`` cycles)
     - every register to its reset value, the transaction in progress, a
       command or commit whose write is sampled at the first reset edge
     - the core map of the filling block, and all core traffic

The minimum length follows from the single reset register.  The pin is
sampled low at the first edge, which clears the readies and loads the reset
register.  The registered reset then acts at the second edge, and every
pipeline stage is cleared through its own valid bit at that edge, not by
shifting empty stages through.  A reset of two cycles therefore reaches every
register of its domain whatever the pipeline depth.  The handshakes between
the clocks need no more.  A command pulse that a core reset overlaps is lost,
as the interface states, and a register reset leaves the ``clk`` side alone
because the only ``lite_clk`` registers that the core reads are the live map
(loaded only at a block's first record), the command pulses and the status
path.

After a core reset, with RL the last edge at which ``rst_n`` is sampled low,
the dictionaries write sets 0 to 255 at edges RL+2 to RL+257, the clear flag
falls at RL+257, and ``STATUS`` bit 0 is loaded low at RL+258.
``s_axis_tready`` is high from RL+258, and the first record is accepted at
RL+259, within the 270 cycles that the interface allows.

Sizes and margins
=================

Egress slots per fill
---------------------

A block set fills in 512 cycles at one record every two cycles, which is 256
two-cycle slots.  The egress must send the previous block in that time.  A
block takes 8 header slots and 128 read slots, and the worst case, in which
every record misses in every dictionary column, adds 256 x ``NUM_DICT`` / 16
update slots.  That count is a whole number from 3 to 6, so the worst case
needs no padding pair.

.. list-table:: Slots per fill of 256 slots, every record missing
   :header-rows: 1

   * - ``NUM_DICT``
     - Update slots
     - Total slots
     - Beats in 512 cycles
     - Egress use
     - Spare slots
   * - 3
     - 48
     - 184
     - 368
     - 72%
     - 72
   * - 4
     - 64
     - 200
     - 400
     - 78%
     - 56
   * - 5
     - 80
     - 216
     - 432
     - 84%
     - 40
   * - 6
     - 96
     - 232
     - 464
     - 91%
     - 24

Every count stays below 256, so throughput does not depend on ``NUM_DICT`` in
the accepted range.  Update beats leave in pairs so that every slot carries two
beats.  Single update beats would strand the second cycle of a slot and push
the total past 256 slots at ``NUM_DICT`` = 6.

Egress FIFO and credit
----------------------

A slot issued at edge t hands its first beat to the port slice at t+4 and its
second at t+5.  At the issue edge of a steady flush with ``m_axis_tready``
high, the slot issued two cycles earlier holds 2 beats in the read pipeline,
and the slot issued four cycles earlier holds 2 beats in the gather register.
Those 4 beats and the 2 of the new slot make 6, so the credit rule (issue
while 4 or fewer are counted) keeps one slot in every frame and a FIFO of 6
beats is the smallest that does so.  When ``m_axis_tready`` falls, the beats
counted by the credit drain into the FIFO, which can then hold all 6, while
the port register and skid register hold 2 more.  No beat is ever issued
that the egress cannot store.

After a stall the FIFO may still hold beats when ``m_axis_tready`` returns.
The credit rule then holds back slots until it drains, and beats can be
presented later than t+4 and t+5.  The fixed latency holds while
``m_axis_tready`` has been high in every cycle since the egress was last
empty.

Update FIFO and reserve
-----------------------

The update FIFO is sized at ``NUM_DICT`` = 6.  Under the sustained all-miss
workload the packer takes 6 records a frame, so a pair completes every 5.33
cycles and leaves the FIFO 5 cycles after its second beat (up to 2 cycles of
slot wait and 3 to the pop).  At a decision the FIFO therefore holds at most
one complete pair waiting for its slot and beat 0 of the next pair, and the
records in flight (the packing count, the compacted record and 18 records
taken as missing) need 4 to 5 beats with their padded pair.

Two cases set the size while the DMA writer accepts every beat.  In the
first, the record at E-1 closes a block while a complete pair waits.  The
waiting pair takes 2 beats, the closing block's segment pairs(18, 0) = 4 and
the offered record of the next block pairs(6, 0) = 2, which makes 8, and the
pair issued at E is credited at the final checkpoint, which brings the count
to 6.  In the second, the item at E-5 closes a block whose open segment holds
10 records while beat 0 of the open pair is in the FIFO (F = 1, c = 4, p = 1,
n = 6).  Then K = 10 and final = pairs(10, 1) + pairs(18, 0) = 3 + 4 = 7, and
no pair is issued at E, because the pair that the merge at E completes is
issued at E+2.  The count is 8, so eight beats are exact at ``NUM_DICT`` = 6
in the second case.  The pair completed at E leaves at E+5, before the next
block's records push their second beat, but a stalled DMA writer would hold
it, and the rule must not count on it.  The earlier checkpoints make sure
that the FIFO does not overflow in the cycles before a credited pair is
popped.

The update FIFO was first planned at two beats.  A block closing with 13
records waiting and a last row missing in all four columns needs 17 records,
two padded pairs, and the next block's first records and the slot wait come
on top, so two beats overflowed.  The eight-beat FIFO with the reserve
replaces it.

Latency of the dictionary loop
------------------------------

The dictionary reads in frame cycle 0 and writes two cycles later in frame
cycle 1.  Records one frame apart are bridged by the override, and records two
frames apart see the written word.  The loop therefore needs no stall at any
record rate that ingress allows.

Area and outline
================

The outline is a 2:1 die at 52% starting utilization.  The starting figure is
the standard-cell area, with every flip-flop counted at the area of its scan
flip-flop ``SDFHx1``, plus the macro area, divided by 0.52.  The die is the
outline that chip integration sees, so the die is 2:1, with a core margin of
2.16 um on every side, the core width a multiple of the 0.054 um site and the
core height an even number of 0.27 um rows.  The outline is fixed at RTL
freeze from that figure.

The RTL is frozen at commit 32a017f, with ``NUM_DICT`` = 3.  Its netlist
(84,832 cells, 18,685 flip-flops, run ``place-5``) gives 12,746 um² of cells
after scan and 13,486 um² of macros, and the outline below.  It is larger than
the plan because the FIFOs, summary snapshots and crossbar registers hold about
18,700 flip-flops against the planned 15,000.  A later RTL change needs a
reason from a report, a review or a failing test.

Two changes have been made since the freeze.  The header fields of the read
gather (column number, row count, sequence, minimum and maximum) are selected
by each lane's own copy of the column pair and set registers, as the rotator
selects already were.  In run ``signoff-eco-3`` the worst setup path started
at the single column pair register and passed seven buffers (505 ps) to the
gather register.  The netlist after the change gives 12,952 um² of cells after
scan (run ``place-7``), 52.45% of the frozen core.

A second change deepens the update FIFO from 6 to 8 beats, because with 6
beats the reserve closed an ingress slot at ``NUM_DICT`` = 6 while the DMA
writer accepted every beat (Update FIFO and reserve).  It adds 1,024 entry
flip-flops, and the register file's held write address and data 46, 1,072
flip-flops in all with their control.  The netlist after it gives 89,266 cells after synthesis, 19,760 flip-flops and
13,430 um² of cells after scan (run ``place-h1``), 53.40% of the frozen core.
The outline stays frozen, so the start utilization is 1.4 points above the
52% that fixed it.

The first outline, 321.84 x 163.08 um, had a 2:1 core but not a 2:1 die.  It
was replaced by the outline below, with the same starting figure.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 324.00 x 162.00 um (2:1), 52,488 um²
   * - core
     - 319.68 x 157.68 um, 50,407 um²
   * - starting utilization
     - 52.04% for the frozen netlist, 52.45% after the read gather change
       (``make check-floorplan``, ``place-7``), 53.40% after the update FIFO
       change (``place-h1``)

The plan at ``NUM_DICT`` = 4 is about 8,900 um² of cells after scan (about
15,000 flip-flops) and 14,240 um² of macros, which gives about 44,500 um² of
core and a core of about 298 x 149 um.

.. list-table:: Macro area
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,236
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 6 to 12
     - 2,250 to 4,501
   * - total at ``NUM_DICT`` = 4
     -
     - 16
     - 14,236

Floorplan
=========

The data enters and leaves at the north edge, so the column logic forms a
north band and the macros form a south band.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - South band, 84 um tall
     - the eight banks in four mirrored pairs (MY and R0) with their pin edges
       facing a 12 um channel that holds the bank registers; the pairs are
       centred east of the dictionaries and flush with the south core edge
   * - South-west
     - the dictionary ways, each unit as a mirrored pair facing an 8 um
       channel with its lookup logic, two units wide and two high, flush with
       the west and south edges
   * - North band, about 60 um tall
     - from west to east: ingress registers, field map and hashes, summaries
       and row assembly, the write rotator and flush sequencer at the centre,
       then the gather, egress FIFO, update packer and egress port registers
       under the egress pins
   * - West edge, above the dictionaries
     - AXI4-Lite registers, resets, scan ports and clock entry

The south band fits the planned width.  Each bank pair is 2 x 16.72 + 12 =
45.4 um wide, so the four pairs take 181.8 um, and each dictionary unit pair
takes 2 x 8.93 + 8 = 25.9 um.  Two units wide is 51.7 um, and three units wide
(``NUM_DICT`` = 5 or 6) is 77.6 um.  The band needs 233.5 um at
``NUM_DICT`` = 4 and 259.4 um at 6, within the 298 um of the planned core.

Macros keep R0 or MY, so their M4 pins are reached along the preferred
direction.  Buses to the banks cross the macros on M5 to M7.  The bank channels
leave room for hold buffers on the macro inputs.

Pins
  The north edge holds 1,035 pins in the capture spine's order, from the pin
  list that the floorplan script reads: the ingress group in the west half and
  the egress group after it.  They are placed on M5 across the whole core
  width, which at 319.68 um gives a pitch of 0.288 um, six M5 tracks.  The west
  edge holds 135 pins on M4, from north to south above the dictionaries:
  AXI4-Lite, clocks, resets and scan.

Layers
  Signals use M1 to M7.  M8 and M9 carry only the chip's grid.

Clocking
========

``clk`` and ``lite_clk`` come from the chip's clock generator, and
``lite_clk`` is derived from ``clk`` and phase-aligned with it.  Every rising
edge of ``lite_clk`` coincides with a rising edge of ``clk``, so every path
between them is a single-cycle path of 1 ns, timed without clock groups or
false paths.  The two clock ports may differ by at most 20 ps at the block
boundary.  The timing constraints add that skew as inter-clock uncertainty in
both directions, for setup and for hold, on top of the uncertainty of each
clock.

Both clock trees are built from the west entry.  The SRAM clock pins are taken
off the tree before it is built and are hung on the register tree afterwards,
at the buffers that drive the registers beside each macro.  A macro then sees
the same clock arrival as its own capture and write registers and is not
clocked early.  A leaf buffer that drives a macro's clock pin (25 fF, the load
of about 50 register clock pins) is a BUFx16f, which keeps the clock slew at
its registers under 60 ps at TT.  The two trees are balanced to the same insertion delay, so the
paths between ``lite_clk`` and ``clk`` (live map to core map, command pulses,
status) see only the port skew and the mismatch of the trees.

Scan
  The design has full scan.  Plain flip-flops are swapped for ``SDFHx1``
  after the floorplan and are stitched in placement order after global
  placement into 12 chains whose lengths differ by at most one flip-flop.
  After the clock tree is built, the chains are reordered in depth-first
  order of the built tree: flip-flops on one leaf net follow each other,
  nearest first, and sibling branches follow each other, latest first.
  Consecutive flip-flops then share all of their clock paths but the last
  branches, so the derates act on little of the insertion delay and scan hops
  need few hold buffers across the skew between gated and free branches.
  The stitching is an own script on the database, because the kit's cells are
  not supported by ``scan_replace``.  The ``lite_clk`` flip-flops end the chain
  beside them, behind a lockup latch that is clocked by the last ``clk``
  flip-flop and open while that clock is low.  The latch then opens on a
  falling ``clk`` edge, half a period away from every ``lite_clk`` edge.  In
  scan shift both clock ports are driven by the tester at 100 MHz with aligned
  edges, and ``scan_en`` is held at 1.

Clock gates
  The gates are ``ICGx1`` cells behind their wrapper, with ``scan_en`` as test
  enable, so every gated register shifts in scan mode.

Power grid
==========

Followpin rails on M1 and M2 feed the rows.  A mesh of M5 vertical and M6
horizontal straps covers the core and crosses every macro, whose M4 supply
pins it meets with M5 straps.  M7 straps carry the supply down from M8 and M9,
which hold the chip's grid straps at the chip's pitch.  The supply pins are the
M9 straps, and static drop is measured from them.

The drop limit is 3% per rail, with 3.0 mW per bank and 1.0 mW per dictionary
way.  The macros draw 32 mW at ``NUM_DICT`` = 4 (24 mW in the banks, 8 mW in
the ways) and 36 mW at 6.  The standard cells take their activity from the
sustained workload of the testbench.  The chip grid above the M9 straps adds
its own drop, so the chip owner shares the 3% between the levels.  Macro
power figures are estimates, and any drop figure that rests on them is an
estimate.

Timing budget
=============

The core period is 1,000 ps.  Setup uncertainty is 30 ps and hold uncertainty
8 ps, and a 5% derate applies to cells and nets, with 10% on the macros.
Ingress inputs have a 400 ps input delay, egress outputs a 500 ps output delay,
and AXI4-Lite inputs and outputs 900 ps on the 2,000 ps ``lite_clk`` period.
Every port except ``m_axis_tready`` has a register beside its pin.  SLVT cells
are at most 28% of cells, and LVT is the main threshold.  The last step on the
routed layout changes threshold flavours only, which keeps every wire: cells on
paths short of setup take SLVT, cells on paths short of hold a slower flavour,
and the clock gate and buffers above a late port register SLVT.  In scan
shift every port, ``scan_en`` among them, is timed with the tester's budget of
4 ns on the 10 ns period.  The enable reaches the register file's flip-flops
beside its west pin within about 60 ps, so after the threshold swap a cell
after an input port on a path short of hold in shift takes a slower flavour,
and the clock cell above the register a faster one, which brings that
register's clock earlier.  The ``lite_clk`` tree is moved towards ``clk``'s
mean only while the two lie more than 10 ps apart, because each picosecond
later costs that hold.  The last stage reads its constraints after the
extraction, so that each port budget counts from a reference register chosen
on extracted arrivals, as in sign-off.

.. list-table:: Estimates at SS
   :header-rows: 1

   * - Path
     - Estimate (ps)
   * - dictionary loop: way read 240, compares and override 120, way choice
       and code 80, setup 30
     - 500
   * - flush read from the farthest bank: capture register, 200 um of route,
       three rotator levels, setup
     - 300
   * - ingress: 400 input delay, pin to register
     - 470
   * - egress: register to pin, 500 output delay
     - 560
   * - egress ready: 500 input delay, pin to the port clock gates
     - 620
   * - ``lite_clk`` to ``clk`` and back: register to register in the west
       region
     - short; hold carries 8 + 20 ps of uncertainty

Each figure includes the 30 ps of setup uncertainty.  The dictionary loop is
the main timing risk.  Its way read is the macro's 218 ps clock-to-output with
the 10% derate, and the loop leaves about half of the period for route under
the seven-layer signal stack.  The read path from the farthest bank is the
second risk, because both 1,024-bit bank buses start and end at the north
edge while the far banks sit at the east end of the south band.  The macro
timing comes from a typical-only view, so every figure that rests on it is an
estimate.

Verification
============

The reference model in the testbench takes the register settings and a record
stream and gives the exact egress beat stream.  The testbench compares header
and data beats one for one in their own order and update records in theirs,
as the interface allows.  Every simulation uses the project's whole-word SRAM
models, which keep the kit's module names, pins and parameters and its unknown
read data when a macro is not enabled.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained workload of 1,024 records with evictions, one record offered
       in every frame; prints ``FIGURE mrecords_per_s``,
       ``FIGURE ingress_stall_cycles`` and ``FIGURE flush_latency_cycles``
       with the latency of every bank
   * - ``test=all_miss``
     - the same with every record missing in every dictionary column
   * - ``test=close``
     - flush of an empty block, one-row and odd-count blocks, a flush during
       the other set's flush, flush and clear together, back-to-back flushes
   * - ``test=backpressure``
     - every beat held one cycle, random single-cycle drops of
       ``m_axis_tready``, ready held low from inside one flush until the next
       block has closed, update records piling up behind a stopped egress
   * - ``test=map``
     - a map word written, a block started, the other word and the commit;
       commits at every offset around a block's first record
   * - ``test=reset_core``, ``test=reset_lite``, ``test=reset_both``
     - each reset alone and together, in mid-traffic, at the first edge of a
       handshake, in each cycle of a command transfer, and an access in the
       first cycle after each reset; a register reset while half of a write
       is held
   * - ``test=lite``
     - register access, byte strobes, unlisted and read-only addresses, a
       read and a write of one address at the same edge, writes whose address
       and data handshakes are up to three cycles apart in either order (to
       ``MAP_LO``, a commit and a flush) with the readies and the one
       response checked in every cycle
   * - ``test=clear``
     - a clear in mid-block, a clear during a clear, a clear with a flush, a
       clear while the egress is stopped
   * - ``test=reserve``
     - all-miss records with the egress stalled and released and blocks
       closed near the reserve boundary; ``s_axis_tready`` must follow the
       update reserve rule in every slot, taking the port slice's ready as
       its skid register being empty
   * - ``test=ready_drop``
     - ``m_axis_tready`` low for one cycle at each of the 272 header and data
       beat positions of a flush, in full blocks of dictionary hits so that
       the first drop of each flush falls on the fixed read schedule, then
       in all-miss traffic until drops have met the first and the second
       beat of an update pair
   * - ``test=reserve_close``
     - a block of 256 rows that closes with an open update pair and a last
       row missing in every dictionary column, followed by records that miss
       everywhere and then 4,096 random hits and misses, with every beat
       accepted; every record must be accepted one frame after the one
       before

``make throughput`` builds the RTL at ``NUM_DICT`` = 3, 4, 5 and 6 and runs
``test=workload``, ``test=all_miss`` and ``test=reserve_close`` at each value.  It fails unless every
run ends with ``BENCH PASS`` and prints the three figures, and unless the rate
is the same at every value and at least 500 M records/s, with no ingress stall
and a flush read latency of at most 5 cycles.

Model checks
------------

The dictionary pipeline reads its table in one cycle and writes it two cycles
later, and the block sets pass between fill and flush under backpressure, so
both were model-checked in Murphi before the RTL.  ``make model`` runs both
models with ``rumur``, compiles each with ``-O2 -mcx16`` and runs it with a
limit of five minutes on four threads.  A model that fails, runs out of time or
cannot be built fails the target.

Each model checks its properties from every reachable state, with reset at any
edge.  Deadlock is checked as liveness: from every state a state must be
reachable in which ingress is open and one in which everything has drained.
A reset in mid-traffic is taken once in each path, so that the liveness checks
cannot reach those states through a reset.

.. list-table:: Model results (``make model``)
   :header-rows: 1

   * - Model
     - Checks
     - States
     - Time
     - Result
   * - dictionary
     - every code and hit or miss equal to a reference dictionary that applies
       the lookup rule of the interface record by record; the table (with an
       insert in flight applied) equal to the reference after every record,
       replacement bit included, so no insert is lost; way 1 bit 33 always 0;
       no read or insert during a clear; ingress closed in reset and clear;
       ingress opens and the pipeline drains
     - 111,498
     - 1 s
     - no error
   * - block sets
     - every read of a row pair below the row count finds the pair written by
       its own block and not overwritten; every header built from its own
       block's snapshot; blocks sent in sequence order; every update record of
       a block issued before its first header; no overflow of the update
       FIFO, the egress FIFO or the gather register; bank reads only in frame
       cycle 0; ingress opens and everything drains
     - 3,960,218
     - 128 s
     - no error

The dictionary model follows one unit cycle by cycle with the frame phase, the
ingress, field map, read, decision and insert stages, both ways of two sets,
the override of both ways, the replacement bit in way 0, and the clear after
reset and after a clear command.  Values 0 to 2 hash to set 0 and values 3 and
4 to set 1, so one set evicts and records in different sets meet in the
override.  Records arrive in every frame or with gaps, and the macros start
with arbitrary contents.  It leaves out the other units, which are identical
and independent, the update records and the row data.

The block-set model follows the fill pipeline at its fixed edges (snapshot at
A+3, packer at A+4, bank write at A+7, flush queue by A+8), the flush
sequencer with its slot choice and credit, the read pipeline, the gather
register, the egress FIFO, the port register and skid register, and an
``m_axis_tready`` that may change in every cycle.  A block closes at 2 rows
(one row pair) in place of 256, or earlier by the close marker.  It sends 2
column pairs in place of 8, each as a header slot and one read.  An update
beat holds one record and a pair two, a record misses in up to two columns,
and the update FIFO holds 4 beats, so that the reserve is exercised in the
model's small blocks.  A version with blocks of 4 rows did not finish within
five minutes and was cut down to 2 rows.  The model therefore leaves out
blocks of several row groups, the packing of eight records into a beat, the
row data, the summaries' values and the dictionary clear after reset.  Its
update reserve counts the complete pairs and the open pair with every record
in flight in whole pairs, without the split at a close and the checkpoints of
the packer's rule, and its packer completes a block's last pair at A+4 where
the RTL takes until A+7.  The exact reserve rule is covered by the testbench
only.

Decisions made in the models
  The models fixed these points, which the sections above state: the first
  clear write falls at the edge after the clear marker's decision, and a clear
  that starts at the decision edge meets the last insert on the same port;
  ingress reopens at the first slot whose ready is loaded after the last clear
  write; the override reaches back one frame only; the decision register may
  either load an empty entry or hold in a frame without a record, because a
  held miss writes back words that are already in the table; the update
  reserve is counted in whole pairs and must include the open pair, which the
  model shows by overflowing when the open pair is left out; the close reaches
  the flush queue after the packer has completed the block's last pair, and a
  close that reaches it at A+2 lets a header overtake its update records; a
  set is released at the issue of its block's last read.

No counterexample was found against the design as specified.  Copies of the
models with one fault each were seen to fail: without the override (wrong
code), with the replacement bit not flipped (table differs), with the clear
starting at the marker's decision edge (insert during a clear), with a clear
that never ends (ingress never opens), with the slot credit two beats short
(egress FIFO overflow), with the reserve one pair short or without the open
pair (update FIFO overflow), without the priority of update pairs or with the
close reaching the flush queue at A+2 (header before update records), with one
snapshot for both sets (wrong header), without the marker's pad write (read of
an unwritten pair), with a set released at its block's first read (a third
closed block), and with no slot issued while both sets are closed (neither
liveness property holds).  The checks on block order, on the gather register,
on the frame cycle of bank reads and on the packing of pairs were not tried
against a fault.
