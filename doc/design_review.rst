Flagfish-AMO design review
==========================

The plan was reviewed before design work by readers who had no part in it and were given
only the requirements and the plan. Each finding below was worked through the plan as a
concrete case, cycle by cycle or figure by figure, and only faults that could be shown
were kept. R1 to R14 come from the first review. R15 to R18 come from a second review of
the changed plan, and the plan and the interface specification carry every fix.

A run marked open has not happened yet.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 17 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - FADDs to one address every cycle. S1 held the next hit at M until the earlier merge
       had left X2, so it reached X0 one cycle after the merge left W. Merges came 5
       cycles apart (200 per 1000 cycles) and B1 never fired.
     - serious
     - S1 holds a hit only while the earlier merge is in R, X0 or X1, so the hit reaches X0
       as the merge reaches W and takes B1. B2 serves only a hit delayed by S2 or S3.
     - ``same_address`` (at least 250), ``directed`` (hit delayed by an apply takes B2),
       the Murphi models
     - open
   * - R2
     - An entry went FREE while its write waited for a write-channel ready. A new request
       to the line became a plain miss, was forced out, and its locked read reached the
       pool ahead of the old write, so the old deltas were lost. The freed index could also
       be reused under a live link, and the close queue deadlocked.
     - serious
     - The write channel runs on credits. An apply reserves a credit before R, the write
       leaves at W, and the entry stays the tail until then.
     - ``random`` seeds 1 and 2 (late credits, a hot line), the Murphi models
     - open
   * - R3
     - With the buffer full (S4), a request to X was accepted and completed but still
       waited at M. A flush of X found no entry, and ``flush_done`` pulsed while the update
       was still held.
     - serious
     - Flushes reach M in order behind every request accepted before them, or in the same
       cycle. ``flush_done`` waits for the acceptance of the tail's locked read.
     - ``directed`` (flush one cycle behind a stalled request, ``mem_rd_ready`` low)
     - open
   * - R4
     - At ``LANES`` = 4, a hit's pass 0 read the SRAM in the cycle in which the previous
       merge's pass 1 wrote it. B2 supplied the W+1 register, which held elements 4 to 7.
     - serious
     - S1, B1 and B2 compare the pass index as well as the entry.
     - the ``LANES`` = 4 run, the Murphi models
     - open
   * - R5
     - Distinct traffic at one request a cycle with one hot line. The hot line's chained
       entry reached the head of an in-order close queue and waited about 12 cycles for
       its predecessor. No other line issued, and the rate fell to about 600.
     - serious
     - The oldest ready entry issues its read, and links keep the order within a line.
       The full rule skips entries that have a predecessor.
     - ``workload`` (hot line every 16 requests)
     - open
   * - R6
     - A second response with the same id arrived while the first was being applied. The
       entry was still READING, so the second was applied too, and its write landed on the
       line the entry had been given since.
     - serious
     - The entry becomes APPLYING as its response is accepted. A response for an entry
       that is not READING is dropped and counted.
     - ``directed`` (duplicate and stray response, counter and memory image)
     - open
   * - R7
     - A core reset alone came while a locked read of line A was out. The same entry index
       then read line B, and A's late response was merged into B. Line A stayed locked and
       the block deadlocked on its next read.
     - serious
     - The pool port resets with ``core_rst_n``, which releases this port's locks and
       drops its responses in flight. A core reset drops every pending update.
     - ``core_reset`` (mid-traffic, then the same lines)
     - open
   * - R8
     - ``in_ready`` and ``flush_ready`` were still high in the first cycle of the internal
       reset. A request and a flush were accepted and then cleared, so no completion
       returned and ``flush_done`` never pulsed.
     - serious
     - The ready flops are cleared one synchronizer stage ahead of the internal reset, and
       requests accepted before that still get their completions.
     - ``core_reset`` (request and flush offered in every cycle around the edge)
     - open
   * - R9
     - A two-entry write queue reserved at R held each slot for 6 to 7 cycles, so only two
       applies fitted in six cycles and the distinct rate fell to about 333.
     - serious
     - The credit scheme of R2, with ``WRITE_CREDITS`` = 16 covering R to W and the pool's
       credit return.
     - ``workload`` (``FIGURE distinct_per_kcycle`` at 1000 at ``LANES`` = 8)
     - open
   * - R10
     - 30 to 40 mW over 0.0128 mm2 is about 3 W/mm2. With VDD and VSS pads alternating on
       a 40 um grid, each rail's pad fed 3,200 um2, and scaling the measured case gave 3.1
       to 6.5% of static drop.
     - serious
     - Each rail's bumps lie on their own 40 um grid (1,600 um2 a pad), the sources are the
       M9 straps under each pad, and the straps are sized from the drop budget.
     - the power and ir checks of the first full sign-off run
     - open
   * - R11
     - A 32 um control band held about 15,000 cells, 74% before scan and over 90% after
       scan and repair, while the lane bands were at 49%.
     - serious
     - Band heights follow the units' cell counts: a 44 um control band and eight lane
       bands of 14.5 um, with the macros on a 19.6 um pitch.
     - the floorplan check in CI, the congestion map of the first placement
     - open
   * - R12
     - The macros need 50 ps of hold (derated by 10%), and the buffers for it were
       neither in the cell count nor given room next to the pins.
     - minor
     - About 2,000 hold buffers are counted, a strip in front of each pin edge is kept
       free, and the unused write mask inputs are tied.
     - hold at FF in the first full run
     - open
   * - R13
     - The east edge carries 630 pins, not the 629 stated.
     - minor
     - Count corrected.
     - the pin-side check
     - open
   * - R14
     - The guard on a closed entry's read missed a new-entry write delayed by S3 and a hit
       held at M. With a short round trip, the line came back before the delta was
       written.
     - minor
     - The guard covers M to W, and an item waiting at M is classified again in every
       cycle.
     - ``directed`` (pool round trip of 2), the Murphi models
     - open
   * - R15
     - The tail's write left in the same cycle as the M lookup that chained a new entry to
       it. The link named an index that was freed at once and could be reused by another
       line, which the new entry then waited on.
     - serious
     - An entry allocated in that cycle gets no predecessor and counts as a plain miss.
     - ``directed`` (stale link), the Murphi models
     - open
   * - R16
     - The full rule closed entries only when FREE entries ran down to a reserve of 2.
       After a pause in the traffic nothing closed until the buffer had refilled. Closing
       then began at one entry a cycle, but an entry takes about L + 10 cycles to come
       back, so allocation stalled (S4) for that long and the rate dipped.
     - serious
     - Full now holds while more entries are OPEN than OPEN_LIMIT (4), so closing starts
       with the fifth open line. The reserve register is gone.
     - ``workload`` (starts from empty, with pauses)
     - open
   * - R17
     - The ready flops were cleared from the first reset synchronizer stage, which samples
       the asynchronous pin and can go metastable. A ready flop could then settle either
       way while the rest of the domain left reset a cycle later.
     - serious
     - Three synchronizer stages. Stage 1 drives only stage 2, the ready flops and memory
       valids are cleared from stage 2, and stage 3 is the internal reset.
     - ``core_reset`` (reset in mid-traffic)
     - open
   * - R18
     - At ``LANES`` = 4 lane 4 started at bit 136, inside macro 2 with lanes 2 and 3. A
       pass 1 write and a pass 0 read of the same entry met in that macro word, and the
       model returned X.
     - serious
     - Lanes 4 to 7 start at bit 138, so pass 0 uses only macros 0 to 2 and pass 1 only
       macros 3 to 5.
     - the ``LANES`` = 4 run
     - open
