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

The block is hardened flat on ASAP7 at 800 MHz, with about 50,000 standard cells and six
32x46 register-file macros. What the ports and registers show, with every rule that the
testbench checks, is given in the interface specification (Flagfish-AMO ports and
registers). This document covers how the design meets it, its floorplan and its clocking.

Units and cell estimates
------------------------

The merge lane is the largest unit and sets the size. ``LANES`` is 8 as planned, and 4 is
accepted if trial synthesis shows 8 does not fit. At 4 a request takes two passes, so the
distinct-address rate halves. The estimates below are the architecture's, split by where
the cells sit in the floorplan.

==========================  =======  =============  ==========  ==============================
Unit                        Cells    Control band   Lane bands  Contents
==========================  =======  =============  ==========  ==============================
Merge lanes (8)             20,000                  20,000      add, minimum, maximum, X0 to W
Ingress                     6,000    1,000          5,000       capture register, two-entry
                                                                skid, completion, flush order
Match                       6,000    6,000                      address CAM, entry states,
                                                                links, ages, classification
Entry store                 5,000                   5,000       SRAM wrappers, per-macro
                                                                address registers, bypasses
Write-back                  6,000    3,000          3,000       oldest-ready pick, read
                                                                channel, response skid,
                                                                credits
Registers and APB           4,000    4,000                      APB slave, handshake, counters
Infrastructure              1,000    1,000                      reset synchronizers, clock
                                                                gates, synchronizers
Hold buffers                2,000                   2,000       about five for each of the 58
                                                                used inputs of each macro
Total                       50,000   15,000         35,000
==========================  =======  =============  ==========  ==============================

The hold buffers are added in layout, but their rows are kept from the start, so we count
them in the outline.

We have no synthesis count yet, so the average cell area is estimated from the kit's LEF
sizes. We expect about 8,000 flops (16%), mostly DFFHQNx1 and x2 at 0.29 to 0.31 um2. The
other cells average about 0.095 um2, because the lanes' shifters and adders use many XOR,
half-adder and full-adder cells (0.13 to 0.20 um2) among the two-input gates (0.058 um2)
and AOI and OAI cells (0.073 to 0.088 um2). That gives 0.127 um2 a cell and about
6,350 um2 of cells. This figure is a placeholder. The first synthesis count replaces it,
and the outline is fixed from that count at RTL freeze.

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
pass in the same macro, and every write covers whole macro words, so the macros' write
mask inputs are tied high.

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
R      2      lane slot granted (an apply wins), SRAM read for a hit or an apply, SRAM
              write of a new entry's delta, bypass select registered
X0     3      operand select (SRAM, W result, W+1 result, request or memory data), unpack,
              exponent compare
X1     4      align
X2     5      significand add, leading-zero count, min/max decision
X3     6      normalize, round, flush to zero, pack
W      7      merged delta written to the SRAM, or the applied line sent on ``mem_wr``
=====  =====  =============================================================================

A merged update is in its entry at cycle 8, within the 9-cycle limit, and at cycle 9 at
``LANES`` = 4, where a request takes two consecutive R slots (pass 0, then pass 1). A new
entry's delta is written at R without the lanes, so distinct addresses cost the lanes
nothing until write-back. An apply uses the lanes, so at ``LANES`` = 8 one eviction a cycle
keeps up with one new line a cycle. A response accepted in cycle t enters R at t+1 and its
line leaves at W, at t+6.

Entry states
~~~~~~~~~~~~

An entry is FREE, OPEN (takes merges), CLOSED (chosen for write-back), READING (the pool
accepted its locked read) or APPLYING (its response was accepted and the line is in the
lanes). It is FREE again once its write is sent. At most one entry of an address is OPEN.
The youngest entry of an address holds a tail bit, and an entry made while the tail is
CLOSED, READING or APPLYING links to the tail as its predecessor. The link is cleared when
the predecessor's write is sent, before that index can be reused.

