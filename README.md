# Porlock-SLD

Porlock-SLD is the structured-light dot decoder of an industrial depth-sensor
ASIC. It takes the NIR image sensor's pixels at one pixel per clock, finds the
projected dots, links each dot to its neighbours, decodes its projector column
from the 3x3 symbol window that ends at the dot, and sends one 64-bit record per
dot with a trailer per frame. It is built flat in IHP SG13G2 at 117.5 MHz with
12 single-port SRAM macros, an APB3 register file, an IEEE 1149.1 TAP with
MBIST, and eight scan chains.

![Layout of run r05](runs/r05-layout.png)

*The GDS of run r05 (commit 32a92ca): line buffers along the north edge, the
dot-row buffers with the vote buffers at mid-height, the codebook along the
south edge, and the control corner in the south-west.*

## Status

The RTL is frozen (see the specification, section RTL freeze), and the block
is laid out on the outline that the freeze fixed, a core of 2,211.36 x
1,474.20 um. `make signoff` on a clean checkout of commit 32a92ca rebuilt it
from the RTL to the GDS and the sign-off command ended with SIGNOFF PASS in
all four modes (run r05). The project's own netlist simulations and target
checks passed too, except for utilization, which lands at 52.3% against 56%
on this outline and is listed as open. Run r06 repeated `make signoff` on a
clean checkout of commit fac1584 with the capture patterns added, and passed
with the record compared against `runs/signoff.csv`.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed with the record | r06, fac1584 | Met |
| Setup, slow corner with OCV, all modes | 8.51 ns in func and mbist | +0.890 ns slack | r05, 32a92ca | Met |
| Hold, every mode and corner | 0 ns | +0.071 ns slack (shift and capture, fast) | r05, 32a92ca | Met |
| Throughput | 1.0 pixel per cycle | 1.0 (workload bench run) | r05, 32a92ca | Met |
| Size | about 31,000 cells | 33,849 cells after synthesis, 32,194 logic cells | r05, 32a92ca | Met |
| Utilization | 56% | 52.3% routed | r05, 32a92ca | Open: the freeze rule's 1.2 growth factor against 1.034 measured |
| Static IR drop | 1.6% per rail | 0.23% VDD, 0.22% VSS | r05, 32a92ca | Met |
| Power, workload run | | 40.8 mW | r05, 32a92ca | Measured |
| Hold buffers | under 8% of cell area | 0.25% | r05, 32a92ca | Met |
| Scan | 8 chains within one flop | 8 chains of 747 flops, shift simulation passes on the final netlist | r05, 32a92ca | Met |
| MBIST | within 40,000 cycles | 13,343 cycles on the final netlist | r05, 32a92ca | Met |
| Capture | every macro written and read | 12 macros, 126 patterns, address fault caught | r06, fac1584 | Met |
| DRC and LVS | clean | 0 violations, LVS matches | r05, 32a92ca | Met |
| Electrical | Liberty and SDC limits | 0 pins over | r05, 32a92ca | Met |
| Mutants | 85% of all, 70% in control | 29 of 30, 17 of 20 | r05, 32a92ca | Met |
| Coverage | 90% of lines and branches | 98.6% and 95.1% | r05, 32a92ca | Met |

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
  netlist scan, MBIST, reset and capture simulations.
- `scripts/checks/README.rst`: the project's own checks of the floorplan and
  of the targets that the sign-off command does not measure.
- `flow/README.rst`: the floorplan, power grid, placement, clock tree,
  routing and the ECO after routing.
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
command and the project's own checks, and `make signoff
SIGNOFF_ARGS=--record` also writes the figures to `runs/signoff.csv`. Other
targets: `make synth`, `make floorplan`, `make place`, `make route`,
`make eco`, `make pictures`, `make layout-picture`, `make equivalence`,
`make netlist-sims`. Each stage reruns only when the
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
