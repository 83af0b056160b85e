# Flagfish-AMO

Flagfish-AMO is the floating-point atomic reduction proxy of a pooled-memory switch
port. It takes FP32 and BF16 add, minimum and maximum updates on 32-byte lines, merges
updates to the same line in a 32-entry buffer with eight merge lanes, and writes each
merged line back to the memory pool with a locked read and a write. It is one flat
level, `flagfish_amo`, on ASAP7 with `core_clk` at 1.25 ns (800 MHz) and `apb_clk` for
its registers, with six 32x46 register-file macros in one column.

![Routed layout](doc/layout.png)

The specification is `doc/plan.rst` (floorplan, clocking, pipeline) and
`doc/interface.rst` (ports, registers, ordering); the review table is
`doc/design_review.rst`; the model checks are `doc/model_check.rst`; the flow runs are
in `runs/`.

## Targets and measured results

Figures come from run r12: the flow at commit b184fbd (unchanged since in `flow/`),
and `make signoff SIGNOFF_JOBS=12` at commit 5f1eb6b, which ran our own checks on the
final layout and then the whole sign-off run in both modes with `--record`
(`runs/signoff.csv`, excerpt in `runs/r12_whole_signoff_excerpt.txt`). Its verdict is
SIGNOFF PASS. The register clock spread is the flow's own figure on the router's
extraction of the same layout (`build/flow/final.log`), since the sign-off command
judges port registers only.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func, SS with OCV | >= 0 | +79.7 ps | r12, 5f1eb6b |
| Hold slack, both modes, all corners | >= 0 | +6.0 ps (FF) | r12, 5f1eb6b |
| Clock insertion delay, SS | < 300 ps | 246 ps mean, 266 ps latest register | r12, 5f1eb6b |
| Register clock spread, SS | < 40 ps | 39.5 ps (flow extraction) | r12 layout, b184fbd |
| Port registers around the mean, SS | <= 62.5 ps | 16.5 ps | r12, 5f1eb6b |
| Clock slew, TT | < 60 ps | 26.8 ps | r12, 5f1eb6b |
| Static IR drop per rail | <= 3% | VDD 2.77%, VSS 2.50% (estimate: SRAM 2 mW each, typical-only model) | r12, 5f1eb6b |
| Router violations, DRC, LVS | 0 | 0, pass, pass | r12, 5f1eb6b |
| Distinct update rate | 1000 / kcycle | 1000 | r12 bench, 5f1eb6b |
| Same-address update rate | 250 / kcycle | 254 | r12 bench, 5f1eb6b |
| Cells (planned 50,000; corrected in the plan to about 37,000) | <= 100,000 | 37,102 synthesized, 45,787 in the final netlist | r12, 5f1eb6b |
| SLVT share | <= 32% | 1.8% of 45,787 cells | r12 final netlist, 5f1eb6b |
| Utilization, core | start 54% | 53.8% at start, 67.4% routed | r12, 5f1eb6b |
| Power at TT, workload | | 46.8 mW (the macros at an estimated 2 mW each) | r12, 5f1eb6b |
| Scan chains | 15 on core_clk + 1 on apb_clk | 16 chains shift clean through the final netlist | r12, 5f1eb6b |
| Mutants | 85% of 30, 70% of 20 in control | 29/30 (97%), 19/20 (95%) | r12, 5f1eb6b |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | r12, 5f1eb6b |

The design is flat, so the sign-off command's timing is the flat timing.

## RTL freeze

The RTL is frozen at commit e78eace. Its synthesis gives 37,102 cells and 5,977.0 um2
of Liberty area with the macros, and it fixes the outline at 54% starting utilization:
a core of 75.168 x 150.660 um in a die of 77.328 x 152.820 um (`runs/r11_freeze_outline_signoff.rst`).
Coverage runs in CI from freeze on. A later RTL change needs a reason from a report, a
review or a failing test.

## Closed

- Specification, review table (R1 to R19, F1 to F3, all passed), Murphi models of the
  messages and of the M-to-W pipeline (the extended pipeline model with the R-stage hit
  slot and new-entry queue: 3,388,958 states, no error), bit-exact reference model and
  vectors.
- RTL at `LANES` = 8, frozen; bench with 11 runs passing in Verilator and in the
  four-state simulator, and at `LANES` = 4.
- Flow to GDS: synthesis, floorplan, scan swap and stitching, placement, clock tree,
  routing on M1 to M7, a hold ECO on the routed database, fill, DEF, merged GDS (about
  5 minutes from the RTL).
- Our own checks on the final layout (`make signoff`): floorplan and slice regions
  after placement and after routing, band utilization, SLVT share, reset X, scan shift.
- The whole sign-off run in both modes passes (r12).

## Open and known weaknesses

- Two mutants survive and make no difference at the ports within the specified modes:
  reset stage 2 in the flush-pending logic (a flush can only be taken in the first
  cycle of a reset, and the reset must be held for at least 4 cycles), and the APB
  write data register loading without `issue` (the core reads it within 3.75 ns of the
  APB edge that loads it, and the next load is 10 ns later).
- The register clock spread at SS is 39.5 ps against 40 ps, with the lane 0 and lane 1
  X0 registers as the early end; the margin is small.
- The worst hold slack is +6.0 ps at FF on scan paths from the response skid into the
  CAM, and the flow's own extraction reads hold up to 15 ps apart from sign-off's (r11).
- The SRAM has a typical-only timing model, so macro path slacks and the IR figures
  are estimates.
- The power straps over the macros are 0.12 um wide against 0.36 um in the plan; the
  drop holds under 3% with 0.2 points of margin.
- Global route ends with 1,108 gcell edges over the adjusted capacity, all with free
  tracks, and detailed routing closes with no violation.

## Tools

The project needs the `signoff` command (version 1.6d); only SIGNOFF PASS is signed off.
Synthesis, placement and routing, simulation and equivalence run with the tools named in
`tools/README.rst`, with their versions and which tool runs each step. Open tools make
the pictures and the GDS merge.

## Commands

    bash .ci/run          # the test command: make ci (function, coverage, mutants, flow to
                          # global placement, equivalence, early and floorplan checks)
    make final            # the flow to DEF and GDS, with the hold ECO
    make signoff          # the whole flow, our own checks and the whole sign-off run
