Spare cells, the capture repair budgets, a metal-only ECO and the timing models
===============================================================================

Run: the flow from placement onwards at commit a6f9406 with the spare cells
of commit 2678eec, on release 1.2's synthesis and floorplan, in one build
folder on 4 threads, then ``make check-views signoff`` and the ECO stage of
commit 8e81da4. The read-back and the model writer came from the timing model
work merged at 3fe1663. This run decided the spare plan, the capture repair
budgets and the ECO stage's settings; run 018 rebuilt the release from a
clean clone.

Spare cells
-----------

The clusters are placed in the placement stage after the first
legalization. A first try placed them after global placement, by the
registers' global locations. It stopped: a register that global placement
had put between two abutting banks had no free place within 150 um, because
a location between banks is not legal and the banks are 274 um wide
together. Placing by the legal locations removed the case. A grid of 200 um
gave 88 clusters of 20 cells, 2.4% of the cells, over the plan's 2%. A grid
of 220 um and a cluster of 12 cells and 4 tie cells gave 85 clusters (74 on
the grid, 11 added beside registers out of reach):

.. code-block:: text

   clusters 85, spare cells 1360 of 73496 cells (1.85%), area 18969.6 um2 (0.54% of the core)
   farthest register from a cluster centre: 152.9 um, over 11382 registers
   PASS  spare_share              1.85%, within 1.0 to 2.0%
   PASS  spare_reach              152.9 um, at most 165.0
   PASS  spare_inputs             no spare input is left open

Two flow steps met the spares. The tree builder's buffering of bare clock
nets took the spare flops' tied clock nets as bare and stopped on their
dont_touch, so a clock net that a tie cell drives is now left
alone. The flow's unclocked-register check reported the 170 tied spare clock
pins; it now allows exactly those pins by name. Sign-off passed with the
spares and needed no entry for them. The project's scan shift check first
failed on the 170 spare flops as flops without a scan input; it now counts a
plain flop whose clock is on a tie cell as a spare and still fails on any
other. The spares' leakage at the typical corner is 0.19 uW (sign-off's
instance table), 1% of the block's 19 uW.

Capture repair budgets
----------------------

The hold repair's capture constraints now budget the rx sample, ring and
scan ports of the rx and ring trees from their own tree's mean arrival, and
the rest from the core's. Input-port hold buffers fell from 136 to 115
(``scripts/hold_buffers.tcl``, which now breaks them down by port):

.. list-table::
   :header-rows: 1

   * - Input port
     - Release 1.1
     - Release 1.2
     - This run
   * - ``rx_sample0`` to ``rx_sample3``
     - 24, 24, 24, 25
     - 28, 36, 32, 36
     - 33, 24, 27, 27
   * - ``scan_in``
     - 0
     - 4
     - 4
   * - ``ring_in_frame``
     - 1
     - 0
     - 0
   * - total
     - 98
     - 136
     - 115

The sample buffers that remain are set by functional hold at the slow
corner: a sample may change 1.0 ns after its clock pin, and the rx trees
reach their registers at about 1.7 ns. Timed with the flow's own
constraints on the final layout, ``rx_sample0``'s bits keep 1.05 ns of hold
slack in the functional mode and 0.70 ns in scan capture at the fast corner,
so capture adds none of them. The dlygate cells that repair uses are coarse
(about 0.5 ns each at the slow corner), and two or three a bit leave the
slack well above the margin. ``ring_in``'s functional setup slack is
8.351 ns at the slow corner (8.29 in release 1.2, 8.55 in release 1.1). All
hold buffers together rose from 1,113 to 1,368, 238 of them on the register
handshakes between the ring and core trees, whose capture hold carries the
allowance; the cause of that rise in the new placement was not looked into.

ECO stage
---------

The patch ``flow/eqt/patches/spare_inverter_pairs.tcl`` puts spare inverter
pairs ahead of two registers in clusters 15 (x = 471 um, y = 343 um) and 60
(x = 2672 um, y = 1001 um). The stage rerouted 8 nets, the four new ones,
the two old data nets and the two clusters' tie nets, with no router or
antenna violation, in 137 s. A comparison of the base's and the ECO's DEF
found those 8 nets changed and every other net, the supply nets among them,
the same. Sign-off's frozen check passed 7 of 7 items (keep base_layers,
pins, pin_order, outline and clock_tree, layers TopMetal1 and TopVia1), and
its equiv check passed against release 1.2's synthesized netlist.

A second try routed the ECO's nets on Metal2 to Metal4 alone, so that the
Metal5 straps could be held too. The router left 3,509 violations and 81
antenna violations after 1,044 s, so the stage routes on the signal layers
as the base does, and the frozen check holds the layers above them
(TopVia1, TopMetal1, TopVia2, TopMetal2): 9 of 9 items passed. The stage
now also reports the slack at the register data pins that the patch reaches
(run 018 gives the figures), and ``make eco-metal-selftest`` shows that it
stops on a patch that moves a spare by one site or swaps an inverter for a
larger one.

Sign-off
--------

``make check-views signoff`` passed the read-back with the new limits and
the whole sign-off (SIGNOFF PASS, 30 checks, the record of release 1.2
compared and within its tolerances) in 24 min 24 s. Of the project's checks
only scan shift failed, on the spare flops, as above. Figures: setup
+0.421 ns (slow, func), hold +0.052 ns (fast), power 67.96 mW, capture
allowance 0.832 / 0.519 / 0.341 ns at the slow, typical and fast corners.
