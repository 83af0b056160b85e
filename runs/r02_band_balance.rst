r02: lane bands overfilled
==========================

The first placement of the full design (r02) had the registers of the control
units in a region over the control band and every other cell free. The
floorplan check failed on three lane bands:

::

    control band utilization 37.5%
    lane 3 band utilization 75.4%
    FAIL lane 3 band utilization 75.4% is over 75%
    lane 5 band utilization 76.3%
    FAIL lane 5 band utilization 76.3% is over 75%
    lane 7 band utilization 78.2%
    FAIL lane 7 band utilization 78.2% is over 75%

Cause
-----

The unit areas put 2,362 um2 of cells into the control band, but after
placement it held only about 1,400 um2. Synthesis flattened the design, so
only registers kept their unit's name and only they could join the region.
The placer spread the CAM's compare logic and the write-back engine's gates
over the lane bands, next to the fixed lane flops.

Fix
---

Synthesis now keeps the module hierarchy with optimization across it and
writes a flat netlist whose cells carry their unit's path
(``u_match._0123_``). The control region takes every cell of the control units
(12,175 cells in r03). The register names did not change, so the scan swap, the
slices and the equivalence proof work as before.

================  ================  ================
Figure            r02               r03
================  ================  ================
Control band      37.5%             64.8%
Lane bands        72.7% to 78.2%    49.5% to 72.0%
Core              62.1%             61.2%
WNS               +69.9 ps          +78.5 ps
Floorplan check   3 failures        pass
================  ================  ================

The upper lane bands stay fuller (lanes 5 to 7 at 67% to 72%) because the
ingress control capture and skid sit at the west end of the control band and
spill south along the west edge. Both runs used the match and write-back units
in their first form; r04 repeats the run on the committed RTL.
