Flagfish-AMO plan
=================

The design
----------

Flagfish-AMO is the floating-point atomic reduction proxy of one memory-facing port of the
switch. The switch has 16 of them, one in front of each port to the CXL-attached memory
pool. Hosts send posted float atomics (FADD, FMIN, FMAX on FP32 or BF16 elements of a
32-byte line). The block completes each one as it is accepted, folds the deltas of a line
together in a 32-entry pending-update buffer, and writes each line once: a locked read of
the pool, an apply of the folded delta in the merge lanes, and one write that releases the
lock.

The block is hardened flat on ASAP7, with about 37,000 standard cells before scan and six
32x46 register-file macros. One layout serves two speed grades, ``core_clk`` at 900 MHz and
at 800 MHz (section Speed grades). What the ports and registers show, with every
rule that the testbench checks, is given in the interface specification (Flagfish-AMO
ports and registers). This document covers how the design meets it, its floorplan and its
clocking.

Size
----

The merge lanes set the size. The architecture estimated 50,000 cells at ``LANES`` = 8.
The first synthesis of the full design gave 36,471 cells, 8,346 of them registers (run
r01), and the RTL at 368971f gives 37,116 cells, 8,909 of them registers, and 5,981.7 um2
of Liberty area with the macros (run r05). The planned size is therefore about 37,000
cells before scan, and ``LANES`` stays at 8. Four lanes would halve the lanes and the
distinct-address rate, and only 4 and 8 split a request's eight elements evenly.

The unit areas come from a synthesis with the units kept apart (run r01, ``make
unit-counts``). The band column says where the floorplan puts each unit.

====================  =======  ==========  ================================================
Unit                  Band     Area (um2)  Contents
====================  =======  ==========  ================================================
Merge lanes (8)       lane     2,332.8     add, minimum, maximum, X0 to W+1
Ingress               lane     442.5       capture register, two-entry skid, completion,
                                           flush order
Entry store           lane     381.1       SRAM wrappers, per-macro address registers,
                                           request and new-entry data
Match                 control  1,468.2     address CAM, entry states, links, ages,
                                           classification, closes
Write-back            control  491.0       oldest-ready pick, read port, response skid,
                                           line write
Registers             control  305.4       counters, configuration, core half of the
                                           APB handshake
Stage control         control  86.7        R stage, lane slot, bypass selects, credits
APB slave             control  26.5        APB half of the handshake
Total                          5,534.2     lane units 3,156.4, control units 2,377.8
====================  =======  ==========  ================================================

The CAM alone is about a quarter of the cell area, far more than the architecture assumed,
which is why the control band is taller than first planned. Hold buffers at the macro
inputs are added at the clock tree stage and are not in these figures.

The entry word
--------------

An entry holds eight lanes of 34 bits: 32 bits of delta (bits 31:0) and a valid bit for
each 16-bit half (bit 32 for the low half, bit 33 for the high half). In FP32 both valid
bits are equal. Address, op, format, state, age and links sit in flops in the match unit.

The 276-bit word spans the six macros, and macro j holds bits ``[46j+45:46j]``. Lanes 0 to
3 sit at bits ``[34k+33:34k]`` and lanes 4 to 7 at bits ``[138+34(k-4)+33:138+34(k-4)]``.
Bits 136, 137, 274 and 275 are unused.

=====  ============  ====================================================
Macro  Bits          Contents
=====  ============  ====================================================
0      45:0          lane 0, lane 1 bits 11:0
1      91:46         lane 1 bits 33:12, lane 2 bits 23:0
2      137:92        lane 2 bits 33:24, lane 3, two unused bits
3      183:138       lane 4, lane 5 bits 11:0
4      229:184       lane 5 bits 33:12, lane 6 bits 23:0
5      275:230       lane 6 bits 33:24, lane 7, two unused bits
=====  ============  ====================================================

The gap at bits 136 and 137 keeps lanes 0 to 3 in macros 0 to 2 and lanes 4 to 7 in
macros 3 to 5. At ``LANES`` = 4, pass 0 (elements 0 to 3) touches only macros 0 to 2 and
pass 1 only macros 3 to 5. A read of one pass therefore never meets a write of the other
pass in the same macro. Every write covers whole macro words, so the write mask inputs
are constants, high except for the two unused bits of macros 2 and 5.

Pipeline
--------

One item (a request or a flush) enters a cycle. Stages are named from the acceptance
cycle A.

=====  =====  =============================================================================
Stage  Cycle  Work
=====  =====  =============================================================================
A      0      handshake, request captured next to the west edge, completion registered
M      1      address matched against the 32 entries, hit or allocation decided, closes
              decided, CAM written at the end of the cycle, per-macro addresses registered
R      2      lane slot granted, SRAM read for a hit or an apply, SRAM write of a new
              entry's delta, bypass select registered
X0     3      operand select (SRAM, W result, W+1 result, request or memory data), unpack,
              exponent compare
X1     4      align
X2     5      significand add, leading-zero count, min/max decision
X3     6      normalize, round, flush to zero, pack
W      7      merged delta written to the SRAM, or the applied line sent on ``mem_wr``
=====  =====  =============================================================================

A merged update is in its entry at cycle 8, within the 9-cycle limit, and at cycle 9 at
``LANES`` = 4, where a request takes two consecutive lane slots (pass 0, then pass 1). A
new entry's delta is written at R without the lanes, so distinct addresses cost the lanes
nothing until write-back. An apply uses the lanes, so at ``LANES`` = 8 one eviction a
cycle keeps up with one new line a cycle.

R stage
~~~~~~~

R holds two kinds of work in places of their own, so that neither holds up the other.

* A hit slot holds one hit until its last pass has had the lane slot.
* A queue of two new-entry writes holds new entries until the SRAM write port is free.
  Each merge takes one cycle of the write port at W, and with one place every such cycle
  would stop the next allocation at M.

Apart from S1, a hit waits at M only while the hit slot is full, and an allocation only
while both queue places are full. The lane slot of the next cycle goes, in this order, to
the second pass of the operation in the slot (``LANES`` = 4), to a hit that has just lost
a slot to an apply, to an apply, and then to a hit that has just reached R. The second
pass always follows its first, because S1 compares pass 0 only (see Stalls and
bypasses). An apply therefore takes the slot only before a hit's first pass, never
between its passes, and a hit loses at most one apply's slots.

An apply is granted straight from the response pins, so when nothing holds it, its line
enters R in the cycle after ``mem_rsp`` accepts it. The grant looks only at
``mem_rsp_valid`` and flops, and the entry state is looked up afterwards, to keep that
lookup off the path to the macro address registers. A stray response that wins the slot
is cancelled at R, with both of its passes at ``LANES`` = 4, and its credit is given back.

The response port takes a response only while no other waits in the skid, because a
waiting one would delay every later response by a cycle. ``mem_rsp_ready`` is therefore
low in the cycle after one of these.

* A response is left waiting, for a write credit (S5) or, at ``LANES`` = 4, for the
  second pass of the operation in the lane slot.
* At ``LANES`` = 8, an apply is granted while a hit waits for the next slot, which is
  kept for that hit.
* At ``LANES`` = 4, a response is granted, because its second pass still reads the skid
  in the cycle after.

A credit is reserved when the apply's first pass is granted, and a ``mem_wr_credit``
pulse in the same cycle counts, so a returned credit is spent at once. At ``LANES`` = 8
every write leaves exactly 6 cycles after its response, unless the response waited for a
credit. At ``LANES`` = 4 it leaves 7 cycles after the response, or 8 or 9 when a hit's
passes hold the slot as the response arrives (seen in a trace of the chains run at
ead362e).

Entry states
~~~~~~~~~~~~

An entry is FREE, OPEN (takes merges), CLOSED (chosen for write-back), READING (the pool
accepted its locked read) or APPLYING (its response was accepted and the line is in the
lanes). It is FREE again at the end of the cycle in which its write is sent. At most one
entry of an address is OPEN. The youngest entry of an address holds a tail bit, and an
entry made while the tail is CLOSED, READING or APPLYING links to the tail as its
predecessor. Links to an entry are cleared, from the table as it stood at the start of
the cycle, when that entry's write is sent, before its index can be reused.

Classification at M
~~~~~~~~~~~~~~~~~~~

Requests and flushes reach M in acceptance order, and an item that waits at M is
classified again in every cycle. A request is one of these.

* Hit. The tail is OPEN with the same op and format, and the request merges into it.
* Force-out. The tail is OPEN with another op or format. The tail closes at once, even
  when the allocation then waits for a FREE entry (S4), and a new entry is allocated with
  the tail as predecessor. A request that waits after its force-out is a chained miss in
  the later cycles, but it still counts as a force-out.
* Chained miss. The tail is CLOSED, READING or APPLYING, and a new entry is allocated with
  the tail as predecessor. If the tail's write is sent in this same cycle, the new entry
  gets no predecessor and counts as a plain miss, because the link would outlive the
  entry it names. The old tail's tail bit is left to the write, which frees the entry.
* Miss. There is no entry, and a new one is allocated.
* Reserved op. Nothing changes.

Full and age closes are decided at M in the same cycle. A request at M still sees an entry
that closes by full or age in that cycle as OPEN and merges into it, and the closed
entry's read then waits for that merge.

