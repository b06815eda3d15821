Power: bank accesses, lane gating and the search (first attempt)
================================================================

Run: the RTL of commits 00f66bc and 46bac0f (the tap processors read only in
NEXT, ALIGN, TRAIN2 and TRAIN16 and leave out zero-step writes; the lanes'
filter and update halves, the capture flops and the search's register groups
are clock-gated), ``make gds THREADS=4`` from synthesis in an empty
``build/``, then ``signoff run signoff/eqt.toml --only power --out
build/signoff/power-a -j 4`` (5 minutes) on its final layout. The flow's
capture repair constraints (run 014) were written while this run stood in the
clock tree stage: its global route and ECO stages read them, its clock tree
stage did not. Its bench and unit benches passed before the flow started
(the ten bench runs in ``signoff run --only design,bench``, the six unit
benches in ``make unit``).

Power
-----

The power check passed its 8 items, with the note that the activity comes
from a run without cell delays, so glitch power is left out. The tables come
from ``scripts/power_breakdown.py`` on that run's folder, which checked the
sum against the report.

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Release 1.1 (run 012)
     - This run
   * - macros
     - 44.35
     - 24.18
   * - sequential
     - 28.91
     - 24.43
   * - clock
     - 12.60
     - 9.81
   * - combinational
     - 14.06
     - 13.27
   * - total
     - 99.92
     - 71.69

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - Release 1.1
     - This run
     - Cause
   * - tap processor banks (SRAMs and wrappers)
     - 46.31
     - 25.78
     - read duty 0.946 to 0.751, write duty 0.647 to 0.353-0.436
   * - tap processor lanes
     - 19.18
     - 15.53
     - filter half clocked after reads alone, update half for written groups
   * - tap processor control and histories
     - 8.00
     - 7.48
     - capture flops clocked after reads alone
   * - bulk-delay search
     - 1.84
     - 0.29
     - four register groups gated to their slots
   * - clock trees with gates, repair and hold buffers (no unit)
     - 16.01
     - 14.05
     - the ``core_clk`` tree 11.16 to 5.00 mW: its leaves below the new gates
       now count as gated trees (tap processors' gated trees 0.41 to 3.63)
   * - every other unit
     - 8.59
     - 8.55
     - unchanged

Bank 0 of each pair writes more than bank 1 (0.41 to 0.44 against 0.35 to
0.37), since bank 1 holds lane 2 alone with three lanes, so its writes are left
out whenever that one lane's steps are zero. The transmit history SRAM keeps
its 0.11 mW.

At the duty itself, with no square, the views give the nine SRAMs 39.4 mW here
against 55.1 mW in release 1.1: 15.7 mW less, where the power check counts
20.2 mW less (run 012 gives the cause). The total is then 86.9 mW against
110.7 mW. These figures come from ``make power-breakdown`` as it stands at
run 015, read again on this run's folder.

Layout
------

The flow's own figures at the ECO stage: setup +0.447 ns at the slow corner
(+0.449 in release 1.1), hold +0.046 ns at the fast corner on the flow's
extraction, utilization 61.4%, 72,856 cells. The global route stage added
568 hold buffers for the capture repair constraints, 1,085 hold buffers in
all. No sign-off timing run was made on this layout.

Outcome
-------

71.7 mW against the budget of 90.0 mW. The sequencer and deskew register
groups, still on the free clock (2.95 and 1.48 mW of registers), are gated in
run 014, which also builds the capture repair from the clock tree stage on.
