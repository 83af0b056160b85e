r51 to r54: the derivative's lane edge
======================================

Each run built the four-lane derivative (``LEVEL=flagfish_amo_l4``) from its netlist.
The reference is release 3.0's layout, rebuilt in the working copy at af63ef2 (release
3.0's settings) up to its hold ECO; its final stage, run later on those databases in a
checkout of af63ef2, gave release 3.0's final DEF byte for byte (MD5
``469b441f7efea5ce59da14d65f054fcd``). The counts and path figures below
were read on that rebuild and on each new run with the scripts of 554bcd4 (``make
edge-crossings``, ``flow/lane_edge_paths.tcl``). Timing is sign-off's where sign-off ran,
and the flow's final timing on sign-off's extraction otherwise.

r51: the move
-------------

At 841063b. The response slots' data and the first pass's data and valid registers go to
one region a lane band east of the slices, elements k and k + 4 in band k, with the
cells that join them by connectivity; the unnamed cells that read control band registers
join the control band; the three clock gates stand, fixed, just west of the regions at
their registers' middle height (plan, section Derivative: the lane edge).

* Floorplan: 162 registers and 36 joined cells a band (the first pass's 34 inverters to
  the write pins and two mask buffers; the slot select is merged into the lanes' X0
  inputs). With a port buffer for each of the band's 136 memory data pins and two hold
  cells for each register, 89.5 um2 a band at 60%, so regions of 7.938 um and slices
  ending at x = 61.398 um. 2,600 unnamed cells joined the control band.
* Legal placement: core 63.3%, control band 60.4%, lane bands 66.1, 64.2, 64.5 and 64.6%,
  regions 48.4 to 48.9%; 410 new cells (port and repair buffers) joined the regions.
  3.0 at the same stage: core 63.4%, control band 60.4%, lane bands 62.1 to 68.1%.
* Edge crossings at global route: 1,338 nets against 3,480, none of them slot or
  first-pass data (the check fails on 3.0's layout, 1,039 such nets); overflow within
  3 um of the edge 12 against 3,755, and 913 in the core against 4,113
  (``r51_congestion.png``: left release 3.0, right r51, the black line the edge). The
  plan gives the table by unit pair and by 10 um.
* Clock tree: the slot gates' leaves within 6 ps of the register mean, the first pass's
  12 ps early; spread 36.3 ps at SS on the placement's estimate (3.0: 38.4 ps on the
  same estimate).
* Hold at FF after the tree, before repair: all 512 slot data inputs under +10 ps (worst
  -30.5 ps), 9 of 648 moved scan inputs (worst -32.4 ps), the first pass's inputs at
  +30.5 ps or more; after the tree stage's repair +12.3, +10.1 and +30.8 ps.
* Routed, ECO with release 3.0's keep-out: 1,517 ECO cells, no router marker; flow's
  final timing setup +73.3 ps at SS, hold +11.96 ps at FF, spread 32.0 ps.

A sign-off run on r51's build folder was not valid: ``flow/eco.tcl`` was changed while
its own checks ran, so their inner make rebuilt the ECO and the final DEF but not the GDS,
and ``lvs`` and ``drc`` failed on the GDS against the database (17,495 wires, 3,036
cells). Everything else passed but the views and the record, which the new layout
changes. It is not counted.

Paths on the routed extraction before the ECO, release 3.0 and r51 (worst over both
corners, ``flow/lane_edge_paths.tcl``):

=========================================  ==============  ==============
Path, setup / hold (ps)                    3.0             r51
=========================================  ==============  ==============
``mem_rsp_data`` to the slots (652 inside)  +403.7 / +7.3   +432.2 / +16.8
``mem_rsp_valid`` to the three gates' ENA  +173.9 / +180.5 +305.6 / +123.9
Macro read data into X1 (X0 stage)         +154.7 / +172.7 +125.7 / +189.1
Moved registers to their loads             +282.7 / +10.5  +474.2 / +8.6
Lanes' W registers to the first pass       +752.0 / +21.8  +926.7 / +23.7
=========================================  ==============  ==============

The read path lost 29 ps: the slot data now reach the lanes' X0 select from the east
and the select sits nearer the macros, beside their read data, in the lane bands'
overflow strips.

r52: keep-out dropped, hold read again after the slew repair
-------------------------------------------------------------