Stalls and bypasses
~~~~~~~~~~~~~~~~~~~

These six stalls are the only ones.

* S1, loop. A hit waits at M while a merge to the same entry with pass 0 is in the hit
  slot, X0 or X1, and while the entry's own new-entry write still waits in the queue.
  Comparing any pass would add a cycle to the loop, and the lane slot order above makes
  pass 0 enough.
* S2, lane slot. A hit waits in the hit slot while an apply holds the lane slot, for one
  slot (two at ``LANES`` = 4).
* S3, write port. A new entry's SRAM write waits in the queue while W writes a merge.
* S4, no entry. An allocation waits at M while no entry is FREE.
* S5, credit. An apply enters R only with a write credit reserved, otherwise it waits in
  the response skid and ``mem_rsp_ready`` falls.
* S6, skid. ``in_ready`` is a flop and falls when the input queue could not take two more
  items.

These two bypasses are the only ones. Both selects are registered at R.

* B1. X0 takes the W result when, in this operation's R cycle, X3 holds a merge to the
  same entry and pass, which is at W when this operation reaches X0. With S1 as above,
  hit B reaches X0 in the cycle in which its predecessor A reaches W, which closes the
  4-cycle loop.
* B2. X0 takes the W+1 result when W writes the same entry and pass in the cycle of this
  operation's SRAM read. A hit delayed by S2 or S3 needs it, and so do two hits to one
  entry whose M cycles are exactly 5 apart with no stall at all. Hit A at M in cycle m is
  at W in cycle m+6, and hit B at M in cycle m+5 reads the SRAM at R in that cycle.

The macro model returns X for a read of a word written in the same cycle, so a missing
bypass fails in simulation.

Write-back
----------

Closing
~~~~~~~

An OPEN entry closes for one of four causes, at most one entry a cycle, in this order of
priority: force-out, flush, full, age. Among several candidates of one cause the oldest
wins, chosen by an age matrix.

* Full holds while more entries are OPEN than the OPEN_LIMIT register allows (reset value
  4). It closes the oldest OPEN entry that has no predecessor, so a chained entry of a hot
  line keeps merging while its predecessor is out. The rule counts OPEN entries rather
  than FREE ones, so write-back starts as soon as a fifth line is open, also when traffic
  resumes after a pause. It also holds while every entry is OPEN and a request at M waits
  to allocate, whatever OPEN_LIMIT says: with OPEN_LIMIT at 32 or more and AGE_LIMIT at
  255 nothing else could free an entry, since a flush or force-out queued behind that
  request cannot reach M. The close counts in CLOSES_FULL.
* Age holds when an OPEN entry's age is greater than the AGE_LIMIT register (reset value
  16). The age is an 8-bit saturating count of the ticks of a free-running divider of 16
  cycles, started at allocation.

The reset value of OPEN_LIMIT follows from the pool round trip. The bound, 16 cycles at
the reset value, is derived in the interface specification (section Rates and latencies).

Issue and chains
~~~~~~~~~~~~~~~~

A CLOSED entry is ready when its predecessor's write has been sent and nothing for it is
still on its way: no hit in the hit slot, no new-entry write in the queue and no merge in
X0, X1, X2, X3 or W. A hit at M can only name an OPEN entry, so the guard needs no term
for M. The guard covers all of R to W, because a new-entry write held by S3 and a hit held
by S2 are both still to be written. The oldest ready entry sends its locked read, so one
line that waits for its predecessor never holds up the others, and the links keep the
order within a line.

A response moves its entry from READING to APPLYING as it is accepted, and a response for
an entry in any other state is dropped and counted. The write leaves at W of the apply's
last pass, and at ``LANES`` = 4 it carries pass 0's result from W+1. The entry is FREE at
the end of that cycle. Credits held, reserved, in the pool and owed always add up to
``WRITE_CREDITS`` (16), which covers the 6 cycles from the grant to the write plus the
pool's return time.

Flush
~~~~~

A flush travels through the ingress queue behind every request accepted before it, or in
the same cycle, and is classified at M like a request. It closes the address's OPEN tail.
``flush_done`` pulses in the cycle after the pool accepts the read of the entry that was
the tail when the flush passed M, or in the cycle after M when that read was already
accepted or the address has no entry. By then every entry of the line allocated up to the
flush is READING or APPLYING, or already written. ``flush_ready`` stays low while a flush
is outstanding.

Clocks, resets and crossings
----------------------------

``core_clk`` (1.111 ns or 1.25 ns by speed grade) clocks everything but the APB slave,
which runs on ``apb_clk`` (10 ns, asynchronous). In scan shift both clocks run at 10 ns.
The configuration registers and counters live in the core domain.

Each reset pin passes a three-stage synchronizer in its own domain. Stage 1 drives only
stage 2, and stage 3 is the internal synchronous reset. ``in_ready`` and ``flush_ready``
are cleared from stage 2, so they are already low in the first cycle of the internal
reset. The ready and valid flops of the memory port are cleared from stage 2 and stage 3
together, so they stay low through the last cycle of the internal reset. A request
accepted while stage 2 is already high still gets its completion but is not queued.
Every flop has a synchronous reset or none, and datapath flops have none. What each reset
alone does is specified in the interface specification (section Resets).

The APB slave reaches the core registers through a four-phase request and acknowledge
handshake. Request and acknowledge pass two-flop synchronizers, and the address, write
data and answer are held stable while the other side samples them. The core answers every
request it sees rise, also while it is in reset, where the answer is an error and changes
nothing. An access already requested therefore always completes. A core-domain flag that
is set while the core is in reset crosses to the APB side, where it only makes a new
access fail at once, without a request. An access that the core answered just before its
reset completes normally, and a write it made is then undone by the reset. The held words
get a bound of one functional ``core_clk`` period of the grade in both directions, in shift
mode too, which leaves the second synchronizer stage to settle before they are sampled.
The reset pins get the same bound to the first stage of their synchronizers.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is replaced by a scan flop. The kit's SDFH has only an inverted output, like the
DFFHQN that synthesis maps to, so a flop keeps its polarity but a chain inverts along its
length, and the shift simulation checks the parity of each chain. There are 16 chains:
chains 0 to 14 on ``core_clk`` (590 flops each in run r05) and chain 15 on ``apb_clk``
(61 flops). They are stitched by location after global placement, and no chain ends on a
synchronizer's first stage. Once the clock tree stands, each chain is walked again with its
flops and ends kept: the next flop is chosen among the next 24 by distance plus 3 um for
every ps of hold risk over 4 ps at FF, the risk being the capture's late clock less the
launch's early clock less the common path's pessimism. Shift paths between flops on
different clock branches pay the derates of both branches, and in run r12 they took
2,414 hold cells; in run r13 they take 994.

