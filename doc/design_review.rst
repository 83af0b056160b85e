Flagfish-AMO design review
==========================

The plan was reviewed before design work by readers who had no part in it and were given
only the requirements and the plan. Each finding below was worked through the plan as a
concrete case, cycle by cycle or figure by figure, and only faults that could be shown
were kept. R1 to R14 come from the first review and R15 to R18 from a second review of the
changed plan. F1 to F3 are the faults that the model checks found in the protocol as first
written down (Flagfish-AMO model checks, section Findings). R19 is a later change of the R
stage, made during the RTL work, which the extended pipeline model checks (3,388,958
states, no error, 145 s). C1, the ERRORS flag of STATUS, was made in metal on release
1.1's spare cells for release 1.2 and is in the sources from release 2.0 on. G1 is the
900 MHz speed grade of release 2.0, and P1 the power recovery of release 2.1. R19, C1,
G1 and P1 have not been through a review of their own. D1 to D7 come from a review of the
plan's section on the four-lane derivative, its limits and the eight-lane block's
specification, RTL, bench and flow, for release 3.0. E1 to E5 come from a review of the
plan's section Derivative: the lane edge, the derivative's run records, write-back RTL,
region, slice, clock tree, ECO and spare scripts and the kit's cell sizes, for release
3.1. H1 to H3 are faults reported against release 3.1 after it was released: H1 changes
the match unit and both layouts for release 3.2, H2 the ECO stage and H3 only the
interface specification. The plan and the interface specification carry every fix.

