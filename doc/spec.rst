==========================
Sliven-WCB Specification
==========================

1. Design
=========

Sliven-WCB is the back-invalidate-aware write combiner of a CXL 3 memory
expander. The expander has two x8 ports at 64 GT/s, and one instance of the
block sits in each port between the CXL.mem transaction layer and the DRAM
controller.

The block accepts M2S RwD writes, merges partial writes to the same 64-byte
line in a combine buffer and drains the merged lines to DRAM. It returns one
NDR completion per write in 256-byte flits. Back-invalidate snoops (BISnp)
from the device's coherence engine are held in a 24-entry tracker until the
host's BIRsp returns. The block orders each snoop against the writes to its
line, so that a completion and a later snoop to the same line leave in the
order in which they were decided. A lookup port lets the DRAM controller
wait, before any other access to a line, for the buffered writes to that line
and for a snoop of it to complete.

The block is flat, in ASAP7. It has one core clock (``clk``, 1.1 GHz) and an
asynchronous register ring clock (``ring_clk``, 100 MHz). The level, its top
module and its sign-off configuration are all named ``wcb``. The timing modes
are ``func`` and ``shift``. The message names follow the Compute Express Link
Specification, Revision 3.0, section 3.3 (CXL.mem).

The main figures of the block are listed below.

=========================  ==================================================
Item                       Value
=========================  ==================================================
Technology                 ASAP7, flat, signals on M1 to M7
Core clock                 1.1 GHz (909 ps)
Register ring clock        100 MHz, asynchronous to the core clock
Write throughput           one 64-byte line per cycle (70.4 GB/s)
Flit throughput            one 256-byte flit every four cycles
Completion latency         at most 14 cycles without contention
Combine entries            ``COMBINE_ENTRIES`` = 36 (allowed 32 to 48)
Snoop tracker              24 entries
Lookup slots               4
Macros                     eleven ``fakeregfile_64x64``, one ``fakeregfile_32x46``
Macro area                 2,677 um2
Standard cells             53,361 at synthesis (run route-15)
Starting utilization       56%, outline 1.3:1
Core outline               124.416 x 161.730 um (run route-15)
Peak power                 60 to 90 mW at the typical corner (first estimate)
=========================  ==================================================

Every port, message encoding, ordering rule and register is specified in the
interface document (``interface.rst``). This document gives the function
behind the ports, the physical design and the budgets.


2. Function
===========

2.1 Units
---------

The block is divided into the units below, one module each. SRAMs, clock
gates and synchronizers sit behind wrappers (``wcb_sram_64x64``,
``wcb_sram_32x46``, ``wcb_clock_gate``, ``wcb_sync``, ``wcb_reset_sync``).

=====================  ======================================================
Unit                   Function
=====================  ======================================================
``wcb_rwd_ingress``    Two-entry skid buffer on RwD
``wcb_snoop_ingress``  Two-entry skid buffer on snoop requests, registered at
                       the port because of the 500 ps input budget
``wcb_birsp_ingress``  Register stage on BIRsp
``wcb_decide``         Conflict check and decision, with a BIRsp, a snoop and a
                       write port each cycle
``wcb_combine``        Line tags, states and marks of the combine entries in
                       flops, allocation, merge writes to the line macros,
                       lookup compare against the combine tags
``wcb_tracker``        24 snoop entries with tags, states, generations and
                       lookup bits in flops, lookup compare against the
                       tracker tags, BISnp line addresses in the payload macro
``wcb_line_store``     Eight line-data macros and one byte-mask macro
``wcb_drain``          Drain choice, line macro reads, DRAM output skid
                       buffer, lookup slots and done output
``wcb_msg_queue``      Completion queue and snoop queue, one macro each, and
                       the stamps of waiting BISnps in flops
``wcb_packer``         Flit assembly, one beat per cycle
``wcb_ring_node``      Ring node on ``ring_clk`` and its side of the register
                       crossing
``wcb_regs``           Core-domain control, status, counters, core reset and
                       epoch
=====================  ======================================================

Every ready output and every other output comes straight from a flop.

2.2 Pipeline
------------

A transfer enters the block through the skid buffer or register of its port
and reaches the decision stage, which is the only place where order is
decided. Each path through the block is listed below cycle by cycle. Cycle a
is the transfer at the port, d the decision, c the drain choice and t the
lookup transfer. The decision follows the transfer in the next cycle unless
the port stalls.

+--------------+------------------+------------------------------------------------+
| Path         | Cycle            | Step                                           |
+==============+==================+================================================+
| Write        | a                | RwD transfer into the head register of the     |
|              |                  | skid buffer                                    |
|              +------------------+------------------------------------------------+
|              | d (a+1 or later) | Decision from the head register (compare,      |
|              |                  | decide, NDR push)                              |
|              +------------------+------------------------------------------------+
|              | d+1              | Line data and byte enables staged, line-store  |
|              |                  | macros written at the end of the cycle         |
+--------------+------------------+------------------------------------------------+
| Snoop        | a                | Transfer into the head register of the skid    |
|              |                  | buffer                                         |
|              +------------------+------------------------------------------------+
|              | d (a+1 or later) | Decision (tracker allocation, drain marks,     |
|              |                  | BISnp header and stamp push, payload macro     |
|              |                  | write)                                         |
+--------------+------------------+------------------------------------------------+
| BIRsp        | a                | Transfer into the port register                |
|              +------------------+------------------------------------------------+
|              | a+1              | BITag check against the tracker                |
|              +------------------+------------------------------------------------+
|              | a+2              | Applied first in its decision cycle            |
+--------------+------------------+------------------------------------------------+
| Lookup       | t                | Transfer into a free slot, address and id      |
|              |                  | registered                                     |
|              +------------------+------------------------------------------------+
|              | t+1              | Compare with every combine and tracker tag and |
|              |                  | with the snoops waiting in the snoop port,     |
|              |                  | lookup bits set                                |
|              +------------------+------------------------------------------------+
|              | t+3 or later     | Done pulse, one cycle after no entry carries   |
|              |                  | the slot's bit                                 |
+--------------+------------------+------------------------------------------------+
| Drain        | c                | Choice among the registered candidates         |
|              +------------------+------------------------------------------------+
|              | c+1              | Pick stage, entry closed to merges             |
|              +------------------+------------------------------------------------+
|              | c+2              | Read of all nine line-store macros             |
|              +------------------+------------------------------------------------+
|              | c+3              | Address selected from the tag, line loaded     |
|              |                  | into the DRAM output skid buffer               |
|              +------------------+------------------------------------------------+
|              | c+4 on           | ``dram_valid`` high until ``dram_ready``,      |
|              |                  | entry freed at the transfer                    |
+--------------+------------------+------------------------------------------------+
| Completion   | d+1              | NDR push, formed from the registered decision  |
|              +------------------+------------------------------------------------+
|              | d+2              | Half row written in the completion queue macro |
|              +------------------+------------------------------------------------+
|              | d+3              | Row read                                       |
|              +------------------+------------------------------------------------+
|              | d+4              | NDR in the queue's head buffer                 |
|              +------------------+------------------------------------------------+
|              | d+5              | Taken by the packer                            |
|              +------------------+------------------------------------------------+
|              | d+6              | Beat assembled                                 |
|              +------------------+------------------------------------------------+
|              | d+7              | Beat on the flit port, 8 cycles after the RwD  |
|              |                  | transfer                                       |
+--------------+------------------+------------------------------------------------+
| BISnp        | d                | Header pushed, stamp written to flops          |
|              +------------------+------------------------------------------------+
|              | d+4 or later     | Placed once eligible (section 2.11), line      |
|              |                  | address read from the payload macro by tracker |
|              |                  | index                                          |
+--------------+------------------+------------------------------------------------+

