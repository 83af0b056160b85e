r09: first sign-off run on the routed design
============================================

The r08 layout was filled, written out and merged, and the sign-off command
ran its layout and timing checks on it::

    signoff run signoff/flagfish_amo.toml --only slack,electrical,clocks,placement,routing,macros,grid --out build/signoff/layout -j 8

Placement, grid, macros, routing and clocks passed. Two checks failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 80 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], ...
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.053864 ns (at least 0), scan_in[8] to gen_lane[0].u_lane.half.x1_entry[14]$_DFF_P_/SI; 15 of 18287 endpoints miss

=================================  ===============  ===============
Figure                             Sign-off         Target
=================================  ===============  ===============
Setup slack, func, SS              +77.0 ps         0
Hold slack, func, FF               +8.5 ps          0
Hold slack, shift, SS              -53.9 ps         0
Clock latency, SS                  219 ps           under 300 ps
Clock skew                         34.5 ps          under 40 ps
Port registers from the mean       17.7 ps          62 ps
Clock slew, TT                     21.4 ps          60 ps
Router violations                  0                0
Utilization                        68.0%            
=================================  ===============  ===============

Causes and fixes
----------------

Synthesis left the APB and flush ports directly on AO32, AND4 and NAND2
gates, and the outputs of the APB read data on AO32 gates. Placement now puts
a buffer on every port before its electrical repair.

The shift misses are the paths from ``scan_in`` to the first flop of a chain.
The functional constraints hold the scan inputs at 0 by case analysis, and the
flow timed the functional mode alone, so no stage saw these paths. The stages
from the clock tree on now read the shift constraints as a second mode with a
slow and a fast scene, and hold repair covers both modes.

The next route of the same database then left two M1 corner spacing markers
among the hold cells in front of macros 0 and 5. Signal wires now start at M2,
and that route closed with none (see r10).

The flow's own report at the end of the run read hold at -23.1 ps on the
response skid inputs, where sign-off read +8.5 ps on the same layout. Its log
shows why: the extraction was never handed to the timer, so that report timed
the design without wires. The final stage now hands it over at once.
