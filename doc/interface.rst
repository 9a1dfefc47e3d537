=============================
Sliven-WCB Interface
=============================

1. Overview
===========

Sliven-WCB connects to four neighbours in a CXL 3 memory expander: the
CXL.mem transaction layer of the link on the west edge, the DRAM controller
on the east edge, the device's coherence engine on the north edge and the
register ring on the south edge. This document specifies everything that is
seen at those ports, fully enough to verify the block from. The function
behind the ports is described in the specification (``spec.rst``).

Every data interface is valid/ready. Addresses are line addresses, which are
bits 51 to 6 of the host physical address. Byte i of a 64-byte line is in
bits 8i+7 to 8i of its bus, and bit i of a byte enable or byte mask belongs
to byte i. A cycle is one period of the clock of the port. The message names
follow the Compute Express Link Specification, Revision 3.0, section 3.3
(CXL.mem).


2. Ports
========

Every port belongs to the clock named below its table. All outputs come
straight from flops.

2.1 M2S RwD in
--------------

The link layer delivers M2S RwD writes on the ports below.

==============  =====  =====  =====  =======================================
Name            Dir    Width  Edge   Meaning
==============  =====  =====  =====  =======================================
``rwd_valid``   in     1      west   Write present
``rwd_ready``   out    1      west   Block accepts a write
``rwd_addr``    in     46     west   Line address
``rwd_tag``     in     16     west   Tag, returned in the NDR
``rwd_opcode``  in     4      west   Opcode (section 4.1)
``rwd_ldid``    in     4      west   LD-ID, returned in the NDR
``rwd_data``    in     512    west   Line data
``rwd_be``      in     64     west   Byte enable
==============  =====  =====  =====  =======================================

The ports are on ``clk``.

2.2 BIRsp in
------------

The link layer delivers the host's BIRsp messages on the ports below.

=================  =====  =====  =====  ====================================
Name               Dir    Width  Edge   Meaning
=================  =====  =====  =====  ====================================
``birsp_valid``    in     1      west   BIRsp present
``birsp_ready``    out    1      west   Block accepts a BIRsp
``birsp_bitag``    in     12     west   BITag of the BISnp answered
``birsp_opcode``   in     4      west   Opcode (section 4.5)
=================  =====  =====  =====  ====================================

The ports are on ``clk``. ``birsp_ready`` is high whenever the core is out
of reset, so this port never stalls.

2.3 Flits out
-------------

The block sends NDR and BISnp messages to the link layer in 256-byte flits,
as four 512-bit beats, on the ports below.

==============  =====  =====  =====  =======================================
Name            Dir    Width  Edge   Meaning
==============  =====  =====  =====  =======================================
``flit_valid``  out    1      west   Beat present
``flit_ready``  in     1      west   Link layer accepts a beat
``flit_data``   out    512    west   Beat data (section 4.6)
``flit_last``   out    1      west   Fourth beat of a flit
==============  =====  =====  =====  =======================================

The ports are on ``clk``.

2.4 Snoop requests in
---------------------

The coherence engine requests back-invalidate snoops on the ports below.

==============  =====  =====  =====  =======================================
Name            Dir    Width  Edge   Meaning
==============  =====  =====  =====  =======================================
``snp_valid``   in     1      north  Snoop request present
``snp_ready``   out    1      north  Block accepts a snoop request
``snp_addr``    in     46     north  Line address
``snp_opcode``  in     4      north  BISnp opcode, passed on unchanged
==============  =====  =====  =====  =======================================

The ports are on ``clk``.

2.5 Lines to DRAM
-----------------

The block writes merged lines to the DRAM controller on the ports below.

==============  =====  =====  =====  =======================================
Name            Dir    Width  Edge   Meaning
==============  =====  =====  =====  =======================================
``dram_valid``  out    1      east   Line present
``dram_ready``  in     1      east   DRAM controller accepts the line
``dram_addr``   out    46     east   Line address
``dram_data``   out    512    east   Line data
``dram_mask``   out    64     east   Byte mask, bit i set writes byte i
==============  =====  =====  =====  =======================================

The ports are on ``clk``.

2.6 Lookup
----------

The DRAM controller presents the line of every other DRAM access on the
lookup ports below (section 6).

=====================  =====  =====  =====  ================================
Name                   Dir    Width  Edge   Meaning
=====================  =====  =====  =====  ================================
``dram_lkp_valid``     in     1      east   Lookup present
``dram_lkp_ready``     out    1      east   A lookup slot is free, the block
                                            accepts a lookup
``dram_lkp_addr``      in     46     east   Line address
``dram_lkp_id``        in     2      east   Lookup id
``dram_lkp_done``      out    1      east   A lookup is complete, one-cycle
                                            pulse
``dram_lkp_done_id``   out    2      east   Id of the completed lookup
=====================  =====  =====  =====  ================================

The ports are on ``clk``.

