Porlock-SLD specification
=========================

Porlock-SLD decodes single-shot structured-light frames from the NIR image
sensor into dot records. Each record gives the dot's position to 1/16 pixel,
its 2-bit symbol, the projector column decoded from the 3x3 symbol window that
ends at the dot, and a flag when the dot's neighbours do not confirm that
column. The block is built flat in IHP SG13G2 at 117.5 MHz with about 31,000
standard cells and 12 single-port SRAM macros. There is one instance per chip.

This document describes release 1.2 and is the reference for the RTL, the
reference model and the testbench. Where it gives an arithmetic rule, the
model and the RTL follow it bit for bit. The ports and registers are
described in *Porlock-SLD interface*, and the changes against release 1.1 in
`Release 1.2`_.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Macros
   * - Pixel input
     - ``porlock_pixel_in``
     - clk
     -
   * - Detector
     - ``porlock_detector``
     - clk
     - lb0 to lb3
   * - Linker and consistency vote
     - ``porlock_linker``
     - clk
     - drb0 to drb3, vb0, vb1
   * - Codeword lookup and codebook loader
     - ``porlock_codebook``
     - clk
     - cb0, cb1
   * - Dot output
     - ``porlock_dot_out``
     - clk
     -
   * - Control (configuration commit, reset and clear sequencing)
     - ``porlock_control``
     - clk
     -
   * - Register file
     - ``porlock_regfile``
     - pclk
     -
   * - TAP
     - ``porlock_tap``
     - tck
     -
   * - MBIST sequencer
     - ``porlock_mbist``
     - clk
     - all 12, through their BIST ports

Every macro sits in a wrapper (``porlock_sram``) that ties A_DLY high and both
bit masks to all ones, gates the macro clock, registers the read data at the
macro pins and holds the MBIST collar. The 12 wrappers are instantiated in the
top module ``porlock`` under the names lb0 to lb3, drb0 to drb3, cb0, cb1, vb0
and vb1, and each unit drives the functional port of its own macros. In the
flat netlist a macro is named after its wrapper, for example
``lb0.g_512x32.u_macro``, so the flow finds each macro by its master and takes
its plan name from the first part of the path. Clock gates sit in
``porlock_clock_gate`` and synchronizers in ``porlock_sync``.

Parameters
~~~~~~~~~~

``NUM_CANDIDATES`` is the number of candidate dots that the linker scores in
parallel. It is even, from 8 to 16, and sets the width of the linker window
W = NUM_CANDIDATES / 2 bins. The block is built with NUM_CANDIDATES = 10, the
value whose synthesized size comes nearest the planned 31,000 cells (see the
run record of the first synthesis).

Notation
~~~~~~~~

Positions are in 1/16 pixel. A dot has a peak row r and peak column c (the
pixel that passed the peak test), and a position x = 16c + ox, y = 16r + oy.
All division truncates toward zero, and abs(a) is the absolute value of a.

Configuration
-------------

The configuration is written into the register file and applied by the
commit described in `Configuration commit`_. The names below are the fields
that the units see after the commit.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Reset
     - Range and meaning
   * - ENABLE
     - 1
     - 0
     - Decoding enabled
   * - FRAME_LINES
     - 11
     - 800
     - 5 to 1,024 lines in a frame
   * - LINE_PIXELS
     - 11
     - 1,280
     - 64 to 1,280 pixels in a line, a multiple of 8
   * - PEAK_THRESHOLD
     - 8
     - 64
     - A peak must be brighter than this
   * - BACKGROUND
     - 8
     - 16
     - Subtracted from every window pixel before the centroid
   * - SYMBOL_T1, SYMBOL_T2, SYMBOL_T3
     - 5 each
     - 4, 8, 12
     - Size thresholds of the symbol
   * - PITCH
     - 9
     - 160
     - Expected dot pitch P in 1/16 pixel (128 to 511)
   * - ACCEPT
     - 6
     - 32
     - Acceptance half-width A in 1/16 pixel (0 to 63)
   * - LINK_LAG
     - 2
     - 2
     - Pass spacing in lines, 1 to 3 (0 reads as 1)
   * - MIN_AGREE
     - 3
     - 3
     - Agreeing neighbours that a dot needs to keep its column, 1 to 4

Values outside a range are clamped by the register file when they are written
(FRAME_LINES to 5..1,024, LINE_PIXELS to 64..1,280 with the low three bits
cleared, PITCH to 128..511, LINK_LAG 0 to 1, MIN_AGREE 0 to 1 and 5..7 to 4),
so the units never see them.

Frames and lines
----------------

The pixel input is an AXI4-Stream slave. A pixel is accepted in a cycle where
pix_tvalid and pix_tready are both high.

A frame starts with an accepted pixel that has pix_tuser set, while no frame
is in progress and decoding is enabled. Its lines are numbered n = 0, 1, ...
and each line ends with pix_tlast. Column numbers count from 0 in every line.

- A pixel at column LINE_PIXELS or later is accepted and dropped, and sets
  the long-line error of the frame.
- A line that ends (pix_tlast) before column LINE_PIXELS - 1 is padded with
  zero pixels up to LINE_PIXELS pixels, and sets the short-line error. While
  the padding is inserted, pix_tready is low.
- The frame ends after the pix_tlast of line FRAME_LINES - 1. Pixels accepted
  after that and before the next pix_tuser are dropped. They set the
  long-frame error in the trailer of the next frame, because they are most
  likely the start of that frame with its pix_tuser lost. Any pixel dropped
  while decoding is enabled and no frame is in progress counts, also before
  the first frame after reset. A disable clears a pending long-frame error.
- A pixel with pix_tuser while a frame is in progress ends that frame early.
  If the current line is incomplete, it is padded with zero pixels as for a
  short line and counts as a line of the frame, and only the early-start
  error is set. A line that already holds LINE_PIXELS pixels counts as a
  line of the frame when pix_tuser ends the frame before its pix_tlast. The
  pixel with pix_tuser is accepted into a one-pixel hold register, and
  pix_tready stays low behind it until the frame's trailer is in the output
  FIFO and the dot-row buffers are cleared. The held pixel then starts the
  next frame.

A pixel with pix_tuser that arrives while the previous frame's sweeps are
still running is held in the same way, so the input stalls behind it and
not on it. If the commit that applies after the trailer disables decoding,
the held pixel is dropped.

H is the number of lines that the frame contains, padded ones included.
While decoding is disabled (after the commit took effect) every pixel is
accepted and dropped, and no frames or trailers are produced.

Line throttle
~~~~~~~~~~~~~

The linker runs one sweep per line (see `Linker`_). The first pixel of line n,
for n of 1 or more, is accepted only after sweep n - 1 has started. With
LINE_PIXELS pixels a line and one pixel a cycle the sweeps keep pace, so the
throttle only acts when the dot output is held back by dot_tready or when
lines are shorter than the sweep.

Detector
--------

Window and line buffers
~~~~~~~~~~~~~~~~~~~~~~~

The detector keeps the last four lines of the frame in lb0 to lb3, four pixels
a word (pixel at column c in word c / 4, byte c mod 4 from the least
significant byte). Line n is written into the buffer that held line n - 4, at
the same word, after that word has been read, so the four buffers rotate
through their roles. The 5x5 window is the pixel just accepted at (n, c) and
the pixels in rows n - 4 to n and columns c - 4 to c. Line buffer contents from
before the frame never reach a result, because of the edge rule below.

Peak test
~~~~~~~~~

When pixel (n, c) is accepted (or inserted as padding), the window centre
(r, c0) = (n - 2, c - 2) is tested if r >= 2 and 2 <= c0 <= LINE_PIXELS - 3.
Let v be the centre pixel. The centre is a peak when all of these hold:

- v > PEAK_THRESHOLD,
- v >= each of the 12 window pixels before the centre in raster order (rows
  r - 2 and r - 1, and columns c0 - 2 and c0 - 1 of row r),
- v > each of the 12 window pixels after it.

Peak suppression
~~~~~~~~~~~~~~~~

Within one row r, let a be the column of the last peak of that row that this
test kept, whether or not bin assignment then dropped it. A peak at c0 with
c0 - a < 7 is dropped and counts as a dropped peak. Legal dots at the minimum
centre spacing of 8 pixels can peak 7 columns apart when their centres fall
on half pixels, so a distance of 7 is accepted.

