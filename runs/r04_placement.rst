r04: placement of the committed RTL
===================================

This run took the committed RTL through synthesis, floorplan, scan, global and
detailed placement with setup repair at the slow corner. It passed the
floorplan check, the equivalence proof of the global placement netlist and the
early sign-off check.

====================================  ===============================
Figure                                Value
====================================  ===============================
Synthesized cells                     36,677 (8,623 registers)
Synthesized area                      5,862.1 um2 with the macros
SLVT share, synthesized / placed      2.9% / 5.3%
Placed cells                          38,766 (664 buffers added)
Design area, core utilization         6,874 um2, 62.1%
Control band utilization              64.8%
Lane band utilization                 51.0% to 71.5%
Global placement overflow             0.097
WNS / TNS at SS                       +58.3 ps / 0
Hold on ideal clocks                  -7.9 ps (not repaired)
Scan chains                           15 of 570 or 571 on core_clk,
                                      one of 61 on apb_clk
====================================  ===============================

Worst paths
-----------

=====================================================  ========  =====================================
Endpoint                                               Slack     Path
=====================================================  ========  =====================================
``gen_lane[3].u_lane.wide.x3_leading_zeros[2]``        +58.3 ps  X2 significand add and zero count
``gen_lane[5].u_lane.wide.x3_leading_zeros[3]``        +63.5 ps  the same in lane 5
``u_match.event_dropped_elements[3]``                  +63.6 ps  mask check of the request at M
``gen_lane[7].u_lane.wide.x1_other_shift[2]``          +72.5 ps  X0 exponent compare
``u_match.open_count[4]``                              +75.5 ps  OPEN entry count at M
=====================================================  ========  =====================================

The X2 path runs through 22 full-adder cells: synthesis maps the lane's prefix
carry network to a chain of FAx1 cells, and the zero count follows at the end
of the stage. It meets the period with 58 ps to spare, so no RTL change is
asked for now. The clock tree and the routed wires will take part of that
margin, and this is the first path to watch at the next stage.

Port paths have more room: ingress inputs +141.7 ps (to ``u_ingress.select_skid``),
``in_ready`` +224.8 ps, memory inputs +101.5 ps, memory outputs +326.7 ps,
flush and completion +347.0 ps in and +495.7 ps out.

Checks
------

- Floorplan check: pass (``make check-floorplan``).
- Equivalence of ``place_global.v`` with the RTL: EQUIVALENT, with
  ``scan_en`` at 0 and the scan outputs removed (``make equivalence``).
- Early sign-off check on ``place_global.def``: lock, placement, exceptions,
  constrained and sdc pass; SIGNOFF PARTIAL.

Each check of our own was seen to fail on a broken input:

=================================================  ========================================================
Broken input                                       Result
=================================================  ========================================================
``in_ready`` output delay removed                  place_global stops: ``unconstrained endpoints: in_ready``
``set_false_path -to [get_ports mem_wr_dta*]``     place_global stops: ``get_ports mem_wr_dta* matches nothing``
a tap's VDD pin disconnected                       place_global stops: ``supply pin ... is not on VDD``
macro 0 moved 27 nm                                place_global stops: ``macro ... is off the site grid``
macro R0, two pins swapped, lane flop moved       floorplan check: 5 failures (orientation, column,
                                                   keep-out, pin order, slice)
every cell made SLVT                               ``vt_share.py``: 100.0%, exit 1
one AND2 turned into an OR2                        equivalence: NOT-EQUIVALENT, exit 1
=================================================  ========================================================

Not checked at this stage: hold (no clock tree), routing congestion beyond the
placer's estimate, shift mode timing, and the static drop of the grid.
