=====================
Jwaneng-HCE interface
=====================

This document gives what is seen at the ports and registers of the ``hce``
block, complete enough to verify the block from its pins.  Cycle numbers count
rising edges of ``clk``.  An edge at which a handshake is sampled with both
valid and ready high is the edge of that transfer.

Ports
=====

The north edge holds the capture spine's pins in the order of the table below,
from west to east.  Inside each bus the bits run from bit 0 in the west.  The
committed pin list ``flow/hce.pins`` is the source of the order.

.. list-table:: North edge, west to east
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axis_tvalid``
     - in
     - 1
     - record valid
   * - ``s_axis_tready``
     - out
     - 1
     - record accepted at this edge when ``s_axis_tvalid`` is high
   * - ``s_axis_tdata``
     - in
     - 512
     - sixteen 32-bit fields, field f in bits 32f+31 to 32f
   * - ``m_axis_tdata``
     - out
     - 512
     - header, data or update beat
   * - ``m_axis_tuser``
     - out
     - 6
     - column in bits 3 to 0, beat kind in bits 5 and 4
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a block set
   * - ``m_axis_tvalid``
     - out
     - 1
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - beat accepted at this edge when ``m_axis_tvalid`` is high

.. list-table:: West edge
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk``
   * - ``lite_clk``
     - in
     - 1
     - register clock, 500 MHz, every rising edge coincides with a rising edge of ``clk``
   * - ``lite_rst_n``
     - in
     - 1
     - register reset, active low, synchronous to ``lite_clk``
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - byte address of the write
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - byte strobes
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - always OKAY (0)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - byte address of the read
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - always OKAY (0)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs, tied low in the RTL and driven by the chains after scan insertion

The ``s_axis_`` ports and ``m_axis_`` ports are on ``clk``.  The ``s_axil_``
ports are on ``lite_clk``.  Every output is driven by a register.  Every input
except ``m_axis_tready`` goes to a register.

Record ingress
==============

The frame
---------

The core runs on a two-cycle frame.  A phase register alternates between frame
cycle 0 and frame cycle 1 on every ``clk`` cycle outside core reset, and is
held at frame cycle 1 during core reset.
``s_axis_tready`` is high only in frame cycle 0, so at most one record is
accepted every two cycles, and a cycle in which ``s_axis_tready`` is high is
always a frame cycle 0.  Each frame cycle 0 is an ingress slot.

``s_axis_tready`` is low in an ingress slot when any of these holds:

- the core is in reset or clearing its dictionaries;
- the slot carries a close marker or a clear marker (see Commands);
- the next record would start a block in a block set that has not yet been
  read out completely;
- the update reserve no longer fits: counted in whole update pairs, the
  update FIFO and packing register could not take the open pair, the complete
  pairs still held, and the update records of every accepted record and of
  the record in this slot, each missing in every dictionary column (the exact
  rule is in the Jwaneng-HCE specification, section Update packer);
- two block closes are still in flight in the update packer.

With the DMA writer accepting every beat, only the first three occur, and a
record offered in every frame is accepted in every frame except during reset,
clear and command slots.

Record and block
----------------

Records are numbered in the order in which they are accepted.  Each record is
one row of the block that is filling.  A block closes after its 256th row, or
when a close marker reaches it.  Each closed block has a sequence number,
which is 0 for the first block closed after a core reset and counts up by one
for each closed block, modulo 65,536.  Blocks fill the two block sets in turn.

Field map
---------

Column j of a record takes the field named by the 4-bit map entry j.  Entries
0 to 7 are bits 4j+3 to 4j of ``MAP_LO``, and entries 8 to 15 are bits
4(j-8)+3 to 4(j-8) of ``MAP_HI``.  The registers hold shadow values, and a
commit copies both into the live map in one ``lite_clk`` cycle.  The core
copies the live map when it accepts the first record of each block, and uses
that copy for every row of the block.  The live map sampled is the one held
just before the edge of that record's transfer.

