# Flagfish-AMO

Flagfish-AMO is the floating-point atomic reduction proxy of a pooled-memory switch
port. It takes FP32 and BF16 add, minimum and maximum updates on 32-byte lines, merges
updates to the same line in a 32-entry buffer with eight merge lanes, and writes each
merged line back to the memory pool with a locked read and a write. It is one flat
level, `flagfish_amo`, on ASAP7 with `core_clk` at 1.25 ns (800 MHz) and `apb_clk` for
its registers, with six 32x46 register-file macros in one column. Release 1.2 adds a
sticky error flag to STATUS as a metal-only change on release 1.1's spare cells.

![Cells by unit: the control band at the north, eight lane bands, the SRAM column and the pins](doc/layout_units.png)

The picture shows the routed layout of run r15 without its wiring, each cell coloured by
its unit: the control band along the north edge, the eight lane bands below it, the
register-file column at the west with the ingress logic in front of it, the 52 groups of
spare cells in pink, and the pins on all four edges. The routed layout with its wiring is
`doc/layout.png`, and the wires of release 1.2's patch over the spares that it uses are in
`doc/layout_eco.png`.

The specification is `doc/plan.rst` (floorplan, spare cells, clocking, pipeline, power)
and `doc/interface.rst` (ports, registers, ordering). The review table is
`doc/design_review.rst`, the model checks are in `doc/model_check.rst`, what chip
integration receives is in `doc/integration.rst`, and the flow runs are in `runs/`.

## Releases

A release is a commit of this branch. Tags are not part of what integration receives,
so each release is named by its commit, and `git tag -a v1.2 4454baf -m "Flagfish-AMO
release 1.2"` (likewise v1.0 at bc76457 and v1.1 at 3324656) sets the tag on a checkout.

| Release | Commit | What changed | Runs | Verdict |
|---|---|---|---|---|
| 1.0 | bc76457 | first release | r13 (`make signoff`, record), r14 (`make release`), clean checkouts | SIGNOFF PASS, 13 of 13 faults caught, views check pass |
| 1.1 | 3324656 | spare cells and decap in the base layers, spare check, spare list in the hand-off | r16 (`make signoff`, record), r17 (`make release`), one clean checkout | SIGNOFF PASS, 14 of 14 faults caught, record matched, views check pass |
| 1.2 | 4454baf | STATUS bit 31 (ERRORS) as a metal-only patch on 1.1's spares, mask list in the hand-off | r21 (`make signoff`, record), r22 (`make release`), one clean checkout | SIGNOFF PASS, 18 of 18 faults caught, record matched, views check pass |

Release 1.2's layout is release 1.1's base layers with the patch in `eco/`. `make
eco-layout` builds it: it rebuilds release 1.1's final database from the frozen sources,
checks that its DEF equals the one that release 1.1's run r16 built, byte for byte, applies
the spare patch `eco/errors_flag.spares` (seven spares and one moved input), routes the 16
changed nets on M2 to M4 with every other wire held, and writes the final DEF and GDS. No
cell is added, removed, moved or resized. The RTL and bench change of the same release is
`eco/errors_flag.patch`, which make applies to a copy of the frozen sources in
`build/eco/source`. `make signoff` and `make release` sign off this layout, with
`[frozen]` holding release 1.1's ports, pins, outline, placement, base layers, clock tree
and every layer from V4 up. The masks that change are V1, M2, V2, M3, V3 and M4
(`doc/integration.rst`, section Release 1.2).

Release 1.2 was built in a clean checkout of 4454baf into an empty build folder: `make
signoff` (r21, 32 minutes) rebuilt release 1.1's final DEF byte for byte, patched it, wrote
a record equal to the committed one and gave SIGNOFF PASS, and `make release` after it
(r22, 16 minutes) gave SIGNOFF PASS with 32 checks passed, `frozen` passing against
release 1.1, nothing pending, all 18 planted faults caught, the record matched and the
committed views equal to the built ones, then VIEWS CHECK PASS
(`runs/r21_r22_release_1_2.rst`). A first pair at 14957a1 (r19, r20) had failed two planted
faults, whose expected text make's echo also printed in the passing run; they now expect
text that only a failing run prints. The commits after 4454baf change only documents and
records.

