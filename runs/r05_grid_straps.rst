r05: M9 straps off their pads
=============================

A count of the supply straps in the placed database showed every group of M9
straps 0.8 um west of its pad column:

::

    VDD M9 straps at 3.2 7.2 11.2 15.2 43.2 47.2 51.2 55.2
    VSS M9 straps at 23.2 27.2 31.2 35.2 63.2 67.2 71.2

The grid script gave each strap's offset to its west edge, but the offset
places the strap's centre. All four straps of a group still lay under the
16 um pad, so no pad was short of straps. The offset now names the centre, and
the floorplan check counts the straps itself: at least two M5 straps of each
rail across every macro and at least three M9 straps under every pad column
that lies over the die.

::

    VDD M9 straps at 4.0 8.0 12.0 16.0 44.0 48.0 52.0 56.0
    VSS M9 straps at 24.0 28.0 32.0 36.0 64.0 68.0 72.0

The check was seen to fail with its limits raised to three M5 and five M9
straps (``2 VDD M5 straps cross macro ...``, ``4 VDD M9 straps lie under the
pad column at 10.0 um``).

This run also took the RTL at 368971f: 37,116 cells (8,909 registers) and
5,981.7 um2 in synthesis, a starting utilization of 55.1% in the frozen
outline, 39,074 placed cells with 3.3% SLVT, 63.3% core utilization, control
band 64.8% and lane bands 52.8% to 70.9%. WNS is +58.5 ps on the same lane X2
path as r04. The memory inputs have the least port margin, +67.0 ps from
``mem_rsp_*`` to ``u_pipe.lane_op[0]``, and are the second path to watch.
The scan chains hold 590 flops each on core_clk and 61 on apb_clk.
