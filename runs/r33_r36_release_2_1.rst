r33 to r36: release 2.1 from a clean checkout
=============================================

Release 2.1 is commit 5c96eca. Its record in ``signoff.csv`` was written by r32 in the
working copy, and the runs below built the release again in clean checkouts of that
commit into empty build folders.

r33: a clean checkout with no locked copy beside it
---------------------------------------------------

The first clean checkout was cloned outside the folder that holds the locked copy of the
specification's limits and testbench. Its ``make signoff SIGNOFF_JOBS=10`` built a final
DEF equal to r32's (MD5 ``feaf8de082bc9fbc3b50637229e4eb00``) and gave, for the 900 MHz
grade::

    SIGNOFF PASS flagfish_amo_900: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Sign-off's ``lock`` check had nothing to compare with, so the run was stopped during the
800 MHz grade and started again in a checkout beside the locked copy (r34). Nothing of r33
counts for the release.

r34: make signoff
-----------------

``make signoff SIGNOFF_JOBS=12`` in a clean checkout of 5c96eca beside the locked copy,
into an empty build folder, started at 23:59:47 and ended at 00:56:49 (57 minutes, with
sign-off's DRC draws and CI running beside it), exit 0 (``r34_signoff_excerpt.txt``).

* The flow built the layout from the RTL. The final DEF equals r32's byte for byte.
* Our own checks passed: floorplan and slices after placement and after routing with the
  macro clock trace, SLVT share (3.0%), reset X, the error flag test, scan shift through
  the final netlist, spares, and the macro clock check on the final netlist's workload and
  random run.
* Both grades gave SIGNOFF PASS with 29 checks passed each and the die-area goal, and the
  record written was equal to the committed one (``git diff`` empty).
* The flow's final timing equals sign-off's in both grades (largest difference 0.00 ps).
* The mask list against release 2.0's merged layout passed: 26 layers differ and 17 are
  equal by XOR, the same split as r32. The run built that layout from 1f89291, and its
  final DEF has r26's MD5 (``41dd221c4b57572a58436f5376776e7f``), so release 2.0 is
  still built from its commit.
* The views check passed against both grades' runs.

r35: make release
-----------------

``make release SIGNOFF_JOBS=12`` after r34 in the same checkout, from 00:56:49 to
01:33:01 (36 minutes), exit 0 (``r35_release_excerpt.txt``). Our own checks passed again,
and both grades gave SIGNOFF PASS with the release bars, 31 checks passed each, nothing
pending::

    PASS  faults       17 of 17 items passed, 131 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS flagfish_amo_900: 31 passed; not applicable: frozen, antenna, levels
    PASS  faults       17 of 17 items passed, 137 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS flagfish_amo: 31 passed; not applicable: frozen, antenna, levels

All 17 planted faults were caught in each grade, the new one among them::

    pass macro_gate_open the command exited with 2 and printed 'MACRO CLOCKS FAIL u_store.gen_macro[2].u_sram.u_mac...

The flow's timing equalled sign-off's again (0.00 ps), and the views check passed against
both grades' release runs.

r36: sign-off's DRC over every window
-------------------------------------

Sign-off's DRC runs the deck on 36 of the die's 128 windows, drawn by a seed, and every
mask of release 2.1 is new, so further draws ran on the final layout in the working copy
(final DEF equal to r34's) until each window had been checked once. Each draw was::

    signoff run signoff/flagfish_amo_900.toml --only drc --seed N -j 2 --out build/drc/seedN

and each gave ``PASS  drc  3 of 3 items passed``. The ten seeds that covered every window
of release 2.0 (r28) were run first. They left windows 2 and 18, which the draws of this
layout had not reached. Screening (a draw started and stopped once its 36 window layouts
were written, which checks nothing) of the other seeds from 1 to 80 found window 18 in
seeds 44 and 59 and window 2 in seed 80, and seeds 44 and 80 were then run in full.

============  ===============  ============  ========
Draw          Windows added    Checked       Run time
============  ===============  ============  ========
r32 (900)     36               36            part of r32
seed 6        26               62            827 s
seed 11       21               83            777 s
seed 3        14               97            630 s
seed 40       10               107           642 s
seed 46       7                114           642 s
seed 68       5                119           618 s
seed 79       2                121           635 s
seed 42       2                123           660 s
seed 35       2                125           665 s
seed 34       1                126           651 s
seed 44       1                127           620 s
seed 80       1                128           705 s
============  ===============  ============  ========

``make drc-windows`` with these draws wrote ``drc_windows.csv`` (generated by
``tests/drc/windows.py``)::

    Windows: 128 of 128 checked, 0 left
    DRC WINDOWS PASS

Before the last two draws the same map failed with ``Windows: 126 of 128 checked, 2
left`` and ``left: 2 18``. Every window of the release 2.1 layout has been checked by
sign-off's DRC at least once, and no draw found a violation in the judged rules.

What was not checked
--------------------

* The metal-only ECO stage was not run on this layout; no fix has been needed.
* Dynamic drop, antennas (the kit has no rules) and ATPG coverage are not checked.
* The register files' contents in scan shift are not simulated.
* CI (``bash .ci/run``) passed at 5c96eca in a clean clone with an empty HOME in 566 s,
  beside r34.
* The 13 DRC rules that sign-off leaves unjudged, because stock cells break them, were not
  read.