Dictionary columns
------------------

Columns 0 to ``NUM_DICT`` - 1 are dictionary columns.  Each has its own
dictionary of 256 sets of two ways.  A way holds a valid bit and a 32-bit
value, and each set has a replacement bit.

The set of a value v is s = hash(v), where bit i of s, for i from 0 to 7, is::

    s[i] = v[i] ^ v[8 + (i+7) mod 8] ^ v[16 + (i+6) mod 8] ^ v[24 + (i+5) mod 8]

That is, the four bytes of v are XORed after rotating byte b left by b bits.

For each record and each dictionary column, with w0 and w1 the two ways of set
s as left by all earlier records:

1. If w0 is valid and holds v, the code is 0 x 256 + s (hit).
2. Else, if w1 is valid and holds v, the code is 1 x 256 + s (hit).
3. Else the record misses.  The victim way is 0 if w0 is invalid, else 1 if
   w1 is invalid, else the way named by the replacement bit.  The victim way
   takes v and becomes valid, the replacement bit becomes the other way's
   number, the code is victim x 256 + s, and one update record is emitted.

A record's lookup sees the inserts of every earlier record.  A core reset and
a clear command make every way invalid and every replacement bit 0.

Summaries
---------

For each block and each of the 16 columns, the block keeps the unsigned
minimum and maximum of the column's raw 32-bit values over the block's rows.
Dictionary columns are summarized by their raw values, not their codes.

Column egress
=============

Beat kinds
----------

.. list-table:: ``m_axis_tuser``
   :header-rows: 1

   * - Bits 5 and 4
     - Kind
     - Bits 3 to 0
   * - 0
     - header
     - column
   * - 1
     - data
     - column
   * - 2
     - update
     - 0

Kind 3 is never sent.  ``m_axis_tlast`` is high only on the last data beat of
column 15 of a block.

.. list-table:: Header beat (32-bit words, word w in bits 32w+31 to 32w)
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 3 to 0
     - column
   * - 0
     - 8
     - encoding: 1 for a dictionary column, 0 for a raw column
   * - 1
     - 15 to 0
     - sequence number of the block
   * - 2
     - 8 to 0
     - row count, 1 to 256
   * - 3
     - 31 to 0
     - minimum raw value of the column in the block
   * - 4
     - 31 to 0
     - maximum raw value of the column in the block

Every other bit of a header beat is 0.

A data beat k (k from 0 to 15) of a column holds rows 16k to 16k+15 of the
block.  Word i holds row 16k+i: the raw value for a raw column, or the 9-bit
code zero-extended for a dictionary column.  Words of rows at or above the
block's row count are 0.

.. list-table:: Update record (64 bits, record i of a beat in bits 64i+63 to 64i)
   :header-rows: 1

   * - Bits
     - Content
   * - 31 to 0
     - value inserted
   * - 40 to 32
     - code given to the value
   * - 44 to 41
     - column
   * - 45
     - valid: 1 for a record, 0 for padding
   * - 53 to 46
     - row of the record that inserted the value, within its block
   * - 63 to 54
     - bits 9 to 0 of that block's sequence number

A padding record is 64 zero bits.

Order
-----

A closed block with at least one row is sent as 8 column pairs, c from 0 to 7.
Column pair c is the header of column 2c, the header of column 2c+1, then the
data beats in the order column 2c beat 0, column 2c+1 beat 0, column 2c beat
1, and so on to column 2c+1 beat 15.  A block is therefore 272 beats.  Blocks
are sent in the order of their sequence numbers, and a block's beats never mix
with another block's header or data beats.

Update records are packed eight to a beat, in the order in which they arise:
by record, and by column within a record.  Update beats are sent in pairs of
two consecutive beats (16 records).  When a block closes and its last pair is
not full, the pair is filled with padding records, so records of two blocks
never share a pair.  A block that closes with an empty pair sends no padding
pair.  Every update record of a block's rows is sent before that block's first
header beat.  Update pairs are sent between the beats of column pairs, or
between flushes, but never between the two header beats of a column pair and
never between data beat k of column 2c and data beat k of column 2c+1.  Apart
from these rules the position of update pairs among data beats depends on
timing, and a checker compares the header and data stream and the update
stream each in its own order.

