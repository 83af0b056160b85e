r47 and r48: release 3.0 from a clean checkout
==============================================

A clone of 5e4e47d at /work/rel30 with an empty build folder (a link to an empty folder
under /var/cache) ran ``make signoff SIGNOFF_JOBS=8`` (r47) and then ``make release
SIGNOFF_JOBS=8`` (r48). Both take the two levels in turn: the eight-lane block, its own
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

Started at 08:14 in the same clone with ``SIGNOFF_JOBS=12``; its result follows when it ends.

What was not checked
--------------------

* Hold at FF of the derivative stays at +2.1 ps at one scan input, under the target of
  +10 ps (``tb/pending``); sign-off's hold check passes.
* Sign-off's DRC checks 36 windows a run; the derivative's 112 were all checked over r46's
  draw and ten more (r49), the eight-lane block's 128 over release 2.1's draws (r36), since
  its layout is release 2.1's byte for byte.
* The metal-only ECO stage did not run; no fix has been needed.