2.7 Register ring
-----------------

The block is one node of a daisy-chained register ring, with the ports below.

===================  =====  =====  =====  ==================================
Name                 Dir    Width  Edge   Meaning
===================  =====  =====  =====  ==================================
``ring_in_valid``    in     1      south  Packet present from the previous
                                          node
``ring_in_ready``    out    1      south  Node accepts the packet
``ring_in_data``     in     48     south  Packet (section 7.1)
``ring_out_valid``   out    1      south  Packet present for the next node
``ring_out_ready``   in     1      south  Next node accepts the packet
``ring_out_data``    out    48     south  Packet
``ring_node_id``     in     6      south  Node number, a static strap
===================  =====  =====  =====  ==================================

The ports are on ``ring_clk``. ``ring_node_id`` must be constant while the
block is out of reset, and every node on one ring needs its own number.

2.8 Clocks and resets
---------------------

The clock and reset pins are listed below.

===============  =====  =====  =====  ======================================
Name             Dir    Width  Edge   Meaning
===============  =====  =====  =====  ======================================
``clk``          in     1      south  Core clock, 1.1 GHz
``rst_n``        in     1      south  Core reset, active low
``ring_clk``     in     1      south  Ring clock, 100 MHz, asynchronous to
                                      ``clk``
``ring_rst_n``   in     1      south  Ring reset, active low
===============  =====  =====  =====  ======================================

Both resets may be asserted at any time, asynchronously. Each is taken
through a two-flop synchronizer in its own domain, so a pulse is seen for
certain when it is at least 1 ns long on ``rst_n`` and at least 11 ns long on
``ring_rst_n``. ``clk`` runs during reset. ``ring_clk`` must run at its
100 MHz whenever ``rst_n`` is asserted or released, because the core leaves
reset only after the ring side has seen the reset (section 8.2). With
``ring_clk`` stopped, the core stays in reset.

2.9 Test
--------

The test pins are listed below.

===============  =====  =====  =====  ======================================
Name             Dir    Width  Edge   Meaning
===============  =====  =====  =====  ======================================
``scan_en``      in     1      south  Shift enable, also opens every clock
                                      gate
``scan_mode``    in     1      south  Test mode, bypasses the reset
                                      synchronizers and holds the macros off
``scan_in``      in     9      south  Chain inputs
``scan_out``     out    9      south  Chain outputs
===============  =====  =====  =====  ======================================

Chains 0 to 7 are on ``clk`` and chain 8 is on ``ring_clk``. ``scan_en`` and
``scan_mode`` must be low in functional operation.


3. Transfers
============

Every valid/ready interface follows the rules below.

1. A transfer takes place at the rising edge of the port's clock that ends a
   cycle in which valid and ready are both high.
2. Once a source raises valid, it keeps valid high and the payload stable
   until the transfer. The only exception is a reset of the source's own
   domain (section 8).
3. Ready may rise and fall whether or not valid is high. A source raises
   valid without waiting for ready.
4. No port accepts a transfer while the logic behind it is in reset. While
   its domain is in reset, every ready output of the block is low, and
   ``flit_valid``, ``dram_valid``, ``dram_lkp_done`` and ``ring_out_valid``
   are low.
5. Inputs are sampled only at a transfer. ``dram_lkp_done`` is the one
   output without a ready, and the DRAM controller takes every pulse of it.


4. Messages
===========

4.1 RwD
-------

Each RwD carries a line address, 64 bytes of data, a byte enable, a tag, an
LD-ID and an opcode. The opcodes are listed below.

==========  ============  ==================================================
Opcode      Name          Handling
==========  ============  ==================================================
``4'h1``    MemWr         Written under its byte enable
``4'h2``    MemWrPtl      Written under its byte enable
other       none          Not written, completed with the error opcode
==========  ============  ==================================================

A write with a zero byte enable is handled like any other write. It takes its
place in the combine buffer, and its line can reach DRAM with a zero mask.

4.2 NDR
-------

Every accepted RwD gets exactly one NDR. The 32-bit NDR word is laid out as
below.

===========  ==========  ====================================================
Bits         Field       Value
===========  ==========  ====================================================
[31:24]      reserved    zero
[23:8]       tag         ``rwd_tag`` of the write
[7:4]        LD-ID       ``rwd_ldid`` of the write
[3:0]        opcode      ``4'h0`` Cmp, ``4'hF`` error (opcode not a write)
===========  ==========  ====================================================

4.3 BISnp
---------

Every accepted snoop request gets exactly one BISnp. A BISnp carries the
opcode of its snoop request (4 bits), a BITag (12 bits) and the line address
(46 bits).

4.4 BITag
---------

The block forms the BITag of a BISnp from its tracker entry, as below.

===========  ============  ==================================================
Bits         Field         Value
===========  ============  ==================================================
[11:7]       index         Tracker entry, 0 to 23
[6:2]        generation    Allocations of the entry since the core reset,
                           modulo 32 (1 on the first)
