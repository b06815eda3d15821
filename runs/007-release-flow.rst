The release flow: fixed outline, scan enable tree, re-phase fix
===============================================================

Run: ``make eco gds views reports check-views handoff
BUILD_DIR=build/eqt-trial`` on 4 threads, from synthesis, with the flow and
RTL of commit 5f35308 (the sequencer fix of bf1abea included), then
``signoff run signoff/eqt.toml -D build=build/eqt-trial --only
size,placement,routing,slack,exceptions,constrained,power --record -j 6``,
which wrote the figures of ``runs/signoff.csv``. Layout stages took 20
minutes, the views, reports and read-back 10. Run 008 rebuilds the same
commit's content from a clean clone and signs it off whole.

What changed since run 005
--------------------------

* The die and core are fixed settings of the floorplan (2727.84 x 1360.80 um
  die, 2687.52 x 1315.44 um core). The netlist fills 52.2% of the core at the
  floorplan, and 51.5% once the synthesis buffers are gone.
* ``scan_en`` has its own buffer tree. In run 005 it reached its 11,699
  loads through 6 to 36 cells, with 9.7 ns to the worst enable. The first
  attempt built a balanced tree at placement, but the final layout still
  reached the enables through 2 to 23 cells and 9.1 ns: ``scan_en`` is
  constant in both timed modes, so area sizing shrank the untimed tree's
  buffers to the smallest size, and slew repair then strung inverter pairs
  behind them. The tree now keeps ``dont_touch`` from placement until the
  route stage, which releases it for antenna repair.
* The route stage stopped once on one track over the derated Metal4
  capacity of one gcell edge, in pair 2's lane channel, where the edge still
  had free tracks. The stage now passes such an overflow and reports it;
  the detailed router left no violation.
* The sequencer no longer takes a command in the cycle where an idle strobe
  takes a new phase (bench run ``rephase``).

.. list-table:: Scan enable tree, slow corner (``eqt.scan_en.rpt``)
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - cells in the tree
     - 2,086
     - 1,673 (1,672 in four levels and one root buffer)
   * - cells from ``scan_en`` to an enable
     - 6 to 36
     - 5 to 5
   * - worst delay to an enable (limit 20 ns, half the shift period)
     - 9.723 ns
     - 2.504 ns

Clock trees
-----------

.. list-table:: Skew and insertion, late arrivals from the clock edge (``eqt.clock.rpt``)
   :header-rows: 1

   * - Clock
     - Skew slow / fast (ns)
     - Insertion slow / fast (ns)
   * - ``core_clk``
     - 0.176 / 0.069
     - 2.284 / 0.976
   * - ``rx_clk0`` to ``rx_clk3``, worst
     - 0.079 / 0.033
     - 1.359 / 0.587
   * - ``ring_clk``
     - 0.058 / 0.027
     - 1.889 / 0.787
   * - ``scan_clk`` in scan shift, all six trees
     - 1.297 / 0.551 (between trees, no limit)
     - 2.284 / 0.976

Every insertion is within the 2.7 ns limit, but the trees came out slower
than in run 005 (``core_clk`` 2.28 ns against 1.52 ns at the slow corner).
The tree builder made 2,092 buffers for ``core_clk`` with 11 to 14 levels,
against 2,336 with 11 to 15, and the latency at the tree stage was already
2.00 to 2.25 ns against 1.24 to 1.50 ns. Skew is unchanged. Two trials of
the tree stage on this run's placed database, one on 8 threads and one with
the scan enable's tree released before the tree was built, gave the same
latencies to the picosecond (2001.1 to 2245.3 ps on ``core_clk``), so the
thread count and the held nets are not the cause; the slower trees follow
from the placement they start from. The cause was not found further.

Worst paths
-----------

From ``eqt.worst_paths.rpt`` (views SPEF, one corner a session):

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Worst five (ns)
     - Paths
   * - func, setup, slow
     - 0.278, 0.326, 0.345, 0.354, 0.368
     - three from pair 3's ``write_mu`` register to bank 0's write data
       (36 to 40 cells), two from a lane's filter operand to its product
       register (27 cells)
   * - func, hold, fast
     - 0.074, 0.074, 0.083, 0.086, 0.087
     - coefficient delay and bank capture registers to the bank SRAMs'
       write data, and the transmit symbols to the history SRAM
   * - scan shift, setup, slow
     - 15.193 to 15.676
     - ``ring_in_frame`` to the ring node's output flops and copy gates
   * - scan shift, hold, fast
     - 0.074, 0.074, 0.083, 0.086, 0.087
     - the same SRAM write data paths as in func

The write data paths are limited by logic depth: the LMS update of the
write word is about 36 levels of AOI, OAI and NAND gates after the fanout
buffers of ``write_mu``, and the SRAM's clock arrives about 0.27 ns before
the launching register's, which the hold buffers in front of the data pins
need. Wires, macro access and port budgets do not limit them. The lane
paths are the multiplier of the filter product. If the margin had to grow,
the next steps would be to register the decoded step of ``write_mu``, which
is static within a pass, then a faster adder for the update or one more
pipeline stage on the write, and last a later clock for the bank SRAMs,
paid for with the 0.07 ns of hold into them. The hold paths are limited by
the hold margin of 0.1 ns that the flow keeps into the SRAMs.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - setup / hold slack (flow, final)
     - +0.217 / +0.051 ns
     - +0.278 / +0.074 ns
   * - cells at synthesis / placed
     - 59,432 / 72,487
     - 59,505 / 72,232
   * - routed utilization
     - 60.2%
     - 61.1%
   * - Gray buses, worst bit delay / bus skew, slow
     - 0.433 / 0.053 ns
     - 0.640 / 0.304 ns
   * - test-mode reset: latest arrival, slow / fast
     - 6.436 / 2.693 ns
     - 7.280 / 3.018 ns
   * - router violations, antennas, overflow
     - 0, 0, 0
     - 0, 0, 1 derated track before antenna repair

All six layout reports passed, and so did the view check and the read-back
of the views (run 008 repeats them on the release build).