Flush timing
------------

The egress sends a block in two-cycle slots.  A slot carries a header pair, a
read (data beat k of columns 2c and 2c+1), or an update pair.  A slot is
issued at the edge that ends a frame cycle 1.  While ``m_axis_tready`` has
been high in every cycle since the egress was last empty, the first beat of a
slot issued at edge t is presented from edge t+4 and the second from edge
t+5.  The flush read latency, from issue to the second beat
at the port register, is therefore 5 cycles for every read and every bank.

When a block closes at 256 rows while no earlier block waits or is being sent,
the first slot of its flush is issued at edge A+9, where A is the edge of the
transfer of its 256th record.  While ``m_axis_tready`` stays high, the slots of
the flush follow at every second edge without a gap, so that slot n of the
flush (counting every slot from the first, update pairs included) is issued at
A+9+2n and its second beat is presented from A+14+2n.  The same holds for a
block closed by a close marker, with A the edge that ends the marker's slot.

When ``m_axis_tready`` is low, slots are issued only while the egress can
store every beat in flight, and no beat is lost or repeated.

Commands
========

A command is written as a 1 to a bit of ``CONTROL``.  Let W be the edge of the
write's handshake.  A command is lost when a core reset acts at any edge from
W+1 to the edge that begins its slot, which includes every command written
while the core is in reset.

Flush
  The next ingress slot that begins at edge W+2 or later carries a close
  marker, and ``s_axis_tready`` is low in that slot.  Records accepted in
  earlier slots belong to the block that the marker closes.  If that block
  has no rows, the marker has no effect and nothing is sent.  A flush during
  another block's flush closes the filling block, which is sent after the
  other.

Clear
  From the next ingress slot that begins at edge W+2 or later,
  ``s_axis_tready`` stays low until the clear is finished.  Every record
  accepted before that slot completes its lookup and insert against the old
  dictionaries, and then every dictionary is cleared in 256 cycles.
  ``STATUS`` bit 0 is high from the clear's first slot until the edge after
  the last clear write, so a read at the edge at which ingress opens again
  returns 0.  A clear does not close the block.  A clear command whose slot
  begins before ingress opens again, after a clear or after a core reset, is
  ignored.

Commit
  At edge W both shadow map registers are copied into the live map.  A block
  whose first record is accepted at edge W or earlier uses the old live map,
  and one accepted at W+1 or later uses the new one.

A write that sets flush and clear together closes the block with the marker
first and then clears.  Commit in the same write takes effect at W as above.

Registers
=========

The register file is on ``lite_clk``.  Addresses are byte addresses, bits 1
and 0 are ignored, and every access is 32 bits wide.  Writes honour
``s_axil_wstrb`` byte by byte.  An address that is not listed reads as 0 and
ignores writes.  Bits that a register's row does not name read as 0.  Every
response is OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x48434501
     - block identifier and version
   * - 0x004
     - ``CONFIG``
     - RO
     - see content
     - bits 3 to 0 ``NUM_DICT``, bits 15 to 8 the column count 16, bits 23 to 16 the bank count 8
   * - 0x008
     - ``CONTROL``
     - WO
     - 0
     - bit 0 flush, bit 1 clear, bit 2 commit; reads as 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x00000001 during core reset
     - bit 0 the core is in reset or clearing, bit 1 the core is empty, bits 31 to 16 the sequence number of the next block to close, counted from the edge that accepts a block's 256th record or ends its marker slot
   * - 0x010
     - ``MAP_LO``
     - RW
     - 0x76543210
     - shadow map entries 0 to 7
   * - 0x014
     - ``MAP_HI``
     - RW
     - 0xFEDCBA98
     - shadow map entries 8 to 15
   * - 0x018
     - ``LIVE_LO``
     - RO
     - 0x76543210
     - live map entries 0 to 7
   * - 0x01C
     - ``LIVE_HI``
     - RO
     - 0xFEDCBA98
     - live map entries 8 to 15

