Porlock-SLD design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and later by a second reading of the plan against
the requirements. Each row gives the failing case, its severity, the fix that
is now in *Porlock-SLD specification* or the reason for none, and the bench
run (``+test=NAME``) or flow run that covers it. A bench run name refers to
the top-level testbench. The status column gives the last result of the
covering run, with its run record where it has one. The bench runs are those
of the sign-off command's bench check, and the netlist runs are the project's
own scan shift and MBIST simulations.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 1
     - Serious
     - Reading a fixed number of bins at the three expected columns misses a
       left neighbour when a dot sits near a bin edge (10-pixel pitch, 8
       candidates), so codewords are lost for most dots.
     - A sliding window of consecutive bins with two candidates a bin. The
       specification's linking limits give the pitch and acceptance that link
       for each NUM_CANDIDATES.
     - binedge
     - Passes
   * - 2
     - Serious
     - Linking at detection time misses left neighbours that peak a row
       lower, so level rows at half-pixel heights and tilted rows lose most
       codewords.
     - The linker sweeps the bins behind detection. The later second review
       (row 1 below) replaced the wait rule with three fixed passes.
     - tilt
     - Passes
   * - 3
     - Serious
     - A loader that only fills free slots rejects about 10 of 1,024 random
       windows.
     - Cuckoo relocation with up to 128 moves, reporting success, duplicate
       or full.
     - codebook
     - Passes
   * - 4
     - Serious
     - A parity bit cannot tell frame N from frame N - 2, and after MBIST or
       power-up the buffers hold random valid-looking records.
     - A valid bit in every record. All words of the dot-row and vote
       buffers are cleared after every frame, after reset and after MBIST.
       The sweep reads no bin past the line's last bin.
     - frames, mbist, resets
     - Passes
   * - 5
     - Serious
     - Without a trailer on an early start, or with a lost pix_tuser or
       pix_tlast, frames merge and y and bin addresses wrap.
     - A trailer with error bits on an early start. Pixels past LINE_PIXELS
       and lines past FRAME_LINES are dropped and flagged. Short and cut lines
       are padded with zeros.
     - frames
     - Passes
   * - 6
     - Serious
     - MBIST started while frames stream takes the line buffers and empties
       the codebook silently. A reset during MBIST changes A_BIST_EN with the
       macro clock stopped.
     - MBIST starts only with decoding disabled and the loader idle, else it
       reports refused. pix_tready is low while it runs, the codebook then
       reads as empty, and each macro sees two idle clocks around every
       A_BIST_EN change.
     - mbist
     - Passes
   * - 7
     - Medium
     - Textured areas give peaks 3 pixels apart that overflow a small dot
       queue, and dots at column 1,277 and column 2 of the next line arrive 5
       cycles apart.
     - Peak suppression within a row, a two-entry write queue, and the output
       credit rule of the specification.
     - texture
     - Passes
   * - 8
     - Medium
     - An enable that changes only at pix_tuser lets a load run during
       lookups, never takes effect when the sensor is stopped, and lets a
       frame run with mixed settings.
     - A commit register that applies all settings at the next frame start,
       a disable that takes effect at frame end or at once when idle, and a
       status bit for the effective state.
     - disable, backpressure
     - Passes
   * - 9
     - Medium
     - presetn in the middle of a loader handshake corrupts the entry, and
       rst_n during a codebook write can change the address at the macro's
       edge.
     - Handshake and macro address and data registers have no reset. rst_n
       assertion is synchronized and blocks macro accesses first (second
       review, row 5).
     - resets
     - Passes
   * - 10
     - Medium
     - With test_mode opening the macro clocks, shifting random values into
       the enable flops reads and writes every macro on every shift cycle.
     - A_MEN is held low by scan_en and A_BIST_EN by test_mode, outside the
       chains.
     - Scan shift simulation of the final netlist
     - Passes on the placed and routed netlists
   * - 11
     - Low
     - A two-flop synchronizer on trst_n makes the TAP ignore TMS for two
       edges, so IDCODE read right after reset fails.
     - trst_n resets the TAP asynchronously and is released on a falling
       edge of tck.
     - mbist (IDCODE from the first edge)
     - Passes
   * - 12
     - Medium
     - A cell area of 0.6 mm2 needs unusually small cells. At a realistic
       average the planned core lands at 58 to 59%.
     - A core of about 2,100 x 1,400 um for the first runs, and the outline
       fixed at RTL freeze from the scan-inserted synthesized area.
     - First synthesis and placement, own floorplan check, target check
       of the routed block
     - Passes on the outline fixed again from the routed cell area: 56.4%
       routed (run r08), after the outline of freeze gave 52.3% (run r05),
       see finding 15
   * - 13
     - Low
     - The IR limit of 1.6% stands for 2% at 1.25 times the densest frame's
       power only if the power run is that frame.
     - The workload run streams a densest-dot frame at 8-pixel pitch.
     - workload, sign-off power and IR
     - Passes, 0.28% drop at the workload's 41.1 mW (sign-off run r08)
   * - 14
     - Low
     - vb0 facing band A while the vote sits in band B sends 75 nets through
       the linker channel.
     - The vote buffers sit east of the linker channel, with the linker, vote
       and lookup control on the channel.
     - Floorplan picture and global-route overflow of the first placement
     - Passes, 15 tracks on 12 edges over the reserve only and no router
       violation on the 56% outline (runs r07 and r08)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 1
     - Serious
     - With the wait rule, a row that rises one line per dot runs every dot
       after the third into its LINK_LAG limit before its left neighbour is
       processed, so the rest of the row has no codeword.
     - Three passes in fixed sweeps LINK_LAG lines apart. Each pass needs
       only the left neighbour's previous pass.
     - tilt
     - Passes
   * - 2
     - Serious
     - The last dot row is linked after the frame's last line, so lowering
       pix_tready cannot stop it. A small output FIFO then loses records, and
       stalling input after 16 dots of a row deadlocks because linking waits
       for lines that cannot arrive.
     - The linker starts a slot only when the FIFO has room for every record
       in flight. The sweep falls behind, and the line throttle lowers
       pix_tready at the next line start.
     - backpressure
     - Passes
   * - 3
     - Medium
     - Legal dots 8 pixels apart with centres on half pixels can peak 7
       columns apart and share a bin, so the second is dropped.
     - Suppression drops only peaks fewer than 7 columns after the last
       accepted one. Bins follow the centroid, and a dot whose bin is taken
       goes one bin right with a shifted bit.
     - binedge
     - Passes
   * - 4
     - Medium
     - MBIST uses the BIST address pins and scan holds the memory enables low
       in capture too, so a stuck functional address bit of a macro is never
       observed.
     - A_MEN is held low by scan_en only, so capture reaches the functional
       port. Capture patterns write and read every macro through it, with a
       write to each neighbour address of the word read, so a stuck
       functional address bit changes the unloaded data.
     - Netlist capture run on the final netlist, and its run with lb2
       address bit 4 stuck at 1
     - Passes, and the fault shows in the unload
   * - 5
     - Medium
     - An asynchronous rst_n that falls just before a clk edge resets the
       loader state while unreset address registers still load, so a write
       can hit another word.
     - rst_n assertion is synchronized in the clk domain. Macro accesses are
       blocked first and the rest of the domain is reset two cycles later.
       The codebook is also cleared after rst_n.
     - resets
     - Passes
   * - 6
     - Medium
     - A load that reports full has already moved entries, so an entry that
       was loaded before can be lost while the host believes the codebook is
       intact.
     - The loader records the slot of every move and undoes the moves in
       reverse order before it reports full.
     - codebook
     - Passes