Clock gates (the kit's ICG behind a wrapper, with its test enable on ``scan_en``) sit on
each lane stage's data registers, each CAM entry, the capture and skid entries, the
response skid slots, the R-stage data registers, each counter, the match unit's age
counters and age matrix, and each register file's read and write clock.

Each macro's ``rclk`` and ``wclk`` has a gate of its own, enabled by the registered
``read_enable`` or ``write_enable`` of that macro, the same flop that drives ``ren_in``
or ``wen_in``. The gate's latch takes the enable while the clock is low, so a pin sees a
rising edge at the end of exactly the cycles in which its port works. The age matrix is
written only in the cycle after a new pick (``pick_loaded``, the pick register's load
condition a cycle later), since rewriting a pick that stands changes no bit, and the age
counters then or on an age tick.

In scan shift the gates are open on ``scan_en``, so both clock pins of every macro toggle
in every shift cycle while the enable, address and data flops shift. Whenever a shifted
``write_enable`` is high the macro writes shifted data, so its contents are undefined
after a scan test, like the flops', and the block needs a reset before it works again.
Nothing reads an entry word before it is written after reset, so the function does not
depend on what the macros held. The read data that shifts out of a macro reaches only
the X0 registers' functional inputs, which shift does not select. The macros stay black
boxes for test, as before. At the 10 ns shift clock the open gates cost about 1.6 mW.

Floorplan
---------

Outline
~~~~~~~

The west edge carries 340 ingress pins and the east edge 630 memory pins, against 136 on
the north edge and 33 on the south edge, so we make the outline twice as tall as wide.
At 54% starting utilization (synthesized cells without scan, plus macros, over the core),
the first synthesis gave 5,308.0 um2 of cells by their LEF sizes and 612.9 um2 of macros
(six of 6.08 x 16.8 um), so a core of 10,965 um2 and an outline of 74.304 x 149.040 um
(run r01). That outline served the trial netlist and the first routed runs; the RTL grew
into it to 55.0%.

At RTL freeze (commit e78eace) the outline was sized again from the frozen netlist and
fixed: 5,482.5 um2 of cells by their LEF sizes and the same macros give a core of
11,288 um2 at 54%. Snapped to eight sites in width and two rows in height, this is a core
of 75.168 x 150.660 um and a die of 77.328 x 152.820 um with a 1.08 um margin, at 53.8%
starting utilization (run r11). The outline is fixed in the flow settings, and the
floorplan check holds the starting utilization within 2 points of 54%.

Bands
~~~~~

Band heights follow the unit areas of the size table, with one limit from the macro
column.

* At equal utilization the control band would be 58.1 um tall. The six macros cannot
  close up below their height and halos (16.8 + 2 x 0.54 = 17.88 um), so the center of
  the sixth macro needs 5.5 x 17.88 + 0.27 = 98.6 um of lane bands.
* The control band along the north edge is therefore 51.84 um (192 rows) in the frozen
  outline, at 60.6% by the unit areas of the frozen RTL (50.22 um in the first outline).
  It takes every cell of the match, stage control, write-back, registers, APB slave and
  reset synchronizers.
* Eight lane bands fill the remaining 98.82 um, lane 0 at the south, each 12.35 um tall
  and at 49.3% (``make unit-counts``, run r11).

From west to east a lane band holds its ingress data flops against the west edge, the
macro column, the hold keep-out, the slice region with the lane's register columns, and
its memory data flops against the east edge. The ingress control capture and skid sit at
the west end of the control band beside their pins and spill south along the west edge,
so the upper lane bands are the fullest. After placement (run r05) the control band is at
64.8%, the lane bands at 52.8% to 70.9% and the core at 63.3%. The floorplan check fails a
band or the core above 75%.

Macro column
~~~~~~~~~~~~

The column stands at x = 20 um, which leaves room for the ingress data flops and the
wires that turn from them to the macro pins. The macros face east (MY), so their pins,
which the view has on its west edge, face the lanes. The nominal pitch of 19.6 um does not
fit in the 98.82 um of lane bands, so the column closes up to 17.88 um and starts at the
south edge of the core. Macro j is centered (j + 0.5) x 17.88 um above that edge, within one
lane band of the lanes whose bits it holds, and the top macro reaches 7.9 um into the west
end of the control band. Each macro has its own R-stage address and enable registers
beside its pins, so the tag match drives six small registers instead of six long buses.

Every macro input needs about five hold buffers at the fast corner (50 ps of hold, 55 ps
with the 10% derate on its typical view). A strip 2.7 um wide in front of each 16.8 um pin
edge is kept free of placement until hold repair, so those buffers land next to the pins.
The other sides get a 0.54 um halo.

Slice regions
~~~~~~~~~~~~~

Each lane has one region covering its band from x = 32 um, east of the hold keep-out, to
4 um short of the east edge of the core. Our placement script fixes every pipeline
register of the lane there in bit-sliced columns, one group of columns per stage from X0
in the west to W+1 in the east, bits rising from the south of the band. It stops on a lane
register that belongs to no known stage. Our slice check holds every merge-lane pipeline
flop inside its region after placement and after routing.

Spare cells
~~~~~~~~~~~

Once the top's base layers are out, a fix in this block can change only metal and vias,
so the base layers carry spare gates and flops for the late fixes that a block like this
gets: a counter bit, an equality compare, a register field, a reset value or a mux
select. The core spares come in groups of 14 cells, all LVT, the flavour of the flops, the
clock tree and 98% of the logic, since a metal-only fix cannot change a cell's threshold.

======================  =====  ===============  ==============================================
Cell                    Count  Inputs tied to   Serves
======================  =====  ===============  ==============================================
DFFHQNx1                2      low (D)          a register or counter bit, clock on core_clk
XOR2x1                  1      low              a counter bit's sum
XNOR2x1                 1      low              a compare bit
NAND2x1                 2      high             carry, compare reduction, gating
NOR2x1                  2      low              synchronous reset, compare reduction
AND2x2                  1      low              carry, synchronous reset
AO22x1                  1      high             a two-way select
INVx2                   1      high             select or reset polarity
BUFx2                   1      high             a buffered tap or a longer wire
TIELOx1, TIEHIx1        1 + 1  (drive inputs)   a new constant, such as a reset value
======================  =====  ===============  ==============================================

One group makes a counter bit with its synchronous reset (flop, XOR, AND and NOR), or two
register bits with reset, or two bits of a compare with their reduction. Each group's
tie cells hold its inputs (the low tie 12 pins, the high tie 10), its outputs stay open,
and its flops take ``core_clk`` at their clock pins, so the tree builder gives them a leaf
and a fix does not have to route a clock. The spare flops are not scan flops and stay off
the chains.

A late fix of the kinds above takes one to four registers and up to a dozen gates, so
there is a group for such a fix within reach of every register, and a wider fix can draw
on the neighbouring groups of the control band's grid.

* The control band, which holds the registers, counters, entry states and write-back
  control, gets 20 groups on a grid of 5 x 4 (15.0 x 13.0 um a cell of the grid).
* Each lane band gets 4: one midway in the ingress and store strip west of the macro
  column, and three spread evenly over the slice region east of the hold keep-outs.
* Two APB groups sit in the control band over the APB slave, each of two DFFHQNx1 flops
  on ``apb_clk`` with D on the group's own TIELOx1.

The APB groups exist because a core spare flop cannot serve a fix on the APB side. It
would have to be taken off its ``core_clk`` leaf and joined to the APB tree, a new clock
branch that a metal-only fix cannot balance. The APB slave holds 58 registers (61 on
``apb_clk`` with its reset synchronizer), and a late fix there, such as a field bit, a
response flag or one more handshake stage, takes one or two flops. The spare stage sorts
the APB registers from west to east and centres one group on each half, so two such fixes
fit.

The count is 54 groups and 734 cells, 1.52% of the cells, within the usual 1 to 2%.

Each group sits on two neighbouring rows, from its grid point outwards, clear of the
macros, their halos, the hold keep-outs, the taps and the fixed lane registers. The spare
stage places them legally right after global placement and fixes them, so legalization,
repair, the tree and the ECO work around them. The gates, tie cells and tie nets are kept
from repair, resizing and removal from insertion on. The flops are kept once the tree
stands, since the tree builder cannot connect a kept flop.

The plan promises a reach of 20 um: from any functional register to the nearest spare of
each kind, centre to centre along rows and columns. With the grid above the worst case is
half a grid cell each way, 7.5 + 6.5 um in the control band and 9.5 + 6.2 um in the west
strip of a lane band, plus the group's own width. The APB spare flops count as a kind of
their own for the ``apb_clk`` registers alone. Our spare check measures the reach (section
Verification plan). At insertion, on the globally placed registers of release 2.0, the
worst reach is 17.7 um (the low tie), and every APB register lies within 7.6 um of an APB
spare flop. These figures come from the spare stage of run
r25.

The checks see the spares as follows, and none of them needed an entry in the sign-off
configuration (run r15).

* The equivalence proof reads the spare flops as registers that pair with nothing, and
  the gates as logic that reaches no output. The sign-off command's ``equiv`` and ``rtl``
  checks pass with them.
* ``structure`` passes: the spare outputs have no net, so no constant reaches a port or a
  register, and every tie net is read.
* ``crossings`` passes: each spare flop is a register of its own clock with a constant
  input.
* Our scan check leaves off the chains only the flops named in the spare list, and counts
  them.

Release 1.2 change
^^^^^^^^^^^^^^^^^^

Release 1.2 added STATUS bit 31 (ERRORS) as a metal-only patch on seven spare cells of
release 1.1's layout (run r18). Release 2.0 is a new set of base layers, so the change is
folded into the sources. ``u_regs.errors`` is an ordinary register in
``rtl/flagfish_regs.sv``, mapped by synthesis and stitched into a ``core_clk`` chain like
every other register, and the spares that the patch used are spares again. The patch files
are no longer in the tree. Release 1.2 is still built from its own commit (4454baf).

Pins
~~~~

Pins sit on M4 on the west and east edges and on M5 on the north and south edges. A group
of pins is spread evenly over its stretch of the edge.

* West, from south to north: ``in_data[0]`` to ``in_data[255]``, each lane's 32 bits beside
  its own band, then ``in_mask``, ``in_addr``, ``in_op``, ``in_fmt``, ``in_tag``,
  ``in_valid`` and ``in_ready`` beside the control band. This is the transaction layer's bit
  order.
* East, from south to north: for each lane k, ``mem_wr_data[32k+31:32k]``,
  ``mem_wr_mask[4k+3:4k]`` and ``mem_rsp_data[32k+31:32k]`` beside band k (68 pins in
  12.35 um), then the write, response and read control pins beside the control band.
* North, from west to east: completion, flush and ``core_rst_n``, ``core_clk`` at the
  middle, then ``apb_clk``, ``apb_rst_n`` and the APB pins.
* South: ``scan_in`` and ``scan_out`` of each chain in chain order, ``scan_en`` at the
  middle.

Power grid
----------

Structure
~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry the mesh. The switch's bump array feeds the
block. The bumps of each rail lie on a 40 um grid with 16 um pads, VDD and VSS half a pitch
apart in both directions. We assume VDD pads centered at (10 + 40i, 10 + 40j) um and VSS
pads at (30 + 40i, 30 + 40j) um from the die origin, which puts eight pads of each rail
over the die, some of the VSS pads only in part. The sources are points 2 um apart along
the M9 straps under each pad.

=========  =====  ==========  ==================  =============================================
Layer      Dir    Width (um)  Pitch per rail      Role
=========  =====  ==========  ==================  =============================================
M1, M2     H      0.018       0.54                rails on the cell rows
M5         V      0.12        5.4                 joins the rails to M6
M5         V      0.408       two per macro       crosses each macro's M4 supply pins
M6         H      0.288       5.4                 spreads under M8
M7         V      0.288       10.8                joins M6 to M8, which run the same way
M8         H      1.6         5.4                 mesh under the pad straps
M9         V      1.6         four at 4 um        one group under each pad column, so at
                                                  least three straps meet every pad
=========  =====  ==========  ==================  =============================================

The floorplan check counts at least two M5 straps of each rail across every macro and at
least three M9 straps under every pad column that lies over the die (run r05).

Static drop budget
~~~~~~~~~~~~~~~~~~

The limit is 3% per rail, 21 mV at the typical corner's 0.7 V, at the workload's power.
Before any power was computed from the workload's activity, we took the upper end of the
first estimate, 40 mW including 12 mW of SRAMs, 57 mA per rail. All drop figures below are
estimates, and the macro figures rest on its typical-only model. The measured power is in
section Power.

The spread from the pad straps across M9 and M8 is taken from the sign-off command's
closing notes (section asap7), which read 1.3% at 1.6 W/mm2 with 2,500 um2 a bump and
sources under a 16 um pad. The rest we estimated from the kit's sheet and cut resistances
(0.38 to 0.46 ohm a square on M5 to M9, 8.2 to 17.2 ohm a cut below V8), treating each
strap as a uniformly loaded wire fed at the crossings above it. The first estimate was made
for an 80 x 160 um core (3.1 W/mm2, 1.3% x 3.1/1.6 x 1,600/2,500 = 1.6% of spread) with
M8 stacked directly on M6 and 0.36 um macro straps.

==========================================  =====================  ====================
Part, first estimate                        Cells between pads     SRAM macro
==========================================  =====================  ====================
M9 and M8 spread from the pads              11.2 mV                11.2 mV
M8 to M6, M6                                1.2 mV                 2.8 mV
V5 and M5                                   1.9 mV                 1.8 mV
M5 to the rails, rails                      1.0 mV
V4 and the macro's M4 pins                                         1.1 mV
Total                                       15.3 mV (2.2%)         16.9 mV (2.4%)
==========================================  =====================  ====================

The grid as built differs from that estimate in three ways, and each one adds drop.

* The first core was 11,074 um2 (11,325 um2 in the outline fixed at freeze), so 40 mW is
  3.6 W/mm2, and the spread alone scales to 1.3% x 3.6/1.6 x 1,600/2,500 = 1.9%.
* M6 and M8 both run east-west and cannot be stacked with vias, so they are joined only
  through the M7 straps every 10.8 um.
* The macro straps are 0.12 um wide with single cuts. The first estimate put V4, V5 and M5
  at about 6 mV more with such straps, which takes the macro to 3.2% even at the first
  estimate's density.

By these estimates the cells stay under 3% and the macros do not. The static drop of the
sign-off run on the built grid (run r12, 46.8 mW at the workload) was lower than this
estimate, at 2.77% on VDD and 2.50% on VSS with the worst point at macros 1 and 0, with
macro straps of 0.12 um. M5 widths come in steps of 0.096 um, so the planned 0.36 um is
not drawable, and the straps are now 0.408 um with their V4 and V5 arrays on a 0.078 um
cut pitch. DRC and routing stay clean, and the drop fell to 2.20% on VDD (15.4 mV at
macro 1) and 1.89% on VSS (13.3 mV at macro 0) in run r13. With the spares and decap
(run r15) it reads 2.21% and 1.90% at the same points.

Every drop figure here is an estimate. The macros' power is what their typical-only
Liberty model gives (4.43 mW each, all of it in the clock pins) plus the 2 mW per macro
that we add for the array in the sign-off configuration, and the drop follows from it.

Decap
~~~~~

The gaps in the rows take the kit's decap cells (DECAPx10 down to DECAPx1, each next to
cells of its own flavour) before detailed routing, so that the router sees their
first-metal shapes. Plain fillers take only the gaps narrower than DECAPx1 (0.216 um).
The hold ECO takes both out, legalizes its new cells and fills again before its own
routing. The kit's Liberty has no decap cells, so ``flow/decap_capacitance.py`` measures
each one in ngspice on the kit's cell netlists and device models: 5.42 fF for DECAPx10
at TT (16.9 fF/um2), 4.71 fF at SS.