Centroid and symbol
~~~~~~~~~~~~~~~~~~~

For each window pixel p(i, j) at column offset i and row offset j (-2 to 2),
w(i, j) = max(p(i, j) - BACKGROUND, 0). Then

- S = sum of w, Sx = sum of i * w, Sy = sum of j * w
- ox = sign(Sx) * ((16 * abs(Sx)) / S) and oy = sign(Sy) * ((16 * abs(Sy)) / S),
  both 0 when S = 0
- x = 16 * c0 + ox, y = 16 * r + oy

Because the centre is the window maximum, abs(ox) and abs(oy) are at most 31.

The size n_s is the number of window pixels p with 2 * p >= v, the centre
included. The symbol is (n_s >= SYMBOL_T1) + (n_s >= SYMBOL_T2) + (n_s >=
SYMBOL_T3), from 0 to 3.

Bin assignment
~~~~~~~~~~~~~~

A dot goes into bin b = x / 128 (the 8-pixel column bin of its centroid). If
row r already stored a dot in bin b or to its right (last bin l of the row),
the dot goes into bin l + 1 and is marked shifted. A dot whose bin would be
two or more to the right of x / 128, or at NB = LINE_PIXELS / 8 or beyond, is
dropped and counts as a dropped peak. Each row therefore puts at most one dot
into a bin.

The dot is written into the oldest of the four entries of its bin (one entry
in each of drb0 to drb3, chosen round robin for each bin), at most 15 clk
cycles after the pixel that completed its window was accepted. A two-entry
queue in front of the dot-row buffers absorbs the gap between the last dot of
one line and the first of the next.

Dot-row record
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47
     - Valid
   * - 46:40
     - x mod 128
   * - 39
     - Shifted (stored one bin right of x / 128)
   * - 38:29
     - Peak row r
   * - 28:23
     - oy, two's complement
   * - 22:21
     - Symbol
   * - 20:17
     - Left pair: symbol of the left neighbour's left neighbour (20:19) and of
       the left neighbour (18:17)
   * - 16
     - Pair valid: the left neighbour's symbol is known
   * - 15
     - Triple valid: both left symbols are known
   * - 14:9
     - Up triple, the triple of the up neighbour
   * - 8
     - Up triple valid
   * - 7:0
     - Peak intensity v

A dot in bin b has x = 128 * (b - shifted) + (x mod 128) and y = 16 * r + oy.
Its triple is {left pair, symbol}, 6 bits with the dot's own symbol in the two
least significant bits. The detector writes the pair, both valid bits and the
up triple as zero.

Linker
------

Sweeps
~~~~~~

The linker sweeps all NB bins of the dot-row buffers once per line, one bin in
each 8-cycle slot, from bin 0 upward. Sweeps of a frame are numbered s = 0, 1,
... up to S_last = H + 3 * LINK_LAG + 1. Sweep s starts once the previous sweep
has ended and, for s < H, once the first pixel of line s has been accepted.
Sweeps s >= H run back to back after the frame's last line.

Passes
~~~~~~

Each dot is processed three times, in fixed sweeps LINK_LAG lines apart. With
K = LINK_LAG + 4 and a dot of peak row r:

.. list-table::
   :header-rows: 1

   * - Pass
     - Sweep
     - Work
   * - A
     - r + K
     - Find the left neighbour and store its symbol in the pair
   * - B
     - r + K + LINK_LAG
     - Form the triple and the up triple, look up the codeword, store the
       decoded column in the vote buffers
   * - C
     - r + K + 2 * LINK_LAG
     - Vote and send the record

In the slot of bin b, the entries of bin b that are due for pass A, B and C are
processed in that order. Because each row puts at most one dot into a bin, at
most one entry of a bin is due for each pass. Each pass needs only the left
neighbour's previous pass, so a row that rises to the right by up to LINK_LAG
peak rows per pitch is linked completely.

Window and candidates
~~~~~~~~~~~~~~~~~~~~~

When the dot d of bin b_d is processed, the window holds bins b_d - Lw to
b_d + Rw, with Lw = W / 2 (rounded down) and Rw = W - 1 - Lw. Bins outside 0 to
NB - 1 are empty. Each bin enters the window as it was read from the dot-row and
vote buffers, and a change made by an earlier pass is seen by every later
one. A dot that the detector writes into a bin while that bin is in the
window is not seen in that sweep, which loses nothing because such a dot is
neither eligible nor due in that sweep.

For each bin q of the window, the eligible entries E_q are the entries e with
valid set, peak row r_e <= s - 4, and e not the dot d itself. Each bin gives
two candidates:

- the current-row candidate: among e in E_q with abs(y_e - y_d) <= A, the one
  with the largest r_e,
- the up-row candidate: among e in E_q with abs(y_e - (y_d - P)) <= A, the one
  with the largest r_e.

NUM_CANDIDATES = 2 * W candidates are therefore scored in parallel.

Neighbours
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Candidates
     - Expected x
     - Expected y
   * - Left (L)
     - current-row
     - x_d - P
     - y_d
   * - Up-left (UL)
     - up-row
     - x_d - P
     - y_d - P
   * - Up (U)
     - up-row
     - x_d
     - y_d - P
   * - Up-right (UR)
     - up-row
     - x_d + P
     - y_d - P

A candidate matches a neighbour when abs(x_e - ex) <= A and abs(y_e - ey) <= A. The
neighbour is the matching candidate with the smallest abs(x_e - ex) + abs(y_e - ey),
and among equal scores the one in the lowest bin. A neighbour without a
matching candidate is not found.

Pass A
~~~~~~

pair = {00, symbol of L} and pair valid = 1 if L is found, else pair = 0 and
pair valid = 0. Triple valid is cleared.

Pass B
~~~~~~

- L found: pair = {L.pair[1:0], L.symbol}, pair valid = 1, triple valid =
  L.pair valid. L not found: pair = 0, both valid bits 0.
- U found with U.triple valid: up triple = {U.pair, U.symbol}, up triple valid
  = 1. Otherwise both 0.
- The codeword is {U.up triple, U's triple, d's triple} (bits 17:12, 11:6,
  5:0), valid when d's triple valid, U found, U's triple valid and U's up
  triple valid.
- A valid codeword is looked up (see `Codeword lookup`_), giving found and
  column. An invalid one gives found = 0 and column = 0.
- The vote entry {valid = 1, row r_d, column, found} is written into the vote
  slot of bin b_d: an invalid slot if there is one (vb0 first), else the slot
  with the smaller row.

Pass C
~~~~~~

The four neighbours are found again. A found neighbour n has a decoded column
when its bin holds a valid vote entry with row r_n and found set. Let own be
d's own vote entry and c its column. Neighbour k agrees when own.found is set,
k is found, it has a decoded column, and that column equals c - 1 (L, UL), c
(U) or c + 1 (UR), modulo 4,096. The agreement count is the number of
neighbours that agree. The dot is flagged unless own.found is set and at least
MIN_AGREE neighbours agree. The record of `Dot record`_ is then sent.

Dots at the image border and beside gaps in the pattern have fewer than four
linked neighbours. Releases 1.0 and 1.1 used a fixed rule of three, under
which such a dot with fewer than three neighbours was always flagged.
MIN_AGREE lets the host lower the rule for such patterns. Its reset value 3
is the rule of release 1.1, and with it every record is the same as in that
release.

Frame end
~~~~~~~~~

After sweep S_last the linker tells the dot output that the frame's records
are complete, and after the trailer has been accepted into the output FIFO
all words of drb0 to drb3, vb0 and vb1 are cleared (256 cycles). Only then can
the next frame start, so no entry of an old frame is ever linked.

Output back-pressure
~~~~~~~~~~~~~~~~~~~~

The linker starts a slot only when the output FIFO has a free entry for every
record that the linker has in flight plus one. When dot_tready is low, the
sweeps therefore stop, and the line throttle lowers pix_tready at the next
line start. No record is lost and no dot waits for a line that cannot arrive.

Linking limits
~~~~~~~~~~~~~~

With R = P + A in pixels and no shifted dot, every neighbour lies inside the
window when R <= 8 * min(Lw, Rw). A shifted dot or neighbour costs one bin on
one side, so the guaranteed reach is then 8 * (min(Lw, Rw) - 1).

