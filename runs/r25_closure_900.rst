r25: the release 2.0 layout, closed at 1.111 ns
================================================

r25 is r24 with the two RTL changes of the M stage (plan, section Speed grades),
built by ``make final`` from the RTL in the working copy at 7041183 with the
flow aimed at 1.111 ns and four threads a stage (eight in detailed routing). The
bench passes the changed RTL unchanged, 12 runs of 12. Every other script and
setting is release 1.2's.

======================  ==========  ==========  =======================================
Stage                   r24         r25         Note
======================  ==========  ==========  =======================================
synthesis, cells        37,572      37,519      8,914 registers, SLVT 2.3%
placement, setup        -22.6 ps    +26.5 ps    hold +11.1 ps
clock tree, setup       -6.8 ps     +12.2 ps    spread 31.3 ps at SS, 20.4 at FF
detailed route          72          0           router markers
hold ECO                83          0           router markers
900 func SS setup       +3.05 ps    +7.33 ps    final extraction, flow's timer
900 func FF hold        -2.76 ps    +11.76 ps   shift mode the same
register spread at SS   52.3 ps     27.2 ps     21.6 ps at FF
800 func SS setup       +83.1 ps    +88.97 ps
final cells             --          46,148      SLVT 1,773 (3.8%), our count
======================  ==========  ==========  =======================================

The setup repair after global routing met +20.6 ps on the router's estimate, and
the hold repair that follows it added 828 buffers. Their incremental route
detoured 1,826 nets around the lane bands' west edge (x about 44.5 um, where the
memory response data cross into the lanes), and the estimate then read
-84.4 ps, the worst path from ``u_ingress.select_capture`` through the compare
to ``u_store.gen_macro[1].read_enable``, launched on a late leaf. Detailed
routing took those nets straight again: the hold ECO's own timing of the routed
design read -5.2 ps before it and +7.3 ps after it, on the extraction, so the
estimate after the hold repair is not a figure to judge a run by. The ECO
levelled 50 early leaves and resized or added 1,111 cells, and its route ended
with no markers.

Our own checks on the final layout all passed: floorplan and slices after
placement and routing, SLVT share (3.8% of 46,148 cells), reset X, the error flag
test, scan shift through the final netlist and the spare check (734 spares,
1.51% of the 48,508 cells that it counts, and the 61 registers on ``apb_clk``
within reach of an APB spare flop)::

    final timing 900 func slow: setup 7.33 ps, hold 27.31 ps
    final timing 900 func fast: setup 185.51 ps, hold 11.76 ps
    final timing 800 func slow: setup 88.97 ps, hold 27.31 ps
    core_clk slow: 8853 registers, arrival 215.6 to 242.8 ps, mean 227.0, spread 27.2; macros 247.1 to 260.2 ps
    SLVT share: 1773 of 46148 cells, 3.8% (limit 32%)
    SPARES PASS

The abstract written from it equals release 1.2's line for line: pins, outline
and obstructions are the same, and only the order of the two supply pins in the
file differs. Its sign-off runs in both grades are in the record of release
2.0's runs.