First full pass
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 15
     - Serious
     - The outline rule of RTL freeze allowed 20% of cell growth for the
       clock trees and repairs. The routed layout added 3.4% and landed at
       52.3% against 56%.
     - The core is fixed again from the routed cell area, (1,001,461 +
       702,862) / 0.563 on whole sites and rows, and the locked limits hold
       the die to 3,121,600 um2.
     - Clean-checkout sign-off, target check at 56.0% or more
     - Passes, 56.41% routed and a die of 3,104,398 um2 (run r08)
   * - 16
     - Moderate
     - scan_en is held by case analysis in every mode, so a slow or
       unbuffered scan enable tree passes sign-off and fails on the tester
       at the change from shift to capture.
     - Capture mode leaves scan_en free with the tester's quarter period.
       The ECO stage reports its capture timing, and the target check
       requires a buffer tree to every scan flop.
     - Sign-off slack in capture, target check scan_enable and its tests
     - Passes. Release 1.1 builds the tree by region, 858 buffers in 5
       levels against 1,152 in 17, worst arrival at a scan flop 6.672 ns,
       1.642 ns after the port, and capture setup slack from scan_en
       +2.363 ns at sign-off (run r13); the tests fail the check without
       the tree
   * - 17
     - Moderate
     - Capture patterns start from functional states with unknown flops
       loaded as 0 and must run in file order without reset, so a tester
       that applies a subset or another order sees mismatches.
     - Each pattern loads every chain in full from defined values, captures
       and unloads, and carries no state. Bits that depend on memory not
       written in the pattern are masked.
     - Netlist capture run in file order, reversed, shuffled with seed 7 and
       the last pattern alone
     - Passes on the final netlist of the 56% outline, and a stuck address
       bit in lb2 or drb3 fails only that macro's pattern
   * - 18
     - Moderate
     - No stuck-at coverage figure exists for the scan test, so production
       test quality is unknown at hand-off.
     - Release 1.1 writes the stuck-at pattern set of the final netlist as
       STIL, with every bit that depends on unknown macro read data masked,
       and grades the written set by fault simulation of every pin fault of
       every cell.
     - ``make patterns``, the pattern simulation of the hand-off and its
       fault injections
     - Measured: 1,050 patterns, 512 masked bits a pattern, test coverage
       97.20%, fault coverage 91.46% of 293,384 faults (run r13); the set
       matches on the final netlist and each injected detected fault fails
       it

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 19
     - Serious
     - The stuck-at figure came from a test view that held the read data of
       every macro at 0, and no pattern set was kept, so the figure belonged
       to no set that a tester applies.
     - The pattern set is kept, every expected bit whose good value depends
       on an unknown is masked, the set is written as the tester program,
       and the written set is graded.
     - Simulation of the whole program on the final netlist, and injected
       faults in each unit
     - Passes on the metal-only 1.2 netlist (run r16), see row 25
   * - 20
     - Moderate
     - On the 1.0 layout the first falling edge of the unload overwrote the
       capture of ``u_tap.released_n``, the last falling-edge flop of chain
       0, so one capture was never observed.
     - A lockup latch after the falling-edge TAP flops at the head of chain
       0 holds the bit through the falling edge, and chain 0 shifts in 747
       clocks like the others.
     - Netlist capture run, first step: a load whose expected unload
       differs from it at every bit
     - Passes on the final netlist (run r13), and fails on the 1.0 netlist
       at ``u_tap.released_n``
   * - 21
     - Moderate
     - The layout had no spare cells, so a late fix needs new masks for
       every layer.
     - 40 clusters of inverters, NAND2, NOR2, AND-OR-invert, a multiplexer
       and a scan flop, inputs tied low, outputs open, 1.0% of the
       standard-cell area, outside the chains and clock trees.
     - Sign-off structure and equivalence checks, target check
     - Passes (run r13), utilization 56.76%
   * - 22
     - Minor
     - The layout had plain fill, because the flow notes said that the
       kit's decap cells break rule M1.b.
     - A DRC run of the kit's deck found no Metal1 marker with decap cells
       placed before detailed routing (run r10), so the rows are filled with
       decap cells.
     - Sign-off DRC with the release bars
     - Passes (run r13), 93,933 decap cells, 3.19 nF
   * - 23
     - Minor
     - The scan enable tree had 1,152 buffers in 17 levels to 5,976 flops.
     - Release 1.1 builds the tree by region, and every later layout builds
       it the same way.
     - Target check scan_enable, sign-off slack in capture
     - Passes, 858 buffers in 5 levels (run r13), and every scan flop
       reached through buffers in the metal-only 1.2 netlist (5,984 in runs
       r17 and r18) and in the first own layout of 1.2 (5,984 in run r29)

