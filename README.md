# Flagfish-AMO

Flagfish-AMO is the floating-point atomic reduction proxy of a pooled-memory switch
port. It takes FP32 and BF16 add, minimum and maximum updates on 32-byte lines, merges
updates to the same line in a 32-entry buffer with eight merge lanes, and writes each
merged line back to the memory pool with a locked read and a write. It is one flat
level, `flagfish_amo`, on ASAP7 with `apb_clk` for its registers and six 32x46
register-file macros in one column. Release 3.2 ships two blocks from the same sources
and flow: the eight-lane block, one layout in two speed grades, `core_clk` at 900 MHz
(1.111 ns) and at 800 MHz (1.25 ns), closed at 900 MHz and signed off at both, with each
register file's clocks gated by its ports' enables; and the four-lane derivative,
`flagfish_amo_l4`, which takes half the update rate at 800 MHz in a smaller outline of its
own (section Four-lane derivative). Release 3.2 mends the match unit's full rule, so that
an allocation that finds every entry OPEN closes the oldest one also with OPEN_LIMIT at
32 or more and AGE_LIMIT at 255, and lays out both blocks again from that RTL in
release 3.1's outlines, pins and floorplans.

![Cells by unit: the control band at the north, eight lane bands, the SRAM column and the pins](doc/layout_units.png)

The picture shows the routed layout of release 3.2 (run r58, equal to the release's)
without its wiring, each cell coloured by its unit: the control band along the north
edge, the eight lane bands below it, the register-file column at the west with the
ingress logic in front of it, the 54 groups of spare cells in pink, and the pins on all
four edges. The routed layout with its wiring is `doc/layout.png`, and the placement
`doc/layout_placed.png`.

The specification is `doc/plan.rst` (floorplan, spare cells, clocking, pipeline, power,
speed grades) and `doc/interface.rst` (ports, registers, ordering). The review table is
`doc/design_review.rst`, the model checks are in `doc/model_check.rst`, what chip
integration receives is in `doc/integration.rst`, and the flow runs are in `runs/`.

## Releases

A release is a commit of this branch. Tags are not part of what integration receives,
so each release is named by its commit, and `git tag -a v3.2 4d6762b -m "Flagfish-AMO
release 3.2"` (likewise v1.0 at bc76457, v1.1 at 3324656, v1.2 at 4454baf, v2.0 at
1f89291, v2.1 at 5c96eca, v3.0 at 7136626 and v3.1 at b1ab0cd) sets the tag on a
checkout.

| Release | Commit | What changed | Runs | Verdict |
|---|---|---|---|---|
| 1.0 | bc76457 | first release | r13 (`make signoff`, record), r14 (`make release`), clean checkouts | SIGNOFF PASS, 13 of 13 faults caught, views check pass |
| 1.1 | 3324656 | spare cells and decap in the base layers, spare check, spare list in the hand-off | r16 (`make signoff`, record), r17 (`make release`), one clean checkout | SIGNOFF PASS, 14 of 14 faults caught, record matched, views check pass |
| 1.2 | 4454baf | STATUS bit 31 (ERRORS) as a metal-only patch on 1.1's spares, mask list in the hand-off | r21 (`make signoff`, record), r22 (`make release`), one clean checkout | SIGNOFF PASS, 18 of 18 faults caught, record matched, views check pass |
| 2.0 | 1f89291 | base-layer respin from 1.2's RTL with ERRORS in the sources, closed at 900 MHz and signed off at 900 and 800 MHz on one layout, spare flops on `apb_clk` | r26 (`make signoff`, record), r27 (`make release`), one clean checkout | r26: SIGNOFF PASS in both grades, record matched, views check pass; r27: SIGNOFF PASS in both grades with the release bars, 16 of 16 faults caught in each, record matched, views check pass in both grades |
| 2.1 | 5c96eca | base-layer respin of 2.0 for power: each register file's read and write clock gated by its port's enable, the age registers gated, 33.4 mW at 900 MHz and 30.0 mW at 800 MHz (2.0: 52.8 and 47.2 mW), in 2.0's outline and pins | r32 (record, working copy), r34 (`make signoff`), r35 (`make release`), one clean checkout | r34: SIGNOFF PASS in both grades, record unchanged, views check pass; r35: SIGNOFF PASS in both grades with the release bars, 17 of 17 faults caught in each, record matched, views check pass in both grades |
| 3.1 | b1ab0cd | base-layer respin of the derivative: the response slots' data and the first pass's registers moved into the lane bands beside their pins and the unnamed address compare into the control band (3,480 nets across the lane/control edge to 1,338), hold at FF closed at +11.95 ps, 27.09 mW, LEF equal to 3.0's, the other views reissued; the eight-lane block's layout is release 2.1's byte for byte | r53 (working copy), r54 (DRC draws), r55 (`make signoff` at 0e62236, record), r56 (`make signoff`), r57 (`make release`), one clean checkout | r56: SIGNOFF PASS for all three configurations, record unchanged, views checks pass; r57: SIGNOFF PASS for all three with the release bars, 18 of 18 faults caught at each grade of the eight-lane block and 21 of 21 at the derivative, record matched, views checks pass |
| 3.2 | 4d6762b | base-layer respin of both blocks from the mended match unit: an allocation that finds every entry OPEN closes the oldest by the full rule, also with OPEN_LIMIT at 32 or more and AGE_LIMIT at 255 (up to 3.1 such a block stopped for good); LEFs equal to 3.1's, the other views reissued | r58 (layouts, working copy), r59 (`make signoff` at 007e38e, record), r60 (DRC draws), r61 (`make signoff`), r62 (`make release`), one clean checkout | r59: SIGNOFF PASS for all three configurations, record renewed, views checks pass; r61: SIGNOFF PASS for all three, record unchanged, views checks pass; r62: SIGNOFF PASS for all three with the release bars, 18 of 18 faults caught at each grade of the eight-lane block and 21 of 21 at the derivative, record matched, views checks pass |
| 3.0 | 7136626 | the four-lane derivative `flagfish_amo_l4` in its own outline at 800 MHz, 27.45 mW, views under its own cell name; the eight-lane block's layout is release 2.1's byte for byte | r46 (record, working copy), r47 (`make signoff`, at 5e4e47d), r48 (`make release`, stopped on one fault), r50 (`make release`), r49 (DRC draws), one clean checkout | r47: SIGNOFF PASS for all three configurations, record unchanged, views checks pass; r50: SIGNOFF PASS for all three with the release bars, 18 of 18 faults caught in each, record matched, views checks pass |

Release 3.2 is commit 4d6762b, built in a clean checkout of that commit into an empty
build folder. `make signoff` (r61, 76 minutes) built both levels from the RTL with r58's
final DEFs byte for byte (`check-final-def`), passed our own checks and gave SIGNOFF PASS
for `flagfish_amo_900`, `flagfish_amo` and `flagfish_amo_l4` (29 checks each with the
die-area goal), `Mask list: PASS` against release 2.0, VIEWS CHECK PASS in all three and
RENAMED VIEWS PASS, and left the record unchanged (`runs/r61_signoff_excerpt.txt`).
`make release` (r62, 48 minutes) after it in the same folder gave SIGNOFF PASS with the
release bars for all three configurations (31 checks each), 18 of 18 planted faults
caught at each grade of the eight-lane block and 21 of 21 at the derivative, the record
matched and the rename and views checks passing (`runs/r62_release_excerpt.txt`). CI
(`bash .ci/run`) passed at 4d6762b in a clean clone with an empty HOME in 13 minutes.
Sign-off's DRC checks 36 windows a draw; with the release's draws and seed draws on the
same layouts (r60) every one of the 128 eight-lane windows and the 112 derivative windows
has been checked once and passed (`runs/drc_windows_r60.csv`,
`runs/drc_windows_l4_r60.csv`).

The release is built from the RTL of 16885d8 with the layouts of r58. r59, `make signoff
SIGNOFF_JOBS=8` in a clean checkout of 007e38e into an empty build folder (95 minutes),
built both levels with r58's final DEFs byte for byte (`check-final-def`: eight lanes
MD5 `c74f1438758b98368fcfdaa59d184449`, derivative `8c99cffd8d2a9a9a7eb06f6be28b4751`),
ran our own checks (the full buffer test among them) and gave SIGNOFF PASS for
`flagfish_amo_900`, `flagfish_amo` and `flagfish_amo_l4` (29 checks each with the
die-area goal), `Mask list: PASS` against release 2.0 (26 layers differ, 17 equal),
VIEWS CHECK PASS in all three and RENAMED VIEWS PASS; it wrote the record of all three
(`runs/signoff.csv`, `runs/r59_signoff_excerpt.txt`). CI (`bash .ci/run`) passed at
007e38e in a clean clone with an empty HOME in about 20 minutes. The run record is
`runs/r58_r62_release_3_2.rst`.