.. list-table::
   :header-rows: 1

   * - NUM_CANDIDATES
     - W
     - Lw, Rw
     - P + A, no shift
     - P + A, with shifts
   * - 8
     - 4
     - 2, 1
     - 8 pixels
     - 0
   * - 10
     - 5
     - 2, 2
     - 16
     - 8
   * - 12
     - 6
     - 3, 2
     - 16
     - 8
   * - 14
     - 7
     - 3, 3
     - 24
     - 16
   * - 16
     - 8
     - 4, 3
     - 24
     - 16

The four entries of a bin hold its history. A dot of a row between s - 3 and
s - 1 can be written during sweep s and evict the oldest entry of its bin.
When the dots of every bin are at least D rows apart, that entry lies at
least 4D - 3 * LINK_LAG - 3 rows below the dot of pass C in sweep s, whose
up-row candidates lie at most (P + A + 62) / 16 rows below it (62 for the oy
of both dots). The output does not depend on timing when
16 * (4D - 3 * LINK_LAG - 3) > P + A + 62. At the reset values this needs D
of 7 or more, and with PITCH 408, ACCEPT 25 and LINK_LAG 2 it needs 10 or
more. A texture that puts peaks into one bin closer together can evict a
candidate, and the records of such a bin can then differ with the input
timing.

A row links completely when, in addition, the vertical offset between
neighbours is within A and the row rises to the right by at most LINK_LAG peak
rows per pitch. A row that falls to the right links at any slope within A. A
1-degree tilt at 12-pixel pitch (PITCH 192) rises 0.21 lines per pitch and
links at every LINK_LAG.

Codeword lookup
---------------

Hashes
~~~~~~

For an 18-bit codeword with low half a = cw[8:0] and high half h = cw[17:9]:

