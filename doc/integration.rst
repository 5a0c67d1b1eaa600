Porlock-SLD integration
=======================

Porlock-SLD is delivered as one hardened, flat block in IHP SG13G2. It takes
pixels from the CSI-2 receiver at one pixel per clk cycle and sends one
64-bit record per dot to the DMA. The host configures it over APB3, and the
tester reaches its eight scan chains and its MBIST through dedicated ports
and an IEEE 1149.1 TAP. There is one instance per chip. What the ports and
registers do is given in *Porlock-SLD interface*, and the design itself in
*Porlock-SLD specification*.

The block is released as Porlock-SLD 1.2, and release 1.3 adds a 135 MHz
grade of it on the same outline and pins (see `135 MHz grade`_). Release
2.0, a new all-layer revision with gated register clocks on a smaller
outline, follows (see `Release 2.0`_). Release 1.2 makes the minimum
agreement of the consistency vote a setting (register VOTE, *Porlock-SLD
interface*), gives the ID register and IDCODE new values and mends five
faults of the register handshakes (*Porlock-SLD specification*, section
Release 1.2). Its layout is its own, with the outline, power grid, supply
taps and signal pins of release 1.1, so that it drops into the same chip
floorplan, and every mask differs from 1.1. Release 1.1 kept the RTL of
release 1.0 and changed the layout: spare cells, a lockup latch after the
falling-edge TAP flops of chain 0, a scan enable tree built by region and
decap cells in the rows.

The figures of release 1.1 come from runs r11 and r13 (commit 53e3494), and
a figure of release 1.0 is marked with its run, r08 or r09. Up to commit
cec4e05, release 1.2 was a metal-only revision of the 1.1 layout, made from
the RTL before the handshake mends (runs r16 and r17), and a figure of that
layout is marked as the metal-only 1.2. The figures of the layout of release
1.2 itself are given in the README and the run records.

135 MHz grade
-------------

Release 1.3 adds a second grade of release 1.2, signed off with clk at
135 MHz (7.407 ns) for the camera's 100 fps mode. The grade has the RTL,
registers, identification values and testbench of release 1.2 and a layout
of its own on the same outline, with every pin and supply tap where release
1.2 has it. Everything in this guide holds for both grades except where this
section says otherwise. The figures of the grade come from run r23 (commit
d820df4), on the RTL before the handshake mends, unless marked otherwise.

Choosing a grade
~~~~~~~~~~~~~~~~

Both grades read 0x504C0102 from the ID register and 0x25D01001 from IDCODE.
Tell them apart by the chip's own identification, and load the tester
program of the grade that the chip holds, because the scan chains of the two
layouts differ.

Outline, pins and taps
~~~~~~~~~~~~~~~~~~~~~~

The die (2,149.92 x 1,443.96 um), the core, every signal pin with its layer,
size and position, and the four TopMetal1 taps per rail on each of the north
and south edges are those of release 1.2, so the tables in `Pins`_ and
`Taps`_ hold for both grades. ``make drop-in`` compares the final DEF and
the abstract of the grade with those of release 1.2 and fails on any
difference, and the sign-off of the grade holds its ports, pins, pin order
and outline to the final 1.2 DEF.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Only clk changes. The budgets of the pixel input and the dot output stay in
nanoseconds, because the CSI-2 receiver, the DMA and their wires stay where
they are, so they take a larger share of the shorter period.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - 135 MHz grade
   * - clk in func and mbist
     - 8.51 ns, setup uncertainty 0.255 ns
     - 7.407 ns, setup uncertainty 0.222 ns
   * - Pixel input and pix_tready output
     - 3.4 ns
     - 3.4 ns
   * - Dot output and dot_tready input
     - 4.25 ns
     - 4.25 ns
   * - Crossings, resets and scan ports in func, maximum delay
     - 8.51 ns
     - 7.407 ns
   * - pclk, tck, APB and TAP budgets, shift and capture
     - As in `Clocks`_ and `Port budgets`_
     - The same

Power and supply
~~~~~~~~~~~~~~~~

The workload run at 7.407 ns gives the grade's power, and the static drop at
that power is held to the same 1.6% at the same taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal-only 1.2 (r17)
     - 135 MHz grade
   * - Power of the workload run, typical corner
     - 41.68 mW
     - 47.3 mW
   * - Mean current per rail
     - 34.7 mA
     - 39.4 mA
   * - Block drop at the workload power, VDD and VSS
     - 0.294%, 0.176%
     - 0.26% (3.10 mV), 0.22% (2.64 mV)
   * - Block drop at 1.25 times that power, scaled
     - 0.37%, 0.22%
     - 0.32% (3.88 mV), 0.28% (3.30 mV)
   * - Left to the chip grid at 1.25 times the power, of 2% (24 mV)
     - 1.63%, 1.78%
     - 1.68% (20.12 mV), 1.73% (20.70 mV)

At 1.25 times the grade's power each rail carries about 49.3 mA over its
eight taps, against 43.4 mA for the metal-only 1.2.

Timing views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's hand-off holds the same views as that of release 1.2 (see
`Hand-off views`_), written into ``build/porlock-135/handoff/`` from its own
final layout. Its SDC files hold clk at 7.407 ns with 0.222 ns of setup
uncertainty, and every maximum delay at 7.407 ns. Each of its eight Liberty
models was compared with the grade's own flat block, and the largest
difference was 4.7 ps at the slow corner and 3.6 ps at the fast corner,
within the tolerance of 20 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
     - Recovery, slow
   * - func and mbist
     - +0.357 ns
     - +0.128 ns
     - +2.977 ns
   * - shift
     - +5.500 ns
     - +0.128 ns
     - +2.901 ns
   * - capture
     - +2.135 ns
     - +0.128 ns
     - +2.901 ns

Test of the grade
~~~~~~~~~~~~~~~~~

The grade has eight chains, stitched by its own placement, so they hold
other flops in another order than those of release 1.2. Each chain
has a lockup latch where it changes clock, and chain 0 begins with the
falling-edge flops of the TAP, as in release 1.2. The chain and test-port
description of the grade is ``test/porlock_chains.txt`` and
``test/porlock_test_ports.rst`` in its hand-off folder, and its tester
program is ``test/porlock.stil`` there. The program has the timeplates of
release 1.2 (shift at 25 MHz, capture at 50 MHz).

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal-only 1.2 (r16)
     - 135 MHz grade
   * - Patterns (chain test, scan, macro steps)
     - 1,202 (2, 1,074, 126)
     - 1,157 (2, 1,029, 126)
   * - Test time
     - 36.02 ms
     - 34.67 ms
   * - Faults
     - 294,024
     - 294,308
   * - Detected
     - 275,724
     - 275,626
   * - Proven undetectable
     - 9,580
     - 9,430
   * - Not detected
     - 8,482
     - 9,032
   * - Not analysed
     - 238
     - 220
   * - Test coverage
     - 97.02%
     - 96.83%
   * - Fault coverage
     - 93.78%
     - 93.65%
   * - Scan patterns alone, test and fault coverage
     - 97.22%, 91.47%
     - 97.08%, 91.40%
   * - Program on the hand-off netlist
     - 6,688,429 bits, 0 mismatches
     - 6,437,838 bits, 0 mismatches
   * - Listed faults injected, each as listed
     - 45
     - 39 (33 detected, 6 undetectable)