Classification at M
~~~~~~~~~~~~~~~~~~~

Requests and flushes reach M in acceptance order, and an item that waits at M is
classified again in every cycle. A request is one of these.

* Hit. The tail is OPEN with the same op and format, and the request merges into it.
* Force-out. The tail is OPEN with another op or format. The tail closes, and a new entry
  is allocated with the tail as predecessor.
* Chained miss. The tail is CLOSED, READING or APPLYING, and a new entry is allocated with
  the tail as predecessor. If the tail's write is sent in this same cycle, the new entry
  gets no predecessor and counts as a plain miss, because the link would outlive the
  entry it names.
* Miss. There is no entry, and a new one is allocated.
* Reserved op. Nothing changes.

Full and age closes are decided at M in the same cycle. A request at M still sees an entry
that closes by full or age in that cycle as OPEN and merges into it, and the closed
entry's read then waits for that merge.

Stalls and bypasses
~~~~~~~~~~~~~~~~~~~

These six stalls are the only ones.

* S1, loop. A hit waits at M while a merge to the same entry and pass is in R, X0 or X1.
* S2, lane slot. A hit waits at R while an apply holds the slot.
* S3, write port. A new entry's SRAM write waits at R while W writes the SRAM.
* S4, no entry. An allocation waits at M while no entry is FREE.
* S5, credit. An apply enters R only with a write credit reserved, otherwise it waits in
  the response skid and ``mem_rsp_ready`` falls.
* S6, skid. ``in_ready`` is a flop and falls when the skid could not take two more items.

These two bypasses are the only ones.

* B1. X0 takes the W result when W holds a merge to the same entry and pass. This closes
  the 4-cycle loop: with S1 as above, hit B reaches X0 in the cycle its predecessor A
  reaches W.
* B2. X0 takes the W+1 result when the SRAM read at R coincided with the SRAM write of the
  same entry and pass. Only a hit delayed by S2 or S3 needs it.

S1, B1 and B2 compare the pass index as well as the entry. The macro model returns X for a
read of a word written in the same cycle, so a missing bypass fails in simulation.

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
  resumes after a pause, and not only once the buffer is nearly full.
* Age holds when an OPEN entry's age is greater than the AGE_LIMIT register (reset value
  16). The age is an 8-bit saturating count of the ticks of a free-running divider of 16
  cycles, started at allocation.

The reset value of OPEN_LIMIT follows from the pool round trip. The bound, 16 cycles at
the reset value, is derived in the interface specification (section Rates and latencies).

Issue and chains
~~~~~~~~~~~~~~~~

A CLOSED entry is ready when no merge and no new-entry write to it is between M and W,
and its predecessor's write has been sent. The guard covers all of M to W, because a
new-entry write held by S3 and a hit held at M are both still on their way. The oldest
ready entry sends its locked read, so one line that waits for its predecessor never holds
up the others, and the links keep the order within a line. A response moves its entry
from READING to APPLYING as it is accepted, and a response for an entry in any other state
is dropped and counted. The apply reserves a write credit before it enters R, so the write
always leaves at W. ``WRITE_CREDITS`` (16) covers the 6 cycles from R to the credit's
return plus the pool's return time.

Flush
~~~~~

A flush travels through the ingress queue behind every request accepted before it, or in
the same cycle, and is classified at M like a request. It closes the address's OPEN tail.
``flush_done`` pulses in the cycle after the pool accepts the read of the entry that was
the tail when the flush passed M, or in the cycle after M when that read was already
accepted or the address has no entry. ``flush_ready`` stays low while a flush is
outstanding.

Clocks, resets and crossings
----------------------------

``core_clk`` (1.25 ns) clocks everything but the APB slave, which runs on ``apb_clk``
(10 ns, asynchronous). In scan shift both clocks run at 10 ns. The configuration
registers and counters live in the core domain.