The core is empty (``STATUS`` bit 1) when the filling block has no rows, no
closed block waits or is being sent, the update FIFO and egress FIFO are empty
and ``m_axis_tvalid`` is low.  ``STATUS`` is sampled from the core with a delay
of at most three ``clk`` cycles.

AXI4-Lite transfers
-------------------

The address and the data of a write are each transferred on their own
handshake, at the same edge or in either order, and the write is performed
once both have been transferred.  ``s_axil_awready`` and ``s_axil_wready`` are
high together in every cycle in which no write response is waiting, no half
of a write is held and the register file is not in reset.  After an address
handshake without its data, ``s_axil_awready`` is low and ``s_axil_wready``
stays high until the data are transferred, and after a data handshake without
its address the two are the other way round.  The register changes at the edge
at which the second half is transferred, or both together, and
``s_axil_bvalid`` rises in the next cycle and stays high until
``s_axil_bready``.  Both readies are low while the response waits.  A read is accepted when ``s_axil_arvalid`` and
``s_axil_arready`` are high, ``s_axil_arready`` is high in every cycle in which
no read response is waiting and the register file is not in reset, and
``s_axil_rvalid`` rises in the next cycle with the data.  A read returns the
value held just before the edge of its handshake, so a write at the same edge
is not seen.  A write and a read can be accepted at the same edge.

Resets
======

Both resets are synchronous and active low.  A reset acts from the first
rising edge of its clock at which its pin is sampled low.  At that edge the
domain's ready outputs are cleared, so no transfer completes in any cycle of
reset.  A transfer whose handshake is sampled at that same edge is completed
on the port but is discarded by the reset.

Core reset (``rst_n``)
  Minimum length two ``clk`` cycles, so that the reset register and every
  register it clears see it.  The reset empties the ingress, the dictionary
  pipelines, both block sets, the update FIFO and the egress, clears
  ``m_axis_tvalid`` and ``s_axis_tready`` at its first edge, and restarts the
  sequence number at 0.  When ``rst_n`` rises the core clears every
  dictionary in 256 cycles, and ``s_axis_tready`` stays low until the clear
  is finished, at most 270 cycles after the last edge at which ``rst_n`` was
  sampled low.  ``STATUS`` bit 0 is high until the edge after the last clear
  write, which is the edge at which ingress opens.  The header parser may hold
  a record on ``s_axis_tvalid`` through the reset, and the record is accepted
  in the first slot after the dictionary clear.  Commands written during the
  core reset are lost.  The register file, the shadow map and the live map are
  kept.

Register reset (``lite_rst_n``)
  Minimum length two ``lite_clk`` cycles.  The reset returns every register
  to its reset value and drops the transaction in progress:
  ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
  ``s_axil_bvalid`` and ``s_axil_rvalid`` are low from its first edge.  The
  core keeps the map that it copied at the start of the current block, and
  the next block copies the reset live map.  The shadow and live maps take
  their reset values at the second ``lite_clk`` edge of the reset, so a block
  whose first record is accepted at that edge or earlier uses the old live
  map.  Traffic on the stream ports goes on.

After either reset ends, the first transfer can complete at the first edge at
which the port's ready is high.  For the register file that is the second
``lite_clk`` edge after the last edge that sampled ``lite_rst_n`` low, because
the readies are loaded at the first one.  For ingress it is the first slot
after the dictionary clear.

A write whose handshake is sampled at the first edge of a register reset
changes no register and issues no command, and its response is dropped.  A
read at that edge loses its response.  ``s_axil_rdata`` has no reset and is
valid only with ``s_axil_rvalid``.
