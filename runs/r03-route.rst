r03: clock trees, routing and the GDS
=====================================

Commit 5a4cd2f with the clock tree, global routing and detailed routing
stages of this record, ``make route`` with 8 threads. From the floorplan to
the GDS the run took 2 minutes 12 seconds: floorplan 7 s, placement 20 s,
clock tree 33 s, global routing 16 s and detailed routing 24 s, each followed
by its report, and the GDS merge. Timing is at the slow corner for setup and
at the fast corner for hold, with the flow constraints read again after the
tree, 5% OCV derates and propagated clocks. The routed figures use
parasitics extracted with the platform's rules. An earlier layout of the
same flow, without the clock balance and the last repair, went through the
whole sign-off run of r04.

Global routing overflow
-----------------------

The first global route, with the reserves of r02 (65% of Metal2, 50% of
Metal3, 15% above), ended with 250 gcell edges over their reserved capacity
after repair and 15,916 tracks of overflow in its first routes. The router
reported 250 gcell edges over their adjusted capacity by 250 tracks, each with
free tracks left.

The congestion report put nearly all of it over the drb pair and at its
ends: the die margin west of drb0 and drb2, the 9.8 um gap between drb0 and
drb1, and the mouth of the linker channel. Over a macro, TopMetal1 is the only
vertical layer, and after its straps it leaves about one track per 7.2 um
gcell. A count of the nets with pins on both sides of the pair, west of the
channel, gave 359. Of these, 97 were the linker's write data and address,
which go to all four dot-row buffers, and some 70 came from the wrappers of
drb2 and drb3, 40 and 32 of whose cells stood north of the pair while their
pins face south. After the change below, a second count traced 86 of the
remaining crossings to read data of drb0 and drb1, whose pins face band A,
going to linker logic that the placer had put in band B.

The wrapper cells are now held in a band along their macro's pin edge
(``flow/pin_bands.tcl``). Metal2 and Metal3 keep less in reserve, because the
detours run through the gaps and the margin, where no cell pins are. Three
other changes were tried on top of these two and made it worse.

.. list-table::
   :header-rows: 1

   * - Settings
     - Overflow after repair
   * - Reserves of r02
     - 250 edges, 250 tracks
   * - Wrapper bands
     - 78 edges, 106 tracks
   * - Wrapper bands, reserves 45% on Metal2 and 40% on Metal3
     - 13 edges, 15 tracks
   * - As above, no reserve on TopMetal1
     - 35 edges, 35 tracks
   * - As above, 40 um gaps between macros with placement blockages
     - 57 edges, 66 tracks
   * - As above, register file, TAP and MBIST fenced in the control corner
     - 1,842 edges, 2,559 tracks

The 20 edges and 24 tracks left in this run are over the reserve only, as
the router says, and detailed routing finished with no violation. The
placement of the linker in band B remains the main cause of the crossings.

Grid vias
---------

The first detailed route left 15 violations, all on VDD at x = 1,913 um::

   violation type: Cut Short
   	srcs: net:VDD
   	bbox = (1913.1900, 1277.4300) - (1913.5600, 1277.5900) on Layer TopVia1

There a TopMetal1 strap straddles the east edge of lb3. The via stacks of
the rails east of lb3 landed on that strap beside the via array of lb3's
Metal5 strap, and their cuts overlapped. Removing the smaller of two
overlapping vias left one Metal5 spacing fault, so ``flow/supply_pins.tcl``
now removes every rail via stack on a strap that straddles a macro's side.
Those rails reach the next straps along their rows, the supply check passes,
and the router reports no violation.

Clock trees
-----------

With CTS_BUF_DISTANCE at 160 um the clk tree had 36 levels and latencies of
1.9 to 2.7 ns. At 1,000 um, as with no distance, it has 14 levels and
latencies of 1.1 to 1.9 ns, the low end on the early macro branches: the tree
builder reported latencies of 1,064.8 to 1,866.3 ps, a skew of 801.4 ps, a
largest slew at a register of 105.5 ps and 125,595 um of wire.

