r23: sign-off's DRC over the patch's wires
==========================================

Sign-off's DRC runs the deck on 36 of the die's 128 windows, drawn by a seed.
In r22 those windows held about 3% of the wire that release 1.2's patch laid,
so the patch's own wires were mostly left to the router's check of the whole
layout (``check_drc: 0 violations``). r23 ran the same check with other draws
on the same layout, in the working copy at 2650b06, whose patched final DEF
equals r21's byte for byte (the GDS differs from r21's only in its time
stamps)::

    signoff run signoff/flagfish_amo_eco.toml --only drc --seed N -j 5 --out build/signoff/drc_seedN

for N from 1 to 14. Each gave::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 128 windows; --seed draws others

The windows were taken from the extent of the V2 shapes in each window's GDS,
and the patch's wires from the routes of its 16 nets in the final DEF, sampled
every 0.1 um (1,621 points). With r22's windows, the 14 draws cover every one
of those points. Between 26,588 and 29,393 markers a run lay in the 13 rules
that the command does not judge, as in every release run.

Not checked: the windows of the die outside the patch that none of the 15 draws
reached.