[1:0]        epoch         Core resets alone since power-on, modulo 4
===========  ============  ==================================================

4.5 BIRsp
---------

The BIRsp opcodes are listed below. The three valid opcodes have the same
effect.

==========  ===========
Opcode      Name
==========  ===========
``4'h0``    BIRspI
``4'h1``    BIRspS
``4'h2``    BIRspE
==========  ===========

A BIRsp is applied only if all of the following hold:

* its opcode is one of the three above,
* its index is below 24,
* its tracker entry is busy,
* the beat carrying the entry's BISnp has been accepted on the flit port,
* its generation and epoch equal the entry's.

Every other BIRsp is accepted, dropped and counted in ``BIRSP_DROPPED``. An
applied BIRsp frees its entry, and the writes held for it go on to DRAM. A
BIRsp accepted two or more cycles after the beat carrying its BISnp passes
the fourth check, and one accepted two or more cycles before that beat fails
it. Within one cycle of the beat either outcome can occur.

4.6 Flit layout
---------------

A flit holds 256 bytes, numbered 0 to 255. Beat k (k = 0 to 3) carries bytes
64k to 64k+63, and byte b of a beat is in ``flit_data[8b+7:8b]``. The bytes
are used as below.

================  ======  =====================  ===========================
Flit bytes        Beat    ``flit_data`` bits     Content
================  ======  =====================  ===========================
0 and 1           0       [15:0]                 Header
2 to 15           0       [127:16]               Slot 0 (112 bits)
16 to 63          0       [511:128]              Slots 1 to 3
64 to 127         1       [511:0]                Slots 4 to 7
128 to 191        2       [511:0]                Slots 8 to 11
192 to 239        3       [383:0]                Slots 12 to 14
240 and 241       3       [399:384]              Reserved for the link
                                                 layer, zero
242 to 255        3       [511:400]              Zero, for the link layer's
                                                 CRC and FEC
================  ======  =====================  ===========================

Slot s (s = 1 to 14) occupies bytes 16s to 16s+15. Its bit i is in
``flit_data[128m+i]`` of beat s/4 (rounded down), where m is s modulo 4.
Bit i of slot 0 is in ``flit_data[16+i]`` of beat 0, for i below 112. Every
unused bit of a flit is zero.

4.7 Flit header
---------------

The header fields are listed below.

===========  ===============  ==============================================
Bits         Field            Value
===========  ===============  ==============================================
[15:8]       sequence         0 for the first flit after a core reset, one
                              more for each flit, modulo 256
[7:4]        format           ``4'h1``
[3:0]        reserved         zero
===========  ===============  ==============================================

The header carries no slot count. Which slots are used is seen from their
kinds (section 4.8).

4.8 Slots
---------

Every slot starts with a 4-bit kind, in bits [3:0]. Kind 0 is an empty slot,
kind 1 holds up to three NDRs and kind 2 holds one BISnp. Other kinds are not
used. The NDR slot is laid out as below.

===========  ===============  ==============================================
Slot bits    Field            Value
===========  ===============  ==============================================
[3:0]        kind             1
[5:4]        count            n, 1 to 3
[7:6]        reserved         zero
[39:8]       NDR word 0       first NDR
[71:40]      NDR word 1       second NDR if n is 2 or more, else zero
[103:72]     NDR word 2       third NDR if n is 3, else zero
===========  ===============  ==============================================

The BISnp slot is laid out as below.

===========  ===============  ==============================================
Slot bits    Field            Value
===========  ===============  ==============================================
[3:0]        kind             2
[7:4]        opcode           ``snp_opcode`` of the snoop request
[19:8]       BITag            section 4.4
[65:20]      address          line address
===========  ===============  ==============================================

All other bits of a slot are zero. Both layouts fit in the 112 bits of slot 0.

Slots are filled by the rules below.

1. Each slot is empty or used independently of the others. A flit can have
   empty slots between used ones, and a beat with no message has only empty
   slots.
2. Messages are in stream order by slot index across the flit, and by NDR
   word within a slot. A message that becomes eligible while a flit is in
   progress can go into a later beat of that flit.
3. A beat holds at most one BISnp, so a flit holds at most four.

4.9 Lines to DRAM
-----------------

A transfer on the DRAM port writes the bytes of ``dram_data`` whose bits are
set in ``dram_mask`` to the line ``dram_addr``. A mask bit is set exactly
for the bytes enabled by at least one write merged into that transfer since
its combine entry was allocated. The bytes whose mask bit is clear carry any
value.

The block holds up to 36 lines, one per combine entry. A line held in the
block is sent to DRAM for one of the reasons below, and otherwise stays in
the block.

1. A snoop or a lookup of the line, or the applied BIRsp that releases it.
2. The line is written whole, that is, a single write with all 64 byte
   enables set was allocated or merged into its entry. Partial writes that
   together enable every byte do not count.
