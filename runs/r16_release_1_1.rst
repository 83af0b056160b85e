r16 and r17: release 1.1
=========================

Release 1.1 is commit 3324656. Both runs ran in one fresh clone of that commit,
with an empty build folder and a fresh copy of the locked limits beside it.

* r16: ``make signoff SIGNOFF_JOBS=12``. It built the flow from the RTL to the
  GDS, ran our own checks (floorplan and slices after placement and after
  routing, SLVT share, reset X, scan shift, spares), built the abstract and
  timing models, ran the whole sign-off run with ``--record`` and then the
  hand-off views with their check. It took 21 minutes (1,283 s) and gave
  SIGNOFF PASS with 29 checks passed and VIEWS CHECK PASS. The record it wrote
  equals the committed ``signoff.csv`` (the clone's tree stayed clean), and its
  final DEF equals r15's byte for byte.
* r17: ``make release SIGNOFF_JOBS=12`` in the same clone, after r16. The flow
  and the views were already built, so it ran our own checks again, the sign-off
  run with ``--release`` and the views check, in 14 minutes (853 s)::

      PASS  rebuilt      4 of 4 items passed, 2 s
      PASS  faults       14 of 14 items passed, 54 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS flagfish_amo: 31 passed; not applicable: frozen, antenna, levels
      VIEWS CHECK PASS

Every planted fault was caught, the new one among them::

    spare_moved pass the command exited with 2 and printed 'spare_lane3_g1_xor_0 moved from'

The excerpt of r17 is ``r17_release_excerpt.txt``.

==============================================  ==================
Figure                                          r16 and r17
==============================================  ==================
Setup slack, func, SS                           +57.0 ps
Hold slack, both modes, FF                      +11.8 ps
Register clock spread, SS / FF                  32.5 / 24.8 ps
Port registers around the mean, SS              13.1 ps
Clock slew, TT                                  24.5 ps
Static drop, VDD / VSS (estimate)               2.21 / 1.90%
Power at TT, workload (estimate)                47.6 mW
Die area                                        11,817 um2
Cells, final netlist                            45,871, 728 spares
Spare reach                                     18.0 um (plan 20)
Decap                                           18,599 cells, 46.4 pF
==============================================  ==================

The figures are those of r15 (``r15_spares_decap.rst``), since the layout is the
same. The spread is the flow's final timing report, the spare reach the spare
check and the decap the final stage's report; the rest is sign-off's.

The command asked for was a ``--record`` run and then a release on the same
commit. The sign-off command refuses ``--release --record`` (tried again at
1.6d), so the record came from r16 and r17 compared its figures with it.

Not checked: the register file's own timing, power and layout, which the kit
gives only as a typical-only model and an empty cell; dynamic drop, for which
neither the flow nor the sign-off command has a check, so the decap's effect is
not measured; and a metal-only fix on the spares, which is the next release.
