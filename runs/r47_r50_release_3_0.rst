r47, r48 and r50: release 3.0 from a clean checkout
===================================================

A clone of 5e4e47d with an empty build folder (``build``, a link to an empty folder
outside the checkout) ran ``make signoff SIGNOFF_JOBS=8`` (r47) and then ``make release
SIGNOFF_JOBS=12`` (r48), which failed on one planted fault; after the fix of that check
(7136626) the same clone ran ``make release-level`` for both levels side by side (r50).
``make signoff`` and ``make release`` take the two levels in turn: the eight-lane block, its own
checks, its two grades and its hand-off, then the derivative's. Other runs shared the
cores: the derivative's DRC draws (r49) and CI.

r47: make signoff
-----------------

06:43 to 08:14 (91 minutes). The eight-lane block first: synthesis gave the netlist of
release 2.1 (37,339 cells), the final DEF equalled release 2.1's (``check-final-def``:
``build/flow/final.def: OK``), our own checks passed (floorplan after placement and
routing, SLVT 3.0%, reset X, error flag, scan shift, spares 1.54% with the reach of
release 2.1, macro clocks on the final netlist), SIGNOFF PASS for ``flagfish_amo_900``
and ``flagfish_amo`` (29 checks each), the flow's timing 0.00 ps from sign-off's in both
grades, ``Mask list: PASS`` against release 2.0's layout (built from 1f89291 in the same
run) and VIEWS CHECK PASS for both grades. Then the derivative: its final DEF equalled
r42's and r46's (MD5 ``469b441f7efea5ce59da14d65f054fcd``), our own checks passed (SLVT
2.0%, spares 1.45%, scan shift, macro clocks on the final netlist's workload and random
run at 1.25 ns), SIGNOFF PASS for ``flagfish_amo_l4`` (29 checks with the die-area goal,
``r47_signoff_excerpt.txt``), the flow's timing 0.00 ps from sign-off's, RENAMED VIEWS
PASS, VIEWS CHECK PASS, and no mask list, as the derivative has no earlier release. The
record in ``runs/signoff.csv`` was written again for all three configurations and came out
unchanged (``git status`` clean), so every figure of r46 is also r47's.

r48: make release
-----------------

08:14 to 08:32, stopped at the first failure. ``flagfish_amo_900`` with the release
bars passed 30 checks, record matched, and failed ``faults``: 17 of its 18 planted faults
were caught, but not ``clock_gate_test_off``. The fault ties the test enable of one lane
clock gate low in the final netlist, and the scan shift check on it passed. In the copy
of the project that sign-off makes for a fault, which lacks the large databases once the
project passes 3 GB (the derivative's builds and release 2.0's layout took it there),
the inner make of ``check-scan-final`` did not inherit ``--assume-old``, rebuilt the
layout from the floorplan and checked the clean netlist that this wrote over the damaged
one. Run by hand on a damaged copy of the final netlist, the same check failed as it
should (3 of 16 chains, 55 of 96 bits wrong on chain 7). Commit 7136626 tells the inner
make not to remake the final netlist and the spare list, which come with the final DEF.

r50: make release at 7136626
----------------------------

08:46 to 09:20, at 7136626 in the same clone and build folder (nothing was rebuilt: the
commits after 5e4e47d change the documents and that one rule), ``make release-level``
for the eight-lane block (``SIGNOFF_JOBS=8``) and for the derivative (``SIGNOFF_JOBS=6``)
side by side, which is what ``make release`` runs in turn. Our own checks passed again
at both levels, with the eight-lane final DEF equal to release 2.1's. With the release
bars, nothing pending and every planted fault caught (18 of 18 in each configuration):
SIGNOFF PASS for ``flagfish_amo_900`` (31 checks), SIGNOFF PASS for ``flagfish_amo`` (31 checks) and
SIGNOFF PASS for ``flagfish_amo_l4`` (31 checks), the record matched in all three, the
flow's timing 0.00 ps from sign-off's, VIEWS CHECK PASS for all three and RENAMED VIEWS
PASS for the derivative (``r50_release_excerpt.txt``).

Release 3.0 is 7136626. Its ``make signoff`` is r47, which ran at 5e4e47d; the two commits
differ only in the documents and in the inner make of ``check-scan-final``, which changes
nothing outside a fault's copy.

What was not checked
--------------------

* Hold at FF of the derivative stays at +2.1 ps at one scan input, under the target of
  +10 ps (``tb/pending``); sign-off's hold check passes.
* Sign-off's DRC checks 36 windows a run; the derivative's 112 were all checked over r46's
  draw and ten more (r49), the eight-lane block's 128 over release 2.1's draws (r36), since
  its layout is release 2.1's byte for byte.
* The metal-only ECO stage did not run; no fix has been needed.
