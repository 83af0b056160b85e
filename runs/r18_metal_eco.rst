r18: the ERRORS flag as a metal-only patch
==========================================

Release 1.2 adds STATUS bit 31, ERRORS, to release 1.1 without touching its base
layers. r18 is the patch on release 1.1's final database, built in the working
copy at commit a288e52, with the views of commit 228d573 already in the tree,
and judged by ``make signoff SIGNOFF_JOBS=8`` into an empty build folder on a new
machine. It
took 33 minutes from the RTL to VIEWS CHECK PASS and gave SIGNOFF PASS with 30
checks passed. The release runs from a clean checkout are r19 and r20.

Start
-----

The flow first rebuilt release 1.1's final database from the frozen sources. Its
DEF equals the one that r16 built in a clean checkout of release 1.1, byte for
byte (``make check-eco-base``, MD5 ``2ae2d55d...`` in ``eco/base_final_def.md5``),
and its final timing is r16's to the hundredth of a ps::

    final timing func slow: setup 56.97 ps, hold 29.57 ps
    final timing func fast: setup 234.50 ps, hold 11.79 ps

The check fails on a DEF with one line added (the release fault
``base_layout_changed``).

The difference
--------------

The new RTL's synthesis has 37,245 cells against 37,102 (sign-off's count), and
its structure differs well beyond the change, so the patch was written from a
functional difference, not a netlist comparison. The sign-off command's
equivalence check, with the new synthesis as the reference and release 1.1's
final netlist as the layout, proves every output, every macro input and 8,911
registers' next states equal, and fails at two points::

    signoff run signoff/flagfish_amo.toml --only equiv -D sources=build/eco/source/design.json \
      -D flow=build/eco/synth -D layout_def=build/flow/final.def --out build/signoff/eco_difference
    FAIL  equiv        5 of 6 items passed, 57 s
            fail registers: 1 of 8912 registers' next states differ from the synthesised netlist: u_regs.core_read_data[31]
            note: 1 registers of the synthesised netlist have no partner: u_regs.errors

These are the two cones of the change: the ERRORS register, and bit 31 of the
read value, which gains STATUS selected and ERRORS. The patch
(``eco/errors_flag.spares``) builds both from seven spares of control groups 13
and 19 and moves one input of the read path's AO32 (plan, section Release 1.2
patch).

Patch and route
---------------

::

    ECO patch: 8 lines, 7 spares used, 16 nets to route
    ECO wire taken up: 32.6 um
    ECO route: 46640 nets held with 1063015 shapes, 16 nets to route
    Router violations: 0
    ECO splice: 16 nets take their new routes, 46640 keep their wires
    Router violations: 0
    Antenna violations: 0
    Wiring faults: 0
    ECO wire laid: 117.0 um

The 16 nets are the 7 new ones, the 6 tapped nets and 3 tie nets that lose pins.
They were routed on M2 to M4, and the router laid no M1. Most of the added wire
is the M4 and M3 run of about 30 um from the flop in group 13 to the AO22 in
group 19 (``doc/layout_eco.png``). The mask list against release 1.1's GDS::

    Mask layers: 43 compared, 6 differ, in 118 s
    Masks to remake: M2 V1 V2 M3 V3 M4
    Mask list: PASS, every change lies on M1 V1 M2 V2 M3 V3 M4

Sign-off
--------

::

    PASS  frozen       17 of 17 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  rtl          6 of 6 items passed, 472 s
    PASS  gatesim      24 of 24 items passed, 634 s
    PASS  goals        7 of 7 items passed, 0 s
            note: nets_rerouted = 16, with no bound
    SIGNOFF PASS flagfish_amo: 30 passed; not applicable: antenna, levels, faults, record
    VIEWS CHECK PASS

``equiv`` and ``rtl`` proved 8,913 registers of the patched netlist against the
new synthesis and the new RTL. ``gatesim`` passed all 12 bench runs, ``errors``
among them, on the synthesized and the final netlist.