From r51's netlist. The ECO's keep-out at the east corner goes (there is no overflow
left there, and it covered the top 4 um of band 3's region), and the ECO repairs hold,
then slew, then hold again, reporting the worst endpoint and the new cells by region
after each step. The slew repair changed nothing and left the worst hold at +12.1 ps,
over the ECO's margin of 12 ps; the second hold repair then padded 2,733 endpoints that
already met it with 656 buffers and resized 118 cells (0.6% of the area), for the same
final hold (+11.95 ps) and setup (+73.1 ps). Routed with no marker.

r53: the second hold repair only under its margin
-------------------------------------------------

At 554bcd4, from r52's route. The second hold repair runs only when the slew repair took
hold under the ECO's margin; here it did not run. The ECO's 1,517 cells: 189 in the
control band, 393, 311, 297 and 210 in lane bands 0 to 3 outside the regions, 23, 13,
38 and 43 in the regions; no router marker over the whole core.

Sign-off ran on r53 in full (``signoff run signoff/flagfish_amo_l4.toml -j 8``, no
record): 28 checks passed; ``rebuilt`` failed on the committed Liberty views, which the
new layout changes, and ``record`` on the wire length (284,055 um against 337,998). After
the views were reissued (0e62236) ``make handoff LEVEL=flagfish_amo_l4`` passed: RENAMED
VIEWS PASS, and VIEWS CHECK PASS against r53 (slack within 1.75 ps, arcs within 0.6 ps)
after the slice script fix (below). Figures:

==============================================  ==============  ==============
Figure                                          3.0 (r46)       r53
==============================================  ==============  ==============
Setup, func, SS                                 +75.3 ps        +73.3 ps
Setup, shift, SS                                +625.7 ps       +603.1 ps
Hold, both modes, FF                            +2.1 ps         +11.95 ps
Power at TT, four-lane workload, 1.25 ns        27.45 mW        27.09 mW
Static drop, VDD / VSS                          1.28% / 1.20%   1.27% / 1.20%
Clock insertion, SS, mean                       253 ps          227.8 ps
Register clock spread, SS (FF)                  32.6 (22.4) ps  32.0 (25.3) ps
Port registers around the mean, SS              13.2 ps         12.0 ps
Macro clock pins, SS / FF                       218.9-227.0 /   227.6-242.3 /
                                                124.3-131.7 ps  127.1-141.1 ps
Macro read data, address path, SS               +171.3, +673.2  +142.5, +526.7
Hold cells at the macro inputs                  261             458
Cells, final netlist (sign-off's count)         36,764          37,004
SLVT share (our count)                          2.0%            1.1% (395)
Wire length                                     337,998 um      284,055 um
Spares, reach                                   566, 18.7 um    566, 19.7 um
==============================================  ==============  ==============

The registers now arrive 25 ps earlier at the mean, and the macro clock gates still aim
at the middle of their window, so the macros are clocked after the registers' mean
rather than 30 ps before it: the address path into them keeps +527 ps, and 458 hold
cells stand at their inputs.

The views check first failed on r53: the hand-off slice script took the slices' east
margin from the settings (4 um) instead of the floorplan's 7.938 um, and moved all 1,672
lane registers. The abstract script now reads the bound from the database (0e62236).

Power by group at TT (``flow/power_breakdown.py`` on sign-off's instance table), mW:

=========================  ========  ========
Group                      3.0       r53
=========================  ========  ========
Macros, Liberty            7.028     7.029
Array, the limits' figure  12.000    12.000
Clock tree and gates       3.167     2.915
Registers                  2.859     2.854
Other logic                1.560     1.454
Leakage                    0.836     0.832
Total                      27.449    27.085
=========================  ========  ========

r54: DRC draws over all windows
-------------------------------

Sign-off's DRC on r53's final layout, ``signoff run signoff/flagfish_amo_l4.toml --only
drc --seed N -j 2 --out build/drc/seedN`` for the seeds that covered all 112 windows of
release 3.0's die (1, 2, 7, 8, 15, 17, 18, 20, 38 and 40, r49), since a seed draws the
same windows on the same die. That held only in part: on this layout those seeds drew
other windows, and with r53's own draw they checked 111 of 112, all but window 64. Of
seeds 41 to 48, started and stopped once their windows were cut, seed 45 drew it and ran
in full. Every draw passed (3 of 3 items, no violation in the judged rules), and all 112
windows have been checked once (``runs/drc_windows_l4_r54.csv``, ``make drc-windows``).
Each draw's run time is in the table of ``runs/README.rst``.
