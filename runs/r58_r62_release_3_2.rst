r58 to r62: release 3.2, the full rule mended and both blocks laid out again
============================================================================

Release 3.1's match unit stopped for good on a legal setting: with OPEN_LIMIT at 32 or
more the full rule (more entries OPEN than OPEN_LIMIT) could never hold, with AGE_LIMIT
at 255 no entry aged out, and a flush or force-out that could close an entry waited at
the ingress behind the allocation at M. 33 requests to distinct lines then left every
entry OPEN, the 33rd waiting at M for a FREE entry, no locked read, no ``flush_done`` and
a full input queue until a register write or a core reset. The full rule now also holds
while every entry is OPEN and a request at M waits to allocate (16885d8). The same
release mends the ECO stage's source copy for the derivative (e87d96a). Folders are given
relative to the checkout: ``build`` is the checkout's link to its build folder.

The mend and its tests
----------------------

``make check-full-buffer`` (``tests/full_buffer/``) drives the case at each lane count in
the four-state simulator and in Verilator, with the pool answering in 4 cycles: 33
requests on consecutive cycles and a flush of the second line with OPEN_LIMIT at 32 and
at 63 and AGE_LIMIT at 255, bounded by 16 cycles from the 33rd acceptance to the first
locked read and 64 cycles from the flush to ``flush_done``, with the read of the oldest
line first, two reads, two writes, STATUS FREE 1 and OPEN 31, CLOSES_FULL 1 and
CLOSES_FLUSH 1; then, after a core reset, 32 lines left open for 600 cycles with no read,
and a 33rd request that closes the oldest.

=============================  =================================  =================================
Run                            ``LANES`` = 8                      ``LANES`` = 4
=============================  =================================  =================================
release 3.1's match unit       FULL BUFFER FAIL, 18 failures      FULL BUFFER FAIL, 18 failures
                               (no read within 200 cycles, no     (the same)
                               ``flush_done``, no write)
16885d8, both simulators       PASS: first read 3 cycles after    PASS: first read 3 cycles after
                               the 33rd request, ``flush_done``   the 33rd request, ``flush_done``
                               18 cycles after the flush          19 cycles after the flush
=============================  =================================  =================================

The run on release 3.1's match unit gave ``FULL_BUFFER_RTL`` a file list with that file in
place of ``rtl/flagfish_match.sv``. The locked bench passed its 12 runs at both lane
counts in Verilator on 16885d8 (``make bench``, ``make bench LEVEL=flagfish_amo_l4``).

Where else an allocation could wait for good. A CLOSED, READING or APPLYING entry
becomes FREE without help from M as long as the pool keeps its contract: the oldest ready
CLOSED entry sends its read, a response moves it to APPLYING, and its write frees it once
a credit returns. A CLOSED entry waits only for its predecessor's write, and a chain ends
at an entry without one. So an allocation can wait for good only while every entry is
OPEN. An OPEN entry with a predecessor was linked to an entry that was not OPEN, and that
entry stays live until its write, so with every entry OPEN none has a predecessor and the
full rule's pick is never empty. The term therefore covers every such state, at either
lane count and at any ``WRITE_CREDITS``. The message model's rules-off run checks the
same at its size, with ``WRITE_CREDITS`` at 1.

The message model gained the same term and a second run with the rules off
(``flagfish_messages_rules_off``: two entries, three lines, OPEN_LIMIT 2, no age close),
whose liveness property asks that the queue can empty and every flush can end. With
release 3.1's rule it is violated after 163,708 states (both entries OPEN on two lines, a
request for the third waiting at M, a flush behind it); with the mend it is proved,
202,300 states in 5 s. ``make model`` then passed all three runs: the message model at
its usual size with 2,174,414 states, as before, and the pipeline model with 3,388,958
(``doc/model_check.rst``).

The ECO stage at the derivative
-------------------------------

