r07: clock buffers along the control band edge
==============================================

The first route of the RTL at b8cc07c reached global route with no overflow on
hard capacity, but with a warning that a tenth of the die asked for more than
detailed routing could fill::

    [INFO GRT-9010] 7276 gcell edges exceed the adjusted capacity by 13702 tracks; all have free tracks.
    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 134% near (52.4, 99.2) um.

Detailed routing was started to see where the markers would stay. After five
iterations it still had 7,009, and every one lay between y = 90 and 110 um,
the band's south edge at 99.9 um. The run was stopped there.

==========  ======  ======  ======  ======  ======  ======  ======  ======
y (um)      0-10    10-20   20-30   30-40   40-50   50-60   60-70   70-80
==========  ======  ======  ======  ======  ======  ======  ======  ======
100 to 110  147     345     428     469     629     671     859     361
90 to 100   273     365     365     494     449     558     393     201
==========  ======  ======  ======  ======  ======  ======  ======  ======

Cause
-----

The placement picture showed the top rows of lane 7 packed solid along the
whole band edge. A count of the cells there (y = 94 to 99.9 um) gave 535 clock
buffers, 129 repair buffers and 83 hold buffers, against 208 cells of lane 7.
Cells added after global placement join no group, so legalization keeps them
out of the control band region, and the clock tree of the CAM's 2,400 registers
was pushed to its south edge. Every clock net of the CAM then crossed the edge.

Fix
---

Before each legalization, ``flow/control_band.tcl`` adds every new cell whose
loads all lie in the control band to the band's group, and moves one that
stands outside the band to the middle of its loads. Leaves join first, so a
clock branch follows its leaves up to where it also feeds a lane. The stages
after global placement call it before every ``detailed_placement``.

================================  ===============  ===============
Figure                            Before           After
================================  ===============  ===============
Cells joining the band            0                710 at placement, 645 at the tree
GCell edges over adjusted room    7,276            155
Register spread, SS               52.5 ps          31.0 ps
Router markers                    7,009 (stopped)  7 (r08)
================================  ===============  ===============

Setup and hold were repaired again on the global routes from this run on,
which gave +31.5 ps of setup and +8.4 ps of hold there.
