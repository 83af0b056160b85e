# Flagfish-AMO

Flagfish-AMO is the floating-point atomic reduction proxy of a pooled-memory switch
port. It takes FP32 and BF16 add, minimum and maximum updates on 32-byte lines, merges
updates to the same line in a 32-entry buffer with eight merge lanes, and writes each
merged line back to the memory pool with a locked read and a write. It is one flat
level, `flagfish_amo`, on ASAP7 with `core_clk` at 1.25 ns (800 MHz) and `apb_clk` for
its registers, with six 32x46 register-file macros in one column.

![Cells by unit: the control band at the north, eight lane bands, the SRAM column and the pins](doc/layout_units.png)

The picture shows the routed layout of run r13 without its wiring, each cell coloured by
its unit: the control band along the north edge, the eight lane bands below it, the
register-file column at the west with the ingress logic in front of it, and the pins on
all four edges. The routed layout with its wiring is `doc/layout.png`.

The specification is `doc/plan.rst` (floorplan, clocking, pipeline, power) and
`doc/interface.rst` (ports, registers, ordering). The review table is
`doc/design_review.rst`, the model checks are in `doc/model_check.rst`, what chip
integration receives is in `doc/integration.rst`, and the flow runs are in `runs/`.

## Release 1.0

Release 1.0 is the tag `v1.0` on commit bc76457. Run r14 (`make release` in a clean
checkout of that commit with an empty build folder, 26 minutes) built the flow from the
RTL, ran our own checks and `signoff run --release`, which gave SIGNOFF PASS with 31
checks passed, nothing pending, all 13 planted faults caught and the committed views
equal to the built ones, and then VIEWS CHECK PASS (`runs/r14_release.rst`). Its figures
equal those of r13 below, and its final DEF is r13's byte for byte. The block is signed
off and released; the weaknesses below stay open.

## Targets and measured results

Figures come from run r13, `make signoff SIGNOFF_JOBS=12` in a clean checkout of commit
2c1af2a with an empty build folder, which built the flow from the RTL, ran our own
checks and then the whole sign-off run in both modes with `--record` (`runs/signoff.csv`,
`runs/r13_closure_signoff.rst`, excerpt in `runs/r13_whole_signoff_excerpt.txt`). Its
verdict is SIGNOFF PASS, and the release run r14 gave the same figures. The register clock spread comes
from the flow's final timing report, which times sign-off's extraction in sign-off's
timer and equals its slack figures to 0.01 ps.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func, SS with OCV | >= 0 | +74.8 ps | r13, 2c1af2a |
| Hold slack, both modes, all corners | >= 0 (+10 ps kept for flat timing at the top) | +11.4 ps (FF) | r13, 2c1af2a |
| Clock insertion delay, SS | < 300 ps | 239 ps mean, 255 ps latest register | r13, 2c1af2a |
| Register clock spread, SS | < 40 ps (35 ps kept) | 31.0 ps (24.1 ps at FF) | r13, 2c1af2a |
| Port registers around the mean, SS | <= 62.5 ps | 15.4 ps | r13, 2c1af2a |
| Clock slew, TT | < 60 ps | 16.1 ps | r13, 2c1af2a |
| Static IR drop per rail | <= 3% | VDD 2.20%, VSS 1.89% (estimate: macro power from a typical-only model plus 2 mW each) | r13, 2c1af2a |
| Die area (goal) | <= 11,818 um2 | 11,817 um2 (77.328 x 152.820 um) | r13, 2c1af2a |
| Router violations, DRC, LVS | 0 | 0, pass, pass | r13, 2c1af2a |
| Distinct update rate | 1000 / kcycle | 1000 | r13 bench, 2c1af2a |
| Same-address update rate | 250 / kcycle | 254 | r13 bench, 2c1af2a |
| Cells (planned 50,000; corrected in the plan to about 37,000) | <= 100,000 | 37,102 synthesized, 44,822 in the final netlist | r13, 2c1af2a |
| SLVT share | <= 32% | 2.4% of 44,822 cells | r13 final netlist, 2c1af2a |
| Utilization, core | start 54% | 53.8% at start, 67.0% routed | r13, 2c1af2a |
| Power at TT, workload | | 46.7 mW, of it 38.6 mW in the macros (estimate) and 8.1 mW of logic | r13, 2c1af2a |
| Scan chains | 15 on core_clk + 1 on apb_clk | 16 chains shift clean through the final netlist | r13, 2c1af2a |
| Mutants | 85% of 30, 70% of 20 in control | 29/30 (97%), 19/20 (95%) | r13, 2c1af2a |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | r13, 2c1af2a |
| Hand-off views against the layout | our own check | slack within 0.4 ps of sign-off, model arcs within 0.6 ps, LEF pins equal the DEF | r13, 2c1af2a |