On the grade's final netlist the scan shift passed all eight chains, MBIST
passed in 13,343 clk cycles at 7.407 ns and showed cb1 alone with a stuck
bit in cb1, the four-state run read both IDs, and the capture run observed
all 5,984 flops and passed the macro patterns in every order.

The table above holds the programs made before the handshake mends. Those
of the mended release 1.2, the grade and release 2.0 (run r34) each passed
their clean simulation on the hand-off netlist and failed on each listed
injected fault as listed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - 135 MHz grade
     - Release 2.0
   * - Patterns (chain test, scan, macro steps)
     - 1,287 (2, 1,159, 126)
     - 1,291 (2, 1,163, 126)
     - 1,176 (2, 1,048, 126)
   * - Test time
     - 39.08 ms
     - 39.20 ms
     - 35.71 ms
   * - Faults, not detected
     - 300,972, 9,693
     - 300,306, 9,502
     - 265,286, 8,358
   * - Test coverage, fault coverage
     - 96.67%, 93.52%
     - 96.73%, 93.53%
     - 96.72%, 92.94%
   * - Listed faults injected
     - 39
     - 39
     - 45

The faults of these programs were not counted by class.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade has the spare plan of release 1.2 (see `Spare cells`_), and the
project's spare access check found a via landing on every one of its 1,590
spare pins.

Release 2.0
-----------

Release 2.0 is a new all-layer revision of release 1.2 for the next
tape-out. It gates the clocks of the register banks that are idle for most
cycles, which brings the workload power at 117.5 MHz from the 41.68 mW of
the metal-only 1.2 to about 18.5 mW, and it takes a smaller outline. Its
ports, registers, function, clocks, modes, budgets and testbench are those
of release 1.2, and everything in this guide holds for it except where this
section says otherwise. Its figures come from runs r27 and r28 (commit
11af754), on the RTL before the handshake mends.

Telling the revisions apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 reads 0x504C0102 from the ID register and 0x25D01001 from IDCODE,
as release 1.2 and the 135 MHz grade do. Tell them apart by the chip's own
identification, and load the tester program of the revision that the chip
holds, because the scan chains, the capture behaviour and the patterns
differ.

Outline, pins and taps
~~~~~~~~~~~~~~~~~~~~~~

The die is 2,140.80 x 1,436.40 um (release 1.2: 2,149.92 x 1,443.96 um),
with a core of 2,120.64 x 1,413.72 um and the same margins. Every signal
pin keeps its layer, size, side and its order along the side. Along its side
each pin moves in proportion to the new side length, to the nearest routing
track: the pixel pins on the west edge and the dot pins on the east edge
move by 0.52% of their distance from the south edge, the pins on the south
edge by 0.42% of their distance from the west edge, each to within half a
track. Take the positions from the
release 2.0 abstract and DEF, not from the tables in `Pins`_, which are
those of release 1.2.

The supply taps stay four per rail on each of the north and south edges, on
TopMetal1, 7.0 x 8.0 um:

.. list-table::
   :header-rows: 1

   * - Rail
     - x of the tap centres (um)
     - y (um)
   * - VDD
     - 288.0, 825.6, 1,363.2, 1,900.8
     - 4.0 and 1,432.4
   * - VSS
     - 249.6, 787.2, 1,324.8, 1,862.4
     - 4.0 and 1,432.4

The macro rows keep their order and orientation: the line buffers along the
north edge, the dot-row and vote buffers at mid-height and the codebook along
the south edge.

Power
~~~~~

The sign-off power check gives 18.45 mW on the densest-dot workload at
117.5 MHz and the typical corner (metal-only 1.2: 41.68 mW). The clock power
falls from 10.60 to 4.97 mW, the flops from 25.71 to 9.15 mW and the logic
from 3.46 to 2.43 mW, while the macros stay at 1.91 mW. The detector and
the pixel input are not gated and take about 6 mW of what is left. At that
power the static drop is 0.128% on VDD and 0.107% on VSS with the eight taps
of each rail as sources, against the limit of 1.6%.

Test
~~~~

The chains, their order by placement, their balance (eight chains within
one flop of each other) and the lockup latches follow the same rules as in
release 1.2, and shift opens every gate. In capture, the 77 new register
clock gates take ``scan_en`` as test enable, so a flop behind a closed gate
holds its value: the tester program of release 2.0 expects that, and a
program of release 1.2 fails on a release 2.0 chip. The test modes and timeplates are those of
release 1.2.

The first tester program of release 2.0 (``make release2-handoff`` on a clean
clone of commit 11af754) has 1,205 patterns (2 chain test, 1,077 scan, 126
macro steps), 36.11 ms on the tester, and passed in simulation on the
hand-off netlist with 6,705,919 bits compared and no mismatch, and with each
of its 39 example faults as listed (33 detected, 6 undetectable).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Metal-only 1.2 (r16)
   * - Stuck-at faults
     - 259,822
     - 294,024
   * - Detected
     - 240,854
     - 275,724
   * - Proven undetectable (tied, redundant, unobservable)
     - 9,741
     - 9,580
   * - Not detected
     - 8,696
     - 8,482
   * - Not analysed
     - 531
     - 238
   * - Test coverage
     - 96.52%
     - 97.02%
   * - Fault coverage
     - 92.70%
     - 93.78%

The test coverage of release 2.0 is 0.50 points below that of the metal-only
1.2,
because its fault list is 12% shorter (the enable multiplexers and their
easy faults are gone) while about as many faults are left undetected. By
class, faults shown by no pattern rose from 150 to 471, faults that reach
only macro inputs from 3,202 to 3,548, and scan enable faults whose
functional input equals the shifted bit from 88 to 461, while the scan
enable faults of flops that read later bits of their own chain or hold
several flops fell from 3,662 to 2,825. Faults that reach clock gate enables
or resets with an unknown value, which are not analysed, rose from 53 to
346, because the new gates' enables take part in capture.