Release 1.2
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 24
     - Moderate
     - The release bars leave out the kit's extra DRC rules for a block of
       over 10,000 cells, and no other run checked the 1.1 GDS against
       them, although release 1.1 changed every row.
     - The sign-off command's DRC runs without the release bars on every
       released GDS, and a marker is fixed at its cause or listed.
     - DRC run record with the rule count, markers and run time
     - Passes: the command's DRC without the release bars ran 862 rules on
       the 1.1 GDS and on the metal-only 1.2 GDS of run r16 and found no
       marker in either (run r15, 4,290 s and 9,323 s)
   * - 25
     - Moderate
     - Scan enable pins stuck at 0 were not analysed, and faults that reach
       only macro inputs were tested by the netlist capture patterns alone,
       which the tester program did not hold.
     - The tester program holds a chain test and the self-contained macro
       capture patterns on the timeplate of the scan patterns, and the
       project's fault simulator grades them where the ATPG tool can't.
     - Coverage of the written program by fault class, before and after,
       and its simulation with injected faults
     - Measured on the metal-only 1.2 netlist (run r16): the program of
       1,202 patterns
       detects 275,724 of 294,024 faults, fault coverage 93.78% and test
       coverage 97.02%, against 91.47% and 97.22% for its scan patterns
       alone. Not analysed faults fall from 7,811 to 238. The program
       matches on the final netlist, and each injected detected fault, six
       of them in the ECO's spare cells, fails it
   * - 26
     - Moderate
     - The ID register and IDCODE are synthesized constants, so a metal-only
       revision reads the same as the one before it.
     - Release 1.2 changes the revision of the ID register to 0x02
       (0x504C0102) and the version of IDCODE to 2 (0x25D01001), and every
       later revision of the block changes both.
     - Bench runs ``vote`` and ``vote_resets`` and every run's ID reads, the
       four-state netlist run's reads of both registers
     - Passes: both bench runs and every run's ID reads on the patched RTL,
       and the four-state run on the metal-only 1.2 netlist (run r16) and
       on the first own layout of 1.2 (run r29). It fails on the 1.1
       netlist with both old values
   * - 27
     - Minor
     - The two ``round_robin`` mutants survive on an argument in the
       testbench README with no proof, while the two idle-clock mutants have
       one.
     - A formal check at the linker's ports, with a second copy that holds
       the mutant, or the mutants stay listed as unproven with the reason.
     - ``tb/formal/round_robin.sby``
     - Passes: the base case and all 120 relations of the induction step
       for both mutants, ``s5_picks_renamed`` alone in 2,950 s and
       4,113 s, so both are proved to change no port under the listed
       assumptions. A pointer that steps by two fails the check. On the
       patched RTL of 1.2 (``make formal-round-robin-eco``) the base case
       and all 124 relations pass for both mutants, with that relation
       checked bin by bin