Release 3.1 is commit b1ab0cd, built in a clean checkout of that commit into an empty
build folder; it adds to 0e62236, whose layout and views it ships, the derivative's
record from r55 and documents. `make signoff` (r56, 91 minutes) built both levels from
the RTL: the eight-lane block with release 2.1's final DEF byte for byte
(`check-final-def`), SIGNOFF PASS for `flagfish_amo_900` and `flagfish_amo`, `Mask list:
PASS` against release 2.0 and VIEWS CHECK PASS for both grades; then the derivative with
the final DEF of r53 and r55 (MD5 `efb406a7a467e532c68a7057d598e43e`), our own checks
passing, SIGNOFF PASS for `flagfish_amo_l4` with 29 checks and the die-area goal,
RENAMED VIEWS PASS and VIEWS CHECK PASS; the record was unchanged in all three
(`runs/r56_signoff_excerpt.txt`). `make release` (r57, 58 minutes) after it in the same
folder gave SIGNOFF PASS with the release bars for all three configurations, 18 of 18
planted faults caught at each grade of the eight-lane block and 21 of 21 at the
derivative, the record matched, and the rename and views checks passing
(`runs/r57_release_excerpt.txt`). r55, `make signoff` of 0e62236 in another clean
checkout, wrote the derivative's record (`runs/r55_signoff_excerpt.txt`). Sign-off's DRC
checks 36 of the derivative's 112 windows a run; with r53's draw and eleven seed draws on
the same layout (r54) every window has been checked once and passed
(`runs/drc_windows_l4_r54.csv`). CI (`bash .ci/run`) passed at b1ab0cd in a clean
clone with an empty HOME in 19 minutes. Releases 3.0 and earlier stay buildable from
their commits: af63ef2's flow rebuilt release 3.0's derivative layout with its final DEF
byte for byte (`runs/r51_r54_lane_edge.rst`).

