Flagfish-AMO integration notes
==============================

Flagfish-AMO is one flat hard block, ``flagfish_amo``, with six 32x46 register-file macros
inside, and a four-lane derivative of it, ``flagfish_amo_l4``. The switch places one in front of each of its 16 memory-facing ports. These notes
give what the chip needs to place, clock, power, time and test it. The behaviour at its
ports is specified in Flagfish-AMO ports and registers, and the floorplan, grid and clock
tree in the plan.

These notes are those of release 3.2. Its eight-lane block is one layout in two speed
grades, ``core_clk`` at 900 MHz and at 800 MHz, and the sections below describe it unless
they name the four-lane derivative, ``flagfish_amo_l4``, which has a section of its own
(Four-lane derivative). Unless another run is named, the figures come from the sign-off
runs of both grades in ``make signoff``, with extracted parasitics and 5% OCV at SS, TT and
FF, and ``make release`` checked them again.

* ``make signoff``: run r59, which wrote the record, and r61 at the release commit (records
  in ``runs/``)
* ``make release``: run r62 (record in ``runs/``)

The register file has a typical-only timing model and no power model of its array, so the
figures that rest on it (macro path timing, power and drop) are estimates.

Release 3.2
-----------

What changed
~~~~~~~~~~~~

Release 3.2 mends the match unit's full rule and lays out both blocks again from that RTL,
so every mask of both is new. The ports, register map, pins, outlines, floorplans and
speed grades are release 3.1's, and each block drops into the same place in the top.

* Function: an allocation that finds every entry OPEN now closes the oldest OPEN entry
  without a predecessor (counted in CLOSES_FULL) whatever OPEN_LIMIT says. Up to release
  3.1 a block with OPEN_LIMIT at 32 or more and AGE_LIMIT at 255 stopped for good once 33
  lines were open, until a register write or a reset; a driver that kept either register
  below those values never met it.
* The abstracts are release 3.1's line for line. The timing models, netlists, SPEF, slice
  scripts and spare lists are reissued, since the cells and wires were placed and routed
  again, and the stand-alone SDCs are written again from the new netlists.
* The clock insertion delay that the top balances to moved: 241.2 ps at SS at the
  eight-lane block (release 3.1: 239.2 ps) and, at the derivative, the figure in section
  Four-lane derivative.

Release 2.1
~~~~~~~~~~~

Release 2.1 is a base-layer respin of release 2.0 for power, so every mask is new. Its
function, ports, register map, pins, outline and speed grades are release 2.0's, and it
drops into the same place in the top in either grade.

* Each register file's read clock and write clock passes a clock gate of its own, enabled
  by that port's registered enable, so a macro clock pin toggles only in a cycle in which
  its port works. In scan shift the gates are open and the macros' contents are lost
  (section Scan).
* The match unit's age counters and age matrix are clocked only in the cycles in which
  they can change.
* Power at TT under the workload falls from 52.8 to 33.4 mW at 900 MHz and from 47.2 to
  30.0 mW at 800 MHz (section Speed grades).
* The abstract is release 2.0's line for line. The timing models differ in their delays,
  since the cells and wires behind the ports were placed and routed again.

Release 2.0
~~~~~~~~~~~

Release 2.0 (commit 1f89291) was a base-layer respin from release 1.2's RTL. One layout
serves both speed grades, closed at 900 MHz. STATUS.ERRORS, which release 1.2 added as a
metal-only patch, is in the sources, two RTL changes at the M stage shortened the paths
through the address compare, and two groups of spare flops on ``apb_clk`` joined the spare
cells. The ports, the register map, the pins and the outline are release 1.2's. Release
1.2 was release 1.1's layout (commit 3324656) with a patch in metal and vias on seven
spare cells that added ERRORS (commit 4454baf). Releases 2.0 and 1.2 are still built from
their own commits.

Speed grades
~~~~~~~~~~~~

