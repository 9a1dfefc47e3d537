=====================================================================
Run function-7: the bench at 36 entries, the aged drain and its tests
=====================================================================

``COMBINE_ENTRIES`` went from 40 to 36 (commit 67fd5d2, run entries-1).
The bench of commit 89dd2e2 passed its twelve runs at 36 entries unchanged.
A review of everything in the plan that depends on the entry count (rows
V1 to V5 of the design review) then found one fault of the RTL and four
gaps of the documents. Tests for all five, and for the idle-drain bound of
row U4, were added to the bench's existing runs.

Fault
-----

A stream of whole lines to new lines at one per cycle, with one partial
line in every 127 to 130 writes, held the oldest partial line behind the
whole-line drains, which rank above the oldest-line rule. The pointer could
not pass it, so 126 numbers became outstanding and every allocation
stalled, with most entries free. The aged rule (95 later allocations) only
made the line a candidate of the lowest class but flush. The aged oldest
line now drains ahead of every other class (commit bc98323, specification
2.8). The fault did not depend on the entry count.

.. code-block:: text

   NOTE whole-line stream, 1 partial line in 127: 965, 960 and 960 writes in three windows of 1000 cycles, rwd_ready low in 115 cycles
   MISMATCH cycle 17203: whole-line stream, 1 partial line in 127: 965 writes accepted in window 1 of 1000 cycles, expected 1000

=============================================  ===================  ===================
Test (run)                                     67fd5d2              bc98323
=============================================  ===================  ===================
Whole lines with one partial line in 127,      960 to 965 per       1,000 per window,
128, 129 and 130 (partial)                     window               aged lines at 102
                                                                    cycles
Whole lines with one partial line in 64,       968 to 972           1,000, aged lines
IDLE_TIMEOUT 0 (partial)                                            at 71 cycles
=============================================  ===================  ===================

The 102 cycles are the bound that the bench derives from specification
2.2 and 2.8 (decision, 95 later allocations, the registered count and
candidates, four cycles to the DRAM port); every aged line meets it with
no margin.

Documents and their tests
-------------------------

- HIGH_WATER resets to 28 and STATUS[5:0] counts 0 to 36 (interface 7.3,
  7.4). The reference model holds the count as one constant and checks
  the reset value exactly after each reset (registers run). 36 partial
  lines read STATUS[5:0] = 36, and a 37th waits for the oldest line's
  drain.
- A merge that finds no free entry costs one idle cycle (specification
  2.4). 235 merges into a full buffer took 470 cycles (backpressure run).
- An entry accepted on the DRAM port in cycle t can be allocated from
  t+2 (specification 2.7). A waiting write's NDR beat came 9 cycles after
  the oldest line's transfer, three trials (backpressure run).
- The idle drain (interface 4.9 rule 3) is checked at T+7 from a
  non-waiting write's transfer and T from its NDR beat, for lone lines,
  waiting writes, a line written with IDLE_TIMEOUT at 0 and a change of
  the register. Every line met the bound exactly at its limit (T+7 and
  T-1). The bench's older check of the idle drain keeps its bound of
  T+16 from acceptance, because its lines expire a cycle or two apart and
  wait behind each other's drains.

Each new check was seen to fail on a scratch copy with a wrong bound or
count, and on changed inputs; those copies were not committed.

Drain order
-----------

A drain-order test in the partial run (merged at commit 9bcd2c8) writes open
lines with closed numbers between them (a whole line, a looked-up line, one
and two in a row, the oldest line written whole), lowers HIGH_WATER, and
replays the oldest-line choice of specification 2.8 from the DRAM
transfers, which follow their choice by four cycles with ``dram_ready``
high. Where the pointer's position is open, the replay keeps both places
and fails a transfer only if neither allows it, so after the first such
cycle only the bound is checked. The bound counts the numbers closed before
the drain and the lines that leave by another rule during it, which is
tighter than specification 2.8 (a number closed by a line that left out of
order can let one more out); the RTL stayed within it (1 of 1, 3 of 7 and 7
of 14 lines out of order), and these steps do not make such a chain. The
test catches ``u_combine.oldest_moved_q`` stuck at 0 on its own as well.
It does not cover the fall-back when the selected entry waits for an older
entry of its line, an aged entry with closed numbers before it, or drains
with ``dram_ready`` low. The two documents read differently on when the
pointer moves and on which numbers can let a line out of order; both were
rewritten (commit a2e2ae8). The bench passes on bc98323 with all
tests merged; the partial run ends at 45 us of its 60 us watchdog.

Function checks
---------------

``signoff run signoff/wcb.toml --only lock,design,bench,coverage,mutants``
on commit 6dd2769 (RTL of bc98323):

=============================  ===================
Check                          Result
=============================  ===================
Bench runs                     12 of 12
Coverage                       99.6% lines,
                               98.7% branches
Mutants, all                   30 of 30
Control draw                   20 of 20
=============================  ===================

The earlier survivor, ``u_combine.oldest_moved_q`` stuck at 0, is caught
by the aged streams: with it, 23 to 24 aged lines of each stream were late
and the stream with one partial line in 64 stalled the write port. The
bench's simulation time is 3.3 s of the 40 s allowed, and the partial run
ends at 36 us of its 60 us watchdog.

Not tested: how soon after a write starts to wait the oldest line is
chosen, and how many oldest lines drain for one waiting write (7 cycles and
8 lines seen); the documents fix neither. The idle bound for a line whose
time passes while IDLE_TIMEOUT is 0 is not stated, so only its drain once
the register is set is checked.