Spare cells of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 has the spare plan of release 1.2 (see `Spare cells`_), and the
spare access check found a via landing on every one of its 1,590 spare pins.

Outline and neighbours
----------------------

The block is 1.5 times as wide as it is tall, because the supply enters at
the north and south edges only and crosses up to half the height on
TopMetal1.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Core
     - 2,129.76 x 1,421.28 um, 3,026,985 um2
     - 4,437 sites of 0.48 um by 376 rows of 3.78 um, width over height
       1.50. In release 1.1 the 12 macros (1,001,461 um2) and the routed
       cell area (716,576 um2 in run r13, the spare cells included) fill
       56.8% of it (56.76%), against the specification's 56%. Release 1.0
       filled 56.41% (run r08).
   * - Margins
     - 10.08 um east and west, 11.34 um north and south
     - 21 sites and 3 rows, which keep the tracks on the cells' grid
   * - Die
     - 2,149.92 x 1,443.96 um, 3,104,398 um2
     - Core plus margins, within the specification's die area of
       3,121,600 um2

Every position in this document counts from the lower-left corner of the
die. The edges below face their neighbours when you place the block in R0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Neighbour
     - Ports
   * - West
     - CSI-2 receiver
     - ``pix_tdata[7:0]``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``,
       ``pix_tready``
   * - East
     - DMA
     - ``dot_tdata[63:0]``, ``dot_tvalid``, ``dot_tlast``, ``dot_tready``
   * - South
     - APB3 host, TAP, tester, clock and reset generation
     - ``apb_*``, ``tap_*``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``clk``, ``rst_n``, ``pclk``, ``presetn``,
       ``tck``, ``trst_n``
   * - North
     - Chip grid only
     - Supply taps

Inside, the line buffers stand along the north core edge and the codebook
along the south core edge, with the dot-row and vote buffers at mid-height.
The pixel pins face the detector in the band under the line buffers, the dot
pins face the dot output in the band above the codebook, and the south pins
sit below the control corner in the south-west.

The block uses every layer from Metal1 to TopMetal1 inside its outline.
Signals route on Metal2 to TopMetal1, and the power grid has Metal1 rails,
Metal5 straps over the macros and TopMetal1 straps from die edge to die edge.
Route your signals around the block. TopMetal2 over the block is free for
your grid, because the block has none.

Pins
----

The tables below are generated from the routed DEF of run r13 by
``scripts/handoff/pin_table.py``. The centre is the position of a pin along
its edge, x on the north and south edges and y on the west and east edges,
and the width is its extent along the edge. Every signal pin reaches 0.72 um
into the die, on Metal3 on the west and east edges and on Metal2 on the south
edge, where the pins stand on a pitch of 0.96 um. Each supply tap is 8 um
long.

The pin order along the edges differs from that of release 1.0, because
the pins follow the placement of the cells that they drive or load. Release
1.2 and the grade fix every signal pin where release 1.1 has it, so the
tables hold for all three. Take the positions from these tables or from the
LEF of the hand-off.

``apb_pwdata[31:21]`` are pins of the block, but no register field reads
them. ``tap_tdo_en`` is high in Shift-IR and Shift-DR, while ``tap_tdo``
carries data, so use it as the enable of your TDO driver.

.. include:: integration_pins.rst

To list the pins of another layout, run this from the top of the repository
and name the run that wrote the DEF::

   python3 scripts/handoff/pin_table.py build/porlock/eco/porlock.def \
     --run RUN --out doc/integration_pins.rst

Supply
------

Taps
~~~~

The block has one supply rail pair, VDD and VSS, at the core voltage. Each
rail has four taps on the north edge and four on the south edge, at the same
x on both edges. Each tap is a TopMetal1 pin 7.0 um wide and 8 um long at the
end of a TopMetal1 strap. The layout puts each VSS and VDD pair on the
straps nearest 1/8, 3/8, 5/8 and 7/8 of the die width.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centres, x (um)
   * - VSS
     - 249.6, 787.2, 1,324.8, 1,862.4
   * - VDD
     - 288.0, 825.6, 1,363.2, 1,900.8

Your grid meets the taps from TopMetal2, with TopVia2 cuts on each tap's
7.0 x 8 um of TopMetal1. In this kit TopMetal2 runs horizontally, and the
VSS and VDD taps of a pair stand 38.4 um apart on the same edge, so one
horizontal TopMetal2 strap across the taps of an edge would join the two
rails. Land each rail with metal of its own, for example two straps that
share the 8 um of tap length or a separate stub on each tap. The block has no
TopMetal2, so your grid may cross the block anywhere on it. The drop analysis
of the block feeds its grid at the eight taps of each rail and nowhere else,
so a connection that you make elsewhere on the TopMetal1 straps is outside
that analysis.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 2% static drop per rail at 1.25 times the power of
the densest-dot frame, between the chip's supply and any cell of the block.
The drops of the chip grid and of the block add, so the 2% is shared
between them. The limit of the block itself is 1.6% at the power of the
workload run, which is 2% at 1.25 times that power.

The sign-off of run r13 measured release 1.1 from ideal sources at the eight
taps of each rail, with the activity of the workload run (a densest-dot
frame) at 1.2 V. The block drew 41.61 mW at the typical corner in that run, a
mean current of 34.7 mA in each rail. The worst VDD drop lay at a cell near
the middle of the core (1,239 um, 620 um), and the worst VSS drop at
``clkbuf_7_0_0_clk``, a buffer of the clk tree (380 um, 541 um). Release 1.0
measured 0.279% and 0.203% at 41.06 mW (run r08).

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Block drop at the workload power (r13)
     - 3.53 mV, 0.294%
     - 2.11 mV, 0.176%
   * - Block drop at 1.25 times that power, scaled
     - 4.41 mV, 0.37%
     - 2.64 mV, 0.22%
   * - Left to the chip grid at 1.25 times the power, of 2% (24 mV)
     - 19.59 mV, 1.63%
     - 21.36 mV, 1.78%

The scaled rows multiply the measured drop by 1.25 (3.53 mV x 1.25 =
4.41 mV for VDD, 2.11 mV x 1.25 = 2.64 mV for VSS), and the last row
subtracts that from 2% of 1.2 V (24 mV - 4.41 mV = 19.59 mV, 24 mV - 2.64 mV
= 21.36 mV). This assumes that the drop grows in proportion to the power, as
it does in a static analysis of a resistive grid. With release 1.1 the chip
grid must therefore keep every tap within 1.63% (VDD) and 1.78% (VSS) of the
supply while the block draws 1.25 times 34.7 mA, about 43.4 mA per rail,
spread over the eight taps of the rail. Take the share of another layout the
same way from its own drop and power, which the README gives for release
1.2, `Power and supply`_ for the grade and `Power`_ for release 2.0.