Each reset pin passes a three-stage synchronizer in its own domain. Stage 1 drives only
stage 2. The ready flops (``in_ready``, ``flush_ready``, ``mem_rsp_ready``) and both memory
valids are cleared from stage 2, and stage 3 is the internal synchronous reset. The ready
flops are therefore low in every cycle in which the logic behind them is in reset, and a
request accepted just before still gets its completion. Every flop has a synchronous reset
or none, and datapath flops have none. What each reset alone does is specified in the
interface specification (section Resets).

The APB slave reaches the core registers through a four-phase request and acknowledge
handshake. Request and acknowledge pass two-flop synchronizers, and the address, write
data and answer are held stable while the other side samples them. A core-domain flag that
is set while the core is in reset crosses to the APB side the same way, which then answers
with ``apb_pslverr``. The held words get a bound of one ``core_clk`` period in both
directions, which leaves the second synchronizer stage to settle before they are sampled.
The reset pins get the same bound to the first stage of their synchronizers.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flop is replaced by a scan flop. The kit's SDFH has only an inverted output, like the
DFFHQN that synthesis maps to, so a flop keeps its polarity but a chain inverts along its
length, and the shift simulation checks the parity of each chain. There are 16 chains:
chains 0 to 14 on ``core_clk`` (about 530 flops each) and chain 15 on ``apb_clk`` (about
100 flops). They are stitched by location after global placement, and no chain ends on a
synchronizer's first stage.