The 800 MHz grade is this layout signed off at 800 MHz. It has the same GDS, abstract,
netlist and parasitics as the 900 MHz grade, timed with ``core_clk`` at 1.25 ns against the
800 MHz limits, and there is no separate 800 MHz build. Each grade has its own sign-off
configuration and its own constraint files. The port budgets are the same shares of the
period in both grades, rounded up to 0.1 ps, so the ingress budget at 800 MHz is 812.5 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 900 MHz grade
     - 800 MHz grade
   * - Sign-off configuration
     - ``flagfish_amo_900``
     - ``flagfish_amo``
   * - ``core_clk`` period
     - 1.111 ns
     - 1.25 ns
   * - Ingress (``in_*``), outside and inside
     - 722.2 ps and 350.8 ps
     - 812.5 ps and 399.5 ps
   * - Memory side (``mem_*``), outside and inside
     - 497.8 ps and 575.2 ps
     - 560 ps and 652 ps
   * - Flush and completion (``flush_*``, ``cpl_*``), outside and inside
     - 444.4 ps and 628.6 ps
     - 500 ps and 712 ps
   * - Register-file array, added per macro
     - 2.25 mW
     - 2 mW
   * - Power at TT, workload at the grade's period
     - 33.4 mW, 24.8 mW of it in the macros (release 2.0: 52.8 mW, 43.3 mW)
     - 30.0 mW, 22.3 mW of it in the macros (release 2.0: 47.2 mW, 38.6 mW)
   * - Leakage at TT, and the SLVT cells' part of the power
     - 0.85 mW leakage (0.77 mW in the macros); SLVT cells 0.17 mW, 0.012 mW of it leakage
     - 0.85 mW leakage (0.77 mW in the macros); SLVT cells 0.16 mW, 0.012 mW of it leakage
   * - Static drop, VDD and VSS
     - 1.43% and 1.24% (release 2.0: 2.47% and 2.13%)
     - 1.28% and 1.11% (release 2.0: 2.21% and 1.90%)
   * - Worst setup at SS, func and shift
     - +22.8 ps and +534.3 ps
     - +112.9 ps and +673.3 ps
   * - Worst hold at FF, func and shift
     - +11.9 ps and +11.9 ps
     - +11.9 ps and +11.9 ps

Masks
~~~~~

``make handoff`` compares the merged GDS with release 2.0's layer by layer by XOR and
writes the result to ``build/handoff/flagfish_amo_masks.csv``, one row a layer with its
number and name, the mask, the shapes in each release, the differing polygons, texts and
area, and its state, equal or differing. Release 2.0's merged GDS is built from commit
1f89291 by ``make release-2-0-layout``, and its final DEF equals r26's byte for byte. The
list fails only when the comparison cannot run or a layer is drawn in one of the two files
alone. A chip that moves from release 3.1 to release 3.2 makes every mask again, because
the base layers are new. On release 3.2 the list gives this result (r59): of 43 layers
compared, 26 differ (the masks well P_SUB, Gate, GCut, Active, LIG, LISD, V0 to V6, M1 to
M7, SDT, SLVT and LVT), and 17 are equal by XOR. These are the well, fin, Nselect and
Pselect drawings, which cover the rows evenly, the grid layers V7, M8, V8 and M9, the M4,
M5 and M9 pin and label layers, the boundary, the die area and the region outlines. The
masks of those 17 layers could be reused, but a respin is made from the new GDS as a
whole. Release 2.0's list against release 1.2 gave the same split (r25).

Clocks and resets
-----------------

==============  ==========================================================================
Pin             Requirement
==============  ==========================================================================
``core_clk``    900 MHz (1.111 ns) or 800 MHz (1.25 ns) by speed grade in functional
                mode, 100 MHz in scan shift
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
The outline and the pins, with their edges, order and shapes, are those of releases 1.2
and 2.0.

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
to the mean of its domain at every corner, so the insertion delay does not eat into the
budgets. The stand-alone constraint files name the two reference registers. The setup
uncertainty is 38 ps and the hold uncertainty 8 ps. Inputs are timed with a BUFx4 driver
and outputs with a 10 fF load. The ``core_clk`` port budgets of each grade are given in
section Speed grades. The others are the same in both grades.

=========================  ===========================================  ========  =======
Interface                  Ports                                        Outside   Inside
=========================  ===========================================  ========  =======
APB                        ``apb_*``                                    5 ns      4962 ps
Scan shift                 every port, both clocks at 10 ns             5 ns      4962 ps
=========================  ===========================================  ========  =======

No output depends combinationally on an input, so the block adds no feedthrough path.

Hold at the ports
~~~~~~~~~~~~~~~~~

