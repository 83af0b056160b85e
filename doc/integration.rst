Flagfish-AMO integration notes
==============================

Flagfish-AMO is one flat hard block, ``flagfish_amo``, with six 32x46 register-file macros
inside. The switch places one in front of each of its 16 memory-facing ports. These notes
give what the chip needs to place, clock, power, time and test it. The behaviour at its
ports is specified in Flagfish-AMO ports and registers, and the floorplan, grid and clock
tree in the plan.

These notes are those of release 1.2 (release runs r21 and r22), which is release 1.1's
layout (commit 3324656) with a metal-only patch that adds the ERRORS flag of STATUS (see
Release 1.2 below). Release 1.1 added spare cells and decap to the base layers of release
1.0 (commit bc76457). The patch moved no cell and changed no wire outside the 16 nets that
it touched, and every timing figure of the block's ports and tree came out as in release
1.1 to the hundredth of a ps. Unless a flow report or another run is named, the figures
below come from run r15, a ``make signoff`` at commit ffa5b53 on release 1.1's layout,
whose sign-off run gave SIGNOFF PASS in both modes at SS, TT and FF, with extracted
parasitics and 5% OCV; the release runs of 1.2 repeat them. The
register file has a typical-only timing model and no power model of its array, so the
figures that rest on it (macro path timing, power and drop) are estimates and are marked
as such.

Release 1.2
-----------

What changed
~~~~~~~~~~~~

STATUS (0x010) gains bit 31, ERRORS, read-only. It reads 1 once DROPPED_ELEMENTS,
DROPPED_OPS or STRAY_RESPONSES has counted since the last counter clear (CONTROL bit 0)
or core reset, and stays 1 when such a counter wraps. The counter clear and the core reset
clear it, and a clear in the same core cycle as an error event wins, as it does for the
counters. An APB reset alone keeps it. STATUS still resets to 0x00100020. A driver that
polls STATUS learns from this bit alone that the block has dropped or refused traffic.
Nothing else at the ports, in the register map or in the timing budgets changed.

How 1.2's layout relates to 1.1's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1's layout with a patch in metal and vias alone: the base layers
(every cell with its place and orientation, fill, decap, taps, the clock tree and the
grid) are release 1.1's, byte for byte in its DEF before the patch. ``make eco-layout``
builds it: it rebuilds release 1.1's final database from the frozen sources, checks that
its DEF equals the one that release 1.1's run r16 built, applies the patch file
``eco/errors_flag.spares`` to it, routes the 16 nets whose pins changed (M1 to M4 allowed,
M2 to M4 used) while every other wire stays where it was, and writes the final DEF, GDS, netlist and
parasitics. No cell was added, removed, moved or resized, and no repair step ran.

The patch uses seven spare cells of the control band and moves one input of a cell of the
read path:

==============================  ===============  ==============================================
Spare                           Cell             Function
==============================  ===============  ==============================================
``spare_control_g13_nand2_0``   NAND2x1          DROPPED_ELEMENTS or DROPPED_OPS counted
``spare_control_g13_nand2_1``   NAND2x1          STRAY_RESPONSES counted, or ERRORS
``spare_control_g13_nor2_0``    NOR2x1           no event and ERRORS low
``spare_control_g13_nor2_1``    NOR2x1           next state, low on a counter clear or reset
``spare_control_g13_dff_0``     DFFHQNx1         the ERRORS register (inverted output)
``spare_control_g13_inv_0``     INVx2            ERRORS
``spare_control_g19_ao22_0``    AO22x1           STATUS selected and ERRORS, or counter bit 31
``u_regs._2404_`` (rewired)     AO32x1           read data bit 31 takes the AO22's output
==============================  ===============  ==============================================

The ERRORS register is a spare flop, so it has no scan (see Scan) and no reset pin: its
clear comes through the second NOR2 from the same ``reset | clear`` net that the counters
read. Its clock leaf is release 1.1's, and its clock arrives at 239.2 ps at SS and
142.5 ps at FF, inside the registers' range. The paths through the patch have +668.9 ps of
setup at SS and +21.6 ps of hold at FF (flow report ``build/eco/eco_paths_*.rpt``, run
r18). The plan gives why these spares were taken, section Release 1.2 patch.

Masks
~~~~~

