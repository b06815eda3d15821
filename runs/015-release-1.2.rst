Release 1.2 sources: build and sign-off in three modes
======================================================

Run: a clean clone of commit 97dfb6a, which holds every source and flow file of
release 1.2, with an empty ``build/``, then, with
4 threads for the flow (``THREADS=4``, the Makefile's default):

.. code-block:: text

   make handoff check-views THREADS=4                              # 21 min 4 s
   make signoff THREADS=4 SIGNOFF_ARGS="--record -j 10"            # 18 min 5 s
   signoff run signoff/eqt.toml --release --out build/signoff-release -j 10   # 16 min 3 s

``make signoff`` reused the stages that ``make handoff`` built and added the
whole sign-off run, the final equivalence proof (17 s) and the project's own
checks; ``--record`` wrote the run's main figures to ``runs/signoff.csv``,
committed after this run. The sign-off runs used 10 cores, beside a
layout rebuild of an older release on 4 threads. ``make reports-selftest``
then ran every layout report's bad case on this build's final layout: 8
passed, each failing its check as it must, the new capture allowance case
among them. The final DEF is byte for byte that of run 014, built from the
same sources in another folder, so runs 014 and 015 give the same figures.

In two more clean clones, of release 1.1's commit 0be414f and release 1.0's
commit f0ada59, ``make reports THREADS=4`` rebuilt each release to its
layout reports (21 min 38 s and 15 min 21 s). Their figures equal their own
releases': release 1.1 ``core_clk`` 1.755 / 0.166 ns, capture allowance 0.250
/ 0.086 ns, Gray 0.740 ns, test-mode reset 4.294 ns, ``scan_en`` 2.435 ns
(run 011); release 1.0 ``core_clk`` 2.284 / 0.176 ns, Gray 0.640 / 0.304 ns,
reset 13 to 35 cells and 7.280 ns, ``scan_en`` 2.504 ns (run 008), all at
the slow corner. Both stay buildable from their commits. No sign-off run was
made on those clones.

Sign-off
--------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 377 s
   PASS  power        8 of 8 items passed, 524 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 673 s
   PASS  lvs          11 of 11 items passed, 848 s
   PASS  mutants      2 of 2 items passed, 898 s
   PASS  drc          3 of 3 items passed, 942 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eqt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   [signoff 09:50:12] PASSED: sign-off and every layout check

Every one of the 29 applicable checks passed in the three modes (the excerpt
shows a few); the goal ``power_mw`` at most 90.0 is among the four goals. The
notes are those of run 011. The project's checks in ``make signoff`` all
passed: the final netlist is proved equal to the RTL (17 s), scan shift runs
through all 16 chains with no error, no control output is unknown after
reset on the final netlist, and the Gray, clock, reset tree, scan chain,
worst path, ``scan_en``, capture (now at three corners, with its 0.25 ns
bar) and utilization reports pass.

Mutants: 26 of 30 caught over all modules, at the bar of 26, and 19 of 20 in
control logic. Four survivors are release 1.1's, which ``make mutant-proofs``
proves; the fifth, ``read_age[0]`` stuck at 1 in a tap processor, is caught
by the tap processor's unit bench (``make mutant-units``, run 014). Coverage:
99.85% of lines and 98.74% of branches.

Release bars on the same build, with the ``runs/signoff.csv`` that
``--record`` had just written:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 607 s
           note: not a full proof: 646 of 36840 compare points rest on 20000 random cycles (g_pair[0].u_tap_proc.error_square[10], ... and 643 more)
   PASS  mutants      2 of 2 items passed, 955 s
   PASS  drc          3 of 3 items passed, 898 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eqt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run left nothing open (``report.json``: verdict PASS, release
true, no check not run). Its ``rtl`` check, which compares the RTL with the
final netlist, rests 646 of 36,840 compare points, the error squares among
them, on 20,000 random cycles rather than a proof, as in release 1.1 (634
points); the ``equiv`` check and the project's own final equivalence proof
in ``make signoff`` passed without such a note. ``signoff lock`` passes.

The review of the plan's power and capture changes (rows P1 to P9 of the
design review) came after this build and changed the plan's wording, the
interface's and the power breakdown's budget check, but no source that a
flow stage or the sign-off reads. Run 016 rebuilds the release commit, which
holds those changes, from a clean clone.

