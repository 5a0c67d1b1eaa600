diff --git a/doc/interface.rst b/doc/interface.rst
index 108e2cc..d7771ae 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -1,8 +1,8 @@
 Porlock-SLD interface
 =====================
 
-This document gives what is seen at the ports and registers of Porlock-SLD.
-The decode itself is described in *Porlock-SLD specification*.
+This document gives what is seen at the ports and registers of Porlock-SLD
+release 1.2. The decode itself is described in *Porlock-SLD specification*.
 
 Ports
 -----
@@ -196,7 +196,8 @@ writes.
    * - 0x000
      - ID
      - RO
-     - 0x504C0100
+     - 0x504C0102, with [31:16] 0x504C ("PL" in ASCII), [15:8] major
+       release 0x01 and [7:0] revision 0x02
    * - 0x004
      - CTRL
      - RW
@@ -244,6 +245,10 @@ writes.
      - LINK_LAG
      - RW
      - [1:0], 0 is written as 1
+   * - 0x030
+     - VOTE
+     - RW
+     - [2:0] MIN_AGREE, 1 to 4, reset 3
    * - 0x040
      - LOAD_CODEWORD
      - RW
@@ -291,12 +296,45 @@ writes.
      - Sticky: [0] early start, [1] long line, [2] long frame, [3] short
        line, [4] dropped peaks
 
+Consistency vote setting
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+MIN_AGREE is the number of linked neighbours that must agree with a dot's
+decoded column. A dot is flagged unless its own codeword was found and at
+least MIN_AGREE of its linked neighbours agree (see *Porlock-SLD
+specification*, section Pass C). The reset value 3 is the fixed rule of
+releases 1.0 and 1.1.
+
+The register file stores a written value as below. Bits 31:3 of a write are
+ignored and read as zero, and a read returns the stored value.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bits 2:0 written
+     - MIN_AGREE stored and read back
+   * - 0
+     - 1
+   * - 1, 2, 3, 4
+     - As written
+   * - 5, 6, 7
+     - 4
+
+The decoder takes MIN_AGREE at a commit together with the other decode
+settings, and uses it from the next frame start. A write to VOTE without a
+commit changes nothing that the decoder does, although the register reads
+back the new value at once. The agreement count in the dot record does not
+depend on MIN_AGREE.
+
 Register errors
 ~~~~~~~~~~~~~~~
 
 apb_pslverr is set for an access to an offset that is not listed, a write to
 a read-only register, and a write to LOAD_CMD while STATUS shows decoding
 enabled, the loader busy or MBIST running. Such a write changes nothing.
+An access to 0x030 (VOTE) raised apb_pslverr in releases 1.0 and 1.1 and
+no longer does. 0x034 and the other offsets that are not listed still raise
+it.
 
 TAP
 ---
@@ -312,7 +350,7 @@ selects IDCODE.
      - Data register
    * - IDCODE
      - 0001
-     - 32 bits, 0x15D01001
+     - 32 bits, 0x25D01001
    * - MBIST_START
      - 0100
      - 1 bit; Update-DR with 1 starts MBIST
@@ -323,8 +361,27 @@ selects IDCODE.
      - 1111 and every other code
      - 1 bit
 
-The manufacturer field of IDCODE (bits 11:1) is zero in this block. The TAP
-fixes it, so a different value needs a change of the block.
+.. list-table::
+   :header-rows: 1
+
+   * - IDCODE bits
+     - Field
+     - Value
+   * - 31:28
+     - Version
+     - 2
+   * - 27:12
+     - Part number
+     - 0x5D01
+   * - 11:1
+     - Manufacturer
+     - 0
+   * - 0
+     - Fixed by IEEE 1149.1
+     - 1
+
+The manufacturer field is zero in this block. The TAP fixes it, so a
+different value needs a change of the block.
 
 .. list-table::
    :header-rows: 1
@@ -345,6 +402,27 @@ fixes it, so a different value needs a change of the block.
    * - 15:0
      - clk cycles from start to done, saturating
 
+Identification
+~~~~~~~~~~~~~~
+
+From release 1.2 on, every revision of the block, metal-only ones included,
+changes the revision field of the ID register and the version field of
+IDCODE, so that software and the tester can tell the releases apart.
+Releases 1.0 and 1.1 read the same values.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Release
+     - ID register
+     - IDCODE
+   * - 1.0, 1.1
+     - 0x504C0100
+     - 0x15D01001 (version 1)
+   * - 1.2
+     - 0x504C0102
+     - 0x25D01001 (version 2)
+
 Requests that meet
 ------------------
 
diff --git a/doc/mbist_access.rst b/doc/mbist_access.rst
index 64bef9d..1c3fb21 100644
--- a/doc/mbist_access.rst
+++ b/doc/mbist_access.rst
@@ -25,7 +25,7 @@ bit on TDO.
      - Length
    * - IDCODE (selected by Test-Logic-Reset)
      - 0001