=============================  ==========  =========  ==========================
Decap in the final layout      Cells       Area um2   Between VDD and VSS at TT
=============================  ==========  =========  ==========================
LVT (next to LVT cells)        18,228      2,941.6    45.3 pF
SLVT (next to SLVT cells)      371         61.4       0.9 pF
Total                          18,599      3,003.0    46.4 pF
=============================  ==========  =========  ==========================

With one supply pair, the same 46.4 pF decouples VDD and VSS. Neither this flow nor the
sign-off command has a dynamic drop check, so we claim no droop figure. The decap is
sized by the space left in the rows, not against a droop limit. At the workload the
logic takes 8.97 mW (run r15), the equivalent of 22.9 pF switched each cycle at 0.7 V and
800 MHz, and the decap is 2.0 times that. The macros' decoupling lies in their array,
which the typical-only model does not describe. The models give the decap only gate
tunnelling as leakage, 0.27 uA at TT in all, which is negligible.

Power
~~~~~

The first estimate was 30 to 40 mW at TT with 2 mW per SRAM. Up to release 2.0 the block
took 47.2 mW at 800 MHz and 52.8 mW at 900 MHz (run r29, equal to r26), because the
register file's Liberty model charges 1.345 pJ on every edge of both clock pins whether or
not the macro is read or written, and both pins toggled in every cycle: 29.0 mW of
internal power in the six macros at 900 MHz, before the 2.25 mW a macro that the limits
add for the array. The workload (2,600 requests in about 7,090 cycles) works each port of
each macro in about 36% of the cycles. Release 2.1 gates each port's clock, which brings
the macros' Liberty power to its duty, and gates the age counters and age matrix, the
largest group of registers clocked in every cycle. That gives an estimate of 34.5 mW at
900 MHz and 31 mW at 800 MHz, and sign-off's power check at the workload (TT, final
netlist with its parasitics, run r31) gives the figures below.

=========================  =========  =========  =========  =========
Group, mW                  2.0, 900   2.1, 900   2.0, 800   2.1, 800
=========================  =========  =========  =========  =========
Macros, Liberty            29.037     10.513     25.832     9.480
Array, the limits' figure  13.500     13.500     12.000     12.000
Clock tree and gates       3.470      3.262      3.105      2.923
Registers                  4.013      3.496      3.597      3.141
Other logic                1.970      1.800      1.773      1.620
Leakage                    0.858      0.854      0.858      0.854
Total                      52.848     33.424     47.165     30.019
SLVT cells' part           0.301      0.230      0.273      0.209
=========================  =========  =========  =========  =========

Other logic counts the hold buffers and spare cells with the combinational cells, and
every row above leakage is internal and switching power alone. Nearly all of the macros'
Liberty power is on their clock pins. (``flow/power_breakdown.py`` on sign-off's
instance table.) The macros' Liberty power is now 1.75 mW of internal power each at
900 MHz, with 0.13 mW of leakage, and the array figure of the limits is the largest part
of the block. The macro figures are an upper estimate that integration should replace
with the real memory's figure. Leakage is 0.85 mW at TT, 0.77 mW of it in the macros.

