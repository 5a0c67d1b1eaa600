# Porlock-SLD

Porlock-SLD is the structured-light dot decoder of an industrial depth-sensor
ASIC. It takes the NIR image sensor's pixels at one pixel per clock, finds the
projected dots, links each dot to its neighbours, decodes its projector column
from the 3x3 symbol window that ends at the dot, and sends one 64-bit record per
dot with a trailer per frame. It is built flat in IHP SG13G2 at 117.5 MHz with
12 single-port SRAM macros, an APB3 register file, an IEEE 1149.1 TAP with
MBIST, and eight scan chains.

![Placement of run r02](runs/r02-placement.png)

*Detailed placement of run r02 (commit f15188a): line buffers along the north
edge, the dot-row and vote buffer pair at mid-height, the codebook along the
south edge, and the control corner in the south-west.*

## Status

The design is not signed off. The RTL is frozen (see the specification,
section RTL freeze) and passes its testbench against the reference model with
the mutant and coverage bars met. The trial layout on the plan's first core
of 2,100 x 1,402 um has been routed to GDS and taken through a full run of the
sign-off command in all four modes (run r04, on the RTL of commit 305e04a).
DRC, LVS, IR drop, power, equivalence and gate-level simulation passed there.
The layout of the frozen RTL (commit 5a4cd2f) was checked with partial
sign-off runs after the fixes of r04: slack, clocks, crossings, routing,
antennas, placement and the grid pass, and three nets remain over the
capacitance limit. Utilization stays above the target until the frozen
outline is laid out.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, slow corner with OCV, all modes | 8.51 ns in func and mbist | +1.008 ns slack | r04 partial run, 5a4cd2f | Met |
| Hold, every mode and corner | 0 ns | +0.023 ns slack (capture, fast) | r04 partial run, 5a4cd2f | Met |
| Throughput | 1.0 pixel per cycle | 1.0 (workload bench run) | bench, 5a4cd2f | Met |
| Size | about 31,000 cells | 32,194 logic cells at NUM_CANDIDATES = 10 | synthesis, 5a4cd2f | Set |
| Utilization | 56% | 58.1% routed on the trial core | r03, 5a4cd2f | Open until the frozen outline is laid out |
| Static IR drop | 1.6% per rail | 0.20% | r04, 305e04a | Met |
| Hold buffers | under 8% of cell area | 0.22% | r03, 305e04a | Met |
| Scan | 8 chains within one flop | 8 chains of 747 flops, shift simulation passes | netlist scan run, a847d46 | Met |
| MBIST | within 40,000 cycles | 13,343 cycles on the routed netlist | netlist MBIST run, 305e04a | Met |
| DRC and LVS | clean | 0 violations, LVS matches | r04, 305e04a | Met, not repeated on 5a4cd2f |
| Electrical | Liberty and SDC limits | 3 nets over 300 fF at the slow corner | r04 partial run, 5a4cd2f | Open |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | CI, 5a4cd2f | Met |
| Coverage | 90% of lines and branches | 98.6% and 95.1% | CI, 5a4cd2f | Met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: crossings, slack, electrical, mutants, record | r04, 305e04a | Open |

Open items of the sign-off command and of the project's own checks are
listed in `signoff/pending`.

## Documents

- `doc/specification.rst`: the design, its decode arithmetic, pipeline,
  floorplan, budgets, clocks, resets, modes, macros and MBIST.
- `doc/interface.rst`: ports, registers, the TAP, and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/index.rst`: every flow run with its figures and a record of each.
- `tb/README.rst`: the testbench runs. `tests/netlist/README.rst`: the
  netlist scan, MBIST and reset simulations.
- `scripts/checks/README.rst`: the project's own checks of the floorplan and
  of the targets that the sign-off command does not measure.
- `flow/README.rst`: the floorplan, power grid, placement, clock tree and
  routing.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and which step each runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the project's own check tests, `signoff run signoff/porlock.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its
checks, the equivalence proof of the placed netlist against the RTL,
`signoff run --early` on the placed DEF and the floorplan check, and ends with
a line `N passed, N failed`.

`make signoff` rebuilds from the RTL to the GDS and runs the full sign-off
command and the project's own checks. Other targets: `make synth`,
`make floorplan`, `make place`, `make route`, `make pictures`,
`make equivalence`, `make netlist-sims`. Each stage reruns only when the
content of its inputs changes, and saves its database under `build/porlock/`.
Make `build/` a link to a folder outside the checkout if you want the results
kept apart.

## Tools you need

- `signoff`, the machine's sign-off command, which judges the design. It is
  configured in `signoff/porlock.toml` with the locked limits in
  `signoff/porlock.limits.toml`.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD with OpenROAD-flow-scripts, KLayout and the IHP SG13G2 kit in
  `$PDK_ROOT`.
- Verilator and Python 3.11 with NumPy, for the testbench and the reference
  model.
