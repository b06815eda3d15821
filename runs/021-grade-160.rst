Release 2.0 development: revision 2 in the RTL and the 160 MHz grade
====================================================================

Run: the development build in ``build/`` on 4 threads, from commit 6d38bab
(revision 2 folded into the sources) to b43a2c9 (the last change of the
flow), with a calibration build of the unchanged RTL beside it. Slack is the
flow's own figure at the slow corner unless sign-off is named.

Calibration
-----------

Release 1.4's layout, timed with the 160 MHz constraints, missed at 32
endpoints by at most 0.213 ns, all in the tap processors (the plan, Timing
budget at 6.25 ns, gives the groups). A build of the same RTL with the flow
pointed at the grade's constraints alone came close:

.. code-block:: text

   stage        setup WNS   cells
   synthesis    -0.896      59,942   (estimate by fan-out)
   placement    -0.041      68,864
   clock tree   -0.001      74,246
   global route +0.017      74,892   overflow 0
   final        +0.022      74,894

So the loop needed no new latency to meet 6.25 ns at the flow's estimate,
but the write path kept no margin. The plan gives it the LMS loop's spare
cycle (the write register), and the filter sum and the multiplies close at
the target without latency.

Attempt 1: the write register
-----------------------------

The write register ends the path from ``write_mu`` at a flip-flop and
writes port B one slot later; the loop latency is 8 cycles (the unit bench
``eqt_tap_proc_latency_tb``, which fails on the old RTL at 7). The locked
bench passes at 6.944 and 6.25 ns. The first synthesis of the new RTL at
the 160 MHz target counted 60,387 cells (60,378 as sign-off counts them,
against the locked ceiling of 62,000 and 58,888 for release 1.4's changed
RTL). The clock stage came out at +0.054 ns, global routing at +0.014 ns.

Hold buffers and their cause
----------------------------

``make hold-report`` counts the hold buffers by where they sit. Release
1.3's rise from 1,113 to 1,368 (release 1.4's base is the same layout) is
the snapshot bus from the core into the ring: its 445 bits need about 0.22
to 0.26 ns of hold delay in scan capture, at the limit of one delay cell,
and when release 1.3's core tree came out later the ring tree, balanced to
the core's mean latency, took a third balance buffer. 235 bits then took two
cells. A rebuild of release 1.2's commit reproduced run 016's 1,113 and
showed the paths one by one:

.. code-block:: text

   snapshot_q[103] to ring_status_q[103], scan capture, fast corner
            launch (core)  capture (ring)  slack before repair  cells
   1.2      0.689          0.749           -0.130               1
   1.4      0.713          0.806           -0.160               2

The clock stage now balances the ring tree 0.15 ns ahead of the core
(``::clock_balance_leads``). In the released layout the 445 snapshot bits
take 445 cells, one each, against 734 in release 1.4.

The first complete build then had 3,391 hold buffers, 1,995 of them added by
the repair of the routed layout. Its setup had missed by 0.133 ns after
detailed routing, and the repair, which ran setup and hold repair together,
also buffered every hold endpoint below the 0.1 ns margin. The repair now
runs only the kinds that miss, and hold only where a hold miss stands.

Attempt 2: sign-off at both grades
----------------------------------

With those two changes the build gave +0.036 ns and 1,396 hold buffers.
Sign-off passed at 144 MHz (SIGNOFF PASS, 29 checks, every project check;
setup +0.643 ns, hold +0.058 ns, 70.19 mW) but failed two checks at 160 MHz:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
           fail unlisted/at_speed: 1 crossings with no [[crossing]] entry: u_regs_sync.core_ready_q (core_clk)
           to u_regs_sync.u_ready_sync.meta_q (scan_clk)
   FAIL  slack        70 of 72 items passed
           fail setup/func/slow_1p08V_125C: -0.050755 ns (at least 0),
           g_pair[0].u_tap_proc.g_lane[0].u_lane.filter_operand[1]$_DFF_PN0_/Q to
           g_pair[0].u_tap_proc.g_lane[0].u_lane.filter_product[22]$_DFF_PN0_/D; 2 of 24038 endpoints miss

The crossing is the core-ready flag into the ring's synchronizer, which the
functional mode's entry names only for that mode; the grade's configuration
lists it for the at-speed mode. The read-back of that build also found
``rst_n``'s functional setup arcs 0.152 ns pessimistic at the slow corner,
over the 0.150 ns limit: the deeper trees widened the gap between a tree's
latest register, whose insertion the model adds back, and the reset
synchronizers. The views stage now takes that lead (0.021 to 0.070 ns) off
again, which left 0.100 ns.

Attempt 3: repair aim
---------------------

The filter multiply's miss was 0.087 ns worse in sign-off than in the
flow's routed timing. The flow's repairs now aim at 0.15 ns, 0.1 ns above the
margin, and the routed repair runs when the slack is below that aim. The
repairs reached less than the aim (clock stage +0.029 ns, final +0.077 ns),
and sign-off's slack check on the result passed at every corner:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 369 s
   figures: period_ns=6.25 setup_slack_ns=0.075643 hold_slack_ns=0.056464

A trial of the tree builder's useful skew (0.15 ns) changed the clock
stage's slack by nothing and was left out.

.. list-table:: Hold buffers by place
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 1.4
     - Attempt 1, after the routed repair
     - Attempt 2
     - Attempt 3 (release 2.0)
   * - SRAM inputs
     - 216
     - 222
     - 463
     - 366
     - 324
   * - input ports
     - 136
     - 115
     - 156
     - 135
     - 88
   * - ring and core handshakes (snapshot bits)
     - 545 (498)
     - 781 (734)
     - 1,533 (1,449)
     - 542 (467)
     - 526 (445)
   * - the rest
     - 216
     - 250
     - 1,239
     - 353
     - 229
   * - total
     - 1,113
     - 1,368
     - 3,391
     - 1,396
     - 1,167

The SRAM inputs take more than in release 1.4 because the write register
drives ``B_DIN`` through the port B multiplexer alone, where the long
combinational path of releases 1.0 to 1.4 gave hold for free. The read-back
of the final development layout passed: at most 0.002 ns optimistic in
every mode and corner of both grades, and ``rst_n``'s arcs 0.072 ns
pessimistic at the slow corner.

What was not checked
--------------------

The whole sign-off of the final development layout at both grades was not
run; the release run signs off the same sources from a clean clone.