================================================  ==================  ==================
Figure                                            Release 1.1 (r16)   Release 1.2 (r18)
================================================  ==================  ==================
Nets rerouted                                     --                  16
Wire length (sign-off)                            383,836 um          383,921 um
Setup slack, func, SS                             +56.97 ps           +56.97 ps
Hold slack, both modes, FF                        +11.79 ps           +11.79 ps
Register clock spread, SS / FF                    32.5 / 24.8 ps      32.5 / 24.8 ps
Paths through the patch, setup at SS              --                  +668.9 ps
Paths through the patch, hold at SS               --                  +52.8 ps
Paths through the patch, setup at FF              --                  +937.9 ps
Paths through the patch, hold at FF               --                  +21.6 ps
ERRORS register clock arrival, SS / FF            --                  239.2 / 142.5 ps
Power at TT, workload (estimate)                  47.58 mW            47.54 mW
Static drop, VDD / VSS (estimate)                 2.21 / 1.90%        2.21 / 1.90%
Cells added, removed, resized, moved              --                  0, 0, 0, 0
Spares free                                       728                 721
Reach over all spares / free AO22s                18.0 um             18.0 / 22.7 um
================================================  ==================  ==================

The paths through the patch come from the flow's report on the patched layout
(``build/eco/eco_paths_slow.rpt`` and ``eco_paths_fast.rpt``), in sign-off's
timer on sign-off's extraction. The worst setup path runs through the AO22's
counter input to ``u_regs.core_read_data[31]``; the worst hold at FF ends at
the ERRORS register's D. The power fell by 0.03 mW (0.07%), which was not
traced further. The record's ``bench_cycles`` also moved with the patched
bench, from 7,040 to 7,088.

Our own checks on the patched layout passed: floorplan and slices after routing
(68.3%), SLVT share 2.1%, reset X and the error flag test on the patched RTL,
scan shift (``16 chains, 8912 flops, 103 spare flops off the chains, 1 used as
a functional register``) and the spares (``728 cells, 7 used, 721 free``).
``make stuck-at-cost``, run on the same build after its commit, gives 46 stuck-at faults for the patch's 23 pins, 0.0123%
of 373,498: 28 in front of the ERRORS register, 10 seen only through its value,
7 through scan flops in one capture and 1 tied.

Sign-off's mutant draw (30 over all modules, 20 in control logic) held no
mutant of the new lines, and gave the two known survivors that make no difference
at the ports (``29/30`` and ``19/20``). So the new logic was mutated by hand in
copies of the patched sources, one mutant at a time, and each copy ran the bench's
12 runs in Verilator and the error flag test in both simulators:

==============================================  ==================  =====================
Mutant of the ERRORS logic                      ``errors`` run      Error flag test
==============================================  ==================  =====================
clear lost from ``reset | clear``               fails               fails
reset lost from ``reset | clear``               fails               fails
``event_seen[10]``, ``[11]``, ``[12]`` at 0     fails, each         fails, each
never set                                       fails               fails
set condition inverted                          fails               fails
set wins over clear                             fails               fails
not sticky (follows the events)                 fails               fails
read bit 31 stuck at 0, stuck at 1              fails, each         fails, each
``event_seen[9]`` in place of ``[10]``          fails               fails
==============================================  ==================  =====================

All 12 were caught, none survived, and two (``event_seen[11]`` at 0, and set
winning over clear) were caught by the ``errors`` run alone among the bench's
runs. The ``errors`` run catches the second at one offset of each of its three
clear sweeps, so it depends on the sweep reaching the cycle of the event; the
error flag test checks every cycle. A mutant that lets the APB reset clear the
flag was not made, because the register block has no APB reset in scope; the
``errors`` run's APB reset case reads ERRORS as 1 after it.

Before the release runs, the 18 planted faults of the release configuration
were each planted by hand in a copy of the project with the built files under
1 MB and those that the fault needs, as the sign-off command copies it, and each
check failed with its expected line. That trial did not look for the line in the
passing run, where make's echo of the recipe printed it for two of the faults, so
the first release run failed them (r20).

Not checked: dynamic drop; ATPG on the patched netlist; the register file's own
timing, power and layout, which the kit gives only as a typical-only model and
an empty cell.
