# Porlock-SLD

Porlock-SLD is the structured-light dot decoder of an industrial depth-sensor
ASIC. It takes the NIR image sensor's pixels at one pixel per clock, finds the
projected dots, links each dot to its neighbours, decodes its projector column
from the 3x3 symbol window that ends at the dot, and sends one 64-bit record per
dot with a trailer per frame. It is built flat in IHP SG13G2 at 117.5 MHz with
12 single-port SRAM macros, an APB3 register file, an IEEE 1149.1 TAP with
MBIST, and eight scan chains.

![Layout of release 2.0, run r34](runs/r34-layout.png)

*The GDS of release 2.0 from run r34 (commit 4c5d678), on its core of
2,120.64 x 1,413.72 um.*

The repository holds four configurations of the block:

| Configuration | RTL | Layout | Sign-off configuration |
|---|---|---|---|
| Release 1.1 | `rtl/`, frozen | `flow/config.mk`, `make STAGE` in `build/porlock/` | `signoff/porlock.toml` |
| Release 1.2 | `rtl/` with the patches of `eco/` | its own on the outline, pins and taps of 1.1, `flow/release_12.mk`, `make release12-STAGE` in `build/porlock-12/` | `signoff/porlock_12.toml` |
| 135 MHz grade | the release 1.2 sources | its own at 7.407 ns on the same outline, pins and taps, `flow/grade_135.mk`, `make grade-STAGE` in `build/porlock-135/` | `signoff/porlock_135.toml` |
| Release 2.0 | `rtl2/`, with the other files of `rtl/` in the order of `rtl2/sources.txt` | its own outline, `flow/release_2.mk`, `make release2-STAGE` in `build/porlock-2/` | `signoff/porlock_2.toml` |

Release 1.2 adds the VOTE register and new ID values to 1.1 and mends five
faults of the register file and TAP handshakes. The 135 MHz grade is
release 1.2 laid out for clk at 7.407 ns, for the camera's 100 fps mode.
Release 2.0 has the function of release 1.2 and gates the clocks of 77
register banks through `porlock_clock_gate` on a smaller outline. The
specification derives each layout's outline and release 2.0's banks,
saving and power goal.

## State

Run r34 built the four configurations from one clean checkout and gave
SIGNOFF PASS on each, without the release bars: release 1.1 at commit
21917f7, and release 1.2, the 135 MHz grade and release 2.0 at commit
4c5d678, whose layouts of 1.2 and the grade came out byte for byte as at
21917f7 (`runs/r34-mended-signoff.rst`). The netlist runs, target checks,
spare access, drop-in and clock gate checks passed on the three mended
configurations, apart from the utilization of release 1.2 and the grade on
the fixed 1.1 outline, which stands open in `signoff/pending`. `make
handoff` then wrote the views and tester programs of the three (timing
models within 8.5 ps of the flat block). Because of
those rows, no release run with the release bars has been made of these
sources; the last one, r30, predates the handshake mends.

The bench's `stray` test came after run r34. Its case makes the dots of a
row choose their U, UL or UR neighbour between a grid dot and a faint speck
in the next bin by the sum of the x and y distances (`tb/README.rst`).
Release 1.1 runs it as an eleventh run, and release 1.2, the grade and
release 2.0 run it in the run `tilt+binedge+texture+stray`. CI runs it on
the RTL of the four configurations, with release 2.0's coverage and
mutation checks. No sign-off run has run it on the netlists or in the
coverage and mutation checks of 1.1, 1.2 and the grade, so the figures
below are those of r34 without it.

The five faults of the register file and TAP handshakes are mended in
release 1.2, the grade and release 2.0 (a COMMIT written while another is
in flight takes its snapshot at its write, CODEBOOK_COUNT counts to 2,048,
presetn keeps the clk domain's counters and status, rst_n no longer sets
ERRORS bits again, and an MBIST start is not run again after rst_n). The
bench of release 1.2 has a test of each that fails on the RTL before the
mend (`tb/README.rst`). Release 1.2 is laid out anew from its patched RTL,
because the mends add 77 registers that spare cells cannot hold; its
metal-only layout on the 1.1 database (`scripts/eco/README.rst`,
`signoff/porlock_eco.toml`) runs at commit cec4e05 and earlier and is
outside the build and CI. The layouts after release 1.1 time the vias at
the technology LEF's resistance and buffer the last slew misses in the ECO
(run r33), which mended release 2.0's failed sign-off of run r32.