The merge result, the pop of the RwD head, the NDR push and the line-store
write are formed from flops one cycle after the compare, so that no clock gate
enable depends on the tag compare. The BISnp stamp counts the NDR still in
flight. The following timing details result and are part of the
specification.

- A combine entry is freed in the cycle after its DRAM transfer and can be
  allocated again two cycles after it.
- A merge that arrives while no entry is free costs the write port one idle
  cycle. It never waits for a free entry.
- Every allocation, ``OPEN`` or ``HELD``, stalls while 126 numbers are
  outstanding in the allocation window of 7-bit sequence numbers. ``HELD``
  entries take no number.
- A BIRsp passes the check that its BISnp has left if the beat holding the
  BISnp was accepted no later than the BIRsp's own transfer.
- A BISnp's hold follows the youngest entry that its snoop marked, and can
  last one cycle longer if that entry is accepted in the snoop's decision
  cycle.
- A lookup sees the writes decided before its compare cycle and every snoop
  that has reached the snoop port's head or skid register by then.
- The live and busy counts of STATUS lag the state by one cycle.

2.3 Decision stage
------------------

``wcb_decide`` takes one BIRsp, one snoop and one write in a cycle. It
compares the line addresses of the snoop and the write against every combine
tag and every tracker tag (full 46-bit tags), decides each port, updates the
combine and tracker state and grants each resulting message its place in the
flit order. The whole loop from compare to slot grant is one cycle.

Within a cycle the BIRsp is applied first, then the snoop is decided, then
the write. Each later port sees the results of the earlier ones through
direct compares. In the BIRsp's cycle, the tracker hit of the entry that it
frees is masked for the snoop and the write. Nothing is bypassed, and nothing
is retried in a later cycle.

The place of a message in the flit order is its sequence stamp. A BISnp is
stamped with the write pointer of the completion queue in its decision cycle
(NDRs pushed in earlier cycles, counted modulo 256). Because the snoop is
decided before the write, the stamp excludes the NDR of that cycle's write.
NDRs need no stamp, since they leave in queue order.

2.4 Write port
--------------

The write port decides as follows. A line is under snoop when a busy tracker
entry holds it (after the masking of section 2.3) or when this cycle's snoop
is to that line.

======================================================  =========================
Write finds                                             Action
======================================================  =========================
Fewer than two free places in the completion queue      Stall
A new entry needed and none ``FREE``                    Stall
A new entry needed and the allocation sequence window   Stall
full (section 2.8)
Opcode other than MemWr or MemWrPtl                     No line action, NDR with
                                                        the error opcode granted
                                                        now
Line under snoop with a ``HELD`` entry                  Merge into it, NDR
                                                        granted now
Line under snoop without a ``HELD`` entry               Allocate a ``HELD`` entry
                                                        tied to the tracker
                                                        entry, NDR granted now
Line not under snoop with an ``OPEN`` entry             Merge into it, NDR
                                                        granted now
Line not under snoop without an ``OPEN`` entry          Allocate an ``OPEN``
                                                        entry, NDR granted now
======================================================  =========================

A stalled write stays in the skid buffer, and ``rwd_ready`` falls when the
buffer is full. A write that merges needs no free entry and never waits for
one, but it costs the write port one idle cycle when none is free (section
2.2). At most one entry of a line is ``OPEN`` or ``HELD``.
A held write's completion is not delayed, so RwD never waits for a BIRsp. A
write with a zero byte enable is handled like any other write.

2.5 Snoop port
--------------

The snoop port decides as follows, after the BIRsp of the same cycle.

======================================================  =========================
Snoop finds                                             Action
======================================================  =========================
All 24 tracker entries busy                             Wait
Fewer than two free rows in the snoop queue             Wait
Its line in a busy tracker entry                        Wait
No live combine entry of its line                       Allocate a tracker entry,
                                                        push the BISnp header
                                                        with its stamp
``OPEN`` or ``DRAINING`` entries of its line            Allocate a tracker entry,
                                                        mark those entries with
                                                        its index (``OPEN``
                                                        becomes ``DRAINING``),
                                                        push the BISnp header
                                                        with its stamp
======================================================  =========================

A waiting snoop stays in the skid buffer, and ``snp_ready`` falls when the
buffer is full.

A snoop can never find a ``HELD`` entry of its line. Such an entry exists
only while a busy tracker entry holds the line, and in the BIRsp's cycle the
release turns it into ``DRAINING`` before the snoop is decided.

The tracker entry records the line tag, the opcode, a generation count,
whether its BISnp has left and four lookup bits (section 2.9). The
generation is 5 bits, cleared by a core reset and incremented on each
allocation of the entry. The BITag of the BISnp is the entry index, the
generation and the current epoch (section 2.13). The line address goes into
the payload macro at the entry's row.

2.6 BIRsp application
---------------------

A BIRsp is checked against the tracker as listed below, in the order given.

======================================================  =========================
BIRsp                                                   Action
======================================================  =========================
Opcode other than BIRspI, BIRspS or BIRspE              Dropped and counted
Index 24 or above                                       Dropped and counted
Entry not busy                                          Dropped and counted
BISnp of the entry not yet sent in a flit               Dropped and counted
Generation or epoch differs from the entry's            Dropped and counted
Every check passed                                      Applied
======================================================  =========================

An applied BIRsp frees its tracker entry. The entry's ``HELD`` combine entry,
if any, becomes ``DRAINING`` with a release mark, and it takes over the
tracker entry's lookup bits. The tracker hit of the freed entry is masked for
that cycle's snoop and write. The three valid opcodes act alike. The release
mark drains the host's write-back soon after the BIRsp, and the lookup port
(section 2.9) is what guarantees it to readers.

2.7 Combine entry states
------------------------

Each combine entry is in one of the states below. The entry index is also
the row of the entry in the line-store macros.

=============  ==============================================================
State          Meaning
=============  ==============================================================
``FREE``       Holds no line
``OPEN``       Takes merges, drains by priority (section 2.8)
``HELD``       Takes merges to a line under snoop, tied to one tracker
               entry, never drains before that entry's BIRsp is applied
``DRAINING``   Takes no merges, waits for its read and for ``dram_ready``
=============  ==============================================================

The transitions are listed below.

==============================  =============================================
Transition                      Cause
==============================  =============================================
``FREE`` to ``OPEN``            Write allocates, line not under snoop
``FREE`` to ``HELD``            Write allocates, line under snoop
``OPEN`` to ``DRAINING``        Chosen to drain, or marked by a snoop or by a
                                lookup
``HELD`` to ``DRAINING``        BIRsp of its tracker entry applied
``DRAINING`` to ``FREE``        Line accepted on the DRAM port
==============================  =============================================

