r08: a knot in the address compare logic
========================================

With the new band members of r07 the route closed everywhere but one spot in
the west end of the control band::

    [WARNING DRT-9910] 7 violations are left after 14 rounds; this call does not close the route.
    violation type: Short
        srcs: net:_02849_ net:net869
        bbox = (18.7510, 113.3100) - (18.7880, 113.3280) on Layer M2

The global route had already marked the same 10 um square as the most crowded
one. A further ``finish_route`` and a further ``detailed_route`` with another
seed both left the same seven markers.

Cause
-----

The cells there were XNOR2, XOR2, AND4 and AO221 gates at the top level of the
netlist, part of the address compare that synthesis drew out of the units, so
they belong to no region. They covered 95.8 um2 of the 100 um2 around the
spot. The first form of the band join moved every joined cell to the middle of
its loads, so each compare cone was stacked on its AND tree and legalization
could only spread it so far.

Fix
---

A joined cell now moves only if it stands outside the band. Cells that global
placement put inside the band stay where they were placed.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
Router markers                  7           0
Cells joining at placement      710         1,011
GCell edges over adjusted room  155         69
WNS at global route             +31.5 ps    +49.5 ps
Hold at global route            +8.4 ps     +8.6 ps
==============================  ==========  ==========
