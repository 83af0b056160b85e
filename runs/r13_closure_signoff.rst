r13: closure at the fixed outline, from a clean checkout
========================================================

``make signoff SIGNOFF_JOBS=12`` ran in a fresh clone of commit 2c1af2a with an
empty build folder. It built the flow from the RTL to the GDS, ran our own
checks, built the abstract and timing models, ran the whole sign-off run with
``--record`` and then the hand-off views and their check. It took 23 minutes
(1,383 s) and ended with SIGNOFF PASS, 29 checks passed, and VIEWS CHECK PASS
(``r13_whole_signoff_excerpt.txt``). The final DEF is byte for byte the one of
the trial run made in the working copy before the commit.

==============================================  ==========  ==========
Figure                                          r12         r13
==============================================  ==========  ==========
Setup slack, func, SS                           +79.7 ps    +74.8 ps
Hold slack, both modes, FF                      +6.0 ps     +11.4 ps
Hold slack, both modes, SS                      +14.8 ps    +26.0 ps
Register clock spread, SS, sign-off extraction  38.8 ps     31.0 ps
Register clock spread, FF, sign-off extraction  26.6 ps     24.1 ps
Port registers around the mean, SS              16.5 ps     15.4 ps
Clock slew, TT                                  26.8 ps     16.1 ps
Static drop, VDD / VSS                          2.77/2.50%  2.20/1.89%
Power at TT, workload                           46.8 mW     46.7 mW
Cells in the final netlist                      45,787      44,822
Hold cells added by repair                      4,782       3,908
Hold cells on shift paths                       2,414       994
Utilization, routed                             67.4%       67.0%
Die area (goal at most 11,818 um2)              11,817 um2  11,817 um2
Gcell edges over the adjusted capacity          1,108       2,095
==============================================  ==========  ==========