A row is passed when every run that covers it has run and passes, and open otherwise.
Bench runs up to R19 are those of the testbench at 5f1eb6b, which passes all 11 runs at
``LANES`` = 8 in Verilator and in the four-state simulator, and at ``LANES`` = 4 in
Verilator. The testbench gained a 12th run, ``errors``, in release 1.2, and release 2.0's
testbench is release 1.2's. A case name in quotes is a case inside the named run. Model
runs are those of the model checks document. Flow runs are the recorded runs r01 to r13,
r18 to r22 for release 1.2, r24 to r28 for release 2.0, r29 to r36 for release 2.1, r37
to r50 for release 3.0, r51 to r57 for release 3.1, and r58 on for release 3.2.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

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
       as the merge reaches W and takes B1. B2 covers a read that meets the write of the
       same entry and pass, after S2 or S3 or with hits 5 cycles apart at M.
     - ``same_address`` (254 at both sizes), ``directed`` "apply delays hit" and "write
       port delays hit", the pipeline model
     - passed
   * - R2
     - An entry went FREE while its write waited for a write-channel ready. A new request
       to the line became a plain miss, was forced out, and its locked read reached the
       pool ahead of the old write, so the old deltas were lost. The freed index could also
       be reused under a live link, and the close queue deadlocked.
     - serious
     - The write channel runs on credits. An apply reserves a credit before R, the write
       leaves at W, and the entry stays the tail until then.
     - ``random`` seeds 1 and 2 (late and bunched credits, hot lines), ``chains``, the
       message model
     - passed
   * - R3
     - With the buffer full (S4), a request to X was accepted and completed but still
       waited at M. A flush of X found no entry, and ``flush_done`` pulsed while the update
       was still held.
     - serious
     - Flushes reach M in order behind every request accepted before them, or in the same
       cycle. ``flush_done`` waits for the acceptance of the tail's locked read.
     - ``directed`` "flush behind stalled request" (``mem_rd_ready`` low)
     - passed
   * - R4
     - At ``LANES`` = 4, a hit's pass 0 read the SRAM in the cycle in which the previous
       merge's pass 1 wrote it. B2 supplied the W+1 register, which held elements 4 to 7.
     - serious
     - S1, B1 and B2 compare the pass index as well as the entry.
     - all 11 runs at ``LANES`` = 4, the pipeline model
     - passed
   * - R5
     - Distinct traffic at one request a cycle with one hot line. The hot line's chained
       entry reached the head of an in-order close queue and waited about 12 cycles for
       its predecessor. No other line issued, and the rate fell to about 600.
     - serious
     - The oldest ready entry issues its read, and links keep the order within a line.
       The full rule skips entries that have a predecessor.
     - ``workload`` (hot line every 16 requests, ``distinct_per_kcycle`` 1000)
     - passed
   * - R6
     - A second response with the same id arrived while the first was being applied. The
       entry was still READING, so the second was applied too, and its write landed on the
       line the entry had been given since.
     - serious
     - The entry becomes APPLYING as its response is accepted. A response for an entry
       that is not READING is dropped and counted.
     - ``directed`` "duplicate responses" (STRAY_RESPONSES and the memory image)
     - passed
   * - R7
     - A core reset alone came while a locked read of line A was out. The same entry index
       then read line B, and A's late response was merged into B. Line A stayed locked and
       the block deadlocked on its next read.
     - serious
     - The pool port resets with ``core_rst_n``, which releases this port's locks and
       drops its responses in flight. A core reset drops every pending update.
     - ``core_reset`` (three resets in mid-traffic, then the same lines)
     - passed
   * - R8
     - ``in_ready`` and ``flush_ready`` were still high in the first cycle of the internal
       reset. A request and a flush were accepted and then cleared, so no completion
       returned and ``flush_done`` never pulsed.
     - serious
     - The ready flops are cleared one synchronizer stage ahead of the internal reset, and
       requests accepted before that still get their completions.
     - ``core_reset`` "reset edge sweep" (request and flush offered together, the pin
       falling at seven offsets)
     - passed
   * - R9
     - A two-entry write queue reserved at R held each slot for 6 to 7 cycles, so only two
       applies fitted in six cycles and the distinct rate fell to about 333.
     - serious
     - The credit scheme of R2, with ``WRITE_CREDITS`` = 16 covering the 6 cycles to the
       write and the pool's credit return.
     - ``workload`` (``distinct_per_kcycle`` 1000 at ``LANES`` = 8)
     - passed
   * - R10
     - 30 to 40 mW over 0.0128 mm2 is about 3 W/mm2. With VDD and VSS pads alternating on
       a 40 um grid, each rail's pad fed 3,200 um2, and scaling the measured case gave 3.1
       to 6.5% of static drop.
     - serious
     - Each rail's bumps lie on their own 40 um grid (1,600 um2 a pad), the sources are the
       M9 straps under each pad, and the straps are sized from the drop budget.
     - the strap count of the floorplan check (run r05), an early drop estimate at 40 mW,
       the power and ir checks of the whole sign-off run r11 (46.8 mW, VDD 2.77% and VSS
       2.50%, an estimate on the register file's typical-only model)
     - passed
   * - R11
     - A 32 um control band held about 15,000 cells, 74% before scan and over 90% after
       scan and repair, while the lane bands were at 49%.
     - serious
     - Band heights follow the unit areas: a 50.22 um control band in the first outline
       (run r01), and 51.84 um with eight lane bands of 12.35 um in the outline fixed at
       RTL freeze (run r11), with the macros closed up to a 17.88 um pitch.
     - the floorplan check by band (failed in run r02, passes from run r03 on), the routed
       band utilization of run r11 (control band 70.1%, lane bands 54.9% to 72.6%) and
       its routing with no violation
     - passed
   * - R12
     - The macros need 50 ps of hold (derated by 10%), and the buffers for it were
       neither in the cell count nor given room next to the pins.
     - minor
     - Hold buffers are added at the clock tree stage into a 2.7 um strip kept free in
       front of each pin edge, and the write mask inputs are constants.
     - hold at the fast corner after the clock tree and after routing, and the slack check
       of the whole sign-off run r11 in both modes at every corner
     - passed
   * - R13
     - The east edge carries 630 pins, not the 629 stated.
     - minor
     - Count corrected.
     - the pin-side part of the floorplan check (runs r04 and r05)
     - passed
   * - R14
     - The guard on a closed entry's read missed a new-entry write delayed by S3 and a hit
       held at M. With a short round trip, the line came back before the delta was
       written.
     - minor
     - The guard covers everything from R to W, and an item waiting at M is classified
       again in every cycle.
     - ``directed`` "short round trip" (1 or 2 cycles), the pipeline model
     - passed
   * - R15
     - The tail's write left in the same cycle as the M lookup that chained a new entry to
       it. The link named an index that was freed at once and could be reused by another
       line, which the new entry then waited on.
     - serious
     - An entry allocated in that cycle gets no predecessor and counts as a plain miss.
     - ``directed`` "stale link", both models
     - passed
   * - R16
     - The full rule closed entries only when FREE entries ran down to a reserve of 2.
       After a pause in the traffic nothing closed until the buffer had refilled. Closing
       then began at one entry a cycle, but an entry takes about L + 10 cycles to come
       back, so allocation stalled (S4) for that long and the rate dipped.
     - serious
     - Full now holds while more entries are OPEN than OPEN_LIMIT (4), so closing starts
       with the fifth open line. The reserve register is gone.
     - ``workload`` (from empty, with pauses), ``flush_age`` "open limit closes", "oldest
       closes first" and "full closes in a stream"
     - passed
   * - R17
     - The ready flops were cleared from the first reset synchronizer stage, which samples
       the asynchronous pin and can go metastable. A ready flop could then settle either
       way while the rest of the domain left reset a cycle later.
     - serious
     - Three synchronizer stages. Stage 1 drives only stage 2, the ready flops and memory
       valids are cleared from stage 2, and stage 3 is the internal reset.
     - ``core_reset``, the reset check for each release order
     - passed
   * - R18
     - At ``LANES`` = 4 lane 4 started at bit 136, inside macro 2 with lanes 2 and 3. A
       pass 1 write and a pass 0 read of the same entry met in that macro word, and the
       model returned X.
     - serious
     - Lanes 4 to 7 start at bit 138, so pass 0 uses only macros 0 to 2 and pass 1 only
       macros 3 to 5.
     - all 11 runs at ``LANES`` = 4
     - passed
   * - F1
     - A stray or duplicate response with id k waited at the port (``mem_rsp_ready`` low
       under S5) until the pool accepted a new locked read with id k. It was then accepted
       while k was READING and applied as that read's data.
     - serious
     - The block cannot tell the two apart, so the pool contract forbids such a response.
       The bench offers strays only while no read of the same id can be accepted.
     - the message model, ``directed`` "duplicate responses" (strays for every id with
       ``mem_rd_ready`` low)
     - passed
   * - F2
     - The pool returned credits for writes sent before a core reset, after the block had
       restarted at ``WRITE_CREDITS``, and the block held ``WRITE_CREDITS`` + 1 credits.
     - serious
     - The pool port's reset cancels the credits it owes. The writes are still applied.
       The bench's pool model does the same.
     - the message model, ``core_reset`` (the credit bound and the idle STATUS check)
     - passed
   * - F3
     - At ``LANES`` = 4 an apply took the lane slot between the two passes of a hit. The
       next hit's pass 1 read the SRAM while the earlier pass 1 was still in X1, no bypass
       applied, and elements 4 to 7 lost an update.
     - serious
     - A second pass always takes the slot after its first, so an apply enters only before
       a hit's first pass. S1 on pass 0 is then enough.
     - the pipeline model, ``directed`` "apply delays hit" at ``LANES`` = 4 (a response
       released at nine offsets around back-to-back hits)
     - passed
   * - R19
     - With one R register, a hit held by an apply (S2) or a new entry held by a merge
       write (S3) stopped M. A hot line in distinct traffic then cost the distinct rate,
       and an apply could wait behind a hit, so a write left later than 6 cycles after its
       response.
     - serious
     - A hit slot and a two-deep queue of new-entry writes at R. A hit that has lost a
       slot takes the next, and ``mem_rsp_ready`` is held low for that slot. Applies are
       granted from the response pins, a stray that wins is cancelled at R with its credit
       given back, and a credit pulse in the cycle of a grant is spent at once.
     - ``workload``, ``directed`` "apply delays hit", "write port delays hit" and "credit
       around response", the pool model's write timing check in every run, the extended
       pipeline model
     - passed
   * - C1
     - A driver learnt that the block had dropped or refused traffic only by reading
       DROPPED_ELEMENTS, DROPPED_OPS and STRAY_RESPONSES and keeping their old values, and
       a counter that had wrapped back to its old value hid the events.
     - change
     - STATUS bit 31, ERRORS: set by a count of any of the three, held through a wrap,
       cleared by the counter clear and the core reset, the clear winning in a shared
       cycle, kept through an APB reset alone; STATUS still resets to 0x00100020. Made as
       a metal-only patch on seven spare cells of release 1.1 for release 1.2, and an
       ordinary register on a scan chain in the sources from release 2.0 (plan, section
       Release 1.2 change).
     - ``errors``, the 12th run of the testbench, in both simulators and at gate level in
       sign-off's ``gatesim`` (r21, r22) and as an ordinary run on release 2.0's RTL
       (r25), the error flag test (counters preloaded near their wrap, a clear against each
       event in one cycle), the mutants of the new logic, sign-off's ``equiv``, ``rtl``
       and ``frozen`` on the patched layout (r21, r22)
     - passed
   * - G1
     - A faster switch needs the block with ``core_clk`` at 900 MHz (1.111 ns) in the same
       outline and pins. Release 1.2's final layout timed at 1.111 ns, with the port
       budgets at the same shares of the period, gave -69.1 ps at SS, 57 of 18,277
       endpoints missing by 1.307 ns in all. The worst path ran from
       ``gen_lane[6].u_lane.wide.x2_addend[0]`` to ``x3_leading_zeros[2]``. At 800 MHz
       the worst was the port path from ``mem_rsp_id[0]`` to ``u_pipe.lane_op[1]``,
       captured on an early leaf.
     - change
     - One layout closed at 900 MHz and signed off at 900 MHz and at 800 MHz, with the
       period and port budgets of the functional constraints following the grade, and two
       RTL changes at M from the placement report of r24 (plan, section Speed grades).
     - the sign-off runs of ``flagfish_amo_900`` and ``flagfish_amo`` on release 2.0's
       layout
     - passed (r25; the release runs are recorded in ``runs/``)
   * - P1
     - Release 2.0 took 52.8 mW at TT under the workload at 900 MHz, against the plan's 30
       to 40 mW. Sign-off's instance table gave 29.0 mW of it to the six macros' clock
       pins, which toggled in every cycle although each port works in about 36% of them,
       and 0.86 mW to the match unit's age counters and age matrix, clocked in every cycle
       though they change only after a new pick or on an age tick.
     - change
     - Each macro port's clock through its own gate, enabled by that port's registered
       enable, with the gate hung on the register tree at its pin; the age counters and
       the age matrix behind two gates (plan, sections Scan and clock gating, Power and
       Clock plan).
     - the testbench unchanged in both simulators and at ``LANES`` = 4, the macro clock
       check on the final netlist's workload and random run with its planted fault, the
       clock tree stage's trace of every macro clock pin, the macro clock window in the
       final timing, sign-off's ``equiv``, ``rtl`` and ``power`` in both grades (r31)
     - passed (r31; the release runs are recorded in ``runs/``)
   * - D1
     - At the derivative's level the bench instantiates the top bare and may not override
       a parameter, the top fixed ``LANES`` at 8, and the flow read only the file list, so
       bench, coverage, mutants, equivalence and synthesis would all build eight lanes and
       the bench would print ``FIGURE lanes 8``.
     - serious
     - One line of the top takes the default of ``LANES`` from ``FLAGFISH_LANES`` (8 when
       absent), and ``designs/flagfish_amo_l4.json`` passes it to the bench, sign-off's
       checks, synthesis, the equivalence reference and our simulations (plan, section
       Lane count).
     - the bench at the derivative's level printing ``FIGURE lanes 4`` in both
       simulators, synthesis at 28,994 cells, ``make check-design-files``, the eight-lane
       final DEF rebuilt byte for byte after the change
     - passed (r46; the eight-lane final DEF rebuilt in an export of 7806ff4, and
       ``check-final-def`` in the release runs)
   * - D2
     - With the memory data pins grouped by physical lane on both edges, the west pins
       would run ``in_data[31:0]``, ``[159:128]``, ``[63:32]`` and so on, and half of
       the 256 ingress wires would cross at the transaction layer.
     - serious
     - The west edge keeps ``in_data[0]`` to ``in_data[255]`` from south to north, and
       only the east edge groups the memory data by the lane that works it (plan, section
       Pins).
     - the floorplan check's pin order after placement and on the final database, the
       ingress setup slack after placement and at sign-off
     - passed (r46: floorplan check after placement and after routing; ingress
       +158.7 ps at the clock tree in r37, setup +75.3 ps at sign-off)
   * - D3
     - The eight-lane grid's M9 straps under the VSS pads at x = 70 um stand at 64, 68, 72
       and 76 um, and the derivative's die ends at 70.416 um. The grid generator refused
       the strap at 68 um (PDN-0185), and the floorplan check counted only whole pad
       columns, so a cut pad with too few straps would pass.
     - serious
     - Each strap is drawn where its edges lie inside the core, given to the generator as
       one set from the column's west strap, and the floorplan check counts the straps
       under every pad over the die (three under a whole pad, two under a cut one), with
       the drop worked out before (plan, section Power grid and drop).
     - the floorplan check and its planted fault ``cut_pad_straps``, sign-off's ``grid``
       and ``ir`` at the workload
     - passed (r46: VDD 1.28%, VSS 1.20%; the planted fault fails the floorplan
       check at both levels)
   * - D4
     - With lane bands near 18 um, one spare group west of the macros and three east of
       them reached 27 to 29 um in the first trial, over the 20 um plan.
     - serious
     - Two groups west of the macros, one in the channel between the macro columns and two
       east of the keep-outs in each band, 566 cells (plan, section Spare cells of the
       derivative).
     - the spare check after legal placement and on the final layout, with the two
       planted spare faults
     - passed (final layout of r46: 566 spares, 1.45% of the cells, reach at most
       18.7 um; the planted faults at the release)
   * - D5
     - The power estimate took a duty of 18% for the macro ports, as if the workload took
       14,000 cycles at half rate. Its fill and drain do not shrink, so it takes about 9,700
       cycles, each port works in about 27% of them, the macros' Liberty power is about
       7 mW, not 5, and the total about 25.5 mW, against a target of 26 mW.
     - serious
     - The estimate is set from the four-lane workload's own 9,648 cycles (27% duty),
       25.6 mW, and the target is 28 mW (plan, section Power of the derivative).
     - sign-off's ``power`` at TT under the four-lane workload at 1.25 ns, with its
       breakdown beside release 2.1's 800 MHz figures
     - passed (r46: 27.45 mW against 28 mW; plan, section Power of the
       derivative)
   * - D6
     - Only M6 runs east-west over the macros' blockage, so the west column's nets across
       the east column must fit in its M6 tracks.
     - minor
     - The nets across each east macro are counted against its free M6 tracks before the
       arrangement is chosen.
     - ``flow/macro_arrangement.tcl`` on both arrangements (r37): at most 46 of 226 free
       tracks
     - passed (r37)
   * - D7
     - Views renamed to ``flagfish_amo_l4`` are not the files that sign-off judged.
     - minor
     - A scripted rename of every view, and a check that each differs from what sign-off
       judged only in the cell name, the GDS by an XOR of every layer (integration notes,
       section Four-lane derivative).
     - ``make handoff LEVEL=flagfish_amo_l4``: the rename check and the views check
       against the derivative's sign-off run
     - passed (RENAMED VIEWS PASS on r46's layout; the views check at the
       release)
   * - E1
     - The slice regions ended 4 um short of the east edge, about 76 um2 a band, and each
       band's share of the moved registers, their logic, the port buffers of its 136 memory
       pins and their hold cells needs about 101% of that strip before the hold cells; the
       band check averages over the whole band and would not see it.
     - serious
     - Each band's region is sized from its cells, a port buffer for each memory data pin
       and two hold cells for each moved register at 60% (89.5 um2, 7.938 um wide), and the
       slices end at its west edge; the floorplan check bounds each region's placed
       utilization (plan, section Derivative: the lane edge, The move).
     - legal placement with the regions (r51), the floorplan check's figure for each region
       after placement and routing with its planted faults ``edge_region_over_limit`` and
       ``slot_outside_region_placed`` and ``_routed``
     - passed (r53: regions at 48 to 49% placed, 54.5 to 57.5% routed; the faults at the
       release)
   * - E2
     - Regions by name move the flops but not the select, since synthesis names a
       combinational cell only by its unit, so the edge count would not fall.
     - serious
     - The band groups and the control band grow by connectivity (a cell whose inputs
       come from one group or from wide selects joins it). The slot select proved to be
       merged into the lanes' X0 inputs, which stay with the lanes; the first pass's
       inverters join their band. The count found a larger structure, the match unit's
       unnamed address compare, which joins the control band by the same rule.
     - the crossing count by unit pair at global route, on release 3.0's layout and on
       3.1's (``make edge-crossings``), whose check that no slot or first-pass data net
       crosses fails on 3.0's layout (1,039 such nets)
     - passed (r51: 3,480 nets across the edge to 1,338, none of them slot or first-pass
       data; overflow within 3 um of the edge 3,755 to 12)
   * - E3
     - One clock gate per slot, and the first pass's gate, now clock four bands; from the
       control band each gated net would span about 76 um of lane bands, and about 650
       registers could land past the mean (spread 34 to 44 ps against 35).
     - serious
     - Each gate stands, fixed before the tree, just west of the regions at its
       registers' middle height; the tree builder balances the gated subtrees and leaf
       levelling brings early leaves to the mean; the tree stage reports each gate's
       leaves against the register mean, and the gates' enables are timed against their
       own clock (plan, section Derivative: the lane edge, Clocks).
     - the tree stage's gate report, spread and insertion at SS and FF in the flow and in
       sign-off's ``clocks``
     - passed (r53: slot gates' leaves within 6 ps of the mean, the first pass's 12 ps
       early; spread 32.0 ps at SS in the flow)
   * - E4
     - The move shortens ``mem_rsp_data`` to the 512 slot inputs and the lanes' W
       registers to the 136 first-pass inputs to a few um, with launch and capture on
       different gated branches, so new hold misses arise at the east edge, and their
       cells land in the strip that E1 fills.
     - serious
     - Hold at those endpoints is read after the tree stage and their cells are counted in
       the regions' room; the ECO repairs hold, then slew, reads hold again and repairs it
       only where the slew repair took it under the margin, reporting the worst endpoint
       and the new cells by region after each step.
     - hold at FF after the tree stage at the slot, first-pass and moved scan inputs; the
       ECO's step report and marker count; sign-off's hold at FF in both modes on the
       routed database
     - passed (r53: -30.5 ps before the tree stage's repair, +12.3 ps after; the ECO's
       1,517 cells routed with no marker; sign-off hold at FF +12.0 ps)
   * - E5
     - The top's integration changes even with an equal LEF: the Liberty arcs at the
       memory ports, the stand-alone SDCs' reference registers, the insertion delay the top
       balances to, the spare list and the slice script.
     - serious
     - Only the LEF stays equal; every other view is reissued by the scripted rename and
       the integration notes list the changes (section Four-lane derivative, Release 3.1).
     - the LEF compared with release 3.0's, the rename check and the views check against
       3.1's sign-off run
     - passed (the LEF equal line for line; the views check at the release)
   * - E6 to E13
     - Minor findings of the same review: rebalancing moves band edges while the pins stay
       (E6); the first room figure left out the selects and the gates (E7); the ECO
       keep-out covers the top 4 um of band 3's region (E8); spare reach at the strips'
       corners holds only while bands are under about 22.6 um (E9); the slots' entry
       numbers share the slot gates, and a name pattern over the slots would take them out
       of the control band (E10); scan stitching by strips would put the east chain almost
       wholly on three gated branches (E11); the power margin was 0.55 mW (E12); the
       region settings must stay off at the eight-lane level (E13).
     - minor
     - E6: no band moves (a row puts about two pins beside the next band); E7: the regions
       are sized from the joined cells themselves; E8: the keep-out is dropped; E9: the
       bands stay 19.03 um; E10: the moved registers are named by bit pattern, the entry
       numbers stay; E11: stitching stays by location; E12: power measured; E13: the
       settings are the derivative's alone (plan, section Derivative: the lane edge).
     - E6, E9: the floorplan check's band and spare figures; E8: r52's ECO routing;
       E10: the crossing table (slot entry nets); E12: sign-off's ``power``; E13: the
       eight-lane final DEF against release 2.1's (``check-final-def``)
     - passed (r53: bands under 75%, reach 19.7 um, no marker, 27.09 mW; the eight-lane
       DEF equal in the working copy and at release 3.1; from release 3.2 on the check
       holds each level to its DEF of r58)
   * - H1
     - With OPEN_LIMIT at 32 or more and AGE_LIMIT at 255, 33 requests to distinct lines
       stop the block: the 33rd waits at M for a FREE entry, the full rule cannot hold, no
       entry ages out, and a flush or force-out that could close one waits behind it. No
       read leaves, the flush never ends and the input queue stays full until a register
       write or a reset.
     - serious
     - The full rule also holds while every entry is OPEN and a request at M waits to
       allocate; it closes the oldest OPEN entry without a predecessor, counted in
       CLOSES_FULL (interface specification, sections Closes and Registers; plan, section
       Closing). Both layouts are built again from the changed RTL.
     - ``make check-full-buffer`` at both lane counts in both simulators (33 requests and
       a flush, bounds on the first read and on ``flush_done``; 32 lines open with no
       allocation waiting stay open), which fails on release 3.1's RTL; the message
       model's rules-off run, whose liveness fails with release 3.1's rule; the locked
       bench; sign-off of both levels
     - passed (the test and the model run fail on release 3.1's RTL and rule and pass on
       3.2's; the bench's 12 runs at both lane counts; r61 and r62: SIGNOFF PASS for all
       three configurations)
   * - H2
     - The ECO stage copied ``design.json`` and synthesized the patched RTL with no define,
       so a metal fix of ``flagfish_amo_l4`` would be proved and simulated against an
       eight-lane reference.
     - serious
     - The source copy takes the level's design file as its ``design.json``, its stamp
       names that file, and its synthesis gets the level's defines (``flow/eco.mk``).
     - a dry run of the derivative's ECO synthesis (``make -n eco-synth
       LEVEL=flagfish_amo_l4``), before and after the change (``runs/r58_r62_release_3_2.rst``)
     - passed (after the change the copy takes ``designs/flagfish_amo_l4.json`` and the
       synthesis ``FLAGFISH_LANES=4``; the stage has not run on a layout)
   * - H3
     - The interface specification misstated what the block does: a stray response holds
       the lane slot and a credit for a cycle, which can delay the next response's write
       by one cycle; the age window counts from the entry's first cycle as OPEN; a flush
       may be withdrawn; the cycle of M was left unstated; the four-lane credit wait had no
       figure; the integration notes named release 3.0.
     - minor
     - The sentences and table rows are changed to what the block does (interface
       specification, sections Flush handshake, Memory response, Where requests meet,
       Closes, Fixed timing and Timing the testbench must not assume).
     - no run: the block is unchanged and no test was added for these statements
     - documents changed
