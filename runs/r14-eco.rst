r14: metal-only ECO of release 1.2
===================================

These runs took the final 1.1 database, as the stages rebuild it from
commit 53e3494, through ``make metal-eco`` while the ECO script was
written. Each run started from the same 1.1 database. The last one is the
script of commit 2821531, whose build the partial sign-off runs below
checked. The timing figures are those of the stage report (slow corner
setup, fast corner hold), and the other checks are named where they ran.

The change
----------

The VOTE register, its snapshot in pclk, its pending copy and its applied
value in clk take eight spare flops. The MIN_AGREE rule replaces the nor3
that made the record's flag bit from three terms of the 1.1 agreement
logic, the APB answer registers take the read data, error and write enable
of 0x030 and bit 1 of the ID at their D inputs, and bits 28 and 29 of the
TAP data register capture IDCODE version 2.

Cause and fix
-------------

The first route gave a setup miss of 0.353 ns on the flag bit of the dot
record. The new logic put five gates after the latest agreement term, and
one multiplexer came from a cluster 270 um away. The rule was rewritten so
that the latest term, S, only selects between two terms made from the
earlier ones, X enters each of them one gate before the select, and the
gates nearest the flag are taken first, in the order of their arrival. A
second version that gave X two loads in a far cluster lost 0.708 ns, since
X is an a21oi_1 and its slew doubled; the final one gives it two loads in
the cluster beside the flag and ties the old nor3's inputs low.

The router then routed the changed nets clean, but moved 69 other nets out
of their way. The changed nets are now routed in a scratch layout where
every other net is special wiring, and their routes are spliced back. Four
spare cells had no access to their output pin under the 1.1 wiring, as the
router reported, and are listed in ``flow/metal_eco_avoid.txt``.

A partial sign-off run of the ECO configuration then failed equivalence on
the two VOTE register bits: the write decode used the byte address, while
the RTL writes on the word address with the registered error, which the
proof treats as free. The same run failed electrical on a fanout of 10 at
three select nets and on the capacitance of three APB input buffers, whose
nets gained far loads. Full nets now pass their load to a net of their
buffer tree, gates that take a port sit by its input buffer, a new net of
over 700 um gets a spare inverter pair at its middle, and ``apb_paddr[0]``,
whose buffer had 3.6 fF too much, passes through a spare inverter pair.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (ns)
     - Hold (ns)
     - Other nets rerouted
     - Spare cells
     - Found
   * - First route
     - -0.353
     - +0.068
     - not counted
     - 74
     - five gates after the latest term
   * - X with far loads
     - -0.708
     - +0.068
     - not counted
     - not counted
     - X's slew
   * - Select by the latest term
     - +0.116
     - +0.068
     - 69
     - not counted
     - neighbours moved
   * - Held wires
     - -0.109
     - +0.073
     - 0
     - 76
     - four spares without pin access
   * - Gates in order of arrival
     - +0.316
     - +0.071
     - 0
     - 78
     - equivalence of the VOTE register, fanout and capacitance
   * - Fanout, port-side gates, long nets
     - +0.369
     - +0.073
     - 0
     - 99
     - capacitance of ``apb_paddr[0]``
   * - ``apb_paddr[0]`` repeated (2821531)
     - +0.372
     - +0.066
     - 0
     - 101
     -

Partial sign-off
----------------

``signoff run signoff/porlock_eco.toml --only function,logic,timing,layout,project``
on the build before the last step passed every check that it finished but
electrical, with the 12 bench runs, gate simulation, coverage and mutants
(30 of 30 and 18 of 20, two survivors) on the patched RTL, equivalence
with the patched RTL's synthesis, the rtl check, and frozen. It was stopped
after 30 minutes, when the release run started, before the routing, power
and drop checks had ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 316 s
   PASS  frozen       6 of 6 items passed, 186 s
   PASS  bench        17 of 17 items passed, 793 s
   PASS  gatesim      24 of 24 items passed, 1063 s
   PASS  mutants      2 of 2 items passed, 1308 s
   FAIL  electrical   33 of 37 items passed, 572 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input6777/X 303.6 fF (at most 300)

The last step fixes that miss, and a timing run at the slow corner in func
on its build found no slew, capacitance or fanout miss. The release run
signs the result off in full.
