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

Figures come from run r10: the flow rebuilt at commit 988d1b1 and the whole sign-off
run on its layout in both modes, with the configuration of commit 35d814e and
`--record` (`runs/signoff.csv`, excerpt in `runs/r10_whole_signoff_excerpt.txt`). Its
verdict is SIGNOFF FAIL on one item, `electrical:port_buffers` (`scan_in[15]`), listed
in `signoff/pending`; every other check passed. Bench, mutant and coverage figures are
from the same run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func, SS with OCV | >= 0 | +78.3 ps | r10, 988d1b1 |
| Hold slack, both modes, all corners | >= 0 | +5.6 ps (shift SS +14.1 ps) | r10, 988d1b1 |
| Clock insertion delay, SS | < 300 ps | 225 ps | r10, 988d1b1 |
| Clock skew | < 40 ps | 36.6 ps | r10, 988d1b1 |
| Port registers around the mean, SS | <= 62.5 ps | 16.8 ps | r10, 988d1b1 |
| Clock slew, TT | < 60 ps | 26.0 ps | r10, 988d1b1 |
| Static IR drop per rail | <= 3% | VDD 2.78%, VSS 2.50% (estimate: SRAM 2 mW each, typical-only model) | r10, 988d1b1 |
| Router violations, DRC, LVS | 0 | 0, pass, pass | r10, 988d1b1 |
| Distinct update rate | 1000 / kcycle | 1000 | r10 bench, 35d814e |
| Same-address update rate | 250 / kcycle | 254 | r10 bench, 35d814e |
| Cells (planned 50,000; corrected in the plan to about 37,000) | <= 100,000 | 37,102 synthesized, 44,496 placed | r10, 988d1b1 |
| SLVT share | <= 32% | 2.5% of 44,496 cells | r10 final netlist, 988d1b1 |
| Utilization, core (start 54%) | | 68.1% routed | r10, 988d1b1 |
| Power at TT, workload | | 46.7 mW (38.6 mW of it the macros' estimate) | r10, 988d1b1 |
| Scan chains | 15 on core_clk + 1 on apb_clk | 16 chains shift clean through the final netlist | r10, 988d1b1 |
| Mutants | 85% of 30, 70% of 20 in control | 27/30 (90%), 18/20 (90%) | r09 whole sign-off, 988d1b1 |
| Coverage | 90% lines and branches | 99.7% lines, 99.6% branches | r09 whole sign-off, 988d1b1 |

The design is flat, so the sign-off command's timing is the flat timing.

## Closed

- Specification, review table (R1 to R19, F1 to F3), Murphi models of the messages and
  of the M-to-W pipeline (the extended pipeline model with the R-stage hit slot and
  new-entry queue: 3,388,958 states, no error), bit-exact reference model and vectors.
- RTL at `LANES` = 8, bench with 11 runs passing in Verilator and in the four-state
  simulator, and at `LANES` = 4.
- Flow to GDS: synthesis, floorplan, scan swap and stitching, placement, clock tree,
  routing on M1 to M7, fill, DEF, merged GDS (about 5 minutes from the netlist).
- Our own checks on the final layout (`make signoff`): floorplan and slice regions
  after placement and after routing, band utilization, SLVT share, reset X, scan shift.
- A whole sign-off run in both modes (r10): 27 checks pass, one item fails.

## Open

- `electrical:port_buffers`: `scan_in[15]` has no port buffer in r10 (see
  `signoff/pending`), so the design is not signed off.
- RTL freeze is not declared yet: it follows the first whole sign-off run without a
  miss. Coverage joins CI then.
- The SRAM has a typical-only timing model, so macro path slacks and the IR figures
  are estimates.
- The power straps over the macros are 0.12 um wide against 0.36 um in the plan; the
  drop still holds under 3%, with 0.2 points of margin.

## Tools

The project needs the `signoff` command (version 1.6d); only SIGNOFF PASS is signed off.
Synthesis, placement and routing, simulation and equivalence run with the tools named in
`tools/README.rst`, with their versions and which tool runs each step. Open tools make
the pictures and the GDS merge.

## Commands

    bash .ci/run          # the test command: make ci (function, mutants, flow to
                          # global placement, equivalence, early and floorplan checks)
    make final            # the flow to DEF and GDS
    make signoff          # the whole flow, our own checks and the whole sign-off run