Decoupling
~~~~~~~~~~

Every row gap of the block is filled with decap cells before detailed
routing, ``sg13g2_decap_8`` and ``sg13g2_decap_4`` first and
``sg13g2_fill_2`` and ``sg13g2_fill_1`` in what is left. The layout of
release 1.1 holds 93,933 decap cells, 3.19 nF between VDD and VSS at the
typical corner (1.2 V, 25 C), counted as the gate capacitance of the decap
transistors alone (17.92 fF for ``sg13g2_decap_4``, 35.47 fF for
``sg13g2_decap_8``, each simulated in ngspice with the kit's models). The
n-well junctions, the grid and the logic cells add to it and are not
counted. Release 1.0 had plain fill only. The kit's DRC deck found no Metal1
marker with decap cells in run r10, which is why the statement that they
break rule M1.b was withdrawn.

Clocks
------

The block has three clock ports. In the functional modes the three clocks
come from separate sources, and in the test modes the tester drives all
three from one source.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - pclk
     - tck
     - Relation
   * - func
     - 8.51 ns (117.5 MHz)
     - 20 ns (50 MHz)
     - 50 ns (20 MHz)
     - Asynchronous
   * - mbist
     - 8.51 ns
     - 20 ns
     - 50 ns
     - Asynchronous, as in func
   * - shift
     - 40 ns (25 MHz)
     - 40 ns
     - 40 ns
     - One source, in phase
   * - capture
     - 20 ns (50 MHz)
     - 20 ns
     - 20 ns
     - One source, in phase

In func and mbist every crossing between the clocks is synchronized inside the
block and bounded by one clk period, so you need no relation between them.
Keep pclk running while frames end. ERRORS takes each error class once per
status update, so with pclk stopped an error that repeats in another frame can
leave its bit clear. clk runs the pixel pipeline, the macros and MBIST, pclk
the register file and tck the TAP. The setup uncertainty of the constraints is
3% of each period, and the hold uncertainty 50 ps.

The port budgets of the constraints count from the mean clock arrival at the
registers of the block, not from its clock port, so they hold when your
registers at the other end of a port see the edge at that time too. The
Liberty models carry the clock tree delay in their arcs, so a chip timing
run with them accounts for it. If your clock tree treats a clock port of the
block as a sink, you can give that port a pin insertion delay equal to the
mean arrival below, which lets the tree align your registers with those of
the block. The arrivals below are those of release 1.1, and the sign-off's
clock check of each layout gives its own.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival at the port registers, slow corner (r13)
     - Mean arrival at the port registers, fast corner (r13)
   * - clk
     - 1.844 ns
     - 0.807 ns
   * - pclk
     - 1.838 ns
     - 0.787 ns
   * - tck
     - 1.813 ns
     - 0.780 ns

These are the arrivals of the clock check of the sign-off of run r13, on the
extracted wires, at the registers that a port reaches in func (169 for clk,
253 for pclk and 9 for tck). The clk port registers spread over 0.039 ns at
the slow corner. The layout flow's timer put the twelve macros 0.682 to
0.888 ns ahead of their registers at the slow corner and 0.292 to 0.378 ns at
the fast corner on the final layout, which the block arranges itself.

In shift and capture the three clocks come from one source, so every path
between their domains, the scan chains' included, is timed for hold, and the
three ports must see one edge. The block delays the pclk and tck trees so
that their registers see the edge within 0.05 ns of the clk registers at the
fast corner. In the sign-off of run r13 the pclk and tck port registers saw
it 0.020 ns and 0.027 ns before the clk port registers. Any skew that your
chip adds between the clk, pclk and tck ports in the test modes falls on
those paths, whose worst hold slack was 0.089 ns at the fast corner in shift
in run r13 (from tck to clk). Feed the three ports from one point with
matched delays in the test modes.

Resets
------

All three resets are active low and come from outside the block. A reset of
one domain alone has a defined effect on the others, so you may assert and
release them in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Effect
   * - ``rst_n``
     - clk
     - Synchronized to clk, so clk must run. Macro accesses stop first, the
       pixel port accepts no pixel from the fourth rising clk edge after
       ``rst_n`` falls, and no record leaves from the sixth.
     - Through a two-flop synchronizer. The dot-row, vote and codebook
       macros are then cleared (512 clk cycles), during which both streaming
       ports stay idle and STATUS bit 6 reads 0.
     - The frame in progress is dropped without a trailer, a load or MBIST
       run stops, and the committed configuration returns to its reset
       values. The register file and the TAP are unaffected, except that the
       counters and status that they show of the clk domain read 0 until the
       first status update after the release, and MBIST_STATUS as
       *Porlock-SLD interface*, TAP, gives it.
   * - ``presetn``
     - pclk
     - Asynchronous. ``apb_pready`` is low while ``presetn`` is low.
     - Through a two-flop synchronizer. ``apb_pready`` is high from the
       third rising pclk edge after ``presetn`` rises.
     - The register file returns to its reset values, and the counters and
       status of the clk domain stay readable. Decoding goes on with the last
       committed configuration.
   * - ``trst_n``
     - tck
     - Asynchronous.
     - On a falling edge of tck, so the first rising edge after it is
       obeyed.
     - The TAP returns to Test-Logic-Reset with IDCODE selected. An MBIST
       run goes on and its result stays readable.

At power-up, assert all three resets with clk and pclk running. The block
samples ``rst_n`` on clk and on pclk like data, so a pulse that spans no
rising edge of a clock may not be seen in that clock's domain. Hold
``rst_n`` low for at least 6 clk cycles and at least 3 pclk cycles, so that
STATUS bit 6 reads 0 from the release until the clear has finished. The
netlist reset simulation holds it for 16 clk cycles. Release the resets in any
order, then read STATUS over APB until bit 6 is set before you load the
codebook or commit a configuration that enables decoding. If your chip has no
TAP reset pin, drive ``trst_n`` from the power-on reset. The TAP then starts
in Test-Logic-Reset, and five rising tck edges with ``tap_tms`` high return it
there at any time.

In run r13 the four-state reset simulation of the final netlist started
from unknown registers and memories, asserted all three resets together and
released them. It passed, with ``pix_tready``, ``dot_tvalid``,
``dot_tlast``, ``apb_pready``, ``apb_pslverr`` and ``tap_tdo_en`` known at
every edge of their clock after release.

In ``test_mode`` each reset port drives the reset pins of its domain
directly, bypassing the synchronizers. Keep all three high while you shift
and capture. After a scan test, assert all three resets before functional
use, because the registers and macros then hold pattern data.

Port budgets
------------

The budgets below are those of the mode constraints, which the sign-off
limits hold as the specification's. An input budget is the time that your
side takes from the clock edge at the registers of the block to its pin. An
output budget is the time that your side needs from the pin to the next
edge. Every minimum delay is 0 ns, so your inputs must not change before the
edge reaches the registers of the block, and its outputs do not change
before that either.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - func and mbist, in and out
     - shift, in and out
     - capture, in and out
   * - Pixels (``pix_*``)
     - clk
     - 3.4 ns
     - 10 ns
     - 5 ns
   * - Dots (``dot_*``)
     - clk
     - 4.25 ns
     - 10 ns
     - 5 ns
   * - APB3 (``apb_*``)
     - pclk
     - 9.0 ns
     - 10 ns
     - 5 ns
   * - TAP (``tap_*``)
     - tck
     - 20 ns
     - 10 ns
     - 5 ns
   * - Scan (``scan_in``, ``scan_out``)
     - clk
     - No budget, see below
     - 10 ns
     - 5 ns
   * - ``scan_en``
     - clk
     - Held at 0
     - Held at 1
     - 5 ns in

In shift and capture every data port has the tester's quarter of the period
in each direction. In func and mbist the scan ports carry no data, and each
has only a bound of one clk period (8.51 ns) without a hold check. The resets
have the same bound of 8.51 ns from their port to their synchronizer or
reset pins in every mode, with no hold check, because no clock launches
them. ``test_mode`` is held constant in every mode.

``scan_en`` is held constant in func, mbist and shift, and timed in capture
with the tester's quarter period (an input delay of 5 ns against clk),
because it falls before and rises after each capture period. It reaches
every scan flop and the 12 macro enable gates through a tree of buffers,
which the layout builds by region before the placement repairs (*Layout
flow*, section Scan enable tree). In release 1.1 the tree has 858 buffers in
5 levels to 5,976 scan flops, and release 1.0 had 1,152 buffers and
inverters in 17 levels, because the repairs had hung each group of eight
loads behind a buffer that also drove the next group. The project's target
check requires that every scan flop gets ``scan_en`` through buffers only and
that no net of the tree drives more than 8 pins.

.. list-table::
   :header-rows: 1

   * - Timing of ``scan_en`` in capture, slow corner
     - Release 1.0 (r08)
     - Release 1.1 (r13)
   * - Buffers and levels
     - 1,152 in 17
     - 858 in 5
   * - Worst arrival at a scan flop, layout flow's timer
     - 8.482 ns, 3.476 ns after the port
     - 6.672 ns, 1.642 ns after the port
   * - Worst slack from ``scan_en``, layout flow's timer
     - 4.599 ns, at ``u_tap.released_n``
     - 4.305 ns, at ``u_tap.tap_tdo_en``

The falling-edge TAP flops capture half a period before the other flops, so
one of them sets the worst slack. The layout flow's timer counts the 5 ns
from the edge at the clock port, while sign-off counts it from the clock
arrival at the registers, as for every port budget, and so finds about one
clock latency (2 ns) less slack. The sign-off slacks of each mode are in
section Hand-off views.

Every input was timed with an ``sg13g2_buf_4`` driving it and every output
with a 20 fF load. Drive each input at least as strongly, and buffer each
output next to the block if your load is larger. Each input has its own
buffer at the port. ``tap_tms`` and ``tap_tdi`` are sampled on the rising
edge of tck, and ``tap_tdo`` and ``tap_tdo_en`` change on the falling edge.

Test modes
----------

The block has four modes, set by ``test_mode``, ``scan_en`` and the clocks.

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - mbist
     - shift
     - capture
   * - ``test_mode``
     - 0
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 1
     - 0
   * - ``clk``, ``pclk``, ``tck``
     - Functional clocks
     - Functional clocks
     - Tester, 40 ns, in phase
     - Tester, 20 ns, in phase
   * - ``rst_n``, ``presetn``, ``trst_n``
     - As needed
     - As needed
     - High
     - High
   * - ``scan_in[7:0]``
     - Not read
     - Not read
     - Chain data
     - Not read
   * - ``scan_out[7:0]``
     - Not used
     - Not used
     - Chain data
     - Not used
   * - Other inputs
     - Functional
     - Functional, decoding disabled
     - Free
     - As the pattern gives

Hold ``test_mode`` and ``scan_en`` low in functional operation. ``test_mode``
is static. Set it before the first test clock and keep it for the whole test.
While ``scan_en`` is high the macros' memory enables are forced low, and
while ``test_mode`` is high their MBIST enables are too, so shifting never
reads or writes a macro. A capture period can reach the macros' functional
port, which the capture patterns use to write and read every macro.

Scan
----

Every flop of the block is in one of eight chains, from ``scan_in[i]`` to
``scan_out[i]``, stitched in placement order after the first global
placement. The lengths of the chains differ by one flop at most. Release 1.2
has 6,061 flops, 757 or 758 a chain, and release 1.1 has 5,976, 747 a chain.
A lockup latch sits at each change of clock domain or edge along a chain,
clocked by the launching flop's clock, so the bit is held for half a cycle.
Which flops and clocks each chain holds follows the placement, so it differs
between the layouts.

Every period of the tester clock begins with its rising edge. Force the
inputs in the first quarter of the period after the rising edge and strobe
the outputs in the last quarter, before the next rising edge. The netlist
testbenches and the pattern set force at 1/8 of the period and strobe at
7/8. The three falling-edge TAP flops stand at the head of chain 0, and the
lockup latch after them holds the last one's bit through its falling edge
until the first rising-edge flop takes it. Every chain therefore shifts in
as many clocks as it holds flops, and a full load of release 1.2 takes 758
shift clocks (30.32 us at 40 ns). The capture of every flop reaches
``scan_out``. In release 1.0 chain 0 had no latch at that step, shifted in
746 clocks, and the first falling edge of the unload overwrote the capture
of ``u_tap.released_n``.

A pattern step loads all chains with ``scan_en`` high on the 40 ns shift
clock, then runs one or two capture periods, and unloads while the next step
loads. A capture period is a 20 ns period in which ``scan_en`` is forced low at 1/8 of
the period. The falling-edge flops capture at its falling edge, and the
rising-edge flops and the macros at the rising edge that ends it.
``scan_en`` returns high at 1/8 of the next period. The chain list of the
final layout and the test-port description, with the bit order of each chain
and the first bit out, are in the hand-off folder
(``test/porlock_chains.txt`` and ``test/porlock_test_ports.rst``).

The capture patterns write and read every macro through its functional port,
which MBIST does not reach. There is one pattern for each macro, 12 patterns
of 126 steps in all. Each pattern writes a word, writes other data at every
address that differs from it in one bit, and reads the word back, so a stuck
address bit shows in the unload of the read. A read takes two capture
periods in a row. Every step loads every chain in full, captures and
unloads, so no pattern relies on an earlier one and you can apply any subset
in any order without a reset between them. The steps of one pattern must run
in their order. The 12 patterns take 127 loads of the longest chain and 138
capture clocks, about 3.9 ms at these periods in release 1.2.

.. list-table::
   :header-rows: 1

   * - Netlist simulation
     - Passes when
   * - Scan shift through all eight chains
     - Every chain shows its stream after as many clocks as it holds flops,
       and no macro is enabled on any shift clock
   * - Capture observation, 20 loads whose expected unload differs from
       the load at every bit
     - The capture of every flop reaches ``scan_out``. On the netlist of
       release 1.0 the run fails at ``u_tap.released_n``
   * - Capture patterns in file order, reversed, shuffled (seed 7) and the
       last pattern alone, each from an unknown start
     - The unloads are the same in all four orders, with no mismatch
   * - Capture patterns with ``lb2`` address bit 4 stuck at 1
     - Only the ``lb2`` pattern fails
   * - Capture patterns with ``drb3`` address bit 0 stuck at 0
     - Only the ``drb3`` pattern fails

The results of each layout are in its run records, those of the metal-only
1.2 netlist in run r16.

Production patterns
~~~~~~~~~~~~~~~~~~~

The tester program of the final netlist is delivered as STIL,
``test/porlock.stil`` in the hand-off folder, with its summary
``test/porlock_patterns_summary.txt``. It holds three parts on the timeplate
above (force at 1/8, strobe at 7/8):

.. list-table::
   :header-rows: 1

   * - Part
     - Patterns
     - What each one does
   * - Chain test
     - 2
     - Loads 0011 into every chain with ``scan_en`` high and unloads it, with
       no capture
   * - Scan patterns
     - As the pattern generator finds them
     - Loads all chains, forces the primary inputs, captures once in a 20 ns
       period and unloads while the next pattern loads
   * - Macro capture patterns
     - 12 patterns of 126 steps
     - Writes and reads every macro through its functional port, as in the
       capture simulations above, a read in two capture periods

Every pattern loads all eight chains in as many shift clocks of 40 ns as the
longest chain holds flops. The summary gives the count of each part, the
test time, the masked bits and the fault classes of the program.

The expected responses assume nothing that the block does not guarantee. A
macro's read data in capture is unknown unless the pattern has written it,
so every scan bit and output whose good value depends on it is masked, and
never predicted as 0.

The faults are the uncollapsed stuck-at faults of every pin of every
standard cell, with the unused spare cells left out. The test coverage is
detected faults over the analysed faults less the proven undetectable ones,
and the fault coverage detected over all faults. Both belong to the written,
masked program: they come from a fault simulation of every fault against the
patterns as written to the STIL file. The project's own fault simulator
grades the chain test, on which scan enable pins stuck at 0 break the shift,
and the macro patterns, through the word that a later capture reads back,
where the ATPG tool can't. The test coverage of the whole program can be
lower than that of the scan patterns alone, because the faults that the scan
patterns leave not analysed, and so outside its denominator, are graded on
the whole program, and some of them stay not detected. The program of the
metal-only 1.2 netlist (run r16) had 97.02% test and 93.78% fault coverage,
against 97.22% and 91.47% for its scan patterns alone, and the written
program of 1.1, 1,050 scan patterns, had 97.20% and 91.46% (run r13).
How the program is made and graded is described in
*Stuck-at scan test*.

The hand-off simulates the program on the final netlist without physical
cells, with the kit's cell and SRAM models, and fails on any unmasked bit
that does not match. Stuck-at faults injected at cell pins of the detector,
linker, codebook lookup, vote, APB, TAP and MBIST logic must each make it
fail at its listed pattern, and proven undetectable ones must not
(*Netlist simulations*, section Pattern set).

MBIST
-----

MBIST runs March C- on all 12 macros through their BIST ports, on clk, and
is started and read through the TAP. It starts only while decoding is
disabled in effect and the loader is idle, and otherwise reports refused.
While it runs, ``pix_tready`` stays low. Afterwards the codebook is empty, so
you must load it again before decoding.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - MBIST_START
     - 0100
     - 1 bit. Update-DR with 1 starts MBIST.
   * - MBIST_STATUS
     - 0101
     - 32 bits: done (31), pass (30), refused (29), running (28), fail map
       (27:16), clk cycles from start to done (15:0)

MBIST takes 13,343 clk cycles with fail map 000 in the netlist runs of
release 1.1, the metal-only 1.2, the grade and release 2.0, against the
specification's limit of 40,000. A second run, with bit 5 of the read data
of ``cb1`` stuck at 0, reports fail map 200, which flags ``cb1`` alone.
*Porlock-SLD MBIST access* gives the conditions for a start in section
Conditions, the tck cycles of each TAP step in section TAP step lengths, and
a sequence that a tester can apply in section Minimal tester sequence. The
fail map bits are listed in *Porlock-SLD interface*, section TAP.

Spare cells
-----------

Release 1.2, the 135 MHz grade and release 2.0 hold 45 clusters of spare
cells for fixes that change metal only, 465 cells and 9,943 um2
(*Porlock-SLD specification*, section Spare cells of the 135 MHz grade). No
layout of the build uses a spare cell. Forty grid clusters stand as in
release 1.1, each on one row, 56.64 um long, and hold, from west to east, two
``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, an
``sg13g2_a21oi_2``, an ``sg13g2_mux2_2``, an ``sg13g2_sdfrbpq_1``, an
``sg13g2_dllrq_1`` lockup latch, three ``sg13g2_tielo`` and an
``sg13g2_tiehi``. Five control clusters, with two AND-OR-invert cells, three
multiplexers and four tie-low cells each, stand at the APB pins, the TAP
pins and the register file, control and TAP logic. Every input, the flop's
clock and reset among them, is tied low by the cluster's own tie cells,
except the latch's RESET_B, which is tied high, and every output is open.
The spare flops and latches are in no scan chain and no clock tree.

To use a cell, cut its inputs from the tie net and wire them on the upper
metals. The cells are named ``spare_C_I``, the latch ``spare_C_lockup`` and
the tie cells ``spare_C_tie_K`` and ``spare_C_tie_high``, for cluster C, and
the final DEF gives their places. Metal2 and Metal3 are blocked over one
shape of every spare output, in the database and the DEF only, so that no
wire covers it. A fix must delete the blockage over each output that it
connects before it routes. To put a spare flop into a chain of another
clock, put its cluster's latch ahead of it (*Porlock-SLD specification*,
section Lockup latch). The project's spare access check (``make
spare-access``) finds a via landing on every one of the 1,590 spare pins of
the grade (run r23), of release 2.0 (run r27) and of the first own layout of
release 1.2 (run r29).

