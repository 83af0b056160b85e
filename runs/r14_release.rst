r14: release 1.0
================

``make release SIGNOFF_JOBS=12`` ran in a fresh clone of commit bc76457 with an
empty build folder. It built the flow from the RTL to the GDS, ran our own
checks, built the abstract and timing models, ran
``signoff run signoff/flagfish_amo.toml -j 12 --release`` and then the hand-off
views with their check. It took 26 minutes (1,556 s)::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  faults       13 of 13 items passed, 59 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS flagfish_amo: 31 passed; not applicable: frozen, antenna, levels
    VIEWS CHECK PASS

Nothing is pending, and no item is on a pending list. The release bars held,
every one of the 13 planted faults turned its own check from passing to failing,
and the committed LEF and timing models equal the ones built. The run's figures
equal those of r13 (``runs/signoff.csv``) in every field but the RTL simulation
time, and its final DEF equals r13's byte for byte (``r14_release_excerpt.txt``).

==============================================  ==================
Figure                                          r14
==============================================  ==================
Setup slack, func, SS                           +74.8 ps
Hold slack, both modes, FF                      +11.4 ps
Register clock spread, SS / FF                  31.0 / 24.1 ps
Port registers around the mean, SS              15.4 ps
Clock slew, TT                                  16.1 ps
Static drop, VDD / VSS (estimate)               2.20 / 1.89%
Power at TT, workload (estimate)                46.7 mW
Die area                                        11,817 um2
Cells, final netlist                            44,822
==============================================  ==================

Release 1.0 is commit bc76457, the checkout of this run. A tag set on it in
the working copy did not reach the repository that integration receives, so the
release is named by its commit (``runs/README.rst``, Releases). The commits
after it add this record and change the documents, the tools notes' log excerpts
and one comment line of the views check's judge script, and nothing that the
flow, the checks or the sign-off run read.

The command asked for was ``signoff run --release --record``. The sign-off
command refuses it ("CI and releases compare figures with the record; write it
in a run of your own"), so the record was written by the ``make signoff`` run
r13 from the same sources, and the release compared its figures with it.

Not checked: the register file's own timing, power and layout, which the kit
gives only as a typical-only model and an empty cell.
