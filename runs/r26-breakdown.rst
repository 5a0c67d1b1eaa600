r26: power breakdown and register bank duty of release 1.2
==========================================================

Release 2.0 gates the clocks of idle register banks, so this run measured
where the workload power of release 1.2 goes, before any RTL change. The
layout is the final 1.2 database that ``make metal-eco`` rebuilt from commit
cdbcaf6, and the power is that of the sign-off command's power check, on the
densest-dot workload at 117.5 MHz and the typical corner:

.. code-block:: text

   signoff run signoff/porlock_eco.toml --only power -j 8 --out build/breakdown-1.2
   make power-breakdown POWER_RUN=build/breakdown-1.2
   make bank-duty

The check passed in 325 s with 41.679 mW, the figure of run r17 (41.68 mW).
``scripts/flow/power_breakdown.py`` adds up the check's per-instance power
(155,305 instances, equal to power_mw within 0.001 mW) by unit and cell kind,
and ``scripts/sim/bank_duty.py`` counts, with a monitor bound into the 1.2
RTL, the cycles in which each register bank loads during the same run.

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
     - Share
   * - Clock (tree buffers and clock nets)
     - 10.60
     - 25.4%
   * - Sequential (flops, latches, clock gates)
     - 25.71
     - 61.7%
   * - Combinational
     - 3.46
     - 8.3%
   * - Macros
     - 1.90
     - 4.6%
   * - Leakage
     - 0.08
     - 0.2%
   * - Total
     - 41.68
     -

Power by unit
-------------

Synthesis is flat, so only flops keep their unit's name. The 26,283 logic
cells without one take 1.95 mW together, and are not split by unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Flop power (mW)
     - Per flop (uW)
   * - Linker (window, scorer, commit, vote and the rest)
     - 2,341
     - 10.45
     - 4.46
   * - Detector
     - 955
     - 5.58
     - 5.84
   * - Dot output
     - 654
     - 3.13
     - 4.79
   * - Macro wrappers (collars and read data)
     - 782
     - 1.82
     - 2.33
   * - Control
     - 245
     - 1.24
     - 5.06
   * - Codebook lookup and loader
     - 193
     - 0.95
     - 4.93
   * - Status mirror
     - 269
     - 0.94
     - 3.49
   * - Register file (pclk)
     - 267
     - 0.58
     - 2.16
   * - Pixel input
     - 86
     - 0.43
     - 5.02
   * - MBIST sequencer
     - 59
     - 0.30
     - 5.04
   * - MBIST mirror
     - 70
     - 0.21
     - 2.94
   * - TAP (tck)
     - 51
     - 0.04
     - 0.87

The other cells: the clock tree's 1,098 buffers take 10.49 mW, the 5,618
repair buffers 1.46 mW, the 12 macros 1.90 mW and the fill, taps and
antenna diodes 0.07 mW.

A flop whose data never changes in the workload costs 5.04 uW on clk (the
59 flops of the MBIST sequencer), 2.16 uW on pclk and 0.87 uW on tck, so the
power check counts about 43 fJ a clock cycle for an idle scan flop, where the
kit's Liberty gives about 22 fJ of internal energy on the clock pin (rise
and fall together, at the tree's slews). Almost all of a flop's power is its
clock.

Register bank duty
------------------

The power window, from the first accepted pixel to the last record, is
268,016 clk cycles. It holds 33,280 linker slots (2 frames of 104 sweeps of
160 bins), 3,664 dots, 3,666 records and 2,966 codeword lookups. In release
1.2 every register is clocked in every cycle. The banks load as follows:

.. list-table::
   :header-rows: 1

   * - Banks
     - Clock
     - Flops
     - Load in the window
   * - Linker window entries and tags, due rows, read bin
     - clk
     - 1,074
     - once per slot, 12.4% of the cycles
   * - Linker commit entries and votes
     - clk
     - 234
     - per slot and per update, 13.0 to 13.1%
   * - Linker window stale flags
     - clk
     - 24
     - every cycle, 13.8% needed
   * - Linker scorer stages (select, qualify, bins, fields, pick, distance, tree)
     - clk
     - 488
     - 37 to 100%, of which 4.1% carry a valid candidate
   * - Pass results, commit, record
     - clk
     - 141
     - once per slot, 12.4%, of which 1.4% carry a dot
   * - Round-robin selects, dot-row and vote buffer ports
     - clk
     - 416
     - 1.4 to 16.6%
   * - Line, sweep and frame counters of the linker
     - clk
     - 34
     - 0.1% and below
   * - Codebook lookup registers
     - clk
     - 49
     - every cycle, 3.3% needed
   * - Dot output entries, output data, frame counts and totals
     - clk
     - 634
     - 1.4% and below
   * - Status and MBIST snapshots, and their copies on pclk and tck
     - clk, pclk, tck
     - 326
     - 2.8 to 16.7%
   * - MBIST sequencer and the 12 collars
     - clk
     - 59 and 18 or 19 each
     - every cycle, 0% needed
   * - Codebook loader and the control copies of settings and load commands
     - clk
     - 350
     - 0%
   * - Register file and loader host side
     - pclk
     - 202
     - 0%
   * - TAP data register
     - tck
     - 33
     - 0%
   * - Detector window, column sums, pixel input (not gated)
     - clk
     - 362
     - 91.7%
   * - Dividers and centroid sums (not gated)
     - clk
     - 235
     - every cycle
   * - Other detector registers (not gated)
     - clk
     - 266
     - 0 to 100%

``build/porlock-eco/bank_duty/bank_duty.txt`` holds the 99 rows of the
monitor. The specification derives from these figures which banks release
2.0 gates and what each saves (Release 2.0, Register clock gating).

What was not measured
---------------------

The logic cells' power is not split by unit, because flat synthesis leaves
them no unit name. Glitch power is left out, as the check's note says,
because the activity comes from a run without cell delays.