.. list-table::
   :header-rows: 1

   * - Area
     - Grid clusters
     - Every point within
   * - Band A
     - 16 (8 x 2)
     - 233 um
   * - Band B
     - 16 (8 x 2)
     - 232 um
   * - Linker channel, upper and lower half
     - 2 and 2
     - 187 um
   * - Control corner
     - 2
     - 233 um
   * - West and east ends of the north macro row
     - 1 and 1
     - 204 um

The distance is the Manhattan distance from any point of the area to the
nearest grid cluster's centre. Release 1.1 holds the 40 grid clusters alone,
47.04 um long without the latch and the tie-high cell, 7,112 um2 or 1.0% of
its standard-cell area, with no blockages. They raise its utilization from
56.41% to 56.8%.

Hand-off views
--------------

``make handoff``, run after ``make signoff``, writes the views of the release
1.2 layout into ``build/porlock-12/handoff/``, and simulates the tester
program on its simulation netlist. It then writes the same views of the
135 MHz grade into ``build/porlock-135/handoff/`` (see `135 MHz grade`_) and
of release 2.0 into ``build/porlock-2/handoff/``. Take the views of the
layout that the chip holds, its tester program above all, because the
layouts have different scan chains.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``porlock.gds``
     - Layout with the SRAMs merged in
   * - ``porlock.lef``
     - Abstract: outline, pins, supply taps and obstructions
   * - ``porlock.v``
     - Final netlist
   * - ``porlock_sim.v``
     - Final netlist without physical-only cells, for simulation
   * - ``porlock_slow.spef``, ``porlock_fast.spef``
     - Parasitics, the same nominal extraction in both files, because the
       extraction rules have one corner. Every via has the cut resistance
       of the kit's technology LEF (20 ohm for Via1 to Via4, 4 ohm for
       TopVia1), as in sign-off
   * - ``sdc/porlock_MODE.sdc``
     - Constraints of each mode, for MODE func, mbist, shift and capture
   * - ``lib/porlock_MODE_CORNER.lib``
     - Timing model of each mode at each corner, for CORNER slow and fast
   * - ``test/porlock_chains.txt``
     - Chains with their flops in shift order, clocks and lockup latches
   * - ``test/porlock_test_ports.rst``
     - Test ports, their values in each mode, tester timing, the shift
       protocol, the pattern count and test time, and the coverage of the
       pattern set
   * - ``test/porlock.stil``
     - The tester program in STIL: chain test, scan patterns and macro
       capture patterns, with its masks
   * - ``test/porlock_patterns_summary.txt``
     - Pattern count, clocks, test time, masked bits and fault classes of
       the program
   * - ``test/porlock_mbist.txt``
     - The TAP vector sequence that starts MBIST and reads its result
   * - ``MANIFEST.txt``
     - Every view with its size and checksum, and the commit and layout it
       came from

