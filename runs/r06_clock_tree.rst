r06: first clock trees
======================

The first trees were built on the r05 placement, with the macro clock pins
taken off the clock net, the tree planned with M5 wire values and hold repaired
at the fast corner with a 10 ps margin. Four faults showed, and each led to a
change in ``flow/cts.tcl`` or its settings.

Leaf slew
---------

With the tree builder's default clusters a leaf drove up to 59 registers, and
the slowest clock pin saw 171 ps of slew at the slow corner, against a limit of
60 ps at the typical corner::

    [INFO CTS-0901]  Latency 208.8 - 273.2 ps, skew 64.4 ps, largest slew at a register 171.0 ps

Leaves of at most 16 registers within 15 um brought that to 70 ps at the slow
corner. The tree builder did not hold ``-max_skew``. It reported a balanced
tree of 54.5 ps whatever the limit, so the remaining spread is dealt with after
the tree.

Macro clocks
------------

The register file's two clock pins load 25 fF each. Hung on the nearest
register leaf, they slowed that leaf, and the macros were clocked up to 300.6 ps
against a register mean of about 250 ps. Each macro now has a leaf buffer of its
own beside that leaf. The macros then arrive 5 to 35 ps after the register mean.

Early gated leaves
------------------

The tree balanced the gated branches coarsely, and lane 7's W and W+1
registers arrived 25 ps before the mean. A leaf that is more than 15 ps early now
gets one buffer behind its driver. The register spread at the slow corner fell
from 54.5 ps to 37.6 ps.

Hold buffers and the reference pin
-----------------------------------

The first repair added 5,271 hold buffers of the smallest buffer. Two causes
were found. The constraints had been read again before the wires of the new
tree were estimated, so the port delays were taken from a register 25 ps
earlier than the mean, and every input path needed that much more delay. The
estimate now comes first. Most of the remaining need is real: the ingress and
memory inputs have a hold budget of 0 ps at the mean arrival, and each macro
input needs 55 ps. The hold delay cells, barred elsewhere, are freed for hold
repair alone.

============================  ==========  ==========
Figure                        Before      After
============================  ==========  ==========
Largest register clock slew   171 ps      70 ps
Register spread, SS           54.5 ps     37.6 ps
Macro clock arrival, SS       300.6 ps    247 to 276 ps
Hold cells added              5,271       3,194
Area added by hold repair     435 um2     232 um2
============================  ==========  ==========

The typical corner's clock slew and the port register check were not run here.
They are read by the sign-off run of r09.