| Target | Specification | Release 1.2 | 135 MHz grade | Release 2.0 | State |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, goals 11 of 11 | SIGNOFF PASS, 30 checks, goals 10 of 10, frozen 4 of 4 | SIGNOFF PASS, 29 checks, goals 12 of 12 | Met without the release bars |
| Power, workload run | 2.0: at most 22.39 mW (41.68 mW less the derived saving of 19.29 mW) | 41.32 mW | 47.37 mW at 135 MHz | 18.92 mW | Met |
| Setup, slow corner with OCV | clk 8.51 ns (grade 7.407 ns) | +1.375 ns | +0.193 ns | +1.187 ns | Met |
| Hold, fast corner | 0 ns | +0.116 ns | +0.078 ns | +0.079 ns | Met |
| Bench and throughput | the 1.2 bench with the handshake tests, 1.0 pixel per cycle | 17 of 17 items, 1.0 | 17 of 17 | 17 of 17 | Met |
| Size | at most 62,000 cells | 34,865 cells after synthesis | 34,637 | 28,700 | Met |
| Utilization | 56.0 to 57.0% (target check) | 57.36% on the 1.1 core | 57.33% on the 1.1 core | 56.78% | Open for 1.2 and the grade (`signoff/pending`) |
| Hold buffers | under 8% of the cell area | 0.97% | 1.03% | 2.05% | Met |
| Router and antenna violations | 0 | 0 | 0 | 0 | Met |
| Static IR drop | 1.6% per rail | 0.201% VDD, 0.180% VSS | 0.240%, 0.214% | 0.157%, 0.100% | Met |
| Scan | 8 chains within one flop, lockups at clock changes | 8 chains of 757 and 758 flops, scan_en to 6,061 of 6,061 | the same | the same | Met |
| Netlist runs | scan shift, MBIST within 40,000 cycles, four-state reset, capture | 4 of 4, MBIST 13,343 cycles | 4 of 4 at 7.407 ns | 4 of 4 | Met |
| Macro clock lead | 0.6 to 1.0 ns at the slow corner | 0.658 to 0.902 ns | 0.768 to 0.942 ns | 0.665 to 0.936 ns | Met |
| Spare cells | the grade's plan, every pin reachable | 0 of 1,590 pins without access | 0 of 1,590 | 0 of 1,590 | Met |
| Drop-in | the grade against release 1.2: outline, pins, taps, abstract | | 11 of 11 | | Met |
| Clock gate test | each gate's open cycles within its bank's count | | | 127 of 127; fault runs 4 of 4, 2 listed misses | Met |
| Coverage and mutants | 90% of lines and branches; 85% of all mutants, 70% in control | pass, 2 listed survivors | pass, 2 listed survivors | lines 98.76%, branches 94.89%; 27 of 30, 16 of 20 (survivors in `tb/README.rst`) | Met |
| Tester program | chain test, scan and macro patterns, clean and failing on injected faults | 1,287 patterns (2 chain test, 1,159 scan, 126 macro steps), 39.08 ms, 7,261,499 bits with 0 mismatches on the hand-off netlist, 39 listed faults as listed | 1,291 patterns, 39.20 ms, 0 mismatches, 39 faults as listed | 1,176 patterns, 35.71 ms, 0 mismatches, 45 faults as listed | Met |
| Stuck-at coverage | of the written program (integration notes) | test 96.67%, fault 93.52% | 96.73%, 93.53% | 96.72%, 92.94% | Measured |

Release 1.1 is unchanged and keeps the five handshake faults: its bench
has none of the new tests. It passed again in r34 (30 checks, record 20 of
20, setup +0.571 ns, hold +0.069 ns, 41.61 mW), and r30 is its release run.

`signoff/pending` lists the open items, and the integration notes, section
Open items and estimates, what else remains open.

## 135 MHz grade

The 135 MHz grade is release 1.2 laid out again for clk at 7.407 ns, for
the camera's 100 fps mode (1280 x 800 pixels, about 76% of the cycles). It
has the RTL, registers, IDs and testbench of release 1.2, the same outline,
the same pins in the same places and the same supply taps, and a layout of
its own: the pins fixed before placement, 0.15 ns of setup margin in every
repair, hold repaired once more in the capture mode after routing, and a
spare plan of 45 clusters (runs r19 to r23). Release 1.2's own layout takes
the same settings at 8.51 ns. The grade, release 1.2 and release 2.0 time
the vias at the technology LEF's resistance, and their ECO buffers macro
inputs and splits clock leaves that keep too much slew (`flow/wires.mk`,
run r33). The grade's locked limits are in
`signoff/porlock_135.limits.toml`.

