Release 1.0 build and sign-off
==============================

Run: a clean clone of commit f0ada59 with an empty ``build/``, then ``make
signoff`` (4 threads for the flow, the sign-off run at its default cores),
which took 52 minutes 38 seconds: 20 minutes from synthesis to the views,
31 minutes for ``signoff run signoff/eqt.toml``, and 3 minutes for the final
equivalence proof and the project's own checks. In the same clone, ``make
reports check-views handoff`` (9 minutes) and ``signoff run
signoff/eqt.toml --release -j 8 --out build/signoff-release`` followed.

The clone rebuilt the layout of run 007 exactly: the synthesized netlist,
the placed and final DEF, the abstract, the netlist, the Liberty models and
every layout report and read-back table are equal to run 007's, byte for
byte (the GDS differs only in its time stamp). The figures recorded from run
007 in ``runs/signoff.csv`` therefore matched, and the record check passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 789 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  lvs          11 of 11 items passed, 1668 s
   PASS  drc          3 of 3 items passed, 1852 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eqt: 30 passed; not applicable: frozen, rebuilt, levels, faults
   [signoff 01:05:33] PASSED: sign-off and every layout check

Release bars on the same build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1494 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1641 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eqt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 27 minutes 31 seconds on 8 cores. Its notes are the
classes of run 006, and the four mutant survivors are the four that ``make
mutant-proofs`` proves (the control draw numbers the last one 97 now).

.. list-table:: Sign-off figures (``report.json``)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.200 / +1.397 / +1.692 ns
   * - hold slack, func, slow / typical / fast
     - +0.177 / +0.174 / +0.058 ns
   * - setup / hold slack, scan shift, worst corner
     - +14.970 / +0.058 ns
   * - power on the workload, typical
     - 99.3 mW (macros 44.3, clock 12.1)
   * - static IR drop, VDD / VSS
     - 0.053% (0.63 mV) / 0.044%
   * - wire length
     - 3.92 m
   * - die / core / cell area
     - 3.712 / 3.535 / 1.332 mm2

The project's checks in ``make signoff`` all passed: the final netlist is
proved equal to the RTL (29 s), scan shift runs through all 16 chains with
no error (longest chain 811 flops), no control output is unknown after reset
on the final netlist, and the Gray bus, clock, reset tree, scan chain, worst
path, scan enable and utilization reports pass with the figures of run 007.

Views read back
---------------

``make check-views`` read the hand-off views in a fresh session for each
corner and mode: the technology and cell LEFs with ``eqt.lef``, the cell
Liberty with that corner's ``eqt.CORNER.lib``, a top with one ``eqt``
instance, and the mode's SDC with each port renamed and each budget counted
from the block's clock pin plus the model's mean tree delay. It timed the
routed block's own ports in a second session with that corner's SPEF, and
compared the two (``views/readback/eqt.readback.rpt``):

.. list-table:: Largest difference at any port, top minus block (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
     - Setup requirement or clock-to-output
     - Hold requirement or shortest clock-to-output
   * - func, slow
     - 1.148 (``rst_n``)
     - 0.131
     - 1.148 (``rst_n``)
     - 0.008
   * - func, typical
     - 0.724 (``rst_n``)
     - 0.083
     - 0.724 (``rst_n``)
     - 0.007
   * - func, fast
     - 0.490 (``rst_n``)
     - 0.057
     - 0.490 (``rst_n``)
     - 0.007
   * - scan shift, slow
     - 0.929
     - 0.929
     - 0.010
     - 0.008
   * - scan shift, typical
     - 0.590
     - 0.590
     - 0.009
     - 0.007
   * - scan shift, fast
     - 0.373
     - 0.373
     - 0.008
     - 0.007

The models reproduce the block's own port figures, the input requirements
and the clock-to-output delays, within 10 ps at every corner and in both
modes, except ``rst_n``: the model turns the block's 6 ns reset bound into
setup arcs that leave out the tree's insertion, so a top that checks the
bound on the model sees it up to 1.15 ns better than it is. The slack
differences come from where the budgets start: the block counts each port
budget from the mean clock arrival at an inner register, and the top can
only count from the clock pin plus the model's tree delay. In scan shift one
clock drives all six trees, so the rx ports differ by up to 0.93 ns. The
integration notes give the clock arrivals that a top needs to reproduce the
block's budgets. The SRAMs' fast view is characterized at −55 C against the
fast corner's −40 C, every corner uses one extraction rule set, and the
models are written in the functional mode; these make the fast figures
estimates, and no port path runs through an SRAM.

The view check passed on the release abstract: its size is the die's, the
165 signal pins stand on their planned edges with the pairs in order, VDD
and VSS are 71 TopMetal1 straps each, obstructions stop at Metal5 and
TopMetal2 is free, and the three models have every port and one area.