An entry carries a snoop mark with the index of its snoop, a release mark
and four lookup bits, one per lookup slot. A mark ends merging into the
entry at once, except that a lookup bit leaves a ``HELD`` entry ``HELD``
until its BIRsp. Every mark is cleared when the entry is allocated and when
it is freed. An entry accepted on the DRAM port in a cycle takes no mark in
that cycle, so it ends the cycle free and unmarked, and no mark survives into
the next allocation of its row. Free entries are taken from the registered
state, so an entry accepted on the DRAM port in cycle t is free from cycle
t+1 and can be allocated from cycle t+2 (section 2.2).

Held entries number at most 24, one per tracker entry, and
``COMBINE_ENTRIES`` is at least 32. Writes to other lines therefore always
find entries as drains complete.

2.8 Drain
---------

Drains are chosen in the priority below. Within one priority the choice is
free, except that two entries of one line reach DRAM in allocation order.

========  ====================================================================
Priority  Entries
========  ====================================================================
1         The oldest ``OPEN`` entry, once 95 later ``OPEN`` entries have been
          allocated (aged)
2         Marked by a snoop, by a lookup or by a BIRsp release
3         Written whole, that is, a single write with all 64 byte enables
          set was allocated or merged into the entry (one flag per entry)
4         Idle for the ``IDLE_TIMEOUT`` value held at their last write
          (1,024 cycles if it was 0), while ``IDLE_TIMEOUT`` is not zero
5         The oldest ``OPEN`` entry, while the live entries exceed
          ``HIGH_WATER`` or a write waits for a free entry, and another
          ``OPEN`` entry when the oldest cannot be taken
6         Every ``OPEN`` entry, while ``CONTROL.flush`` is set
========  ====================================================================

Because a waiting write starts a drain, writes keep moving even with
``HIGH_WATER`` at or above ``COMBINE_ENTRIES`` and ``IDLE_TIMEOUT`` at 0.
Open entries carry a 7-bit allocation sequence number, and the oldest
``OPEN`` entry is the one whose number equals the oldest pointer. The
pointer moves on by one number per cycle once the oldest entry has been
chosen or has closed. Every allocation stalls while 126 numbers are
outstanding, so numbers never alias.

The candidates are registered before the choice, so the entries that hold
the two numbers after the oldest pointer are registered beside the oldest
entry, and the choice can follow the pointer in the cycle after it moves.
The entry selected for the choice is the one that holds the pointer's
number in the current cycle, or, when that entry was chosen by any priority
in the cycle before, the one that holds the next number. When the entry so
selected cannot be taken, because its number has closed or it waits for an
older entry of its line, any ``OPEN`` entry is chosen in its place while
the live entries exceed ``HIGH_WATER`` or a write waits for a free entry.
An aged entry drains alone, ahead of every other class, because a stream
of whole lines would otherwise hold it until the window fills and stalls
every allocation. A line chosen in place of the selected entry does not
move the pointer, which moves on only from a number that has closed or
whose entry has been chosen, so the pointer never passes an ``OPEN``
entry. The oldest entries
therefore drain one per cycle, and a run of closed numbers costs no drain,
which matches a write per cycle to new lines. Each closed number can let
one line leave out of allocation order, including a number closed by a line
that left out of order. The high-water compare
takes the live count of the current cycle, including the allocation and
the DRAM acceptance of the cycle before. A chosen entry stays live until
DRAM accepts it, so up to five more of the oldest entries drain than the
live count's excess over ``HIGH_WATER``. For the same reason a write that
waits for a free entry makes up to eight of the oldest entries drain with
``dram_ready`` high: one is chosen in each cycle of the wait, two cycles
after that cycle's decision, and the first chosen entry is freed six cycles
after its choice. With the default ``HIGH_WATER`` a
run of new lines at one per cycle leaves at least one entry free.

An entry chosen to drain takes no further merges. Its read is issued no
earlier than the cycle after its last write has reached the macros, which is
two cycles after that write's decision. A drain reads one row from all nine
line-store macros and loads the DRAM output skid buffer (head and spare
registers), with the address taken from the entry's tag. The entry is freed
when ``dram_ready`` accepts the line. The macros' read and write ports are
used in the same cycle, so one write and one drain can proceed every cycle.

2.9 Lookup port
---------------

The DRAM controller presents every other access to DRAM on the lookup port
before it performs it (interface document, section 6). The block holds four
lookup slots, each with the lookup's id, so lookups complete independently
and a lookup that waits for a BIRsp holds back only its own access.

The compare lies outside the one-cycle decision loop. The steps are listed
below.

1. In cycle t a lookup is accepted into a free slot, and its address and id
   are registered.
2. In cycle t+1 the address is compared with every combine tag, every
   tracker tag and the snoops in the snoop port's head and skid registers.
   Every live combine entry (``OPEN``, ``HELD`` or ``DRAINING``), every busy
   tracker entry and every waiting snoop of the line gets the slot's lookup
   bit. ``OPEN`` entries with a lookup bit become ``DRAINING`` with
   priority 2, and ``HELD`` entries keep their state until their BIRsp.
3. A combine entry's lookup bits clear when DRAM accepts it. A waiting
   snoop's bits move with it from the skid to the head register and pass to
   the tracker entry that it allocates when it is decided, including a bit
   set in the cycle of the move or of the decision. A tracker entry freed by
   a BIRsp is allocated again no earlier than the next cycle, so these bits
   never meet the clear of a freed entry. A tracker entry's lookup bits pass to the
   ``HELD`` entry that its BIRsp releases and clear as the tracker entry is
   freed.
4. A slot is done in the cycle after no combine entry, tracker entry or
   waiting snoop carries its bit. ``dram_lkp_done`` then pulses, from a flop, with the slot's id, and
   the slot is free again. At most one slot completes per cycle, and the
   others wait. With no match the pulse is in cycle t+3.

A lookup of a line under snoop therefore waits for that snoop's applied
BIRsp and for the entry that the BIRsp releases, including a write-back
that arrived after the compare. The same holds for a snoop of the line that
was transferred before the lookup and still waits in the snoop port, behind
a full tracker or an earlier snoop of its line. The coherence engine learns
from this that a snoop has completed, so no separate completion output is
needed. Entries allocated after the compare are not waited for otherwise.

The comparators sit beside the tags they compare, in ``wcb_combine``,
``wcb_tracker`` and ``wcb_snoop_ingress``, so that the 46 address bits travel to them rather than the
tags to the east band. ``STATUS`` shows a lookup pending while any slot is
busy.

2.10 Line store and mask handling
---------------------------------

The line store holds one line per combine entry. Data macro k (k = 0 to 7)
holds line bytes 8k to 8k+7, and the mask macro holds one bit per byte. A
write reaches the macros one cycle after its decision. The macro writes are
listed below.

===========  ====================  =================  =======================
Macro        Operation             Write mask         Write data
===========  ====================  =================  =======================
Data (8)     Allocation or merge   byte enables       line data
                                   expanded to bits
Mask (1)     Allocation            all ones           byte enables
Mask (1)     Merge                 byte enables       all ones
===========  ====================  =================  =======================

Because the mask row is written whole on allocation, a row never keeps a bit
of its previous line and no read-modify-write is needed. Bytes whose mask bit
is clear carry no meaning at the DRAM port.

