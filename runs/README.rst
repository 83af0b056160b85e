Runs
====

Each row is a flow run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the 5% derates and the locked uncertainty of
``flow/constraints/func.sdc``, on ideal clocks, since no run has reached the
clock tree yet. Hold is read on the same ideal clocks and has not been
repaired. Overflow is the global placer's final density overflow. No run has
been routed, so there is no DRC count. Area is the placed design area with the
macros and taps.

=====  ============================  ========  ========  =========  ========  =====  ==========
Run    Stage reached                 WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====  ============================  ========  ========  =========  ========  =====  ==========
r01    synthesis                     --        --        --         --        --     5,802 [#]_
r02    placement, check fails        +69.9     0         --         --        --     --
r03    placement                     +78.5     0         --         --        --     6,774
r04    placement                     +58.3     0         -7.9       0.097     --     6,874
r05    placement                     +58.5     0         -7.9       0.099     --     7,007
=====  ============================  ========  ========  =========  ========  =====  ==========

.. [#] Synthesized cell area with the macros' Liberty area, before scan.

Records
-------

- ``r01_first_synthesis.rst``: cell count of the full design, the outline and
  the band heights.
- ``r02_band_balance.rst``: the lane bands overfilled while the control band
  stayed half empty, and the fix (r02 and r03).
- ``r03_scan_constraints.rst``: the early constraint check on the stitched
  chains, and the scan port constraints that followed.
- ``r04_placement.rst``: placement of the committed RTL, its worst paths and
  the checks.
- ``r05_grid_straps.rst``: the M9 straps sat off their pads, and the grid
  checks that followed.

Commands
--------

All run from the repository root::

    make synth floorplan place       # the flow through detailed placement
    make unit-counts                 # unit areas and the band heights
    make equivalence check-floorplan picture
    signoff run signoff/flagfish_amo.toml --early build/flow/place_global.def --out build/signoff_early
