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

Runs r09 and r10 are recorded in `runs/`. r10 is the flow rebuilt at commit 988d1b1
(scripts unchanged since); its layout sign-off run is in progress at the time of
writing, and the figures below from the whole sign-off run are those of r09's layout
at commit 988d1b1 (`build/signoff/whole_r09`), where they differ from r10 the r10
flow's own figure is given beside it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, func, SS with OCV | >= 0 | +104.5 ps (r10 flow: +67.0 ps) | r09 whole sign-off, 988d1b1; r10 flow, 988d1b1 |
| Hold slack, both modes, all corners | >= 0 | +2.4 ps (r10 flow: +5.0 ps) | same |
| Clock insertion delay, SS | < 300 ps | 219 ps | r09 whole sign-off |
| Clock skew | < 40 ps | 34.5 ps | r09 whole sign-off |
| Static IR drop per rail | <= 3% | VDD 2.77%, VSS 2.50% (estimate: SRAM power 2 mW each, typical-only model) | r09 whole sign-off, 988d1b1 |
| Router violations | 0 | 0 | r09, r10 |
| Distinct update rate | 1000 / kcycle | 1000 | bench, 988d1b1 |
| Same-address update rate | 250 / kcycle | 254 | bench, 988d1b1 |
| Cells (planned 50,000; corrected in the plan to about 37,000) | <= 100,000 | 37,102 synthesized, 43,720 placed | r10 synthesis |
| SLVT share | <= 32% | 2.5% of 44,496 cells | r10 final netlist |
| Utilization, core (start 54%) | | 68.1% routed | r10 check |
| Power at TT, workload | | 46.6 mW (38.6 mW of it the macros' estimate) | r09 whole sign-off, 988d1b1 |
| Scan chains | 15 on core_clk + 1 on apb_clk | 16 chains shift clean through the final netlist | r10 |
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
- In the whole sign-off run on r09's layout, every check passed except
  `electrical:port_buffers` (one port, mended in the flow since), `structure` and
  `crossings` (listed in the configuration since; both pass on r10) and `record`.

## Open

- The whole sign-off run on r10's layout with `--record` has not finished at this
  commit; until it does, no run is SIGNOFF PASS, and `runs/signoff.csv` is not
  committed.
- RTL freeze is not declared yet: it follows the first whole sign-off run that passes.
  Coverage joins CI then.
- The SRAM has a typical-only timing model, so macro path slacks and the IR figures
  are estimates.
- The power straps over the macros are 0.12 um wide against 0.36 um in the plan;
  the drop still holds under 3%, with 0.2 points of margin.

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