2.11 Queues and packer
----------------------

The completion queue is one 64x64 macro. Each row holds two NDRs, one in
each 32-bit half, written with the half-row write mask at one NDR per cycle.
Its depth is 128 NDRs, and writes stall unless two places are free, so it
holds at most 127. The snoop queue is one 64x64 macro with one BISnp header
(stamp, opcode, BITag) per row. At most 24 of its 64 rows are in use, one
per busy tracker entry. The line address of a BISnp is read from the payload
macro by tracker index when the packer places it, so the address is stored
once for the message and once in flops for the compare. The stamps of the
BISnps not yet placed are also kept in 24 flop registers, written at the
push, so that the packer never waits on a macro read to know a stamp.

The packer builds a flit one 512-bit beat at a time, so no 2048-bit register
is needed. It takes up to two NDRs and one BISnp per cycle. Up to three NDRs
share a slot, a BISnp closes the open NDR slot, and a beat holds at most one
BISnp.

Order is kept by the stamp gate. While a BISnp is waiting, the packer takes
at most (stamp - read pointer) mod 256 NDRs in a cycle, counted against the
oldest BISnp not yet placed, so the read pointer never passes a waiting
stamp. The BISnp is placed between NDR stamp-1 and NDR stamp, in the same
beat if need be. It becomes eligible when the read pointer equals its stamp
and no combine entry carries its own snoop mark any more, which is one cycle
after DRAM accepts the last such entry. Lookup bits, release marks and ``HELD``
entries never hold a BISnp, because a ``HELD`` entry drains only after the
BIRsp that the BISnp asks for.

A flit starts as soon as a message is eligible and is sent partly filled
rather than held back. Every slot is empty or used on its own, so a message
that becomes eligible while a flit is in progress goes into a later beat of
that flit. Once started, the beats leave back to back while ``flit_ready`` is
high. This gives one flit every four cycles under load, a backlog worked off
at two NDRs per cycle, and the completion latency of section 2.2 without
contention, against the limit of 14 cycles.

2.12 Register ring
------------------

The ring node forwards every packet that is not a request for its own node
(``ring_node_id``, a static strap, so both instances share one netlist). It
answers its own requests in their place, two ``ring_clk`` cycles after it
takes them while it sees the core in reset, and otherwise once the core has
acknowledged the access or the node has seen the core in reset. A register
access crosses to the core by a four-phase request and acknowledge
handshake. The request and the acknowledge pass two-flop synchronizers
(``wcb_sync``). The node loads its packet (address, write flag and data)
before it raises the request and holds it until it has seen the
acknowledge. The core loads the read data and error flag with its
acknowledge and holds them until it serves the next request.

The core-side request synchronizer and the acknowledge, read data and error
flops are reset by the ring reset, never by the core reset. They take it
from the node's own synchronized reset, through a second two-flop
synchronizer (without reset of its own) into ``clk``. This side of the
handshake therefore enters reset within a ``ring_clk`` cycle of the node,
after the last ``ring_clk`` edge at which the node can load a response,
and it leaves reset within a ``ring_clk`` cycle of the node, while the
node's request is still low. The core never serves a request from before
the ring reset after it, nor one whose packet the node is clearing, and
the node never loads a response from cleared flops. The acknowledge rises
only while the core is out of reset, so its read data always comes from
before a core reset. An acknowledge raised before a core reset stays with
its data until the request falls, and the acknowledge falls with the
request whether or not the core is in reset. When the node sees the acknowledge and
the core reset in the same cycle, it takes the acknowledge. While the ring
side sees the core in reset, the node answers its own requests with the
error flag and keeps forwarding other packets. After its reset the core ignores a
request until it has seen it low once. After a ring reset the node takes no
packet for 4 ``ring_clk`` cycles, until its synchronizers show the core as
it is.

2.13 Resets
-----------

Each reset pin passes a two-flop synchronizer (``wcb_reset_sync``) in its own
domain, and all logic behind it uses synchronous reset, because the ASAP7
scan flops have no asynchronous reset. ``ring_rst_n`` is also synchronized
into ``clk``, for the epoch and for the acknowledge synchronizer below, and
the ring node's synchronized reset passes a second synchronizer into ``clk``
for the handshake flops of section 2.12. In test mode every one of them
takes its pin directly.

The internal core reset ``core_reset`` is a flop in ``wcb_regs``. It is set
while the synchronized ``rst_n`` is low. It is cleared only when the
synchronized ``rst_n`` is high, 32 ``clk`` cycles have passed since it rose,
and the acknowledge from the ring side is high. The ring node synchronizes
``core_reset`` into ``ring_clk`` (reset value 1, so the core is taken as in
reset until seen otherwise). That value is the ring's view
``core_in_reset``, and it returns through a second ``wcb_sync`` into ``clk``
as the acknowledge. The 32 cycles (29 ns) exceed two ``ring_clk`` periods
plus the synchronizer's settling, so the ring side samples every core reset,
even one from a 1 ns pulse. The ``clk``-side synchronizer of the acknowledge
(reset value 1) is reset only by the ring reset, never by the core reset, so
a short core reset never takes its own reset value for the acknowledge. With
``ring_clk`` stopped the core stays in reset. Core units take ``core_reset``
or the synchronized ``rst_n`` as their reset, so every ready and valid
output is low from the first cycle of a core reset.

The BITag epoch is a 2-bit register in the core domain. A core reset alone
does not clear it. It is cleared in every cycle in which the synchronized
``rst_n`` and the synchronized ``ring_rst_n`` are both asserted, which is
taken as a power-on, and one flop records that this happened. At the end of
a core reset the epoch counts up by one unless that flop is set, and the
flop is cleared. A ring reset alone during the hold that follows the
synchronized ``rst_n``, or while the core waits for the ring's acknowledge,
is therefore no overlap and leaves the epoch to count. Both pins pass
identical synchronizers in ``clk``, so an overlap of the pins of at least
1 ns is always seen. The epoch is 0 after power-on, whichever reset is
released first. The core uses its value directly, so no capture is needed.

While its domain is in reset, no port accepts a transfer. What each reset
alone does at the ports is given in the interface document. A core reset
alone loses lines not yet accepted by DRAM and can cut a flit short, so it is
meant for recovery only.

2.14 Test
---------

The block has full scan with nine chains, eight on ``clk`` and one on
``ring_clk``, so no chain mixes clocks. Scan flops replace plain flops after
synthesis, and the chains are stitched by location after placement. Once
the clock tree is built, each chain is stitched again with the same flops
and ends, leaf net by leaf net, so that few scan inputs are captured later
than the flop before them launches. Every clock gate
(``ICGx2_ASAP7_75t_L`` behind ``wcb_clock_gate``) takes ``scan_en`` on its
test enable. ``scan_mode`` bypasses the reset synchronizers and the hold and
acknowledge of the core reset (section 2.13), and it holds the macro enables
off. No chain ends on the first stage of a synchronizer.

2.15 Protocol models
--------------------

Ordering is a main job of the block, so it is model-checked in Murphi. The
message model (``model/wcb_messages.m``) follows writes, snoops, BIRsps and
lookups between the host, the block, the coherence engine and DRAM, across
core resets. The pipeline model (``model/wcb_pipeline.m``) follows the
decision stage cycle by cycle, with its ports active in any cycle and all
its tables present. ``make model`` runs both outside CI, and no property
fails. Their sizes, properties, results and limits are given in *Protocol
models* (``model/README.rst``).

