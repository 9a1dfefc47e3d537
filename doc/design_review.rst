==========================
Sliven-WCB Design Review
==========================

The plan of Sliven-WCB was reviewed against its requirements before any
design work, reviewed again after the first fixes, and reviewed a third time
after it was changed for the lookup port, two NDRs per completion queue row,
sequence stamps and the held core reset. A fourth review covered the drain
of the oldest lines, the lookup's wait for snoops in the snoop port, the
epoch's overlap rule and the ring reset of the register handshake, after
the RTL was mended for four faults seen at the ports. A fifth review covered
everything that depends on the number of combine entries, when it went from
40 to 36. Each review read only the requirements and the plan as it then
stood, recomputed the budgets by hand and worked concrete cases through the
design step by step. The cases covered
area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the block's own ordering and
reset hazards. The fifth review also ran a small cycle model of the drain
rules of its own, outside the project; the others ran nothing. Only faults
that could be shown with a failing case were kept.

Rows R1 to R10 come from the first review, rows S1 to S5 from the second,
rows T1 to T15 from the third and rows U1 to U10 from the fourth, which read
the requirements, the specification and the interface document of commit
004d3f3 and worked its cases by hand. Its rows are covered by the bench of
commit 87bd745, whose runs pass on the RTL of commit 2061aca; U2's test also
fails on the RTL of commit 438b462, as stated in its row. Rows V1 to V5 come
from the fifth review, which read the documents of commit d70c95b. Their
tests are in the bench of commit 6dd2769, whose runs pass on the RTL of
commit bc98323. Rows M1 to M3 are the counterexamples that the
protocol models found against the specification or its environment (spec
2.15). Every fix is now part of the specification (spec) or the interface
document (interface) at the section named. The last column names the
testbench run, protocol model or flow step that covers the finding. The
protocol models have run, and no property fails. A testbench run or flow
step marked passes has passed in run signoff-3, on the routed design of the
frozen RTL (commit 3c0c60a), unless its row names another run. The findings
are listed below.