Release 3.0 is commit 7136626, built in a clean checkout of 5e4e47d into an empty build folder. `make
signoff` (r47, 91 minutes) built both levels from the RTL: the eight-lane block with
release 2.1's final DEF byte for byte (`check-final-def`) and its netlist unchanged,
SIGNOFF PASS for `flagfish_amo_900` and `flagfish_amo`, `Mask list: PASS` against release
2.0 and VIEWS CHECK PASS for both grades; then the derivative with r46's final DEF, our
own checks passing, SIGNOFF PASS for `flagfish_amo_l4` with 29 checks and the die-area
goal, RENAMED VIEWS PASS and VIEWS CHECK PASS. The flow's timing equalled sign-off's in
all three (0.00 ps apart), and the record of all three came out unchanged. `make release`
after it (r48) failed one planted fault, `clock_gate_test_off`: in the copy that sign-off
makes for a fault, the scan check's inner make rebuilt the layout and checked a clean
netlist. Commit 7136626 fixes that rule and changes nothing else but documents; `make
release` of both levels at 7136626 in the same clone (r50) then gave SIGNOFF PASS with the
release bars for all three configurations, 31 checks each, nothing pending, 18 of 18
planted faults caught in each, the record matched, VIEWS CHECK PASS for all three and
RENAMED VIEWS PASS for the derivative. Sign-off's DRC checks 36 of the derivative's 112 windows a run; with r46's draw and
ten seed draws on the same layout (r49) every window has been checked once and passed
(`runs/drc_windows_l4.csv`). CI (`bash .ci/run`), with the derivative's path added, passed
at 5e4e47d (whose CI path equals 7136626's) in a clean clone with an empty HOME in 16.4 minutes
(`runs/r47_r50_release_3_0.rst`). Releases 2.1 and earlier stay buildable from their
commits, and r47 built release 2.0's merged layout from 1f89291 for the mask list.

Release 2.1 was built in a clean checkout of 5c96eca into an empty build folder. `make
signoff` (r34, 57 minutes with sign-off's DRC draws and CI sharing the cores) built the
layout from the RTL with a final DEF equal to r32's byte for byte, left the record
unchanged and gave SIGNOFF PASS for `flagfish_amo_900` and for `flagfish_amo`, 29 checks
passed each with the die-area goal, the flow's timing equal to sign-off's in both grades
(0.00 ps apart), our own checks passing, `Mask list: PASS` against release 2.0 and VIEWS
CHECK PASS against both grades' runs. `make release` (r35) after it in the same clone gave
SIGNOFF PASS for both grades with the release bars, 31 checks passed each, nothing
pending, all 17 planted faults caught in each and the record matched, then VIEWS CHECK
PASS against both grades' runs (36 minutes). Sign-off's DRC checks 36 of 128 windows a
run; with twelve further seed draws on the same layout (r36) every one of the 128 windows
has been checked once and passed, and `runs/drc_windows.csv` gives the draw that checked
each (`runs/r33_r36_release_2_1.rst`). CI (`bash .ci/run`) passed at 5c96eca in a clean
clone with an empty HOME in 9.4 minutes. A first clean checkout (r33), cloned where the
locked copy of the specification's limits and bench was out of reach, read sign-off's
`lock` check as not applicable and was stopped.

Release 2.0 was built in a clean checkout of 1f89291 into an empty build folder. `make
signoff` (r26, 134 minutes with other runs sharing the cores) built the layout from the
RTL with a final DEF equal to r25's byte for byte, wrote a record equal to the committed
one and gave SIGNOFF PASS for `flagfish_amo_900` and for `flagfish_amo`, 29 checks passed
each with the die-area goal, the flow's timing equal to sign-off's in both grades (0.00 ps
apart), our own checks passing, `Mask list: PASS` against release 1.2 and VIEWS CHECK PASS
against both grades' runs (`runs/r26_r27_release_2_0.rst`). `make release` (r27) after it in the same clone gave SIGNOFF PASS for `flagfish_amo_900` and for `flagfish_amo` with the release bars, 31 checks passed each, nothing pending, all 16 planted faults caught in each and the record matched, then VIEWS CHECK PASS against both grades' runs (74 minutes). Sign-off's DRC
checks 36 of 128 windows a run; with further seed draws on the same layout (r28)
every one of the 128 windows has been checked once and passed, and `runs/drc_windows.csv` gives the draw that checked each (`runs/r28_drc_draws.rst`). CI (`bash .ci/run`) passed at 1f89291 in a clean clone with an empty HOME in 14
minutes.

Releases 1.0 to 2.0 stay buildable from their commits (`git checkout 1f89291 && make
release`, likewise bc76457, 3324656 and 4454baf). r34 built release 2.0's layout from
1f89291 (`make release-2-0-layout`) with r26's final DEF, byte for byte. A sign-off run at one of those commits now meets
locked files that are newer than the commit (the 900 MHz limits and the bench with its
12th run), so its `lock` check fails; its other checks are unchanged. In r25's session
4454baf's `make eco-layout`, run in an export of that commit by `make release-1-2-layout`,
gave the final DEF of release 1.2 byte for byte (MD5 `de5e39e11fd37a4a92b1334ff1889107`,
the DEF that r21 built), after its own check that the rebuilt release 1.1 DEF equals
r16's (`runs/r25_closure_900.rst`).

## Targets and measured results of the eight-lane block

Figures come from run r59, `make signoff SIGNOFF_JOBS=8` in a clean checkout of 007e38e,
which built the layout from the RTL (final DEF equal to r58's in the working copy), ran
our own checks and then the whole sign-off run of each grade with `--record`
(`runs/signoff.csv`). Both verdicts are SIGNOFF PASS. Release 3.2's own runs at 4d6762b
(r61 `make signoff`, r62 `make release`) built the same final DEF and matched the record,
so the figures are theirs too. Release 3.1's figures (release 2.1's layout, r32) stand beside them where the respin
moved them. The register clock spread, the latest register and the macro clock pins come
from the flow's final timing report, which times sign-off's extraction in sign-off's
timer and equals its slack figures. The same layout serves both grades, so only the
period-dependent rows differ.

| Target | Limit | 900 MHz (`flagfish_amo_900`) | 800 MHz (`flagfish_amo`) |
|---|---|---|---|
| Power at TT, workload at the grade's period | at most 37 mW (900), 33 mW (800) | 33.4 mW, 24.8 mW of it in the macros (estimate); release 3.1: 33.4 mW | 30.0 mW, 22.3 mW in the macros; release 3.1: 30.0 mW |
| Setup slack, func, SS with OCV | >= 0, at 900 MHz at least release 2.0's +7.3 ps | +22.8 ps; release 3.1: +38.6 ps | +112.9 ps; release 3.1: +90.6 ps |
| Setup slack, shift, SS | >= 0 | +534.3 ps | +673.3 ps |
| Hold slack, both modes, FF | >= 0, and +10 ps kept for flat timing at the top | +11.9 ps; release 3.1: +12.0 ps | +11.9 ps |
| Clock insertion delay, SS | < 300 ps | 241 ps mean, 254 ps latest register | same |
| Register clock spread, SS | <= 35 ps | 26.5 ps (22.6 ps at FF); release 3.1: 25.0 ps | same |
| Macro clock pins, gated by the port's enable | every pin, our own checks | 12 of 12, traced after the tree and on the routed database, and every edge checked on the workload | same |
| Macro clock pins, window | 215 to 260 ps at SS, 120 to 156 ps at FF | 220.4 to 227.9 ps at SS, 123.3 to 137.1 ps at FF | same |
| Port registers around the mean, SS | <= 5% of the period | 13.1 ps (limit 55.6 ps) | 13.1 ps (limit 62.5 ps) |
| Clock slew, TT | < 60 ps | 18.3 ps at most over the clock pins (sign-off), 25.3 ps at the macro clock pins | same |
| Static IR drop per rail | <= 3% | VDD 1.43%, VSS 1.24% | VDD 1.28%, VSS 1.11% |
| Leakage at TT | reported | 0.85 mW, 0.77 mW of it in the macros | same |
| SLVT cells' part of the power at TT | reported | 0.17 mW (0.5%), 0.012 mW of it leakage | 0.16 mW (0.5%) |
| Die area (goal) | <= 11,818 um2 | 11,817 um2 (77.328 x 152.820 um), release 2.0's outline | same |
| Router violations, DRC, LVS | 0 | 0, pass, pass | same |
| DRC windows over the release's draws | all 128 | 128 of 128 (r59's draws and 13 seed draws, r60), all passing | same layout |
| Distinct update rate | 1000 / kcycle | 1000 | 1000 |
| Same-address update rate | 250 / kcycle | 254 | 254 |
| Cells | <= 100,000 | 37,483 synthesized, 45,843 in the final netlist, 734 of them spares | same |
| SLVT share | <= 32% | 2.4% (1,087 of 45,843 cells, our count) | same |
| Utilization, core | start 54% | 68.1% routed | same |
| Spare cells | 1 to 2% of the cells, reach 20 um | 734 (1.60%), reach 16.4 um, APB registers within 10.1 um of an APB spare | same |
| Scan chains | 15 on core_clk + 1 on apb_clk | 16 chains shift clean through the final netlist, ERRORS on a chain | same |
| Mutants | 85% of 30, 70% of 20 in control | 29/30 (97%), 19/20 (95%) | same |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | same |
| Hand-off views against the layout | our own check, per grade | pass, slack within 1.46 ps of sign-off, arcs within 0.52 ps | pass |

The design is flat, so the sign-off command's timing is the flat timing. Power and drop
rest on the register file's clock-pin figure from its Liberty plus the limits' array
estimate (2.25 mW a macro at 900 MHz, 2 mW at 800 MHz).

## Four-lane derivative (`flagfish_amo_l4`)

`flagfish_amo_l4` is the same RTL with four merge lanes (the design file
`designs/flagfish_amo_l4.json` sets `FLAGFISH_LANES` to 4), for a switch whose
memory-facing ports take half the update bandwidth. It takes one request per two cycles
to distinct addresses and one every four cycles to a single address, at `core_clk`
800 MHz (1.25 ns), in an outline of its own, 70.416 x 138.780 um. Its views carry the cell
name `flagfish_amo_l4`, so it can sit in one library with the eight-lane block. One flow
builds both: `make ... LEVEL=flagfish_amo_l4` builds the derivative in `build/flow_l4`
with the settings of `flow/levels/flagfish_amo_l4.tcl` over `flow/config.tcl`
(`flow/levels.mk`).

![The derivative by unit: the control band at the north, four lane bands, the register files in pairs and the pins](doc/layout_units_l4.png)

The picture shows the derivative's routed layout of release 3.2 (run r58, equal to the
release's) without its wiring: the control band along the north edge, four lane bands
below it, the six register files in two columns of three, macro j beside macro j + 3
since they feed the same lanes, the ingress logic west of them, the write-back's response
slots and first pass in a strip at the east end of each lane band, beside their pins,
and the 42 spare groups in pink. The routed layout with its wiring is
`doc/layout_l4.png`. The plan derives its size, outline, bands, pins, grid, spares and
power in section Derivative: four lanes, and release 3.1's move in section Derivative:
the lane edge; the choice of the macro pairs over one column is in
`runs/r37_macro_arrangement.rst`.

Release 3.1 counted the nets across the edge between the lane bands and the control band
on release 3.0's layout: 3,480, of them 1,039 memory data that left the lane bands only to
come back and 1,254 between the match unit's entry registers and its address compare,
which synthesis had named after no unit and placement had put below the edge. The
response slots' data and the first pass's registers now stand in one region a lane band
beside their pins (elements k and k + 4 in band k), and the compare joins the control
band, both found by connectivity (`flow/lane_edge.tcl`). On release 3.1's layout 1,338
nets crossed, none of them slot or first-pass data, and the global route's overflow along
the edge fell from 3,755 to 12 (`runs/r51_r54_lane_edge.rst`). On release 3.2's layout
(r58) 961 nets cross, none of them slot or first-pass data, and the overflow is 800 in
the core and 7 within 3 um of the edge (`make edge-crossings LEVEL=flagfish_amo_l4`).
The outline, pins and abstract are release 3.0's; every other view changed (integration
notes, sections Release 3.2 and Four-lane derivative).