The patch may change M1 to M4 and the vias V1 to V3, nothing else. ``make handoff`` compares the merged
GDS of release 1.2 with release 1.1's, layer by layer by XOR, and writes the result to
``flagfish_amo_masks.csv`` (one row a layer: its number and name, the mask, the shapes in
each release, the differing polygons, texts and area, and whether the mask must be made
again). On release 1.2 it gives (run r18):

=========  ====================  ===========================================
Masks      Differ                Why
=========  ====================  ===========================================
M1         no                    the router reached every pin from M2
V1         yes                   the vias down to the pins
M2 to M4   yes, with V2 and V3   the patch's wires
V4 to M9   no                    the patch may not use them
base       no                    no cell moved, fill and decap kept
=========  ====================  ===========================================

So a chip that has taped out release 1.1 makes V1, M2, V2, M3, V3 and M4 again. The list
fails when any layer outside M1 to M4 and their vias differs.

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

Both resets are synchronized inside by three stages. At power-up both are asserted, and
they can then be released in either order. Each one alone has a defined effect on the
block (interface specification, section Resets), and no port accepts a transfer while the
logic behind it is in reset. The pool port in front of the block must be reset by the same
``core_rst_n``. The reset pins need no timing from the chip beyond their minimum width.

The block has no divided or generated clocks. The crossings between ``apb_clk`` and
``core_clk`` are inside the block and need nothing at the chip level.

The pool port
-------------

The pool side of the switch port must meet the pool contract of the interface
specification (section The pool contract). In short, it answers every locked read once
with the read's id, in any order and at the earliest in the cycle after the read. It
processes each write before a later locked read of the same line, buffers
``WRITE_CREDITS`` writes (16) and returns one ``mem_wr_credit`` pulse per write. It must
not let a duplicate or stray response wait at the port across a new read with the same
id.

A core reset also resets the pool port. It releases the port's locks, drops its responses
in flight and cancels the credits that the pool owes. Writes sent before the block's
memory valids fall (within 3 cycles of ``core_rst_n`` falling) are still applied, but
their credits are not returned. After the reset the pool must be able to take
``WRITE_CREDITS`` new writes. The round trip and credit return that the full rate needs
are given in the same specification (section Rates and latencies).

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
0.39 um, and the 68 memory pins of a lane on about 0.18 um. VDD and VSS are pins on M8 and
M9 (see Hand-off views).

Timing budgets
--------------

Each budget counts from the clock at one reference register whose arrival is the nearest
to the mean of its domain at every corner (``gen_lane[5].u_lane.half.x3_sum[5]$_DFF_P_``
for ``core_clk`` and ``u_apb.apb_write_data[6]$_DFFE_PP_`` for ``apb_clk``), so the
insertion delay does not eat into the budgets. The setup uncertainty is 38 ps and the hold
uncertainty 8 ps. Inputs are timed with a BUFx4 driver and outputs with a 10 fF load.

=========================  ===========================================  ========  =======
Interface                  Ports                                        Outside   Inside
=========================  ===========================================  ========  =======
Ingress                    ``in_*``                                     812 ps    400 ps
Memory side                ``mem_*``                                    560 ps    652 ps
Flush and completion       ``flush_*``, ``cpl_*``                       500 ps    712 ps
APB                        ``apb_*``                                    5 ns      4962 ps
Scan shift                 every port, both clocks at 10 ns             5 ns      4962 ps
=========================  ===========================================  ========  =======

No output depends combinationally on an input, so the block adds no feedthrough path.

Clock insertion delay
---------------------

The top balances ``core_clk`` at the block's pin as one sink whose insertion delay is the
mean arrival at the block's 8,851 ``core_clk`` registers, 234.1 ps at SS. The register
range and the register-file clock pins come from the flow's final timing reports of r15
(``build/flow/final_timing_func_slow.rpt`` and ``final_timing_func_fast.rpt``), which
agree with sign-off's timing. The other rows are from the sign-off report of r15.

==========================================  ====================  ====================
Arrival from the clock pin                  SS                    FF
==========================================  ====================  ====================
``core_clk``, mean at the registers         234.1 ps              138.0 ps
``core_clk``, registers                     221.9 to 254.3 ps     127.6 to 152.4 ps
``core_clk``, register spread               32.5 ps               24.8 ps
``core_clk``, register-file clock pins      245.5 to 252.8 ps     142.9 to 146.8 ps
``core_clk``, the 104 spare flops           219.5 to 245.5 ps     127.9 to 147.8 ps
Port registers, furthest from the mean      13.1 ps               10.5 ps
``apb_clk``, mean at the registers          59.7 ps               35.6 ps
==========================================  ====================  ====================

