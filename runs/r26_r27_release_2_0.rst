r26 and r27: release 2.0
========================

Release 2.0 is commit 1f89291. Both runs ran in one fresh clone of it, with an
empty build folder and a fresh copy of the locked limits beside it, on the
machine of r25, while sign-off's DRC draws of r28 and a CI run shared the cores.

r26: make signoff
-----------------

``make signoff SIGNOFF_JOBS=12`` built the layout from the RTL, ran our own
checks, wrote the abstract and the timing models, ran the whole sign-off run of
each grade with ``--record``, printed the flow's timing beside each, and wrote
the hand-off with the mask list and the views check of both grades. It took 134
minutes (8,043 s): the flow and our own checks about 25, the sign-off runs 29
and 26, and the hand-off 53, all under the load of the DRC draws.

* The final DEF and netlist equal r25's byte for byte (DEF MD5
  ``41dd221c4b57572a58436f5376776e7f``), and every sign-off figure equals r25's
  but the RTL simulation's wall time.
* SIGNOFF PASS for ``flagfish_amo_900`` and for ``flagfish_amo``, 29 checks
  passed each, the die-area goal among them; not applicable: ``frozen``,
  ``antenna`` (the kit has none), ``levels``, ``faults`` (planted only at a
  release) and ``record`` (written). The record it wrote equals the committed
  ``signoff.csv``, and the clone's tree stayed clean.
* The flow's final timing equals sign-off's in both grades (largest difference
  0.00 ps over both modes and corners).
* Our own checks passed: floorplan and slices after placement and after routing,
  SLVT share (1,773 of 46,148 cells, 3.8%), reset X, the error flag test in both
  simulators, scan shift through the final netlist and the spare check.
* ``Mask list: PASS``: of 43 layers, 26 differ from release 1.2's and 17 are
  equal by XOR (well, fin, Nselect, Pselect, V7 to M9, the M4, M5 and M9 pin and
  label layers, boundary, die area and region outlines).
* VIEWS CHECK PASS against each grade's run.

The excerpt is ``r26_signoff_excerpt.txt``.

==============================================  ==============  ==============
Figure                                          900 MHz         800 MHz
==============================================  ==============  ==============
Setup slack, func, SS                           +7.3 ps         +89.0 ps
Setup slack, shift, SS                          +533.2 ps       +672.2 ps
Hold slack, both modes, FF                      +11.8 ps        +11.8 ps
Register clock spread, SS                       27.2 ps         27.2 ps
Port registers from the mean, SS                11.6 ps         11.6 ps
Static drop, VDD / VSS (estimate)               2.47 / 2.13%    2.21 / 1.90%
Power at TT, workload (estimate)                52.8 mW         47.2 mW
Leakage at TT                                   0.86 mW         0.86 mW
SLVT cells' power at TT, of it leakage          0.30 / 0.020    0.27 / 0.020
                                                mW              mW
Die area                                        11,817 um2      11,817 um2
==============================================  ==============  ==============

Power by threshold flavour comes from ``flow/power_breakdown.py`` on each run's
instance table. The workload ran at 1.111 ns in the 900 MHz run
(``+period_ns=1.111`` in its configuration) and at the bench's default of
1.25 ns in the 800 MHz run, and sign-off's power check holds each to the SDC's
period within 1%.

r27: make release
-----------------

``make release SIGNOFF_JOBS=12`` after r26 in the same clone. The layout and the
views were already built, so it ran our own checks again, then the sign-off run
of each grade with ``--release``, the flow's timing beside each and the
hand-off with the views check.

* ``flagfish_amo_900``: SIGNOFF PASS with the release bars, 31 checks passed,
  nothing pending, all 16 planted faults caught (``spare_apb_reclocked`` and
  ``errors_event_wins`` among them, each printing only its failure text) and
  the record matched (21 of 21 items). Its lines are in
  ``r27_release_excerpt.txt``.
* ``flagfish_amo``: SIGNOFF PASS with the release bars, 31 checks passed,
  nothing pending, all 16 planted faults caught and the record matched.
* The flow's timing equals sign-off's in both grades (0.00 ps).
* VIEWS CHECK PASS against each grade's release run.

It took 74 minutes (4,417 s), the DRC draws of r28 sharing the cores for its
first 30.

Not checked
-----------

* Sign-off's DRC ran on 36 of the 128 windows in each run of r26 (the same
  draw in both grades); the further draws are r28.
* The port paths' hold was not timed apart from the whole design.
* Dynamic drop, and the register file's array timing and power beyond its
  typical-only model and the limits' estimate.