A full build from release 1.2's RTL, as a base-layer respin would make, is what CI runs:
synthesis of the patched sources gives 37,251 cells with 8,913 registers (release 1.1's
synthesis: 37,108 and 8,912, by the same synthesis count), and the legal placement in the
frozen outline has 63.2% core utilization, the die-area goal met at 11,817 um2, and a
placement estimate of +87.0 ps setup and +11.0 ps hold (release 1.1's placement: +41.3
and +11.15 ps, rebuilt in r18). These are estimates before the clock tree and routing, from
CI's run at a288e52 (7.7 minutes, `make ci` in a clean clone), and the same again at
78a30ec (6.9 minutes). A respin changes the base
layers and so needs every mask again.

Release 1.1 was built in a clean checkout of 3324656 into an empty build folder: `make
signoff` (r16, 21 minutes) wrote a record equal to the committed one and gave SIGNOFF
PASS, and `make release` after it (r17, 14 minutes) gave SIGNOFF PASS with 31 checks
passed, nothing pending, all 14 planted faults caught and the committed views equal to
the built ones, then VIEWS CHECK PASS (`runs/r16_release_1_1.rst`). Releases 1.0 and 1.1
stay buildable from their commits: `git checkout bc76457 && make release` (or 3324656).

## Targets and measured results

Figures come from run r21, `make signoff SIGNOFF_JOBS=12` at 4454baf in a clean checkout,
which built release 1.1's layout from the RTL, applied the patch, ran our own checks and
then the whole sign-off run in both modes with `--record` (`runs/signoff.csv`,
`runs/r21_r22_release_1_2.rst`). Its verdict is SIGNOFF PASS. The
register clock spread comes from the flow's final timing report, which times sign-off's
extraction in sign-off's timer and equals its slack figures to 0.01 ps. Every figure of
the ports, the tree and the paths outside the patch is release 1.1's (r15 to r17).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS with OCV | >= 0 | +57.0 ps | r21 |
| Hold slack, both modes, all corners | >= 0 (+10 ps kept for flat timing at the top) | +11.8 ps (FF) | r21 |
| Paths through the patch | >= 0 | setup +668.9 ps (SS), hold +21.6 ps (FF) | r21 flow report |
| Clock insertion delay, SS | < 300 ps | 234 ps mean, 254 ps latest register | r21 |
| Register clock spread, SS | < 40 ps (35 ps kept) | 32.5 ps (24.8 ps at FF), the patch's flop inside the range | r21 |
| Port registers around the mean, SS | <= 62.5 ps | 13.1 ps | r21 |
| Clock slew, TT | < 60 ps | 24.5 ps | r21 |
| Static IR drop per rail | <= 3% | VDD 2.21%, VSS 1.90% (estimate: macro power from a typical-only model plus 2 mW each) | r21 |
| Die area (goal) | <= 11,818 um2 | 11,817 um2 (77.328 x 152.820 um) | r21 |
| Cells added, removed, resized, moved (goal of the patch) | 0 | 0, 0, 0, 0 | r21 |
| Nets rerouted by the patch | reported | 16, +84.4 um of wire on M2 to M4 | r21 |
| Base layers and layers V4 to M9 against release 1.1 | unchanged | unchanged (`frozen` 17 of 17) | r21 |
| Router violations, DRC, LVS | 0 | 0, pass, pass | r21 |
| Distinct update rate | 1000 / kcycle | 1000 | r21 bench |
| Same-address update rate | 250 / kcycle | 254 | r21 bench |
| Cells (planned 50,000; corrected in the plan to about 37,000) | <= 100,000 | 37,245 synthesized from 1.2's RTL, 45,871 in the final netlist, 728 of them spares | r21 |
| SLVT share | <= 32% | 2.1% of 45,871 cells | r21 final netlist |
| Utilization, core | start 54% | 53.8% at start, 68.3% routed (spares 0.8 points) | r21 |
| Spare cells | plan: 1 to 2% of the final cells, reach 20 um | 728 cells (1.6%), 7 used, reach 18.0 um over all, 22.7 um over the free AO22s | r21 |
| Decap | gaps before routing | 18,599 cells, 3,003 um2, 46.4 pF at TT | r15 (same cells) |
| Power at TT, workload | | 47.5 mW, of it 38.6 mW in the macros (estimate) | r21 |
| Scan chains | 15 on core_clk + 1 on apb_clk | 16 chains shift clean through the final netlist; the patch's register is off them (46 stuck-at faults, 38 need a sequential test) | r21 |
| Mutants | 85% of 30, 70% of 20 in control | 29/30 (97%), 19/20 (95%) | r21 |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | r21 |
| Hand-off views against the layout | our own check | slack within 0.8 ps of sign-off, model arcs within 0.5 ps, LEF pins equal the DEF | r21 |

