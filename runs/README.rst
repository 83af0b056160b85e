Runs
====

Each row is a flow run that decided something. Up to r05, timing is at the
slow corner (SS, 0.63 V, 100 C) with the 5% derates and the locked uncertainty
of ``flow/constraints/func.sdc``, on ideal clocks, and hold is not repaired.
From r06 on the clocks are propagated and hold is read at both corners. A
routed run gives the sign-off figures where the sign-off command ran (setup at
SS, hold over both modes and all corners), and otherwise the global route
estimate. Overflow is the global placer's final density overflow up to r05, and
from r06 the gcell edges over the capacity left by the layer adjustments (no
run overflowed the real capacity). DRC is the router's marker count. Area is the
design area with the macros and taps, without fillers. Folders are given relative
to the checkout: ``build`` is the checkout's link to its build folder, and the
excerpts' log folders are written so.

=====  ============================  ========  ========  =========  ========  =====  ==========
Run    Stage reached                 WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====  ============================  ========  ========  =========  ========  =====  ==========
r01    synthesis                     --        --        --         --        --     5,802 [#]_
r02    placement, check fails        +69.9     0         --         --        --     --
r03    placement                     +78.5     0         --         --        --     6,774
r04    placement                     +58.3     0         -7.9       0.097     --     6,874
r05    placement                     +58.5     0         -7.9       0.099     --     7,007
r06    clock tree                    +67.3     0         +10.0      --        --     7,516
r07    detailed route, stopped       +12.0     0         -5.4       7,331     7,009  --
r08    detailed route                +31.5     0         +8.4       159       7      --
r09    routed, sign-off              +77.0     0         -53.9      69        0      7,533
r10    routed, flow report           +67.0     0         +5.0       --        0      --
r11    routed, sign-off              +79.5     0         +9.5       1,108     0      7,628
r12    routed, sign-off              +79.7     0         +6.0       1,108     0      7,634
r13    routed, sign-off, clean       +74.8     0         +11.4      2,095     0      7,585
r14    release                       +74.8     0         +11.4      2,095     0      7,585
r15    routed, sign-off, spares      +57.0     0         +11.8      1,834     0      7,736
r16    routed, sign-off, clean       +57.0     0         +11.8      1,834     0      7,736
r17    release                       +57.0     0         +11.8      1,834     0      7,736
r18    metal-only patch, sign-off    +57.0     0         +11.8      1,834     0      7,736
r19    metal-only patch, clean       +57.0     0         +11.8      1,834     0      7,736
r20    release, two faults unread    +57.0     0         +11.8      1,834     0      7,736
r21    metal-only patch, clean       +57.0     0         +11.8      1,834     0      7,736
r22    release                       +57.0     0         +11.8      1,834     0      7,736
r23    DRC draws over the patch      --        --        --         --        0      --
r24    final, 1.111 ns [#]_          +3.05     0         -2.76      --        83     --
r25    routed, sign-off, 1.111 ns    +7.3      0         +11.8      1,459     0      --
r26    release 2.0, make signoff     +7.3      0         +11.8      1,459     0      --
r27    release 2.0, make release     +7.3      0         +11.8      1,459     0      --
r28    DRC draws, all 128 windows    --        --        --         --        0      --
r29    release 2.0 again, power      +7.3      0         +11.8      --        0      --
r30    final, macro clocks gated     +26.4     0         +10.6      --        0      --
r31    final, age registers gated    +38.6     0         +12.0      --        0      --
r32    routed, sign-off, 1.111 ns    +38.6     0         +12.0      --        0      --
r33    clean checkout, stopped       --        --        --         --        --     --
r34    release 2.1, make signoff     +38.6     0         +12.0      --        0      --
r35    release 2.1, make release     +38.6     0         +12.0      --        0      --
r36    DRC draws, all 128 windows    --        --        --         --        0      --
r37    four lanes, clock tree        +101.5    0         +7.9       --        --     --
r38    four lanes, routed            +50.7     0         +7.3       --        21     --
r39    four lanes, routed            +77.2     0         +11.8      --        0      --
r40    four lanes, ECO, stopped      --        --        --         --        67     --
r41    four lanes, final             +76.4     0         +11.6      --        0      --
r42    four lanes, final             +75.3     0         +2.1       --        0      --
r43    four lanes, ECO, stopped      --        --        --         --        27     --
r44    four lanes, ECO, stopped      --        --        --         --        --     --
r45    four lanes, ECO, stopped      --        --        --         --        41     --
r46    four lanes, sign-off, record  +75.3     0         +2.1       --        0      --
r47    release 3.0, make signoff     +75.3     0         +2.1       --        0      --
r48    release 3.0, make release     --        --        --         --        --     --
r50    release 3.0, make release     +75.3     0         +2.1       --        0      --
r49    four lanes, DRC draws, 112    --        --        --         --        0      --
r51    lane edge, final              +73.3     0         +11.96     913       0      --
r52    lane edge, ECO again          +73.1     0         +11.95     913       0      --
r53    lane edge, sign-off           +73.3     0         +11.95     913       0      5,739
r54    lane edge, DRC draws, 112     --        --        --         --        0      --
r55    release 3.1, make signoff     +73.3     0         +11.95     --        0      5,739
r56    release 3.1, make signoff     +73.3     0         +11.95     --        0      5,739
r57    release 3.1, make release     +73.3     0         +11.95     --        0      5,739
r58    3.2 layouts, eight lanes      +22.8     0         +11.88     --        0      7,035
r58    3.2 layouts, four lanes       +107.7    0         +11.54     800       0      5,710
r59    release 3.2, make signoff     +22.8     0         +11.9      --        0      7,035
r60    DRC draws, both levels        --        --        --         --        0      --
r61    release 3.2, make signoff     +22.8     0         +11.9      --        0      7,035
r62    release 3.2, make release     +22.8     0         +11.9      --        0      7,035
=====  ============================  ========  ========  =========  ========  =====  ==========

.. [#] Synthesized cell area with the macros' Liberty area, before scan.
.. [#] Figures read from the logs of a build folder that was later lost with its
   machine; the final timing is the flow's report on its extraction.

From r24 on, WNS is the setup slack at SS at the 900 MHz grade's 1.111 ns and
hold the worst at FF; r25's setup at 800 MHz is +89.0 ps on the same layout.
From r51 on the overflow is the first global route's, over the core, and the area sign-off's
cell area. r58 and r59 give the eight-lane block at 1.111 ns in its row and the
derivative's figures in the four-lane row; r59's derivative has +107.7 ps and +11.5 ps. From r37 on the rows are the four-lane derivative's at 1.25 ns: r37 the pairs of
its macro trial at the clock tree stage, r38 and r39 sign-off's figures, r41 and
r42 the flow's final timing, and DRC the router's markers after the hold ECO.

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
- ``r06_clock_tree.rst``: leaf slew, macro clocks, early gated leaves and the
  hold buffer count of the first clock trees.
- ``r07_control_band_edge.rst``: clock buffers piled along the control band's
  south edge and stopped the first route.
- ``r08_compare_knot.rst``: a knot of address compare logic that the router
  could not clear.
- ``r09_first_layout_signoff.rst``: the first sign-off run on the routed design,
  its port buffer and shift hold failures; ``r09_whole_signoff_excerpt.txt``,
  the whole sign-off run on the same layout.
- r10: the flow rebuilt at 988d1b1 with the port buffers kept and the final
  report timed on its extraction; setup and hold are the flow's own final
  figures, with the floorplan, slice, SLVT (2.5%) and scan shift checks passing
  on the final layout. Its whole sign-off run (``r10_whole_signoff_excerpt.txt``)
  failed one item, the port buffer of ``scan_in[15]``.
- ``r11_freeze_outline_signoff.rst``: RTL freeze, the outline fixed from the
  frozen netlist at 54%, the port buffer fix, the hold ECO stage, and the first
  whole sign-off run that passed.
- r12: the layout of commit 5f1eb6b, with the late levelling buffers sized up
  in the ECO (register spread 39.5 ps at SS on the flow's extraction), and the
  bench cases that catch three more mutants. ``make signoff SIGNOFF_JOBS=12``
  gave SIGNOFF PASS in 13 minutes (``r12_whole_signoff_excerpt.txt``), and its
  figures are the record in ``signoff.csv``. ``make final`` into an empty
  build folder at commit 78635b0 gave the same final DEF and netlist, byte for
  byte, in about 5 minutes from the RTL.

- r13: ``make signoff SIGNOFF_JOBS=12`` in a clean checkout of commit 2c1af2a
  into an empty build folder, 23 minutes, SIGNOFF PASS with the outline goal and
  VIEWS CHECK PASS (``r13_closure_signoff.rst``, ``r13_whole_signoff_excerpt.txt``).
  The flow's final timing equals sign-off's, hold at FF is +11.4 ps and the
  register clock spread 31.0 ps. Its figures are the record in ``signoff.csv``.
- r14: ``make release SIGNOFF_JOBS=12`` in a clean checkout of commit bc76457,
  26 minutes, SIGNOFF PASS with the release bars, 13 of 13 planted faults
  caught, the record matched, VIEWS CHECK PASS (``r14_release.rst``,
  ``r14_release_excerpt.txt``).
- ``r15_spares_decap.rst``: spare cells and decap in the base layers, the spare
  check and its bad inputs, the early leaves levelled in the ECO, and the cost
  of it all. ``make signoff SIGNOFF_JOBS=12`` in the working copy at ffa5b53,
  16 minutes after the flow, SIGNOFF PASS and VIEWS CHECK PASS; its figures are
  the record in ``signoff.csv``.

- ``r16_release_1_1.rst``: release 1.1 at commit 3324656. r16, ``make signoff
  SIGNOFF_JOBS=12`` in a clean checkout with an empty build folder, 21 minutes,
  SIGNOFF PASS, the record unchanged and the final DEF equal to r15's; r17,
  ``make release`` after it, 14 minutes, SIGNOFF PASS with the release bars, 14
  of 14 planted faults caught, the record matched, VIEWS CHECK PASS
  (``r17_release_excerpt.txt``).

- ``r18_metal_eco.rst``: release 1.2's ERRORS flag as a metal-only patch on
  release 1.1's final database, rebuilt byte for byte; the functional
  difference that the patch is written from, its route, the mask list, the
  mutants of the new logic, and before and after figures. ``make signoff
  SIGNOFF_JOBS=8`` in the working copy at a288e52, 33 minutes, SIGNOFF PASS and
  VIEWS CHECK PASS.
- ``r21_r22_release_1_2.rst``: release 1.2. r19, ``make signoff
  SIGNOFF_JOBS=12`` at 14957a1 in a clean checkout with an empty build folder,
  34 minutes, SIGNOFF PASS, the record unchanged and the patched DEF equal to
  r18's; r20, ``make release`` after it, SIGNOFF FAIL on two planted faults
  whose expected text make's echo also printed in the passing run; r21 and r22,
  the same pair at 4454baf after the two faults were given text that only
  the failing run prints: r21 in 32 minutes, SIGNOFF PASS, the record
  unchanged; r22 in 16 minutes, SIGNOFF PASS with the release bars, 18 of 18
  planted faults caught, the record matched, VIEWS CHECK PASS
  (``r22_release_excerpt.txt``).
- ``r23_drc_windows.rst``: sign-off's DRC with 14 more window draws on release
  1.2's layout, all passing, which together with r22's cover every point of the
  patch's wires.
- ``r24_release_1_2_rtl_at_900.rst``: release 1.2's RTL with ERRORS folded in,
  built at 1.111 ns: -22.6 ps at placement, the ingress select and entry count
  paths that decided the two RTL changes.
- ``r25_closure_900.rst``: the release 2.0 layout, closed at 1.111 ns. The whole
  sign-off runs of both grades in the working copy at 7041183 to 9d8e093 (the
  layout and its scripts unchanged between them) gave SIGNOFF PASS in both
  grades and wrote the record in ``signoff.csv``; the views check passed against
  both; 4454baf's ``make eco-layout`` gave r21's final DEF byte for byte.
- ``r26_r27_release_2_0.rst``: release 2.0 at 1f89291. r26, ``make signoff
  SIGNOFF_JOBS=12`` in a clean checkout with an empty build folder, 134 minutes
  with other runs sharing the cores, SIGNOFF PASS in both grades, the record
  unchanged, the final DEF equal to r25's, VIEWS CHECK PASS in both grades
  (``r26_signoff_excerpt.txt``); r27, ``make release`` after it, 74 minutes,
  SIGNOFF PASS with the release bars in both grades, 16 of 16 planted faults
  caught in each, the record matched, VIEWS CHECK PASS in both grades
  (``r27_release_excerpt.txt``).
- ``r28_drc_draws.rst``: sign-off's DRC draws on the release 2.0 layout until
  every window was checked, and the table of which draw checked which window
  (``drc_windows.csv``).
- ``r29_r31_power_recovery.rst``: release 2.0 built again for the power and
  macro path figures before (r29), the macro port clocks gated (r30) and the
  match unit's age registers gated (r31), with what was not taken.
- r32: ``make signoff SIGNOFF_JOBS=12`` in the working copy at 8ae1e09 with
  the documents of release 2.1, 40 minutes: SIGNOFF PASS in both grades (29
  checks each), our own checks passing, the flow's timing equal to sign-off's,
  the mask list against release 2.0 (26 layers differ, 17 equal) and VIEWS CHECK
  PASS in both grades; its figures are the record in ``signoff.csv``
  (``r32_signoff_excerpt.txt``).
- ``r33_r36_release_2_1.rst``: release 2.1 at 5c96eca. r33, a clean checkout
  without the locked copy beside it, stopped; r34, ``make signoff
  SIGNOFF_JOBS=12`` in a clean checkout with an empty build folder, 57 minutes,
  SIGNOFF PASS in both grades, the record unchanged, the final DEF equal to
  r32's, VIEWS CHECK PASS in both grades (``r34_signoff_excerpt.txt``); r35,
  ``make release`` after it, 36 minutes, SIGNOFF PASS with the release bars in
  both grades, 17 of 17 planted faults caught in each, the record matched, VIEWS
  CHECK PASS in both grades (``r35_release_excerpt.txt``); r36, sign-off's DRC
  draws until every window was checked (``drc_windows.csv``).
- ``r37_macro_arrangement.rst``: the derivative's macros in pairs or in one
  column, laid out to the clock tree and compared, with pictures.
- ``r38_r45_derivative_closure.rst``: the derivative's first whole layouts (r38,
  r39), the band heights, and the slew, hold and routing of its ECO (r40 to r45).
- r46: the derivative's whole sign-off run with ``--record`` on r42's layout, which
  the flow rebuilt from the sources at cfb2cce with the same final DEF (MD5
  ``469b441f7efea5ce59da14d65f054fcd``): SIGNOFF PASS, 29 checks with the die-area
  goal; its figures are the derivative's rows of ``signoff.csv``. Our own checks,
  RENAMED VIEWS PASS and VIEWS CHECK PASS ran on the rebuilt layout.
- ``r47_r50_release_3_0.rst``: release 3.0 at 5e4e47d from a clean checkout. r47,
  ``make signoff``, 91 minutes: SIGNOFF PASS for all three configurations, the
  eight-lane DEF equal to release 2.1's, the derivative's to r46's, the record
  unchanged, our own checks, the rename check and the views checks passing
  (``r47_signoff_excerpt.txt``); r48, ``make release`` after it, which failed
  one planted fault because the scan check's inner make rebuilt the layout in the
  fault's copy; r50, ``make release`` of both levels at 7136626 after the fix, SIGNOFF
  PASS with the release bars in all three configurations, 18 of 18 faults caught in
  each, the record matched, the views checks passing (``r50_release_excerpt.txt``).
- r49: sign-off's DRC on the derivative's final layout (r46's, equal to the
  release's), ``--only drc --seed N`` for seeds 1, 2, 7, 8, 15, 17, 18, 20, 38 and 40,
  each drawing 36 of the die's 112 windows (8 x 14) and passing; with r46's own draw
  they checked all 112 (``drc_windows_l4.csv``, written by ``make drc-windows
  LEVEL=flagfish_amo_l4``). Seeds 15 to 40 were chosen by starting runs of seeds 13 to
  40 and stopping each once it had cut its windows, which shows the windows a seed draws
  without checking them; only the whole runs above count as checked.

- ``r51_r54_lane_edge.rst``: release 3.1's respin of the derivative. The crossing count
  on release 3.0's layout and the move of the slot and first-pass registers to the lane
  bands and of the unnamed compare logic to the control band (r51: 3,480 nets across
  the edge to 1,338, overflow along it 3,755 to 12, ``r51_congestion.png``), the ECO's
  hold, slew and hold steps (r52, r53), r53's whole sign-off run (all passing but the
  views and the record, which the layout changes), and r54, sign-off's DRC on r53's
  final layout, ``--only drc --seed N`` for seeds 1, 2, 7, 8, 15, 17, 18, 20, 38 and 40:

  ====  ======================================  ========
  Draw  Result                                  Run time
  ====  ======================================  ========
  1     PASS  drc  3 of 3 items passed          811 s
  2     PASS  drc  3 of 3 items passed          756 s
  7     PASS  drc  3 of 3 items passed          762 s
  8     PASS  drc  3 of 3 items passed          665 s
  15    PASS  drc  3 of 3 items passed          669 s
  17    PASS  drc  3 of 3 items passed          630 s
  18    PASS  drc  3 of 3 items passed          670 s
  20    PASS  drc  3 of 3 items passed          641 s
  38    PASS  drc  3 of 3 items passed          647 s
  40    PASS  drc  3 of 3 items passed          666 s
  45    PASS  drc  3 of 3 items passed          1,222 s
  ====  ======================================  ========

  A seed draws other windows on this layout than on release 3.0's: with r53's own draw
  the ten seeds of r49 checked 111 of the 112 windows, all but window 64 (column 0, row
  8). Seeds 41 to 48 were started and stopped once each had cut its windows, which shows
  the windows a seed draws without checking them; seed 45 drew window 64 and was run in
  full. ``runs/drc_windows_l4_r54.csv`` (``make drc-windows LEVEL=flagfish_amo_l4``) gives
  the draw that checked each window: all 112.
- r55: ``make signoff SIGNOFF_JOBS=8`` at 0e62236 in a clean checkout into an empty
  build folder, 92 minutes: the eight-lane final DEF equal to release 2.1's, SIGNOFF PASS
  for ``flagfish_amo_900`` and ``flagfish_amo`` with their records unchanged, ``Mask
  list: PASS``, VIEWS CHECK PASS in both grades; the derivative's final DEF equal to
  r53's (MD5 ``efb406a7a467e532c68a7057d598e43e``), SIGNOFF PASS for
  ``flagfish_amo_l4`` with 29 checks and the die-area goal, its rows of ``signoff.csv``
  renewed, RENAMED VIEWS PASS and VIEWS CHECK PASS (``r55_signoff_excerpt.txt``). A
  ``make release`` chained after it in the same folder was lost with its machine after
  ``flagfish_amo_900`` had passed with 18 of 18 faults caught; no figure is taken from it.
- r56 and r57: release 3.1 at b1ab0cd, the commit that holds r55's record, in one clean
  checkout into an empty build folder. r56, ``make signoff SIGNOFF_JOBS=8``, 91 minutes
  (18:23 to 19:55): both levels built from the RTL, the eight-lane final DEF equal to
  release 2.1's, the derivative's equal to r53's and r55's (MD5
  ``efb406a7a467e532c68a7057d598e43e``), our own checks passing, SIGNOFF PASS for all
  three configurations with 29 checks each, ``Mask list: PASS``, RENAMED VIEWS PASS,
  VIEWS CHECK PASS in all three (the derivative's slack within 1.75 ps, arcs within
  0.6 ps), and the record unchanged: the checkout had no change after the run
  (``r56_signoff_excerpt.txt``). r57, ``make release SIGNOFF_JOBS=8`` after it in the
  same folder, 58 minutes: SIGNOFF PASS with the release bars for ``flagfish_amo_900``
  and ``flagfish_amo`` (31 checks, 18 of 18 faults caught in each) and for
  ``flagfish_amo_l4`` (31 checks, 21 of 21 faults caught), the record matched in all
  three (21 of 21 items), the views checks and the rename check passing
  (``r57_release_excerpt.txt``).

- ``r58_r62_release_3_2.rst``: release 3.2, the match unit's full rule mended. The
  directed full buffer test before and after the mend, the message model's rules-off
  run, a dry run of the ECO stage at the derivative; r58, both layouts from the mended
  RTL in the working copy (eight lanes +22.8 ps at 900 MHz, the derivative +107.7 ps);
  r59, ``make signoff SIGNOFF_JOBS=8`` at 007e38e in a clean checkout into an empty
  build folder, 95 minutes: both final DEFs equal to r58's, our own checks passing,
  SIGNOFF PASS for all three configurations with 29 checks each, ``Mask list: PASS``,
  RENAMED VIEWS PASS and VIEWS CHECK PASS in all three, the record of all three written
  (``r59_signoff_excerpt.txt``); r60, sign-off's DRC draws on r58's layouts until all
  128 and 112 windows were checked (``drc_windows_r60.csv``, ``drc_windows_l4_r60.csv``);
  r61 and r62 at 4d6762b in one clean checkout: ``make signoff``, 76 minutes, SIGNOFF
  PASS for all three configurations, the record unchanged (``r61_signoff_excerpt.txt``),
  and ``make release`` after it, 48 minutes, SIGNOFF PASS with the release bars, 18 of 18
  faults caught at each eight-lane grade and 21 of 21 at the derivative, the record
  matched (``r62_release_excerpt.txt``).


Releases
--------

A release is a commit of the branch, named here by its commit. A tag is set on
a checkout with ``git tag -a v1.2 4454baf -m "Flagfish-AMO release 1.2"``
(likewise for 1.0 at bc76457, 1.1 at 3324656, 2.0 at 1f89291, 2.1 at
5c96eca, 3.0 at 7136626 and 3.1 at b1ab0cd).

=======  ========  =================================================  ==============
Release  Commit    Runs                                               Verdict
=======  ========  =================================================  ==============
1.0      bc76457   r13 (record, at 2c1af2a), r14 (release)            SIGNOFF PASS
1.1      3324656   r16 (record), r17 (release), one clean checkout    SIGNOFF PASS
1.2      4454baf   r21 (record), r22 (release), one clean checkout    SIGNOFF PASS
2.0      1f89291   r26 (record), r27 (release), one clean checkout    SIGNOFF PASS
2.1      5c96eca   r32 (record), r34, r35 (release), clean checkout   SIGNOFF PASS
3.0      7136626   r46 (record), r47, r50 (release), clean checkout   SIGNOFF PASS
3.1      b1ab0cd   r55 (record), r56, r57 (release), clean checkout   SIGNOFF PASS
3.2      4d6762b   r59 (record), r61, r62 (release), clean checkout   SIGNOFF PASS
=======  ========  =================================================  ==============

Commands
--------

All run from the repository root::

    make synth floorplan spares place  # the flow through detailed placement
    make cts route eco final         # clock tree, routing, hold ECO, fill, DEF and GDS
    make signoff-inputs check-routed power-sources doc/layout.png
    signoff run signoff/flagfish_amo_900.toml --only slack,electrical,clocks,placement,routing,macros,grid,power,ir --out build/signoff/layout -j 8
    make final-timing                # each mode at each corner on the final extraction
    python3 flow/timing_agreement.py build/flow 900 build/signoff/flagfish_amo_900/report.json
    python3 flow/cell_growth.py build/flow
    python3 flow/power_breakdown.py build/signoff/flagfish_amo_900/power signoff/flagfish_amo_900.limits.toml
    make handoff                     # hand-off views and the views check
    make unit-counts                 # unit areas and the band heights
    make equivalence check-floorplan picture
    signoff run signoff/flagfish_amo_900.toml --early build/flow/spares.def --out build/signoff_early
    make release-1-2-layout          # release 1.2's merged layout from 4454baf
    signoff run signoff/flagfish_amo_900.toml --only drc --seed N --out build/drc/seedN
    make drc-windows DRC_DRAWS="base=build/signoff/flagfish_amo_900/drc sN=build/drc/seedN/drc"