Time the chip with the Liberty model and SDC of each mode at both corners,
the slow corner at 1.08 V and 125 C and the fast corner at 1.32 V and -40 C.
Sign-off checks setup and hold at both with 5% OCV derates, and setup binds
at the slow corner and hold at the fast one. Use func for functional timing
(mbist has the same constraints) and shift and capture for the test modes
with the tester clocks above. If your flow applies RC corners, scale the
nominal parasitics with your own factors for the slow and the fast corner.
Sign-off gave these slacks on the flat block of release 1.1 (runs r13 and
r17). Those of release 1.2 and release 2.0 are in the README and their run
records, and those of the grade in `Timing views of the grade`_.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow, 1.1
     - Hold, fast, 1.1
   * - func
     - +0.571 ns
     - +0.076 ns
   * - mbist
     - +0.571 ns
     - +0.076 ns
   * - shift
     - +6.693 ns
     - +0.069 ns
   * - capture
     - +2.363 ns
     - +0.069 ns

In shift and capture the sign-off record counts the recovery of
``u_tap.tap_tdo_en`` from ``trst_n`` at the slow corner with the setup
figures, so its shift figure of release 1.1 is that recovery, +3.106 ns.

The hand-off compares each of the eight Liberty models with the flat block
in the same mode and corner, port by port, and fails on a difference over
20 ps. The largest difference was 6.7 ps on release 1.1 (run r13). Ports
bounded only by a ``set_max_delay`` (the resets in every mode, and
``scan_in`` and ``scan_out`` in func and mbist) are listed by the comparison
but not held to the tolerance, so keep those bounds in your constraints
rather than taking them from the model.