The design is flat, so the sign-off command's timing is the flat timing.

## RTL freeze

The RTL is frozen at commit e78eace. Its synthesis gives 37,102 cells and 5,977.0 um2
of Liberty area with the macros, and it fixes the outline at 54% starting utilization:
a core of 75.168 x 150.660 um in a die of 77.328 x 152.820 um (`runs/r11_freeze_outline_signoff.rst`).
Coverage runs in CI from freeze on. The freeze was lifted once, for release 1.2's ERRORS
flag: its RTL and bench change is `eco/errors_flag.patch`, which make applies to a copy of
the frozen sources, so `rtl/` and `tb/` stay those of release 1.1.

## Closed

- Specification, review table (R1 to R19, F1 to F3 and C1, all passed), Murphi models of the
  messages and of the M-to-W pipeline (the extended pipeline model with the R-stage hit
  slot and new-entry queue: 3,388,958 states, no error), bit-exact reference model and
  vectors.
- RTL at `LANES` = 8, frozen; bench with 11 runs passing in Verilator and in the
  four-state simulator, and at `LANES` = 4. Release 1.2's patched RTL and bench, with the
  12th run `errors`, pass in both simulators, at gate level and in the error flag test.
- Flow to GDS: synthesis, floorplan, scan swap and stitching, placement, spare cells,
  clock tree with leaf levelling, scan chains reordered by hold risk, decap and fill,
  routing on M1 to M7, a hold ECO on the routed extraction that also levels early
  leaves, DEF, merged GDS (about 7 minutes from the RTL in r15), and a final timing
  report that equals sign-off's.
- Spare cells for metal-only fixes: 52 groups of 14 over the whole core, tied, open,
  fixed and kept from repair, with a spare list in the hand-off (`doc/plan.rst`,
  section Spare cells; `doc/integration.rst`, section Spare cells).
- Our own checks on the final layout (`make signoff`): floorplan and slice regions
  after placement and after routing, band utilization, SLVT share, reset X, scan shift,
  spares. Each has a planted fault that turns it from passing to failing at a release.
- The whole sign-off run in both modes passes with the outline goal (r15, r16, r21), and
  releases 1.1 and 1.2 pass the release bars (r17, r22).
- Release 1.2: the ERRORS flag as a metal-only patch on release 1.1's final database
  (`make eco-layout`), seven spares and one moved input, 16 nets rerouted with every other
  wire held, no cell added, removed, moved or resized, no repair. `frozen` holds release
  1.1's base layers, `equiv` proves the patched netlist against the new synthesis and
  `rtl` against the new RTL. An equivalence run of the new synthesis against release 1.1's
  final netlist fails only at the two points that the patch makes (r18). Sign-off's mutant
  draw held none of the new lines, so 12 mutants of them were made by hand, and the bench's
  `errors` run and the error flag test caught all 12 (`runs/r18_metal_eco.rst`). The spare
  and scan checks read the patch, and `make stuck-at-cost` gives the test cost of the
  unscanned register. Sign-off's DRC checks 36 of 128 windows a run; r22's windows and 14
  more draws on the same layout (r23) cover all of the patch's wires, and all pass.
- Hand-off views (`make handoff`): GDS, LEF abstract, Liberty models at SS, TT and FF,
  netlists, SPEF, stand-alone SDC per mode, the slice script, the spare list with each
  spare's use, and the list of masks that differ from release 1.1, with our own views
  check. The LEF and the models are committed in `views/` and compared by
  sign-off.

## Open and known weaknesses

- Two mutants survive and make no difference at the ports within the specified modes:
  reset stage 2 in the flush-pending logic (a flush can only be taken in the first
  cycle of a reset, and the reset must be held for at least 4 cycles), and the APB
  write data register loading without `issue` (the core reads it within 3.75 ns of the
  APB edge that loads it, and the next load is 10 ns later).