3. ``IDLE_TIMEOUT`` is not zero, and the number of cycles that it held at
   the line's last write has passed since that write, so a new value applies
   to lines written after the change. While it is zero no line drains by
   this rule, and a line last written while it was zero counts as idle
   1,024 cycles after that write. Let T be the value that
   ``IDLE_TIMEOUT`` held at the line's last write (1,024 if it was 0). With
   ``IDLE_TIMEOUT`` not zero from T cycles after that write on,
   ``dram_ready`` high and no other line waiting to drain by rules 1 to 3
   or as an aged line by rule 4,
   the line is accepted at most T+7 cycles after its last write's transfer
   when that write did not wait in the port, and at most T cycles after
   the flit beat that carries its NDR in every case.
4. It is the oldest open line, and the live entries exceed ``HIGH_WATER``,
   or a write waits for a free entry, or 95 lines have been opened after it
   while it stayed open (aged). An aged line drains ahead of every other
   line. Up to five more of the oldest open lines can drain
   than the excess over ``HIGH_WATER``, and a write that waits for a free
   entry can make up to eight of them drain with ``dram_ready`` high,
   because a chosen line stays live until DRAM accepts it. While the live entries exceed ``HIGH_WATER`` or a write waits,
   another open line can drain in place of the oldest one when that cannot
   be taken, so each line that has left ahead of the oldest one, by another
   rule or in its place, can let one more line leave out of allocation
   order (specification 2.8).
5. ``CONTROL`` bit 0 (flush) is set.


5. Message order
================

5.1 Order in the flit stream
----------------------------

The stream order of messages is the order of flits, then of slots within a
flit, then of NDR words within a slot. Messages leave in the order in which
the block decided them. The rules below follow from that and can be checked
exactly.

1. NDRs appear in RwD acceptance order. BISnps appear in snoop acceptance
   order.
2. For a BISnp(S) to line X, every write (MemWr or MemWrPtl) to X whose NDR
   comes before BISnp(S) in the stream has been accepted on the DRAM port
   (its bytes in a ``dram_*`` transfer of X) before the beat carrying
   BISnp(S) is accepted.
3. Every write to X whose NDR comes after BISnp(S) reaches DRAM only after
   the applied BIRsp of S was accepted at the BIRsp port.
4. A write and a snoop to one line presented in the same cycle, with both
   ingress buffers empty, are decided snoop first, so the write's NDR comes
   after the BISnp. Accepted in different cycles with no stall in between,
   they are decided in acceptance order.
5. Order holds per byte. The values that DRAM transfers write to one byte
   follow the order of the writes' NDRs, so a transfer never writes a byte
   with a value older than one already written to it. Every byte enabled by
   a completed write reaches DRAM in a transfer whose mask has that byte set
   and which holds that write's value or a later write's. Two transfers of
   one line are in allocation order. A transfer need not hold the latest
   completed write's byte, because with ``dram_ready`` low an older entry of
   the line can still wait while the NDR of a newer write to it leaves.
   After the writes stop and the idle timeout has passed (``IDLE_TIMEOUT``
   not zero), DRAM holds the merge of all completed writes.
6. ``dram_mask`` bit i is set only for bytes written since the entry was
   allocated.
7. For each line, BISnps and applied BIRsps alternate. A second BISnp to a
   line is not sent before the applied BIRsp of the first was accepted.

5.2 Latency and rates
---------------------

Without contention, the beat carrying a write's NDR is accepted at most 14
cycles after the write's RwD transfer. Without contention means that the
completion and snoop queues are empty when the write is accepted, no
earlier write waits for a combine entry, a combine entry can be allocated to
the write or its line has an entry that takes the merge, ``flit_ready`` is
high throughout and no snoop is pending.

With ``flit_ready`` and ``dram_ready`` high, the block accepts one RwD per
cycle while a combine entry can be allocated and, under load, sends one flit
every four cycles. Once a flit has started, its beats leave in consecutive
cycles while ``flit_ready`` is high, and ``flit_valid`` stays high until the
beat with ``flit_last`` is accepted. A flit starts as soon as a message is
eligible and is sent partly filled rather than held back. Every flit carries
at least one message.


6. Lookup port
==============

6.1 Lookups
-----------

The DRAM controller presents the line address of every access to DRAM other
than the block's own writes (host reads, device reads and writes by the
coherence engine) on the lookup port, and performs the access only after the
block signals the lookup's completion on ``dram_lkp_done``. The block has
four lookup slots, and each lookup completes on its own. A lookup is taken by
an ordinary transfer, at most one per cycle, and ``dram_lkp_ready`` (from a
flop) is high while a slot is free. A lookup that waits for a BIRsp therefore
holds back only its own access.

Let t be the cycle of a lookup's transfer. The block behaves as below.