At TT the ``core_clk`` mean is 172.6 ps, the port registers lie within 11.0 ps of it, and
the clock slew at the registers is at most 24.5 ps (limit 60 ps). Sign-off allows the
port registers 62.5 ps around the mean.

Timing results
--------------

The sign-off run of r15 gives these worst slacks.

=====  ======  ==========  =========
Mode   Corner  Setup       Hold
=====  ======  ==========  =========
func   SS      +57.0 ps    +29.6 ps
func   TT      +187.6 ps   +17.7 ps
func   FF      +234.5 ps   +11.8 ps
shift  SS      +604.5 ps   +29.6 ps
shift  TT      +804.6 ps   +17.7 ps
shift  FF      +913.7 ps   +11.8 ps
=====  ======  ==========  =========

The worst setup path runs from ``mem_rsp_id[0]`` to the ``u_pipe.lane_op[1]`` register,
whose leaf lies at the early end of the tree. The worst path out of a register file is
+137.3 ps at SS (macro 5 read data to lane 7's X1 register), and the worst hold into a
register-file input is +19.1 ps at FF (the read enable of macro 1). Both were read in the
timer that sign-off runs, on the final layout's extraction with the functional
constraints, and both are estimates, because the macro's delays come from its typical
view with a 10% derate.

Hold at the ports
~~~~~~~~~~~~~~~~~

We timed the final layout of r15 with its FF extraction and the functional
constraints (the shift constraints for the scan row) in the timer that sign-off runs. The
table gives the worst hold slack on the paths from each interface's inputs and to its
outputs, with a minimum input and output delay of 0 at the reference register's clock, the
8 ps hold uncertainty and the derates. An input may change that much before the reference
register's clock edge, and an output holds its value at least that long after the edge,
before the top's own skew and hold are counted.

=====================  ================================  ==================================
Interface              Inputs                            Outputs
=====================  ================================  ==================================
Ingress                +27.3 ps (``in_data[30]``)        +83.9 ps (``in_ready``)
Memory side            +21.7 ps (``mem_rsp_data[53]``)   +65.0 ps (``mem_wr_addr[9]``)
Flush and completion   +24.0 ps (``flush_addr[31]``)     +66.8 ps (``flush_ready``)
APB                    +12.2 ps (``apb_paddr[6]``)       +92.4 ps (``apb_pslverr``)
Scan, shift mode       +33.8 ps (``scan_in[15]``)        +118.4 ps (``scan_out[15]``)
=====================  ================================  ==================================

Power
-----

Sign-off computes power at TT with the activity of the sustained distinct-address run of
the testbench, with ``core_clk`` at 1.25 ns. The total is 47.6 mW, and it is an estimate,
because 38.6 mW of it is the register files. Each macro counts 4.43 mW from its Liberty
model, almost all of it internal power on its two clock pins, which is the same whatever
the access. The sign-off configuration adds 2 mW per macro for the array, so each macro
counts 6.43 mW in all.

The table regroups sign-off's instance power of r15 (``flow/power_breakdown.py``). The
rail currents are at 0.7 V and are the same on VDD and VSS. Leakage is 0.851 mW, 0.773 mW
of it in the macros. Fill, decap and tap cells have no Liberty model and count nothing.
The decap's own leakage is gate tunnelling alone in the kit's models, 0.27 uA at TT.

=========================  =======  ==========  ======  ============
Group                      Cells    Power (mW)  Share   Rail (mA)
=========================  =======  ==========  ======  ============
Clock tree buffers         1,240    3.394       7.1%    4.85
Clock gates                125      0.111       0.2%    0.16
Registers                  8,912    3.630       7.6%    5.19
Hold buffers               4,643    0.179       0.4%    0.26
Spare cells                728      0.102       0.2%    0.15
Other combinational        30,223   1.556       3.3%    2.22
Register files, Liberty    6        26.605      55.9%   38.01
Register files, array      6        12.000      25.2%   17.14
Total                               47.577      100%    67.97
=========================  =======  ==========  ======  ============

Bumps and static drop
---------------------

The block is fed from the switch's bump array through its own M9 straps, and it has no
ring. Each rail's bumps lie on a 40 um grid with 16 um pads, VDD and VSS half a pitch
apart. The block assumes VDD pads centered at (10 + 40i, 10 + 40j) um and VSS pads at
(30 + 40i, 30 + 40j) um from its die origin. This puts eight pads of each rail over the
block (some of the VSS pads only in part), each over a group of four M9 straps. Each
instance must be placed unrotated and unmirrored with its origin at these offsets from
the bump grid, because the drop was computed for these pad positions only.

Static drop is limited to 3% per rail, 21 mV at 0.7 V. The block's part is measured from
points 2 um apart along the M9 straps under each pad (256 points on VDD and 203 on VSS),
at the power above, so it is an estimate. The drop in the top's grid, the bumps and the
package adds to it and must stay within what is left.

=====  =======  ==========  ====================================  =================
Rail   Drop     Of the 3%   Worst point (run r15)                 Left for the top
=====  =======  ==========  ====================================  =================
VDD    15.5 mV  2.21%       macro 1 (``u_store.gen_macro[1]``)    5.5 mV (0.79%)
VSS    13.3 mV  1.90%       macro 0 (``u_store.gen_macro[0]``)    7.7 mV (1.10%)
=====  =======  ==========  ====================================  =================

Scan
----

The block is fully scanned with 16 chains. ``scan_en`` high selects shift for every chain
and opens every clock gate. In functional mode ``scan_en`` and all of ``scan_in`` must be
held low, because the functional constraints assume it.

=======  ==========  =========  ==============  ==============================================
Chain    Clock       Flops      In to out       Ports
=======  ==========  =========  ==============  ==============================================
0 to 13  core_clk    590 each   not inverted    ``scan_in[0]`` to ``scan_in[13]``, same for
                                                ``scan_out``
14       core_clk    591        inverted        ``scan_in[14]``, ``scan_out[14]``
15       apb_clk     61         inverted        ``scan_in[15]``, ``scan_out[15]``
=======  ==========  =========  ==============  ==============================================

The chains hold 8,912 of the 8,913 functional flops of release 1.2's final netlist, the
same 8,912 as in release 1.1. The ERRORS register of release 1.2 is a spare flop
(``spare_control_g13_dff_0``), which has no scan input, so it is the one functional
register off the chains; the other 103 spare flops are on no chain either. The kit's scan
flop has only
an inverted output and the stitching adds no inverter, so a chain of odd length inverts.
Our scan shift check on release 1.2's netlist shifted 96 bits through each chain with none
wrong, and lists the ERRORS register as a functional register off the chains. The test
program must take each chain's order and parity from the hand-off netlist.

Test notes for release 1.2. The patch adds 23 cell pins to the logic (every pin of the
seven spares and the moved AO32 input), 46 stuck-at faults out of 373,498 in the final
netlist (0.0123%). ``make stuck-at-cost`` sorts them by the netlist's structure, with no
ATPG run (run r18):

==============================================================  ======
Faults                                                          Count
==============================================================  ======
D side: every path forward ends at the ERRORS register's D or   28
clock, so no single capture observes them
QN side: seen only while the ERRORS register holds one value    10
Seen through scan flops in one capture                          7
Untestable: the AO22's fourth input stuck at its tie value      1
==============================================================  ======

Scan can neither load nor unload the ERRORS register, so the 38 faults of the first two
rows need a pattern with two capture cycles or a functional sequence through the error
events. Single-capture patterns lose them, about 0.010% of the stuck-at coverage. No ATPG was run on either release.

Spare cells
-----------

The base layers hold 728 spare cells for fixes in metal and vias alone, in 52 groups of
14: two DFFHQNx1 flops, XOR2x1, XNOR2x1, two NAND2x1, two NOR2x1, AND2x2, AO22x1,
INVx2, BUFx2, and a TIELOx1 and a TIEHIx1 that hold the group's inputs. All are LVT.
The control band at the north has 20 groups on a 5 x 4 grid. Each lane band has four:
one in the ingress strip west of the macro column and three across the lane slices.
Every functional register lies within 20 um (along rows and columns) of a spare of each
kind. ``make handoff`` writes the list from the final database as
``flagfish_amo_spares.csv``: instance, cell, place of the lower-left corner in um,
orientation, band, the nets that its inputs read, its use (``free``, or ``used`` with a
line in the patch) and, for a used one, the function from the patch. Release 1.2 uses 7
and leaves 721 free. Over the free spares every functional register still lies within
20 um of each kind except the AO22x1, whose reach grows to 22.7 um at
``u_apb.apb_prdata[28]`` now that group 19's AO22 is used; over all spares, used ones
included, the reach stays 18.0 um (run r18).

Spare names are ``spare_BAND_gN_KIND_I``, such as ``spare_lane3_g1_xor_0``. Each spare is
fixed, marked dont_touch, and its outputs are open. The spare flops are clocked from a
``core_clk`` leaf of the tree, with D tied low. They are not scan flops and are on no
chain, and our scan check counts them apart.

A metal-only fix uses them as follows.

1. Pick a group near the logic to change from the spare list.
2. Take each input that the fix needs off its tie net and onto the functional net, and
   connect the spare's output to the loads, taking those pins off their old driver. A
   new constant takes the group's tie cell of that value, which can drive more pins.
3. A spare flop gives only an inverted output (QN), and it has no reset pin: a
   synchronous reset goes in front of D through the group's AND2 or NOR2.
4. On the routed database, take up the wires of every touched net, route them again
   incrementally and run the detailed router, then run the sign-off command with a
   ``[frozen]`` table that holds the base layers (cells and places, fill too).
5. A register made from a spare flop is not scanned. Its clock leaf is balanced with the
   registers around it, and its arrival is in the tree's spread.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the final database in
``build/eco/`` (release 1.2's patched layout) as it stands, so ``make eco-layout`` must run
first after a layout change. It then runs our views check. ``make views`` copies the
abstract and the three timing models into ``views/``, where they are committed, and the
sign-off run compares the committed views with the ones it builds. The views in ``views/``
are those of release 1.2's layout. Its abstract is release 1.1's in every shape and pin:
the file differs only in the order in which the VDD and VSS pins' shapes are written. The
timing models were rebuilt; their figures differ from release 1.1's in the fourth digit at
most, and the ERRORS logic adds no arc at the ports. The GDS, netlists and SPEF are not
committed.

=================================  ========  ===============================================
File                               In views  Contents
=================================  ========  ===============================================
``flagfish_amo.gds``               no        merged layout, register-file cell empty
``flagfish_amo.lef``               yes       abstract, 1,141 pins
``flagfish_amo_SS.lib``, TT, FF    yes       timing models of the functional mode
``flagfish_amo.v``                 no        netlist without supply pins
``flagfish_amo_pg.v``              no        netlist with VDD and VSS
``flagfish_amo_SS.spef``, TT, FF   no        parasitics per corner
``flagfish_amo_func.sdc``, shift   no        stand-alone constraints per mode
``flagfish_amo_slices.tcl``        no        slice placement script
``flagfish_amo_spares.csv``        no        spare cells with places, bands and use
``flagfish_amo_masks.csv``         no        layers that differ from release 1.1's GDS
=================================  ========  ===============================================

Reading the views
~~~~~~~~~~~~~~~~~

* GDS. The kit has no layout of the register file, so its cell stays empty, and sign-off
  ran DRC and LVS with it as a black box at its pins. The chip's merge must fill it in or
  treat it the same way.
* LEF. A block of 77.328 x 152.82 um at origin 0 0 on site ``asap7sc7p5t``. The 1,139
  signal pins lie on the edges. VDD and VSS carry the M9 straps and the M8 straps as pin
  shapes, so the top can join the grid on M9 or drop to M8. M1 to M7 are obstructed over
  the whole die except for a window one spacing wide around each pin, so signals reach the
  pins from outside the block and the top routes no signal over it.
* Liberty. One model per corner, each written in its own session, because with several
  corners loaded the fast model took the slow corner's clock-to-output and hid hold misses
  at the top. The models cover the functional mode only and were written from its
  constraints without port drivers, so the top's own drivers set the input transitions.
  Clock-to-output arcs carry no derate, and the top derates them as it derates a cell. The
  input setup and hold checks already hold the block's derates. Scan shift is timed at the
  top on the netlist, the SPEF and the shift constraints.
* Netlists. Fill and decap cells are left out of both. The spares are in both.
* SPEF. Each corner is extracted in its own session, as sign-off extracts the layout. The
  kit's rules have one corner, so the three files differ only in their date line.
* SDC. Each file stands alone, with its objects resolved to names and the comment block
  of the flow's constraints above each command. The register file's delays are derated by
  10% either way in place of the 5% of the cells, because it has a typical view only. The
  clock ports get the BUFx4 driver that the block was signed off with, and a top that
  drives them from its own tree leaves that line out. The exceptions are listed below.
* Slice script. The flow's lane placement script with the floorplan figures written in as
  numbers. It first releases lane registers that are already fixed, so a rerun puts them
  back where they were. It runs on a database of the block from the floorplan on, in the
  place-and-route program as ``tools/tools.mk`` calls it, or it is sourced in a session
  that holds the block. The tools notes in ``tools/`` name the program and its version::

      SLICES_DB=in.odb SLICES_OUT=out.odb $(PLACE_AND_ROUTE) slices.log build/handoff/flagfish_amo_slices.tcl

Both constraint files hold these exceptions, each with its reason in the comment above it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Exception
     - Mode
     - Reason
   * - 1250 ps bound between ``apb_clk`` and ``core_clk``, hold cut
     - both
     - The APB handshake holds its request and words stable until the other side has
       synchronized the request.
   * - 1250 ps bound from ``core_rst_n`` and ``apb_rst_n``, hold cut
     - both
     - The resets are asynchronous at the pins and reach only the first synchronizer stage.
   * - false path to ``scan_out``
     - func
     - Only the tester reads it, and only in shift.
   * - ``scan_en`` and ``scan_in`` held at 0
     - func
     - Both are held low outside shift.
   * - ``scan_en`` held at 1
     - shift
     - Each flop takes its scan input and each clock gate is open.

The views check
~~~~~~~~~~~~~~~

The views check compares the views with the final layout and with the sign-off figures of
the same layout. Its slack sessions run in the timer that sign-off runs. On r15 it passed,
and on release 1.2's layout (r21, r22) it passed with the same figures.

=============  =========================================================  ============
Check          Result on r15                                              Bound
=============  =========================================================  ============
Pins           1,141 in the abstract and in the final DEF, none differ,   equal
               none off an edge, supplies on M8 and M9
Obstructions   M1 to M7 covered from 99.87% (M4) to 100%, no pin under    98% a layer
               them
Slack          hand-off netlist, SPEF and SDC against sign-off in both    2 ps
               modes at three corners, setup within 0.79 ps (func, TT),
               hold equal
Model          model against netlist, port slack within 0.48 ps (memory   5 ps
               side, SS)
Slices         slice script on the final database, 3,344 of 3,344 lane    none moved
               registers fixed, none moved
=============  =========================================================  ============

The check was seen to fail on four bad inputs planted in a copy of r12's build: a LEF pin
moved by 0.5 um, a net dropped from the SS extraction (caught by the timer's warning that
a net has no parasitics, since the slack moved only 0.6 ps), a TT model arc made 20 ps
tighter, and a sign-off figure missing from the report. On r12's own layout it failed
once for real. The SS model read 5.2 ps more setup slack than the netlist at
``mem_rsp_valid``, because the model writer takes the register with the latest data
arrival (``u_pipe.credits[4]``), not the one with the least slack (``credits[3]``, whose
clock arrives 6.7 ps earlier). On r15 every arc is within 0.5 ps, but a top that times
against the models should keep a few ps at the memory-side inputs.

Not covered
-----------

* The macro path timing, the power and the drop rest on the register file's typical-only
  model and on 2 mW per macro for its array. They are estimates.
* The kit has no antenna rules, so antennas were not checked.
* Hold at the ports was read at FF only, the corner with the least hold slack.
* The drop holds only for the bump positions and the orientation above.
* There is no dynamic drop check. The decap (18,599 cells, 46.4 pF at TT between VDD and
  VSS) is sized by the free space in the rows, and its effect on droop is not measured.
* The patch of release 1.2 was judged on its timing, layout and equivalence; the
  stuck-at coverage that it costs is an estimate from the cones, with no ATPG run.
* The mask list compares the merged GDS files, in which the register file's cell is
  empty, so it says nothing about that cell, which the patch does not touch.