Hold at the ports was timed on the final layout with its FF extraction and the functional
constraints (the shift constraints for the scan ports), in the timer that sign-off runs,
with a minimum input and output delay of 0 at the reference register's clock, the 8 ps
hold uncertainty and the derates. An input may change that much before the reference
register's clock edge, and an output holds its value at least that long after the edge,
before the top's own skew and hold are counted. Hold does not depend on the period, so the
figure holds for both grades: the port paths were not timed apart for release 3.2, and the worst hold of all endpoints at FF is +11.9 ps in both modes (r59).

Clock insertion delay
---------------------

The top balances ``core_clk`` at the block's pin as one sink whose insertion delay is the
mean arrival at the block's ``core_clk`` registers. The tree is the same in both grades.
Sign-off allows the port registers 5% of the period around the mean, 55.55 ps at 900 MHz
and 62.5 ps at 800 MHz.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Arrival from the clock pin
     - SS and FF
   * - ``core_clk``, mean at the registers
     - 241.2 ps at SS, 141.5 ps at FF (r59)
   * - ``core_clk``, register spread
     - 26.5 ps at SS, 22.6 ps at FF (r59)
   * - Register-file clock pins
     - 220.4 to 227.9 ps at SS, 123.3 to 137.1 ps at FF (r59)
   * - Port registers, furthest from the mean
     - 13.1 ps at SS (r59); not read at FF for release 3.2

Power
-----

Sign-off computes power at TT with the activity of the testbench's sustained
distinct-address run, with ``core_clk`` at the grade's period. Most of it is the register
files, so it is an estimate. Each macro counts its Liberty model's power, almost all of it
internal power on its two clock pins, which scales with the clock whatever the access,
plus the array figure of the grade's limits (section Speed grades). From release 2.1 on
each port's clock is gated by its enable, so the clock pins' figure follows how often the
ports work: in the workload each port works in about 36% of the cycles. Fill, decap and
tap cells have no Liberty model and count nothing.

Bumps and static drop
---------------------

The block is fed from the switch's bump array through its own M9 straps, and it has no
ring. Each rail's bumps lie on a 40 um grid with 16 um pads, VDD and VSS half a pitch
apart. The block assumes VDD pads centered at (10 + 40i, 10 + 40j) um and VSS pads at
(30 + 40i, 30 + 40j) um from its die origin. This puts eight pads of each rail over the
block (some of the VSS pads only in part), each over a group of four M9 straps. Each
instance must be placed unrotated and unmirrored with its origin at these offsets from
the bump grid, because the drop was computed for these pad positions only.

Static drop is limited to 3% per rail, 21 mV at 0.7 V, at the 900 MHz grade's power, the
higher of the two. The block's part is measured from points 2 um apart along the M9
straps under each pad, at each grade's power, so it is an estimate (section Speed grades).
The drop in the top's grid, the bumps and the package adds to it and must stay within what
is left of the 21 mV.

Scan
----

The block is fully scanned with 16 chains. ``scan_en`` high selects shift for every chain
and opens every clock gate. In functional mode ``scan_en`` and all of ``scan_in`` must be
held low, because the functional constraints assume it. The register files' clock gates
are open in shift too, so the macros write shift data whenever a shifted write enable is
high. Their contents are lost in a scan test, and the block must be reset before it works
again.

=======  ==========  ==============================================
Chain    Clock       Ports
=======  ==========  ==============================================
0 to 14  core_clk    ``scan_in[0]`` to ``scan_in[14]``, same for
                     ``scan_out``
15       apb_clk     ``scan_in[15]``, ``scan_out[15]``
=======  ==========  ==============================================