1. In cycle t+1 the block compares the line with every live combine
   entry, every busy tracker entry and every snoop that waits in the snoop
   port. The lookup waits for those of its line.
2. The lookup is complete when each of its combine entries has been accepted
   on the DRAM port, and when each of its snoops, decided or still waiting,
   has had its BIRsp applied and the entry released by that BIRsp, if any,
   has been accepted on the DRAM port.
3. The block then pulses ``dram_lkp_done`` for one cycle with the lookup's
   id on ``dram_lkp_done_id``. With nothing to wait for, the pulse is in
   cycle t+3. At most one lookup completes per cycle, and a lookup that is
   complete in the same cycle as others can wait a few cycles for its pulse.
   Lookups complete in any order.
4. Every write whose NDR beat was accepted on the flit port before cycle t
   has been accepted on the DRAM port before the done pulse. A write whose
   NDR beat is accepted in cycle t or later, and a snoop whose transfer
   takes place in cycle t or later, may or may not be waited for. The order
   is free.
5. A lookup of a line under snoop completes only after that snoop's applied
   BIRsp and after the entry that the BIRsp releases has been accepted on
   the DRAM port. This is how the coherence engine learns that a snoop has
   completed. The done pulse of a lookup of the line shows that the host's
   BIRsp has been applied and that the host's write-back is in DRAM, given
   rule 3 of section 10.
6. The slot is free again after its done pulse.
7. A core reset drops every outstanding lookup without a done pulse, and all
   four ids are free after it. The lines that those accesses waited for are
   lost in the reset (section 8.1).

6.2 Rules for the DRAM controller
---------------------------------

The block relies on the DRAM controller for the rules below.

1. Every outstanding lookup has its own id on ``dram_lkp_id``. An id is
   used again only after the done pulse that carries it.
2. ``dram_ready`` must never depend on lookups or on accesses that wait for
   a lookup, so the controller keeps space for the block's lines. A lookup
   can wait for a line on ``dram_*``, and otherwise the block and the
   controller wait on each other for ever.
3. The controller keeps its own order. An access performed after a done
   pulse sees every line that the controller accepted on ``dram_*`` before
   that pulse.


7. Register ring
================

7.1 Packet
----------

A ring packet is 48 bits, laid out as below.

===========  ===========  ===================================================
Bits         Field        Value
===========  ===========  ===================================================
[47:42]      node         Node number of the request and of its response
[41:40]      kind         0 read request, 1 write request, 2 read response,
                          3 write response
[39]         error        Set in a response whose access failed, zero in a
                          request
[38:32]      address      Register word address
[31:0]       data         Write data in a write request and its response,
                          read data in a read response, zero in a read
                          request
===========  ===========  ===================================================

7.2 Node behaviour
------------------

The node handles packets as below.

1. A request (kind 0 or 1) whose node field equals ``ring_node_id`` is
   consumed. Its response, with the same node and address and with kind plus
   2, is sent in its place.
2. Every other packet, a request for another node or any response, is
   forwarded unchanged.
3. Packets leave in arrival order. One packet is in the node at a time, and
   ``ring_in_ready`` is low while the node holds a packet that it cannot yet
   send or while it waits for the core.
4. A read or write to an unmapped address, and a write to a read-only
   register, is answered with the error flag set. The write is not performed
   and the read data is zero.
5. While the node sees the core in reset, a request for this node is
   answered two ``ring_clk`` cycles after the node takes it, with the error
   flag set, read data zero and the write not performed.
6. With the core running and ``ring_out_ready`` high, a request for this node
   is answered within 16 ring_clk cycles of its acceptance.

A register read returns the register's value at some cycle between the
request's acceptance and its response. A register write takes effect in the
core at some cycle in that interval. The order of a register access against
traffic at the other ports is free.

7.3 Register map
----------------

The registers are 32 bits wide, at word addresses. The map is below. Every
address not listed is unmapped.

=======  ===================  ======  ======================  ===============================================
Addr     Name                 Access  Reset                   Meaning
=======  ===================  ======  ======================  ===============================================
0x00     ``ID``               RO      ``32'h5743_4201``       Block identity and version
0x01     ``CONTROL``          RW      0                       Bit 0 flush, drain every open line while set
0x02     ``IDLE_TIMEOUT``     RW      64                      Bits [9:0], cycles since a line's last write
                                                              before it drains (section 4.9), 0 stops the
                                                              timeout of every line while it is set
0x03     ``HIGH_WATER``       RW      28                      Bits [5:0], live entries above which the
                                                              oldest open line drains
