r01: first synthesis of the full design
=======================================

The first synthesis that held every unit gave 36,471 cells, of which 8,346
were registers, and 5,802.5 um2 of Liberty area including the six register
files (494.5 um2). The SLVT share was 2.8%. The match and write-back units were
then in their first form and not yet in the repository. The committed RTL
(r04) gives 36,677 cells, 8,623 registers and 5,862.1 um2.

Outline
-------

The floorplan script sizes the core from the netlist: the placed cell area
before scan (5,308.0 um2 by the LEF sizes) and the six macros (612.9 um2) over
54%, twice as tall as wide, snapped to eight sites and two rows. This gave a
core of 74.304 x 149.040 um and a die of 76.464 x 151.200 um with a 1.08 um
margin. These values are now settings in ``flow/config.tcl``. With the
committed RTL the starting utilization is 54.0%.

========================  ===========
Figure                    Value
========================  ===========
Cell area before scan     5,367.6 um2
Macro area                612.9 um2
Core                      74.304 x 149.040 um
Die                       76.464 x 151.200 um
Starting utilization      54.0%
========================  ===========

Band heights
------------

``make unit-counts`` synthesizes again with the units kept apart and reads
their areas (committed RTL):

==================  =======  ==========
Unit                Band     Area (um2)
==================  =======  ==========
flagfish_lane (x8)  lane     2,332.8
flagfish_ingress    lane     442.5
flagfish_store      lane     381.1
flagfish_match      control  1,468.2
flagfish_writeback  control  491.0
flagfish_regs       control  305.4
flagfish_pipe       control  86.7
flagfish_apb        control  26.5
==================  =======  ==========

At equal utilization the control band would be 58.1 um tall and the lane bands
would total 91.0 um. The six macros cannot close up below their height and
halos (17.88 um), so the centre of the sixth macro needs 98.6 um of lane bands.
We took the larger lane share: the control band is 50.22 um (186 rows) at 63.8%
by the unit areas, and each lane band is 12.35 um at 50.1%. The top macro
reaches 7.9 um into the west end of the control band, where the ingress
control capture sits beside its pins.

The architecture's 44 um control band assumed a larger lane share. Here the
CAM alone is a quarter of the cell area, which is why the control band is
taller.