The design is flat, so the sign-off command's timing is the flat timing.

## RTL freeze

The RTL is frozen at commit e78eace. Its synthesis gives 37,102 cells and 5,977.0 um2
of Liberty area with the macros, and it fixes the outline at 54% starting utilization:
a core of 75.168 x 150.660 um in a die of 77.328 x 152.820 um (`runs/r11_freeze_outline_signoff.rst`).
Coverage runs in CI from freeze on. No RTL change was made since.

## Closed

- Specification, review table (R1 to R19, F1 to F3, all passed), Murphi models of the
  messages and of the M-to-W pipeline (the extended pipeline model with the R-stage hit
  slot and new-entry queue: 3,388,958 states, no error), bit-exact reference model and
  vectors.
- RTL at `LANES` = 8, frozen; bench with 11 runs passing in Verilator and in the
  four-state simulator, and at `LANES` = 4.
- Flow to GDS: synthesis, floorplan, scan swap and stitching, placement, clock tree with
  leaf levelling, scan chains reordered by hold risk, routing on M1 to M7, a hold ECO on
  the routed extraction, fill, DEF, merged GDS (about 8 minutes from the RTL in r13), and a
  final timing report that equals sign-off's.
- Our own checks on the final layout (`make signoff`): floorplan and slice regions
  after placement and after routing, band utilization, SLVT share, reset X, scan shift.
  Each has a planted fault that turns it from passing to failing at a release.
- The whole sign-off run in both modes passes from a clean checkout with the outline
  goal (r13).
- Hand-off views (`make handoff`): GDS, LEF abstract, Liberty models at SS, TT and FF,
  netlists, SPEF, stand-alone SDC per mode and the slice script, with our own views
  check. The LEF and the models are committed in `views/` and compared by sign-off.

## Open and known weaknesses

- Two mutants survive and make no difference at the ports within the specified modes:
  reset stage 2 in the flush-pending logic (a flush can only be taken in the first
  cycle of a reset, and the reset must be held for at least 4 cycles), and the APB
  write data register loading without `issue` (the core reads it within 3.75 ns of the
  APB edge that loads it, and the next load is 10 ns later).
- The register file has a typical-only timing model and its power is its clock pins'
  Liberty figure (4.43 mW a macro) plus 2 mW a macro that we add, so macro path slacks,
  power and drop are estimates. The macros make up 83% of the power figure.
- Hold at FF is +11.4 ps, on shift paths in the match unit and between the counters of
  the register block. It keeps 10 ps for the 4 to 6 ps that flat timing at the top has
  read worse than a block alone, with 1.4 ps over.
- The hold ECO's repair runs in the place-and-route program's timer, which read one
  setup path 29 ps apart from sign-off's timer. Its hold agreed with sign-off's within
  0.1 ps, and every reported figure comes from sign-off's timer.
- Setup at SS is +74.8 ps (r12: +79.7 ps), on the port path from `mem_rsp_id[0]` to
  `u_writeback.mem_rsp_ready`.
- Global route ends with 2,095 gcell edges over the adjusted capacity (r12: 1,108), all
  with free tracks, and detailed routing closes with no violation.
- The scan shift check found a clock gate without its test enable only where the gate
  shuts while the shift pattern passes its flops; a gate whose enable happened to be
  high during the pattern went unnoticed once.
- The timing models' input arcs take the capture register with the latest data
  arrival, not the least slack. On r12's layout that made the SS model 5.2 ps kinder
  than the netlist at `mem_rsp_valid`, and the views check failed there (limit 5 ps).
  On the r13 layout every arc is within 0.6 ps, but a changed layout can miss again.
- A release cannot write the record (`signoff run --release --record` is refused), so
  the record comes from r13 and the release run compares with it.

## Tools

The project needs the `signoff` command (version 1.6d); only SIGNOFF PASS is signed off.
Synthesis, placement and routing, simulation and equivalence run with the tools named in
`tools/README.rst`, with their versions and which tool runs each step. Open tools make
the extraction, the final timing report, the pictures and the GDS merge, for the reasons
given there.

## Commands

    bash .ci/run          # the test command: make ci (function, coverage, mutants, flow to
                          # legal placement with the outline goal, equivalence, early,
                          # floorplan and scan shift checks)
    make final            # the flow to DEF and GDS, with the hold ECO and the final timing
    make signoff          # the whole flow, our own checks, the whole sign-off run with
                          # --record, then the hand-off views and their check
    make handoff          # the hand-off views from the final layout and their check
    make release          # as make signoff, with the release bars and the planted faults
    make views            # copy the built LEF and models into views/ after a layout change