![Layout of the 135 MHz grade, run r23](runs/r23-layout.png)

*The GDS of the 135 MHz grade from run r23 (commit d820df4), with the macros
where release 1.2 has them.*

The figures of the grade before the mends, with those of the metal-only
release 1.2 beside them, from the release run r24 (commit 015ada3), which
r30 repeated:

| Target | Specification | 135 MHz grade | Release 1.2 | Run, commit | State |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the release bars and the record (20 of 20), in the same `make signoff` as releases 1.1 and 1.2 | SIGNOFF PASS, 31 checks | r24, 015ada3 | Met |
| Drop-in | outline, pins, supply pins and taps of release 1.2 | drop-in check 11 of 11 against the 1.2 DEF and abstract, sign-off frozen 4 of 4 (ports, pins, pin order, outline); the check fails on a copy with one pin moved | | r24, 015ada3 | Met |
| Setup, slow corner with OCV | clk 7.407 ns in func and mbist (1.2: 8.51 ns) | +0.357 ns (+5.500 shift, +2.135 capture; recovery +2.901) | +0.547 ns | r24, 015ada3 | Met |
| Hold, every mode, fast corner | 0 ns | +0.128 ns | +0.066 ns | r24, 015ada3 | Met |
| Hold buffers | under 8% of the cell area | 0.66% | | r24, 015ada3 | Met |
| Equivalence | final netlist to synthesis, synthesis to the 1.2 RTL | 6 of 6 items; `make grade-equivalence` PASS | 6 of 6 | r24, 015ada3; d820df4 | Met |
| Bench and throughput | the 1.2 bench unchanged at 7.407 ns, 1.0 pixel per cycle | 17 of 17 runs, 1.0 | 1.0 | r24, 015ada3 | Met |
| Size | at most 62,000 cells | 34,068 cells after synthesis | 33,972 | r24, 015ada3 | Met |
| Utilization on the 1.2 core | measured | 56.91% routed (target check) | 56.76% | r24, 015ada3 | Measured |
| Die and core | those of release 1.2 within 5 nm | 2,149.92 x 1,443.96 um die, 2,129.76 x 1,421.28 um core (goals 10 of 10) | the same | r24, 015ada3 | Met |
| Static IR drop | 1.6% per rail | 0.258% VDD, 0.220% VSS | 0.294%, 0.176% | r24, 015ada3 | Met |
| Power, workload run | | 47.38 mW at 7.407 ns | 41.68 mW at 8.51 ns | r24, 015ada3 | Measured |
| Scan | 8 chains within one flop, lockups at clock changes, scan_en timed in capture | 8 chains of 748 flops; scan_en tree reaches 5,984 of 5,984 flops | 8 of 748 | r24, 015ada3 | Met |
| MBIST at speed | within 40,000 cycles | 13,343 cycles at 7.407 ns, fail map 000, the cb1 fault seen | 13,343 at 8.51 ns | r24, 015ada3 | Met |
| Tester program | chain test, scan and macro patterns, every unknown masked | 1,157 patterns (2 chain test, 1,029 scan, 126 macro steps), 34.67 ms, 6,437,838 bits matched on the hand-off netlist, 39 listed faults as listed | 1,202 patterns, 36.02 ms | r24, 015ada3 | Met |
| Stuck-at coverage | of the written program | test coverage 96.83%, fault coverage 93.65% | 97.02%, 93.78% | r24, 015ada3 | Measured |
| Timing models | within 20 ps of the flat block | 4.7 ps slow, 3.6 ps fast | 4.8 ps | r24, 015ada3 | Met |
| Spare cells | the plan that the 1.2 ECO asked for, every pin reachable | 465 cells in 45 clusters, 1.38% of the cells; 0 of 1,590 pins without access | 360 cells, 9 pins without access | r24, 015ada3 | Met |
| DRC | no marker | 0 markers in 590 rules with the release bars; full deck 0 markers in 862 rules and strict antenna check 0 markers (r25, ad5635c) | 0 | r24, 015ada3; r25, ad5635c | Met |

## Documents

- `doc/specification.rst`: the design, its decode arithmetic, pipeline,
  floorplan, budgets, clocks, resets, modes, macros and MBIST.