0x04     ``STATUS``           RO      ``32'h0003_0000``       Occupancy (section 7.4)
0x05     ``EPOCH``            RO      0 at power-on           Bits [1:0], current BITag epoch
0x08     ``WRITES``           RO      0                       RwD transfers accepted, every opcode
0x09     ``SNOOPS``           RO      0                       Snoop requests accepted
0x0A     ``BIRSP_DROPPED``    RO      0                       BIRsps dropped
0x0B     ``DRAINS``           RO      0                       Lines accepted on the DRAM port
0x0C     ``BAD_OPCODE``       RO      0                       RwD transfers with an opcode other than
                                                              MemWr or MemWrPtl
0x0D     ``FLITS``            RO      0                       Flits sent (beats with ``flit_last`` accepted)
0x0E     ``LOOKUPS``          RO      0                       Lookups completed (done pulses)
=======  ===================  ======  ======================  ===============================================

Every core register except ``EPOCH`` is cleared by a core reset. Bits not
named above read as zero and are ignored on a write. The counters are 32 bits
and wrap. ``WRITES``, ``SNOOPS`` and ``BAD_OPCODE`` count at the transfer,
so a write with a bad opcode is counted in both ``WRITES`` and
``BAD_OPCODE``. A counter read while traffic flows can lag the ports by the
pipeline depth, and the counters are exact once the block is idle.

7.4 STATUS
----------

The fields of ``STATUS`` are listed below.

===========  ==============================================================
Bits         Field
===========  ==============================================================
[5:0]        Live combine entries, 0 to 36
[12:8]       Busy tracker entries
[16]         Completion queue empty, set when the packer has taken every NDR
[17]         Snoop queue empty, set when the packer has taken every BISnp
[18]         At least one lookup slot busy
===========  ==============================================================

An NDR or BISnp in a beat not yet accepted on the flit port counts as taken.


8. Resets
=========

8.1 Each reset alone and both together
--------------------------------------

What each reset does is given below.

+------------------------------------------+----------------------------------------------------------+
| Reset                                    | Effect                                                   |
+==========================================+==========================================================+
| Core reset alone (``rst_n`` low,         | Every core port stops accepting, and ``flit_valid``,     |
| ``ring_rst_n`` high)                     | ``dram_valid`` and ``dram_lkp_done`` are low, from the   |
|                                          | first cycle of the core reset until the cycle after it   |
|                                          | ends. Combine buffer, tracker, queues, packer and core   |
|                                          | registers are cleared (section 7.3). Lines not yet       |
|                                          | accepted on the DRAM port are lost, even if their        |
|                                          | completions were sent. A flit in progress ends without   |
|                                          | ``flit_last``. Outstanding lookups are dropped (section  |
|                                          | 6.1). The epoch counts up by one when the reset ends.    |
|                                          | The ring node keeps forwarding and answers its own       |
|                                          | requests as given in section 8.2.                        |
+------------------------------------------+----------------------------------------------------------+
| Ring reset alone (``ring_rst_n`` low,    | The ring node returns to idle, and a packet inside it is |
| ``rst_n`` high)                          | lost. ``ring_in_ready`` and ``ring_out_valid`` are low.  |
|                                          | The core keeps running with all its state and its epoch. |
|                                          | A register write that the core was handling may or may   |
|                                          | not be performed, and no response is sent for it.        |
+------------------------------------------+----------------------------------------------------------+
| Both together                            | Everything is cleared and the epoch is 0. Any overlap of |
|                                          | the two reset pins (``rst_n`` and ``ring_rst_n`` both    |
|                                          | low) counts as both together, that is, as a power-on     |
|                                          | (section 10). An overlap of at least 1 ns, with          |
|                                          | ``ring_rst_n`` low for its full width (section 2.8), is  |
|                                          | seen for certain. A shorter overlap, or pins that miss   |
|                                          | each other by less than 1 ns, can be taken either way.   |
+------------------------------------------+----------------------------------------------------------+

A domain enters reset at most four cycles of its clock after its reset pin
falls, and a transfer in those cycles can be lost with the reset or
completed.

8.2 Timing
----------

The internal core reset is held for at least 32 ``clk`` cycles after the
synchronized ``rst_n`` rises, and it ends only once the ring side has seen
it and acknowledged it. Even a 1 ns pulse on ``rst_n`` is therefore a full
core reset that the ring side sees. With ``ring_clk`` running, the ready
outputs (``rwd_ready``, ``birsp_ready``, ``snp_ready``, ``dram_lkp_ready``)
rise at least 32 and at most 40 ``clk`` periods after ``rst_n`` rises. A
transfer in the first cycle in which a ready output is high is accepted
normally. A flit started after the reset is whole and its sequence number
is 0.

A pulse on ``rst_n`` that falls within 30 ``clk`` periods after the previous
rise extends the core reset under way and is not counted again in the epoch.
A later pulse can start a new core reset, which is counted, even before the
ready outputs have risen.

A ring access for this node that meets a core reset is answered either
normally, with read data from before the reset, or with the error flag,
depending on the phase of the two clocks. A register write is lost in both
cases, because the reset clears every core register. The order is free.
After its reset, the core ignores a ring request until it has seen the
request low once, so an access from before the reset is never performed
after it. A request that the node takes within 3 ``ring_clk`` periods after
the core's ready outputs rise can still be answered with the error flag,
while the ring side's view of the core settles.

