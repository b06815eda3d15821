First synthesis and the choice of LANES
=======================================

Run: ``make synth`` at commit 4451db9 (RTL) with the flow of commit dece1e4,
once with ``LANES=4`` and once with ``LANES=3``, slow corner, 8 threads, about
10 s each.

The specification estimates about 31,000 cells and asks for ``LANES`` to be
set to 3 or 4, whichever lands nearer that figure. Both land far above it,
mainly because each lane carries two 19-way regressor multiplexers, the
registered operands in front of both multipliers, and a three-stage delay line
for its coefficient.

.. list-table:: Cells by unit (registers included)
   :header-rows: 1

   * - Unit
     - LANES = 4
     - LANES = 3
   * - ``g_pair[P].u_tap_proc`` (each of four)
     - 12,731
     - 10,137
   * - ``g_pair[P].u_rx_align`` (each of four)
     - 1,099 to 1,105
     - 1,101 to 1,111
   * - ``u_deskew``
     - 3,973
     - 3,977
   * - ``u_tx_history``
     - 3,790
     - 3,760
   * - ``u_sequencer``
     - 3,312
     - 3,313
   * - ``u_regs_sync``
     - 1,263
     - 1,265
   * - ``u_ring_node``
     - 1,243
     - 1,254
   * - ``u_export``
     - 449
     - 444
   * - top level
     - 859
     - 877
   * - total
     - 70,243 (12,367 registers)
     - 59,881 (11,187 registers)

``LANES = 3`` lands nearer 31,000, so it is the design's value from here on
(57 taps per pair). The gap of about 29,000 cells against the estimate is
reported and left; neither padding nor cutting function closes it. The
locked ``cells`` limit of 62,000 and its 1.5 margin (93,000) hold either way.

The synthesis estimate missed the period by 0.40 ns with four lanes and 0.34
ns with three. The worst path went from a tap processor's error register to
its energy accumulator (square and 30-bit add in one cycle), and with three
lanes from a lane's update operand to its product.
