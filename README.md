# Porlock-SLD

Porlock-SLD is the structured-light dot decoder of an industrial depth-sensor
ASIC. It takes the NIR image sensor's pixels at one pixel per clock, finds the
projected dots, links each dot to its neighbours, decodes its projector column
from the 3x3 symbol window that ends at the dot, and sends one 64-bit record per
dot with a trailer per frame. It is built flat in IHP SG13G2 at 117.5 MHz with
12 single-port SRAM macros, an APB3 register file, an IEEE 1149.1 TAP with
MBIST, and eight scan chains, and in a second grade at 135 MHz on the same
outline and pins. Release 2.0, which gates the clocks of the idle register
banks and takes a smaller outline, is in this repository beside them (see
[Release 2.0](#release-20) below).

## Release 2.0

Release 2.0 is the next all-layer revision of the block. It gates the
clocks of 76 register banks through `porlock_clock_gate` and lays the block
out on an outline of its own, with the function, ports, registers, ID values
and testbench of release 1.2, the pins on the same sides in the same order
and the spare plan of the 135 MHz grade. Its RTL is whole files: `rtl/`
holds release 1.1, frozen, `eco/` the patches that make release 1.2 from it,
and `rtl2/` the 15 files of release 2.0 that differ from release 1.1.
Release 2.0 reads the other 12 from `rtl/`, in the order of
`rtl2/sources.txt`.
`make release2-STAGE` runs any stage on release 2.0 in `build/porlock-2/`
with `flow/release_2.mk`, and `signoff/porlock_2.toml` is its sign-off
configuration. The specification derives the banks, their saving, the power
goal and the outline (section Release 2.0).

![Layout of release 2.0, run r27](runs/r27-layout.png)

*The GDS of release 2.0 from run r27 (commit 11af754), on its core of
2,120.64 x 1,413.72 um with the macro rows of release 1.2.*

Release 2.0 is not signed off yet: its sign-off passed every check on the
recording run r28, without the release bars, and no release run from a
clean checkout has been made. Its tester program is open (see the
integration notes, Open items).

| Target | Specification | Release 2.0 | Release 1.2 | 135 MHz grade | Run, commit | State |
|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks and 12 of 12 goals, without the release bars | SIGNOFF PASS, 31 checks (release bars) | SIGNOFF PASS, 31 checks (release bars) | r28, 11af754; 1.2 and grade r24, 015ada3 | Met without the release bars |
| Power, workload at 117.5 MHz | at most 22.39 mW (41.68 mW less the derived saving of 19.29 mW; 15% under would be 35.4 mW) | 18.45 mW | 41.68 mW | 47.38 mW at 135 MHz | r28, 11af754; r26 | Met |
| Setup, slow corner with OCV | clk 8.51 ns in func and mbist | +0.265 ns | +0.547 ns | +0.357 ns at 7.407 ns | r28, 11af754 | Met |
| Hold, every mode, fast corner | 0 ns | +0.100 ns | +0.066 ns | +0.128 ns | r28, 11af754 | Met |
| Clock gating checks | every mode, setup slow and hold fast | met in every mode (slack check) | | | r28, 11af754 | Met |
| Hold buffers | under 8% of the cell area | 2.28% | | 0.66% | r27, 11af754 | Met |
| Utilization | 56% or more on its own outline | 56.27% | 56.76% | 56.91% on the 1.2 core | r27, 11af754 | Met |
| Outline | (macros + routed cells) / 0.56 at 1.5, held to 5 nm | die 2,140.80 x 1,436.40 um, core 2,120.64 x 1,413.72 um | die 2,149.92 x 1,443.96 um | as 1.2 | r28, 11af754 | Met |
| Static IR drop | 1.6% per rail | 0.128% VDD, 0.107% VSS | 0.294%, 0.176% | 0.258%, 0.220% | r28, 11af754 | Met |
| Size | at most 62,000 cells | 28,186 cells after synthesis | 33,972 | 34,068 | r28, 11af754 | Met |
| Bench and throughput | the 1.2 bench unchanged, 1.0 pixel per cycle | 17 of 17 items, 1.0 | 1.0 | 1.0 | r28, 11af754 | Met |
| Coverage and mutants | 90% of lines and branches; 85% of all, 70% in control | pass; 28 of 30, 16 of 20 (survivors in `tb/README.rst`) | 30 of 30, 18 of 20 | | r28, 11af754 | Met |
| Clock gate test | each gate's open cycles within its bank's derived count, macro gates closed without an access | 126 of 126; fails on 4 RTL copies with a gate held open or moved, 2 mutants listed as misses | | | CI, 11af754 | Met |
| Scan | 8 chains within one flop, lockups at clock changes | 8 chains of 748 flops, 3 lockup latches; scan_en tree to 5,984 of 5,984 flops | 8 of 748 | 8 of 748 | r27, 11af754 | Met |
| Netlist runs | scan shift, MBIST within 40,000 cycles, four-state reset, capture | 4 of 4; MBIST 13,343 cycles at 8.51 ns | 4 of 4 | 4 of 4 | r27, 11af754 | Met |
| Macro clock lead | 0.6 to 1.0 ns at the slow corner | 0.778 to 0.922 ns | | | r27, 11af754 | Met |
| Spare cells | the grade's plan, every pin reachable | 465 cells in 45 clusters, 0 of 1,590 pins without access | 9 without access | 0 of 1,590 | r27, 11af754 | Met |
| Tester program | chain test, scan and macro patterns, simulated clean and failing on each injected fault | 1,205 patterns, 36.11 ms, 6,705,919 bits with 0 mismatches on the hand-off netlist; 45 example faults as listed, six on GATE and SCE pins of the new gates | 1,202 patterns | 1,157 patterns | hand-off of cbeaa1c (Makefile) on 11af754 | Met |
| Stuck-at coverage | of the written program, by class (integration notes) | test 96.52%, fault 92.70% | 97.02%, 93.78% | 96.83%, 93.65% | hand-off of 11af754 | Measured |
| Release run | SIGNOFF PASS for 1.1, 1.2, the grade and 2.0 with the release bars from one clean checkout | not run | | | | Open |

## Status

![Layout of run r16](runs/r16-layout.png)

*The GDS of release 1.2 from the release run r16 (commit 1a0d668): line
buffers along the north edge, the dot-row buffers with the vote buffers at
mid-height, the codebook along the south edge, and the control corner in the
south-west.*

![Metal of the ECO, run r16](runs/r16-eco.png)

*The metal and vias that release 1.2 changes against release 1.1 (yellow),
and the 101 spare cells that it uses (blue), over the outline and the
macros, drawn from the two GDS files of run r16 by `scripts/eco/eco_picture.py`.*

This is release 1.3. It holds release 1.2 of the block, a metal-only
revision of release 1.1, and the 135 MHz grade of release 1.2 (see
[135 MHz grade](#135-mhz-grade) below). Against 1.1, release 1.2 changes:

- Function: the minimum number of agreeing neighbours of the consistency
  vote, fixed at 3 in 1.1, is the new register VOTE at 0x030 (MIN_AGREE, 1
  to 4, reset 3), taken at a commit like the other decode settings. With
  VOTE at its reset value every record is that of 1.1.
- IDs: the ID register reads 0x504C0102 (1.1: 0x504C0100) and IDCODE
  0x25D01001 (1.1: 0x15D01001).
- Masks: Metal2 to Metal5, TopMetal1 and Via1 to TopVia1 change, ten masks.
  Metal1, TopVia2, TopMetal2 and every base layer are those of 1.1.
- Spare cells: 101 of the 360, eight flops among them, which join the scan
  chains (now 748 flops each). No cell is added, removed, moved or resized.
- Timing: setup slack +0.547 ns against +0.571 ns in 1.1, hold +0.066 ns
  against +0.069 ns, shift setup +6.689 ns against +6.693 ns, and the
  recovery of `u_tap.tap_tdo_en` from `trst_n` in the test modes
  +2.986 ns against +3.106 ns.

The frozen 1.1 sources stay as they are, so that the flow rebuilds the 1.1
database; the RTL, model and testbench of 1.2 are patches in `eco/`, and
the ECO is a script on the 1.1 database (`scripts/eco/README.rst`). The
release run r17 ran `make signoff THREADS=8 SIGNOFF_ARGS=--release` and then
`make handoff THREADS=8` on a clean checkout of b443726, with no change
between them: both releases got SIGNOFF PASS with the release bars, and the
netlist simulations, targets, ECO check and hand-off of 1.2 passed
(`runs/r17-release.rst`). The later commits add checks, a patch of the formal
testbench and documents, and change neither the RTL, the patches 02 to 04,
the flow, the constraints nor the sign-off configurations. Among the
project's own checks that `make signoff` runs, the scan_enable target now
counts the spare flops in the chains. Run r18 repeated both commands on a
clean checkout of 5a117c4, which holds those commits: both releases got
SIGNOFF PASS with the release bars again, the targets gave 6 of 6 with
5,984 of 5,984 flops on the scan-enable tree, the hand-off passed, and every
figure of the table came out as in r17 (`runs/r18-release.rst`). The release
run r24 of release 1.3 (commit 015ada3) signed both releases off once more
with the release bars, in the same `make signoff` as the 135 MHz grade,
with the same figures (`runs/r24-release.rst`). The
pictures are those of r16, whose 1.2 GDS has the same masks as that of r17.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Sign-off, release 1.1 | SIGNOFF PASS | SIGNOFF PASS, 30 checks with the release bars and the record (20 of 20 figures) | r17, b443726 | Met |
| Sign-off, release 1.2 | SIGNOFF PASS | SIGNOFF PASS, 31 checks with the release bars and the record (20 of 20 figures), in the same `make signoff` | r17, b443726 | Met |
| Metal only | no cell added, removed, moved or resized | 0, 0, 0, 0 (frozen check and own check), base layers unchanged in the GDS comparison | r17, b443726 | Met |
| Spare cells | the change on spares | 101 used, 255 left and 4 without pin access (per cluster in `doc/integration.rst`) | r17, b443726 | Met |
| Setup, slow corner with OCV | 8.51 ns in func and mbist | +0.547 ns slack (+6.689 shift, +2.348 capture; recovery in the test modes +2.986) | r17, b443726 | Met |
| Hold, every mode, fast corner | 0 ns | +0.066 ns slack (shift and capture), +0.080 ns (func) | r17, b443726 | Met |
| Equivalence | the ECO netlist against the patched RTL's synthesis | 6 of 6 items, 5,996 registers, 103 outputs, 2,372 macro inputs; the synthesis against the patched RTL proved equivalent (`make eco-equivalence`) | r17, b443726; 428c20a | Met |
| Throughput | 1.0 pixel per cycle | 1.0 (workload bench run) | r17, b443726 | Met |
| Size | about 31,000 cells | 33,972 cells after synthesis of the patched RTL, 32,297 logic cells | r17, b443726 | Met |
| Utilization | 56.0% or more | 56.76% routed, as in 1.1 | r17, b443726 | Met |
| Die area | at most 3,121,600 um2 | 3,104,398 um2 (2,149.92 x 1,443.96 um) | r17, b443726 | Met |
| Static IR drop | 1.6% per rail | 0.294% VDD, 0.176% VSS | r17, b443726 | Met |
| Power, workload run | | 41.68 mW (1.1: 41.61 mW) | r17, b443726 | Measured |
| Scan | 8 chains within one flop, lockups at clock changes | 8 chains of 748 flops and 748 shift clocks, 3 lockup latches | r17, b443726 | Met |
| MBIST | within 40,000 cycles | 13,343 cycles on the 1.2 netlist, fail map 000 | r17, b443726 | Met |
| Tester program | chain test, scan and macro patterns, every unknown masked | 1,202 patterns (2 chain test, 1,074 scan, 126 macro steps), 36.02 ms; 6,688,429 bits matched on the hand-off netlist; 45 example faults, six in the ECO's spare cells, as listed | r17, b443726 | Met |
| Stuck-at coverage | of the written program | test coverage 97.02%, fault coverage 93.78% of 294,024 faults (scan patterns alone 97.22% and 91.47%; 1.1 as written 97.20% and 91.46%) | r17, b443726 | Measured |
| DRC, full deck | no marker | 0 markers in 862 rules, the kit's extra rules included, on the 1.2 GDS and on the 1.1 GDS | r15, 1a0d668 | Met |
| Mutants | 85% of all, 70% in control | 30 of 30, 18 of 20 on the patched RTL; the two survivors change no port, by the round_robin induction and the macro clock proof run on the patched RTL (`tb/README.rst`) | r17, b443726; proofs 8921987 | Met |
| Coverage | 90% of lines and branches | 98.6% and 95.1% on the patched RTL | r17, b443726 | Met |

`signoff/pending` holds no open item. What remains open is listed in the
integration notes, section Open items and estimates.

## 135 MHz grade

The 135 MHz grade is release 1.2 laid out again for clk at 7.407 ns, for
the camera's 100 fps mode (1280 x 800 pixels, about 76% of the cycles). It
has the RTL, registers, IDs and testbench of release 1.2, the same outline,
the same pins in the same places and the same supply taps, and a layout of
its own: the pins of release 1.2 fixed before placement, 0.15 ns of setup
margin in every repair, hold repaired once more in the capture mode after
routing, and the spare plan that the 1.2 ECO asked for (runs r19 to r23).
`make grade-STAGE` runs any stage on it, in `build/porlock-135/`, and its
sign-off configuration is `signoff/porlock_135.toml` with the locked limits
in `signoff/porlock_135.limits.toml`.

![Layout of the 135 MHz grade, run r23](runs/r23-layout.png)

*The GDS of the 135 MHz grade from run r23 (commit d820df4), with the macros
where release 1.2 has them.*

The targets of the grade are those of the locked limits of the grade, with
release 1.2's figures beside them. The figures come from the release run
r24 (commit 015ada3), which built and signed off releases 1.1 and 1.2 and
the grade from one clean checkout (`runs/r24-release.rst`).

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
- `eco/`: the patches of release 1.2, and `scripts/eco/README.rst`: how the
  ECO is made and checked.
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
four lanes side by side:

- the project's own check tests, the test of the capture rule, the strict
  antenna check's test, the tests of the ECO scripts and the proofs of the
  macro clocks on the 1.1 and the patched RTL,
- release 1.1: `signoff run signoff/porlock.toml --only lock,design,bench`,
  the flow through placement with its checks, the equivalence proof of the
  placed netlist, `signoff run --early` on the placed DEF and the floorplan
  check,
- release 1.2 and the 135 MHz grade: lock, design and bench of each on the
  patched RTL, and the equivalence proof of the patched RTL's synthesis,
- release 2.0: `signoff run signoff/porlock_2.toml --only
  lock,design,bench,coverage,mutants`, the clock gate test and its fault
  runs, and, once the 1.1 placement that gives its pins is built, the flow
  through placement, the equivalence proof of its placed netlist, `signoff
  run --early` on its placed DEF and the floorplan check with its settings.

CI neither places the 135 MHz grade nor lays out release 1.2, whose layout is
the ECO on the 1.1 database: `make signoff` builds both. It ends with a line
`N passed, N failed` (25 checks).

`make signoff` rebuilds release 1.1 from the RTL to the GDS, applies the
patches, synthesizes the patched RTL, runs the ECO on the 1.1 database,
builds the 135 MHz grade from the patched RTL and release 2.0 from its own
RTL, runs the sign-off command on the four configurations, and runs the
project's own netlist simulations and target checks on the netlists of 1.2,
the grade and 2.0, the ECO check on 1.2, the spare access checks on the
grade and 2.0, the drop-in check on the grade and the clock gate test and
its fault runs on 2.0. `SIGNOFF_ARGS` passes options such as `--release` to
every run of the command. `make handoff`, run after it, writes the views of
release 1.2 for chip integration into `build/porlock-eco/handoff/`, those of
the grade into `build/porlock-135/handoff/` and those of release 2.0 into
`build/porlock-2/handoff/` (`flow/handoff/README.rst`), among them the
tester program, which `make patterns` generates (`scripts/test/README.rst`),
and simulates it on the final netlist, clean and with injected faults (`make
pattern-sim` and `make pattern-faults`, `tests/netlist/README.rst`).
`make eco-masks` compares the masks of the two releases and `make
eco-masks-test` shows that comparison failing on a moved cell.
`make grade-STAGE` and `make release2-STAGE` run any target on the grade or
on release 2.0, such as `make grade-eco` or `make release2-netlist-sims`;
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
`build/porlock-eco/`, `build/porlock-135/` or `build/porlock-2/`. Keep `THREADS` the same for every call, because the
stamps count it. Make `build/` a link to a folder outside the checkout if
you want the results kept apart.

## Tools you need

- `signoff`, the machine's sign-off command, which judges the design. It is
  configured in `signoff/porlock.toml` for release 1.1 and
  `signoff/porlock_eco.toml` for release 1.2, both with the locked limits in
  `signoff/porlock.limits.toml`, and in `signoff/porlock_135.toml` for the
  135 MHz grade with those in `signoff/porlock_135.limits.toml`.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`.
- OpenROAD with OpenROAD-flow-scripts, KLayout and the IHP SG13G2 kit in
  `$PDK_ROOT`.
- Verilator and Python 3.11 with NumPy, for the testbench and the reference
  model.
- Cargo, with which `make patterns` installs the ATPG tool, and g++ for
  the fault simulator of the pattern set.