After a ring reset, ``ring_in_ready`` stays low for the first 4
``ring_clk`` cycles after the synchronized ring reset ends, until the node's
view of the core has settled. It rises at most 7 ``ring_clk`` periods after
``ring_rst_n`` rises, and the first request taken after that is answered
normally when the core is running.


9. Requests that meet
=====================

Where two requests can meet on one line or one resource, the outcome is
given below. Where it says that the order is free, every outcome allowed by
sections 5 and 6 can occur.

9.1 Writes and snoops
---------------------

The cases of writes and snoops to one line X are listed below.

+------------------------------------------+----------------------------------------------------------+
| Case                                     | Outcome                                                  |
+==========================================+==========================================================+
| Write and snoop presented in the same    | Snoop decided first. BISnp(S) comes before NDR(W), and W |
| cycle, both ingress buffers empty        | reaches DRAM only after the applied BIRsp of S.          |
+------------------------------------------+----------------------------------------------------------+
| Write accepted one cycle before the      | Write decided first. NDR(W) comes before BISnp(S), and W |
| snoop, no stall between                  | is in DRAM before the beat carrying BISnp(S) is          |
|                                          | accepted.                                                |
+------------------------------------------+----------------------------------------------------------+
| Snoop accepted one cycle before the      | Snoop decided first, as in the first row                 |
| write, no stall between                  |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Write and snoop with a stall of either   | Order free. Rules 2 and 3 of section 5.1 hold for the    |
| port between                             | order that the stream shows.                             |
+------------------------------------------+----------------------------------------------------------+
| Write to X while X is under snoop        | Completed at once (NDR not delayed), data held until the |
|                                          | applied BIRsp                                            |
+------------------------------------------+----------------------------------------------------------+
| Second snoop to X while the first awaits | Waits. It is decided in or after the cycle in which the  |
| its BIRsp                                | first one's BIRsp is applied.                            |
+------------------------------------------+----------------------------------------------------------+
| Two writes to X                          | Merged in acceptance order, the later bytes win          |
+------------------------------------------+----------------------------------------------------------+
| Two combine entries of X (the older one  | Reach DRAM in allocation order                           |
| draining)                                |                                                          |
+------------------------------------------+----------------------------------------------------------+

9.2 BIRsps
----------

The cases of a BIRsp for snoop S to line X are listed below.

+------------------------------------------+----------------------------------------------------------+
| Case                                     | Outcome                                                  |
+==========================================+==========================================================+
| BIRsp and a write to X in the same cycle | Order free. The write is held until the BIRsp or not     |
| or in adjacent cycles                    | held at all, and either way reaches DRAM after the BIRsp |
|                                          | is accepted.                                             |
+------------------------------------------+----------------------------------------------------------+
| BIRsp and a new snoop to X in the same   | The snoop is taken without waiting. Its BISnp leaves     |
| cycle                                    | after the released writes to X are in DRAM. The tracker  |
|                                          | index that it gets is free.                              |
+------------------------------------------+----------------------------------------------------------+
| BIRsp, a write and a new snoop to X in   | BIRsp first, then the snoop, then the write. The write   |
| the same cycle                           | is held for the new snoop.                               |
+------------------------------------------+----------------------------------------------------------+
| Duplicate or late BIRsp                  | Dropped unless it matches a busy entry by index,         |
|                                          | generation and epoch (section 4.5)                       |
+------------------------------------------+----------------------------------------------------------+
| BIRsp near the beat of its BISnp         | With the other checks passing, applied two or more       |
|                                          | cycles after the beat, dropped two or more cycles before |
|                                          | it, free within one cycle                                |
+------------------------------------------+----------------------------------------------------------+

9.3 Lookups
-----------

The cases of a lookup of line X, taken in cycle t, are listed below.