### Targets and measured results of the derivative

Figures come from r59, `make signoff` of 007e38e in a clean checkout, the derivative's
whole sign-off run with `--record` on the layout that the flow builds (final DEF MD5
`8c99cffd8d2a9a9a7eb06f6be28b4751`, equal to r58's in the working copy), and from the
flow's final timing on sign-off's extraction for the clock rows. Its verdict is SIGNOFF
PASS, 29 checks with the die-area goal. Release 3.2's own runs at 4d6762b (r61, r62)
built the same final DEF and matched the record. Release 3.1's figures (r55) stand beside
them.

| Target | Limit | `flagfish_amo_l4` at 800 MHz, release 3.2 | Release 3.1 |
|---|---|---|---|
| Lanes, from CONFIG | 4 | 4 (`FIGURE lanes 4`) | same |
| Distinct update rate | >= 500 / kcycle | 500 | same |
| Same-address update rate | >= 250 / kcycle | 254 | same |
| Die area (goal) | <= 9,773 um2 | 9,772 um2 (70.416 x 138.780 um), 53.7% at the start | same |
| Nets across the lane bands' north edge, global route | no slot or first-pass data net | 961, none of them slot or first-pass data; overflow within 3 um of the edge 7 | 1,338; 12 |
| Power at TT, four-lane workload at 1.25 ns | <= 28 mW | 26.84 mW, 19.80 mW of it in the macros (estimate) | 27.09 mW |
| Setup slack, func, SS with OCV | >= 0 | +107.7 ps | +73.3 ps |
| Setup slack, shift, SS | >= 0 | +726.9 ps | +603.1 ps |
| Hold slack, both modes, FF | >= 0, and +10 ps kept for the top | +11.5 ps | +11.95 ps |
| Clock insertion delay, SS | < 300 ps | 235.4 ps mean, 251.6 ps latest register | 227.8 ps, 246.8 ps |
| Register clock spread, SS | <= 35 ps | 28.4 ps over the registers in the flow's report (20.8 ps at FF); sign-off's clock skew 32.0 ps | 32.0 ps (25.3 ps at FF) |
| Port registers around the mean, SS | <= 5% of the period | 11.9 ps (limit 62.5 ps) | 12.0 ps |
| Macro clock pins, gated by the port's enable | every pin, our own checks | 12 of 12 traced after the tree and on the routed database; every edge checked on the final netlist's workload and random run | same |
| Macro clock pins, window | 215 to 260 ps at SS, 120 to 156 ps at FF | 220.9 to 230.1 ps at SS, 127.2 to 134.3 ps at FF | 227.6 to 242.3, 127.1 to 141.1 ps |
| Clock slew, TT | < 60 ps | 29.5 ps at most over every clock pin (sign-off), 21.4 ps at the macro clock pins | 28.1 ps, 21.8 ps |
| Macro paths, SS | reported | read data +176.9 ps, address path +625.5 ps, 403 hold cells at the macro inputs | +142.5, +526.7 ps, 458 |
| Static IR drop per rail | <= 3% | VDD 1.27% (8.9 mV), VSS 1.20% (8.4 mV) | same |
| Router violations, DRC, LVS | 0 | 0 in the main route and in the hold ECO, pass, pass | same |
| DRC windows over the draws | all 112 | 112 of 112 (r59's draw and 8 seed draws, r60), all passing | 112 of 112 |
| Cells | <= 58,000 | 28,939 synthesized, 36,452 in the final netlist | 28,988, 37,004 |
| SLVT share | <= 32% | 1.5% (546 of 36,452 cells, our count) | 1.1% |
| Utilization | start 54% | 63.2% placed, 68.5% routed; lane edge regions 48.2 to 49.1% placed, 56.6 to 61.1% routed | 63.3%, 68.8% |
| Spare cells | 1 to 2% of the cells, reach 20 um | 566 (1.55%), reach 19.7 um, APB registers within 6.5 um of an APB spare flop | 566, 19.7 um |
| Scan chains | 15 on core_clk + 1 on apb_clk | 16 chains shift clean through the final netlist | same |
| Mutants | 85% of 30, 70% of 20 in control | 29/30 (97%), 19/20 (95%) | same |
| Coverage | 90% lines and branches | 100% lines, 100% branches | same |
| Hand-off views | LEF equal to 3.1's, the rest reissued, rename check, views check | LEF equal line for line; RENAMED VIEWS PASS (GDS by XOR of every layer), VIEWS CHECK PASS (slack within 0.34 ps, arcs within 0.61 ps) | -- |

## RTL freeze

The RTL was frozen at commit e78eace for release 1.0 (`runs/r11_freeze_outline_signoff.rst`),
which fixed the outline at 54% starting utilization: a core of 75.168 x 150.660 um in a
die of 77.328 x 152.820 um. Release 2.0 keeps that outline and changes the RTL in three
places: release 1.2's ERRORS flag, folded into `rtl/flagfish_regs.sv`, and two changes at
the M stage for 900 MHz, a copy of the skid select for the payload muxes
(`rtl/flagfish_ingress.sv`) and the entry counts selecting among precomputed sums
(`rtl/flagfish_match.sv`), both from r24's placement report (`doc/plan.rst`, section
Speed grades). Release 2.1 adds clock gates for power alone: one on each register file's
read and write clock, enabled by that port's registered enable (`rtl/flagfish_store.sv`,
`rtl/flagfish_sram.sv`), and two on the match unit's age counters and age matrix
(`rtl/flagfish_match.sv`), from the power report of release 2.0 (`runs/r29_r31_power_recovery.rst`).
Release 3.0 changes one line of the top for the derivative: the default of `LANES` comes
from the define `FLAGFISH_LANES` when a design file gives it, and is 8 otherwise, so the
eight-lane netlist is unchanged. Release 3.2 changes one line of the match unit: the full
rule also holds while every entry is OPEN and a request at M waits to allocate
(`rtl/flagfish_match.sv`), so that a full buffer with OPEN_LIMIT at 32 or more and
AGE_LIMIT at 255 still writes back; `make check-full-buffer` is its directed test. The
bench is the locked one and passes them unchanged. Coverage runs in CI.