+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| Finding              | Failing case                       | Severity | Fix or reason for none         | Covered by             |
+======================+====================================+==========+================================+========================+
| R1. Mask row keeps   | A one-byte write reuses a row that | serious  | Mask row written whole on      | partial, also on both  |
| old bits             | held a whole line, and 63 old      |          | allocation (spec 2.10)         | netlists from random   |
|                      | bytes drain into the new line.     |          |                                | and all-ones starts    |
|                      |                                    |          |                                | (passes)               |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| R2. BIRsp and write  | The write-back still sees the      | serious  | BIRsp is a decision port,      | model/wcb_pipeline.m,  |
| in one cycle leak a  | freed entry and allocates a HELD   |          | applied first, with the freed  | snoop (passes)         |
| HELD entry           | entry that nothing releases.       |          | hit masked (spec 2.3)          |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| R3. Later write      | While BISnp(S) waits for a drain   | serious  | BISnp stamped when decided,    | model/wcb_messages.m,  |
| completes ahead of a | of X, a later write's NDR leaves   |          | held at the queue head until   | snoop (passes)         |
| waiting BISnp        | ahead of it.                       |          | its line drains (spec 2.3,     |                        |
|                      |                                    |          | 2.11)                          |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| R4. Stale or early   | A late BIRsp from before a core    | serious  | BITag with generation and      | model/wcb_messages.m,  |
| BIRsp frees the      | reset frees a new snoop's entry.   |          | epoch, checked before use.     | birsp, core_reset      |
| wrong snoop          | BITag 0x021 frees entry 1.         |          | Snoops stall on a full queue   | (passes)               |
|                      |                                    |          | (spec 2.5, 2.6)                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| R5. Core reset hangs | The ring waits on a reset core     | serious  | Ring side sees the core reset  | core_reset, ring_reset |
| the ring, repeats an | with ring_in_ready low, then the   |          | and answers with the error     | (passes)               |
| access               | old write lands on fresh           |          | flag (spec 2.12, 2.13)         |                        |
|                      | registers.                         |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| R6. Core reset cuts  | A flit cut after two beats is      | minor    | Behaviour specified, link      | core_reset (passes)    |
| a flit               | followed by a whole one, six beats |          | layer drops the cut flit       |                        |
|                      | before flit_last.                  |          | (interface 8.1, 10)            |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| R7. Outline sized    | The core starts at 48 to 53%       | minor    | Sized from the scan netlist's  | floorplan step (56.0%  |
| from end-of-flow     | instead of 56%.                    |          | area (spec 3.1)                | at the first           |
| area                 |                                    |          |                                | floorplan), CI         |
|                      |                                    |          |                                | floorplan check        |
|                      |                                    |          |                                | (passes)               |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| R8. Ready budgets    | flit_ready had 364 ps, rwd_ready   | minor    | Each ready takes its           | sign-off port budget   |
| reversed             | and birsp_ready 409 ps.            |          | interface's delay (spec 6.2)   | check (passes)         |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| R9. Drain cell       | Skid buffer and address select     | minor    | 4,000 cells carried in the     | cell count by unit at  |
| estimate low         | alone need about 3,100 cells.      |          | plan, 4,942 counted (spec 7.2) | the first synthesis    |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| R10. Point feeds     | At 33 to 49 mA per bump, one feed  | serious  | Feed over a 25 um pad, M8 and  | derivation in spec     |
| miss the drop limit  | point per bump drops at least      |          | M9 half filled (spec 5.2 to    | 5.4, sign-off IR check |
|                      | 3.6%.                              |          | 5.4)                           | (passes, 1.14% on VSS) |
|                      |                                    |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| S1. Readers see      | After the BIRsp, a device read of  | serious  | Lookup port, and drain on      | model/wcb_messages.m   |
| stale data after a   | X reaches DRAM before the host's   |          | release (spec 2.6, 2.9,        | with a reader,         |
| BIRsp                | write-back drains.                 |          | interface 6)                   | backpressure (passes)  |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| S2. Completion       | At one NDR per row, a backlog left | serious  | Two NDRs per row, up to two    | backpressure, workload |
| backlog never worked | by flit_ready low stays while      |          | taken per cycle (spec 2.11,    | (passes)               |
| off                  | writes go on at full rate.         |          | 7.6)                           |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| S3. Epoch repeats    | The count is cleared or a reset is | serious  | Epoch kept in the core,        | model/wcb_messages.m,  |
| after a ring reset   | missed, so a BIRsp from before a   |          | cleared only by both resets    | ring_reset, core_reset |
| or a short core      | core reset matches a new BISnp.    |          | (spec 2.13, 7.5)               | (passes)               |
| reset                |                                    |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| S4. Short core reset | A 1 ns pulse on rst_n clears the   | serious  | Core reset held until the ring | core_reset (passes)    |
| hangs register       | core's handshake unseen, and the   |          | side has seen it (spec 2.13)   |                        |
| access               | ring node waits forever.           |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| S5. Flit slot        | Slot 0 and the zero bytes were not | minor    | Byte map fixed (interface 4.6  | latency, workload      |
| positions open       | placed, so bench and RTL could     |          | to 4.8)                        | (passes)               |
|                      | disagree.                          |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T1. Read pointer     | Two NDRs taken from one row move   | serious  | Stamp gate, with the stamps of | model/wcb_pipeline.m,  |
| steps over a waiting | the read pointer from 8 to 10,     |          | waiting BISnps in flops (spec  | snoop (passes)         |
| stamp                | past stamp 9. The BISnp never      |          | 2.11, 7.4)                     |                        |
|                      | leaves and its tracker entry is    |          |                                |                        |
|                      | stuck.                             |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T2. Lookup mark on a | The BISnp waits for the marked     | serious  | A BISnp waits only for its own | model/wcb_pipeline.m,  |
| HELD entry holds the | HELD entry, which waits for the    |          | snoop marks (spec 2.11)        | backpressure (passes)  |
| BISnp                | BIRsp, which waits for the BISnp.  |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T3. One lookup at a  | Lookups without a match take four  | serious  | Four lookup slots with ids and | backpressure (passes)  |
| time caps DRAM       | cycles each, 27% of the link, and  |          | a done output (spec 2.9,       |                        |
| access               | one held for a BIRsp blocks every  |          | interface 6.1)                 |                        |
|                      | later access.                      |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T4. Lookup under     | With X modified in the host and no | serious  | Lookup also compared with the  | backpressure (passes)  |
| snoop passes without | entry of X, the engine's read of X |          | tracker tags, done only after  |                        |
| a HELD entry         | completes at t+3 and gets stale    |          | the BIRsp and the released     |                        |
|                      | data.                              |          | entry's transfer (spec 2.9,    |                        |
|                      |                                    |          | interface 6.1)                 |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T5. Wait loop        | Reads that wait for a lookup fill  | serious  | dram_ready must never depend   | backpressure (passes)  |
| through the DRAM     | the controller's queue, dram_ready |          | on lookups (interface 6.2)     |                        |
| controller           | falls, and the marked entry never  |          |                                |                        |
|                      | drains.                            |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T6. Mark set in the  | A snoop marks entry 5 as DRAM      | serious  | No mark on an entry accepted   | model/wcb_pipeline.m,  |
| freeing cycle        | frees it, and the next write       |          | in that cycle, marks cleared   | snoop (passes)         |
| survives             | reuses entry 5 with the old mark,  |          | on allocation and free (spec   |                        |
|                      | which holds the BISnp for ever.    |          | 2.7)                           |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T7. Reset overlap    | A core reset during a ring reset   | serious  | Any overlap is a power-on, and | ring_reset (passes)    |
| clears the epoch     | clears the epoch, and a late BIRsp |          | the link is reset with it      |                        |
|                      | with BITag 0x004 frees a new       |          | (interface 8.1, 10)            |                        |
|                      | snoop.                             |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T8. Acknowledge      | A 1 ns rst_n pulse ends the core   | serious  | Acknowledge synchronizer reset | core_reset (passes)    |
| synchronizer resets  | reset after about 3 cycles, unseen |          | by the ring reset only, core   |                        |
| to 1                 | by the ring, whose request then    |          | reset held 32 cycles (spec     |                        |
|                      | hangs.                             |          | 2.13)                          |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T9. Core reset       | A read of ID is answered with 0    | serious  | Crossing flops reset by the    | core_reset (passes)    |
| during the ring      | and no error flag, because the     |          | ring reset only, normal or     |                        |
| acknowledge          | reset cleared the held data.       |          | error answer (spec 2.12,       |                        |
|                      |                                    |          | interface 8.2)                 |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T10. Stopped         | With ring_clk gated off, the core  | minor    | ring_clk runs whenever rst_n   | core_reset (passes)    |
| ring_clk holds the   | reset never ends and every ready   |          | is asserted or released        |                        |
| core in reset        | stays low.                         |          | (interface 2.8)                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T11. Power-on epoch  | Released together, the resets      | minor    | Epoch counts only at the end   | registers, ring_reset  |
| depends on release   | leave the epoch at 1 instead of 0. |          | of a core reset without a ring | (passes)               |
| order                |                                    |          | reset (spec 2.13)              |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T12. First ring      | A request taken just after a ring  | minor    | ring_in_ready low for 4        | ring_reset, core_reset |
| access after a reset | reset gets the error flag while    |          | ring_clk cycles, error tail    | (passes)               |
| fails                | the view of the core settles.      |          | after a core reset stated      |                        |
|                      |                                    |          | (spec 2.12, interface 8.2)     |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T13. Slot count      | NDRs read after beat 0 cannot go   | minor    | Header count reserved, every   | workload, latency,     |
| fixes a flit at beat | into beat 1 without breaking the   |          | slot empty or used on its own, | mixed (passes)         |
| 0                    | count and the no-gap rule.         |          | order by slot index (interface |                        |
|                      |                                    |          | 4.7, 4.8)                      |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T14. HIGH_WATER at   | With IDLE_TIMEOUT at 0, 40 partial | minor    | The oldest OPEN line drains    | partial (passes)       |
| or above the entry   | writes fill the buffer and the     |          | while a write waits for an     |                        |
| count stalls writes  | 41st waits for ever.               |          | entry (spec 2.8)               |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| T15. Cell budget not | The lookup adds about 3,300 cells  | minor    | Whole flag from one full       | first synthesis (spec  |
| carried forward      | and a whole flag kept as a mask    |          | write, comparators beside the  | 7.2), recount with the |
|                      | about 6,000, 11% over even at 32   |          | tags, count by unit (spec 2.8, | lookup slots (passes)  |
|                      | entries.                           |          | 2.9, 7.2)                      |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| M1. Snoop, write and | The lookup marks the new HELD      | serious  | A BISnp waits only for its own | model/wcb_pipeline.m,  |
| lookup to one line   | entry, and the BISnp waits for it  |          | snoop marks (spec 2.11)        | backpressure (passes)  |
| in one cycle         | while the entry waits for the      |          |                                |                        |
|                      | BIRsp.                             |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| M2. dram_ready waits | The controller holds dram_ready    | serious  | dram_ready must never depend   | model/wcb_pipeline.m,  |
| for a lookup         | low until the lookup of X          |          | on lookups (interface 6.2)     | backpressure (passes)  |
|                      | completes, which waits for X's     |          |                                |                        |
|                      | entry on dram_*.                   |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| M3. BIRsp before the | The BIRsp is applied and the       | serious  | The host sends a BIRsp only    | model/wcb_messages.m,  |
| write-back's NDR     | lookup completes before the        |          | after the NDR of its           | backpressure (passes)  |
|                      | write-back is decided, so the      |          | write-back (interface 10)      |                        |
|                      | engine reads the old line.         |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| U1. Full-line writes | One partial new line, then full-   | minor    | None needed: each partial      | partial (passes, one   |
|                      | line writes to new lines at one    |          | line's own cycle leaves no new | partial line in 20,    |
|                      | per cycle: the aged line waits     |          | whole line, so the aged line   | rwd_ready never low)   |
|                      | behind priority 2 and the window   |          | drains then; the window stays  |                        |
|                      | fills while entries are free.      |          | at 125                         |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| U2. Runs of closed   | A partial new-line stream with     | serious  | Any OPEN entry drains when the | partial (passes; fails |
| numbers cost drains  | three full-line writes in every    |          | selected oldest entry cannot   | on 438b462 with 970    |
|                      | 100: each run of closed numbers    |          | be taken, above the mark or    | per window)            |
|                      | loses one or two oldest-line       |          | with a write waiting, so a     |                        |
|                      | choices, and 970 writes are taken  |          | closed number can let one line |                        |
|                      | in 1,000 cycles.                   |          | leave out of order (spec 2.8)  |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| U3. Lookup bit of a  | A waiting snoop of the line takes  | minor    | A freed entry is allocated no  | snoop (passes, 7       |
| freed tracker entry  | the tracker entry that a BIRsp     |          | earlier than the next cycle,   | trials)                |
|                      | frees in the same cycle, and the   |          | and a bit set in a skid-to-    |                        |
|                      | clear wins over the snoop's lookup |          | head move moves with the snoop |                        |
|                      | bit.                               |          | (spec 2.9)                     |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| U4. Idle bound       | A write that waits in the port, a  | minor    | Bound taken with the value at  | partial (passes: lone, |
|                      | line written while IDLE_TIMEOUT    |          | the write, from the transfer   | waiting and zero-value |
|                      | was 0, and four lines that expire  |          | of a write that did not wait,  | lines, a changed       |
|                      | together each pass the             |          | and from the NDR beat          | value; four lines due  |
|                      | IDLE_TIMEOUT+7 bound.              |          | (interface 4.9)                | together, one a cycle) |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| U5. Window stall     | Specification 2.2, 2.4 and 2.8     | minor    | Every allocation stalls while  | not tested; the RTL's  |
| stated three ways    | disagree on whether HELD           |          | 126 numbers are outstanding,   | single stall condition |
|                      | allocations stall on the window.   |          | and HELD entries take no       | was read               |
|                      |                                    |          | number (spec 2.2, 2.4, 2.8)    |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| U6. First lookup row | A lookup of a line with no entry   | minor    | First row excludes a waiting   | snoop (passes)         |
|                      | but a waiting snoop: the first row |          | snoop (interface 9.3)          |                        |
|                      | of interface 9.3 gives t+3, the    |          |                                |                        |
|                      | waiting-snoop row waits.           |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| U7. Overlap rule     | A 5 ns ring pulse inside rst_n     | minor    | Overlap of at least 1 ns with  | ring_reset (passes,    |
|                      | resets the epoch but not the node; |          | a full ring pulse is both      | pins apart by 3 ns or  |
|                      | pins that miss by 20 ps can be     |          | together, shorter ones or near | more); near misses not |
|                      | taken as an overlap.               |          | misses either way (interface   | tested                 |
|                      |                                    |          | 8.1)                           |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| U8. Reset entry      | A packet for another node taken    | minor    | A transfer in those cycles can | not tested             |
|                      | just before the ring reset takes   |          | be lost or completed           |                        |
|                      | effect is forwarded.               |          | (interface 8.1)                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| U9. Handshake reset  | The clk side enters and leaves     | minor    | Order stated as it is, within  | registers (passes, 41  |
| order                | reset up to one ring_clk period    |          | a ring_clk cycle of the node   | ring resets 0 to 40 ns |
|                      | before the node, against the order |          | (spec 2.12, 4.2)               | after the take)        |
|                      | stated.                            |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| U10. Acknowledge in  | A read acknowledged during a core  | minor    | None needed: the acknowledge   | core_reset (passes, 41 |
| a core reset         | reset would carry the reset value  |          | rises only while the core is   | rst_n falls in 1 ns    |
|                      | 64.                                |          | out of reset (spec 2.12)       | steps)                 |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| V1. Aged partial     | Whole lines to new lines at one    | serious  | The aged oldest line drains    | partial (passes on     |
| line behind whole    | per cycle with one partial line in |          | ahead of every other class     | bc98323; fails on      |
| lines                | 130: the oldest partial line loses |          | (spec 2.8)                     | 67fd5d2 with 960 to    |
|                      | every choice to the whole lines,   |          |                                | 972 writes per window) |
|                      | 126 numbers fill the window and    |          |                                |                        |
|                      | writes stall with entries free     |          |                                |                        |
|                      | (985 per 1,000 cycles in the       |          |                                |                        |
|                      | review's model).                   |          |                                |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| V2. Two die outlines | Section 7.2 named place-2's        | minor    | Die of the frozen RTL named as | floorplan check and    |
|                      | outline as the die budget, section |          | the budget, the 36-entry       | the die area goal (run |
|                      | 1 gave place-2's core and section  |          | outline in sections 1, 3.1 and | route-15)              |
|                      | 3.4 a third core height.           |          | 3.4 (spec 7.2)                 |                        |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| V3. HIGH_WATER reset | The interface document gave the    | minor    | Reset value 28 and the live    | registers (passes,     |
| value                | reset value only as                |          | count's range 0 to 36 stated   | exact reset value, 36  |
|                      | COMBINE_ENTRIES-8, and never the   |          | (interface 4.9, 7.3, 7.4)      | live entries, 37th     |
|                      | count.                             |          |                                | write waits)           |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| V4. Merge with no    | Section 2.4 said that merges never | minor    | Idle cycle stated in section   | backpressure (passes,  |
| free entry           | stall, section 2.2 that each costs |          | 2.4 (spec 2.2, 2.4)            | 235 merges in 470      |
|                      | an idle cycle.                     |          |                                | cycles)                |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
| V5. Reuse of a freed | Section 2.7 reads as reuse one     | minor    | Free from t+1, allocated from  | backpressure (passes,  |
| entry                | cycle after the DRAM transfer,     |          | t+2 (spec 2.2, 2.7)            | NDR beat 9 cycles      |
|                      | section 2.2 as two.                |          |                                | after the transfer)    |
+----------------------+------------------------------------+----------+--------------------------------+------------------------+