.. list-table:: Sign-off figures (``report.json``), release 1.1 (run 011) in brackets
   :header-rows: 1

   * - Figure
     - Value
   * - power on the workload, typical (goal 90.0)
     - 67.9 mW (99.9)
   * - power by class: macros / sequential / clock / combinational
     - 24.16 / 22.13 / 9.31 / 12.31 mW (44.35 / 28.91 / 12.60 / 14.06)
   * - internal / switching / leakage
     - 52.31 / 15.58 / 0.02 mW (82.44 / 17.46 / 0.02)
   * - setup slack, func, slow / typical / fast
     - +0.489 / +1.457 / +1.729 ns (+0.449 / +1.459 / +1.744)
   * - hold slack, func, slow / typical / fast
     - +0.194 / +0.172 / +0.058 ns (+0.155 / +0.172 / +0.060)
   * - setup / hold slack, scan shift, slow / typical / fast
     - +15.331 / +16.929 / +17.801; +0.194 / +0.172 / +0.058 ns (+15.354 / +16.988 / +17.891; +0.155 / +0.164 / +0.060)
   * - setup / hold slack, scan capture, slow / typical / fast
     - +13.755 / +15.939 / +17.145; +0.194 / +0.172 / +0.058 ns (+14.532 / +16.366 / +17.402; +0.155 / +0.164 / +0.060)
   * - timed endpoints / exceptions
     - 93,536 / 10 (93,350 / 10)
   * - static IR drop, VDD / VSS
     - 0.056% (0.67 mV) / 0.043% (0.52 mV) (0.051% / 0.057%)
   * - wire length
     - 3.88 m (3.91)
   * - cells: synthesis / placed in the final layout
     - 58,932 / 71,918 (59,496 / 72,576)
   * - die / core / cell area
     - 3.712 / 3.535 / 1.332 mm2 (3.712 / 3.535 / 1.340)

Power by unit
-------------

From ``scripts/power_breakdown.py`` on this run's sign-off folder (run 012
for release 1.1), in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 1.2
   * - tap processor banks (SRAMs and wrappers)
     - 46.31
     - 25.85
   * - tap processor lanes
     - 19.18
     - 15.75
   * - tap processor control and histories
     - 8.00
     - 7.49
   * - sequencer
     - 2.98
     - 1.46
   * - bulk-delay search
     - 1.84
     - 0.31
   * - elastic buffers
     - 1.67
     - 1.66
   * - deskew
     - 1.57
     - 0.74
   * - register handshake and ring node
     - 1.10
     - 1.09
   * - transmit history (without the search)
     - 0.59
     - 0.59
   * - export port
     - 0.52
     - 0.51
   * - pair control
     - 0.16
     - 0.15
   * - clock trees, repair and hold buffers, scan and reset trees (no unit)
     - 16.01
     - 12.32

By kind, the clock tree buffers fell from 12.36 to 8.96 mW (the ``core_clk``
tree from 11.16 to 4.26 mW, with 3.92 mW now on the tap processors' gated
trees), the repair buffers from 3.07 to 2.70 mW, and the hold buffers rose
from 0.10 to 0.12 mW. The banks' read enable duty is 0.751 (0.946) and their
write duty 0.353 to 0.436 (0.647); the transmit history SRAM is unchanged.

``make power-breakdown`` on this run's folder counts every SRAM access at its
duty rather than its square (run 012 gives the cause), from the views' access
energies (26.0 pJ a read and 33.4 pJ a write for a bank) and each macro's
clock rate:

.. code-block:: text

   power-breakdown: Total with the SRAM accesses at their duty: 83.152 mW (the check's 67.915 mW).
   power-breakdown: Budget 90.0 mW: 83.152 mW, within it.

The nine SRAMs then draw 39.4 mW (55.1). On run 011's sign-off folder the
same target gives 110.7 mW and fails, as it must for release 1.1.

Capture allowance
-----------------

From ``eqt.capture.rpt`` (least hold slack by crossing group in capture, ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
   * - Gray pointers
     - 0.826
     - 0.513
     - 0.341
   * - handshakes
     - 0.914
     - 0.549
     - 0.348
   * - flags and resets
     - 0.932
     - 0.557
     - 0.357
   * - elastic-buffer words
     - 1.095
     - 0.637
     - 0.404
   * - skew the chip may add between clock pins (bar 0.25)
     - 0.826 (0.250)
     - 0.513
     - 0.341 (0.086)

The fast corner's least is the read pointer of pair 1 (``read_gray_q[4]`` in
the core tree into ``u_read_sync.meta_q[4]`` on ``rx_clk1``). Inside one tree
the least hold slack is 0.299 / 0.171 / 0.096 ns, which the allowance does
not touch.

Hold buffers
------------

From ``scripts/hold_buffers.tcl`` on the final database, by what drives the
head of each chain; release 1.1 (run 011) in brackets:

.. list-table::
   :header-rows: 1

   * - Group
     - Chains
     - Buffers
   * - Gray pointers
     - 56 (27)
     - 83 (39)
   * - handshakes
     - 473 (106)
     - 530 (107)
   * - flags and resets
     - 6 (4)
     - 10 (6)
   * - input ports
     - 56 (49)
     - 136 (98)
   * - SRAM inputs
     - 174 (148)
     - 216 (184)
   * - other
     - 124 (91)
     - 138 (102)
   * - total
     -
     - 1,113 (536)

The capture allowance takes most of the new ones: the handshakes, Gray
pointers and flags between trees, and the input ports into the rx and ring
trees, which the repair constraints count from the core tree. The last cost
``ring_in`` 0.26 ns of functional setup slack (8.29 ns left of its 20 ns
period, in the read-back) and the rx trees' scan inputs about 0.5 ns (31.3
ns left of 69.44); no limit comes near.