The models found the three faults below, each now fixed.

==================================================  =========================
Failing case                                        Fix
==================================================  =========================
A snoop, a write and a lookup to one line in one    A BISnp waits only for
cycle deadlock, because the BISnp waits for the     its own snoop marks
lookup mark on the held write                       (section 2.11)
``dram_ready`` held until a lookup completes        ``dram_ready`` never
deadlocks with the drain that the lookup waits for  waits for a lookup
                                                    (interface document,
                                                    section 6.2)
A BIRsp sent before the NDR of the host's           The host sends a BIRsp
write-back lets the reader get the old line         only after that NDR
                                                    (interface document,
                                                    section 10)
==================================================  =========================

The models also fixed the choices that sections 2.7 and 2.8 follow. A mark
ends merging at once, free entries come from the registered state, an entry
that DRAM accepts takes no mark in that cycle, allocation clears every mark,
and a drain read follows the landing of the entry's last write. The
generation and epoch are compared for equality only, which stands behind the
BIRsp limits of section 7.5. The models left open how the coherence engine
learns that a snoop has completed. The lookup port answers it (section 2.9).

The models check the earlier form of the lookup port, one lookup at a time
against the combine tags only. The four lookup slots, the compare against
the tracker tags and the waiting snoops, data bytes, the flit format, the register ring,
throughput and latency are left to the testbench.


3. Floorplan
============

3.1 Outline
-----------

The outline is a rectangle of 1.3:1 with its long sides on the west and east
edges, because those edges carry the link layer and DRAM ports and the line
data flows from west to east. The core is sized for 56% utilization at the
start, counted as the scan netlist's cell area plus the 2,677 um2 of macros
over the core area. The floorplan script computes it from the synthesized
area as follows.

* core area = (scan netlist cell area + 2,677 um2) / 0.56
* width (south and north edges) = square root of (core area / 1.3),
  rounded up to the site grid
* height (west and east edges) = core area / width, rounded up to the row
  grid, which is about 1.3 times the width
* die = core with a margin of 2.16 um on each side

Scan replacement runs after the outline is set, so the scan netlist's area is
taken as the synthesized cell area plus 1.1 times the growth of replacing
each flop by its scan twin. The factor covers the inverters and output
buffers of the chains.

The outline follows each synthesis, so it is recomputed whenever the RTL
changes. The die of the frozen RTL (run route-1, commit 3c0c60a) is the
budget, at 129.276 x 166.860 um (21,571 um2) and 55.9%. The design at 36 combine
entries (run route-15, commit bc98323) has the outline below, inside it. The
scan netlist's cell area is the floorplan check's count, without the port
buffers.

==============================  ===========================================
Item                            Value
==============================  ===========================================
Synthesized cell area           7,732 um2
Scan netlist cell area          8,700 um2
Macro area                      2,677 um2
Core                            124.416 x 161.730 um (20,122 um2)
Die                             128.736 x 166.050 um (21,377 um2)
Starting utilization            56.5%
==============================  ===========================================

3.2 Regions
-----------

The units are placed in the regions below, in the order of the data flow.

==========================  =================================================
Region                      Contents
==========================  =================================================
West band, south part       RwD skid buffer, first stage of the write path
West band, north part       BIRsp ingress, packer, flit beat register,
                            completion and snoop queue macros
Centre                      Decision stage, combine tags and their lookup
                            comparators, write staging register
North band                  Snoop ingress, tracker tags and their lookup
                            comparators, tracker payload macro
Centre east                 The nine line-store macros in three columns
East band                   Drain control, lookup slots, DRAM output skid
                            buffer
South band                  Ring node, core registers, clock, reset and test
                            pins
==========================  =================================================

The combine and tracker tags are placed within about 40 um of the decision
comparators.

3.3 Macro columns
-----------------

Every macro is placed in R0 orientation, with its pins facing west. The pins
are on M4 along one edge, and the obstructions cover M1 to M4, so signals
cross the macros on M5 to M7. The macro placement is given below.

========================  ========  =============  ==========================
Macro                     Count     Size (um)      Place
========================  ========  =============  ==========================
Line data, byte mask      9         8.36 x 28.00   Centre east, three columns
                                                   of three
Completion, snoop queue   2         8.36 x 28.00   West band, north part
Tracker payload           1         6.08 x 16.80   North band
========================  ========  =============  ==========================

Each line-store column is three macros stacked with 2 um between them, 88 um
tall, centred on the core's height. A 6 um channel on the west side of each
column gives the macro pins their access, and a 1 um placement halo surrounds
every macro. The three columns with their channels span about 43 um.

3.4 Pins
--------

Pins are placed on the edge of their neighbour, on the layers below. They
use every second track of their layers.

==========  =========  ===========  =============================================
Edge        Pins       Layers       Ports
==========  =========  ===========  =============================================
West        1,181      M4, M6       RwD (south part), BIRsp, flits (north part)
East        677        M4, M6       Lines to DRAM, lookup
North       52         M5, M7       Snoop requests
South       130        M5, M7       Register ring, clocks, resets, test
==========  =========  ===========  =============================================

At the core height of 161.73 um (run route-15), every second track of M4
(48 nm pitch) and M6 (64 nm pitch) gives about 2,950 pin places on each long
edge, so the west edge is about 40% full.


4. Clocking
===========

4.1 Core clock
--------------

``clk`` enters on the south edge and drives one tree. Clock gates sit behind
``wcb_clock_gate`` on wide register groups that load only on some cycles and
whose load decision comes from flops or early in the cycle (the write staging
register, the RwD and DRAM skid registers, the flit beat register and the tag
and context registers of each entry). A register group whose load follows
the decision stage's pop or a late port (the RwD and snoop heads with their
address copies, and the DRAM output head) takes a load enable instead.

The tree is built in these steps after placement. Steps 5 and 6 are made at
the global route, before its timing repair, and step 7 in the ECO stage
after detailed routing.

1. A clock gate whose registers lie apart is copied. Registers within 20 um
   of each other form a group, each further group gets a copy of the gate at
   its centre, and every gate moves to the centre of its group. A tracker
   entry's tag and drain index registers stand about 120 um apart, so each
   tracker entry gets two gates.
2. The tree builder buffers the tree with BUFx12 cells, at least every 15 um
   along its long segments, and builds a sub-tree below each gate.
3. A leaf buffer (one that drives registers and no tree buffer) more than
   15 um from the median of its registers moves to that median. The router
   gives the clock layers only to nets that drive buffers, so a leaf net
   runs on M2 to M4, and a short leaf net keeps the clock pin slew down.
4. Each macro's clock pins are driven by a buffer of their own beside the
   pins, which taps the tree net whose arrival puts the macro clock 120 ps
   ahead of the registers' mean at SS.
5. At the global route, a leaf whose worst register clock pin slew at FF
   exceeds 35 ps on the global route estimate has its buffer moved, with
   the tree builder's dummy loads, to the centre of its registers' bounding
   box; a move that did not lower that slew is undone. A leaf of two
   register groups keeps its buffer at the larger group after step 3, and
   the other group then hangs at the end of a long signal wire.