- `doc/interface.rst`: ports, registers, the TAP, and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/integration.rst`: the user guide for chip integration, with the spare
  cells used and left, and `doc/mbist_access.rst`: the TAP sequence of MBIST.
- `eco/`: the patches that make release 1.2's sources from release 1.1, and
  `scripts/eco/README.rst`: the metal-only ECO of release 1.2, which runs at
  commit cec4e05 and earlier.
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
makes the sources of release 1.2, the grade and release 2.0, and then runs
these lanes side by side:

- the project's own check tests, the test of the capture rule, the strict
  antenna check's test and the proofs of the macro clocks on the 1.1 and
  the patched RTL,
- release 1.1: `signoff run signoff/porlock.toml --only lock,design,bench`,
  the flow through placement with its checks, the equivalence proof of the
  placed netlist, `signoff run --early` on the placed DEF and the floorplan
  check,
- release 1.2: lock, design and bench on the patched RTL and the
  equivalence proof of its synthesis, and, once the 1.1 placement that
  gives its pins is built, the flow through placement, the equivalence
  proof of the placed netlist, `signoff run --early` on the placed DEF and
  the floorplan check,
- the 135 MHz grade: lock, design and bench on the patched RTL,
- release 2.0: `signoff run signoff/porlock_2.toml --only
  lock,design,bench,coverage,mutants`, the clock gate test and its fault
  runs, and, after the 1.1 placement, the flow through placement, the
  equivalence proof of its placed netlist, `signoff run --early` on its
  placed DEF and the floorplan check.

CI does not place the 135 MHz grade, whose placement differs from release
1.2's only in the clock period; `make signoff` builds it. It ends with a
line `N passed, N failed` (28 checks). On commit 21917f7 it took 390 s
from a clean clone with an empty HOME, with a whole sign-off running beside
it.

`make signoff` rebuilds release 1.1 from the RTL to the GDS, applies the
patches, lays out release 1.2, the 135 MHz grade and release 2.0, runs the
sign-off command on the four configurations, and runs the project's own
netlist simulations, target checks and spare access checks on 1.2, the
grade and 2.0, the drop-in check on the grade and the clock gate test and
its fault runs on 2.0. `SIGNOFF_ARGS` passes options such as `--release` to
every run of the command. `make handoff`, run after it, writes the views of
release 1.2 for chip integration into `build/porlock-12/handoff/`, those of
the grade into `build/porlock-135/handoff/` and those of release 2.0 into
`build/porlock-2/handoff/` (`flow/handoff/README.rst`), among them the
tester program, which `make patterns` generates (`scripts/test/README.rst`),
and simulates it on the final netlist, clean and with injected faults (`make
pattern-sim` and `make pattern-faults`, `tests/netlist/README.rst`).
The metal-only ECO of release 1.2 (`make metal-eco`, `make eco-masks`) is
outside `make signoff`, `make handoff` and CI.
`make release12-STAGE`, `make grade-STAGE` and `make release2-STAGE` run any
target on release 1.2, the grade or release 2.0, such as `make grade-eco` or `make release2-netlist-sims`;
`make gate-test` and `make gate-test-fault` run the clock gate test,
`make bank-duty`, `make power-breakdown` and `make gating-saving` the power
measurements of the specification, and `make drop-in`, `make spare-access`, their
`-test` targets and `make paths` run the checks and the path report that
`scripts/checks/README.rst` and `flow/README.rst` describe.
Other targets: `make synth`, `make floorplan`, `make place`, `make route`,
`make eco`, `make eco-source`, `make eco-synth`, `make metal-eco`, `make
pictures`, `make congestion-picture`, `make layout-picture`, `make
equivalence`, `make netlist-sims`. Each stage reruns only when the content
of its inputs changes, and saves its database under `build/porlock/`,
`build/porlock-eco/` (the patched sources), `build/porlock-12/`,
`build/porlock-135/` or `build/porlock-2/`. Keep `THREADS` the same for every call, because the
stamps count it. Make `build/` a link to a folder outside the checkout if
you want the results kept apart.

## Tools you need

- `signoff`, the machine's sign-off command, which judges the design. It is
  configured in `signoff/porlock.toml` for release 1.1,
  `signoff/porlock_12.toml` for release 1.2 and `signoff/porlock_2.toml` for
  release 2.0, each with the locked limits in `signoff/porlock.limits.toml`,
  and in `signoff/porlock_135.toml` for the 135 MHz grade with those in
  `signoff/porlock_135.limits.toml`.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD with OpenROAD-flow-scripts, KLayout and the IHP SG13G2 kit in
  `$PDK_ROOT`.
- Verilator and Python 3.11 with NumPy, for the testbench and the reference
  model.
- Cargo, with which `make patterns` installs the ATPG tool, and g++ for
  the fault simulator of the pattern set.