Views read back
---------------

``make check-views`` passed: the view check on the abstract and the six
models, its nine bad cases each failing, and the read-back in a one-instance
top in each mode and corner. Largest difference at any port, top minus
block (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
     - Setup requirement or clock-to-output
     - Hold requirement or shortest clock-to-output
   * - func, slow / typical / fast
     - 1.428 / 0.904 / 0.605, ``rst_n``
     - 0.117 / 0.076 / 0.050
     - 1.428 / 0.904 / 0.605, ``rst_n``
     - 0.002 / 0.001 / 0.001
   * - scan shift, slow / typical / fast
     - 0.176 / 0.102 / 0.065
     - 0.177 / 0.095 / 0.055
     - 0.003 / 0.002 / 0.001
     - 0.002 / 0.001 / 0.001
   * - scan capture, slow / typical / fast
     - 0.330 / 0.262 / 0.204
     - 0.329 / 0.261 / 0.204
     - 0.648 / 0.502 / 0.389
     - 0.648 / 0.502 / 0.389

CI
--

``.ci/run`` on a third clean clone of 97dfb6a, with an empty HOME and 4
threads: 16 steps passed, 0 failed, in 14 minutes 35 seconds (sign-off of the
sources, bench, coverage and mutants; unit benches in both simulators; the
mutant proofs and the new mutant unit check; the simulator run with
assertions; the flow through placement with its checks, equivalence and the
early constraint check of the three modes; scan shift; four-state reset; and
the bad cases, the power breakdown's among them).

Worst paths
-----------

The worst five paths of each mode, corner and analysis, pooled over the
path groups of sign-off's timing reports (``python3
scripts/signoff_worst_paths.py build/signoff/eqt/timing``); slack in ns:

.. code-block:: text

   func fast_1p32V_m40C setup
       +1.729  setup     core_clk   tx_symbol[1] -> tx_symbol_q[1]$_DFF_PP0_
       +1.734  setup     core_clk   tx_symbol[5] -> tx_symbol_q[5]$_DFF_PP0_
       +1.740  setup     core_clk   tx_symbol[3] -> tx_symbol_q[3]$_DFF_PP0_
       +1.741  setup     core_clk   tx_symbol[2] -> tx_symbol_q[2]$_DFF_PP0_
       +1.742  setup     core_clk   tx_symbol[0] -> tx_symbol_q[0]$_DFF_PP0_
   func fast_1p32V_m40C hold
       +0.058  hold      core_clk   g_pair[2].u_tap_proc.g_lane[2].u_lane.coefficient_delay[2][3]$_DFF_PN0_ -> g_pair[2].u_tap_proc.u_bank1.u_mem
       +0.063  hold      core_clk   u_tx_history.symbols_q[13]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.067  hold      core_clk   g_pair[0].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][6]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.068  hold      core_clk   u_tx_history.symbols_q[10]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.070  hold      core_clk   u_tx_history.symbols_q[11]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
   func slow_1p08V_125C setup
       +0.489  setup     core_clk   g_pair[2].u_tap_proc.write_mu[1]$_DFFE_PN0P_ -> g_pair[2].u_tap_proc.u_bank0.u_mem
       +0.519  setup     core_clk   g_pair[3].u_tap_proc.write_mu[3]$_DFFE_PN0P_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.567  setup     core_clk   g_pair[2].u_tap_proc.write_mu[1]$_DFFE_PN0P_ -> g_pair[2].u_tap_proc.u_bank0.u_mem
       +0.593  setup     core_clk   g_pair[2].u_tap_proc.write_mu[1]$_DFFE_PN0P_ -> g_pair[2].u_tap_proc.u_bank0.u_mem
       +0.595  setup     core_clk   g_pair[1].u_tap_proc.g_lane[1].u_lane.update_product[23]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank0.u_mem
   func slow_1p08V_125C hold
       +0.194  hold      core_clk   g_pair[0].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][6]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.196  hold      core_clk   g_pair[1].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][12]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank0.u_mem
       +0.203  hold      core_clk   g_pair[1].u_tap_proc.bank_capture[39]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank1.u_mem
       +0.213  hold      core_clk   u_tx_history.symbols_q[13]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.214  hold      core_clk   g_pair[0].u_tap_proc.g_lane[2].u_lane.coefficient_delay[2][10]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank1.u_mem
   func typ_1p20V_25C setup
       +1.457  setup     core_clk   u_export.coef_wr_data[3]$_DFFE_PP0P_ -> coef_wr_data[3]
       +1.466  setup     core_clk   tx_symbol[1] -> tx_symbol_q[1]$_DFF_PP0_
       +1.473  setup     core_clk   tx_symbol[5] -> tx_symbol_q[5]$_DFF_PP0_
       +1.476  setup     core_clk   u_export.coef_wr_data[18]$_DFFE_PP0P_ -> coef_wr_data[18]
       +1.478  setup     core_clk   u_export.coef_wr_data[12]$_DFFE_PP0P_ -> coef_wr_data[12]
   func typ_1p20V_25C hold
       +0.172  hold      core_clk   u_regs_sync.snapshot_q[308]$_DFF_PP0_ -> u_sequencer.set_valid[4]$_DFFE_PP0P_
       +0.172  hold      core_clk   u_regs_sync.snapshot_q[73]$_DFF_PP0_ -> u_deskew.g_pair[3].read_start_q[12]$_DFFE_PP0P_
       +0.173  hold      core_clk   u_regs_sync.u_write_sync.meta_q$_DFF_PP0_ -> u_sequencer.energy_level[10]$_DFF_PP0_
       +0.175  hold      core_clk   g_pair[1].u_tap_proc.read_hold[16]$_DFF_PN0_ -> u_regs_sync.main_value_q[13]$_DFF_PP0_
       +0.181  hold      core_clk   u_tx_history.symbols_q[13]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
   scan_capture fast_1p32V_m40C setup
      +17.145  setup     scan_clk   rst_n -> u_regs_sync.g_field[29].u_clock_gate.u_cell
      +17.186  setup     scan_clk   rst_n -> u_regs_sync.g_field[25].u_clock_gate.u_cell
      +17.226  setup     scan_clk   rst_n -> u_regs_sync.g_field[18].u_clock_gate.u_cell
      +17.236  setup     scan_clk   rst_n -> u_regs_sync.g_field[28].u_clock_gate.u_cell
      +17.243  setup     scan_clk   rst_n -> u_regs_sync.g_field[30].u_clock_gate.u_cell
   scan_capture fast_1p32V_m40C hold
       +0.058  hold      scan_clk   g_pair[2].u_tap_proc.g_lane[2].u_lane.coefficient_delay[2][3]$_DFF_PN0_ -> g_pair[2].u_tap_proc.u_bank1.u_mem
       +0.063  hold      scan_clk   u_tx_history.symbols_q[13]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.067  hold      scan_clk   g_pair[0].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][6]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.068  hold      scan_clk   u_tx_history.symbols_q[10]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.070  hold      scan_clk   u_tx_history.symbols_q[11]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
   scan_capture slow_1p08V_125C setup
      +13.755  setup     scan_clk   rst_n -> u_regs_sync.g_field[29].u_clock_gate.u_cell
      +13.806  setup     scan_clk   rst_n -> u_regs_sync.g_field[25].u_clock_gate.u_cell
      +13.838  setup     scan_clk   rst_n -> u_regs_sync.g_field[18].u_clock_gate.u_cell
      +13.909  setup     scan_clk   rst_n -> u_regs_sync.g_field[30].u_clock_gate.u_cell
      +13.988  setup     scan_clk   rst_n -> u_regs_sync.g_field[21].u_clock_gate.u_cell
   scan_capture slow_1p08V_125C hold
       +0.194  hold      scan_clk   g_pair[0].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][6]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.196  hold      scan_clk   g_pair[1].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][12]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank0.u_mem
       +0.203  hold      scan_clk   g_pair[1].u_tap_proc.bank_capture[39]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank1.u_mem
       +0.213  hold      scan_clk   u_tx_history.symbols_q[13]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.214  hold      scan_clk   g_pair[0].u_tap_proc.g_lane[2].u_lane.coefficient_delay[2][10]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank1.u_mem
   scan_capture typ_1p20V_25C setup
      +15.939  setup     scan_clk   rst_n -> u_regs_sync.g_field[29].u_clock_gate.u_cell
      +15.987  setup     scan_clk   rst_n -> u_regs_sync.g_field[25].u_clock_gate.u_cell
      +16.036  setup     scan_clk   rst_n -> u_regs_sync.g_field[18].u_clock_gate.u_cell
      +16.075  setup     scan_clk   rst_n -> u_regs_sync.g_field[30].u_clock_gate.u_cell
      +16.080  setup     scan_clk   rst_n -> u_regs_sync.g_field[28].u_clock_gate.u_cell
   scan_capture typ_1p20V_25C hold
       +0.172  hold      scan_clk   u_regs_sync.snapshot_q[308]$_DFF_PP0_ -> u_sequencer.set_valid[4]$_DFFE_PP0P_
       +0.172  hold      scan_clk   u_regs_sync.snapshot_q[73]$_DFF_PP0_ -> u_deskew.g_pair[3].read_start_q[12]$_DFFE_PP0P_
       +0.173  hold      scan_clk   u_regs_sync.u_write_sync.meta_q$_DFF_PP0_ -> u_sequencer.energy_level[10]$_DFF_PP0_
       +0.175  hold      scan_clk   g_pair[1].u_tap_proc.read_hold[16]$_DFF_PN0_ -> u_regs_sync.main_value_q[13]$_DFF_PP0_
       +0.181  hold      scan_clk   u_tx_history.symbols_q[13]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
   scan_shift fast_1p32V_m40C setup
      +17.801  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[0]$_DFF_PP0_
      +17.822  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[7]$_DFF_PP0_
      +17.873  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[3]$_DFF_PP0_
      +17.878  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[6]$_DFF_PP0_
      +17.904  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[1]$_DFF_PP0_
   scan_shift fast_1p32V_m40C hold
       +0.058  hold      scan_clk   g_pair[2].u_tap_proc.g_lane[2].u_lane.coefficient_delay[2][3]$_DFF_PN0_ -> g_pair[2].u_tap_proc.u_bank1.u_mem
       +0.063  hold      scan_clk   u_tx_history.symbols_q[13]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.067  hold      scan_clk   g_pair[0].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][6]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.068  hold      scan_clk   u_tx_history.symbols_q[10]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.070  hold      scan_clk   u_tx_history.symbols_q[11]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
   scan_shift slow_1p08V_125C setup
      +15.331  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[0]$_DFF_PP0_
      +15.420  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[7]$_DFF_PP0_
      +15.535  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[6]$_DFF_PP0_
      +15.545  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[3]$_DFF_PP0_
      +15.638  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[1]$_DFF_PP0_
   scan_shift slow_1p08V_125C hold
       +0.194  hold      scan_clk   g_pair[0].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][6]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.196  hold      scan_clk   g_pair[1].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][12]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank0.u_mem
       +0.203  hold      scan_clk   g_pair[1].u_tap_proc.bank_capture[39]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank1.u_mem
       +0.213  hold      scan_clk   u_tx_history.symbols_q[13]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.214  hold      scan_clk   g_pair[0].u_tap_proc.g_lane[2].u_lane.coefficient_delay[2][10]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank1.u_mem
   scan_shift typ_1p20V_25C setup
      +16.929  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[0]$_DFF_PP0_
      +16.970  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[7]$_DFF_PP0_
      +17.049  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[3]$_DFF_PP0_
      +17.052  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[6]$_DFF_PP0_
      +17.099  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[1]$_DFF_PP0_
   scan_shift typ_1p20V_25C hold
       +0.172  hold      scan_clk   u_regs_sync.snapshot_q[308]$_DFF_PP0_ -> u_sequencer.set_valid[4]$_DFFE_PP0P_
       +0.172  hold      scan_clk   u_regs_sync.snapshot_q[73]$_DFF_PP0_ -> u_deskew.g_pair[3].read_start_q[12]$_DFFE_PP0P_
       +0.173  hold      scan_clk   u_regs_sync.u_write_sync.meta_q$_DFF_PP0_ -> u_sequencer.energy_level[10]$_DFF_PP0_
       +0.175  hold      scan_clk   g_pair[1].u_tap_proc.read_hold[16]$_DFF_PN0_ -> u_regs_sync.main_value_q[13]$_DFF_PP0_
       +0.181  hold      scan_clk   u_tx_history.symbols_q[13]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
