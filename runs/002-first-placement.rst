First placement on the designed floorplan
=========================================

Run: ``make ci-flow groute`` at commit dece1e4, ``LANES=4``, 8 threads, 39 s
from an empty build folder plus 4 s of global route. The place stage of this
commit had no timing repair.

The floorplan sized a core of 2790.72 x 1368.36 um (die 2831.04 x 1413.72 um)
for 52% utilization of the synthesized area, larger than the plan's 2540 x
1270 um because the cell area is 1.16 mm2 against the plan's 0.85. The
derived lane channels are 386 um wide, the south band 406 um and the north
band 260 um. All 12,367 flops were swapped and stitched into 16 chains (811
flops on each rx chain, 748 on the ring chain, 761 or 762 on each core chain).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - utilization at the floorplan / after placement
     - 51.4% / 59%
   * - density of lane channels 0, 1, 2, 3
     - 49.4%, 54.9%, 54.9%, 59.5%
   * - density of the south band
     - 45.5%
   * - worst / total setup slack at placement, slow corner, ideal clocks
     - −2.79 ns / −461.8 ns
   * - global-route overflow
     - 0 (tightest gcell at 101%)
   * - worst / total setup slack at global route
     - −1.94 ns / −130 ns

Every channel stays below the 65% that the plan allows, and global route has
no overflow, so the floorplan fits (design review R6).

The worst paths were long in the RTL, not in the layout:

* ``u_sequencer.slot`` to ``u_tx_history.u_search.product`` (−2.79 ns): the
  slot decode selected a multiplier operand and the product was formed in the
  same cycle.
* ``g_pair[0].u_tap_proc.bank_capture`` to ``u_sequencer`` (−2.6 ns): SRAM
  read data crossed the die to the sequencer in one cycle.
* ``g_pair[0].u_rx_align.u_write_sync.sync_q`` to ``u_deskew`` slip counters
  (−2.7 ns): Gray decode, fill and slip arithmetic in one cycle.

A trial repair_timing on this placement reached +0.11 ns. The fixes went into
the RTL (run 003) and a repair step into the place stage.
