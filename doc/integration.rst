Integrating eqt
===============

This document is for the owner of the chip top. It gives what the block
needs from its surroundings and what the hand-off contains. The ports and
registers are in the interface document, and the function in the
specification.

Hand-off
--------

``make gds views`` writes the hand-off into ``build/eqt/final/`` and
``build/eqt/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``final/eqt.gds``, merged with the kit's cells and SRAMs
   * - Abstract
     - ``views/eqt.lef``
   * - Timing models
     - ``views/eqt.slow.lib``, ``views/eqt.typ.lib``, ``views/eqt.fast.lib``,
       each written in a session with its corner alone
   * - Netlist
     - ``views/eqt.v``, with scan stitched
   * - Parasitics
     - ``views/eqt.slow.spef``, ``views/eqt.typ.spef``, ``views/eqt.fast.spef``
   * - Constraints
     - ``views/eqt.func.sdc`` and ``views/eqt.scan_shift.sdc``

The SRAMs' fast timing view is characterized at −55 C, the only fast view the
kit has, so the fast model pairs the cells at −40 C with the SRAMs at −55 C.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 6.944 ns
     - the chip synthesizer; 20 cycles per symbol
   * - ``rx_clk0`` to ``rx_clk3``
     - 69.44 ns
     - each pair's timing recovery; asynchronous to the core and to each other
   * - ``ring_clk``
     - 20 ns
     - the management controller; asynchronous

Every crossing inside the block ends on a two-flop synchronizer or on held
data that one qualifies, so the top needs no timing between these clocks. In
scan shift, drive one 40 ns scan clock on all six clock pins with
``test_mode`` and ``scan_en`` at 1; the ``scan_shift`` constraints hold the
block to that mode.

Ports
-----

The block's port budgets assume the timing below, from the specification.
The top must meet them at the block's pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the block pin
   * - ``rx_sampleP[11:0]``
     - launched on ``rx_clkP``, valid 31 ns to 1 ns before the next edge at the
       block's ``rx_clkP`` pin
   * - ``tx_symbol``, ``tx_strobe``
     - arrive at most 65% of the core period after the core clock edge
   * - ``coef_wr_*``
     - leave the block in at most 35% of the core period; the receiver has 65%
   * - ``ring_in*``, ``ring_out*``
     - 9 ns in and out of the 20 ns ring period
   * - scan ports
     - 50% of the scan period in and out

Each east port has one flop at the east edge, and each ring port one flop
in the ring node. ``rst_n`` is asynchronous; each domain synchronizes its
release. ``test_mode`` and ``scan_en`` are static in a mode.

Power
-----

The supply pins are the TopMetal1 straps, ``VDD`` and ``VSS``, running north
to south across the whole block. Connect every strap from TopMetal2. The
block uses Metal1 to Metal5 for signals and TopMetal1 for its grid, and
leaves TopMetal2 to the chip. The static drop limit of 3% per rail is the
block's and the chip's together, so the chip's own grid must leave the block
its share.

Scan
----

Sixteen chains, each within one clock tree: chain 0 to 3 on ``rx_clk0`` to
``rx_clk3``, chain 4 on ``ring_clk``, chains 5 to 15 on ``core_clk``. Chain
``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. No chain ends on a
synchronizer's first stage, and no chain needs a lockup latch.
