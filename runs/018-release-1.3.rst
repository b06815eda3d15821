Release 1.3: build, sign-off, TRAIN16 power and a metal-only ECO
================================================================

Run: a clean clone of the release commit a51ad7e with an empty ``build/``,
then, on 4 threads for the flow (``THREADS=4``, the Makefile's default):

.. code-block:: text

   make handoff check-views THREADS=4                                        # 21 min 57 s
   make signoff THREADS=4 SIGNOFF_ARGS=--record                              # 21 min 29 s
   signoff lock                                                              # 1 s, passed
   signoff run signoff/eqt.toml --release --out build/signoff-release -j 4   # 32 min 32 s
   make signoff-peak THREADS=4                                               # 8 min 3 s

The final DEF is byte for byte that of run 017, built from the same sources
in another folder. ``--record`` wrote ``runs/signoff.csv``, committed after
this run. Then the clone was moved to commit da9eabd, whose files after
a51ad7e change the ECO stage's slack report, the picture script and
documents: every base stage stayed up to date, and in the same build folder

.. code-block:: text

   make eco-signoff THREADS=4                                  # 38 min 7 s, record missing
   make eco-metal-selftest THREADS=4                           # 3 min 42 s, passed
   make eco-signoff THREADS=4 SIGNOFF_ARGS="--record -j 10"    # 17 min 9 s, SIGNOFF PASS
   make eco-signoff THREADS=4 SIGNOFF_ARGS="-j 10"             # 16 min 42 s, SIGNOFF PASS, record compared

built the ECO build from the committed patch and ran the whole sign-off of
``signoff/eqt_eco.toml`` on it, then signed it off again with its record
written, and a third time against that record. The self-test's make rule at da9eabd wrote
its logs into a folder that a fresh build lacks, and its first try there
stopped on that (it reported the case as failed for another reason, not as
passed); the folder was made by hand for the run above, and commit f523fc7
makes it in the rule. A clean clone of release 1.2's commit f985b8f, in
another folder, rebuilt its layout reports (``make reports``, 21 min 54 s)
to the final DEF of run 016 byte for byte, with its own figures (capture
allowance 0.826 / 0.513 / 0.341 ns, ``core_clk`` 1.587 / 0.151 ns).

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 184 s
   PASS  slack        57 of 57 items passed, 526 s
   PASS  power        8 of 8 items passed, 608 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  lvs          11 of 11 items passed, 1015 s
   PASS  drc          3 of 3 items passed, 1122 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eqt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   [signoff 13:21:02] PASSED: sign-off and every layout check

The release run then gave ``SIGNOFF PASS eqt: 30 passed``, the record
compared (17 of 17 items), with ``release`` true and nothing left unrun in
its report. The notes are those of run 015: the mutants check caught 26 of
30 over all modules and 19 of 20 in control logic, with the survivors of
release 1.2 (the RTL did not change), and the RTL check rests 646 of 36,840
compare points on random cycles. The project's checks
all passed, the spare cell map and the read-back with its new limits among
them.

Slack by mode and corner (sign-off, setup / hold, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow
     - Typical
     - Fast
   * - func
     - 0.421 / 0.170
     - 1.476 / 0.172
     - 1.738 / 0.052
   * - scan_shift
     - 16.686 / 0.171
     - 17.712 / 0.165
     - 18.284 / 0.052
   * - scan_capture
     - 14.297 / 0.170
     - 16.286 / 0.165
     - 17.419 / 0.052

Worst five paths of each mode (``eqt.worst_paths.rpt``, the flow's own
extraction, setup at the slow corner and hold at the fast corner):

.. code-block:: text

   func setup:  0.481 write_mu[4] to bank B_DIN (pairs 2, 1, 0, 0), 0.561 a lane's filter product to its accumulator
   func hold:   0.061 coefficient_delay and bank_capture flops to pair 3's and pair 0's bank 0 B_DIN
   shift setup: 16.747 ring_in_frame to ring_out_q, 16.794 rx_sample0 to sample_q
   shift hold:  0.061 the same bank inputs, 0.069 scan_in[1] to a word register's SCD
   capture setup: 14.539 rst_n to the register handshake's clock gates (GATE), 20 cells
   capture hold:  0.061 the same bank inputs

The setup paths are the lanes' coefficient writes into the banks, as in
release 1.2, now 0.068 ns closer to the period with the spares among the
cells. The hold paths end on SRAM data inputs, which the flow repairs to its
0.1 ns margin with placement estimates; after extraction 0.061 ns is left.

Capture allowance
-----------------

.. code-block:: text

   PASS  pin_skew_allowance       the chip may add 0.832 ns between clock pins, against 0.250 ns (slow)
   PASS  pin_skew_allowance       the chip may add 0.519 ns between clock pins, against 0.250 ns (typ)
   PASS  pin_skew_allowance       the chip may add 0.341 ns between clock pins, against 0.250 ns (fast)

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure (typical corner, mW)
     - Whole workload
     - TRAIN16 (185,846 to 292,505 ns)
     - Release 1.2, whole workload
   * - total
     - 67.96
     - 88.18
     - 67.92
   * - SRAMs / registers / clock trees / the rest
     - 24.18 / 22.11 / 9.19 / 12.48
     - 34.47 / 27.11 / 10.27 / 16.34
     - 24.16 / 22.13 / 9.31 / 12.31
   * - with every SRAM access at its duty (``power_breakdown.py``)
     - 83.20
     - 99.00
     - 83.15
   * - IR drop VDD / VSS
     - 0.050% / 0.042%
     - 0.064% (0.764 mV) / 0.049% (0.591 mV)
     - 0.056% / 0.043%

The TRAIN16 window holds the phase alone: the sequencer's phase register
holds TRAIN16 from 185,845.744 to 292,505.584 ns (768 passes of 20 cycles),
and the window rounds that inward. The bench prints each phase about 0.2 us
late, after it reads the phase back over the ring, so its printed times are
not the bounds. The 99.0 mW of the project's count lies above the 90.0 mW
budget, which is set for the average; no per-phase limit is set. The worst
drop over TRAIN16 is at a lane register of pair 3 on VDD and at a clock
buffer of pair 2 on VSS.

Spare cells
-----------

.. code-block:: text

   clusters 85, spare cells 1360 of 73496 cells (1.85%), area 18969.6 um2 (0.54% of the core)
   farthest register from a cluster centre: 152.9 um, over 11382 registers
   PASS  spare_share              1.85%, within 1.0 to 2.0%
   PASS  spare_reach              152.9 um, at most 165.0
   PASS  spare_inputs             no spare input is left open

Their leakage is 0.19 uW at the typical corner. Utilization rose from 61.1%
to 61.8%, of which the spares are 0.54 points.

Timing models
-------------

.. code-block:: text

   mode         corner optimistic  port                                     pessimistic  port
   func         slow       0.001  coef_wr_data[13] shortest clock-to-output       0.097  rst_n setup requirement
   func         fast       0.001  coef_wr_addr[4] shortest clock-to-output       0.040  rst_n setup requirement
   scan_shift   slow       0.002  scan_out[12] shortest clock-to-output          0.002  scan_out[14] longest clock-to-output
   scan_capture slow       0.001  coef_wr_data[13] shortest clock-to-output       0.002  coef_wr_addr[4] longest clock-to-output
   read-back: PASS, every port on the same clock pin and within the limits on both sides

In release 1.2 ``rst_n`` was 1.428 ns optimistic in the functional models
and the capture ports were up to 0.648 ns off. The integration notes give the
table by port group, mode and corner.

Metal-only ECO
--------------

The ECO stage applied ``flow/eqt/patches/spare_inverter_pairs.tcl`` to the
release's final database in 116 s: two spare inverter pairs, in cluster 15
(x = 471 um, y = 343 um) ahead of pair 0's ``sample_history[11]`` and in
cluster 60 (x = 2672 um, y = 1001 um) ahead of the transmit history's
``symbols_q[15]``, 2,200 um apart. It rerouted 8 nets (the four new nets,
the two old data nets, and the two clusters' tie nets) with no router or
antenna violation, and every cell stayed as it was. Its DEF is byte for
byte that of run 017's ECO build.

.. code-block:: text

   register data pin                                                setup base  setup eco  hold base   hold eco
   g_pair[0].u_tap_proc.sample_history[11]$_DFF_PN0_/D                   2.690      2.529      0.284      0.343
   u_tx_history.symbols_q[15]$_DFFE_PP0P_/D                              4.999      4.878      0.242      0.288

The pairs cost the two paths 0.161 and 0.121 ns of setup slack and add 0.06
and 0.05 ns of hold slack. The block's worst slacks stay those of the base
(sign-off: setup +0.421 ns, hold +0.052 ns), and power is 67.96 mW.

The first sign-off of the ECO build passed every check but the record,
which had no row named ``eqt_eco`` in ``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 318 s
   PASS  frozen       9 of 9 items passed, 518 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for eqt_eco: run once with --record, and commit it
   SIGNOFF FAIL eqt_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The frozen check found 0 cells added, removed, resized or moved, 8 nets
rerouted, and no change in the base layers, the pins, their order, the
outline, the clock trees, TopVia1, TopMetal1, TopVia2 or TopMetal2. The
second run wrote the record:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 150 s
   PASS  frozen       9 of 9 items passed, 289 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eqt_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed in the three modes at every corner, frozen and equiv
among them; its figures under ``eqt_eco`` were committed after this run. A
third run compared them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 181 s
   PASS  frozen       9 of 9 items passed, 290 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eqt_eco: 31 passed; not applicable: rebuilt, levels, faults

Not checked
-----------

The ECO build's views were written but not read back, and no hand-off was
made of it. No functional patch was tried.