``make -n eco-synth LEVEL=flagfish_amo_l4 ECO_SPARE_PATCH=FILE ECO_BUILD=build/eco_dry``
on the finished derivative folder, the lines that copy the sources and the synthesis
command's settings (the tool's name left out), before and after e87d96a::

    before:  md5sum  design.json flow/eco_source.py rtl/... > build/eco_dry/source.sum.new
             cp -r rtl tb design.json build/eco_dry/source/
             ... CORE_PERIOD=1250 FLOW_RTL="" <synthesis> tools/synthesis.tcl ...
    after:   md5sum  designs/flagfish_amo_l4.json flow/eco_source.py rtl/... > ...
             cp -r rtl tb build/eco_dry/source/
             cp designs/flagfish_amo_l4.json build/eco_dry/source/design.json
             ... CORE_PERIOD=1250 FLOW_DEFINES="FLAGFISH_LANES=4" FLOW_RTL="" <synthesis> ...

``FLOW_RTL`` is empty in a dry run because the copy it reads does not exist yet. The
stage itself did not run: no fix is needed on either layout.

r58: both layouts from the mended RTL
-------------------------------------

``make final`` and ``make final LEVEL=flagfish_amo_l4`` side by side in the working copy
at 2a53bad, 18 minutes (05:12 to 05:30), every stage from synthesis on run again. Release
3.1's layouts were rebuilt first in the same folder, from an empty one, at 617a155 (the eight-lane final DEF MD5
``feaf8de082bc9fbc3b50637229e4eb00``, release 2.1's; the derivative's
``efb406a7a467e532c68a7057d598e43e``, release 3.1's), which shows the machine's tools
build the released layouts byte for byte. The flow, settings and floorplans are release
3.1's; only the RTL changed. Final timing on sign-off's extraction:

==============================  ==================  ==================  ==================  ==================
Figure                          8 lanes, 3.1        8 lanes, r58        4 lanes, 3.1        4 lanes, r58
==============================  ==================  ==================  ==================  ==================
Setup, func, SS, 900 MHz        +38.58 ps           +22.79 ps           --                  --
Setup, func, SS, 800 MHz        +90.59 ps           +112.88 ps          +73.29 ps           +107.72 ps
Hold, FF                        +12.02 ps           +11.88 ps           +11.95 ps           +11.54 ps
Register spread, SS             25.0 ps             26.5 ps             32.0 ps             28.4 ps
Mean insertion, SS              239.2 ps            241.2 ps            227.8 ps            235.4 ps
Macro clock pins, SS            219.6-226.5 ps      220.4-227.9 ps      227.6-242.3 ps      220.9-230.1 ps
Final DEF MD5                   feaf8de0...         c74f1438...         efb406a7...         8c99cffd...
==============================  ==================  ==================  ==================  ==================

The eight-lane block's worst endpoint at 900 MHz is now the match unit's open count
(``u_match.open_count[1]``, +22.79 ps): the close that the count picks its sum by now
waits for the M-stage hit through the new term. The next are the ingress skid slices'
gate enables (+29.73 ps) and ``u_writeback.mem_rsp_ready`` (+37.21 ps). The grade's
target is release 2.0's +7.3 ps, so no change was made for it. The abstracts of both
levels came out equal to the committed ones line for line, and the Liberty models were
renewed (``make views``, 007e38e), which also pinned ``check-final-def`` to these DEFs.
On the derivative the edge check passes: 961 nets cross the lane bands' north edge, none
of them slot or first-pass data, with global route overflow 800 in the core (737 in the
strips x = 33 to 39 and 45 to 48 um, 57 at x = 54 to 57 um) and 7 within 3 um of the edge
(``make edge-crossings LEVEL=flagfish_amo_l4``).

r59: make signoff at 007e38e
----------------------------

``make signoff SIGNOFF_JOBS=8`` in a clean clone of 007e38e with an empty build folder,
05:33 to 07:08 (95 minutes), DRC draws (r60) and CI sharing the cores. Both levels gave
their final DEFs equal to r58's (``check-final-def``), our own checks passed (floorplan
and regions after placement and routing, SLVT 2.4% and 1.5%, reset X, error flag, full
buffer, scan shift, spares, macro clocks on the final netlists), SIGNOFF PASS for
``flagfish_amo_900``, ``flagfish_amo`` and ``flagfish_amo_l4`` (29 checks each with the
die-area goal), the flow's timing within 0.01 ps of sign-off's, ``Mask list: PASS`` against
release 2.0's layout (26 layers differ, 17 equal), VIEWS CHECK PASS for all three (slack
within 1.71 ps, arcs within 0.52 ps at eight lanes; 0.34 and 0.61 ps at four) and RENAMED
VIEWS PASS. The record of all three configurations was written again (``signoff.csv``):
the eight-lane figures that moved are setup, hold, power (33.378 against 33.424 mW at
900 MHz), synthesized cells (37,483 against 37,333), cell area and wire length; the
derivative's likewise (26.837 against 27.085 mW, 28,939 cells). Sign-off's mutation run
drew no mutant of the new term and kept the two survivors of earlier releases.
Excerpts: ``r59_signoff_excerpt.txt``.