- The register file has a typical-only timing model and its power is its clock pins'
  Liberty figure (4.43 mW a macro) plus 2 mW a macro that we add, so macro path slacks,
  power and drop are estimates. The macros make up 83% of the power figure.
- Hold at FF is +11.8 ps. It keeps 10 ps for the 4 to 6 ps that flat timing at the top
  has read worse than a block alone, with 1.8 ps over.
- The hold ECO's repair runs in the place-and-route program's timer, which read one
  setup path 29 ps apart from sign-off's timer. Its hold agreed with sign-off's within
  0.1 ps, and every reported figure comes from sign-off's timer.
- Setup at SS is +57.0 ps (r13, without spares: +74.8 ps), on the port path from
  `mem_rsp_id[0]` to `u_pipe.lane_op[1]`, whose capture register sits on a leaf at the
  early end of the tree while the port budget follows the mean arrival.
- Global route ends with 1,834 gcell edges over the adjusted capacity (r13: 2,095), all
  with free tracks, and detailed routing closes with no violation.
- The spares' reach is measured centre to centre, not along routes. With group 19's AO22
  used by release 1.2, the reach over the free AO22s is 22.7 um at
  `u_apb.apb_prdata[28]`, over the plan's 20 um. Every other free kind keeps its reach, and
  over all spares the reach stays 18.0 um, which is the bar that the spare check holds.
- Release 1.2's ERRORS register is a spare flop without scan. Of the patch's 46 stuck-at
  faults, 38 need a test with two capture cycles or a functional sequence, and one is
  untestable (a tied input); no ATPG was run (`doc/integration.rst`, section Scan).
- The spare flops arrive from 219.5 to 245.5 ps at SS, against 221.9 to 254.3 ps for the
  registers, and the flow does not level their leaves. The ERRORS register's arrives at
  239.2 ps, inside the register range.
- The sign-off command's `[frozen]` `layers` holds the layers that it names unchanged,
  so release 1.2's configuration names V4 to M9, every layer above the patch's M1 to M4,
  not the layers that the patch may change. The mask list checks from the other side that
  only M1 to M4 and their vias differ.
- There is no dynamic drop check, so the decap (46.4 pF) is sized by the free space and
  its effect on droop is not measured. Its per-cell capacitance comes from ngspice on the
  kit's extracted cell netlists, and its leakage is gate tunnelling alone in those
  models.
- The scan shift check found a clock gate without its test enable only where the gate
  shuts while the shift pattern passes its flops; a gate whose enable happened to be
  high during the pattern went unnoticed once.
- The timing models' input arcs take the capture register with the latest data
  arrival, not the least slack. On r12's layout that made the SS model 5.2 ps kinder
  than the netlist at `mem_rsp_valid`, and the views check failed there (limit 5 ps).
  On the r15 layout every arc is within 0.5 ps, but a changed layout can miss again.
- A release cannot write the record (`signoff run --release --record` is refused, tried
  again at 1.6d: "CI and releases compare figures with the record; write it in a run of
  your own"), so the record comes from a `make signoff` run and the release run compares
  with it.

## Tools

The project needs the `signoff` command (version 1.6d); only SIGNOFF PASS is signed off.
Synthesis, placement and routing, simulation and equivalence run with the tools named in
`tools/README.rst`, with their versions and which tool runs each step; the metal-only
ECO runs in the place-and-route program. Open tools make the extraction, the final timing
report, the pictures, the GDS merge and the mask list's layer XOR, for the reasons given
there.

## Commands

    bash .ci/run          # the test command: make ci on release 1.2's patched sources
                          # (function, coverage, mutants, flow to legal placement with the
                          # outline goal, equivalence, early, floorplan, scan shift, spare
                          # and error flag checks)
    make final            # release 1.1's flow to DEF and GDS, with the hold ECO and the
                          # final timing, in build/flow
    make eco-layout       # release 1.2: the patch on release 1.1's final database, in
                          # build/eco
    make signoff          # both layouts, our own checks, the whole sign-off run of release
                          # 1.2 with --record, then the hand-off views and their check
    make handoff          # the hand-off views from the final layout, the mask list and
                          # the views check
    make release          # as make signoff, with the release bars and the planted faults
    make views            # copy the built LEF and models into views/ after a layout change
    make stuck-at-cost    # the stuck-at faults of the patch and what scan can test
    make picture-eco      # doc/layout_eco.png from the patched layout