Release 1.2, for the next layout
--------------------------------

These findings on the metal-only layout of release 1.2 are taken up by the
later layouts of the release 1.2 RTL: the 135 MHz grade, the own layout of
release 1.2 and release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 28
     - Moderate
     - Four spare cells had no access to their output pin under the 1.1
       wiring, so no fix could use them without moving other nets.
     - The spare plan of the next layout blocks Metal2 and Metal3 over one
       shape of every spare output, and a fix deletes the blockage over each
       output that it connects.
     - The project's spare access check (``make spare-access``, and
       ``make spare-access-test`` on the 1.1 layout)
     - Passes: 0 of 1,590 spare pins without access on the grade (run
       r23), release 2.0 (run r27) and the first own layout of 1.2 (run
       r29). The check fails on the 1.1 layout with 9 output pins, the four
       known ones among them
   * - 29
     - Minor
     - The metal-only ECO of release 1.2 changed ten masks, Metal2 to
       TopMetal1 with their vias, where a metal-only revision is priced by
       its mask count.
     - A layer plan that keeps each change on the fewest masks that its
       distances allow.
     - ``make eco-masks`` on the next metal-only revision
     - Open for the next metal-only revision

Release 2.0
-----------

Findings 34 to 36 were made on the metal-only layout of release 1.2 and the
layout of the 135 MHz grade, and findings 37 to 40 on the plan of release 2.0,
register clock gating on an outline of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 14 14

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - 34
     - Moderate
     - The flow's constraints left test_mode free and bounded its paths
       into the tck domain's asynchronous resets by one clk period, so the
       flow reported -0.909 ns (run r20) on a path that every sign-off mode
       holds by case analysis.
     - The flow constraints of release 2.0 start no path at test_mode, with
       the reason written beside the exception.
     - The flow's worst slack against sign-off's at placement and after
       routing (run r27)
     - Closed for release 2.0: +0.718 ns at placement, +0.826 ns after the
       ECO, and sign-off setup slack positive. Releases 1.1 and 1.2 and
       the grade keep their constraints
   * - 35
     - Low
     - Three run records quoted the layout tool's own log lines with their
       message codes.
     - The lines moved to the tools' log excerpts, and the records give the
       figures in words.
     - The records' text
     - Closed: r03, r07, r14 and r22
   * - 36
     - Low
     - The grade's test coverage is 0.19 points below release 1.2's, and
       the cause is not given.
     - Coverage by fault class for every configuration, and the cause of
       any difference over 0.1 points.
     - The coverage table by class of the tester program's notes
     - The coverage report has a table by fault class. Release 2.0 is 0.50
       points below the metal-only 1.2 and the grade 0.19 points, each with
       the classes that moved in the integration notes. For the grade the
       cells behind the added faults were not traced
   * - 37
     - Serious
     - A target of 33.3 mW needed 8.4 mW saved, more than the plan's own
       figures gave.
     - A target of at least 15% (35.4 mW or less), and a saving derived
       bank by bank from the measured breakdown; the lower figure is the
       goal.
     - Run r26 (breakdown), ``make gating-saving``, the power_mw goal of
       ``signoff/porlock_2.toml``
     - Derived saving 19.29 mW, goal 22.39 mW. Measured 18.45 mW on the
       first layout on the fixed outline (run r27)
   * - 38
     - Serious
     - With scan_en on the new gates' SCE, a flop behind a closed gate
       keeps its value in capture, which the pattern generator, the ATPG
       view and the observation run did not model.
     - A flop behind a gate on scan_en loads D only when GATE or scan_en is
       1 (unknown with an unknown GATE), and the observation run holds the
       new gates open.
     - ``scripts/test/test_capture_rule.py`` (fails when the gate is taken
       as a wire); capture and observation runs on the 2.0 netlist
     - Capture run passes on the 2.0 netlist with the 76 gates held open
       (run r27). The tester program of release 2.0 passed in simulation
       and failed on each of its 45 example faults as listed, six of them
       GATE and SCE faults of the new gates
   * - 39
     - Moderate
     - A collar's idle-clock and clock-request flops behind its own gate
       would leave all 12 macro gates open after reset or MBIST.
     - Those flops stay on the free-running clock.
     - The clock gate test: every macro gate closed in each cycle without
       an access, from the third edge after reset and after MBIST
     - Passes, and fails on a copy with the idle-clock flops moved behind
       the collar gate (``make gate-test-fault``)
   * - 40
     - Moderate
     - Counting a gate's open cycles against its own enable compares a
       signal with itself, so a lookup enable tied to 1 passes.
     - Compare each gate's open cycles with the count that the
       specification derives for its bank, from what the run shows at the
       ports.
     - The clock gate test (``make gate-test``)
     - Passes on 100 gates at commit 11af754, and fails on copies with the
       lookup gate and the MBIST sequencer gate held open