The tree builder clocked the macros 0.58 to 0.74 ns ahead of the registers by
itself. ``flow/macro_clocks.tcl`` removes the two inverters that it put
behind each macro gate, hangs gates that lead too little on earlier nets of
their path, and puts a buffer in front of gates that lead too far. Hanging
every gate on the net nearest its target put up to seven gates on one trunk
net and slowed all registers by 0.2 ns, so a net takes three gates at most.
vb1 then found no free earlier net and stayed 0.14 ns short of the aim at the
tree stage, and the later stages brought it to 0.73 ns.

The first routed layout failed hold in the shift and capture modes by
0.77 ns on 105 crossings, because pclk and tck reached their registers 1.2 ns
before clk. ``flow/clock_balance.tcl`` now delays their roots with chains of
buffers at the clock tree stage and again after global routing, balanced at
the fast corner. Sign-off gives the mean arrivals 0.849, 0.845 and 0.867 ns at
the fast corner for clk, pclk and tck.

Electrical repair
-----------------

The same layout broke the capacitance and slew limits on a few nets that
cross the drb pair, whose extracted load came out up to half again as large
as the global routes had estimated, and the placement repair had left
``trst_n`` driving a flop without a buffer. The input ports are now buffered
after the tree, repair keeps 40% of each limit in hand, and
``flow/route_repair.tcl`` repairs once more after the setup and hold repair of
global routing. Two further steps were tried and dropped. Cutting every wire
over 800 um added 500 buffers and raised the overflow to 504 tracks.
Splitting each net over 0.20 to 0.24 pF with a buffer halfway split 65 to 131
nets, raised the overflow to 298 tracks at 0.20 pF, and still left one to
three nets over the limit, different ones in each run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS slow (ns)
     - Hold WNS fast (ns)
     - Macro lead slow (ns)
     - Macro lead fast (ns)
     - Overflow
     - Router violations
   * - Placement
     - 39,904
     - 57.2%
     - +0.926
     - ideal clocks
     - not built
     - not built
     - not run
     - not run
   * - Clock tree
     - 41,046
     - 57.8%
     - +0.629
     - +0.100
     - 0.658 to 0.837
     - 0.279 to 0.455
     - not run
     - not run
   * - Global routing
     - 41,601
     - 58.1%
     - +1.023
     - +0.099
     - 0.685 to 0.933
     - 0.281 to 0.440
     - 24 tracks on 18 edges
     - not run
   * - Detailed routing
     - 41,603
     - 58.1%
     - +1.194
     - +0.095
     - 0.733 to 0.881
     - 0.319 to 0.390
     - not run
     - 0

Setup TNS is 0 at every stage. The worst setup paths at the clock tree stage
and after routing run from test_mode through the reset multiplexers to the
recovery checks of pclk and tck flops, under the one-period bound of the
clock crossings. They matter only in the test modes, where test_mode is
static. The worst path of the clk group after routing has +1.39 ns
(``u_linker.phase[1]`` to the linker window). Hold buffers take 3,324 um2,
0.5% of the cell area. The routed cell area is 710,869 um2 without fill, so
the routed utilization is 58.1%, against 61.8% projected from the placed
area by the floorplan check.

Not done or not checked
-----------------------

- The overflow of 20 edges over the reserve, by the router's count, was not
  removed. The linker's placement in band B and the TAP's in band A, which
  cause most crossings of the drb pair, were not changed.
- Three nets across the drb pair stay over the capacitance limit at the slow
  corner of sign-off (r04).
- The macro leads are 0.73 to 0.88 ns at the slow corner and about half that
  at the fast corner. The aim is held at the slow corner only.
- Timing after routing uses one extraction with the platform's nominal
  rules for both corners. Sign-off extracts each corner.
- The supply drop estimate and the pictures were not run again.