## Closed

- Specification, review table (R1 to R19, F1 to F3, C1, G1, P1, D1 to D7, E1 to E13 and
  H1 to H3), Murphi models of the messages and of the M-to-W pipeline (the extended
  pipeline model: 3,388,958 states, no error; the message model also with the full and
  age rules off, liveness proved), bit-exact reference model and vectors.
- RTL at `LANES` = 8; bench with 12 runs passing in Verilator and in the four-state
  simulator, and at `LANES` = 4, equal to the locked copy.
- Release 3.2's full buffer: the full rule's term for every entry OPEN with an allocation
  waiting, its directed test at both lane counts in both simulators (`make
  check-full-buffer`, in CI and in `make signoff`), which fails on release 3.1's RTL, and
  the message model's rules-off run, whose liveness fails with release 3.1's rule.
- Both speed grades on one layout: one functional SDC whose period (`CORE_PERIOD`) and
  port budgets (shares of the period) follow the grade, the shift SDC unchanged, one
  sign-off configuration a grade, and the bench's workload at each grade's period.
- Flow to GDS at 1.111 ns: synthesis, floorplan, scan swap and stitching, placement,
  spare cells, clock tree with leaf levelling, decap and fill, routing on M1 to M7, a hold
  ECO on the routed extraction that also levels early leaves, DEF, merged GDS, and a final
  timing report of both grades that equals sign-off's (`runs/r25_closure_900.rst`).
