r03: scan ports in functional mode
==================================

The first constraints cut ``scan_in`` and ``scan_out`` with false paths in
functional mode and gave them no port delay. Once the chains were stitched,
the early sign-off check failed on the global placement:

::

    FAIL  exceptions   2 of 3 items passed
          fail paths: 2 of 10 exceptions match no path in any mode:
          set_false_path at func.sdc:44, set_false_path at func.sdc:45
    FAIL  constrained  17 of 19 items passed
          fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...
          fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], ...

Cause
-----

With ``scan_en`` held at 0, the scan input of every flop is deselected, so no
timed path starts at ``scan_in`` and its false path matched nothing. The false
path to ``scan_out`` matched nothing either, because the outputs had no delay.
An input delay on ``scan_in`` alone was refused as well, since the locked
limits give the scan ports no functional budget.

Fix
---

``func.sdc`` now holds ``scan_in`` at 0 by case analysis, as the tester does
outside shift, and gives ``scan_out`` an output delay on its chain's clock with
the false path kept. The endpoint check of the flow no longer needs to excuse
scan pins.

===============  ===========  ====
Check            Before       After
===============  ===========  ====
exceptions       2 of 3       3 of 3
constrained      17 of 19     19 of 19
sdc              21 of 21     21 of 21
===============  ===========  ====

The failing run was repeated on the full design's global placement with the old
constraints in a scratch copy (``build/flow/tests/sdc_old``). The passing run
is part of r04.