- h0 = a xor h
- h1 = a xor xtime(h), where xtime(h) = {h[7:0], 0} xor (h[8] ? 9'h011 : 0)

xtime multiplies by x in GF(2^9) with the polynomial x^9 + x^4 + 1, so the pair
(h0, h1) is a one-to-one function of the codeword. Way 0 (cb0) is indexed by
h0 and way 1 (cb1) by h1.

Codebook word
~~~~~~~~~~~~~

A 64-bit word holds slot 0 in bits 31:0 and slot 1 in bits 63:32. A slot holds
valid (bit 31), the codeword (30:13), the column (12:1) and a zero (0).

Lookup
~~~~~~

Both ways are read in one cycle and registered at the macro pins. In the next
cycle the four slots are compared with the codeword and the matching slot's
column is selected (way 0 slot 0, way 0 slot 1, way 1 slot 0, way 1 slot 1 in
that order, although at most one can match).

Loader
~~~~~~

The loader inserts a (codeword, column) pair written by the host:

1. Read both candidate words. If a valid slot holds the codeword, report
   duplicate and change nothing.
2. Write the entry into the first free slot in the order way 0 slot 0, way 0
   slot 1, way 1 slot 0, way 1 slot 1, and report success.
3. Otherwise relocate. The loader carries the new entry and a 7-bit LFSR
   seeded with 7'h5A for every insert. Before each move the LFSR steps to
   {lfsr[5:0], lfsr[6] xor lfsr[5]}. Move i (i = 0 to 127) puts the carried
   entry into way w_i = i mod 2, at its hash index in that way, into the slot
   given by bit 0 of the stepped LFSR, and carries the entry that was there.
   After each move the carried entry's other way is read, and a free slot
   there (slot 0 before slot 1) ends the insert with success.
4. After 128 moves without a free slot, the loader undoes the moves in
   reverse order, so that the codebook is exactly as before the command, and
   reports full.

A clear writes zero into every word of both ways. The loader accepts commands
only while decoding is disabled and MBIST is idle. A command refused on the
clk side reports refused.

Consistency vote buffers
------------------------

vb0 and vb1 each hold one vote entry per bin (word b): valid (bit 31), row
(30:21), column (20:9), found (8), zero (7:0).

Dot record
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0 for a dot
   * - 62:48
     - x
   * - 47:34
     - y
   * - 33:22
     - Projector column (0 when not found)
   * - 21:20
     - Symbol
   * - 19:16
     - Neighbours found: L (19), UL (18), U (17), UR (16)
   * - 15:13
     - Agreement count
   * - 12
     - Codeword found in the codebook
   * - 11
     - Flagged
   * - 10:3
     - Peak intensity
   * - 2:0
     - Frame number, low bits

Trailer
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 for the trailer
   * - 62:48
     - Dot records of the frame
   * - 47:33
     - Records with the codeword found and not flagged (decoded)
   * - 32:18
     - Flagged records
   * - 17
     - Early start
   * - 16
     - Long line
   * - 15
     - Long frame (pixels dropped before this frame's start)
   * - 14
     - Short line
   * - 13
     - Dropped peaks
   * - 12:3
     - Zero
   * - 2:0
     - Frame number, low bits

Records leave in processing order, by sweep and then by bin. The trailer
follows the frame's last record with dot_tlast set, and only the trailer has
dot_tlast. The frame number counts frames from 0 after reset and wraps.
The three 15-bit counts, and LAST_DOTS, LAST_DECODED and LAST_FLAGGED, wrap
at 32,768.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Latency
   * - Pixel accepted to window complete
     - 1 clk cycle, with line-buffer reads one word ahead
   * - Window complete to dot handed to the dot-row buffers
     - 10 clk cycles with no back-pressure, 15 at most (asserted in the RTL)
   * - Linker slot
     - 8 clk cycles a bin, NB = LINE_PIXELS / 8 slots a sweep
   * - Codeword lookup
     - answer registered 3 clk cycles after the request
   * - Last line of a frame to its trailer
     - 3 * LINK_LAG + 2 sweeps, then the trailer
   * - Frame end clear of the dot-row and vote buffers
     - 256 clk cycles

Floorplan
---------

The block is a rectangle of width over height 1.5, because the chip grid feeds
it from the north and south edges only and TopMetal1, the strongest layer,
runs vertically. The macros stand in four rows, each with its pins facing the
logic that uses them.

.. list-table::
   :header-rows: 1

   * - Row
     - Place
     - Orientation
     - Macros, west to east
   * - 1
     - Flush with the north core edge
     - R0, pins south
     - lb0, lb1, lb2, lb3
   * - 2
     - Mid-height, upper half of a back-to-back pair
     - MX, pins north
     - drb0, drb1, linker channel, vb0
   * - 3
     - Mid-height, lower half of the pair
     - R0, pins south
     - drb2, drb3, linker channel, vb1
   * - 4
     - Flush with the south core edge
     - MX, pins north
     - control corner, cb0, cb1

Band A between rows 1 and 2 holds the pixel input and the detector. The
linker, vote and lookup control sit on the channel between drb1 and vb0,
which joins band A to band B. Band B between rows 3 and 4 holds the codebook
compare and the dot output. The register file, loader host side, TAP and
MBIST sequencer sit in the south-west corner next to the south pins. Pixels
enter on the west edge and dot records leave on the east edge. APB, TAP,
test, scan, clock and reset pins are on the south edge.

The grid has Metal1 rails, vertical TopMetal1 straps over the whole core and
Metal5 straps over each macro row that cross the macros' Metal4 supply pins.
The block uses no TopMetal2. Its supply pins are four taps per rail on each of
the north and south edges, and IR analysis is fed at those points only.
Signals route on Metal2 to TopMetal1. The sizes, channels and margins are
derived in *Layout flow*, section Floorplan.

Spare cells
~~~~~~~~~~~

Spare gates and flops are placed for fixes that change metal only. Release
1.1 has the grid of clusters given here. Release 1.2, the 135 MHz grade and
release 2.0 keep that grid, add a lockup latch to every cluster and five
control clusters, and block the wiring over the spare outputs, 465 cells in 45
clusters (see `Spare cells of the 135 MHz grade`_). No layout of the build
uses a spare cell.

A cluster of release 1.1 holds the cells that a typical late fix needs: two
inverters, two NAND2, two NOR2, an AND-OR-invert, a 2:1 multiplexer and a
scan flop.

.. list-table::
   :header-rows: 1

   * - Cell
     - Number in a cluster
     - Width
   * - ``sg13g2_inv_2``
     - 2
     - 1.92 um
   * - ``sg13g2_nand2_2``
     - 2
     - 2.88 um
   * - ``sg13g2_nor2_2``
     - 2
     - 2.88 um
   * - ``sg13g2_a21oi_2``
     - 1
     - 3.84 um
   * - ``sg13g2_mux2_2``
     - 1
     - 5.28 um
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 16.80 um
   * - ``sg13g2_tielo``
     - 3
     - 1.92 um

The 21 inputs of a cluster are tied low, eight to a tie cell (the Liberty's
fanout limit), so a cluster is 47.04 um long on one row, 177.8 um2. The spare
cells take about 1% of the standard-cell area. Release 1.0 had 706,117 um2 of
standard cells, so 1% is 7,061 um2 and 40 clusters (7,112 um2) are placed.

The clusters are spread over the free core: band A, band B, the two halves of
the linker channel, the control corner and the ends of the north macro row.
Each area is divided into a grid whose cells are at most 300 um on a side, with
one cluster at the centre of each cell. A fix therefore finds a cluster within
half a grid cell in each direction, at most 233 um of Manhattan distance from
any point of a logic area (band A, 266 x 200 um cells). This
gives 16 clusters in each band, 2 in each half of the channel, 2 in the
control corner and 1 at each end of the north row.

The spare cells stand outside the scan chains and the clock trees, and their
outputs are open. They drive nothing, so the netlist proofs and the sign-off's
equivalence checks take them as they are.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Macro area
     - 1,001,461 um2
     - 4 x 79,720 + 4 x 70,850 + 2 x 150,102 + 2 x 49,488 um2
   * - Core
     - (macro area + routed cell area) / 0.56
     - The first routed layout of the frozen RTL (run r05) had 702,862 um2 of
       standard cells, 3.4% more than the 679,972 um2 of the scan-inserted
       netlist. (1,001,461 + 702,862) / 0.56 gives 3,043,434 um2. The core
       is taken at 56.3%, 0.3 points denser, so that the cell area can move
       in closure: on whole rows and sites at width over height 1.5 it is
       2,129.76 x 1,421.28 um (376 rows of 3.78 um, 4,437 sites of 0.48 um),
       3,026,985 um2.
   * - Die
     - 3,121,600 um2
     - Core plus margins of 10.08 um east and west and 11.34 um north and
       south: 2,149.92 x 1,443.96 um, 3,104,398 um2
   * - Utilization
     - 56%
     - Standard cells including clock, repair and ECO buffers, plus macros,
       over the core, at 56.0% or more when rounded to one decimal. The
       spare cells, lockup latches and scan enable tree of release 1.1 take
       the routed cell area from 706,117 to 716,576 um2 on the same core, so
       utilization rises from 56.41% to 56.76%. Decap and fill cells are not
       counted.
   * - Static IR drop
     - 1.6% per rail
     - 2% at 1.25 times the power of the workload run, a densest-dot frame at
       8-pixel pitch
   * - Hold buffers
     - Under 8% of the standard-cell area
     -
   * - Spare cells
     - A cluster within 233 um of every point of a logic area
     - 40 grid clusters of 214.1 um2 and 5 control clusters of 275.8 um2,
       9,943 um2 (see `Spare cells of the 135 MHz grade`_). Release 1.1 has
       40 clusters of 177.8 um2, 7,112 um2 or 1.0% of its standard-cell area
       (see `Spare cells`_)
   * - Scan chains
     - 8 chains within one flop of each other
     - The 6,061 flops of the synthesized release 1.2 netlist give 757 or 758
       a chain, and the 5,976 flops of release 1.1 gave 747
   * - MBIST
     - 40,000 clk cycles
     - 12,800 for the three groups (table in `MBIST`_) plus set-up, idle
       clocks and the clear after the run, 13,343 in simulation
   * - Detector latency
     - 15 clk cycles
     - From the pixel that completes a window to the dot-row buffer write

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk
     - 8.510 ns
     - Pixel input, detector, linker, lookup, output, control, loader, MBIST,
       all 12 macros
   * - pclk
     - 20 ns
     - Register file and the host side of the loader
   * - tck
     - 50 ns
     - TAP

The three clocks are asynchronous to each other in the func and mbist modes.

Resets
~~~~~~

rst_n is synchronized to clk in both directions. Its assertion first blocks
every new macro access and two clk cycles later resets the rest of the clk
domain, so a write in progress finishes with its own address and data. Its
release reaches the domain through the same synchronizer. presetn is asserted
asynchronously and released through a two-flop synchronizer in the pclk
domain. trst_n resets the TAP asynchronously and is released on a falling edge
of tck, so that the first rising edge after it is obeyed. In test_mode every
port reset drives its domain directly.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - rst_n
     - The frame in progress is abandoned without a trailer, the output FIFO
       is emptied, a load or MBIST run stops. After release, all words of the
       dot-row, vote and codebook macros are cleared (512 cycles), and the
       codebook reads as empty. The pixel port accepts no pixel from the
       fourth rising clk edge after rst_n falls. The rest of the domain, the
       dot output included, is reset after the fifth edge, so no record
       leaves from the sixth edge on. Both ports stay idle, and STATUS bit 6
       reads 0, until the clear has finished. The committed configuration
       returns to its reset values until the next commit. A commit that the
       clk side has taken and not applied is dropped, and an MBIST start that
       it has taken never runs again, while a later one is applied or run
       after the clear (*Porlock-SLD interface*, Requests that meet). A load
       that was in flight reports refused. The register file, its
       pending commands and the TAP are unaffected, except that their copies
       of the clk domain's counters and status read 0 until the first status
       update after the release (*Porlock-SLD interface*, Registers), and
       MBIST_STATUS as *Porlock-SLD interface*, TAP, gives it. ERRORS is
       kept.
   * - presetn
     - The register file returns to its reset values and apb_pready is low
       until release. Decoding goes on with the last committed configuration.
       A load already taken by the clk side completes and its result is
       discarded. Counters and status in the clk domain are kept, and the
       first transfer after the release reads them.
   * - trst_n
     - The TAP returns to Test-Logic-Reset with IDCODE selected. An MBIST run
       in progress completes, and MBIST_STATUS keeps its value.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Writing 1 to COMMIT requests that the register file's configuration take
effect. The clk side applies all fields together at the next frame start, or
at once when no frame is in progress. A disable (ENABLE 0) therefore takes
effect at the end of the current frame, after its trailer, or at once when no
frame is in progress. STATUS reports the effective state. A commit that
enables decoding while a load or MBIST is running waits until it has ended.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - func
     - clk 8.51 ns, pclk 20 ns, tck 50 ns, asynchronous
     - test_mode 0, scan_en 0
   * - mbist
     - as func, MBIST started from the TAP
     - test_mode 0, scan_en 0
   * - shift
     - clk, pclk and tck at 40 ns, in phase
     - test_mode 1, scan_en 1
   * - capture
     - clk, pclk and tck at 20 ns, in phase
     - test_mode 1; scan_en is 0 for the capture period and is timed

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. In shift
and capture the tester changes every input in the first quarter of the period
after the rising edge and strobes the outputs in the last quarter. scan_en
falls before and rises after each capture period, so the capture constraints
time it like the other inputs. Chain 0 begins with the three falling-edge
flops of the TAP, and a lockup latch after them holds the last one's bit
through the falling edge, so every chain shifts in as many clocks as it holds
flops.

Macros and their clocks
~~~~~~~~~~~~~~~~~~~~~~~

The macros' clock-to-output is 6.45 ns at the slow corner and their inputs
need up to 1.05 ns of hold there. Every read is therefore registered at the
macro pins, and each macro is clocked about 0.8 ns ahead of the registers that
drive it. A macro's A_CLK and A_BIST_CLK share one gated clock, which opens for
a functional access or for MBIST, because the Liberty times A_DOUT from A_CLK
only. A functional access presented in cycle t returns its read data from the
wrapper in cycle t + 2. A_MEN is forced low while scan_en is high, and
A_BIST_EN while test_mode is high, so shifting never reads or writes a macro,
while capture can reach the functional port.

MBIST
-----

MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0,
10 operations a word) with all-zero and all-one words through the BIST ports.
It starts only while decoding is disabled (effective state) and the loader is
idle, and otherwise reports refused. pix_tready is low while it runs. Three
groups run in turn: lb0 to lb3, then drb0 to drb3 with vb0 and vb1, then cb0
and cb1. Each macro sees two idle clocks around every change of A_BIST_EN.
The collar in each wrapper registers the broadcast operation, address and data
bit, compares the registered read data and keeps a sticky fail bit. After the
run, the dot-row, vote and codebook macros are cleared and the codebook reads
as empty.

.. list-table::
   :header-rows: 1

   * - Group
     - Words
     - Cycles
   * - lb0 to lb3
     - 512
     - 5,120
   * - drb0 to drb3, vb0, vb1
     - 256
     - 2,560
   * - cb0, cb1
     - 512
     - 5,120

With set-up and the idle clocks the run takes about 13,000 clk cycles, well
inside the limit of 40,000.

RTL freeze
----------

The RTL is frozen at the commit that adds this section. The outline was
first fixed with it by the estimate (macro area + 1.2 x scan-inserted cell
area) / 0.56, which gave a core of 2,211.36 x 1,474.20 um. The first routed
layout showed a growth of 3.4%, not 20%, and landed at 52.3%, so the outline
was fixed again from the routed cell area, as the budgets give it. The RTL
did not change. A later change to the RTL needs a reason from a report, a
review finding or a failing test, and is recorded with that reason in the
run records.

Release 1.2
-----------

Release 1.2 adds the MIN_AGREE setting of the consistency vote and new
identification values, mends five faults of the register handshakes and has
a layout of its own. Everything else is as in release 1.1: ports, pins,
clocks, the other registers and the budgets.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Flag rule
     - Fixed, at least three agreeing neighbours
     - At least MIN_AGREE agreeing neighbours (`Pass C`_)
   * - Register at 0x030
     - None, an access raises apb_pslverr
     - VOTE, holding MIN_AGREE, reset 3
   * - ID register
     - 0x504C0100
     - 0x504C0102
   * - IDCODE
     - 0x15D01001
     - 0x25D01001
   * - COMMIT written while another is in flight
     - Sends the register values of the cycle in which it is sent, so a
       register written after it takes effect with it
     - Sends the register values of its own write. Several such COMMITs
       merge into one with the values of the last
   * - CODEBOOK_COUNT with all 2,048 slots loaded
     - Reads 0 (11 bits)
     - Reads 2,048 (12 bits)
   * - presetn alone
     - The counters, CODEBOOK_COUNT and STATUS read 0 until the next status
       update, and a LOAD_CMD then gets no apb_pslverr
     - The first transfer after presetn reads the clk domain's counters and
       status
   * - ERRORS after rst_n
     - The first status update after rst_n sets again every error class
       with an odd number of error trailers since the rst_n before
     - Changes only with trailers
   * - rst_n after an MBIST start or commit that the clk side has taken
     - The start runs again after the clear while tck has not seen it taken
       (with tck stopped, after every rst_n), and the commit is applied
       again while pclk has not seen it taken
     - Neither is repeated (`Resets`_)
   * - Layout
     - Its own
     - Its own, on the outline, power grid, supply taps and signal pins of
       release 1.1, with the spare plan of the 135 MHz grade (`Spare cells
       of the 135 MHz grade`_). Every mask differs from release 1.1

The identification values change so that software and the tester can tell
release 1.2 from release 1.1, which read the same as release 1.0.

The RTL, model and testbench of release 1.2 are release 1.1 with the
patches that ``make eco-source`` applies, and the whole flow lays the RTL
out on the outline of release 1.1, so that the block drops into the same
chip floorplan. The layout figures in `Budgets`_ are those of release 1.1,
and those of release 1.2 are given in the README and the run records.

Up to commit cec4e05, release 1.2 was instead a metal-only revision of the
release 1.1 layout on the spare cells of `Spare cells`_, made from the RTL
before the handshake mends. The grade's derivation and the power target of
release 2.0 were measured on that metal-only layout, and this document names
it where it gives such a figure.

135 MHz grade
-------------

The 135 MHz grade is release 1.2 laid out again for a clk of 135 MHz, so
that the camera's 100 fps mode fits. A 1280 x 800 frame at 100 frames a
second is 102.4 million pixels a second, which at one pixel per clock takes
75.9% of the cycles at 135 MHz (87.1% at 117.5 MHz). The grade has the RTL,
registers and identification values of release 1.2, and the outline, pins and
supply taps of the release 1.2 layout, so that it drops into the same chip
floorplan. The chip tells the grades apart by its own identification.

The grade's sources are those that ``make eco-source`` builds from release
1.1 and the patches of release 1.2. The flow takes the grade as a setting
(``GRADE=135``), which changes the clk period of the constraints and any
layout setting that the grade needs, and writes under its own build folder.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

Every mode keeps the structure of release 1.2. Only the clk period, its setup
uncertainty and the bounds that follow the period change.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - 135 MHz grade
     - Derivation
   * - clk period in func and mbist
     - 8.51 ns
     - 7.407 ns
     - 1 / 135 MHz
   * - clk setup uncertainty
     - 0.255 ns
     - 0.222 ns
     - 3% of the period
   * - Crossings, reset and scan ports, maximum delay
     - 8.51 ns
     - 7.407 ns
     - One clk period
   * - Pixel input and pix_tready output budget
     - 3.4 ns
     - 3.4 ns
     - The CSI-2 receiver and its wires stay where they are, so the budget
       stays in nanoseconds (46% of the grade's period)
   * - Dot output and dot_tready input budget
     - 4.25 ns
     - 4.25 ns
     - The DMA stays as far away as before (57% of the period)
   * - APB and TAP budgets
     - 9.0 and 20.0 ns
     - 9.0 and 20.0 ns
     - pclk and tck are unchanged
   * - Shift and capture
     - 40 ns and 20 ns, tester quarter 10 and 5 ns
     - 40 ns and 20 ns, tester quarter 10 and 5 ns
     - The tester's timeplates are unchanged
   * - test_mode and scan_en in the flow's constraints
     - 2.13 ns
     - 1.85 ns
     - A quarter of the clk period, to 10 ps

The constraints read the period and the uncertainty from CLK_PERIOD_NS and
CLK_UNCERTAINTY_NS, which the flow's settings and the sign-off configuration
of each grade set. Without them the constraints stop with an error.

Macros at 135 MHz
~~~~~~~~~~~~~~~~~

The figures below are the macros' Liberty arcs at the slews and loads of the
metal-only layout of release 1.2, with the 5% derates of the constraints, as
the timer reports them on that layout with the sign-off's slow extraction.

.. list-table::
   :header-rows: 1

   * - Macros
     - Clock to output, slow
     - Clock to output, fast
     - Input hold, slow (address, data)
     - Input hold, fast (address, data)
   * - lb0 to lb3 (512 x 32)
     - 6.806 ns
     - 2.218 ns
     - 0.902, 0.850 ns
     - 0.339, 0.327 ns
   * - drb0 to drb3 (256 x 48)
     - 5.710 ns
     - 1.829 ns
     - 1.003, 1.123 ns
     - 0.386, 0.403 ns
   * - cb0, cb1 (512 x 64)
     - 6.894 ns
     - 2.246 ns
     - 0.971, 1.023 ns
     - 0.382, 0.390 ns
   * - vb0, vb1 (256 x 32)
     - 5.521 ns
     - 1.783 ns
     - 0.939, 0.902 ns
     - 0.366, 0.349 ns

A read leaves the macro 6.9 ns after its clock at worst, which is 93% of
the grade's period, so every read stays registered at the macro pins and the
macro clock stays ahead of the registers. The lead L of a macro clock over
the mean register arrival is bounded on three sides:

- The read registers at the macro pins need L of at least the clock to output
  plus wire and setup, less the period and its uncertainty. On that layout
  the worst read (lb3) has 0.570 ns of slack at 7.407 ns with L = 0.698 ns,
  so L must be at least 0.13 ns at the slow corner.
- The macro inputs lose what L gains. Their worst path (cb1, BIST data) has
  3.227 ns of slack at 7.407 ns with L = 0.835 ns, so L may reach 4.06 ns.
- Hold at the macro inputs does not depend on the period and gains from L.
  At the fast corner, where L is 0.30 to 0.38 ns, the worst hold slack into a
  macro is 0.130 ns (lb3 data).

The lead of release 1.2, 0.8 ns at the slow corner with a tolerance of
0.05 ns, leaves 0.57 ns on the read side and 3.2 ns on the input side, so the
grade keeps it (MACRO_CLOCK_LEAD).

Paths that set the period
~~~~~~~~~~~~~~~~~~~~~~~~~

The worst setup path of each group of the metal-only 1.2 layout, timed with
the sign-off's slow extraction at 8.51 ns and again against 7.407 ns
(``make paths`` on its final database):

.. list-table::
   :header-rows: 1

   * - Group
     - Worst path
     - Slack at 8.51 ns
     - Slack at 7.407 ns
   * - Macro reads
     - lb3 A_DOUT[28] to its read register
     - +1.640 ns
     - +0.570 ns
   * - Macro inputs
     - cb1 BIST data register to A_BIST_DIN[63]
     - +4.297 ns
     - +3.227 ns
   * - Linker
     - ``u_linker.u_scorer.s2_half`` to ``s3_current[15]``
     - +0.545 ns
     - -0.525 ns
   * - Codebook way select
     - cb0 read register to ``u_codebook.u_loader.loader_din[1]``
     - +1.581 ns
     - +0.511 ns
   * - Centroid and detector
     - ``u_linker.state[1]`` to ``u_detector.u_queue.out_data[12]``
     - +1.631 ns
     - +0.561 ns
   * - MBIST
     - ``u_mbist.element[2]`` to ``u_mbist.address[6]``
     - +3.567 ns
     - +2.497 ns
   * - Output and control
     - dot_tready to ``u_dot_out.dot_tdata[54]``
     - +0.803 ns
     - -0.267 ns
   * - Crossings
     - Between clk, pclk and tck, bounded by one clk period
     - +6.630 ns
     - +5.527 ns

Two groups fail on the metal-only 1.2 layout at the grade's period, and the plan for
each group is as follows:

- Linker. s2_half selects which half of the bins the scorer's second stage
  qualifies, so it drives the bin select, the height subtraction and the
  reach compare in front of every bit of s3_current. That netlist was
  mapped for 8.51 ns with 0.03 ns of estimated slack. The grade is
  synthesized for 7.407 ns, which maps this cone for the shorter period, and
  is then placed with timing-driven placement and repaired at each stage.
- Output and control. dot_tready arrives 4.25 ns into the period and, through
  load_output, enables the 64-bit output register and steers its data
  select, so 2.9 ns remain for the input buffer, the fan-out tree and setup.
  Synthesis at 7.407 ns and the placement repairs size that tree for the
  shorter period. The dot_* pins stay on the east edge, next to the output
  register.
- Macro reads, codebook way select, centroid and MBIST keep at least
  0.5 ns at 7.407 ns, and need no change beyond the lead above. MBIST runs at
  speed, so its paths are timed at 7.407 ns in the mbist mode.
- Crossings keep more than 5 ns and need no change.

The macros stay where release 1.2 has them, because every group that reads
or writes them keeps its slack at the grade's period and the drop-in needs
the same pins, which face the same logic. If a placement shows a macro
group failing, the macros may move inside the outline.

Spare cells of the 135 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the spare plan of the grade, of the own layout of release 1.2 and of
release 2.0. It keeps the grid of spare clusters of release 1.1 and adds what
the metal-only fix of release 1.2 on that grid was short of. Every cluster
holds a lockup latch beside its flop.
Five more clusters, with more multiplexers and AND-OR-invert cells, stand at
the APB and TAP pins and at the register file, the control and the TAP
logic. Routing blockages keep the wiring of the layout off one shape of
every spare output, so that a later fix can reach it. The spares take
9,943 um2, 1.38% of the grade's standard-cell area.

Clusters
^^^^^^^^

Each cluster stands on one row with its cells abutted from west to east in
the order of the table. A grid cluster is 56.64 um long (214.1 um2) and a
control cluster 72.96 um long (275.8 um2).

.. list-table::
   :header-rows: 1

   * - Cell
     - In a grid cluster
     - In a control cluster
     - Width
   * - ``sg13g2_inv_2``
     - 2
     - 2
     - 1.92 um
   * - ``sg13g2_nand2_2``
     - 2
     - 2
     - 2.88 um
   * - ``sg13g2_nor2_2``
     - 2
     - 2
     - 2.88 um
   * - ``sg13g2_a21oi_2``
     - 1
     - 2
     - 3.84 um
   * - ``sg13g2_mux2_2``
     - 1
     - 3
     - 5.28 um
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 1
     - 16.80 um
   * - ``sg13g2_dllrq_1``, the lockup latch
     - 1
     - 1
     - 7.68 um
   * - ``sg13g2_tielo``
     - 3
     - 4
     - 1.92 um
   * - ``sg13g2_tiehi``
     - 1
     - 1
     - 1.92 um

Every input is tied low, eight to a tie-low cell (the Liberty's fanout
limit), the flop's clock and reset among them. A grid cluster has 23 such
inputs and a control cluster 32. The latch's RESET_B is the one input tied
high, by the cluster's tie-high cell. Every output is open.

The metal-only fix of release 1.2 built its register decode from NAND2 and
NOR2 cells, held each new register bit with a multiplexer, and emptied five
clusters near the register file. The control cluster therefore adds two multiplexers
and an AND-OR-invert cell to those of a grid cluster. An ``sg13g2_a22oi_1``
would form a two-term select in one cell, but the script of a metal-only fix
maps its functions onto the masters of the grid cluster alone, so the
control cluster adds more of the same masters and the script takes them as
they are.

Names
^^^^^

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - Gate or flop I of cluster C, counted from the west
     - ``spare_C_I``
   * - Lockup latch
     - ``spare_C_lockup``
   * - Tie-low cell K and its net
     - ``spare_C_tie_K``, ``spare_C_low_K``
   * - Tie-high cell and its net
     - ``spare_C_tie_high``, ``spare_C_high``

The grid clusters are numbered 0 to 39 as in release 1.1, and the control
clusters 40 to 44. A spare gate or flop is free while every input sits on a
``spare_C_low_K`` net.

Places
^^^^^^

The 40 grid clusters stand where release 1.1 has them and are placed with
the floorplan, so that placement works around them. Each free area of the
core is divided into grid cells of at most 300 um a side with one cluster at
the centre of each cell, and every point of a logic area is within 233 um of
a cluster centre (table in `Spare cells`_).

The control clusters are placed after global placement, just before detailed
placement, because they are found from placed pins and cells. Each stands on
the free row nearest the median place of its group, clear of the other
clusters, and the detailed placer moves the cells that it covers aside. The pins are those of release 1.2, so clusters 40 and
41 stand at the same places in every layout, and the other three follow the
placement of their logic.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Stands at
     - Found from
   * - 40
     - The APB pins
     - The 81 ports ``apb_*``
   * - 41
     - The TAP pins
     - The 4 ports ``tap_*``
   * - 42
     - The register file
     - The registers ``u_regfile.*``
   * - 43
     - The control
     - The registers ``u_control.*``
   * - 44
     - The TAP logic
     - The registers ``u_tap.*``

Area and spacing
^^^^^^^^^^^^^^^^

The 40 grid clusters take 8,564 um2 and the five control clusters 1,379 um2,
9,943 um2 in all. The routed grade of run r23 has 721,059 um2 of standard
cells, so the spares take 1.38% of it, against 7,112 um2 and 1.0% in release 1.1.

The area share moves and the spacing stays at 300 um. The grade keeps the
outline of release 1.2, so the spares cost no die area. The 2,831 um2 beyond
release 1.1 raise utilization by 0.09 points of the 3,026,985 um2 core, and
the grade lands at 56.9%. Held to 1%, the grid would have to thin out, and
its steps are coarse, because each area takes a whole number of grid cells.

.. list-table::
   :header-rows: 1

   * - Grid cell
     - Clusters
     - Spare area
     - Share
     - Every point within
   * - 300 um (this plan)
     - 40 and 5
     - 9,943 um2
     - 1.38%
     - 233 um
   * - 320 to 350 um
     - 36 and 5
     - 9,087 um2
     - 1.27%
     - 252 um
   * - 360 to 380 um
     - 32 and 5
     - 8,230 um2
     - 1.15%
     - 277 um
   * - 400 um
     - 20 and 5
     - 5,661 um2
     - 0.79%
     - 377 um

Only the 400 um grid stays within 1%, and a fix would then reach up to 377 um
for a cluster, 25 fF more wire on each side of a spare at 0.17 fF per um. At
7.407 ns a fix has 1.1 ns less cycle than at 8.51 ns. The metal-only fix
also took cells from 20 of the 40 clusters and emptied five of them near the
register file, so fewer clusters would leave it short of cells within reach.

Lockup latch
^^^^^^^^^^^^

The latch lets a spare flop of one clock join a scan chain of another. It
has the master of the chains' own lockup latches. Its D
and GATE_N are tied low and its RESET_B high, so it is transparent and reads
0. To put it into a chain ahead of a spare flop, connect GATE_N to the clock
net of the flop before it in the chain, D to the net that this flop drives
into the chain, and Q to SCD of the spare flop. RESET_B stays on the
tie-high net. That net has room for seven more loads, such as the reset pin
of a spare flop that takes a register without reset.

The latch's gate and the flop's clock are tied, so both are unclocked. The
timing check of the placed block finds 90 such pins in the grade, two in
each cluster, and no other.

Blockages over the outputs
^^^^^^^^^^^^^^^^^^^^^^^^^^

The wiring of release 1.1 covered the output pins of four spares, which no
fix could reach without moving other nets. In the grade, Metal2 and Metal3
are blocked over one Metal1 shape of each of the 465 spare outputs, 930
blockages in all. The shape is chosen from those at least one Metal2 wire
(0.2 um) wide. It is the one farthest from the cell's inputs, and among the
shapes a micron or more away, the smallest. A blockage has no margin,
because the router keeps its wires 0.21 um from a blockage, and that room
takes the overhang of a via pad on the shape. Blockages over every shape
of each output, 0.1 um wider, took the access of inputs next to the
outputs and the tie nets' tracks along the row, and left 1,093 router
violations.

The blockages stand in the database and the DEF only. No mask holds them,
and the GDS of the grade has no layer that a layout without them lacks.

Before the router runs, a metal-only fix deletes the blockage on each layer
over every spare output that it connects (``odb::dbObstruction_destroy`` on
each blockage that overlaps the output pin) and keeps all others. The
router then lands Via1 and Via2 on the freed shape and leaves on Metal2 or
Metal3. Deleting a blockage changes no mask.

The project's spare access check finds every pin of every spare with
access in the grade.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spare cells
     - Without access
     - Pins without access
   * - Release 1.1
     - 360
     - 9
     - 9 of 1,200
   * - The grade with the plan of release 1.1 (run r22)
     - 360
     - 14
     - 14 of 1,200
   * - The grade with this plan (run r23)
     - 465
     - 0
     - 0 of 1,590

Release 2.0
-----------

Release 2.0 is a new all-layer revision of release 1.2 that gates the clocks
of its register banks. It keeps the function, ports, registers, clocks,
modes, identification values and testbench of release 1.2, the 12 macros
with their wrappers and macro clock lead, the order and orientation of the
macro rows, the sides and order of the pins, and the spare plan of the
135 MHz grade. The ID register still reads 0x504C0102 and IDCODE 0x25D01001,
because the locked testbench reads them, so the chip's own identification
tells release 2.0 from release 1.2 and selects its tester program. The cell
area falls, so release 2.0 has an outline of its own.

Its sources are whole RTL files. ``rtl2/`` holds every file that differs
from release 1.1 (15 of 27), ``rtl/`` the 12 that release 1.1 already has,
and ``rtl2/sources.txt`` gives the read order. The testbench, model and
test cases are those of release 1.2 that ``make eco-source`` builds. The
flow takes the release as a setting (``RELEASE=2``, ``flow/release_2.mk``),
``make release2-STAGE`` runs any stage in ``build/porlock-2/``, and
``signoff/porlock_2.toml`` is its sign-off configuration.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

The kit has no enable flop, so in release 1.2 every register with an enable
recirculates its value through logic and is clocked in every cycle. In
release 2.0 each bank of at least eight flops under one enable is clocked
through ``porlock_clock_gate``, which holds the kit's latch-based gate
``sg13g2_slgcp_1``. GATE takes the bank's enable and SCE takes ``scan_en``,
so that shift clocks every flop and capture runs through the functional
enables, which tests them. The flops of a gated bank load without an enable
term. The macro clock gates and the read-data gates of the wrappers keep
``test_mode`` on SCE, as in release 1.2.

Where the result of a bank is used only when a valid bit is set, the enable
includes that bit: the scorer stages, the pass results, the commit and
record registers, the lookup registers and the MBIST collars load only when
their result is used. These registers hold other values than in release 1.2
in the cycles where nothing reads them, and the ports see the same values
in every testbench run.

A gate whose flops have an asynchronous reset also opens while its domain's
reset is asserted (21 of the 54 gate statements of the RTL). In hardware the
reset acts without a clock, but a two-state simulation that starts with the
reset already low gives these flops no reset edge, and they would take the
reset only on a clock edge.

A collar's idle-clock and clock-request flops stay on the free-running
clock, and the collar gate also opens on the fail clear that reaches all 12
collars. No macro clock gate is left open after reset or after an MBIST run.

Banks that stay ungated: the detector window, column sums and dividers, the
line-buffer words and the pixel input, which load on nearly every pixel;
the 8 flops that carry each scorer pass's number, which must load on every
pass; and registers of fewer than eight flops under one enable.

The gated banks and the open cycles of each gate in the power window of the
workload run (268,016 clk cycles from the first accepted pixel to the last
record) follow from the run's slots S, dots D, records R and lookups L, and
from the frames F and lines, all counted at the ports. The workload has
S = 33,280 (2 frames of 104 sweeps of 160 bins), D = 3,664, R = D + F =
3,666, L = 2,966 and C = 256 clear cycles.

.. list-table::
   :header-rows: 1

   * - Gate (under the top)
     - Clock
     - Flops
     - Loads
     - Opens in the window
   * - ``u_linker.u_gate_due_rows``
     - clk
     - 48
     - per slot
     - S
   * - ``u_linker.u_gate_read_bin``, ``u_linker.u_window.u_gate_window``
     - clk
     - 8, 868
     - per slot and one priming read a frame
     - S + F
   * - ``u_linker.u_gate_round_robin``
     - clk
     - 320
     - per dot and one flush a frame
     - D + F
   * - ``u_linker.u_gate_row_address``
     - clk
     - 8
     - per slot, three per dot, clears
     - S + F + 3D + C
   * - ``u_linker.u_gate_row_data``
     - clk
     - 48
     - three per dot, clears
     - 3D + C
   * - ``u_linker.u_gate_vote_address``
     - clk
     - 8
     - per slot, per dot, clears
     - S + F + D + C
   * - ``u_linker.u_gate_vote_data``
     - clk
     - 32
     - per dot, clears
     - D + C
   * - ``u_linker.u_gate_line_count``, ``u_gate_last_sweep``, ``u_gate_sweep_count``
     - clk
     - 11, 12, 11
     - per line, per frame, per sweep
     - 192, F, F x 105
   * - ``u_linker.u_window.g_commit_entry[0..3]``
     - clk
     - 48 each
     - per slot and per update of the entry
     - S + F up to S + F + 2D each, 4(S + F) + 2D together
   * - ``u_linker.u_window.g_commit_vote[0..1]``
     - clk
     - 24 each
     - per slot and per vote into the slot
     - S + F up to S + F + D each, 2(S + F) + D together
   * - ``u_linker.u_window.u_gate_window_stale``
     - clk
     - 16
     - per slot and per dot
     - S + D + 2F
   * - ``u_linker.u_scorer.u_gate_scorer_select``
     - clk
     - 25
     - three passes a slot
     - 3S
   * - ``u_linker.u_scorer.u_gate_scorer_qualify``, ``_fields``, ``_pick``, ``_distance``, ``_tree``
     - clk
     - 41, 17, 82, 167, 106
     - three passes a dot
     - 3D
   * - ``u_linker.u_scorer.u_gate_scorer_bins``
     - clk
     - 40
     - six half-passes a dot
     - 6D
   * - ``u_linker.u_scorer.u_gate_scorer_pass_a``, ``_pass_b``, ``_pass_c``, ``u_linker.u_commit.u_gate_commit``, ``u_linker.u_vote.u_gate_record``
     - clk
     - 8, 14, 26, 29, 60
     - per dot
     - D
   * - ``u_codebook.u_gate_lookup``
     - clk
     - 49
     - three per lookup
     - 3L
   * - ``u_dot_out.u_gate_output_data``, ``u_dot_out.g_entry[0]``, ``u_dot_out.u_gate_frame_counts``
     - clk
     - 64, 64, 45
     - per record
     - R
   * - ``u_dot_out.g_entry[1..6]``
     - clk
     - 64 each
     - per record that waits behind another
     - 0 while dot_tready stays high
   * - ``u_dot_out.u_gate_frame_totals``
     - clk
     - 77
     - per frame
     - F
   * - ``u_status_mirror.u_gate_snapshot``, ``u_gate_copy``
     - clk, pclk
     - 132, 132
     - per handshake of the mirror
     - one per round trip of the handshake
   * - ``u_mbist_mirror.u_gate_snapshot``, ``u_gate_copy``
     - clk, tck
     - 32, 32
     - per handshake of the mirror
     - one per round trip of the handshake
   * - ``u_codebook.u_loader.u_gate_loader``, ``u_control.u_gate_pending_config``, ``u_gate_config``, ``u_gate_load_command``, ``u_gate_load_response``, ``u_gate_dropped_peaks``
     - clk
     - 134, 70, 70, 32, 11, 33
     - loader commands, commits, dropped peaks
     - 0
   * - ``u_mbist.u_gate_sequencer`` and the 12 ``u_gate_collar``
     - clk
     - 59, 18 or 19 each
     - MBIST
     - 0
   * - The 12 gates of ``u_regfile``
     - pclk
     - 8 to 70
     - host writes
     - 0
   * - ``u_tap.u_gate_data_register``
     - tck
     - 33
     - TAP data register accesses
     - 0

The counts are the test of the gates, since a gate held open changes the
power and not the function (see the testbench notes, clock gate test).

Enable timing
~~~~~~~~~~~~~

A gate's clock pin sits ahead of its bank's flops by the insertion delay of
the subtree below it, so its enable must arrive that much earlier than a
flop's data would. The latest enables come from ``slot_start`` (the due
rows and sweep count) and from the dot_tready port (the output data). On the
first layout of the frozen RTL every clock gating check met its setup at the
slow corner and its hold at the fast corner in every mode, so no enable is
registered a cycle earlier.

The smallest bank that a gate pays for in power is one or two flops, since
a closed gate costs 22 fJ a cycle and a stopped scan flop saves 43 fJ (see
below). The eight-flop rule comes from the cell area and the clock tree: a
gate with its own subtree and enable net costs about as much area as the
enable logic of eight flops, and a smaller bank adds a branch to balance.

Power target
~~~~~~~~~~~~

The target follows from the measured power of release 1.2 (run r26, on the
metal-only layout and the RTL before the handshake mends) and from the gated
banks above. For each bank, the saving is its flops times
their closed share in the power window times a flop's clock energy and the
clock frequency, plus the measured power of the release 1.2 clock buffers
whose every sink is a flop of the bank, and of the logic that only the bank
drives, times the closed share, less the gate's own energy.
``scripts/flow/gating_saving.py`` (``make gating-saving``) makes the
derivation from the release 1.2 power run and the release 2.0 netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Clock energy of a stopped scan flop
     - 42.9 fJ a cycle (5.04 uW at 117.5 MHz)
     - The power check on the idle flops of release 1.2, within 1% on every
       clock. The Liberty's clock-pin energy is 21.3 fJ, and the check
       counts it about twice (see the integration notes, Open items)
   * - Energy of a gate
     - 22.3 fJ a cycle closed, more when open
     - Liberty, within 3.9% of the 24 gates of release 1.2
   * - Clock buffers below a gate
     - 0.911 mW over every bank
     - Release 1.2 buffers whose every sink is a flop of the bank. Buffers
       shared with other banks are left out
   * - Logic that a bank stops
     - 0.232 mW over every bank
     - Nets whose sources all lie in one bank, for the banks whose enable
       gained a valid bit. Cones fed by several banks are left out

.. list-table::
   :header-rows: 1

   * - Banks
     - Flops
     - Saving (mW)
   * - Linker window, commit entries and votes, stale flags
     - 1,124
     - 4.80
   * - Linker scorer stages, pass results, commit and record
     - 615
     - 3.20
   * - Round-robin selects, buffer ports, due rows, counters
     - 506
     - 2.41
   * - Dot output entries, output data, frame counts and totals
     - 634
     - 3.33
   * - Codebook lookup and loader
     - 183
     - 1.04
   * - Control copies, dropped peaks
     - 216
     - 1.21
   * - MBIST sequencer and the 12 collars
     - 281
     - 1.61
   * - Status and MBIST mirrors
     - 326
     - 1.17
   * - Register file and TAP
     - 235
     - 0.52
   * - Total, 76 gates
     - 4,120
     - 19.29

The goal on power_mw is 41.68 - 19.29 = 22.39 mW, which is lower than the
35.4 mW that 15% under release 1.2 gives. The derivation leaves out the
share of clock buffers that a bank has with other banks (2.3 mW if shared
by sink count), the upper tree and the logic that several banks feed, and
it does not count the power that a closed flop's D pin now takes when its
data changes (at most about 1.2 mW), so the saving is a lower bound.

The derivation read the release 2.0 netlist before the handshake mends. The
mends add ``u_regfile.u_gate_commit_queue`` with 70 flops and one flop on
each side of the status mirror, so release 2.0 now has 77 register clock
gates and 4,192 gated flops (mirrors 328, register file and TAP 305). The
new gate opens only for a COMMIT that waits, and the derivation was not run
again.

Outline
~~~~~~~

The outline was fixed at the RTL freeze of release 2.0 from the first
routed layout of the frozen RTL, whose final cell area after the ECO was
681,460 um2 on a trial core of 2,096.16 x 1,398.60 um. The macros and the
routed cells fill 56% of (1,001,461 + 681,460) / 0.56 = 3,005,216 um2, a
core of 2,117.9 x 1,411.9 um at a width over height of 1.5. On whole sites
and rows that is 4,418 sites of 0.48 um by 374 rows of 3.78 um, a core of
2,120.64 x 1,413.72 um (56.1%), and with the margins of release 1.2 a die
of 2,140.80 x 1,436.40 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - Die
     - 2,149.92 x 1,443.96 um
     - 2,140.80 x 1,436.40 um
   * - Core
     - 2,129.76 x 1,421.28 um
     - 2,120.64 x 1,413.72 um
   * - Line buffer row (north)
     - 1,695.36 um, from x = 227.04 um
     - 1,695.36 um, from x = 222.72 um
   * - Dot-row and vote buffer rows
     - core edge to core edge, linker channel 510.40 um
     - core edge to core edge, linker channel 501.28 um
   * - Codebook row (south)
     - 1,578.88 um, control corner 550.56 um wide
     - 1,578.88 um, control corner 541.44 um wide

The macro rows keep their order and orientation, and the floorplan script
places them from the core as before. The pins keep their sides and their
order along each side: each pin of release 1.2 moves along its side in
proportion to the new side length, onto the nearest track of its layer,
and the flow stops if two pins would swap or share a track. The supply taps
stay four per rail on each of the north and south edges, on the straps
nearest to the eighths of the die width: VDD at x = 288.0, 825.6, 1,363.2
and 1,900.8 um, VSS at x = 249.6, 787.2, 1,324.8 and 1,862.4 um. The power
sources of the sign-off configuration lie on them, and the floorplan check
holds them there.

Test
~~~~

Shift opens every new gate through ``scan_en``, so the chains, their
balance and the lockup latches follow the rules of release 1.2. In capture a flop
behind a new gate loads D only when its gate's enable or ``scan_en`` is 1,
holds its value when both are 0, and is unknown with an unknown enable. The
capture model and the ATPG view of the project's test scripts use that rule,
and the capture observation run holds the new gates open. The enable logic
of the new gates is thus in the capture cone, and its faults are graded.

Flow constraints
~~~~~~~~~~~~~~~~

The flow's constraints of release 2.0 (``constraints/porlock_flow_2.sdc``)
add one exception to those of release 1.2: no path starts at ``test_mode``,
which every sign-off mode holds at one value. The one-period bound of the
shared constraints would otherwise time it into the tck domain's
asynchronous resets, a path that no mode has, and the flow's worst slack
would not tell the design's state.