+------------------------------------------+----------------------------------------------------------+
| Case                                     | Outcome                                                  |
+==========================================+==========================================================+
| X has no live combine entry, no busy     | Done pulse in cycle t+3 (section 6.1)                    |
| tracker entry and no snoop waiting in    |                                                          |
| the snoop port                           |                                                          |
+------------------------------------------+----------------------------------------------------------+
| X has open or draining entries           | Done after the last of them is accepted on the DRAM port |
+------------------------------------------+----------------------------------------------------------+
| X is under snoop, with or without a held | Done after the applied BIRsp and after the released      |
| entry                                    | entry, if any, is accepted on the DRAM port              |
+------------------------------------------+----------------------------------------------------------+
| Write to X whose NDR beat was accepted   | Waited for                                               |
| before cycle t                           |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Write to X whose NDR beat is accepted in | Order free                                               |
| cycle t or later                         |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Snoop to X accepted before cycle t and   | Done after its applied BIRsp and after the released      |
| still waiting in the snoop port          | entry, if any, is accepted on the DRAM port              |
+------------------------------------------+----------------------------------------------------------+
| Snoop to X accepted in cycle t or later  | Order free                                               |
+------------------------------------------+----------------------------------------------------------+
| Entry of X accepted on the DRAM port in  | Counts as accepted                                       |
| cycle t+1 or earlier                     |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Lookups of other lines behind a lookup   | Taken while a slot is free, and completed without        |
| that waits                               | waiting for it                                           |
+------------------------------------------+----------------------------------------------------------+
| Four lookups outstanding                 | ``dram_lkp_ready`` low until a slot is free              |
+------------------------------------------+----------------------------------------------------------+
| Core reset with lookups outstanding      | Dropped without a done pulse (section 6.1)               |
+------------------------------------------+----------------------------------------------------------+

9.4 Full resources
------------------

The effect of each full resource is listed below. Every other port keeps
working.

+------------------------------------------+----------------------------------------------------------+
| Resource                                 | Outcome                                                  |
+==========================================+==========================================================+
| Completion queue (fewer than two free    | Writes stall, and ``rwd_ready`` falls when the skid      |
| places)                                  | buffer is full.                                          |
+------------------------------------------+----------------------------------------------------------+
| No free combine entry                    | Writes that need a new entry wait, and the oldest open   |
|                                          | line drains (section 4.9). Merges go on, each taking two |
|                                          | cycles of the write port.                                |
+------------------------------------------+----------------------------------------------------------+
| Tracker (24 busy entries)                | Snoops wait, and ``snp_ready`` falls when the skid       |
|                                          | buffer is full.                                          |
+------------------------------------------+----------------------------------------------------------+
| Snoop queue                              | Cannot fill, since at most 24 of its 64 rows are used.   |
+------------------------------------------+----------------------------------------------------------+
| Lookup slots (four busy)                 | ``dram_lkp_ready`` is low.                               |
+------------------------------------------+----------------------------------------------------------+
| ``dram_ready`` low                       | Drains stop. Writes stall once the entries run out, and  |
|                                          | lookups and BISnps that wait for their lines' entries    |
|                                          | wait.                                                    |
+------------------------------------------+----------------------------------------------------------+
| ``flit_ready`` low                       | Messages wait. Writes stall once the completion queue is |
|                                          | full.                                                    |
+------------------------------------------+----------------------------------------------------------+
| ``ring_out_ready`` low                   | The node holds its packet and ``ring_in_ready`` falls.   |
+------------------------------------------+----------------------------------------------------------+

9.5 Ring packets
----------------

The cases of ring packets are listed below.

+------------------------------------------+----------------------------------------------------------+
| Case                                     | Outcome                                                  |
+==========================================+==========================================================+
| Request for this node                    | Consumed, response sent in its place                     |
+------------------------------------------+----------------------------------------------------------+
| Request for another node                 | Forwarded unchanged                                      |
+------------------------------------------+----------------------------------------------------------+
| Response, for any node                   | Forwarded unchanged                                      |
+------------------------------------------+----------------------------------------------------------+
| Several packets in a row                 | Leave in arrival order                                   |
+------------------------------------------+----------------------------------------------------------+
| Request for this node with the core in   | Error response (section 7.2)                             |
| reset                                    |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Request for this node that meets a core  | Normal or error response, section 8.2                    |
| reset                                    |                                                          |
+------------------------------------------+----------------------------------------------------------+
| Register write and traffic at the same   | Order free                                               |
| time                                     |                                                          |
+------------------------------------------+----------------------------------------------------------+

10. Rules for the neighbours
============================

The block relies on its neighbours for the rules below.

1. Every source holds valid and payload stable until the transfer.
2. The host answers every BISnp with one BIRsp. A lost BIRsp holds its line,
   its held writes and any lookup of it until a core reset.
3. The host sends the BIRsp for a line only after every write that it sent
   to that line has its NDR, so a BIRsp always follows the NDR of its
   write-back. A BIRsp that overtakes its write-back lets a lookup of the
   line complete before the write-back is decided, and the reader then gets
   the old line. The block cannot detect this.
4. The link layer delivers no BIRsp after its tracker entry has been
   allocated 32 more times, because the 5-bit generation then repeats, and
   none across four core resets alone, because the 2-bit epoch then
   repeats.
5. The two resets overlap only at power-on. The link layer is reset with
   any overlap, so that no BIRsp for a BISnp sent before it arrives after
   it.
6. The link layer drops a flit that a core reset cut short.
7. A core reset alone is used for recovery only, because it loses buffered
   lines whose completions were sent.
8. The DRAM controller follows the rules of section 6.2.
9. Reset pulses and clocks follow section 2.8, and ``ring_node_id`` follows
   section 2.7.
