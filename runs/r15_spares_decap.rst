r15: spare cells and decap in the base layers
==============================================

Release 1.0 had no spare cells, so once the top's base layers are out no fix in
this block would be possible, and its row gaps held plain fillers only. r15 is
the layout with both, built in the working copy at commit ffa5b53 and judged
there by ``make signoff SIGNOFF_JOBS=12``: the flow from the RTL (7 minutes),
our own checks, the whole sign-off run with ``--record`` and the hand-off views
with their check. It gave SIGNOFF PASS with 29 checks passed and VIEWS CHECK
PASS, and its figures are the new record in ``signoff.csv``. The release runs
from a clean checkout are r16 and r17.

Spares
------

The spare stage (``flow/spares.tcl``) runs after global placement. It puts 52
groups of 14 LVT cells on two rows each, placed legally and fixed among the
globally placed cells: 20 groups on a 5 x 4 grid in the control band and four in
each lane band. Each group's tie cells hold its inputs, its outputs are open and
its two flops take ``core_clk``. The stage writes ``spares.txt`` with every
spare's name, cell, place and orientation, and measured the reach at 17.4 um
against the plan's 20 um::

    Spares: 728 cells in 52 groups, reach 17.4 um (tie_lo from u_writeback.gen_slot\[0\].data\[192\]$_DFF_P_), limit 20.0 um

None of the checks needed an entry. The equivalence proof of CI read 9,141
stores in place of 9,037 and stayed EQUIVALENT, and sign-off's ``equiv``,
``rtl``, ``structure`` and ``crossings`` passed. Our scan check needed the spare
list, since it fails every flop that has no scan input; it now leaves off the
chains only the flops named there (``104 spare flops off the chains``).

The spare check on the final layout::

    spares: 728 cells, control 280, lane0 56, lane1 56, lane2 56, lane3 56, lane4 56, lane5 56, lane6 56, lane7 56
    reach dff: 15.4 um (limit 20.0) at u_ingress.flush_address[34]$_DFFE_PP_
    reach tie_lo: 18.0 um (limit 20.0) at u_writeback.gen_slot[0].data[238]$_DFF_P_
    SPARES PASS

It was seen to fail on five bad inputs made from this build, each with the line
it printed:

=============================================  ==================================================================
Bad input                                      Line
=============================================  ==================================================================
one spare moved by a site in the DEF           spare_lane3_g1_xor_0 moved from (36.666, 44.010) FS to (36.72, ...
a spare output driving ``mem_wr_valid``        spare_lane2_g2_and2_0/Y is read by mem_wr_valid
a spare input left open                        spare_lane2_g2_xor_0/A is not tied
a spare flop clocked from its tie cell         spare_lane5_g0_dff_0/CLK is not clocked by core_clk (...)
a spare removed from the netlist               spare_control_g07_nor2_1 is missing from the netlist
=============================================  ==================================================================

The first is the release fault ``spare_moved``.

Decap
-----

Decap cells fill the row gaps before detailed routing, with plain fillers only
where a gap is narrower than DECAPx1. The hold ECO takes them out, legalizes and
fills again before its routing. A first try that listed decap cells alone
stopped, because a gap of 37 sites cannot be made of decap widths
(``DPL-0002 Could not fill gap of 37 sites``). The final layout holds 18,599
decap cells, 3,003 um2 and 46.4 pF between VDD and VSS at TT, by the per-cell
figures that ``flow/decap_capacitance.py`` measures in ngspice. Routing stayed
clean: no router violation in the route or the ECO, and sign-off's routing, DRC
and LVS passed.

Register clock spread
---------------------

With the spares among the sinks the tree builder made another tree. The first
layout with spares read a spread of 37.6 ps at SS on sign-off's extraction,
over our 35 ps. Its late end (254.3 ps, match unit leaves behind their clock
gates) was as in r13 (255.1 ps), but the mean fell from 239.5 to 232.0 ps, and
eleven leaves of ingress capture and skid flops along the west edge arrived at
217.0 to 218.3 ps (leaf means). At the tree stage, on estimated wires, they had been within
the 10 ps limit. The hold ECO now levels, on the routed extraction, every leaf
that arrives more than 10 ps before the mean, with a BUFx12 behind its driver
(75 leaves). The spread fell to 32.5 ps.

Before and after
----------------

==============================================  ==========  ==========
Figure                                          r13         r15
==============================================  ==========  ==========
Setup slack, func, SS                           +74.8 ps    +57.0 ps
Hold slack, both modes, FF                      +11.4 ps    +11.8 ps
Hold slack, both modes, SS                      +26.0 ps    +29.6 ps
Register clock spread, SS, sign-off extraction  31.0 ps     32.5 ps
Register clock spread, FF, sign-off extraction  24.1 ps     24.8 ps
Port registers around the mean, SS              15.4 ps     13.1 ps
Clock slew, TT                                  16.1 ps     24.5 ps
Static drop, VDD / VSS                          2.20/1.89%  2.21/1.90%
Power at TT, workload                           46.7 mW     47.6 mW
Leakage at TT                                   0.850 mW    0.851 mW
Cells in the final netlist                      44,822      45,871
Cell area (sign-off, no fill, decap or taps)    6,903.8     7,054.3
Utilization, routed                             67.0%       68.3%
Hold cells added by repair                      3,908       4,119
Gcell edges over the adjusted capacity          2,095       1,834
Decap cells, capacitance at TT                  none        18,599, 46.4 pF
==============================================  ==========  ==========

Every figure is sign-off's, except the spreads (the flow's final timing report,
which equals sign-off's slack to 0.00 ps at both corners in both modes), the
cell, hold cell and utilization counts (``flow/cell_growth.py``), the gcell
count (the router's log) and the decap figures (the final stage's report).

What the spares and decap cost:

* 728 cells, 89.5 um2 and 0.79 points of utilization. The spares take 0.102 mW
  at the workload, nearly all in the 104 flops' clock pins, and 0.001 mW of it
  is leakage. Decap counts in no utilization figure. The models give it only
  gate tunnelling as leakage, 0.27 uA at TT in all.
* The clock tree takes 3.51 mW against 2.93 mW, for the spare flops' leaves and
  205 levelling buffers (130 at the tree stage, 75 in the ECO) against 55.
* Setup fell by 17.8 ps. The worst path is now the port path from
  ``mem_rsp_id[0]`` to ``u_pipe.lane_op[1]``, whose capture register sits on a
  leaf at the early end of the spread (207.1 ps late arrival with the early
  derate) while the port budget follows the mean.
* The drop moved by 0.01 points, since the static drop follows the average
  current, which the spares change by 0.2%. Global route ended with fewer
  gcell edges over the adjusted capacity, from another placement around the
  fixed groups.

Not checked
-----------

* There is no dynamic drop analysis, so the decap's effect on droop is not
  measured.
* No metal-only fix has been made on these spares yet. The spare check shows
  that they are tied, open, clocked and in place, not that a given fix routes.
* The reach is measured centre to centre along rows and columns, not along the
  routes that a fix would take.