6. At the global route, before the timing repair, the port registers'
   leaves are balanced against the registers' mean arrival at SS. A leaf
   whose port registers arrive more than 40 ps after the mean is moved onto
   an earlier branch net of its own clock domain; a leaf whose port
   registers arrive more than 40 ps before it gets a BUFx2 in front of its
   input, where its latest port register then stays within 35 ps. The arrivals are read again after each of up to four rounds, and
   a change whose leaf gained less than 3 ps, or passed the other bound, is
   undone.
7. After detailed routing, a leaf whose latest port register arrives more
   than 40 ps after the mean at SS takes a faster flavour of its buffer,
   and of the buffer that drives it when the leaf's own swap is not enough.
   Every wire is kept. A swap is undone unless every port register then
   lies within 40 ps of the mean and no setup, hold or slew figure gets
   worse. In run route-15 the detailed route left 11 DRAM output
   registers 52.7 ps after the mean, and four swaps brought every port
   register within 39.9 ps.

Clock nets are routed on M6 and M7. The macros block M1 to M4, and on the
lower layers the tree nets to the registers east of the line-store columns
went round them.

The macro lead follows from the macros' hold. Their inputs need 50 ps of hold
and 8 ps of uncertainty at every corner, with data from registers clocked
near the mean that reach the pins about 25 ps after their clock at FF. The
lead must therefore be at least about 35 ps at FF. Read data leaves a macro
196 ps after its clock at the early derate, so a lead of more than about
120 ps at FF would need hold buffers on the read data. At SS the tree is
about 1.6 times as slow as at FF, so a lead of 120 ps at SS is about 75 ps
at FF, near the middle of that window.

The tree's targets are listed below, and ``make clock-report`` checks them
at each corner on the final database. The port registers are those within
four cells of a port. Insertion and skew are reported but carry no target.

==================================  ===========  ===========  ===========
Target                              SS           TT           FF
==================================  ===========  ===========  ===========
Port registers from their mean      40 ps        40 ps        40 ps
Macro clock lead on the mean        60 to 200    40 to 150    30 to 110
Clock pin slew                      80 ps        55 ps        45 ps
==================================  ===========  ===========  ===========

The sign-off limits that these targets keep inside are 45.5 ps for the port
registers (5% of the period) and 60 ps of clock pin slew at TT.

4.2 Ring clock and crossings
----------------------------

``ring_clk`` has its own small tree in the south band. It is asynchronous to
``clk``, and the design has no generated or divided clock. The crossings are
listed below.

=============================  ================  ============================
Signal                         Direction         Method
=============================  ================  ============================
``rst_n``                      pin to clk        ``wcb_reset_sync``
``ring_rst_n``                 pin to ring_clk   ``wcb_reset_sync``
``ring_rst_n``                 pin to clk        ``wcb_reset_sync``
``core_reset``                 clk to ring_clk   ``wcb_sync``, reset value 1
``core_in_reset``              ring_clk to clk   ``wcb_sync``, reset value 1
``ring_request``               ring_clk to clk   ``wcb_sync``
Address, write flag, data      ring_clk to clk   held stable while requested
``ring_ack``                   clk to ring_clk   ``wcb_sync``
Read data, error flag          clk to ring_clk   held stable while acknowledged
Ring node's reset              ring_clk to clk   ``wcb_sync``, no reset
=============================  ================  ============================

On the ``clk`` side, the synchronizer of ``core_in_reset`` is reset by the
synchronized ``ring_rst_n``. The synchronizer of ``ring_request`` and the
flops of ``ring_ack``, read data and error flag are reset by the ring node's
synchronized reset, after the node (section 2.12).

Every path between the two clocks is held to a data path delay of at most
909 ps. The held address, data and result therefore settle at their
destination before the synchronized request or acknowledge that qualifies
them, which takes at least two cycles of the destination clock.

4.3 Shift mode
--------------

In ``shift`` both clocks run at 100 MHz, ``scan_en`` opens every clock gate
and ``scan_mode`` holds the macros off and bypasses the reset synchronizers.
The scan ports have a 4 ns budget against the 10 ns period. Hold is closed
in both modes at the fast corner.


5. Power grid
=============

5.1 Supply and limit
--------------------

The grid is evaluated at the typical corner (0.70 V), where the power of the
peak workload is computed. The peak workload is sustained full-line writes of
random data, with snoops keeping the tracker full and the packer busy. The
specification's limit is a static drop of 3% per rail at 1.25 times that
power. Static drop scales with current, so this equals 2.4% (16.8 mV) per
rail at the workload's own power, and the drop is judged against that
figure.

The drop estimate of section 5.4 takes the top of the first power estimate,
90 mW. The twelve macros count 2 mW each at full activity, 24 mW in all.
This is an estimate, since the SRAM models carry no power.

5.2 Bumps and feed points
-------------------------

Bumps at 50 um pitch lie over the block, alternating VDD and VSS in both
directions. The block is placed with its centre on a bump site, and that
site carries VDD. At the outline of section 3.1 the bumps form an array of
three by three, with the outer columns about 14.6 um inside the west and
east die edges and the outer rows about 33.4 um inside the south and north
die edges, so every pad lies wholly over the die. VDD has five bumps (the
centre and the corners) and VSS four, and VSS, the four-bump net, sets the
drop. The estimate of section 5.4 was made for the smaller outline planned
before synthesis, on which the array was also three by three.

Each bump is modelled as feed points spread over its pad on M9, not as one
point. The pad is taken as a 25 um square. At 50 um pitch a bump and its
landing pad are about half the pitch across, which leaves room for the pads
of the other net. A feed point is placed on the centre line of each M9
stripe of the bump's net that lies inside the pad, every 2.16 um along the
stripe and counted from the bump's centre, which gives 11 points a stripe.
The stripes of one net are 6.4 um apart (section 5.3), so a pad covers three
or four of them and holds 33 or 44 points. Only the part of a pad that lies
over the die is fed. The sign-off IR check takes these points as the
sources of each net. ``flow/bump_sources.tcl`` writes them from the
database into ``signoff/wcb.sources.toml``, and is run again whenever the
outline changes.

The size of the pad matters. In the mesh model of section 5.4, which applies
to the built mesh as well, the mesh drop rises from 1.48% to 1.78% with a
20 um pad, and fed at a single point the same mesh drops about 6%. The
placement of the block on the bump grid matters as much. An array of two by
three (three bumps per net) would drop about 2.5% in the mesh alone at
90 mW, over the limit, so the block's centre must sit on a bump site.

5.3 Layers
----------

The grid is built at the floorplan and uses the layers below. The pitch is
the distance between stripes of the same net, and VDD and VSS stripes
alternate at half that pitch. The share of tracks is the part of the layer
that the stripes of both nets cover.

======  ==========  ========  ========  ==========  =============================
Layer   Direction   Width     Pitch     Tracks      Role
======  ==========  ========  ========  ==========  =============================
M9      vertical    1.6 um    6.4 um    50%         Mesh and block pins, fed at
                                                    the bump pads
M8      horizontal  1.6 um    6.4 um    50%         Mesh
M7      vertical    0.288 um  8.64 um   6.7%        Straps down from the mesh
M6      horizontal  0.288 um  4.32 um   13.3%       Straps, also across the
                                                    macros
