Scan capture timed on the release 1.0 layout
============================================

Run: ``signoff run signoff/eqt.toml --only timing,crossings -D
build=BUILD --out build/signoff-capture-measure -v -j 6``, where BUILD is
the build folder of run 008 (release 1.0, commit f0ada59), unchanged, and the
constraints are those of commit 6b4ddf5, which adds the ``scan_capture`` mode.
The groups below come from ``scripts/capture_report.tcl`` (commit 69c2ff1),
run at the slow, typical and fast corners on the same layout with run 008's
own SPEF files. The timing sessions took 25 minutes on 6 cores.

The capture mode
----------------

In a capture cycle ``test_mode`` is 1, ``scan_en`` is 0 and one edge of the
40 ns scan clock reaches all six clock pins. The mode has the shift mode's
uncertainty (0.6 ns setup, 0.05 ns hold) and derates (5% early and late, on
cells and nets), every data port budgeted at half the period from the mean
clock arrival, ``rst_n`` among them, and no exception. Its clock and port
limits are entries of ``signoff/eqt.toml`` with ``modes =
["scan_capture"]``; the locked limits name only ``func`` and
``scan_shift``. The sign-off's ``sdc`` check passed the new mode's period,
uncertainty, derates, port delays, drivers and loads, and its ``unmatched``
item found no tighter entry that binds nothing. To see that these entries,
and no locked one, bind in the new mode, a scratch copy of the configuration
without them was run with ``--early -v`` on run 008's placement: its ``sdc``
check failed in ``scan_capture`` alone, on uncertainty ("no [[timing.clock]]
gives uncertainty_ns"), input and output delays, drivers and loads ("no
[[timing.port]] gives ..."), while ``func`` and ``scan_shift`` passed.

What sign-off found
-------------------

``crossings``, ``electrical``, ``parasitics``, ``corners``, ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` passed in all three modes;
``crossings`` searched the capture mode and found no crossing without an
entry. ``slack`` failed on hold in ``scan_capture`` alone, at every corner:

.. list-table:: Slack in ``scan_capture`` (ns), from sign-off
   :header-rows: 1

   * - Check
     - Slow
     - Typical
     - Fast
   * - hold
     - −0.862, 35 endpoints, −22.44 in all
     - −0.560, 38 endpoints, −14.48 in all
     - −0.395, 49 endpoints, −10.23 in all
   * - setup
     - +13.498
     - +15.750
     - +17.037
   * - recovery (``rst_n``)
     - +11.428
     - +14.494
     - +16.257
   * - removal (``rst_n``)
     - +1.437
     - +0.850
     - +0.525
   * - output setup
     - +17.166
     - +18.041
     - +18.525
   * - output hold
     - +0.795
     - +0.461
     - +0.283
   * - pulse width
     - +19.554
     - +19.768
     - +19.870

The worst hold path at every corner runs from pair 3's Gray write pointer
(``g_pair[3].u_rx_align.write_gray_q[6]``, on ``rx_clk3``) to its first
synchronizer flop in the core (``u_write_sync.meta_q[6]``, on ``core_clk``).
The worst setup endpoint is a clock gate's enable (``GATE``) reached from
``rst_n``. There is no separate clock-gating check: every clock gate is an
``sg13g2_slgcp_1``, whose enable is timed as setup and hold at its ``GATE``
pin, and no clock passes through plain logic.

Violations by group
-------------------

Each endpoint's worst path is put in a group by its launching register. The
counts come from the flow's SPEF, not from sign-off's own extraction, so they
are a few endpoints short of sign-off's at each corner.

.. list-table:: Hold misses in ``scan_capture`` by group (``eqt.capture.rpt`` of the release layout)
   :header-rows: 1

   * - Group
     - Slow: misses, worst (ns)
     - Typical
     - Fast
   * - Gray pointers (56 bits)
     - 28, −0.761
     - 28, −0.501
     - 28, −0.368
   * - handshakes (toggles, acknowledges, held words)
     - 0, +0.068
     - 0, +0.025
     - 2, −0.016
   * - elastic-buffer words into the deskew
     - 0, +0.066
     - 1, −0.009
     - 4, −0.038
   * - flags and reset synchronizers
     - 4, −0.645
     - 4, −0.426
     - 4, −0.297
   * - other paths between trees
     - none
     - none
     - none
   * - inside one tree
     - 0, +0.273
     - 0, +0.161
     - 0, +0.089
   * - ports (``rst_n`` removal included)
     - 0, +0.337
     - 0, +0.189
     - 0, +0.094
   * - SRAM pins and clock-gate enables
     - 0, +0.154
     - 0, +0.185
     - 0, +0.074

The 28 Gray misses are the write pointers, 7 bits in each of the four pairs,
launched on an rx tree and captured on the core's; the 28 read pointers run
the other way and pass. The four flags are the pairs' overflow flags, also
from an rx tree into the core. The handshake and elastic-buffer misses are
paths from the ring and rx trees into the core. No setup endpoint between
trees comes within 33 ns of failing.

Diagnosis
---------

Every miss runs from an earlier tree into the core's, the latest. In run 008
the core tree reached its registers at 2.107 to 2.284 ns (slow), the rx
trees at 0.987 to 1.359 ns and the ring tree at 1.831 to 1.889 ns: a gap of
up to 1.297 ns, against Gray paths of 0.4 to 0.7 ns. The functional mode
never times these paths, so no stage saw them.

The core tree's insertion had risen from 1.52 ns (run 005) to 2.28 ns (run
007) at the slow corner. Trials on the placed databases of both runs, with the
tree stage alone:

* Run 005's placement, the flow of release 1.0: core tree 1.240 to 1.501 ns,
  the tree built of buffers and inverters.
* Run 008's placement, the same flow: 2.001 to 2.245 ns. Here the tree
  builder kept to one family of buffers, because it judged that sign-off
  wants the paths from a clock to its registers alike, and warned that this
  family added 40% to the tree's latency (the messages are quoted in the
  tools README).
* Run 008's placement with the ``scan_en`` tree taken out entirely: the
  builder still kept to the one family (2.106 to 2.342 ns, 28% added). The
  held ``scan_en`` tree is therefore not the cause, as run 007 had found by
  releasing it.
* Run 008's placement with the cell list given as buffers and inverters:
  1.414 to 1.686 ns. The remaining 0.19 ns to run 005 lies in the placement.
* The same, with the capture mode loaded while the trees are built: 1.340 to
  1.594 ns, and the builder did not balance the trees against each other,
  since in the functional mode it sees no hold check between them.

The cause of the slower core tree is the builder's choice of one cell family,
not clock gate placement, sink clustering or blockages. What in run 008's
placement made it choose so was not found.

Fixes (run 010)
---------------

* The trees are built from a list of buffers and inverters.
* After the trees, each tree earlier than the latest gets a chain of buffers
  between its port and its root, added one at a time until its registers'
  mean latency is nearest the latest tree's at the slow corner. This is a
  rebuild from the clock tree stage, since the chains change the latency that
  the port budgets and every later repair count from; an ECO on the routed
  database would have moved the trees under a routed layout and left the
  hold repair of the sample inputs to a second ECO.
* The reset net behind each test-mode selector is rebuilt at placement as a
  balanced tree held until routing, as the ``scan_en`` tree is. This is a
  rebuild from placement, where the ``scan_en`` tree is built.
* The flow times and repairs the capture mode at both corners beside the
  other two, so hold repair covers what balancing leaves.
