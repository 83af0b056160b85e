Flagfish-AMO integration notes
==============================

Flagfish-AMO is one flat hard block, ``flagfish_amo``, with six register-file macros
inside. The switch places one in front of each of its 16 memory-facing ports. These notes
give what the chip needs to place, clock, power and time it. The behaviour at its ports is
specified in Flagfish-AMO ports and registers, and the floorplan in the plan.

Clocks and resets
-----------------

==============  ==========================================================================
Pin             Requirement
==============  ==========================================================================
``core_clk``    800 MHz (1.25 ns) in functional mode, 100 MHz in scan shift
``apb_clk``     100 MHz (10 ns), asynchronous to ``core_clk``, 100 MHz in scan shift
``core_rst_n``  active low, asynchronous at the pin, held low for at least 4 ``core_clk``
                cycles with the clock running
``apb_rst_n``   active low, asynchronous at the pin, held low for at least 4 ``apb_clk``
                cycles with the clock running
==============  ==========================================================================

Both resets are synchronized inside by three stages. They can be asserted and released in
any order, and each one alone has a defined effect on the block. The pool port in front
of the block must be reset by the same ``core_rst_n``, because that reset releases the
port's locks, drops its responses in flight and cancels the write credits it owes. The
block has no divided or generated clocks.

The pool port
-------------

The pool side of the switch port must meet the pool contract of the interface
specification (section The pool contract). In short, it answers every locked read once
with the read's id, in any order and at least one cycle after the read, processes each
write before a later locked read of the same line, buffers ``WRITE_CREDITS`` writes (16)
and returns one ``mem_wr_credit`` pulse per write. It must never let a duplicate or stray
response wait at the port across a new read with the same id. The round trip and credit
return that the full rate needs are given in the same specification (section Rates and
latencies).

Pins
----

The die is 77.328 x 152.820 um, a core of 75.168 x 150.660 um with a 1.08 um margin. The
outline was sized from the frozen RTL at 54% starting utilization (run r11) and is fixed.

=====  =====  =====  =========================================================================
Edge   Pins   Layer  Order
=====  =====  =====  =========================================================================
West   340    M4     south to north: ``in_data[0]`` to ``in_data[255]`` in 32-bit groups, one
                     beside each lane band, then ``in_mask``, ``in_addr``, ``in_op``,
                     ``in_fmt``, ``in_tag``, ``in_valid``, ``in_ready``
East   630    M4     south to north: for each lane k, ``mem_wr_data[32k+31:32k]``,
                     ``mem_wr_mask[4k+3:4k]`` and ``mem_rsp_data[32k+31:32k]``, then the
                     write, response and read control pins
North  136    M5     west to east: completion, flush, ``core_rst_n``, ``core_clk`` at the
                     middle, ``apb_clk``, ``apb_rst_n``, APB
South  33     M5     ``scan_in`` and ``scan_out`` by chain, ``scan_en`` at the middle
=====  =====  =====  =========================================================================

The west order is the transaction layer's bit order, so the ingress bus can run straight
in. Each lane band is 12.35 um tall, so the 32 data pins of a lane lie on a pitch of about
0.39 um, and the 68 memory pins of a lane on about 0.18 um.

Timing budgets
--------------

Every budget counts from the mean clock arrival at the block's registers. The setup
uncertainty is 38 ps and the hold uncertainty 8 ps. Inputs are timed with a BUFx4 driver
and outputs with a 10 fF load.

=========================  ===========================================  ========  =======
Interface                  Ports                                        Outside   Inside
=========================  ===========================================  ========  =======
Ingress                    ``in_*``                                     812 ps    400 ps
Memory side                ``mem_*``                                    560 ps    652 ps
Flush and completion       ``flush_*``, ``cpl_*``                       500 ps    712 ps
APB                        ``apb_*``                                    5 ns      4962 ps
Scan shift                 every port, both clocks at 10 ns             5 ns
=========================  ===========================================  ========  =======

No output depends combinationally on an input, so the block adds no feedthrough path. The
crossings between ``apb_clk`` and ``core_clk`` are inside the block and need nothing at
the chip level. The reset pins are asynchronous and need no timing from the chip beyond
their minimum width.

Power
-----

The block is fed from the switch's bump array through its own M9 straps, and it has no
ring. Each rail's bumps lie on a 40 um grid with 16 um pads, VDD and VSS half a pitch
apart. The block assumes VDD pads centered at (10 + 40i, 10 + 40j) um and VSS pads at
(30 + 40i, 30 + 40j) um from its die origin, which puts eight pads of each rail over the
block, some of the VSS pads only in part. The chip must place the block on its bump grid
so that these positions hold.

The block's static drop is held to 3% per rail, measured from the M9 straps under the
pads. Any drop in the bumps and the package comes on top of that. The power estimate is 30
to 40 mW at the typical corner, including 12 mW for the six macros at 2 mW each. This
rests on the macros' typical-only model and is an estimate. Neither the power nor the
drop has been computed on the layout yet.

Scan
----

The block is fully scanned with 16 chains. ``scan_en`` high selects shift for every chain
and opens every clock gate. It must be held low in functional mode.

=======  ==========  ============  =================================================
Chain    Clock       Flops         Ports
=======  ==========  ============  =================================================
0 to 14  core_clk    590 each      ``scan_in[0]`` to ``scan_in[14]``, same for
                                   ``scan_out``
15       apb_clk     61            ``scan_in[15]``, ``scan_out[15]``
=======  ==========  ============  =================================================

The chain lengths are those of the RTL at 368971f (run r05). The kit's scan flop has only
an inverted output, so a chain may invert from input to output. The test program must take
each chain's parity from the netlist that comes with the hand-off.

Hand-off views
--------------

The hand-off will carry:

* GDS of the routed block,
* LEF abstract with pins and obstructions,
* Liberty timing model for each corner (SS, TT and FF), each written in its own run,
* the routed netlist (Verilog),
* SPEF for each corner,
* the SDC of each mode (functional and scan shift),
* the slice placement script and the record of the runs.

What is not yet available
-------------------------

``LANES`` is fixed at 8 and the outline is frozen. Synthesis and placement of the full
design are recorded (runs r01 to r05), and the flow also holds the clock tree, routing and
final stages, but no run of those stages is recorded yet. No view has been handed off,
timing after the clock tree, power and drop have not been measured on the layout, and the
block has not been signed off.
