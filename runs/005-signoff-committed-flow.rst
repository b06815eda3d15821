Sign-off of the layout that the committed flow builds
=====================================================

Run: ``make gds views`` at commit 5915dfd (every stage up to date from a
build of the committed flow, 8 threads, about 17 minutes from synthesis to
views), then ``signoff run signoff/eqt.toml -j 12 --record`` (25 minutes).

Run 004 signed off a layout that the flow built while its last edits were
still being made. This run repeats the whole sign-off on the layout that the
committed flow builds, so that ``make`` reproduces what is signed off.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS eqt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004, second pass
     - Run 005
   * - setup slack (func, slow)
     - +0.266 ns
     - +0.224 ns
   * - hold slack (worst: func fast / scan shift fast)
     - +0.063 ns
     - +0.051 ns / +0.041 ns
   * - placed cells / routed utilization
     - 72,572 / 60.7%
     - 72,478 / 60.2%
   * - power (workload, typical)
     - 98.9 mW
     - 99.3 mW
   * - static IR drop
     - 0.05%
     - 0.11% (1.35 mV)
   * - core_clk skew / insertion, slow
     - 0.192 / 2.156 ns
     - 0.172 / 1.523 ns
   * - worst rx_clk skew / insertion, slow
     - 0.070 / 1.344 ns
     - 0.083 / 1.054 ns
   * - worst Gray bit / bus skew
     - 0.440 / 0.059 ns
     - 0.433 / 0.053 ns

The project's own checks pass on this layout: scan shift through 16 chains
with 0 errors, no unknown control output after reset on the routed netlist,
utilization 51.5% at the floorplan. The ring clock's tree stands in the south centre beside the core
registers it meets, not in the north band as the plan drew it, and rx_clk0's
insertion of 1.05 ns is just over the plan's aim of about 1 ns; both meet the
limits.
