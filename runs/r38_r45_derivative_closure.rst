r38 to r45: the derivative's first layouts and their closure
=============================================================

Each run built the four-lane derivative (``LEVEL=flagfish_amo_l4``) from its netlist
with the macros in pairs (r37). r38 and r39 ran the whole flow; r40 to r45 restarted
from the stage that changed, on copies of the earlier run's databases (r40 from r39's
route, r41 from r39's clock tree, r42 to r45 from r41's route). Timing is the flow's
final timing on sign-off's extraction at 1.25 ns; sign-off ran ``--only
logic,timing,layout`` on r38 and ``--only logic,timing,layout,decks`` on r39.

Function at four lanes
----------------------

Before the layouts, at 69b1bb5's sources: ``make bench LEVEL=flagfish_amo_l4`` passed 12
of 12 runs in Verilator (the workload printing ``FIGURE lanes 4``, 500 distinct requests a
kcycle in 9,648 cycles, 254 single-address requests a kcycle), and ``make bench-4state
LEVEL=flagfish_amo_l4`` 12 of 12 in the four-state simulator. The reset X check, the error
flag test in both simulators, the macro clock check on the RTL at 1.25 ns, the lane test
and the model's tests passed at that level, and the same targets at the eight-lane level
gave their earlier results (12 of 12, FIGURE lanes 8). Sign-off's ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants`` passed at the derivative's level (100% of lines
and branches, 29 of 30 mutants caught, 19 of 20 in control, the two known survivors).
Synthesis gave 28,994 cells, 7,379 of them registers.

The error flag test's bench leaves the locked pool model at its eight-lane write timing,
and at four lanes it failed on a write 7 cycles after its response. A bind of our own
(``tests/levels/errors_flag_lanes.sv``) gives the pool the design's lane count, as the
top-level bench does through CONFIG. At four lanes each macro is read once a request, so
the macro clock check's runs see no back-to-back read there and ask only for isolated
reads on ``rclk`` at that level; write ports still show both kinds.

r38: the first whole layout
---------------------------

Control band 66.15 um, lane bands 17.62 um, the new spare plan. Legal placement put the
core at 63.3%, the control band at 55.6% and the lane bands at 71.5, 71.0, 72.0 and 69.1%.
The main route ended with no marker, but the global route overflowed its adjusted
capacity where the lane bands meet the control band across the whole width: 3,463 nets
cross that edge, 50.7 a um, against 3,189 (42.4 a um) in the eight-lane block. The hold
ECO added 1,137 new or resized cells, 77 of them within 10 um of the east end of that
edge, and its routing stopped at 21 markers there (x = 57 to 69 um, y = 69.7 to 72.9
um). Sign-off failed ``routing`` on them and ``electrical`` on 44 pins over the slew
limit at SS (worst 0.428 ns against 0.32), and read hold at FF at +7.3 ps (the flow:
+3.7 ps on a scan input). Setup +50.7 ps, IR drop 1.28%, power 27.09 mW. Our floorplan,
routed, SLVT (2.0%), spare, scan shift and macro clock checks passed.

Two repairs were tried on r38 and dropped. Hold repaired at global route to the ECO's
12 ps (from r38's clock tree) left 72 markers in the main route, with an overflow of
1,691. The ECO's markers' nets routed again, three rounds on r38's ECO database, ended
at 27.

r39: control band 60.48 um
--------------------------

The control band lost 5.67 um to the lanes (bands of 19.03 um). Legal placement: control
band 60.4%, lane bands 62.1 to 68.1%. The main route and the ECO (1,490 cells) ended with
no marker. Sign-off passed everything it ran but ``electrical``: 51 pins over the slew
limit at SS (worst 0.476 ns, ``_09819_/B``), most of them on long nets behind SDFHx1
outputs of the match unit's entry address registers and the write-back slots. Setup
+77.2 ps, hold at FF +11.8 ps, clock skew 39.1 ps in sign-off's count (31.6 ps register
spread in ours), IR drop 1.28%, power 27.46 mW. DRC passed its 36 windows.

r40 to r45: slew and hold
-------------------------

========  ===========================================  ========  ===========  =========
Run       Change                                       Markers   Slew pins    Hold FF
========  ===========================================  ========  ===========  =========
r40       repair_design in the ECO before hold         67        --           --
r41       repair_design on the global routes, 20%      0         19           +11.6 ps
r42       r41, and in the ECO after hold, 5%, with     0         0            +2.1 ps
          new cells kept off the crowded corner
r43       r42, and hold repaired again at 12 ps        27        --           --
r44       r42, and hold repaired again at 11 ps        --        --           --
r45       r42, and one delay cell at each endpoint     41        --           --
          under 8 ps
========  ===========================================  ========  ===========  =========

Without the setup pressure of 900 MHz, setup repair leaves weak drivers on long nets,
and the routed wires take them over the slew limit. Repaired on the global routes with a
20% margin (r41: 55 nets found, 9 cells resized and 51 buffers), 19 pins were left, each
on a net where the ECO had added a hold buffer. A margin of 45% found 334 nets and took
setup at global route to -19.4 ps, and was stopped. r42 repairs the last ones in the ECO
after hold, and keeps the ECO's new cells 4 um off the lane bands' north edge over the
east 14 um, where r38 and r40 left their markers. It routed clean with no pin over the
limit, but a sized-up driver left one scan input at +2.1 ps of hold at FF. A second hold
repair at the full 12 ps added 622 buffers and the routing stopped at 27 markers (r43).
At 11 ps the second repair added 625 buffers (r44), and the run was stopped before its
routing. One delay cell ahead of the single endpoint under 8 ps (r45) left the routing
with 41 markers along the same edge (x = 40 to 70 um, y = 75 to 80 um). The ECO's routing
there turns on a few cells either way, since the edge is crowded by the nets that cross
it, and no repair after the electrical one kept it clean.

The flow keeps r42's settings. Its final timing: setup +75.3 ps and hold +18.0 ps at SS,
hold +2.1 ps at FF at ``u_match.gen_entry[2].entry_address_register[15]/SI`` in both modes
(the next endpoint +11.6 ps), register spread 32.6 ps at SS (239.3 to 271.9 ps, mean
253.2) and 22.4 ps at FF, macro clock pins at 218.9 to 227.0 ps at SS and 124.3 to 131.7 ps
at FF, 261 hold cells at the macro inputs, read data +171.3 ps, address path +673.2 ps,
no pin over the slew limit. The hold target of +10 ps at FF is missed at that one
endpoint, and ``tb/pending`` lists it with what limits it.

What was not run here: sign-off on r40 to r45 (r42's layout is the release candidate,
and its sign-off run is recorded with the release), and any attempt that would move the
crossing itself, such as taking the write-back out of the control band so that its slot
registers could sit beside the east pins.

The eight-lane block
--------------------

After the level plumbing, the floorplan for four lanes, the grid and the spare changes,
``make final`` of the eight-lane block in an export of 7806ff4 into an empty build folder
gave release 2.1's final DEF byte for byte (MD5 ``feaf8de082bc9fbc3b50637229e4eb00``) and
its synthesized netlist unchanged (37,339 cells). The later changes leave the eight-lane
settings off (``route_repair_design``, ``eco_repair_design`` and ``eco_keepout``), and
``make signoff`` checks the DEF against that MD5 at every run (``check-final-def``).