CI (``bash .ci/run``) passed at 007e38e in a clean clone with an empty HOME, about 20
minutes, beside r59.

r60: DRC draws
--------------

Sign-off's DRC checks 36 windows a draw. r59's two eight-lane draws (900 and 800 MHz
configurations, the same layout) and its derivative draw are the release's own; further
``--only drc --seed N -j 2`` draws run on r58's layouts in the working copy. Seeds were
chosen by screening (a draw started and stopped once its 36 window layouts were written,
which checks nothing) and then run in full.

Every draw gave ``PASS  drc  3 of 3 items passed``. r59's draw of the 800 MHz configuration
took the same 36 windows as its 900 MHz draw. Eight lanes, 128 windows
(``drc_windows_r60.csv``, ``make drc-windows``):

=====================  =============  =========
Draw                   Windows added  Run time
=====================  =============  =========
r59 (900 and 800 MHz)  36             part of r59
seed 1                 26             937 s
seed 2                 16             888 s
seed 10                14             883 s
seed 3                 11             889 s
seed 38                8              886 s
seed 13                5              689 s
seed 57                4              729 s
seed 20                2              714 s
seed 21                2              608 s
seed 14                1              605 s
seed 25                1              584 s
seed 44                1              644 s
seed 80                1              643 s
=====================  =============  =========

Four lanes, 112 windows (``drc_windows_l4_r60.csv``, ``make drc-windows
LEVEL=flagfish_amo_l4``):

=====================  =============  =========
Draw                   Windows added  Run time
=====================  =============  =========
r59                    36             part of r59
seed 1                 25             616 s
seed 2                 17             581 s
seed 21                15             559 s
seed 14                5              553 s
seed 15                7              584 s
seed 23                4              584 s
seed 18                2              598 s
seed 17                1              538 s
=====================  =============  =========

Every window of both layouts has been checked once and passed. Screening seeds 1 to 40
of the eight-lane layout left windows 2 and 18 (column 2, rows 0 and 2) undrawn; r59's
draw checked window 18, and of seeds 41 to 100, screened too, seed 80 drew window 2.
Seeds 1 to 40 of the derivative drew all 112 windows between them.

r61 and r62: the release runs
-----------------------------

One clean clone of 4d6762b, the release commit, with an empty build folder.

r61, ``make signoff SIGNOFF_JOBS=8``, 07:13 to 08:29 (76 minutes): both levels built from
the RTL with r58's final DEFs (``check-final-def``), our own checks passing, SIGNOFF PASS
for ``flagfish_amo_900``, ``flagfish_amo`` and ``flagfish_amo_l4`` (29 checks each), the
flow's timing within 0.01 ps of sign-off's, ``Mask list: PASS`` against release 2.0,
VIEWS CHECK PASS in all three and RENAMED VIEWS PASS. The record written again equals
the committed one: the clone had no change after the run (``r61_signoff_excerpt.txt``).

r62, ``make release SIGNOFF_JOBS=8`` after it in the same folder, 08:29 to 09:17 (48
minutes): SIGNOFF PASS with the release bars for ``flagfish_amo_900`` and
``flagfish_amo`` (31 checks, 18 of 18 planted faults caught in each) and for
``flagfish_amo_l4`` (31 checks, 21 of 21 caught), the record matched in all three (21 of
21 items), the views checks and the rename check passing (``r62_release_excerpt.txt``).

CI (``bash .ci/run``) passed at 4d6762b in a clean clone with an empty HOME in 13
minutes, beside r62.
