Porlock-SLD MBIST access
========================

Porlock-SLD tests its 12 SRAM macros with March C- through their BIST ports.
You start the run, poll it and read its result through the TAP alone, with no
APB access. The run itself is described in *Porlock-SLD specification*,
section MBIST, and the TAP with its registers in *Porlock-SLD interface*,
section TAP. This guide gives the sequence that a tester applies and the
number of cycles that each step takes.

TAP instructions
----------------

The instruction register is 4 bits long. Capture-IR loads 0001, so TDO shows
1, 0, 0, 0 during every instruction scan. Instructions and data registers
shift least significant bit first, and bit 0 of a data register is the first
bit on TDO.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
     - Length
   * - IDCODE (selected by Test-Logic-Reset)
     - 0001
     - IDCODE, 0x25D01001
     - 32
   * - MBIST_START
     - 0100
     - Start, Update-DR with 1 starts MBIST
     - 1
   * - MBIST_STATUS
     - 0101
     - Status, below
     - 32
   * - BYPASS
     - 1111 and every other code
     - Bypass
     - 1

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bits
     - Field
     - Passing run
   * - 31
     - Done
     - 1
   * - 30
     - Pass
     - 1
   * - 29
     - Refused
     - 0
   * - 28
     - Running
     - 0
   * - 27:16
     - Fail map, one bit per macro
     - 0
   * - 15:0
     - clk cycles from start to done, saturating
     - 13,343 on the final netlist

.. list-table::
   :header-rows: 1

   * - Status bit
     - Macro
     - Words x bits
   * - 16 to 19
     - lb0 to lb3, the line buffers
     - 512 x 32
   * - 20 to 23
     - drb0 to drb3, the dot-row buffers
     - 256 x 48
   * - 24, 25
     - cb0, cb1, the codebook ways
     - 512 x 64
   * - 26, 27
     - vb0, vb1, the vote buffers
     - 256 x 32

A fail bit is sticky for the run, so it can show while Running is still set.

Conditions
----------

Hold ``test_mode`` and ``scan_en`` low and run ``clk`` at 8.51 ns and TCK at
50 ns. MBIST starts only while decoding is disabled in effect and the codebook
loader is idle. Both hold after ``rst_n``, because ENABLE resets to 0, so you
need no APB access. A start while decoding is enabled sets Refused and clears
Done, Pass and the cycle count. A start during the clear of the macros that
follows ``rst_n`` waits for the clear. The minimal sequence below leaves time
for that clear instead of relying on the wait. The pixel input is held off
while MBIST runs, and the codebook is empty afterwards.

TAP step lengths
----------------

Every TCK cycle takes the TAP state machine one transition, on the rising
edge. The steps below start and end in Run-Test/Idle, except the reset, which
starts anywhere.

.. list-table::
   :header-rows: 1

   * - Step
     - TMS, one bit a TCK cycle
     - TCK cycles
   * - Reset to Run-Test/Idle
     - 1 1 1 1 1 0
     - 6
   * - Instruction scan (4 bits)
     - 1 1 0 0, then 0 0 0 1 while shifting, then 1 0
     - 10
   * - Data scan of N bits
     - 1 0 0, then N - 1 zeros and a 1 while shifting, then 1 0
     - N + 5
   * - MBIST_START data scan (N = 1)
     - 1 0 0 1 1 0
     - 6
   * - IDCODE or MBIST_STATUS data scan (N = 32)
     - 1 0 0, 31 zeros, 1, 1 0
     - 37

Capture-DR takes the status on the third rising edge of a data scan, and the
start is requested on the last rising edge of the MBIST_START data scan, the
one that leaves Update-DR. The MBIST netlist testbench counts the rising
edges of each step and printed 6, 37, 10, 6, 10 and 37 TCK cycles for the
steps above on the final netlist of run r06, as counted here.

Run time
--------

