# Porlock-SLD

Porlock-SLD is the structured-light dot decoder of an industrial depth-sensor
ASIC. It takes the NIR image sensor's pixels at one pixel per clock, finds the
projected dots, links each dot to its neighbours, decodes its projector column
from the 3x3 symbol window that ends at the dot, and sends one 64-bit record per
dot with a trailer per frame. It is built flat in IHP SG13G2 at 117.5 MHz with
12 single-port SRAM macros, an APB3 register file, an IEEE 1149.1 TAP with
MBIST, and eight scan chains.

![Layout of run r13](runs/r13-layout.png)

*The GDS of the release run r13 (commit 53e3494): line buffers along the north edge, the
dot-row buffers with the vote buffers at mid-height, the codebook along the
south edge, and the control corner in the south-west.*

## Status

This is release 1.1 of the block. Its RTL is that of release 1.0 (commit
5bd69d4), which stays buildable from that commit, and is frozen (see the
specification, section RTL freeze). Release 1.1 changes the layout: 40
clusters of spare cells, a lockup latch that lets the capture of every scan
flop reach `scan_out`, a scan enable tree built by region and decap cells in
the rows. It adds the production stuck-at pattern set as a STIL tester
program. The block is laid out on the released core of 2,129.76 x 1,421.28
um. The release run r13 ran `make signoff SIGNOFF_ARGS=--release` and then
`make handoff` on a clean checkout of 53e3494: it rebuilt the block from
the RTL to the GDS, the sign-off command ended with SIGNOFF PASS in all four
modes with the record of run r11 compared, the project's own netlist
simulations and target checks passed, and the hand-off built every view,
the pattern set, and the simulation of the set on the final netlist
(`doc/integration.rst`, `runs/r13-release.rst`).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed with the release bars and the record | r13, 53e3494 | Met |
| Setup, slow corner with OCV | 8.51 ns in func and mbist | +0.571 ns slack (+6.693 shift, +2.363 capture) | r13, 53e3494 | Met |
| Hold, every mode, fast corner | 0 ns | +0.069 ns slack (shift and capture), +0.076 ns (func) | r13, 53e3494 | Met |
| Throughput | 1.0 pixel per cycle | 1.0 (workload bench run) | r13, 53e3494 | Met |
| Size | about 31,000 cells | 33,849 cells after synthesis, 32,194 logic cells | r13, 53e3494 | Met |
| Utilization | 56.0% or more | 56.76% routed (716,576 um2 of cells, spares included, 1,001,461 um2 of macros) | r13, 53e3494 | Met |
| Die area | at most 3,121,600 um2 | 3,104,398 um2 (2,149.92 x 1,443.96 um) | r13, 53e3494 | Met |
| Static IR drop | 1.6% per rail | 0.294% VDD, 0.176% VSS | r13, 53e3494 | Met |
| Power, workload run | | 41.6 mW | r13, 53e3494 | Measured |
| Clock trees | macros ahead of their registers | macros 0.682 to 0.888 ns ahead at slow, 0.292 to 0.378 ns at fast | r13, 53e3494 | Met |
| Hold buffers | under 8% of cell area | 0.31% | r13, 53e3494 | Met |
| Scan | 8 chains within one flop, lockups at clock changes | 8 chains of 747 flops and 747 shift clocks, 3 lockup latches, the capture of every flop reaches `scan_out` on the final netlist | r13, 53e3494 | Met |
| Scan enable | timed against the tester period | 858 buffers in 5 levels (1,152 in 17 in 1.0), worst arrival 6.672 ns at a scan flop, 1.642 ns after the port; capture setup slack from `scan_en` +2.363 ns | r13, 53e3494 | Met |
| Spare cells | about 1% of the cell area | 40 clusters of 12 cells, 7,112 um2, 1.0% | r13, 53e3494 | Met |
| Decoupling | decap cells where the rows allow | 93,933 decap cells, 3.19 nF at the typical corner, DRC clean | r13, 53e3494 | Met |
| MBIST | within 40,000 cycles | 13,343 cycles on the final netlist, fail map 000 | r13, 53e3494 | Met |
| Capture | self-contained patterns, every macro written and read | 12 patterns (126 steps), same unloads in four orders, two address faults caught | r13, 53e3494 | Met |
| Production patterns | STIL, every unknown masked | 1,050 patterns, 785,097 shift and 1,050 capture clocks, 31.42 ms, 512 masked bits a pattern | r13, 9005537 | Met |
| Pattern simulation | every unmasked bit matches on the final netlist | 5,845,350 bits compared, 0 mismatches (4 parts, 96 s); 30 injected detected faults fail at their listed pattern, 6 proven undetectable pass | r13, 9005537 | Met |
| Stuck-at coverage | of the written, masked set | test coverage 97.20%, fault coverage 91.46% of 293,384 pin faults | r13, 9005537 | Measured |
| DRC and LVS | clean | 0 violations in 590 rules under the release bars; LVS matches | r13, 53e3494 | Met |
| Electrical | Liberty and SDC limits | 0 pins over | r13, 53e3494 | Met |
| Mutants | 85% of all, 70% in control | 29 of 30, 17 of 20 | r13, 53e3494 | Met, 4 survivors open |
| Coverage | 90% of lines and branches | 98.6% and 95.1% | r13, 53e3494 | Met |
| Timing models | match the flat block | 8 models within 20 ps, largest difference 6.7 ps | r13, 9005537 | Met |

`signoff/pending` holds no open item. What remains open is listed in the
integration notes, section Open items and estimates: the four surviving
mutants of the sign-off's mutation check, which cannot reach a port (the
testbench README gives the argument, and a formal proof covers the two
idle-clock mutants only); one slow and one fast SPEF that hold the same
nominal extraction, because the extraction rules have one corner; the
faults that the pattern set does not detect or does not analyse; the kit's
extra DRC rules, which the release bars leave out; and the stricter antenna
deck, which was run by hand on the GDS of r13 with no marker and is not
part of the flow.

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
SIGNOFF_ARGS=--record` also writes the figures to `runs/signoff.csv`.
`make handoff`, run after it, writes the views for chip integration into
`build/porlock/handoff/` (`flow/handoff/README.rst`), among them the
production pattern set, which `make patterns` generates
(`scripts/test/README.rst`), and simulates the set on the final netlist,
clean and with injected faults (`make pattern-sim` and `make
pattern-faults`, `tests/netlist/README.rst`).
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
- Cargo, with which `make patterns` installs the ATPG tool, and g++ for
  the fault simulator of the pattern set.