- Spare cells for metal-only fixes: 54 groups over the whole core, two of them with spare
  flops on `apb_clk` in the control band beside the APB unit, tied, open, fixed and kept
  from repair, with a spare list in the hand-off. The metal-only ECO stage stays in the
  flow for a later fix on this layout (`make eco-layout ECO_SPARE_PATCH=FILE`, with the
  base database and patch as inputs; `doc/integration.rst`, section Metal-only fixes); at
  `LEVEL=flagfish_amo_l4` its source copy takes the derivative's design file and its
  synthesis the derivative's defines (a dry run is in `runs/r58_r62_release_3_2.rst`).
- Power recovery: every register file's read and write clock gated by its port's
  registered enable, and the age counters and matrix gated, which takes the power at TT
  under the workload from 52.8 to 33.4 mW at 900 MHz and from 47.2 to 30.0 mW at 800 MHz.
  The clock tree stage hangs each macro clock gate on the register tree at its pin and
  traces every macro clock pin through its own buffer and gate to `core_clk`, with the
  enable from that macro's port enable register; the routed check repeats the trace, and
  the final timing holds every pin to its window at SS and FF and its edge at TT.
- Our own checks on the final layout (`make signoff`): floorplan and slice regions
  after placement and after routing, the macro clock trace, band utilization, SLVT share,
  reset X, the error flag test, the full buffer test, scan shift, spares, and the macro
  clock edges on the final netlist's workload and a random run (`make check-macro-clocks`, on the RTL in CI). Each
  has a planted fault that turns it from passing to failing at a release, but the macro
  clock trace, which fails on release 2.0's layout (`runs/r29_r31_power_recovery.rst`).