Every figure of r12 and r13 is sign-off's, except the spreads (the flow's final
timing report on the same extraction as sign-off's; r12's read again that way),
the hold cell counts (``flow/cell_growth.py`` and a trace of each delay cell
chain to its sink) and the gcell count (the router's log).

Outline goal
------------

The locked limits carry the outline fixed at RTL freeze as a goal on
``die_area_um2``. Only a run that judges placement measures it, so CI's function
run now also runs the placement check on the legal placement that CI builds for
the floorplan check (``-D layout_def=build/flow/place.def``). ``make signoff``
judges the final DEF: 11,817.3 um2, passed.

Flow timing against sign-off's
------------------------------

The flow's final report read r12's layout 3.0 ps kinder than sign-off at SS and
2.8 ps harsher at FF. We found three causes, each on r12's final database:

* Extraction. The place-and-route program's extractor gave 9.3% more wire
  capacitance than OpenROAD's, which sign-off runs, from the same rules and cut
  resistances (median 13% a net). Timed alone at SS, that extraction read setup
  71.4 ps against sign-off's 79.7.
* Corners in one session. With both corners loaded, the port budgets, which
  follow the mean clock arrival, took the slow corner's arrival, and the slow
  setup read 83.0 ps on sign-off's own SPEF.
* The timer. On the trial layout, the place-and-route program's timer read the
  worst setup at SS as 70.8 ps, at ``u_ingress.select_skid``, where OpenROAD and
  sign-off read 100.2 ps there and 74.8 ps at the worst path, on the same DEF,
  SPEF, libraries and constraints. One OA331 stage with 12.6 fF read 6 ps
  longer, and the timer chose another path.

The routed and final DEFs are now extracted in OpenROAD as sign-off extracts
them (``flow/extract.tcl``), and its SPEF equals sign-off's after the header.
The hold ECO reads the routed extraction. The final report times each mode at
each corner in a session of its own, in OpenROAD, with sign-off's run-time copies
of the sequential libraries (``flow/final_timing.tcl``). The ECO's own repair
still runs in the place-and-route program's timer, whose hold matched sign-off's
within 0.1 ps on both layouts.

=======  ======  =====  ===============  ===============  ===============
Mode     Corner  Check  r12 flow - s/o   r13 flow (ps)    r13 - sign-off
=======  ======  =====  ===============  ===============  ===============
func     SS      setup  -3.02            74.80            0.00
func     SS      hold   -0.71            26.02            0.00
func     FF      setup  +2.76            233.98           0.00
func     FF      hold   +0.11            11.36            0.00
shift    SS      setup  .                608.40           0.00
shift    FF      setup  .                914.96           0.00
=======  ======  =====  ===============  ===============  ===============

(``python3 flow/timing_agreement.py build/flow build/signoff/flagfish_amo/report.json``;
shift hold equals func hold in both.)

Hold margin
-----------

r12's worst hold was +6.0 ps at FF on shift paths from the response skid into the
CAM (``u_writeback.gen_slot[1].data[30]`` to the SI of
``u_match.gen_entry[30].entry_address_register[6]``). Launch and capture sit on
different gated branches that part at the root, so the path pays the 5% early and
late derates on about 120 ps of unshared clock, 15 to 25 ps at FF. A trace of
every delay cell chain in r12 showed where repair had spent its cells::

    r12: SI chains 1945 cells 2414; D chains 812 cells 1596; MACRO chains 344 cells 835
    r13: SI chains  877 cells  994; D chains 1192 cells 2261; MACRO chains 344 cells 920

Scan chains are now walked again after the tree (``flow/cts.tcl``, SCAN ORDER).
Each chain keeps its flops and its two ends. The next flop is chosen among the
next 24 of the stitched order by distance plus 3 um a ps of hold risk over 4 ps
at FF, where the risk is the capture's late arrival less the launch's early one
less the pessimism of the common clock path. Links with a risk over 4 ps fell
from 3,142 to 1,715. A first try priced only the difference of the mean
arrivals, which left most shift hold cells in place (2,414 to 1,967), since the
pessimism, not the skew, makes these paths short.

The hold ECO then repairs on the routed extraction with a margin of 12 ps in
place of 6 ps. Hold cells added by repair, by stage:

==================  =====  =====
Stage               r12    r13
==================  =====  =====
Clock tree          3,073  2,043
Global route        934    865
Hold ECO            775    1,000
Total               4,782  3,908
==================  =====  =====

The worst hold at FF is now +11.4 ps in both modes, on the shift path from
``u_match.age[11][2]`` to ``u_match.age[0][0]``, with shift paths between the
counters of the register block next (+11.8 ps).

Register clock spread
---------------------

r12's spread was 39.5 ps on the flow's own extraction and 38.8 ps on sign-off's,
with lanes 0 and 1's X0 leaves early (226.4 ps, mean 247) and ungated control band
leaves late. Those X0 leaves have one buffer fewer than the rest. Leaf levelling
measured the mean again in each round, so every delayed leaf raised it, and it
stopped after two rounds with these leaves still early. With more rounds at a
10 ps limit, the same rule delayed 55, 81, 86, 112 and then 208 leaves and did
not settle, and hold at FF fell to +9.2 ps. Levelling now measures the mean once,
before any leaf is delayed, delays every leaf more than 10 ps before it, and
gives a levelled leaf that lands more than 10 ps late the stronger buffer, at the
clock tree stage and again in the ECO. At the tree stage 55 leaves were delayed
in one round and all 55 then sized up. The spread is 31.0 ps at SS (224.1 to
255.1 ps) and 24.1 ps at FF on sign-off's extraction, in the flow's final timing
report. Sign-off's own clock skew figure (``clock_skew_ns``) reads 31.0 ps too.

Static drop
-----------

The macro straps were 0.12 um against the plan's 0.36 um. M5 takes widths in
steps of 0.096 um, so 0.36 um is refused (``PDN-0114``), and the straps are
now 0.408 um, with the V4 and V5 arrays on a 0.078 um cut pitch. DRC and the
router's check stay clean. VDD fell from 2.77% to 2.20% (15.4 mV at macro 1) and
VSS from 2.50% to 1.89% (13.3 mV at macro 0). Both rest on the macros' power,
which is an estimate (below).

Power
-----

Power by group at TT on the workload (``flow/power_breakdown.py``):

=========================  ========  ======
Group                      mW        Share
=========================  ========  ======
Clock buffers and gates    2.928     6.3%
Registers                  3.629     7.8%
Hold buffers               0.136     0.3%
Other logic                1.450     3.1%
SRAM macros, Liberty       26.604    56.9%
SRAM macros, 2 mW each     12.000    25.7%
Total                      46.747
Leakage, all groups        0.850     1.8%
=========================  ========  ======

The plan's estimate of 30 to 40 mW took 2 mW per SRAM. The register file's
Liberty model charges 1.345 pJ on each edge of both clock pins, whatever the
access, 4.43 mW a macro with its leakage, and the sign-off configuration adds the
2 mW a macro on top. The logic takes 8.1 mW, far less than allowed. The plan now
gives this breakdown.

Utilization growth
------------------

From 37,102 cells and 53.8% at start to 47,176 cells with taps and 67.0% routed
(``flow/cell_growth.py build/flow``, fillers not counted):

==========================  ======  =========  ======
Cause                       Cells   Area um2   Points
==========================  ======  =========  ======
Scan flop swap              0       649.7      5.74
Taps and end caps           2,354   68.6       0.61
Port buffers                1,076   78.6       0.69
Clock tree buffers          1,008   240.9      2.13
Leaf levelling              55      12.8       0.11
Macro clock buffers         6       1.4        0.01
Timing repair               1,396   163.4      1.44
Tie cells                   271     11.9       0.10
Hold buffers, clock tree    2,043   152.4      1.35
Hold buffers, global route  865     51.6       0.46
Hold ECO                    1,000   58.7       0.52
==========================  ======  =========  ======

Cells added less cells removed. A cell resized at two stages counts at each, and
the totals reconcile exactly with the final DEF's cells and area.

Our own checks
--------------

All passed in the same run: the floorplan check after placement (core 62.4%,
control band 63.0%, lane bands 53.3 to 69.8%) and on the final database (67.0%,
3,344 lane flops, none outside their regions), SLVT share 2.4% (1,060 of 44,822),
reset X in all three release orders, and scan shift through the final netlist
(16 chains, 0 of 96 bits wrong in each; chains 14 and 15 invert).

Not checked, and weaknesses
---------------------------

* Global route ends with 2,095 gcell edges over the adjusted capacity (1,108 in
  r12), all with free tracks. The wider macro straps and the reordered chains
  both add to it. Detailed routing closes with no violation, so it was not
  pursued.
* Setup at SS fell from +79.7 to +74.8 ps, at the port path ``mem_rsp_id[0]`` to
  ``u_writeback.mem_rsp_ready``.
* The hold ECO's repair runs in the place-and-route program's timer, not in
  sign-off's. It agreed within 0.1 ps at FF on both layouts, but is not held to it.
* The macros' timing, power and drop rest on a typical-only model, so those
  figures are estimates.
* The flow's own extraction of r12's layout was not timed again in a single
  corner session after the change; r12's "flow" column above is the old report.