M5      vertical    0.12 um   2.16 um   11.1%       Straps to the rails, 2.4 um
                                                    over the macros
M2      horizontal  0.018 um  0.54 um   rails       Follows the cell rails
M1      horizontal  0.018 um  0.54 um   rails       Cell rails
======  ==========  ========  ========  ==========  =============================

Each net covers a quarter of M8 and of M9. The mesh was sized as 2.16 um
stripes at 8.64 um, and is built as 1.6 um stripes at 6.4 um, which covers
the same share of each layer with a finer pitch for the M7 taps. On V6 to V8
the cut pitch is widened to keep the cut spacing rules (0.078 um on V6 and
V7, 0.114 um on V8).

Each macro's M4 supply pins are strapped on M5 at 2.4 um, in as many pairs
as end on the pins (three on a 64x64 macro, two on the 32x46 macro), and the
M6 straps of the core cross the macros. The core's M5 straps stop 2 um short
of a macro. M5 and M6 are therefore not kept out of the pin channels of the
macro columns.

The first floorplans were built with straps of 0.12 um at 10.8 um on M5,
0.288 um at 10.8 um on M6 and 0.544 um at 21.6 um on M7, sparser than this
sizing. Run place-4 measured that grid at 2.3 to 4 times the drop of the
sized grid (section 5.4), and the grid was brought back to the sizing above
before any routing.

5.4 Drop estimate
-----------------

The drop was estimated before placement at 90 mW (129 mA). The M8 and M9 mesh
was solved as a sheet of 1.6 ohm per square per net (0.401 ohm per square at
25% of each layer) on a 1 um grid, with uniform load and the pads held at the
supply. The layers below were taken as uniformly loaded straps between their
taps, at 1.5 times the average cell current density of 7.9 uA/um2. A strap
of width w on a layer of R ohm per square, which serves a band as wide as its
pitch p between taps L apart, then drops J p R L^2 / (8 w) at its middle.
Via resistances are the kit's, with one cut at each rail crossing and as many
cuts as the overlap holds from M5 up. The estimate for the four-bump rail is
given below.

=================================  ==========  =========
Level                              Drop        Share
=================================  ==========  =========
Feed and M8/M9 mesh                10.4 mV     1.48%
M7 straps and V7                   1.4 mV      0.21%
M6 straps and V6                   1.0 mV      0.15%
M5 straps and V5                   0.4 mV      0.06%
V1 to V4 stacks at the rails       0.9 mV      0.13%
M1 and M2 rails                    0.1 mV      0.01%
Total to a cell                    14.2 mV     2.03%
Total to a macro pin               14.6 mV     2.09%
Limit at the workload's power      16.8 mV     2.40%
=================================  ==========  =========

The grid holds the limit up to a workload power of about 103 mW. At 60 mW,
the bottom of the estimate, the drop to a cell is about 1.3%. The same
calculation for the sparser straps of the first floorplans gives 34.3 mV
(4.9%) at 90 mW, mostly on M6 (10.6 mV) and M5 (8.2 mV). These figures are
estimates, which add the worst point of every level and take 1.5 times the
average current density, and the sign-off IR check on the routed design is
the measurement.

5.5 Power figures
-----------------

The first estimate of peak power was 60 to 90 mW at the typical corner,
including 24 mW of macros. The sign-off power check on the routed design of
run route-5 (run signoff-7) takes the activity of the workload run on the
final netlist over its sustained window, from 1,215 to 3,033 ns, in which
writes and flits run at full rate. It gives the figures below. The macros
count the 2 mW each of the limits, since their Liberty views are used without
power tables, so the macro figure and the total are estimates.

==========================  ==========
Group                       Power
==========================  ==========
Sequential                  14.3 mW
Clock network               12.8 mW
Combinational               16.8 mW
Macros (estimate)           24.9 mW
Total                       68.8 mW
==========================  ==========

Leakage is included in the groups. The static drop at this power is 1.13%
on VDD and 1.26% on VSS, which is 1.41% and 1.57% at 1.25 times the power,
against the limit of 3%. Averaged over the whole workload run, ramp-up and
drain included, an earlier design of the same family read 57.1 mW (run
signoff-3), which understated the peak.


6. Budgets
==========

6.1 Timing
----------

Timing is closed at SS (0.63 V, 100 C) with 5% OCV on cells and nets, 10% on
the macros, whose views are typical only, and 27 ps setup and 8 ps hold
uncertainty. Hold is also closed at FF. Every ready output and every other
output comes from a flop, and every input is registered at the port's skid
buffer.

The flow repairs timing on estimated parasitics, whose layer values are
fitted to the sign-off extraction of a routed run. After that fit the global
route estimate still read setup slack 15.3 ps too kind on average at SS
(standard deviation 5.1 ps, at most 28.2 ps) and hold slack 8.2 ps too kind
at FF (at most 17.5 ps), over the 50 worst paths of each (run correlation-1). The repair margins
below cover the largest of those errors. Slew and capacitance are repaired
inside the library limits by the margin shown, because extracted slews ran
up to 21% over the placed estimate.

=========================  ==========  =====================================
Repair margin              Value       Covers
=========================  ==========  =====================================
Setup, SS                  30 ps       largest estimate error, 28.2 ps
Hold, FF                   18 ps       largest estimate error, 17.5 ps
Slew and capacitance       20%         extracted slew over the estimate
ECO, setup and hold        2 ps        ECO extraction against sign-off, 0.04
                                       and 0.44 ps (run route-3)
=========================  ==========  =====================================

On the routed database, setup is repaired first by giving cells on a long
path a faster flavour of the same footprint, and hold by giving cells on a
short path a slower one; both keep every wire (runs eco-7 and eco-9).
Larger cells and buffers, which need a detailed route of the changed nets,
are added only for what the swaps leave. Only the nets that they change
are routed again, and the swaps are then repeated on the routed
database's own extraction (run eco-11).

6.2 Ports
---------

The port budgets are external delays against the clock. Each interface's
ready, which runs the other way, takes the same delay. The internal budget is
the period less the external delay and the setup uncertainty. It holds the
wire between pin and port register, the register's setup or clock to output
delay and, on outputs, the clock insertion delay.

=====================  ======  ==============  ==========  ===============
Interface              Edge    Clock           External    Internal budget
=====================  ======  ==============  ==========  ===============
M2S RwD, BIRsp         west    ``clk``         364 ps      518 ps
Flits                  west    ``clk``         409 ps      473 ps
Snoop requests         north   ``clk``         500 ps      382 ps
Lines to DRAM, lookup  east    ``clk``         455 ps      427 ps
Register ring          south   ``ring_clk``    4 ns        5.97 ns
Scan (shift)           south   both            4 ns        5.97 ns
=====================  ======  ==============  ==========  ===============

6.3 Decision loop
-----------------

The decision loop runs from the registered addresses and tags through the
compare, the three decisions and the state update back into the flops, in one
cycle. It is about 25 gate levels deep. At SS an LVT gate at a typical load
takes about 23 ps, so the loop is budgeted as below.