- Hand-off views (`make handoff`): GDS, LEF abstract (equal to release 2.0's line for
  line), Liberty models at SS, TT and FF, netlists, SPEF, one stand-alone SDC per mode and
  grade, the slice script, the spare list, and the mask list against release 2.0's merged
  layout (`make release-2-0-layout` builds it from 1f89291), with our own views check
  against each grade's sign-off run. The LEF and the models are committed in `views/` and
  compared by sign-off.

- The four-lane derivative (`flagfish_amo_l4`), from the same sources and flow by level
  (`flow/levels.mk`, `designs/flagfish_amo_l4.json`, `flow/levels/flagfish_amo_l4.tcl`):
  its outline fixed from its first synthesis, the macros in pairs chosen over one column
  at the clock tree stage (`runs/r37_macro_arrangement.rst`), pins by lane on the east
  edge and in bit order on the west, the M9 straps under every pad over the die with a
  planted fault, a spare plan for its taller lane bands, the slew repair and the ECO's
  keep-out that close it at 1.25 ns (`runs/r38_r45_derivative_closure.rst`), SIGNOFF PASS
  with its record (r46), and its views under its own cell name with the rename check and
  the views check. Each level's layout is checked against its release 3.2 DEF (r58) at
  every `make signoff` and `make release`.
- Release 3.1's lane edge: the crossing count by unit pair with its check that no slot or
  first-pass data net crosses (`make edge-crossings`), the move by element and by
  connectivity into regions sized from their cells, the floorplan check over the regions
  with three planted faults, the clock gates placed at their registers and reported
  against the register mean, hold read after the tree stage at the moved registers, the
  ECO's hold, slew and hold steps with the worst endpoint and new cells by region, hold
  at FF +11.95 ps at every endpoint (the open row of release 3.0 is closed), the views
  reissued with the LEF unchanged and the integration notes' list of what changed for the
  top (`runs/r51_r54_lane_edge.rst`).

## Open and known weaknesses

- Setup at 900 MHz is +22.8 ps at SS (release 3.1: +38.6 ps), at the match unit's open
  count: the full rule's new term waits for the M-stage hit, and the count picks its sum
  from the close. The next paths are the ingress skid slices' gate enables (+29.7 ps) and
  `u_writeback.mem_rsp_ready` (+37.2 ps). No change aimed at the open count was made; the
  grade keeps release 2.0's +7.3 ps with 15.5 ps over.
- The macro clock pins arrive at 220.4 to 227.9 ps at SS, 5.4 ps inside the window's early
  bound, because the stage hangs the gates before the leaf levelling and the first
  legalization, which moved them 10 to 15 ps earlier than its estimate. The window was
  widened downwards in r31; an earlier macro clock only costs the address path into the
  macros, which has +491 ps at 900 MHz.
- No mutant of the full rule's new term was drawn by sign-off's mutation run; the directed
  full buffer test is what fails without the term (release 3.1's RTL).
- No mutant of the new clock gates was drawn by sign-off's mutation run. A gate held open
  changes power alone and no port, so such a mutant would survive at the ports; the
  macro clock check on the workload is what catches it (its planted fault holds one gate
  open).
- Two mutants survive and make no difference at the ports within the specified modes:
  reset stage 2 in the flush-pending logic (a flush can only be taken in the first
  cycle of a reset, and the reset must be held for at least 4 cycles), and the APB
  write data register loading without `issue` (the core reads it within 3.75 ns of the
  APB edge that loads it, and the next load is 10 ns later).
- The register file has a typical-only timing model and its power is its clock pins'
  Liberty figure plus the estimate that the limits add, so macro path slacks, power and
  drop are estimates. The macros make up 74% of the power figure at 900 MHz, 54% of it
  the limits' array estimate.
- Hold at FF is +11.9 ps. It keeps 10 ps for the 4 to 6 ps that flat timing at the top
  has read worse than a block alone, with 1.9 ps over.
- In scan shift the macro clock gates are open, so the register files take writes of
  shift data and lose their contents; the block needs a reset after a scan test.
- The macro clock check on the workload sees every macro with the same enables, since a
  request's word spans all six macros, so it would miss a gate enable swapped between two
  macros; the clock tree stage's trace, which holds each gate to its own macro's enable
  register, is what catches that. The check runs without delays, so gated-clock timing
  and glitches are left to the timing checks. The workload has no isolated access, so
  the check adds the bench's first random run for those. The trace itself has no planted
  fault at the release; it was seen to fail on release 2.0's layout.
- The metal-only ECO stage has not run on release 3.2's layouts; no fix has been needed.
  Its derivative path is shown by a dry run only.
- The derivative's global route overflows its adjusted capacity by 800 (release 3.1:
  913), 737 of it in two strips across the lane bands (x = 33 to 39 and 45 to 48 um),
  where the slot data run west to the lanes' X0 select beside the macros' read data, and
  57 at x = 54 to 57 um; the main route and the ECO left no marker, but a later metal fix
  in those strips has less room.