-     - IDCODE, 0x15D01001
+     - IDCODE, 0x25D01001
      - 32
    * - MBIST_START
      - 0100
@@ -172,7 +172,7 @@ shift states, and a dash means no compare.
      - 1 0 0, 31 zeros, 1, 1 0
      - 0
      - 37
-     - 0x15D01001 in cycles 4 to 35, bit 0 first
+     - 0x25D01001 in cycles 4 to 35, bit 0 first
    * - 3 Wait for the clear after ``rst_n``
      - 0
      - 0
@@ -219,7 +219,9 @@ Done and Pass clear.
 
 The sequence was applied from a vector file to the final netlist of run r06,
 in a simulation whose testbench is not kept in the repository, and all 73
-compared TDO bits matched. With the wait of step 7
+compared TDO bits matched. That netlist is of release 1.0, which reads
+IDCODE 0x15D01001, and the sequence has not been applied to a release 1.2
+netlist. With the wait of step 7
 cut to 2,100 TCK cycles the same run failed on the Done bit and the count.
 ``scripts/handoff/mbist_sequence.py`` writes that vector file,
 ``porlock_mbist.txt``, one TCK cycle a line, with the expected count taken
diff --git a/doc/specification.rst b/doc/specification.rst
index f16bf7e..f9b63c6 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -8,9 +8,11 @@ ends at the dot, and a flag when the dot's neighbours do not confirm that
 column. The block is built flat in IHP SG13G2 at 117.5 MHz with about 31,000
 standard cells and 12 single-port SRAM macros. There is one instance per chip.
 
-This document is the reference for the RTL, the reference model and the
-testbench. Where it gives an arithmetic rule, the model and the RTL follow it
-bit for bit. The ports and registers are described in *Porlock-SLD interface*.
+This document describes release 1.2 and is the reference for the RTL, the
+reference model and the testbench. Where it gives an arithmetic rule, the
+model and the RTL follow it bit for bit. The ports and registers are
+described in *Porlock-SLD interface*, and the changes against release 1.1 in
+`Release 1.2`_.
 
 Units
 -----
@@ -135,10 +137,15 @@ that the units see after the commit.
      - 2
      - 2
      - Pass spacing in lines, 1 to 3 (0 reads as 1)
+   * - MIN_AGREE
+     - 3
+     - 3
+     - Agreeing neighbours that a dot needs to keep its column, 1 to 4
 
 Values outside a range are clamped by the register file when they are written
 (FRAME_LINES to 5..1,024, LINE_PIXELS to 64..1,280 with the low three bits
-cleared, PITCH to 128..511, LINK_LAG 0 to 1), so the units never see them.
+cleared, PITCH to 128..511, LINK_LAG 0 to 1, MIN_AGREE 0 to 1 and 5..7 to 4),
+so the units never see them.
 
 Frames and lines
 ----------------
@@ -418,7 +425,14 @@ d's own vote entry and c its column. Neighbour k agrees when own.found is set,
 k is found, it has a decoded column, and that column equals c - 1 (L, UL), c
 (U) or c + 1 (UR), modulo 4,096. The agreement count is the number of
 neighbours that agree. The dot is flagged unless own.found is set and at least
-three neighbours agree. The record of `Dot record`_ is then sent.
+MIN_AGREE neighbours agree. The record of `Dot record`_ is then sent.
+
+Dots at the image border and beside gaps in the pattern have fewer than four
+linked neighbours. Releases 1.0 and 1.1 used a fixed rule of three, under
+which such a dot with fewer than three neighbours was always flagged.
+MIN_AGREE lets the host lower the rule for such patterns. Its reset value 3
+is the rule of release 1.1, and with it every record is the same as in that
+release.
 
 Frame end
 ~~~~~~~~~
@@ -947,3 +961,36 @@ was fixed again from the routed cell area, as the budgets give it. The RTL
 did not change. A later change to the RTL needs a reason from a report, a
 review finding or a failing test, and is recorded with that reason in the
 run records.
+
+Release 1.2
+-----------
+
+Release 1.2 adds the MIN_AGREE setting of the consistency vote and new
+identification values. Everything else is as in release 1.1: ports, clocks,
+resets, the other registers and the timing.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Item
+     - Release 1.1
+     - Release 1.2
+   * - Flag rule
+     - Fixed, at least three agreeing neighbours
+     - At least MIN_AGREE agreeing neighbours (`Pass C`_)
+   * - Register at 0x030
+     - None, an access raises apb_pslverr
+     - VOTE, holding MIN_AGREE, reset 3
+   * - ID register
+     - 0x504C0100
+     - 0x504C0102
+   * - IDCODE
+     - 0x15D01001
+     - 0x25D01001
+
+The identification values change so that software and the tester can tell
+release 1.2 from release 1.1, which read the same as release 1.0.
+
+The layout of release 1.2 is a metal-only revision of the release 1.1
+layout, made with its spare cells (`Spare cells`_). The layout figures in
+`Budgets`_ are those of release 1.1.
