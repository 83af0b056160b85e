r24: release 1.2's RTL at 1.111 ns
===================================

Release 1.2's layout, repaired for 1.25 ns, misses 1.111 ns by 69.1 ps at SS
(57 of 18,277 endpoints, worst a lane's X2 to X3 path). r24 is the first build
aimed at 900 MHz: release 1.2's RTL with ERRORS folded into the sources, the one
functional SDC at ``CORE_PERIOD`` = 1111 and the budgets as shares of it, and
the flow otherwise as in release 1.2. It ran to the final layout in the working
copy on the machine of an earlier session, and that build folder was lost with
the machine, so the figures below are those read from its logs at the time.

===========================  =============  ======================================
Stage                        Figure         Note
===========================  =============  ======================================
synthesis                    37,572 cells   SLVT 3.1%
placement                    -22.6 ps       worst at ``u_match.open_count``
clock tree                   -6.8 ps        register spread 36.6 ps at SS
global route, repaired       +9.0 ps
detailed route               72 markers     east edge at x 72 to 76 um, y 99 to 101 um
hold ECO                     83 markers
final, 900 func SS setup     +3.05 ps       flow's timer on the final extraction
final, 900 func FF hold      -2.76 ps       ``u_writeback.gen_slot[0].data[5]/SI``
register spread at SS        52.3 ps        limit 35 ps
final, 800 func SS setup     +83.1 ps
===========================  =============  ======================================

The placement report decided the next run. The worst paths started at
``u_ingress.select_flush`` and ``u_ingress.select_skid``, went through the
M-stage address compare and ended in the add chain of ``u_match.open_count``.
Both select flops drove, besides the compare's address mux, the 288 mask and
data muxes of the M payload, so their nets were buffered into long trees and the
compared address settled late. Behind the compare, each entry count added the
allocation and the close or write-back terms after the compare had decided them.

Two RTL changes follow, neither moving a cycle:

* ``select_skid_payload``, a copy of the skid select registered from the same
  next-state term, drives the ``m_mask`` and ``m_data`` muxes.
* ``open_count`` and ``free_count`` select among precomputed +1 and -1 sums and
  the held value by a case on the late terms.

With the first change and the open count alone, a placement (in a build folder
of its own, also lost) reached -15.8 ps, its worst path then in the
``free_count`` chain, which the second half of the count change took out. The
run with both is r25.

The layout faults of r24 (the detailed route's markers at the east edge of lane
7's band, the spread and the FF hold miss on a scan input) were not chased on
this netlist: r25's placement met by 26.5 ps, and none of them came back there.
