Porlock-SLD interface
=====================

This document gives what is seen at the ports and registers of Porlock-SLD
release 1.2, which is built in two grades, and of release 2.0, which gates
its register clocks and has the same ports, registers and behaviour. The
decode itself is described in *Porlock-SLD specification*.

Grades
------

Both grades have the ports, registers and behaviour of release 1.2 and the
same pins in the same places. They differ in the clk frequency that they are
signed off for and in the layout behind the pins.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk
     - pclk
     - tck
     - Scan shift, capture
   * - Release 1.2
     - 117.5 MHz (8.51 ns)
     - 50 MHz
     - 20 MHz
     - 25 MHz, 50 MHz
   * - 135 MHz grade
     - 135 MHz (7.407 ns)
     - 50 MHz
     - 20 MHz
     - 25 MHz, 50 MHz
   * - Release 2.0
     - 117.5 MHz (8.51 ns)
     - 50 MHz
     - 20 MHz
     - 25 MHz, 50 MHz

Release 2.0 is laid out on a smaller outline, with every pin on the side and
in the order of release 1.2 (see *Porlock-SLD integration*, Release 2.0).

The 135 MHz grade carries the 100 fps mode of 1280 x 800 pixels in about 76%
of its clk cycles. The pixel input and dot output budgets are the same in
nanoseconds for both grades (see *Porlock-SLD integration*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - clk
     - in
     - 1
     -
     - South
     - Pixel and core clock, 117.5 MHz (135 MHz in the 135 MHz grade)
   * - rst_n
     - in
     - 1
     - async
     - South
     - clk domain reset, active low
   * - pclk
     - in
     - 1
     -
     - South
     - APB clock, 50 MHz
   * - presetn
     - in
     - 1
     - async
     - South
     - pclk domain reset, active low
   * - tck
     - in
     - 1
     -
     - South
     - TAP clock, 20 MHz
   * - trst_n
     - in
     - 1
     - async
     - South
     - TAP reset, active low
   * - pix_tdata
     - in
     - 8
     - clk
     - West
     - Pixel
   * - pix_tvalid
     - in
     - 1
     - clk
     - West
     -
   * - pix_tuser
     - in
     - 1
     - clk
     - West
     - Start of frame, on the first pixel
   * - pix_tlast
     - in
     - 1
     - clk
     - West
     - End of line, on the last pixel
   * - pix_tready
     - out
     - 1
     - clk
     - West
     -
   * - dot_tdata
     - out
     - 64
     - clk
     - East
     - Dot record or trailer
   * - dot_tvalid
     - out
     - 1
     - clk
     - East
     -
   * - dot_tlast
     - out
     - 1
     - clk
     - East
     - Set on the trailer
   * - dot_tready
     - in
     - 1
     - clk
     - East
     -
   * - apb_paddr
     - in
     - 12
     - pclk
     - South
     - Byte address, word aligned
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - South
     -
   * - apb_pwdata
     - in
     - 32
     - pclk
     - South
     -
   * - apb_prdata
     - out
     - 32
     - pclk
     - South
     -
   * - apb_pready
     - out
     - 1
     - pclk
     - South
     - Low while presetn is low, high from the third rising pclk edge after
       presetn rises
   * - apb_pslverr
     - out
     - 1
     - pclk
     - South
     - See `Register errors`_
   * - tap_tms, tap_tdi
     - in
     - 1 each
     - tck
     - South
     - Sampled on the rising edge
   * - tap_tdo, tap_tdo_en
     - out
     - 1 each
     - tck
     - South
     - Change on the falling edge
   * - test_mode
     - in
     - 1
     - static
     - South
     - Scan test mode
   * - scan_en
     - in
     - 1
     - test
     - South
     - Scan shift enable, low for each capture period
   * - scan_in
     - in
     - 8
     - test
     - South
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - test
     - South
     - Scan chain outputs, low in the RTL until the chains are stitched

Registers
---------

Every register is 32 bits wide. Bits not listed read as zero and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x504C0102, with [31:16] 0x504C ("PL" in ASCII), [15:8] major
       release 0x01 and [7:0] revision 0x02
   * - 0x004
     - CTRL
     - RW
     - [0] ENABLE
   * - 0x008
     - COMMIT
     - RW
     - [0] write 1 to request a commit; reads 1 until the clk side has taken
       the request
   * - 0x00C
     - STATUS
     - RO
     - [0] decoding enabled (effective), [1] frame in progress, from the
       pixel that starts a frame until the frame-end clear after its trailer
       has finished, [2] commit pending, from the COMMIT write until the
       commit applies, [3] codebook empty, [4] loader busy, [5] MBIST
       running, [6] clk domain ready (out of reset and clear)
   * - 0x010
     - FRAME_LINES
     - RW
     - [10:0], clamped to 5..1,024
   * - 0x014
     - LINE_PIXELS
     - RW
     - [10:0], clamped to 64..1,280, bits 2:0 cleared
   * - 0x018
     - PEAK_THRESHOLD
     - RW
     - [7:0]
   * - 0x01C
     - BACKGROUND
     - RW
     - [7:0]
   * - 0x020
     - SYMBOL_THRESHOLDS
     - RW
     - [4:0] SYMBOL_T1, [12:8] SYMBOL_T2, [20:16] SYMBOL_T3
   * - 0x024
     - PITCH
     - RW
     - [8:0], clamped to 128..511
   * - 0x028
     - ACCEPT
     - RW
     - [5:0]
   * - 0x02C
     - LINK_LAG
     - RW
     - [1:0], 0 is written as 1
   * - 0x030
     - VOTE
     - RW
     - [2:0] MIN_AGREE, 1 to 4, reset 3
   * - 0x040
     - LOAD_CODEWORD
     - RW
     - [17:0]
   * - 0x044
     - LOAD_COLUMN
     - RW
     - [11:0]
   * - 0x048
     - LOAD_CMD
     - WO
     - [1:0] 1 insert, 2 clear. 0 and 3 do nothing. Reads as zero.
   * - 0x04C
     - LOAD_RESULT
     - RO
     - [0] busy, [3:1] result (0 none, 1 success, 2 duplicate, 3 full,
       4 refused), [15:8] relocation moves of the last insert. A clear
       reports success with 0 moves.
   * - 0x050
     - CODEBOOK_COUNT
     - RO
     - [11:0] entries loaded
   * - 0x060
     - FRAME_COUNT
     - RO
     - [31:0] trailers written into the output FIFO since rst_n. LAST_DOTS,
       LAST_DECODED and LAST_FLAGGED change with that trailer, so they can
       lead dot_tdata.
   * - 0x064
     - LAST_DOTS
     - RO
     - [14:0] dot records of the last frame
   * - 0x068
     - LAST_DECODED
     - RO
     - [14:0] decoded records of the last frame
   * - 0x06C
     - LAST_FLAGGED
     - RO
     - [14:0] flagged records of the last frame
   * - 0x070
     - DROPPED_PEAKS
     - RO
     - [31:0] dropped peaks since rst_n
   * - 0x074
     - ERRORS
     - RW1C
     - Sticky: [0] early start, [1] long line, [2] long frame, [3] short
       line, [4] dropped peaks. Set from the error bits of each trailer. Kept
       over rst_n, cleared by presetn.

While the clk domain is out of reset, a clk-domain event shows in
FRAME_COUNT, LAST_DOTS, LAST_DECODED, LAST_FLAGGED, DROPPED_PEAKS, ERRORS and
STATUS within 10 pclk cycles plus 7 clk cycles (for a trailer, counted from
its write into the output FIFO), STATUS bits 2 and 4 clear within 16 pclk
cycles plus 13 clk cycles of the commit's apply or the load's end, and a
COMMIT write reaches the clk side within 6 pclk cycles plus 9 clk cycles.

rst_n clears what the register file shows of the clk domain. From the third
rising pclk edge after rst_n falls, FRAME_COUNT, LAST_DOTS, LAST_DECODED,
LAST_FLAGGED, DROPPED_PEAKS, CODEBOOK_COUNT and STATUS bits 0, 1, 3 and 5
read 0 until the first status update after the release. STATUS bit 6 reads
0 from the second rising pclk edge after rst_n falls, and 1 again from the
second pclk edge after the clear that follows the release has finished.
STATUS bits 2 and 4 meanwhile show only a COMMIT or load command that the
register file still holds. The error bits of a trailer written into the
output FIFO less than one status handshake (about 115 to 170 ns at
117.5 MHz) before rst_n falls can go unrecorded in ERRORS. presetn alone
keeps all of these values, and the first transfer after presetn reads them,
so a LOAD_CMD then gets apb_pslverr while decoding is enabled.

Consistency vote setting
~~~~~~~~~~~~~~~~~~~~~~~~

MIN_AGREE is the number of linked neighbours that must agree with a dot's
decoded column. A dot is flagged unless its own codeword was found and at
least MIN_AGREE of its linked neighbours agree (see *Porlock-SLD
specification*, section Pass C). The reset value 3 is the fixed rule of
releases 1.0 and 1.1.

The register file stores a written value as below. Bits 31:3 of a write are
ignored and read as zero, and a read returns the stored value.

.. list-table::
   :header-rows: 1

   * - Bits 2:0 written
     - MIN_AGREE stored and read back
   * - 0
     - 1
   * - 1, 2, 3, 4
     - As written
   * - 5, 6, 7
     - 4

The decoder takes MIN_AGREE at a commit together with the other decode
settings, and uses it from the next frame start. A write to VOTE without a
commit changes nothing that the decoder does, although the register reads
back the new value at once. The agreement count in the dot record does not
depend on MIN_AGREE.

Register errors
~~~~~~~~~~~~~~~

apb_pslverr is set for an access to an offset that is not listed, a write to
a read-only register, and a write to LOAD_CMD while STATUS shows decoding
enabled, the loader busy or MBIST running. Such a write changes nothing.
An access to 0x030 (VOTE) raised apb_pslverr in releases 1.0 and 1.1 and
no longer does. 0x034 and the other offsets that are not listed still raise
it.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset
selects IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x25D01001
   * - MBIST_START
     - 0100
     - 1 bit; Update-DR with 1 starts MBIST
   * - MBIST_STATUS
     - 0101
     - 32 bits, below
   * - BYPASS
     - 1111 and every other code
     - 1 bit

.. list-table::
   :header-rows: 1

   * - IDCODE bits
     - Field
     - Value
   * - 31:28
     - Version
     - 2
   * - 27:12
     - Part number
     - 0x5D01
   * - 11:1
     - Manufacturer
     - 0
   * - 0
     - Fixed by IEEE 1149.1
     - 1

The manufacturer field is zero in this block. The TAP fixes it, so a
different value needs a change of the block.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bits
     - Field
   * - 31
     - Done
   * - 30
     - Pass
   * - 29
     - Refused
   * - 28
     - Running
   * - 27:16
     - Fail map: lb0 to lb3 (16 to 19), drb0 to drb3 (20 to 23), cb0 (24),
       cb1 (25), vb0 (26), vb1 (27)
   * - 15:0
     - clk cycles from start to done, saturating

MBIST_STATUS reads 0 from the third rising tck edge after rst_n falls, or, if
no rising tck edge falls while rst_n is low, from the sixth after it rises,
until the next start. trst_n alone keeps its value.

Identification
~~~~~~~~~~~~~~

From release 1.2 on, every revision of the block, metal-only ones included,
changes the revision field of the ID register and the version field of
IDCODE, so that software and the tester can tell the releases apart.
Releases 1.0 and 1.1 read the same values.

.. list-table::
   :header-rows: 1

   * - Release
     - ID register
     - IDCODE
   * - 1.0, 1.1
     - 0x504C0100
     - 0x15D01001 (version 1)
   * - 1.2, both grades, and 2.0
     - 0x504C0102
     - 0x25D01001 (version 2)

The 135 MHz grade reads the values of release 1.2, because its function,
registers and testbench are those of release 1.2. The chip's own
identification tells the grades apart, and it also selects each grade's
tester program, because the scan chains of the two layouts differ. Release
2.0 reads the same values as well, because the testbench of release 1.2,
which it passes unchanged, reads them. The chip's identification tells it
from release 1.2 and selects its tester program, whose capture responses
differ because of the gated register clocks.

Requests that meet
------------------

Where two requests meet on one resource, the outcome is fixed as below. Where
the table says the order is free, either outcome can occur and both are
correct.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - LOAD_CMD while STATUS shows decoding enabled, the loader busy or MBIST
       running
     - PSLVERR, and nothing changes. If decoding is enabled or MBIST starts
       on the clk side after the register file accepted the command, the
       command completes as refused.
   * - LOAD_CMD while rst_n is low, or while the clear after rst_n or MBIST
       runs
     - The command completes as refused.
   * - Register write against COMMIT
     - COMMIT sends a snapshot of the register file taken when it is written.
       A later write takes effect only with a later COMMIT. A COMMIT written
       while one is in flight is sent after it, with the snapshot taken at
       its own write. A further COMMIT written before the waiting one is sent
       replaces its snapshot, so they are sent as one with the snapshot of
       the last. A commit that reaches the clk side before the one ahead of
       it has applied replaces that one.
   * - COMMIT against a frame start
     - The clk side applies a commit only while no frame is in progress, and
       holds a frame start for the cycle in which it applies one. A commit
       that reaches the clk side during a frame applies after that frame's
       trailer, so a frame never runs with mixed settings. Whether a commit
       that arrives together with pix_tuser applies to that frame or to the
       next one is free.
   * - COMMIT that enables decoding against a load or MBIST run
     - The commit waits until the load or run has ended.
   * - MBIST_START against decoding
     - MBIST starts only while decoding is disabled in effect and the loader
       is idle. Otherwise MBIST_STATUS shows refused, and done, pass and the
       cycle count are cleared. A start while MBIST runs is ignored. A start
       written while rst_n is low, more than three clk cycles after it falls,
       or during the clear after it runs after the clear. A start that the
       clk side has taken never runs again after rst_n, even with tck
       stopped.
   * - Pixels during MBIST
     - pix_tready is low from the start of the run until the clear after it
       has finished.
   * - dot_tready held low
     - No record is lost. The linker stops at the next slot whose record
       would not fit in the output FIFO, and pix_tready falls at the next
       line start once the sweeps are behind.
   * - rst_n in mid-transfer
     - The pixel port accepts no pixel from the fourth rising clk edge after
       rst_n falls. A record offered on dot_tdata may still be taken up to
       the fifth edge, and none is offered from the sixth. The frame in
       progress ends without a trailer, a load in flight completes as
       refused, and MBIST stops with its status cleared. A commit that the
       clk side has taken and not applied is dropped, so the configuration
       stays at its reset values until the next COMMIT. A COMMIT written
       while rst_n is low, more than three clk cycles after it falls, is
       applied after the clear. One written within three clk cycles of the
       fall is either dropped or applied after the clear, and an MBIST start
       written then either is lost or runs after the clear.
   * - presetn in mid-transfer
     - The APB transfer in progress is abandoned with apb_pready low. A load
       that the clk side has taken completes there, and its result is not
       reported. Decoding continues. A COMMIT whose transfer completed one
       pclk cycle or more before presetn falls is applied, unless it was
       still waiting behind another, and then it is lost. One that completed
       in that cycle may be lost.
   * - trst_n in mid-transfer
     - The TAP returns to Test-Logic-Reset and the shift in progress is lost.
       An MBIST run continues and its status stays readable.
   * - Unmapped offset or misaligned address
     - PSLVERR, read data zero, nothing changes.