The chains hold every functional flop of the final netlist, ERRORS among them
(8,915 flops, 590 or 591 on each core_clk chain and 61 on the apb_clk chain, in r59's final netlist). The 108
spare flops are on no chain. The kit's scan flop has only an inverted output and the
stitching adds no inverter, so a chain of odd length inverts. The test program must take
each chain's order and parity from the hand-off netlist.

Spare cells
-----------

The base layers hold 734 spare cells for fixes in metal and vias alone, in 54 groups. All
are LVT.

* 52 groups of 14 cells: two DFFHQNx1 flops on ``core_clk``, XOR2x1, XNOR2x1, two
  NAND2x1, two NOR2x1, AND2x2, AO22x1, INVx2, BUFx2, and a TIELOx1 and a TIEHIx1 that
  hold the group's inputs. The control band at the north has 20 of them on a 5 x 4 grid.
  Each lane band has four, one in the ingress strip west of the macro column and three
  across the lane slices.
* 2 APB groups in the control band over the APB slave, each of two DFFHQNx1 flops on
  ``apb_clk`` and a TIELOx1 that holds their D.

Every functional register lies within 20 um (along rows and columns) of a spare of each
kind, and every ``apb_clk`` register within 20 um of an APB spare flop. ``make handoff``
writes the list from the final database as ``flagfish_amo_spares.csv``: instance, cell,
place of the lower-left corner in um, orientation, band, the clock of a flop, and the nets
that its inputs read. The list of a layout with a metal-only fix adds the use of each spare
(``free``, or ``used`` with a line in the patch) and, for a used one, its function.

Spare names are ``spare_BAND_gN_KIND_I``, such as ``spare_lane3_g1_xor_0`` or
``spare_apb_g0_dff_1``. Each spare is fixed, marked dont_touch, and its outputs are open.
The spare flops are clocked from a leaf of their own clock's tree, with D tied low. They
are not scan flops and are on no chain, and our scan check counts them apart.

A metal-only fix uses them as follows.

1. Pick a group near the logic to change from the spare list. A register on ``apb_clk``
   takes a flop of an APB group.
2. Take each input that the fix needs off its tie net and onto the functional net, and
   connect the spare's output to the loads, taking those pins off their old driver. A
   new constant takes the group's tie cell of that value, which can drive more pins.
3. A spare flop gives only an inverted output (QN), and it has no reset pin: a
   synchronous reset goes in front of D through the group's AND2 or NOR2.
4. Write the patch and run the ECO stage below, then sign off the result.
5. A register made from a spare flop is not scanned. Its clock leaf is balanced with the
   registers around it, and its arrival is in the tree's spread.

Metal-only fixes
~~~~~~~~~~~~~~~~

The flow keeps an ECO stage for a later fix on release 3.2's layout of either block in
metal and vias alone. It takes these inputs.

* ``ECO_BASE``, the final database folder of the layout to fix (``final.odb``,
  ``final.def``, ``outline.txt``, ``core_period.txt`` and ``spares.txt``). It defaults to
  the flow's build folder, ``build/flow``, and it is read as it stands, never rebuilt.
* ``ECO_SPARE_PATCH``, the patch file, which must be given. It has one line for each spare
  that is used and for each logic cell whose pin moves: ``spare`` or ``rewire``, the
  instance, its cell, and ``PIN=NET`` for each pin that changes. A new net is named
  ``eco_*``, and a comment after ``#`` gives the line's function for the spare list.
* ``ECO_RTL_PATCH``, if given, the RTL and testbench change, which make applies to a copy
  of the sources in ``build/eco/source``. Its synthesis is the reference that the fixed
  layout is proved against.

::

    make eco-layout ECO_SPARE_PATCH=eco/NAME.spares ECO_RTL_PATCH=eco/NAME.patch
    make eco-signoff-inputs ECO_SPARE_PATCH=eco/NAME.spares ECO_RTL_PATCH=eco/NAME.patch
    make eco-check-spares ECO_SPARE_PATCH=eco/NAME.spares

``eco-layout`` moves the pins on the base's final database, routes the changed nets on M1
to M4 in a session that holds every other wire, splices them into the layout and writes
``build/eco/final.def``, the GDS, the netlist and the parasitics. No cell is added,
removed, moved or resized. The stage times the result at both grades' periods
(``build/eco/final_timing_GRADE_MODE_CORNER.rpt``) and reports the paths through the patch (``build/eco/eco_paths_*.rpt``).
``eco-signoff-inputs`` adds the synthesis of the changed sources, and
``eco-check-spares`` holds the used spares to the patch and the free ones to the spare
rules, with the reach over the free ones. The tree has no sign-off configuration for such
a fix. Each grade needs one, with that grade's limits and a ``[frozen]`` table that holds
release 3.2's cells, places, fill, clock tree and every layer from V4 up. ``make handoff
HANDOFF_FLOW=build/eco HANDOFF_SPARE_PATCH=eco/NAME.spares HANDOFF_BASE_GDS=FILE``, with
release 3.2's merged GDS of that block as ``FILE``, then builds the views of the fixed
layout and its mask list. The list does not fail on a differing layer above M4, so it
must be read.

The stage has not run on release 3.2's layouts, since no fix has been needed. It last
ran for release 1.2's patch (runs r18 to r22), and for releases 2.0 and 2.1 only its make
recipes were expanded (``make -n``), not run.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/`` from the final database in
``build/flow/`` as it stands, so ``make final`` must run first after a layout change. It
then runs our views check for each grade. ``make views`` copies the abstract and the three
timing models into ``views/``, where they are committed, and the sign-off runs compare the
committed views with the ones they build. The views in ``views/`` are those of release
3.2's layouts. The GDS, netlists, SPEF and constraint files are not committed.

=====================================  ========  ===========================================
File                                   In views  Contents
=====================================  ========  ===========================================
``flagfish_amo.gds``                   no        merged layout, register-file cell empty
``flagfish_amo.lef``                   yes       abstract, 1,141 pins
``flagfish_amo_SS.lib``, TT, FF        yes       timing models of the functional mode, both
                                                 grades
``flagfish_amo.v``                     no        netlist without supply pins
``flagfish_amo_pg.v``                  no        netlist with VDD and VSS
``flagfish_amo_SS.spef``, TT, FF       no        parasitics per corner
``flagfish_amo_900_func.sdc``, shift   no        stand-alone constraints of the 900 MHz
                                                 grade per mode
``flagfish_amo_800_func.sdc``, shift   no        stand-alone constraints of the 800 MHz
                                                 grade per mode
``flagfish_amo_slices.tcl``            no        slice placement script
``flagfish_amo_spares.csv``            no        spare cells with places, bands and clocks
``flagfish_amo_masks.csv``             no        every layer against release 2.0's GDS
=====================================  ========  ===========================================

Reading the views
~~~~~~~~~~~~~~~~~

* GDS. The kit has no layout of the register file, so its cell stays empty, and sign-off
  ran DRC and LVS with it as a black box at its pins. The chip's merge must fill it in or
  treat it the same way.
* LEF. A block of 77.328 x 152.82 um at origin 0 0 on site ``asap7sc7p5t``. The 1,139
  signal pins lie on the edges. VDD and VSS carry the M9 straps and the M8 straps as pin
  shapes, so the top can join the grid on M9 or drop to M8. M1 to M7 are obstructed over
  the whole die except for a window one spacing wide around each pin, so signals reach the
  pins from outside the block and the top routes no signal over it. The abstract of
  release 3.2 equals release 3.1's and release 2.0's line for line (r58), so its outline,
  pins and obstructions are those of release 2.0, whose signal pins and obstructions
  equal release 1.2's.
* Liberty. One model per corner, each written in its own session, because with several
  corners loaded the fast model took the slow corner's clock-to-output and hid hold misses
  at the top. The models cover the functional mode only. One set serves both grades. It
  is written from the 900 MHz grade's functional constraints without port drivers, and
  the model writer puts no period or port budget into a model, so the top's own
  constraints set them and its drivers set the input transitions. The models from both
  grades' constraints were equal byte for byte. Clock-to-output arcs carry no derate, and
  the top derates them as it derates a cell. The input setup and hold checks already hold
  the block's derates. Scan shift is timed at the top on the netlist, the SPEF and the
  shift constraints.
* Netlists. Fill and decap cells are left out of both. The spares are in both.
* SPEF. Each corner is extracted in its own session, as sign-off extracts the layout. The
  kit's rules have one corner, so the three files differ only in their date line.
* SDC. One file for each grade and mode, each standing alone, with its objects resolved to
  names and the comment block of the flow's constraints above each command. The shift
  files of the two grades differ in the crossing and reset bounds alone. The register
  file's delays are derated by 10% either way in place of the 5% of the cells, because it
  has a typical view only. The clock ports get the BUFx4 driver that the block was signed
  off with, and a top that drives them from its own tree leaves that line out. The
  exceptions are listed below.
* Slice script. The flow's lane placement script with the floorplan figures written in as
  numbers. It first releases lane registers that are already fixed, so a rerun puts them
  back where they were. It runs on a database of the block from the floorplan on, in the
  place-and-route program as ``tools/tools.mk`` calls it, or it is sourced in a session
  that holds the block. The tools notes in ``tools/`` name the program and its version::

      SLICES_DB=in.odb SLICES_OUT=out.odb $(PLACE_AND_ROUTE) slices.log build/handoff/flagfish_amo_slices.tcl

Every constraint file holds these exceptions, each with its reason in the comment above
it.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Exception
     - Mode
     - Reason
   * - Bound of one functional ``core_clk`` period of the grade (1111 ps or 1250 ps)
       between ``apb_clk`` and ``core_clk``, hold cut
     - both
     - The APB handshake holds its request and words stable until the other side has
       synchronized the request.
   * - The same bound from ``core_rst_n`` and ``apb_rst_n``, hold cut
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
the same layout. It runs once for each grade (``make check-views-900`` and
``check-views-800``), with that grade's constraint files and sign-off report, and it fails
on a report of the other configuration. Its slack sessions run in the timer that sign-off
runs. On release 3.2 it gave VIEWS CHECK PASS in both grades, the slack within 1.71 ps of
sign-off's (1.46 ps at 900 MHz), and the model arcs within 0.52 ps (r59).

=============  =========================================================  ============
Check          What                                                       Bound
=============  =========================================================  ============
Pins           the abstract against the final DEF, none off an edge,      equal
               supplies on M8 and M9
Obstructions   M1 to M7 covered, no pin under them                        98% a layer
Slack          hand-off netlist, SPEF and SDC against sign-off in both    2 ps
               modes at three corners
Model          model against netlist, port slack                          5 ps
Slices         slice script on the final database, lane registers fixed   none moved
=============  =========================================================  ============

The check was seen to fail on four bad inputs planted in a copy of r12's build: a LEF pin
moved by 0.5 um, a net dropped from the SS extraction, a TT model arc made 20 ps tighter,
and a sign-off figure missing from the report. On r12's own layout it failed once for
real, at ``mem_rsp_valid``, because the model writer takes the register with the latest
data arrival, not the one with the least slack. A top that times against the models
should keep a few ps at the memory-side inputs.

Four-lane derivative
--------------------

``flagfish_amo_l4`` is the eight-lane block's RTL with four merge lanes, laid out in an
outline of its own for a switch whose memory-facing ports take half the update bandwidth
(12.8 GB/s). It takes one request per two cycles to distinct addresses and one every
four cycles to a single address, at ``core_clk`` 800 MHz (1.25 ns) alone. Its ports,
register map, clocks, resets, modes and port budgets are those of ``flagfish_amo`` at
800 MHz, and so is its behaviour at the ports apart from the rate (CONFIG.LANES reads 4).
It was release 3.0's new block. Release 3.1 is a base-layer respin of it with the same
RTL, outline, pins and abstract (section Release 3.1), and release 3.2 a base-layer
respin of both blocks from the mended match unit, in the same outline, pins and abstract
(section Release 3.2 of the derivative).

Unless another run is named, the figures in this section are release 3.2's and come from
the derivative's sign-off run in r59, with extracted parasitics and 5% OCV at SS, TT and
FF (``runs/r58_r62_release_3_2.rst``); figures named by r53 are release 3.1's.

Release 3.2 of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same change as the eight-lane block's (section Release 3.2), on release 3.1's
floorplan, regions and settings. For the top:

* The abstract (``views/flagfish_amo_l4.lef``) is release 3.1's and 3.0's line for line.
* The timing models, netlists, SPEF, GDS, slice script and spare list are reissued.
* Insertion delay: the registers' mean clock arrival is 235.4 ps at SS, 173.1 ps at TT and
  137.9 ps at FF (3.1: 227.8, 168.0 and 134.6 ps), and the top balances to the new
  figures.
* The stand-alone constraint files are reissued. Their reference registers follow the
  rule of section Timing budgets on 3.2's arrivals: a register of ``u_match.gen_entry[24]``
  for ``core_clk`` and ``u_apb.apb_prdata[8]`` for ``apb_clk``; the files name them.
* Power at TT under the four-lane workload at 1.25 ns is 26.84 mW (3.1: 27.09 mW), setup
  at SS +107.7 ps (3.1: +73.3 ps), and hold at FF +11.5 ps at every endpoint in both modes
  (3.1: +11.95 ps).

Release 3.1
~~~~~~~~~~~

Release 3.1 moves the memory data that crossed the lane bands' north edge into the lane
bands, beside their pins, and closes hold at FF at +10 ps and more (plan, section
Derivative: the lane edge). Every mask is new; there is no mask list. For the top:

* The abstract (``views/flagfish_amo_l4.lef``) is release 3.0's line for line: outline,
  pins, their order, layers and obstructions.
* The timing models are new and must replace 3.0's. The largest value of each arc's
  table at the memory ports, 3.0 against 3.1 (``flow/handoff/compare_models.py`` on the
  committed models of af63ef2 and of 3.1), in ps:

  ==================  ==============  ==================  ==================
  Port group          Arc             SS, 3.0 / 3.1       FF, 3.0 / 3.1
  ==================  ==============  ==================  ==================
  ``mem_rsp_data``    setup           39.8 / 59.6         24.2 / 30.9
  ``mem_rsp_data``    hold            237.9 / 173.2       131.1 / 108.3
  ``mem_rsp_id``      setup           349.4 / 400.4       202.7 / 229.0
  ``mem_rsp_valid``   setup           338.8 / 319.5       172.9 / 167.0
  ``mem_rsp_valid``   hold            95.9 / 142.6        69.1 / 87.2
  ``mem_wr_credit``   setup           289.9 / 312.8       159.5 / 162.1
  ``mem_wr_data``     clock to out    798.4 / 719.4       431.7 / 373.1
  ``mem_wr_mask``     clock to out    756.8 / 708.8       391.1 / 369.8
  ``mem_wr_addr``     clock to out    794.1 / 664.3       417.6 / 386.7
  ``mem_rd_addr``     clock to out    856.5 / 775.1       652.7 / 552.2
  ``mem_rsp_ready``   clock to out    782.3 / 658.6       421.8 / 347.9
  ==================  ==============  ==================  ==================

  The response data now reach their registers beside the pins, so they need up to 20 ps
  more setup and 65 ps less hold at SS; the outputs leave up to 130 ps earlier.
* Insertion delay: the registers' mean clock arrival is 227.8 ps at SS, 168.0 ps at TT
  and 134.6 ps at FF (3.0: about 253 ps at SS), so the top's clock reaches the block's
  registers 25 ps earlier at SS and the top balances to the new figures.
* The stand-alone constraint files are reissued. Their reference registers follow the
  rule of section Timing budgets on 3.1's arrivals: ``u_writeback.mem_rd_addr[31]`` for
  ``core_clk`` and ``u_apb.apb_prdata[5]`` for ``apb_clk``. 3.0's files named registers
  of 3.0's layout and do not serve 3.1.
* The slice script is reissued: the lane registers' columns end at x = 61.398 um, not
  65.336 um, since the slot and first-pass registers stand east of them.
* The spare list is reissued: the same 566 cells and names, 90 of them at new places
  (the two east groups of each lane band and the two APB groups), up to 9.9 um from
  3.0's.
* Power at TT under the four-lane workload at 1.25 ns is 27.09 mW (3.0: 27.45 mW), and
  hold at FF +11.95 ps at every endpoint in both modes (3.0: +2.1 ps at one scan input).
* Netlists, SPEF and GDS are reissued with the layout.

Cell name and views
~~~~~~~~~~~~~~~~~~~

Every view carries the cell name ``flagfish_amo_l4``, so both blocks can sit in one
library. The layout's own design name is the RTL top's, ``flagfish_amo``, so ``make
handoff LEVEL=flagfish_amo_l4`` writes the views from the signed-off layout under that
name and renames them by script into ``build/handoff_l4/``. A check of our own holds each
renamed view to what sign-off judged: the GDS by an XOR of every layer with the same layer
list and no difference, and each text view line by line with the name mapped back, changed
only in its declarations and comments. The views check then compares the renamed views
with the derivative's sign-off run, as for the eight-lane block. The committed views are
``views/flagfish_amo_l4.lef`` and ``views/flagfish_amo_l4_SS.lib``, TT and FF. The
derivative has no earlier release, so it has no mask list.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 70.416 x 138.780 um (9,772 um2), a core of 68.256 x 136.620 um with a 1.08 um
margin. The pins use the eight-lane block's edges, layers and spacing rules, and the same
names and widths.

=====  =====  =====  =========================================================================
Edge   Pins   Layer  Order
=====  =====  =====  =========================================================================
West   340    M4     south to north: ``in_data[0]`` to ``in_data[255]``, 64 bits beside each
                     of the four lane bands, then ``in_mask``, ``in_addr``, ``in_op``,
                     ``in_fmt``, ``in_tag``, ``in_valid``, ``in_ready``
East   630    M4     south to north: beside lane band k (k = 0 to 3), element k's
                     ``mem_wr_data[32k+31:32k]``, ``mem_wr_mask[4k+3:4k]`` and
                     ``mem_rsp_data[32k+31:32k]``, then element k + 4's, then the write,
                     response and read control pins
North  136    M5     as the eight-lane block
South  33     M5     as the eight-lane block
=====  =====  =====  =========================================================================

The west edge keeps the transaction layer's bit order, as on the eight-lane block. The
east edge groups the memory data by the lane that works it, so element k + 4 lies beside
element k and not in bit order: the top's memory-side bus must be ordered to match. The
lane bands are 19.03 um tall, so the 64 data pins beside a band lie on a pitch of about
0.30 um and the 136 memory pins on about 0.14 um.

Power and drop
~~~~~~~~~~~~~~

Power at TT under the four-lane workload at 1.25 ns is 26.8 mW, 19.8 mW of it in
the macros (their Liberty model and the limits' 2 mW a macro, an estimate). The bump grid
is the eight-lane block's, 40 um with 16 um pads, VDD pads at (10 + 40i, 10 + 40j) um and
VSS pads at (30 + 40i, 30 + 40j) um from the die origin, unrotated and unmirrored. Over
this die that is eight whole VDD pads (x = 10 and 50 um), three whole VSS pads (x = 30 um)
and three VSS pads at x = 70 um that reach only 8.4 um over the east edge. The grid puts
four M9 straps under each whole pad and two under the part of each cut pad over the die,
and the drop was computed from those only. The static drop at the workload is 1.27% on
VDD (8.9 mV) and 1.20% on VSS (8.4 mV), against 3%.

Timing
~~~~~~

The port budgets, the reference registers' rule and the uncertainty are those of the
800 MHz grade (sections Timing budgets and Hold at the ports). Setup at SS has +107.7 ps
and hold at FF +11.5 ps in both modes, so the +10 ps that the eight-lane block keeps for
flat timing at the top holds here too. The registers' mean insertion delay at SS is
235.4 ps, 5.8 ps less than the eight-lane block's, which the top's clock must allow for. The stand-alone
constraint files are ``flagfish_amo_l4_800_func.sdc`` and ``flagfish_amo_l4_800_shift.sdc``.

What the top does alike
~~~~~~~~~~~~~~~~~~~~~~~

Clocks, resets, scan (16 chains, ``scan_en`` and ``scan_in`` low in functional mode, the
register files' contents lost in shift), spare cells and metal-only fixes, and the view
set are as for the eight-lane block. The derivative has 566 spare cells in 42 groups (two
west of the macros, one between the macro columns and two east of them in each lane band,
the control band's 5 x 4 grid and two APB groups). The spare list is
``flagfish_amo_l4_spares.csv``. The macros stand in two columns of three, in pairs that
feed the same lanes, so the chip's merge must fill six empty register-file cells there as
in the eight-lane block.

Not covered
-----------

* The macro path timing, the power and the drop rest on the register file's typical-only
  model and on the array figure of each grade's limits. They are estimates.
* The kit has no antenna rules, so antennas were not checked.
* Hold at the ports was read at FF only, the corner with the least hold slack.
* The drop holds only for the bump positions and the orientation above.
* There is no dynamic drop check. The decap is sized by the free space in the rows (plan,
  section Decap), and its effect on droop is not measured.
* The mask list compares the merged GDS files, in which the register file's cell is
  empty, so it says nothing about that cell.
* The register files' contents in and after scan shift are not simulated. The macro
  clock check covers functional mode, and the scan shift check treats the macros as
  models whose outputs shift does not select.
* No ATPG was run, so the stuck-at coverage of the chains is not known.