The logic's registers by unit show what is left. u_match's registers take 0.90 mW, the
lanes' 1.54 mW and the other units' 1.09 mW. The registers still clocked in every cycle
are chiefly the 224 entry state flops and 32 pick flops (0.30 mW), the macros' address
registers and the memory port's address registers. Their load enables come off the M-stage
compare, which limits setup at 900 MHz, or they are too few to pay for a gate, so they
stay ungated (run r31's record says which).

Growth from synthesis to routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the synthesized netlist (37,102 cells, 53.8% of the core with the macros) to the
routed design (48,225 cells with taps, 68.3%), by cause in run r15
(``flow/cell_growth.py``, filler and decap cells not counted). Run r13, without spares,
ended at 47,176 cells and 67.0%.

==========================  ======  =========  ======
Cause                       Cells   Area um2   Points
==========================  ======  =========  ======
Scan flop swap              0       649.7      5.74
Taps and end caps           2,354   68.6       0.61
Port buffers                1,076   78.5       0.69
Clock tree and levelling    1,165   277.5      2.45
Timing repair               1,335   165.9      1.46
Tie cells                   271     11.9       0.10
Spare cells                 728     89.5       0.79
Hold buffers, clock tree    1,905   146.9      1.30
Hold buffers, global route  1,046   63.5       0.56
Hold ECO                    1,168   71.0       0.63
ECO leaf levelling          75      17.5       0.15
==========================  ======  =========  ======

A derivative can size its outline from this: scan adds 5.7 points, the tree and its
levelling 2.6, hold repair 2.5, the spares 0.8 and the rest 2.9, about 14.5 points from
start to routed. The decap (3,003 um2, 26.5% of the core) fills what is left and counts
in no utilization figure.

Clock plan
----------

``core_clk`` enters at the middle of the north edge. The tree uses wide buffers on M4 to
M7, and its wire estimate uses M5, which carries the long vertical runs down the lane
bands. Register leaves are clustered 16 at a time within 15 um, which keeps the slew at the
dense control band registers low. The SRAM clock gates are taken off the macro tree that
the tree builder would make and hung on the register tree, so the macros are clocked with
the flops around them and hold repair at their inputs stays small. Each gate and its
BUFx12 leaf buffer stand at the pin, east of the hold keep-out, and are fixed and kept
from repair. The gate hangs on the tree net, among those above the eight nearest
ungated register leaves, that brings its pin nearest the middle of the window below at
SS, and a pin that still comes more than 8 ps early gets a BUFx4 ahead of its gate.

The macro clock pins must arrive between 215 and 260 ps at SS and between 120 and 156 ps
at FF, midway between early and late, with an edge under the 60 ps clock slew limit at TT.
The upper bound keeps the read data's launch no later than release 2.0's latest pin
(260.2 ps at SS), and the lower bound keeps a macro no more than about 25 ps before the
register mean, which the address path into the macros (457 ps of setup slack in r31)
easily takes. The final timing reports every pin and stops outside the window. In run
r31 the pins arrive at 219.6 to 226.5 ps at SS and 124.8 to 131.4 ps at FF, with edges of
25.3 ps at most at TT, and the macro inputs need 412 hold cells, against 854 in release
2.0. Our targets are
insertion delay under 300 ps and skew under 40 ps, and the port registers must sit within
5% of the period of the mean arrival (55.55 ps at 1.111 ns). ``apb_clk`` has a small tree
of its own in the control band.

The tree builder balances gated branches coarsely. A leaf whose registers arrive more
than 10 ps before the tree's mean, taken once before levelling, gets a BUFx4 behind its
driver, and a levelled leaf that then lands more than 10 ps after the mean gets a BUFx12
in its place, at the clock tree stage on estimated wires and again in the hold ECO on the
routed extraction. In run r12 the mean was taken again in each of two rounds, so it rose
with every delayed leaf and lanes 0 and 1's X0 leaves stayed 21 ps early. In run r13 the
registers arrive within 31.0 ps at SS (224.1 to 255.1 ps, mean 239.5) and 24.1 ps at FF
on sign-off's extraction.

Timing budgets
--------------

The setup uncertainty is 38 ps and the hold uncertainty 8 ps. Port budgets count from the
mean clock arrival at the registers, so the insertion delay does not eat into them. The
table gives the budgets at 800 MHz, where the design was planned. Those at 900 MHz follow
in section Speed grades.

=========================================  ==========================  ===========
Path                                       Derivation                  Inside
=========================================  ==========================  ===========
ingress pin to capture flop, ``in_ready``  1250 - 812.5 - 38           399.5 ps
flop to pin
memory pins, in and out                    1250 - 560 - 38             652 ps
flush and completion pins                  1250 - 500 - 38             712 ps
APB pins                                   10000 - 5000 - 38           4962 ps
SRAM read data to X0 register              1250 - 38 - 218 x 1.1       972 ps
per-macro address register to SRAM         1250 - 38 - 50 x 1.1        1157 ps
one loop stage (X0 to X1 ... X3 to W)      1250 - 38                   1212 ps
=========================================  ==========================  ===========

The macro has only a typical view, so its 218 ps clock-to-output and 50 ps setup are
derated by 10% at SS. These are estimates. The loop from W through B1 and X0 to X3 and back
to W is fixed at 4 cycles, 4 x 1212 = 4848 ps for align, add, normalize and round. The B1
mux must come first in X0, before any heavy logic, because it is fanned out over 34 bits
in every lane. Its select is registered at R and duplicated per lane. The lane adder uses
a fanout-bounded prefix carry network (Zhu, Cheng and Graham, "Constructing
Zero-deficiency Parallel Prefix Adder of Minimum Depth", Sections IV and V), whose regular
columns suit the slices.

We fix long paths in the RTL while placed timing at SS is more than 5% short. After
placement (run r05, ideal clocks) the worst path is the X2 significand add and zero count
of a lane, at +58.5 ps, and the least port margin is on the memory inputs, +67.0 ps from
``mem_rsp_*`` to the lane slot. LVT cells are unrestricted, and SLVT cells stay under 32%
of all cells, counted by our own script (3.3% after placement in run r05).

Speed grades
------------

From release 2.0 on the block has two speed grades, ``core_clk`` at 900 MHz (1.111 ns)
and at 800 MHz (1.25 ns). One layout is closed at 900 MHz and signed off at both periods,
with the sign-off configurations ``flagfish_amo_900`` and ``flagfish_amo``. The outline,
the pins (edge, order and shapes), the macro column, the lane bands and the slice regions
are those of release 1.2, so either grade drops into the same place in the top. The two
sets of limits differ only in the period, the port budgets and the power that we add for
each register file's array, which scales with the clock from 2 mW at 800 MHz to 2.25 mW at
900 MHz.

Constraints
~~~~~~~~~~~

One functional constraint file serves both grades. It takes the period in ps from
``CORE_PERIOD``, which each sign-off mode sets (1111 or 1250) and the flow takes from
``FLOW_CORE_PERIOD`` (1111 by default). Each port budget is a share of the period outside
the block, rounded up to 0.1 ps: 65% for ``in_*``, 44.8% for ``mem_*``, and 40% for
``flush_*`` and ``cpl_*``. These are the shares of the 800 MHz targets, but 65% of 1.25 ns
rounds to 812.5 ps, so the 800 MHz grade's ingress budget is 0.5 ps tighter than the
specification's 812 ps. The crossing and reset bounds are one ``CORE_PERIOD`` in both
modes. The shift constraints are otherwise unchanged.

=========================================  ==========================  ===========
Path at 900 MHz                            Derivation                  Inside
=========================================  ==========================  ===========
ingress pin to capture flop, ``in_ready``  1111 - 722.2 - 38           350.8 ps
flop to pin
memory pins, in and out                    1111 - 497.8 - 38           575.2 ps
flush and completion pins                  1111 - 444.4 - 38           628.6 ps
APB pins                                   10000 - 5000 - 38           4962 ps
SRAM read data to X0 register              1111 - 38 - 218 x 1.1       833 ps
per-macro address register to SRAM         1111 - 38 - 50 x 1.1        1018 ps
one loop stage (X0 to X1 ... X3 to W)      1111 - 38                   1073 ps
=========================================  ==========================  ===========

The loop keeps its 4 cycles, which leave 4 x 1073 = 4292 ps for align, add, normalize and
round, 556 ps less than at 800 MHz.

Both grades are held on the same final layout to these bars as well as to their limits:

* hold at FF at least +10 ps in both modes, because the SLVT cells that setup repair
  brings in also shorten hold paths,
* register clock spread at most 35 ps at SS,
* static drop at most 3% per rail at the 900 MHz grade's power, the higher of the two.

The testbench's workload, which gives the activity for the power check, runs at each
grade's period (``+period_ns``).

Closure at 900 MHz
~~~~~~~~~~~~~~~~~~

Release 1.2's final layout, repaired for 1.25 ns and timed at 1.111 ns with the budgets
above, gives -69.1 ps at SS, with 57 of 18,277 endpoints failing by 1.307 ns in all. The
worst path is a lane's X2 to X3 path, from ``gen_lane[6].u_lane.wide.x2_addend[0]`` to
``x3_leading_zeros[2]``. At 1.25 ns the worst path of that layout is the port path from
``mem_rsp_id[0]`` to ``u_pipe.lane_op[1]``, captured on an early leaf. We therefore built
the layout again with the flow aimed at 1.111 ns before changing anything else.

The first build from release 1.2's RTL at 1.111 ns (run r24) placed at -22.6 ps. Its worst
paths started at ``u_ingress.select_flush`` and ``select_skid``, ran through the M-stage
CAM compare and ended in the ripple of ``u_match.open_count``. The select nets also drove
the 288 mask and data muxes of the M payload, so the compared address settled late. Two
RTL changes follow from that report.

* In the ingress, a copy of the skid select (``select_skid_payload``), registered from the
  same next-state term, drives the ``m_mask`` and ``m_data`` muxes. ``select_skid`` is left
  with the address, op and format muxes.
* In the match unit, ``open_count`` and ``free_count`` take their next value by a case on
  the late terms (the allocation against a close, and against a write-back) among sums
  made early (``open_less``, ``open_more``, ``free_less``, ``free_more``) and the held
  value. Before, each count added the late terms after the compare.

Neither change moves a cycle, so the 4-cycle loop, the merge latency and both throughput
goals are kept, and the testbench passes unchanged, 12 runs of 12. With both changes
placement met +26.5 ps at 1.111 ns (run r25). The scripts for placement, the port-side
cells of each band, sizing, SLVT use and the clock tree are release 1.2's, and they work to
the flow's period. The final figures of both grades are in the integration notes (section
Speed grades).

Derivative: four lanes
----------------------

A cheaper switch gives its memory-facing ports half the update bandwidth (12.8 GB/s)
and takes a four-lane derivative of the block, ``flagfish_amo_l4``. Its RTL is the
eight-lane block's with ``LANES`` = 4: lane k works word lanes k and k + 4 in two passes,
so the block takes one request per two cycles to distinct addresses and one every four
cycles to a single address. It is judged by its own limits at ``core_clk`` 1.25 ns alone, with the
clocks, modes, resets, ports, port budgets, uncertainty, routing layers, drop limit and
SRAM estimate of ``flagfish_amo``. Both blocks are laid out from this RTL.

Lane count
~~~~~~~~~~

The bench may not override a parameter and instantiates the top bare, so the default of
``LANES`` is the one line of the top that changes: it takes ``FLAGFISH_LANES`` when that
define is given and 8 otherwise. ``designs/flagfish_amo_l4.json`` equals ``design.json``
apart from ``"defines": {"FLAGFISH_LANES": "4"}``, which the sign-off command passes to the
bench, coverage, mutants and its own proofs, and which the flow passes to synthesis, the
equivalence reference and our simulations (``LEVEL=flagfish_amo_l4``, ``flow/levels.mk``).
``make check-design-files`` holds the two design files to that. The eight-lane netlist is
unchanged, and the locked bench prints ``FIGURE lanes 4`` at the derivative's level.

Size
~~~~

Synthesis at four lanes gives 28,994 cells, 7,379 of them registers, against 37,339 and
8,915 at eight lanes (``make unit-counts LEVEL=flagfish_amo_l4``, run r38). The lanes halve,
and the write-back keeps more registers for the two passes.

====================  =======  ==========  =========  ====================================
Unit                  Band     Area (um2)  Registers  Against eight lanes
====================  =======  ==========  =========  ====================================
Merge lanes (4)       lane     1,171.7     1,672      half
Ingress               lane     442.8       1,040      same
Entry store           lane     397.2       900        same registers
Match                 control  1,471.7     2,392      same
Write-back            control  520.0       743        136 registers more for the passes
Registers             control  301.4       487        same
Stage control         control  90.2        81         same
APB slave             control  26.5        58         same
Total                          4,426.1     7,379      lane units 2,011.7, control 2,414.5
====================  =======  ==========  =========  ====================================

The register count adds the two reset synchronizers (6). The control units keep their
size, so the control band takes a larger share of the derivative than of the eight-lane
block.

Outline
~~~~~~~

The outline follows the eight-lane block's rule at its freeze: the synthesized cells
without scan by their LEF sizes (4,392.9 um2) and the six macros (612.9 um2) at 54%,
twice as tall as wide, snapped to eight sites and two rows, with a 1.08 um margin. That
is a core of 68.256 x 136.620 um and a die of 70.416 x 138.780 um (9,772.3 um2), at 53.7%
starting utilization. The RTL is frozen, so the outline is fixed in the level's settings
(``flow/levels/flagfish_amo_l4.tcl``) from the start, and the floorplan check holds the
starting utilization within 2 points of 54%.

Bands
~~~~~

The eight-lane block's rule gives the first bands (``flow/band_heights.py``). At equal
utilization, 53.4% in both kinds of band, the control units need a band of 66.21 um, and
the macros in pairs need only 45.0 um of lane bands, so the first control band was
66.15 um (245 rows) along the north edge, with four lane bands of 17.62 um below, lane 0
at the south. After placement (run r38) that control band stood at 55.6% and the lane
bands at 69 to 72%, because the lane bands also take the ingress capture's spill, the
fixed slice registers, the spares and later the hold buffers, which the unit areas do not
count. Its hold ECO then left router markers where the lane bands meet the control band.
The control band is therefore 60.48 um (224 rows), and the four lane bands 19.03 um each,
which placed the control band at 60.4% and the lane bands at 62 to 68% (run r39).

The control band holds the same units as in the eight-lane block, whose area does not
shrink with the lanes. Each lane band holds twice the memory data of an eight-lane band,
and its slice region covers it as before, from 12 um east of the east macro column to 4 um
short of the east edge. (Release 3.1 ends the slices 7.938 um short of the east edge, for
the slot and first-pass registers: section Derivative: the lane edge.)

Macros in pairs
~~~~~~~~~~~~~~~

Six macros in one column need 6 x 17.88 = 107.3 um, against 70.47 um of lane bands. In two
passes lane k works word lane k (pass 0, macros 0 to 2) and word lane k + 4 (pass 1,
macros 3 to 5), so macros j and j + 3 feed the same lanes: (0, 3) lanes 0 and 1, (1, 4)
lanes 1 and 2, (2, 5) lanes 2 and 3. The macros therefore stand in pairs, 0 to 2 in a west
column at x = 20 um and 3 to 5 in an east column at 33 um, each pair on the lanes that it
feeds, all facing east (MY). The pairs take an even pitch over the lane bands, 25.38 um
(the nominal 26 um does not fit), centred at 12.7, 38.1 and 63.5 um from the core's south
edge. The channel between the columns (the west macros' hold keep-out and about 3 um more)
takes the west column's hold buffers and address registers, and the west column's read
data cross the east column. Only M6 runs east-west over the macros' M1 to M4 blockage, and
the west column's nets across an east macro take at most 46 of the 226 M6 tracks left
there by the grid (20%).

The alternative, one column of six reaching 37 um into the control band, was laid out to
the clock tree beside it (run r37). It had equal read data and ingress paths (within 5
ps) and 17 fewer hold cells at the macro inputs, but 65 ps less on the address path, and
its global route overflowed where the control band meets lane 3 east of the column, which
the two macros in the control band crowd. With pairs the global route has no overflow.

Pins
~~~~

The pins stay on the eight-lane block's edges, layers and spacing rules. The west edge
keeps the transaction layer's bit order, ``in_data[0]`` to ``in_data[255]`` from south to
north, 64 bits beside each lane band, and the control fields beside the control band as
before. The store's registers hold the whole line and bring elements 4 to 7 to lanes 0 to
3 for the second pass, so no ingress wire crosses another at the top. The east edge
groups the memory data by the lane that works it: beside band k, element k's write data,
write mask and response data, then element k + 4's. The integration notes give the order.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is the eight-lane block's, and the bump pads keep the 40 um grid from the die
origin. The narrower die carries eight whole VDD pads (columns at x = 10 and 50 um) but
only three whole VSS pads (x = 30 um) and three that reach 8.4 um over the east edge
(x = 70 um). Each M9 strap of a pad column is drawn where both its edges lie inside the
core, which keeps four straps under each whole pad and two (at 64 and 68 um) under the cut
ones. The grid generator refuses an offset that lies less than a strap's width from the
far core edge, so each column's straps are given to it as one set from the west strap.
The floorplan check counts the straps under every pad that lies over the die at all:
three under a whole pad and two under the part of a cut pad over the die, and two M5
straps of each rail across every macro. Its planted fault takes the straps from under
the cut pads.

==========================  ===========================  ===========================
Feed                        Four lanes                   Eight lanes
==========================  ===========================  ===========================
VDD pads over the die       8 whole                      8 whole
VDD straps under pads       32, 256 source points        32, 256 source points
VSS pads over the die       3 whole, 3 cut (8.4 um)      4 whole, 4 cut (15.3 um)
VSS straps under pads       18, 144 source points        28, 203 source points
==========================  ===========================  ===========================

At about 26 mW and 0.7 V each rail carries 37 mA, against 43 mA for the eight-lane block
at 800 MHz, which measured 1.28% on VDD and 1.11% on VSS. Scaled by the current per strap
under a pad, the derivative's VDD drop falls to 1.1%, and its VSS drop rises to 1.5%, since
VSS has 18 straps under pads against 28. The macros in pairs lie between the VDD pad
columns, so we expect VDD to come out above that scaling, but well under the 3% limit.
Sign-off measures both rails (run r38).

Spare cells
~~~~~~~~~~~

With the first lane bands of 17.62 um, one group west of the macros and three east of
them reached 27 to 29 um, over the 20 um plan. Each band now gets a row of groups at its
middle. Half the band (9.52 um in the bands of 19.03 um) and 2 um for the spread of a
group's cells leave 8.5 um along the row, so groups may stand at most 17 um apart.

* The west strip (18.4 um wide) takes two groups a band, 9.2 um apart.
* The slices east of the keep-outs (26.9 um) take two, 13.4 um apart.
* The channel between the macro columns takes one, in the band's longest run of rows
  clear of the pairs, at most one pair pitch (25.4 um) from the next one along the
  channel.
* The control band keeps its 5 x 4 grid and the two APB groups over the APB slave.

That is 40 core groups and 2 APB groups, 566 cells, 1.95% of the synthesized cells and
about 1.5% of the final ones. The worst reach over every kind was 16.7 um with the first
bands (run r38) and is given for the final layout in the README.

Clocks and closure
~~~~~~~~~~~~~~~~~~

The clock plan is the eight-lane block's, and so is the macro clock window: 215 to 260 ps
at SS and 120 to 156 ps at FF at the macro clock pins. The registers arrive later than in
the eight-lane block (a mean of 253 ps at SS, run r42), so the macros are clocked about
30 ps before the registers' mean, which costs only the address path into them (+673 ps
in r42) and saves hold cells at their inputs (261). The layout is closed at 1.25 ns with
the eight-lane block's setup and hold margins.

Three settings of the derivative close what 1.25 ns leaves open (runs r38 to r45).

* Without the setup pressure of 900 MHz, setup repair leaves weak drivers on long nets,
  which the routed wires take over the slew limit. Slew and load are repaired on the
  global routes with a 20% margin, and once more after the ECO's hold repair with a 5%
  margin, since a hold buffer on such a net adds its load.
* 3,463 nets cross the lane bands' north edge, 50.7 a um against 42.4 in the eight-lane
  block, so the global route overflows its adjusted capacity along that edge, most of all
  at its east end, where the memory data run between the write-back and the east pins.
  The ECO keeps its new cells 4 um off that edge over the east 14 um, where its routing
  otherwise left markers. (Release 3.1 takes the traffic off that edge and drops the
  keep-out: section Derivative: the lane edge.)
* The control band gives the lane bands 5.67 um (section Bands).

One endpoint misses the hold target of +10 ps at FF: a scan input of the match unit's
entry registers at +2.1 ps, behind a driver that the slew repair sized up. The next
endpoint has +11.6 ps. Repairing hold again after the slew repair, at 12 or 11 ps or with
one delay cell at that endpoint, left the ECO's routing with 27 to 41 markers along the
same edge (runs r43 to r45). Release 3.0 listed it as open; release 3.1 closes it at its
cause (section Derivative: the lane edge).

Power
~~~~~

The workload takes its 2,600 requests at one per two cycles, but its fill and drain do not
shrink, so it runs 9,648 cycles at four lanes against 7,088 at eight. Each macro port
still works once a request, so in about 27% of the cycles against 36%. The estimate at TT
and 1.25 ns scales release 2.1's 800 MHz figures by that duty and by the registers and
lanes, and sign-off's power check at the four-lane workload measured the layout (run r46,
``flow/power_breakdown.py`` on its instance table):

