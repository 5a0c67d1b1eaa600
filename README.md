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

The design is not signed off. The full RTL passes its testbench against the
reference model, and the trial netlist is placed on the planned floorplan with
positive setup slack. Clock tree, routing, GDS and the full sign-off run have
not been done yet.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Clock, slow corner with OCV | 8.51 ns | +0.81 ns setup slack after placement, ideal clocks | r02, f15188a | Met at placement |
| Throughput | 1.0 pixel per cycle | 1.0 (workload bench run) | bench, aa3fafe | Met |
| Size | about 31,000 cells | 32,145 logic cells at NUM_CANDIDATES = 10 | r01, d1d2847 | Set |
| Utilization | 56% | 57.1% placed, 61.7% projected after the tree | r02, f15188a | Open until RTL freeze |
| Static IR drop | 1.6% per rail | not run | | Open |
| Hold buffers | under 8% of cell area | not run | | Open |
| Scan | 8 chains within one flop | 8 chains of 747 flops, 2 lockup latches | r02, f15188a | Met at placement |
| MBIST | within 40,000 cycles | 13,343 cycles (RTL bench run) | bench, aa3fafe | Met in RTL simulation |
| Sign-off | SIGNOFF PASS | lock, design and bench only | CI | Open |

Open items of the sign-off command and of the project's own checks are
listed in `signoff/pending`.

## Documents

- `doc/specification.rst`: the design, its decode arithmetic, clocks, resets,
  modes, macros and MBIST.
- `doc/interface.rst`: ports, registers and the TAP.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/index.rst`: every flow run with its figures and a record of each.
- `tb/README.rst`: the testbench runs.
- `flow/README.rst`: the floorplan, power grid and placement.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and which step each runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs the project's own check tests, `signoff run signoff/porlock.toml --only
lock,design,bench`, the flow through placement with its checks, the
equivalence proof of the placed netlist against the RTL, `signoff run --early`
on the placed DEF and the floorplan check, and ends with a line
`N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make pictures`,
`make equivalence`. Each stage reruns only when the content of its inputs
changes, and saves its database under `build/porlock/`. Make `build/` a link to
a folder outside the checkout if you want the results kept apart.

## Tools you need

- `signoff`, the machine's sign-off command, which judges the design. It is
  configured in `signoff/porlock.toml` with the locked limits in
  `signoff/porlock.limits.toml`.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD with OpenROAD-flow-scripts and the IHP SG13G2 kit in `$PDK_ROOT`.
- Verilator and Python 3.11 with NumPy, for the testbench and the reference
  model.
