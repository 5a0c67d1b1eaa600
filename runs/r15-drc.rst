r15: full-deck DRC of the released GDS
======================================

The release bars leave out the kit's extra DRC rules for a block of over
10,000 cells, so the release runs r13 and r16 checked the GDS with the main
deck alone. These runs check the released GDS files with the sign-off
command's DRC and no release bars, which runs the extra rules as well:

.. code-block:: text

   signoff run signoff/porlock.toml --only drc -j 4 --out ...       (1.1)
   signoff run signoff/porlock_eco.toml --only drc -j 2 --out ...   (1.2)

The 1.1 GDS is that of the 1.1 database as the stages rebuild it from commit
53e3494, the start of the ECO; the 1.2 GDS is that of the release run r16, a
clean checkout of 1a0d668.

.. list-table::
   :header-rows: 1

   * - GDS
     - Rules
     - Markers
     - Run time
   * - Release 1.1
     - 862
     - 0
     - 4,290 s
   * - Release 1.2
     - 862
     - 0
     - 9,323 s

The extra rules of 1.1 ran in six parts side by side, the longest in
3,039 s. With two cores the command ran those of 1.2 as one flat job, which
took 8,101 s, while the release run used the other cores.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4290 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../drc
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, ... (the kit's)
           note: density was not checked

The same rules passed on the 1.2 GDS with no marker, so no metal marker
needed a fix in the ECO and no base-layer marker is listed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 9323 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../drc
   figures: drc_violations=0

The macros are the kit's black boxes, checked at their pins and against
their metal only, and density was not checked in either run, as in the
release runs.