Open items and estimates
------------------------

Utilization, the timing of ``scan_en``, the order of the capture patterns,
the capture of every scan flop and the tester program of release 1.1 are
settled in runs r11 and r13 and the sections above, and the release runs
r17, r18 and r24 signed release 1.1 off with the release bars from a clean
checkout. The own layout of release 1.2 was first run in run r29, on the RTL
before the handshake mends, and that record lists what it did not run, the
whole sign-off, the hand-off and the tester program among them. These items
remain:

- The drop at 1.25 times the workload power, and the share left to the
  chip grid, are scaled from the analysis at the workload power. The power
  itself is that of the typical corner with the workload run's activity.
- ``porlock_slow.spef`` and ``porlock_fast.spef`` hold one nominal
  extraction. No slow or fast parasitics exist for the block.
- Of the 294,024 stuck-at faults of the metal-only 1.2 netlist (run r16),
  8,482 were not detected by its tester program and 238 not analysed, and
  both counted against its fault coverage of 93.78%. Most of the not
  detected faults
  reach only macro inputs, which the word that each macro pattern reads
  back does not show (3,202), or are scan enable pins stuck at 0 that the
  chain test does not show, mostly of flops whose input reads later bits of
  their own chain (2,328) or with several flops held (1,334). The faults of
  the macros themselves are left to MBIST, and those of the unused spare
  cells are left out.
- In run r17 the mutation check of release 1.2 drew other mutants from the
  patched RTL than that of 1.1, and two survived: bit 0 of the reset value of
  ``round_robin`` inverted, and ``drb0.idle_clocks[1]`` stuck at 0 in the
  enable of the macro clock gate. Neither can change a port. The macro
  clock proof covers the idle-clock mutants, and an induction at the
  linker's ports proves that both ``round_robin`` mutants change no output
  in any state reachable from reset, under the assumptions that the
  testbench README lists (the scorer's own rule of one due entry a bin
  among them). Both proofs ran on the 1.1 and on the patched RTL (``make
  formal-eco`` and ``make formal-round-robin-eco``). On the patched RTL one
  relation of the induction is checked bin by bin, because as a whole it
  gave no answer within 4,800 s.
