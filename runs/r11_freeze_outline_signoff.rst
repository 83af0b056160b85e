r11: RTL freeze, the outline it fixes, and the first passing whole sign-off run
==============================================================================

RTL freeze
----------

The RTL is frozen at commit e78eace, the last change to ``rtl/``. Synthesis of
the frozen RTL gives:

==============================================  ====================
Figure                                          Value
==============================================  ====================
Cells                                           37,102
Registers                                       8,912
Liberty area, macros included                   5,977.0 um2
Cell area by LEF sizes, before scan             5,482.5 um2
Macro area (six register files)                 612.9 um2
==============================================  ====================

The trial netlist ran in the outline of r01 (core 74.304 x 149.040 um), which
the frozen RTL fills to 55.0%. The floorplan script was run once with the
width and height left empty, so that it sized the core again at 54%, twice as
tall as wide, snapped to eight sites and two rows. ``make unit-counts`` gave
the band heights in that outline. The results are now fixed settings in
``flow/config.tcl``:

==============================================  ====================
Figure                                          Value
==============================================  ====================
Core                                            75.168 x 150.660 um
Die, 1.08 um margin                             77.328 x 152.820 um
Starting utilization                            53.8%
Control band                                    51.84 um (192 rows), 60.6%
Lane bands                                      8 x 12.35 um, 49.3%
==============================================  ====================

Port buffers
------------

r10 failed one item::

    FAIL  electrical   12 of 13 items passed, 251 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[15]

Port buffering skips an input held by case analysis. Placement now inserts a
buffer on every loaded input that still reaches anything but one buffer. It
added 17 (``scan_en`` and the 16 scan inputs). The unread APB address and data
bits stay unloaded.

Hold on the final extraction
----------------------------

With the new outline the flow's final report read a hold miss on a response
skid input where global route had read +6.0 ps::

    u_writeback.gen_slot[1].data[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  299.62  289.28  -10.34 (VIOLATED)

The path is ``mem_rsp_data[29]`` through its port buffer straight into the skid
slot, whose clock arrives late at the east edge. A larger hold margin at global
route (15 ps in place of 5) only moved the miss to -3.9 ps and cost 1,862 hold
buffers in place of 774, so it was dropped. The flow now has an ECO stage on
the routed database (``flow/eco.tcl``). It extracts the routed wires, repairs
hold with a 6 ps margin, legalizes only new and resized cells, and routes
their nets again. It added 778 buffers and resized 283 cells, with no router
or antenna violation, and the final report then read +5.4 ps.

Whole sign-off run
------------------

``make signoff SIGNOFF_JOBS=12`` on the layout built at commit eb6c808 ran our
own checks (floorplan, slices after routing with 3,344 lane flops inside their
regions, band utilization, SLVT 1.8% of 45,790 cells, reset X, scan shift of
16 chains through the final netlist) and then the whole sign-off run with
``--record`` in 12 minutes::

    SIGNOFF PASS flagfish_amo: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==========  ==========  ===============
Figure                             r10         r11         Target
=================================  ==========  ==========  ===============
Verdict                            FAIL        PASS
Setup slack, func, SS              +78.3 ps    +79.5 ps    0
Hold slack, worst                  +5.6 ps     +9.5 ps     0
Port registers from the mean, SS   16.8 ps     17.8 ps     62 ps
Clock slew, TT                     26.0 ps     29.2 ps     60 ps
IR drop VDD / VSS                  2.78/2.50%  2.77/2.50%  3%
Power, TT, workload                46.7 mW     46.8 mW
Routed utilization                 68.1%       67.4%
=================================  ==========  ==========  ===============

The flow's final report on the same layout read a register clock spread of
44.6 ps at SS (226.0 to 270.6 ps), over the plan's 40 ps. The sign-off command
does not judge this spread. The late end was 133 leaves that the tree's
levelling had delayed by one BUFx4 on estimated wires, and that routed 10 to
23 ps after the mean. The ECO stage now sizes such a buffer up when its leaf is
late by more than 10 ps, which brought the spread to 39.5 ps (226.3 to
265.8 ps) in the next build. The early end, lane 0 and lane 1 X0 registers at
226 ps, is unchanged, so the margin to 40 ps is small.