On the final netlist MBIST takes 13,343 ``clk`` cycles, the count read back
through MBIST_STATUS. At 8.51 ns that is 113.5 us, or 2,271 TCK cycles at
50 ns. The start and the status cross between ``clk`` and TCK, so Done
reaches the TAP a few TCK cycles after the run. In the netlist testbench the
status captured 2,270 TCK cycles after the start edge still showed the run
in progress, and the one captured 2,307 TCK cycles after it showed Done.

The run length is fixed in ``clk`` cycles. If your tester runs ``clk`` or TCK
at other periods, scale the wait below as 1.1 x 13,343 x T(clk) / T(TCK).

Minimal tester sequence
-----------------------

Before the first step, pulse ``rst_n``, ``presetn`` and ``trst_n`` low while
the clocks run, and release ``trst_n`` on a falling TCK edge. Apply TMS and
TDI before each rising TCK edge. TDO changes on the falling edge that starts a
cycle, and you strobe it before the rising edge. TDO is enabled only in the
shift states, and a dash means no compare.

.. list-table::
   :header-rows: 1

   * - Step
     - TMS
     - TDI
     - TCK cycles
     - Expected TDO
   * - 1 Reset the TAP
     - 1 1 1 1 1 0
     - 0
     - 6
     - \-
   * - 2 Read IDCODE
     - 1 0 0, 31 zeros, 1, 1 0
     - 0
     - 37
     - 0x25D01001 in cycles 4 to 35, bit 0 first
   * - 3 Wait for the clear after ``rst_n``
     - 0
     - 0
     - 103
     - \-
   * - 4 Load MBIST_START
     - 1 1 0 0 0 0 0 1 1 0
     - 0 in cycles 1 to 4, 0 0 1 0 in cycles 5 to 8, then 0
     - 10
     - 1 0 0 0 in cycles 5 to 8
   * - 5 Start MBIST
     - 1 0 0 1 1 0
     - 1 in cycle 4, else 0
     - 6
     - 0 in cycle 4
   * - 6 Load MBIST_STATUS
     - 1 1 0 0 0 0 0 1 1 0
     - 0 in cycles 1 to 4, 1 0 1 0 in cycles 5 to 8, then 0
     - 10
     - 1 0 0 0 in cycles 5 to 8
   * - 7 Wait for the run
     - 0
     - 0
     - 2,500
     - \-
   * - 8 Read MBIST_STATUS
     - 1 0 0, 31 zeros, 1, 1 0
     - 0
     - 37
     - 0xC000341F in cycles 4 to 35, bit 0 first

The sequence takes 2,709 TCK cycles, 135.5 us. When you release ``rst_n``
together with ``trst_n``, steps 1 to 3 give the clear 146 TCK cycles (7.3 us),
and the netlist testbench read the clock domain ready over APB within 4.5 us
of the release. Step 7 places the capture of step 8 at 2,513 TCK cycles after the start,
206 cycles after the first capture that showed Done in simulation. Instead of
step 7 you can repeat step 8 until bit 31 reads 1.

Bits 15:0 of step 8 hold the cycle count, 0x341F (13,343) on the final
netlist of run r06. Mask them if you test another netlist. A failing macro
clears Pass and sets its fail bit. With ``cb1`` read data bit 5 stuck at 0
the netlist testbench read 0x8200341F. A refused start reads bit 29 set with
Done and Pass clear.

The sequence was applied from a vector file to the final netlist of run r06,
in a simulation whose testbench is not kept in the repository, and all 73
compared TDO bits matched. That netlist is of release 1.0, which reads
IDCODE 0x15D01001, and the sequence has not been applied to a release 1.2
netlist. With the wait of step 7
cut to 2,100 TCK cycles the same run failed on the Done bit and the count.
``scripts/handoff/mbist_sequence.py`` writes that vector file,
``porlock_mbist.txt``, one TCK cycle a line, with the expected count taken
from the MBIST simulation log of the netlist that you hand off.
