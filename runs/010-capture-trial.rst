Balanced trees and test-mode reset trees: the trial build
=========================================================

Run: ``make signoff`` on 4 threads in the working build folder, from
synthesis (the netlist of the first trial, with the same inputs, was reused),
with the flow of commit 69c2ff1. ``make reports-selftest`` and
``scripts/hold_buffers.tcl`` ran on its final layout. Run 011 rebuilds the
release commit from a clean clone.

What changed since release 1.0
------------------------------

Each fix follows a class of run 009.

* Clock trees (rebuilt from the tree stage): the tree builder takes a list of
  buffers and inverters, and after the trees each earlier tree gets a chain of
  ``sg13g2_buf_4`` between its port and its root, one at a time, until its
  registers' mean late latency at the slow corner is nearest the latest
  tree's. The chains keep ``dont_touch``.
* Test-mode reset (rebuilt from placement): the reset net behind each of the
  six test-mode selectors (the multiplexers that ``test_mode`` switches from
  the synchronized reset to ``rst_n``) is a balanced tree of ``sg13g2_buf_4``
  leaves and ``sg13g2_buf_8`` trunks, built by location after timing-driven
  placement, as the ``scan_en`` tree is, and held until the route stage.
* The flow times the capture mode beside the other two, at the slow and fast
  corners, so that hold repair covers what balancing leaves.
* The clock stage clears the port delays before it reads the functional
  constraints against the trees (see the tools README).

Both changes are rebuilds, not ECOs on the routed database: the chains move
every register's clock and so every port budget, which counts from the mean
arrival, and the rx trees' later clock needs hold delay on the sample inputs;
the reset trees replace about 2,000 repair buffers at placement, before the
trees and the hold repair that see them.

.. list-table:: Balancing, mean late latency of the registers at the slow corner, placement estimates (``eqt.cts.balance.rpt``)
   :header-rows: 1

   * - Tree
     - Buffers added
     - Before (ns)
     - After (ns)
   * - ``core_clk``
     - 0
     - 1.823
     - 1.823
   * - ``rx_clk0``
     - 6
     - 1.086
     - 1.843
   * - ``rx_clk1``
     - 7
     - 0.958
     - 1.816
   * - ``rx_clk2``
     - 6
     - 1.064
     - 1.794
   * - ``rx_clk3``
     - 8
     - 0.847
     - 1.833
   * - ``ring_clk``
     - 4
     - 1.379
     - 1.848

.. list-table:: Test-mode reset trees, built at placement
   :header-rows: 1

   * - Domain
     - Reset pins
     - Buffers
     - Levels
   * - core
     - 7,376
     - 1,058
     - 5
   * - ring
     - 746
     - 110
     - 4
   * - each rx pair
     - 797
     - 116
     - 4

Hold buffers
------------

Hold repair, which now sees the capture mode, put 628 buffers into the final
layout against release 1.0's 432 (``scripts/hold_buffers.tcl``, groups by
the driver of each chain):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (run 008)
     - Run 010
   * - Gray pointers
     - 0
     - 26 (21 chains)
   * - handshakes (toggles, acknowledges, held words and snapshots)
     - 14
     - 254
   * - flags and resets
     - 1
     - 3
   * - input ports (the rx sample inputs, whose tree is now later)
     - 61
     - 113
   * - SRAM inputs
     - 192
     - 181
   * - other
     - 164
     - 51
   * - total
     - 432
     - 628

The trees come to one mean latency, but a path between two of them still has
the 5% derates of both trees' own paths against it (about 0.09 ns each way at
the slow corner) and the 0.1 ns hold margin of the flow, so the shortest
crossing paths, the held words of the register handshakes above all, still
take one buffer each.

Sign-off
--------

The whole run passed 29 checks in all three modes and failed one,
``record``, which compares the main figures with ``runs/signoff.csv``
(written by run 007): the exceptions rose from 8 to 10 and the timed
endpoints from 58,460 to 93,350, both because the capture mode is timed now.
Run 011 records the new figures. The project's own checks and reports all
passed, and the seven report bad cases (``make reports-selftest``) each
failed as they should.

.. list-table:: Slack from sign-off (ns), worst over the corners named
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
     - Hold, slow
   * - ``func``
     - +0.190 (release 1.0: +0.200)
     - +0.023 (+0.058)
     - +0.123
   * - ``scan_shift``
     - +15.056
     - +0.023
     - +0.123
   * - ``scan_capture``
     - +14.576
     - +0.023
     - +0.123

The worst hold endpoint of every mode is the same: the data input
``B_DIN[2]`` of pair 1's bank 0 SRAM, reached from a lane's coefficient delay
register on the core tree. It is an SRAM input hold, as in release 1.0, and
the flow's own extraction gave it +0.048 ns. No path between trees comes
near it.

.. list-table:: Scan capture by group, least hold slack (ns), flow SPEF (``eqt.capture.rpt``)
   :header-rows: 1

   * - Group
     - Slow
     - Fast
   * - Gray pointers
     - +0.279
     - +0.068
   * - handshakes
     - +0.318
     - +0.096
   * - flags and resets
     - +0.301
     - +0.099
   * - inside one tree
     - +0.306
     - +0.091
   * - ports
     - +0.297
     - +0.094
   * - SRAM pins and clock-gate enables
     - +0.126
     - +0.048

No elastic-buffer word path came within 2 ns of a hold miss. The least hold
slack between trees is 0.279 ns at the slow corner and 0.068 ns at the fast
one, on pair 1's Gray read pointer from the core into the rx domain.

What the trial showed
---------------------

The ``scan_en`` report gave 3.346 to 3.747 ns from the pin to the enables at
the slow corner, against 2.173 to 2.504 ns in release 1.0 with the same five
levels. Its last buffer, which the flow had left free for repair, stood as
``sg13g2_buf_1`` with a 1.69 ns edge: area recovery had shrunk it, since the
net is constant in every timed mode. The flow now holds every buffer of the
``scan_en`` and reset trees, the last one too (commit 7d363ea), and run 011
builds with that.