=================================================  ========  ==========
Step                                               Levels    Delay
=================================================  ========  ==========
Clock to output of address and tag flops           1         70 ps
Address broadcast to 64 comparators                3         75 ps
46-bit compare                                     5         120 ps
Hit reduction and entry select                     4         95 ps
BIRsp mask, snoop and write decisions              6         140 ps
Allocation, state and stamp update                 6         160 ps
Setup                                                        25 ps
Setup uncertainty                                            27 ps
Total                                              25        712 ps
=================================================  ========  ==========

The remaining 197 ps of the 909 ps period covers derate and the wire between
tags and comparators, which is why the tags sit within about 40 um of them.

6.4 Macro paths
---------------

The macros read data about 218 ps after the clock in their Liberty view, and
about 240 ps with the 10% derate. That leaves about 617 ps of the period for
the read data into the DRAM output skid buffer or the packer's slot select,
after setup and uncertainty. The macro inputs need about 50 ps of setup.

6.5 Threshold voltage mix
-------------------------

Synthesis maps to LVT cells. Repair may swap cells on failing paths to SLVT,
mainly in the decision loop, the packer's slot select and the snoop input
path, up to 35% of all cells. LVT is unrestricted.

6.6 Layers
----------

Signals are routed on M1 to M7. M8 and M9 carry power only. Pins are on M4
and M6 on the west and east edges and on M5 and M7 on the north and south
edges.


7. Sizes and margins
====================

7.1 Core area
-------------

The core area follows from the scan netlist's cell area, the 2,677 um2 of
macros and the starting utilization of 56%, as given in section 3.1. The
macro area is eleven 64x64 macros of 234.08 um2 and one 32x46 macro of
102.14 um2. The cell area at the end of the flow is about 8 to 24% larger
than the scan netlist's, because repair and the clock tree add cells, so the
utilization rises during the flow.

7.2 Cell count and combine entries
----------------------------------

``COMBINE_ENTRIES`` sets the size of the block. It was first set at 40, the
value nearest 50,000 cells at the first synthesis with the four lookup slots
(50,212 cells, run place-2). The die was fixed at 21,572 um2 from the outline
of the frozen RTL (run route-1, section 3.1). The drain candidates of section 2.8 and the
lookup bits of the snoop port's head and skid registers (section 2.9) added
263 um2 of synthesized area at 40 entries, and the outline at 56% then grew
to 22,061 um2 (run route-13). ``COMBINE_ENTRIES`` is therefore 36, the
largest even value whose outline at 56% fits the die. The table below gives
the synthesized cells by unit at 40 entries (run route-13) and at 36 (run
route-15, with the aged line first in the drain of section 2.8).

========================  ============  ============  ==========
Unit (instance)           Cells at 40   Cells at 36   Flops at 36
========================  ============  ============  ==========
``u_combine``             23,655        21,493        3,279
``u_tracker``             8,589         8,626         1,572
``u_drain``               6,610         6,593         1,719
``u_rwd_ingress``         5,402         5,402         1,569
``u_packer``              3,322         3,294         760
``u_queue``               2,937         2,920         514
``u_regs``                1,733         1,708         298
``u_line_store``          1,354         1,354         591
Seven others              1,971         1,971         369
Total                     55,573        53,361        10,671
Cell area                 8,068 um2     7,732 um2
========================  ============  ============  ==========

The seven others are ``u_snoop_ingress``, ``u_ring_node``, ``u_decide``,
``u_birsp_ingress``, the three reset synchronizers and the top level. One
combine entry costs about 590 cells and 90 um2. At 38 entries the cell area
is 7,904 um2 (run entries-1), whose outline at 56% exceeds the die. The line macros are 64
deep, so every allowed value fits. Throughput does not depend on the number
of entries, and the merge rate falls with it.

7.3 Queue depths
----------------

The completion queue holds 128 NDRs. Writes stall when fewer than two places
are free, so with writes at full rate it absorbs 126 cycles of ``flit_ready``
held low, or a BISnp held at the head for as long while its line drains. The
snoop queue has 64 rows, and at most 24 are in use (one per busy tracker
entry), so it never fills in operation. The two-row stall rule is kept
anyway.

7.4 Stamp width
---------------

A BISnp's stamp is the completion queue's write pointer, 8 bits counting NDRs
modulo 256. The stamp gate of section 2.11 holds every NDR decided after a
waiting BISnp, so the read pointer never passes its stamp, and at most 128
NDRs lie between the two. The
pointer carries one bit more than the 7-bit queue address, as a FIFO pointer
does. A stamp equal to the read pointer then always means that no NDR
decided earlier is waiting, even with the queue full.

7.5 Epoch and generation widths
-------------------------------

The generation of each tracker entry is 5 bits. A late or duplicate BIRsp is
rejected unless its entry has been allocated a multiple of 32 more times
since its BISnp. The epoch is 2 bits and counts core resets alone. A BIRsp
from before a core reset is rejected unless it arrives after a multiple of
four core resets alone. The environment rules that follow from both limits
are given in the interface document.

Because a core reset alone never clears the epoch, and a short core reset is
held until the ring side has seen it, a BIRsp from before a core reset
cannot match a new BISnp after it, within these limits. A reset of both
domains together clears the epoch and is treated as power-on, so the link
must be reset with it.

7.6 Completion throughput
-------------------------

Writes arrive at up to one per cycle, and the packer takes up to two NDRs per
cycle from the completion queue, two per row. A backlog is therefore worked
off at one NDR per cycle net while writes continue at full rate, and a full
queue of 128 NDRs empties in 128 cycles. At one NDR per row the backlog would
never shrink while writes continued at full rate. A flit carries at most eight
NDRs and four BISnps at this rate, which needs at most 12 of its 15 slots even
at one NDR per slot. One flit every four cycles therefore keeps up with one
write and one snoop per cycle.

7.7 Combine entries against held lines
--------------------------------------

At most 24 entries are ``HELD`` (one per busy tracker entry), so at
``COMBINE_ENTRIES`` of 32 at least 8 entries remain for ``OPEN`` and
``DRAINING`` lines, and at 36 at least 12. A drain frees one entry per
cycle while ``dram_ready`` is high, which matches the write rate.


8. Sign-off limits
==================

The specification's sign-off limits are listed below, and
``signoff/wcb.limits.toml`` carries them. The timing limits hold in both
modes at both corners on the final routed design.

========================================  ====================================
Limit                                     Value
========================================  ====================================
Core clock (``func``)                     909 ps
Ring clock, core clock in ``shift``       10 ns
Setup and hold uncertainty                27 ps and 8 ps
Port delays                               as in section 6.2
Paths between the clocks                  at most 909 ps of data path delay
SLVT cells                                at most 35% of cells
Starting utilization, aspect ratio        56%, 1.3:1
Signal layers                             M1 to M7
Supply layers                             up to M9
Static IR drop per rail                   3% at 1.25 times the peak
                                          workload's power (2.4% at it)
Macro power                               2 mW each at full activity
                                          (estimate)
Write throughput (workload run)           at least 1,000 writes per 1,000
                                          cycles
Partial-write throughput (partial run,    at least 1,000 writes per 1,000
new lines, and new lines with merges)     cycles in each window
Flit throughput (workload run)            at least 250 flits per 1,000 cycles
Completion latency (no contention)        at most 14 cycles
Cell count ceiling                        100,000
========================================  ====================================
