r29 to r31: power recovery with the register files' clocks gated
===================================================================

Release 2.0 takes 52.8 mW at TT under the workload at 900 MHz and 47.2 mW at 800 MHz,
against the plan's first estimate of 30 to 40 mW. These runs gate the register files'
clocks, then the match unit's age registers, in release 2.0's outline, pins, macro
column, bands and slice regions. Each run built the layout from the RTL with ``make
final``; power is sign-off's ``power`` check alone (``signoff run CONFIG --only power -j 4
--out build/signoff/power_CONFIG``), timing the flow's final timing on sign-off's
extraction, which equalled sign-off's in r26.

r29: release 2.0 again, for the figures before
----------------------------------------------

A scratch clone of 608d267 (release 2.0's sources and flow) built the layout into an empty
build folder. Its final DEF has r26's MD5 (``41dd221c4b57572a58436f5376776e7f``), and the
power check gave r26's figures, 52.848 mW at 900 MHz and 47.165 mW at 800 MHz. The macro
path figures below were read with this session's final timing script on that layout.

Sign-off's instance table at 900 MHz (``flow/power_breakdown.py``)::

    clock tree, buffers         1169     1.894     1.453    0.007     3.353   6.3%
    registers                   8914     3.839     0.174    0.026     4.038   7.6%
    other combinational        30934     0.598     1.095    0.049     1.742   3.3%
    SRAM macros, Liberty           6    29.027     0.010    0.773    29.810  56.4%
    SRAM, 2.25 mW added each       6                                 13.500  25.5%

Each macro takes 4.84 mW of internal power, all of it on ``rclk`` and ``wclk``, which
toggle every cycle. Among the standard cells, the table by unit gave u_match's registers
1.41 mW, 1.16 mW of it in 1,015 registers that take 0.9 uW or more, the power of a
register clocked in every cycle: the 496 flops of the age matrix (0.57 mW) and the 256
of the age counters (0.29 mW) lead.

r30: each macro port's clock gated
----------------------------------

Each macro's ``rclk`` and ``wclk`` pass a clock gate of their own, enabled by the port's
registered enable (commit c35ecff). The clock tree stage takes the twelve gates off the
clock net, builds the tree, puts each gate and a BUFx12 leaf buffer at its pin and hangs
the gate on the tree net that brings the pin nearest the middle of its window, with a
BUFx4 ahead of the gate where every net comes early (commit 1fb775a). A tree branch's
levels lie about 45 ps apart at SS (first try: 223 or 270 ps for macro 0's ``wclk``), so
the nets of the eight nearest register leaves are tried. The stage's own check traced
every pin through its buffer and gate to ``core_clk``; on release 2.0's final database
(r29) the same check fails at every pin::

    FAIL u_store.gen_macro\[0\].u_sram.u_macro/rclk is not the only load of a driven net
    ...
    Error: check_floorplan.tcl, 402 floorplan check: 12 failures

The bench passed unchanged (12 of 12 in Verilator, in the four-state simulator and at
``LANES`` = 4), and the placed netlist was proved equal to the RTL. Power fell to
34.30 mW at 900 MHz and 30.80 mW at 800 MHz: each macro's Liberty power went from 4.97
to 1.88 mW at 900 MHz. Setup at 900 MHz came out at +26.4 ps and hold at +10.6 ps.

r31: the age counters and the age matrix gated
----------------------------------------------

The age matrix changes only in the cycle after a new pick, since the pick is written as
the youngest entry and rewriting a pick that stands changes no bit, and the age counters
change only then or on an age tick. Two clock gates, enabled by a registered
``pick_loaded`` (the pick register's own load condition a cycle later) and by
``age_tick | pick_loaded``, took u_match's registers from 1.41 to 0.90 mW (commit
6fe3be4). The enable is a register, so it adds no path through the M-stage compare; its D
input sits beside the pick register's load, which had +48 ps at SS. The equivalence
check proved the gated netlist equal to the RTL, and the bench passed unchanged.

The first build of r31 stopped in its final timing, because every macro pin came out
between 219 and 236 ps at SS, below the window of 235 to 260 ps that r30 had used::

    FAIL u_store.gen_macro\[5\].u_sram.u_macro/rclk at 219.2 ps lies outside its window of 235 to 260 ps at the slow corner

The tree had come out later (register mean 239 ps against 230), and the pins are hung
before the leaf levelling and the first legalization, which moved them 10 to 15 ps
earlier than the stage's estimate. An early macro clock costs only the address path into
the macros, which had 457 ps of setup slack, and saves hold cells at the macro inputs,
so the window became 215 to 260 ps at SS and 120 to 156 ps at FF (commit 174ceea). The
second build is the layout of release 2.1.

Figures before and after
------------------------

All at 900 MHz but the power at 800 MHz. Hold cells are the hold buffers in front of the
macro inputs; the read-data and address figures are the worst paths out of and into the
macros.

===================================  ===============  ===============  ===============
Figure                               r29 (2.0)        r30              r31
===================================  ===============  ===============  ===============
Power at TT, 900 MHz                 52.85 mW         34.30 mW         33.42 mW
Power at TT, 800 MHz                 47.17 mW         30.80 mW         30.02 mW
Setup at SS, func                    +7.33 ps         +26.36 ps        +38.58 ps
Hold at FF                           +11.76 ps        +10.59 ps        +12.02 ps
Register spread, SS and FF           27.2, 21.6 ps    26.6, 22.9 ps    25.0, 16.4 ps
Macro clock pins, SS                 247.1-260.2 ps   243.1-257.2 ps   219.6-226.5 ps
Macro clock pins, FF                 145.2-153.3 ps   141.0-148.2 ps   124.8-131.4 ps
Slowest macro clock edge, SS and TT  58.2, 44.2 ps    34.2, 26.2 ps    33.3, 25.3 ps
Read data out of the macros, SS      +68.90 ps        +44.58 ps        +73.88 ps
Address path into the macros, SS     +458.36 ps       +434.73 ps       +457.45 ps
Macro inputs hold, FF                +22.56 ps        +22.89 ps        +17.49 ps
Hold cells at the macro inputs       854              738              412
===================================  ===============  ===============  ===============

In r31 the worst setup path at 900 MHz runs from ``mem_rsp_id[1]`` to
``u_writeback.mem_rsp_ready`` (+38.6 ps), and release 2.0's worst path, from
``u_ingress.select_capture`` through the M-stage compare to the capture slices' gate
enables, has +41.9 ps. The SLVT share is 3.0% (1,348 of 45,316 cells).

What was not taken
------------------

* The macros' address and enable registers (60 flops, 0.08 mW) stay ungated. Their
  load enable would be ``read_valid_next`` or ``write_valid_next``, which comes off the
  M-stage compare on the path that limits setup at 900 MHz.
* The entry state flops of the match unit (224 flops, 0.26 mW, seven flags of 32 entries)
  change with the classification at M, so their enables lie on the same path.
* The write-back's memory address registers (70 flops, 0.11 mW) and the ingress flush
  address (35 flops, 0.04 mW) were too small to pay for the gate and its enable's timing.
* The clock tree (3.13 mW, 1,249 buffers) was left as it is. A sparser tree would raise
  the register spread, which is 25 ps against the 35 ps limit, and the hold cells.