=========================  ========  ========  ==========================
Group, mW                  Estimate  Measured  Release 2.1, eight lanes
=========================  ========  ========  ==========================
Macros, Liberty            7.0       7.028     9.480
Array, the limits' figure  12.0      12.000    12.000
Clock tree and gates       2.4       3.167     2.923
Registers                  2.3       2.859     3.141
Other logic                1.0       1.560     1.620
Leakage                    0.9       0.836     0.854
Total                      25.6      27.449    30.019
=========================  ========  ========  ==========================

The target is 28 mW. The clock tree takes more than estimated: it has 1,179 buffers for
7,379 registers, against 1,169 for 8,915 in release 2.0's layout (run r29), since the hold
ECO levels 123 early leaves with BUFx12 cells. The other logic keeps 3,778 hold buffers
and the slew repair's buffers.

Derivative: the lane edge
-------------------------

Release 3.0 signed off the derivative with one own target missed: hold at FF was +2.1 ps
at one scan input of the match unit against +10 ps, and every repair after the ECO's slew
repair left router markers where the lane bands meet the control band. The cause was the
edge, not the repair. Release 3.1 removes the traffic from the edge in the same outline,
with the same pins and RTL, and closes hold at its cause. Runs r51 to r53 (run record
``runs/r51_r53_lane_edge.rst``) give the figures below; ``flow/lane_edge.tcl`` does the
move, with the settings in ``flow/levels/flagfish_amo_l4.tcl``. The eight-lane block sets
none of them.

