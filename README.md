# Porlock-SLD

Porlock-SLD is the structured-light dot decoder of an industrial depth-sensor
ASIC. It takes the NIR image sensor's pixels at one pixel per clock, finds the
projected dots, links each dot to its neighbours, decodes its projector column
from the 3x3 symbol window that ends at the dot, and sends one 64-bit record per
dot with a trailer per frame. It is built flat in IHP SG13G2 at 117.5 MHz with
12 single-port SRAM macros, an APB3 register file, an IEEE 1149.1 TAP with
MBIST, and eight scan chains.

![Layout of run r09](runs/r09-layout.png)

*The GDS of the release run r09 (commit 5bd69d4): line buffers along the north edge, the
dot-row buffers with the vote buffers at mid-height, the codebook along the
south edge, and the control corner in the south-west.*

## Status

This is release 1.0 of the block, and its figures come from commit
5bd69d4. The RTL is frozen (see the specification, section RTL freeze), and
the block is laid out on a core of 2,129.76 x 1,421.28 um, sized from the
routed cell area for 56% utilization. The release run r09 ran `make signoff
SIGNOFF_ARGS=--release` and then `make handoff` on a clean checkout of
5bd69d4: it rebuilt the block from the RTL to the GDS, the sign-off command
ended with SIGNOFF PASS in all four modes with the record of run r08
compared, the project's own netlist simulations and target checks passed,
and every hand-off view for chip integration was built and checked
(`doc/integration.rst`, `runs/r09-release.rst`).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed with the release bars and the record | r09, 5bd69d4 | Met |
| Setup, slow corner with OCV | 8.51 ns in func and mbist | +0.705 ns slack (+3.347 shift, +2.609 capture) | r09, 5bd69d4 | Met |
| Hold, every mode, fast corner | 0 ns | +0.047 ns slack (shift and capture), +0.080 ns (func) | r09, 5bd69d4 | Met |
| Throughput | 1.0 pixel per cycle | 1.0 (workload bench run) | r09, 5bd69d4 | Met |
| Size | about 31,000 cells | 33,849 cells after synthesis, 32,194 logic cells | r09, 5bd69d4 | Met |
| Utilization | 56.0% or more | 56.41% routed (706,117 um2 of cells, 1,001,461 um2 of macros) | r09, 5bd69d4 | Met |
| Die area | at most 3,121,600 um2 | 3,104,398 um2 (2,149.92 x 1,443.96 um) | r09, 5bd69d4 | Met |
| Static IR drop | 1.6% per rail | 0.279% VDD, 0.203% VSS | r09, 5bd69d4 | Met |
| Power, workload run | | 41.1 mW | r09, 5bd69d4 | Measured |
| Clock trees | macros ahead of their registers | clk insertion 1.896 ns mean at slow; macros 0.773 to 0.882 ns ahead at slow, 0.326 to 0.383 ns at fast | r09, 5bd69d4 | Met |
| Hold buffers | under 8% of cell area | 0.23% | r09, 5bd69d4 | Met |
| Scan | 8 chains within one flop, lockups at clock changes | 8 chains of 747 flops, shift simulation passes on the final netlist | r09, 5bd69d4 | Met |
| Scan enable | timed against the tester period | capture: worst arrival 8.482 ns at a scan flop, slack 12.256 ns; worst slack 4.599 ns | r09, 5bd69d4 | Met |
| MBIST | within 40,000 cycles | 13,343 cycles on the final netlist, fail map 000 | r09, 5bd69d4 | Met |
| Capture | self-contained patterns, every macro written and read | 12 patterns (126 steps), same unloads in four orders, two address faults caught | r09, 5bd69d4 | Met |
| Stuck-at coverage | measured | 99.13% of 116,274 collapsed faults, 1,009 undetectable, 4,933 instances outside the view | r09, 5bd69d4 | Measured |
| DRC and LVS | clean | 0 violations: 590 rules under the release bars, and all 862 in r08 on the identical layout; LVS matches | r09, 5bd69d4 | Met |
| Electrical | Liberty and SDC limits | 0 pins over | r09, 5bd69d4 | Met |
| Mutants | 85% of all, 70% in control | 29 of 30, 17 of 20 | r09, 5bd69d4 | Met, 4 survivors open |
| Coverage | 90% of lines and branches | 98.6% and 95.1% | r09, 5bd69d4 | Met |
| Timing models | match the flat block | 8 models within 20 ps, largest difference 4.7 ps | r09, 5bd69d4 | Met |

`signoff/pending` holds no open item. What remains open is listed in the
integration notes, section Open items and estimates: the surviving mutants
of the sign-off's mutation check (four in r09), for which no test was
written;
one slow and one fast SPEF that hold the same nominal extraction, because
the extraction rules have one corner; the capture of the last falling-edge
flop of chain 0, which the shift overwrites under the timed timeplate; the
limits of the coverage figure (its fault model and the instances outside
its view); and the stricter antenna deck, which was run by hand on the GDS
of r08 (equal to r09's) with no marker and is not part of the flow.

## Documents

- `doc/specification.rst`: the design, its decode arithmetic, pipeline,
  floorplan, budgets, clocks, resets, modes, macros and MBIST.
- `doc/interface.rst`: ports, registers, the TAP, and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/integration.rst`: the user guide for chip integration, and
  `doc/mbist_access.rst`: the TAP sequence of MBIST.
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
SIGNOFF_ARGS=--record` also writes the figures to `runs/signoff.csv`. `make handoff`, run after it, writes the views for chip
integration into `build/porlock/handoff/` (`flow/handoff/README.rst`), and
`make atpg` measures the stuck-at coverage (`scripts/test/README.rst`).
Other targets: `make synth`, `make floorplan`, `make place`, `make route`,
`make eco`, `make pictures`, `make congestion-picture`, `make
layout-picture`, `make equivalence`, `make netlist-sims`. Each stage reruns only when the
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
- Cargo, with which `make atpg` installs the ATPG tool.