Clock gates (the kit's ICG behind a wrapper, with its test enable on ``scan_en``) sit on
each lane stage's data registers, each CAM entry, the skid entries and the counters, about
100 gates in all.

Floorplan
---------

Outline
~~~~~~~

The west edge carries 340 ingress pins and the east edge 630 memory pins, against 136 on
the north edge and 33 on the south edge. We therefore make the outline twice as tall as
wide. At 54% starting utilization (synthesized cells without scan, plus macros, over the
core), the estimate above gives 6,350 um2 of cells and 613 um2 of macros (six of
6.08 x 16.8 um), so a core of 12,900 um2, which we round to 80 x 160 um. The die adds a
1.08 um margin on each side. Scan adds about 8,000 x 0.073 = 580 um2, and the tree and
repairs add more later.

Bands
~~~~~

Band heights follow the cell counts of their units at 54%, not an even split.

* The control band along the north edge holds 15,000 cells, 1,905 um2, which needs about
  44 um of height. From west to east it holds ingress control, the CAM and entry states,
  the registers and APB slave, and the write-back engine next to the memory control pins.
* Eight lane bands fill the remaining 116 um, lane 0 at the south, each 14.5 um tall. They
  hold 35,000 cells (4,445 um2) and the macros, 54% of their area.

From west to east a lane band holds its ingress data flops against the west edge, the SRAM
column, the hold-buffer strip, the slice region with the lane's register columns, and its
memory data flops against the east edge.

Macro column
~~~~~~~~~~~~

West of the column each band holds about 940 cells (ingress data, skid and the store's
write side), about 15 um of its width at 54%. We place the column at x = 20 um to leave
room for the wires that turn from those flops to the macro pins. The macros face east
(MY), so their pins, which the view has on its west edge, face the lanes. Macro j holds
parts of lanes about 1.35j apart, so the column is spread on a 19.6 um pitch centered on
the lane bands. Each macro then lies within 2 um of the middle of its bits, with 2.8 um
channels between macros. Each macro has its own R-stage address register beside its pins,
so the tag match drives six short address buses instead of one long one.

Every macro input needs about five hold buffers (50 ps of hold, derated by 10%), about 290
for each macro. At about 0.07 um2 each and 50% density they need a strip about 2.4 um
wide in front of the 16.8 um pin edge, which we round up to 2.7 um (50 sites). The strip is kept free of placement until hold repair. The other
sides get a 0.54 um halo.

Slice regions
~~~~~~~~~~~~~

Each lane has one region covering its band from the hold-buffer strip to the east data
flops. Our placement script fixes the lane's pipeline registers there in bit-sliced
columns, in stage order from west to east, with W nearest the east data flops. Our slice
check holds every merge-lane pipeline flop inside its region after placement and after
routing.

Pins
~~~~

Pins sit on M4 on the west and east edges and on M5 on the north and south edges.

* West, from south to north: ``in_data[0]`` to ``in_data[255]``, each lane's 32 bits beside
  its own band, then ``in_mask``, ``in_addr``, ``in_op``, ``in_fmt``, ``in_tag``,
  ``in_valid`` and ``in_ready`` beside the control band. This is the transaction layer's bit
  order.
* East, from south to north: for each lane k, ``mem_wr_data[32k+31:32k]``,
  ``mem_wr_mask[4k+3:4k]`` and ``mem_rsp_data[32k+31:32k]`` beside band k (68 pins in
  14.5 um), then the memory control pins beside the control band.
* North, from west to east: completion, flush and ``core_rst_n`` above the ingress
  control and CAM, ``core_clk`` at the middle, then ``apb_clk``, ``apb_rst_n`` and the APB
  pins above the registers.
* South: ``scan_in`` and ``scan_out`` of each chain in chain order, ``scan_en`` at the
  middle.

Power grid
----------

Structure
~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only the supply. The switch's bump array
feeds the block. The bumps of each rail lie on a 40 um grid with 16 um pads, VDD and VSS
half a pitch apart in both directions. We assume VDD pads centered at
(10 + 40i, 10 + 40j) um and VSS pads at (30 + 40i, 30 + 40j) um from the die origin,
which gives eight pads of each rail, all over the core. The sources are the M9 strap
segments under each pad.

=========  =====  ==========  ==================  =============================================
Layer      Dir    Width (um)  Pitch per rail      Role
=========  =====  ==========  ==================  =============================================
M1, M2     H      0.018       0.54                rails on the cell rows
M5         V      0.12        5.4                 joins the rails to M6
M5         V      0.36        two per macro       crosses each macro's M4 supply pins
M6         H      0.288       5.4                 spreads under M8
M8         H      1.6         5.4                 laid over the M6 straps of the same rail,
                                                  joined by via stacks through M7
M9         V      1.6         four at 4 um        one group under each pad column, so at
                                                  least three straps meet every pad
=========  =====  ==========  ==================  =============================================

Static drop budget
~~~~~~~~~~~~~~~~~~

The limit is 3% per rail, 21 mV at the typical corner's 0.7 V, at the workload's power with
2 mW per SRAM. The workload run has not given its activity yet, so we take the upper end of
the estimate, 40 mW including 12 mW of SRAMs. That is 3.1 W/mm2, 57 mA per rail, and
7.1 mA for each pad's 1,600 um2. All drop figures below are estimates.

The spread from the pad straps across M9 and M8 is taken from the sign-off command's
closing notes (section asap7), which read 1.3% at 1.6 W/mm2 with 2,500 um2 a bump and sources under a 16 um
pad. Scaled by power density and area per bump it gives 1.3% x 3.1/1.6 x 1,600/2,500, so
about 1.6% (11.2 mV). Our own estimate of the mesh above gives only 0.2%, but we keep the
measured figure until the first power run. The rest we estimate from the kit's sheet and
cut resistances (0.38 to 0.46 ohm a square on M5 to M9, 8.2 to 17.2 ohm a cut below V8),
treating each strap as a uniformly loaded wire fed at the crossings above it.

==========================================  =====================  ====================
Part                                        Cells between pads     SRAM macro
==========================================  =====================  ====================
M9 and M8 spread from the pads              11.2 mV                11.2 mV
M8 to M6 via stacks, M6                     1.2 mV                 2.8 mV
V5 and M5                                   1.9 mV                 1.8 mV
M5 to the rails, rails                      1.0 mV
V4 and the macro's M4 pins                                         1.1 mV
Total                                       15.3 mV (2.2%)         16.9 mV (2.4%)
==========================================  =====================  ====================

A macro draws about six times the average density through few vias, so its M5 straps are
0.36 um wide to take multi-cut vias at V4 and V5. With 0.12 um straps and single cuts,
V4, V5 and M5 would add about 6 mV and the macro would reach 3.2%. The first full sign-off run checks the
budget, and an early estimate on the placed design at 40 mW comes before it.

Clock plan
----------

``core_clk`` enters at the middle of the north edge, above the boundary between the CAM
and the registers. The tree uses wide buffers, and its wire estimate uses M5, which
carries the long vertical runs down the lane bands. The SRAM
clock pins are taken off the macro tree and hung on the register tree, so the macros are
clocked with the flops around them and hold repair at their inputs stays small. Our
targets are insertion delay under 300 ps and skew under 40 ps, and the port registers must
sit within 62 ps (5% of the period) of the mean arrival. ``apb_clk`` has a small tree of
its own in the control band.

Timing budgets
--------------

The setup uncertainty is 38 ps and the hold uncertainty 8 ps. Port budgets count from the
mean clock arrival at the registers, so the insertion delay does not eat into them.

=========================================  ==========================  ===========
Path                                       Derivation                  Inside
=========================================  ==========================  ===========
ingress pin to capture flop, ``in_ready``  1250 - 812 - 38             400 ps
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
in every lane. Its select is registered at R and duplicated per lane. The lane adder may
use a fanout-bounded prefix carry network (Zhu, Cheng and Graham, "Constructing
Zero-deficiency Parallel Prefix Adder of Minimum Depth", Sections IV and V), whose regular
columns suit the slices.

The main path risks are the west-edge capture, the tag match driving six address
registers, and the SRAM read into X0. We fix long paths in the RTL while placed timing at
SS is more than 5% short. LVT cells are unrestricted, and SLVT cells stay under 32% of
all cells, counted by our own script.

Verification plan
-----------------

The reference model (Python) defines the arithmetic and the line semantics bit-exactly and
writes the vector files that the testbench reads. The testbench is written from the
interface specification by another author than the RTL's. It runs these tests, each
selected by name.

==================  =================================================================
Run                 What it shows
==================  =================================================================
workload            distinct-address rate from an empty buffer, with pauses and a hot
                    line every 16 requests (``FIGURE distinct_per_kcycle`` and
                    ``FIGURE lanes``), and the activity for the power check
same_address        single-address rate (``FIGURE same_address_per_kcycle``)
arith               model vectors for both formats and all three ops
directed            B2 with a hit delayed by an apply, S3, flush behind a stalled
                    request with ``mem_rd_ready`` low, duplicate and stray responses,
                    a pool round trip of 2, the stale predecessor link
chains              chained misses and force-outs, order within a line
flush_age           flush against each tail state, full and age closes
random (seed 1, 2)  random traffic with backpressure, random pool latency, late
                    credits and a hot line
core_reset          core reset alone in mid-traffic, with a request and a flush offered
                    in every cycle around it and an access in the first cycle after
apb_reset           APB reset alone in mid-access, core traffic going on, and an access
                    in the first cycle after
registers           register map, reset values, access errors, counter clear
==================  =================================================================

The same_address and random runs also run once at ``LANES`` = 4 before the size is fixed.

The write-back ordering is a main job of the block, so two Murphi models, one of the
messages and one of the M-to-W pipeline, are checked before the match and write-back RTL.
They are described, with what they leave out, in `Model checks <model_check.rst>`_.

Our own scripts cover what the sign-off command does not measure:

* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after reset,
* the slice check after placement and after routing,
* the SLVT share,
* utilization by region, keep-outs, pin sides, macro orientation, chains and routing
  layers, checked in CI on the placed design.

None of these has run yet. No synthesis, placement or simulation of the full design has
run, so every cell count, area, power and drop figure in this plan is an estimate, and the
first synthesis and placement will replace them.