Count
~~~~~

``make edge-crossings LEVEL=flagfish_amo_l4`` lists every net with pins on both sides of
the lane bands' north edge (any route of it crosses the edge once at least), names each end
by its unit or register group, follows repair buffers to the cells they serve, calls a
scan input a scan link, and sums the first global route's overflow within 3 um of the edge
by 10 um (``flow/edge_crossings.tcl``, ``flow/edge_crossings.py``). On release 3.0's layout
(rebuilt at its settings, r42's) and on release 3.1's, at global route:

=======================================================  =========  =========
Nets across the edge, by the ends                         3.0        3.1
=======================================================  =========  =========
Match address compare (unnamed cells) and match unit      1,254      290
Response slots' data out to the lanes' X0 select          512        0
``mem_rsp_data`` (and lanes) in to the response slots     259        0
First pass's data and valid out to the write pins         136        0
Lanes' W registers in to the first pass                   132        0
Ingress to the match unit (the compare's address)         185        250
Write-back logic to and from the match unit and stage     385        9
Other unit pairs                                          586        696
Scan links                                                31         93
Total                                                     3,480      1,338
=======================================================  =========  =========

The memory data were 1,039 nets, each bit crossing twice as the plan expected (about
768), and more: both slots' outputs went down, and the input buffers stood in the lane
bands. The largest structure, though, was not the memory data. Synthesis gave 3,799 cells
no unit name where it merged logic across units, among them the match unit's address
compare (an XNOR for each of the 32 entries' 35 address bits and their reduction), and
these cells joined no region, so placement put them along the top of band 3, between
the ingress address and the entry registers: 1,254 nets. By the same measure they move
too, into the control band, where each entry's address bits meet the broadcast address
(250 nets up, against 1,254 across).

=========  ============================  ============================
x (um)     Overflow within 3 um, 3.0     Overflow within 3 um, 3.1
=========  ============================  ============================
0-10       291                           0
10-20      221                           0
20-30      355                           0
30-40      376                           0
40-50      545                           12
50-60      753                           0
60-70      1,214                         0
All        3,755 (4,113 in the core)     12 (913 in the core)
=========  ============================  ============================

The 3.1 layout's overflow lies in two strips across the lane bands, along the east macro
column and the slices' west edge (x = 33 to 39 and 45 to 48 um), where the slot data now
run west to the lanes' X0 select beside the macros' read data. The main route and the
ECO's routing left no marker.

The move
~~~~~~~~

* By element: the slots' data bits of elements k and k + 4, the first pass's data bits
  of lane k and its two valid bits go to band k, 162 registers a band. The entry numbers
  and the slot pointers stay in the control band.
* By connectivity (``lane_edge_grow``): a cell joins a group when each of its inputs comes
  from that group or from a net of more than 16 loads (selects, broadcasts), and one input
  at least from the group; a cell that joins can bring in its loads. The write-back's
  combinational cells may leave the control band so. In the netlist the slot select has
  no cell of its own: synthesis merged it with the store's operand select into the lanes'
  X0 inputs (``OA332`` cells of each lane, which stay with the lane), so the band groups
  take 36 cells a band by connectivity, the 34 inverters from the first pass's QN outputs
  to the write pins and two buffers of the write mask. The unnamed cells that read control
  band registers join the control band by the same rule: 2,600 cells.
* New cells join by the same rules through the flow (``join_lane_edge``): the hold cells
  ahead of a moved register, the response pins' input buffers (their loads are the two
  slots' bits) and the write pins' output buffers (their input is a moved register or its
  inverter): 410 at legal placement.
* Room: the slice regions ended 4 um short of the east edge, too little (review finding
  E1). Each band's region is sized from its cells, a port buffer for each of its 136
  memory data pins and two hold cells (``HB1xp67``) for each moved register, at 60%:
  89.5 um2, 7.89 um over the band's 70 rows, snapped to 7.938 um. The slices' east bound
  moves to the regions' west edge (x = 61.398 um). The floorplan check holds every moved
  register inside its band's region after placement and after routing and bounds each
  region's utilization by the placed limit of 75%, with three planted faults. Placed, the
  regions stand at 48 to 49% and the bands at 60.4% (control) and 64.2 to 66.1% (lanes);
  routed, at 54.5 to 57.5%, 65.4% and 65.7 to 69.1%.

Clocks
~~~~~~

The two slot gates and the first pass's gate now clock registers in all four bands; the
flow cannot clone them, and cloning would change the netlist. Each stands where its
leaves are nearest on average: just west of the regions at its registers' middle height,
placed and fixed before the tree is built (``lane_edge_place_gates``), so its subtree
spreads about 38 um north and south rather than 76 um from the control band. The tree
builder balances the gated subtrees, and leaf levelling brings early leaves to the
register mean as before. After the tree stage (r53, slow corner, against the mean of all
core_clk registers, 245.7 ps by the same arrival; ``cts_timing.rpt``):

==============================  ========  ===========  ===========  ==================
Gate                            Leaves    Mean (ps)    Range (ps)   Over 10 ps off
==============================  ========  ===========  ===========  ==================
Slot 0                          261       245.6        239.9-250.7  0
Slot 1                          261       245.5        241.1-250.6  0
First pass                      136       233.6        231.9-235.3  136 early
==============================  ========  ===========  ===========  ==================

The first pass's leaves arrive 12 ps early, which adds margin to their hold from the lanes
and costs their 926 ps of setup little. The register spread at SS is 32.0 ps in the flow's
final timing (3.0: 32.6 ps in sign-off), insertion 227.8 ps at the mean. The gates'
enables from ``mem_rsp_valid`` are timed against the gate's own clock, which is earlier
than the registers': +305.6 ps of setup on the routed extraction, against +173.9 ps in 3.0.

Hold
~~~~

The move shortens ``mem_rsp_data`` to the slot inputs to a few um. After the tree stage,
before any repair, all 512 slot data inputs read under +10 ps at FF (worst -30.5 ps) and 9
of the moved registers' scan inputs (worst -32.4 ps); the first pass's inputs read +30.5
ps at least, since its leaves are early. The tree stage's hold repair takes them to +12.3
and +10.1 ps, and its cells land in the regions, which they were sized for.

The ECO repairs hold first, then slew, reads hold again after the slew repair and repairs
it once more only when the slew repair took it under the ECO's margin of 12 ps
(``flow/eco.tcl``). It reports the worst hold endpoint after each step and its new cells
by region (``eco_cells.rpt``). Called with no endpoint under its margin, the hold repair
pads thousands of endpoints that meet it (r52: 656 buffers and 118 resized cells for no
gain), so the second repair runs only when needed. In r53 the slew repair changed nothing,
the worst hold stayed +12.1 ps, and the ECO's 1,517 cells routed with no marker over the
whole core: 189 in the control band, 1,211 in the lane bands outside the regions, 117 in
the regions.

Bands, spares, grid
~~~~~~~~~~~~~~~~~~~

The bands would be rebalanced by placed utilization in whole rows. After the move the
control band places at 60.4% and the lane bands at 64.2 to 66.1%, so a rebalance would
move rows from the control band to the lanes. The pins bound it: the LEF stays release
3.0's, and the east edge spreads each lane's 136 memory data pins over its band 0.14 um
apart, so moving any band edge by a row (0.27 um) puts about two of a lane's pins beside
the next band. The rebalance is therefore none, and every band stays under the 75% limit
after routing.

The ECO's keep-out at the east corner (4 um either side of the edge over the east 14 um)
was there for the 1,214 of overflow within 3 um of the edge at x = 60 to 70 um. With none
left there it would only keep band 3's hold cells out of the top 4 um of its region, so it
is dropped (r52). The spare plan is unchanged: its east column of groups stands partly in
the regions, as fixed cells, and the spare check measures the reach over every kind after
placement and on the final layout (at most 19.7 um at placement, limit 20 um). The grid,
its pads and their checks are release 3.0's.

Closure and power
~~~~~~~~~~~~~~~~~

At 1.25 ns at SS with OCV, scan flops, clock gates and uncertainty (r53, sign-off): setup
+73.3 ps (3.0: +75.3), shift +603.1 ps, hold at FF +11.95 ps at every endpoint in both
modes, SLVT 1.1% of the final cells (our count), static drop 1.27% on VDD and 1.20% on VSS,
insertion 227.8 ps at the mean, register spread 32.0 ps at SS. The macro clock pins stay
in their window (227.6 to 242.3 ps at SS, 127.1 to 141.1 ps at FF), but the registers'
mean moved 25 ps earlier and the macros are now clocked about 10 ps after it rather than
30 ps before, which leaves the address path into them +526.7 ps (3.0: +673.2) and takes
458 hold cells at their inputs (3.0: 261). Power at TT under the four-lane workload at
1.25 ns, by group (``flow/power_breakdown.py`` on sign-off's instance table), mW:

=========================  =========  =========
Group                      3.0 (r46)  3.1 (r53)
=========================  =========  =========
Macros, Liberty            7.028      7.029
Array, the limits' figure  12.000     12.000
Clock tree and gates       3.167      2.915
Registers                  2.859      2.854
Other logic                1.560      1.454
Leakage                    0.836      0.832
Total                      27.449     27.085
=========================  =========  =========

The gated nets grew, but the tree has 1,104 buffers and gates' worth of 2.915 mW against
3.167, since the registers' mean came down and fewer leaves needed levelling buffers
(152 levelled at the tree stage against 199), and the shorter data wires save 0.1 mW.

Verification plan
-----------------

The reference model (Python) defines the arithmetic and the line semantics bit-exactly and
writes the vector files that the testbench reads. The testbench is written from the
interface specification by another author than the RTL's. It runs these tests, each
selected by name, at ``LANES`` = 8 in Verilator and in the four-state simulator, and at
``LANES`` = 4 in Verilator.

==================  =================================================================
Run                 What it shows
==================  =================================================================
workload            distinct-address rate from an empty buffer, with pauses and a hot
                    line every 16 requests (``FIGURE distinct_per_kcycle`` and
                    ``FIGURE lanes``), and the activity for the power check
same_address        single-address rate (``FIGURE same_address_per_kcycle``)
arith               model vectors for both formats and all three ops, then the same
                    cases in every lane and BF16 half
directed            B2 after an apply (response released at nine offsets), B2 after a
                    write-port stall with hits 2 to 6 cycles apart, a flush behind a
                    request stalled with ``mem_rd_ready`` low, duplicate and stray
                    responses, a credit returned around a response, a pool round trip
                    of 1 or 2, the stale predecessor link, empty and reserved requests
chains              chained misses and force-outs on hot lines, order within a line
flush_age           flush against each tail state, merge latency, age closes, full
                    closes in the oldest-first order, the full rule off and on
random (seed 1, 2)  random traffic with backpressure, random pool latency, late and
                    bunched credits (S5) and hot lines
core_reset          three core resets in mid-traffic, accesses during one, an access
                    in the first cycle after, and a request and a flush offered at
                    every offset around the reset edge
apb_reset           APB resets idle and in mid-access, core traffic going on, and an
                    access in the first cycle after
registers           register map, reset values, access errors, counter clear
errors              STATUS.ERRORS: reset value, each error event alone, counter
                    clear, APB reset, core reset, and a clear swept against bursts of
                    each event
==================  =================================================================

At ``LANES`` = 8 the pool model checks the write timing of every apply in every run:
exactly 6 cycles after its response when a credit was free, and at most 6 cycles after
the credit pulse that ended a wait.

The write-back ordering is a main job of the block, so two Murphi models, one of the
messages and one of the M-to-W pipeline, were checked before the match and write-back RTL.
They are described, with what they leave out and what they found, in `Flagfish-AMO model
checks <model_check.rst>`_.

Our own scripts cover what the sign-off command does not measure:

* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after reset,
* the slice check after placement and after routing,
* the SLVT share,
* utilization by region, keep-outs, pin sides, macro orientation, chains, grid straps and
  routing layers, checked in CI on the placed design,
* the spare check (``make check-spares``), in CI on the legal placement and in
  ``make signoff`` on the final netlist and DEF: every spare of section Spare cells in
  each band, the APB groups among them, every input on a tie cell of its own group, the
  flops of the core groups traced through clock buffers to ``core_clk`` and those of the
  APB groups to ``apb_clk``, no spare output read, each spare with the name, cell, place
  and orientation that the spare stage recorded at insertion and still fixed, the reach
  within 20 um for every kind, and the spares at most 2% of the cells. After a metal-only
  fix it holds the used spares to the patch and the free ones to the same rules, and
  gives the reach over the free ones beside it,
* the error flag test (``make check-errors-flag``), in both simulators on the RTL alone:
  the three error counters preloaded near their wrap, each wrapping to 0 with ERRORS
  held, and a clear meeting each error event in one cycle with ERRORS left 0,
* the mask list of the hand-off, which compares every layer of the merged layout with
  release 1.2's by XOR and fails when a layer is drawn in one of the two alone.

What has run
~~~~~~~~~~~~

* The testbench passes all its runs at ``LANES`` = 8 in both simulators and at ``LANES``
  = 4 in Verilator, and sign-off runs it again at gate level on the synthesized and the
  final netlist. It has had 12 runs since release 1.2, ``errors`` the twelfth, and release
  2.0's testbench is release 1.2's. All 12 runs pass on release 2.0's RTL with the changes
  of r25.
* The reset check and the error flag test pass on the RTL (r18 and CI). Twelve mutants of
  the ERRORS logic, made by hand, each fail the ``errors`` run and the error flag test
  (r18).
* Both models and the extended pipeline model pass (see the model checks document).
* The flow from the RTL to the GDS and the whole sign-off run have passed for release 1.0
  (r13, r14) and release 1.1 (r15 to r17), and the metal-only patch of release 1.2 on
  release 1.1's final database has passed the whole sign-off run (r18, then r21 and r22).
* For release 2.0, r24 found the long paths at 1.111 ns and r25 met placement with the RTL
  changes (section Speed grades). The
  final layout was signed off in both grades, in a clean checkout, by ``make signoff``
  and then ``make release``:

  * ``make signoff``: run r26 (record in ``runs/``)
  * ``make release``: run r27 (record in ``runs/``)

* Sign-off's DRC checks 36 of the die's 128 windows a run, drawn by a seed, and every mask
  of the respin is new, so further draws ran on the final layout until every window had
  been checked once:
  r26's draw and ten more (r28) checked all 128 windows, each passing.

* The four-lane derivative passed the bench at its level in both simulators, its own
  checks and sign-off's function checks (``runs/r38_r45_derivative_closure.rst``), and its
  layout passed the whole sign-off run with ``--record`` (r46) with one target of ours
  open, hold at FF at one endpoint (section Derivative: four lanes).
* Release 3.1's layout of the derivative (section Derivative: the lane edge) passed the
  whole sign-off run in the working copy but for the committed views and the record,
  which the new layout changes (r53), the views check after the views were reissued, and
  sign-off's DRC draws over the die's windows (r54); its release runs are recorded in
  ``runs/README.rst``.

The run records are in ``runs/``.