- The derivative's slot select is merged by synthesis into the lanes' X0 input cells,
  which stay with the lanes; only the registers and the first pass's inverters moved.
- The derivative's macros are clocked 5 to 15 ps before its registers' mean (220.9 to
  230.1 ps against 235.4 ps at SS; release 3.1: about 10 ps after it), with 403 hold
  cells at the macro inputs (3.1: 458, 3.0: 261) and the address path at +625.5 ps.
- The derivative's power is 26.84 mW against 28 mW, 1.2 mW over the plan's first
  estimate.
- The derivative's crossing count takes a net's pins on both sides of the edge, not its
  routed wires, and follows repair buffers by name; 47 scan links still cross on release
  3.2's layout (3.1: 93 between the moved registers and the control band), since the
  chains are stitched by place.
- The band rebalance after the move is none: any band edge moved by a row would put about
  two of a lane's memory pins beside the next band, and the LEF stays release 3.0's. The
  lane bands route at 65.2 to 67.6% against the control band's 65.5% (r58).
- The first sign-off run on r51's folder was not valid (a stage script changed while its
  own checks ran); r53's and the release's runs replace it.
- At four lanes each macro is read once a request, so the macro clock check asks only
  for isolated reads there; back-to-back reads do not occur at that level.
- The hold ECO's repair runs in the place-and-route program's timer, which reads setup
  apart from sign-off's timer. Every reported figure comes from sign-off's timer or from
  the final timing report in the same timer.
- The 800 MHz grade's ingress budget is 812.5 ps, 65% of 1.25 ns rounded up to 0.1 ps,
  0.5 ps more outside the block than the specification's 812 ps.
- The spares' reach is measured centre to centre, not along routes.
- There is no dynamic drop check, so the decap is sized by the free space and its effect
  on droop is not measured.
- The timing models take one set for both grades, written from the 900 MHz grade's
  constraints; the writer puts no period or port budget into a model.
- A release cannot write the record (`signoff run --release --record` is refused), so the
  record comes from a `make signoff` run and the release run compares with it.

## Tools

The project needs the `signoff` command (version 1.6d); only SIGNOFF PASS is signed off.
Synthesis, placement and routing, simulation and equivalence run with the tools named in
`tools/README.rst`, with their versions and which tool runs each step. Open tools make the
extraction, the final timing report, the pictures, the GDS merge, the mask list's layer
XOR and the map of sign-off's DRC windows, for the reasons given there.

## Commands

    bash .ci/run          # the test command: make ci (function, coverage, mutants, flow to
                          # legal placement at 900 MHz with the outline goal, equivalence,
                          # early, floorplan, scan shift, spare and error flag checks, then
                          # the same path for the derivative at four lanes)
    make final            # the flow to DEF and GDS at 1.111 ns, with the hold ECO and the
                          # final timing of both grades, in build/flow
    make signoff          # the layout, our own checks, the whole sign-off run of both
                          # grades with --record, then the hand-off views and their check
    make release          # as make signoff, with the release bars and the planted faults
    make handoff          # the hand-off views, the mask list against release 2.0 and the
                          # views check of both grades
    make check-macro-clocks   # every macro clock edge against its port's enable on the
                          # final netlist's workload and a random run
    make release-2-0-layout   # release 2.0's merged layout, built from 1f89291
    make views            # copy the built LEF and models into views/ after a layout change
    make release-1-2-layout   # release 1.2's merged layout, built from 4454baf
    make eco-layout ECO_SPARE_PATCH=FILE [ECO_BASE=DIR] [ECO_RTL_PATCH=FILE]
                          # a metal-only fix on the final database, in build/eco
    make edge-crossings LEVEL=flagfish_amo_l4
                          # the nets across the lane bands' north edge by unit pair, the
                          # overflow along it, and the check that no slot or first-pass
                          # data net crosses (EDGE_STAGE=place for the placement)
    make drc-windows DRC_DRAWS="LABEL=FOLDER ..."
                          # which of the DRC windows sign-off's draws have checked
    make TARGET LEVEL=flagfish_amo_l4
                          # the same targets for the four-lane derivative, in build/flow_l4,
                          # build/checks_l4 and build/handoff_l4; make signoff and make
                          # release run both levels in turn