- The sign-off command's comparison of the netlist with the RTL leaves the
  next states of four registers, ``u_detector.u_symbol.size[1]`` to
  ``[4]``, to 64 random runs of 20,000 cycles, in releases 1.1 and 1.2 in
  run r17. The
  project's own proof of the synthesis netlist against the RTL (``make
  equivalence``, and ``make eco-equivalence`` for 1.2) and the sign-off's
  full proof of the final netlist against the synthesis netlist cover them.
  In the 135 MHz grade five such points rest on random runs,
  ``u_detector.u_symbol.size[0]`` to ``[4]``. ``make grade-equivalence``
  proves the grade's synthesis netlist equal to the release 1.2 RTL (run at
  commit d820df4, 7 s). CI runs the grade's lock, design and bench checks
  on the release 1.2 sources, and neither places the grade nor proves a
  netlist of it.
- The manufacturer field of IDCODE (bits 11:1) is zero. It is fixed in the
  hardened block, so another value needs a change of the block.
- The stricter antenna check, which gives no credit for a diode that only a
  higher metal joins, is ``make antenna-strict``, outside ``make signoff``
  because it takes about 25 minutes a GDS. It found no marker on the 1.1 and
  the metal-only 1.2 GDS of run r17 (1,476 s and 1,571 s on two threads),
  and ``make antenna-strict-test`` shows it failing on small bad layouts. On
  the 135 MHz grade's GDS it found no marker either (run r25, 1,440 s on
  three threads), and the full DRC deck with the kit's extra rules gave no
  marker in 862 rules there (run r25); density was not checked.
- The 135 MHz grade's whole program covers 0.19 points fewer faults than
  that of the metal-only 1.2 (96.83% against 97.02% test coverage, 93.65%
  against 93.78% fault coverage; both regenerated on this machine with the
  class table). Of 294,308 faults, 9,032 are not detected against 8,482 of
  294,024. By class, faults that reach only macro inputs rose by 340 (3,202
  to 3,542), faults that no pattern shows by 233 (150 to 383) and scan
  enable faults of flops that read later bits of their chain by 119, while
  those that reach only masked bits fell by 122. The grade's own synthesis
  and repair at 7.407 ns give a different netlist in front of the macros and
  at the chain ends; which cells hold the added faults was not traced.
- The register file, control, TAP and MBIST cells of release 1.1, the
  metal-only 1.2 and the grade are placed in band A, around the middle of
  the core, not in the control corner that the specification's floorplan
  names. Their ports have budgets of 9 ns and more, and every mode meets
  timing, but the APB and TAP wires cross about 1 mm of the core.
- The blockages over the spare outputs stand in the database only. The
  script of the metal-only ECO on the 1.1 layout (``scripts/eco``) does not
  know them, so a metal-only revision of release 1.2, the grade or release
  2.0 must delete the blockage over each output that it connects before it
  routes.
- Global routing of the grade left 34 tracks of overflow on 32 edges, which
  detailed routing cleared with no violation.
- The power check counts a scan flop's clock energy at about 43 fJ a cycle,
  where the kit's Liberty gives about 21 fJ of internal energy on its clock
  pin. A probe on a one-flop netlist showed that the conditional power
  groups of the pin and its unconditional group are both counted. Every
  power figure of releases 1.1, 1.2, 2.0 and the grade is made the same
  way, so they compare with each other, but the absolute figures of the
  flops may be high.
- In release 2.0, 21 of the 54 gate statements open their gate while the
  domain's reset is asserted, so that a two-state simulation that starts
  with the reset low resets the flops behind them. The reset nets thus feed
  gate enables.
- Release 2.0's first tester program and hand-off views were made from a
  clean clone of commit 11af754 (see `Release 2.0`_), but its 39 example
  faults held no fault of the new clock gates. The hand-off now makes the
  register clock gates the changed cells, so that six of their faults
  join the examples (224 of their capture faults are detected). With the
  Makefile of commit cbeaa1c on the build of 11af754, the program passed its
  clean simulation again and failed on each of its 45 example faults as
  listed (39 detected, 6 undetectable), six of them GATE and SCE faults of
  new gates. The release run has still to make it from a clean checkout.
- In run r28 two mutants of release 2.0 survived both the sign-off draw and
  the clock gate test, which lists them: the flush term of the round-robin
  gate's enable inverted, and the reset of the collars' idle-clock register
  lost. The first opens the gate a few cycles a frame inside the test's
  margin, the second changes only the first two edges after reset. Two
  linker mutants of the control draw also survived (``accept`` inverted as
  the condition of ``det_entry``, and bit 0 of the clear value of
  ``round_robin``); the round_robin proofs were run on releases 1.1 and 1.2
  only.
- The scan-enable target counts every flop on the tree of release 2.0 (5,984
  in run r27). The SCE pins of its 77 new gates are timed in capture by the
  flow's scan-enable report, and the target does not count them.
- Three tests of the handshake mends are weaker than the others. The
  ``trst_status`` test has not been seen to fail: a copy of the RTL that
  clears the tck copy of the MBIST status with ``trst_n`` still passes it,
  because the copy takes the status again from the clk side within a few
  tck cycles. The ``reset_start`` test passes on the RTL before the mends,
  whose fault needs ``tck`` stopped, and fails on a copy that drops a start
  made during the clear. No test covers a load request taken while
  ``rst_n`` is asserted or in flight at ``rst_n``, and the rule of the
  ``resets`` test for a load cut by ``rst_n`` (success or refused) is looser
  than the interface's, under which such a load completes as refused.
- The power derivation of release 2.0 (19.29 mW of saving, goal 22.39 mW)
  was made before the handshake mends and was not run again. The ID values
  were not changed by the mends.
- After the layouts of release 1.2, the grade and release 2.0 took the
  technology LEF's via resistance (run r33), the global routes after the
  last repair left more overflow over the reserve than before (89, 562 and
  257 tracks against 3, 52 and 14), with no edge short of its tracks in
  the stage's own global route and no detailed routing violation. On the
  grade the repairs on the global routes add more cells than before (373
  cells resized up for setup against none, 73 hold buffers against 31);
  where they went was not mapped against the congestion.
- The bench's ``stray`` test came after run r34 and has run on RTL only:
  in CI's bench checks of the four configurations and in release 2.0's
  coverage and mutation checks there. No sign-off has run it on the
  synthesis and final netlists, or in the coverage and mutation checks of
  releases 1.1 and 1.2 and the grade.
