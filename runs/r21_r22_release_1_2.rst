r19 to r22: release 1.2
=======================

Release 1.2 is commit 4454baf. It took two pairs of runs, each pair in a
fresh clone with an empty build folder and a fresh copy of the locked limits
beside it, on the same machine as r18.

First pair, at 14957a1
----------------------

* r19: ``make signoff SIGNOFF_JOBS=12``. It rebuilt release 1.1's layout from the
  frozen sources, checked its final DEF against r16's (equal, byte for byte),
  applied the RTL and bench patch to a copy of the sources and synthesized it,
  applied the spare patch and routed the changed nets, ran our own checks
  (floorplan and slices after placement and after routing, SLVT share, reset X
  and the error flag test on the patched RTL, scan shift, spares against the
  patch), the stuck-at cost, the abstract and timing models, the whole sign-off
  run with ``--record``, and the hand-off with the mask list and the views check.
  It took 34 minutes (2,035 s) and gave SIGNOFF PASS with 30 checks passed,
  VIEWS CHECK PASS and ``Mask list: PASS``. The record it wrote equals the
  committed ``signoff.csv``, and its patched final DEF equals r18's byte for
  byte.
* r20: ``make release SIGNOFF_JOBS=12`` after it, 16 minutes (987 s). Every check
  passed but ``faults``::

      ERROR faults       16 of 18 items passed, 249 s
              error base_layout_changed: the command prints "is not release 1.1's final DEF" without the fault too
              error errors_event_wins: the command prints 'ERRORS FLAG FAIL' without the fault too
      SIGNOFF FAIL flagfish_amo (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

  Both checks failed on their planted faults, but make echoes each recipe line,
  and the two lines that print the failure message also hold its text, so the
  sign-off command read the expected text in the passing run as well. Our hand
  trial before the runs had only looked for the text with the fault planted. The
  two faults now expect text that only the failing run prints: md5sum's
  ``final.def: FAILED`` and the simulator's ``ERRORS FLAG FAIL:`` with its
  count. Neither check changed.

Second pair, at 4454baf
-----------------------

* r21: ``make signoff SIGNOFF_JOBS=12``, as r19, in 32 minutes (1,927 s):
  SIGNOFF PASS with 30 checks passed, VIEWS CHECK PASS and ``Mask list: PASS``.
  The record it wrote equals the committed one (the clone's tree stayed clean),
  release 1.1's rebuilt final DEF equals r16's and the patched final DEF equals
  r18's and r19's, byte for byte.
* r22: ``make release SIGNOFF_JOBS=12`` after it. The layouts and the views were
  already built, so it ran our own checks again, the sign-off run with
  ``--release``, the hand-off and the views check, in 16 minutes (985 s)::

      PASS  rebuilt      4 of 4 items passed, 2 s
      PASS  frozen       17 of 17 items passed, 137 s
      PASS  equiv        6 of 6 items passed, 133 s
      PASS  rtl          6 of 6 items passed, 253 s
      PASS  gatesim      24 of 24 items passed, 411 s
      PASS  goals        7 of 7 items passed, 0 s
              note: nets_rerouted = 16, with no bound
      PASS  faults       18 of 18 items passed, 202 s
      PASS  record       21 of 21 items passed, 0 s
      SIGNOFF PASS flagfish_amo: 32 passed; not applicable: antenna, levels
      VIEWS CHECK PASS

Every planted fault was caught, the four of release 1.2 among them::

    base_layout_changed pass the command exited with 2 and printed 'final.def: FAILED'
    spare_miswired pass the command exited with 2 and printed 'spare_control_g13_nor2_1/B is on u_regs._0450_, the patch connects it to u_regs._0451_'
    errors_event_wins pass the command exited with 2 and printed 'ERRORS FLAG FAIL:'
    mask_base_layer pass the command exited with 2 and printed 'FAIL 11/0 Active drawing differs'

The excerpt of r22 is ``r22_release_excerpt.txt``.

================================================  ==================
Figure                                            r21 and r22
================================================  ==================
Setup slack, func, SS                             +57.0 ps
Hold slack, both modes, FF                        +11.8 ps
Paths through the patch, setup SS / hold FF       +668.9 / +21.6 ps
Register clock spread, SS / FF                    32.5 / 24.8 ps
Static drop, VDD / VSS (estimate)                 2.21 / 1.90%
Power at TT, workload (estimate)                  47.5 mW
Die area                                          11,817 um2
Cells added, removed, resized, moved              0, 0, 0, 0
Nets rerouted                                     16
Wire laid by the patch                            117.0 um (32.6 um taken up)
Synthesized cells, registers (new RTL)            37,245, 8,913
Spares used, free                                 7, 721
Spare reach, all / free AO22s                     18.0 / 22.7 um
Masks to remake                                   V1 M2 V2 M3 V3 M4
Stuck-at faults of the patch                      46 (28 D side, 10 QN side, 7 scan, 1 tied)
================================================  ==================

The slack, drop, power, area and cell figures are sign-off's, the spread is the
flow's final timing report, the paths through the patch the flow's ECO path
report, and the wire the ECO stage's log. All equal r18's and r19's.

A release cannot write the record, because the sign-off command refuses
``--release --record``, so the record came from r21 and r22 compared its figures
with it.

Not checked: the register file's own timing, power and layout, which the kit
gives only as a typical-only model and an empty cell; dynamic drop, for which
neither the flow nor the sign-off command has a check; ATPG on the patched
netlist, so the stuck-at figures are structural; and the reach of the free
AO22s, 22.7 um at ``u_apb.apb_prdata[28]``, which is over the plan's 20 um and
is not a bar of the spare check once spares are used.
