r06: repeat sign-off with the record compared
=============================================

``make signoff THREADS=8`` ran on a clean clone of commit fac1584, which holds
the layout of r05, the capture patterns and runs/signoff.csv as r05 wrote it.
It rebuilt the block from the RTL to the GDS, and took 4,286 s. The command
ended::

   SIGNOFF PASS porlock: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check now compares the run with runs/signoff.csv and passed with
20 of 20 items. Every figure of the run equals that of r05, since the flow
rebuilt the same netlist and layout. The netlist simulations ran all four
testbenches for the first time in one ``make signoff``::

   netlist-sims: 4 passed, 0 failed
   targets: 4 passed, 0 failed, 1 open

The open target is utilization, 52.3% against 56%, as in r05. DRC took
4,010 s of the run.
