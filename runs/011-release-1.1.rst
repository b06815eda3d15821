Release 1.1 build and sign-off in three modes
=============================================

Run: a clean clone of commit 0be414f with an empty ``build/``, then, with
4 threads for the flow (``THREADS=4``, the Makefile's default):

.. code-block:: text

   make handoff check-views THREADS=4                    # 21 min 13 s
   make signoff THREADS=4 SIGNOFF_ARGS=--record          # 20 min 9 s
   signoff run signoff/eqt.toml --release --out build/signoff-release   # 17 min 51 s

``make signoff`` reuses the stages that ``make handoff`` built and adds the
whole sign-off run, the final equivalence proof (20 s) and the project's own
checks; ``--record`` writes the run's main figures to ``runs/signoff.csv``,
committed after this run. The sign-off runs used the command's default
cores. The README's and the integration notes' figures are this run's.

In a second clean clone, of release 1.0's commit f0ada59, ``make reports
THREADS=4`` rebuilt release 1.0 to its layout reports in 15 minutes 18 s,
beside the first run's flow stages. Its clock, Gray, reset tree, scan
chain, worst path and ``scan_en`` figures equal those of run 008
(``core_clk`` 2.284 / 0.176 ns, Gray 0.640 / 0.304 ns, reset 35 levels and
7.280 ns, ``scan_en`` 2.504 ns, all at the slow corner), so release 1.0
stays buildable from its commit. No sign-off run was made on that clone.

Sign-off
--------

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 337 s
   PASS  slack        57 of 57 items passed, 441 s
   PASS  mutants      2 of 2 items passed, 545 s
   PASS  ir           2 of 2 items passed, 687 s
   PASS  exceptions   3 of 3 items passed, 789 s
   PASS  lvs          11 of 11 items passed, 926 s
   PASS  drc          3 of 3 items passed, 1036 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS eqt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   [signoff 06:43:53] PASSED: sign-off and every layout check

Every one of the 29 applicable checks passed in the three modes (the excerpt
shows the longest ones); ``record`` was not applicable because ``--record``
wrote the figures instead of comparing them. The sign-off run took 17
minutes, the project's checks after it 3. The notes are those of run 008 (the kit's nominal extraction rules,
the simulated clock gate model, the SRAMs as black boxes in LVS, the
equivalence check with ``scan_en`` at 0, and the shift mode's false path
on hold into the crossing endpoints, which the scan shift check backs by
tracing every scan flop's enable to ``scan_en``); ``crossings`` searched the capture mode and found
no crossing without an entry. The project's checks in ``make signoff`` all
passed: the final netlist is proved equal to the RTL (20 s), scan shift
runs through all 16 chains with no error (longest chain 811 flops), no
control output is unknown after reset on the final netlist, and the Gray,
clock, reset tree, scan chain, worst path, ``scan_en``, capture and
utilization reports pass.

Release bars on the same build:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 581 s
           note: all: set aside by rule, without proof, and redrawn: 14, 30. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  drc          3 of 3 items passed, 1060 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x16_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
           note: the design's goal.claimed (20.0) is not judged; this run gives 20
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eqt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took 17 minutes 51 s and left nothing open (``report.json``:
verdict PASS, release true, no check not run). The ``record`` check compared
the run's figures with the ``runs/signoff.csv`` that ``--record`` had just
written. The four mutant survivors are release 1.0's four, which ``make
mutant-proofs`` proves. CI (``.ci/run``, 14 steps, 12 minutes 39 seconds on
4 threads with an empty HOME) ran those proofs on a third clean clone of this
commit, and each failed on its bad case, as it must.

.. list-table:: Sign-off figures (``report.json``), release 1.0 (run 008) in brackets
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - +0.449 / +1.459 / +1.744 ns (+0.200 / +1.397 / +1.692)
   * - hold slack, func, slow / typical / fast
     - +0.155 / +0.172 / +0.060 ns (+0.177 / +0.174 / +0.058)
   * - setup / hold slack, scan shift, slow / typical / fast
     - +15.354 / +16.988 / +17.891; +0.155 / +0.164 / +0.060 ns (setup +14.970, hold +0.058 at the worst corner)
   * - setup / hold slack, scan capture, slow / typical / fast
     - +14.532 / +16.366 / +17.402; +0.155 / +0.164 / +0.060 ns (not constrained; run 009 timed hold at −0.862 / −0.560 / −0.395)
   * - timed endpoints / exceptions
     - 93,350 / 10 (58,460 / 8: the capture mode is timed now)
   * - power on the workload, typical
     - 99.9 mW, macros 44.3, clock 12.6 (99.3, 44.3, 12.1)
   * - static IR drop, VDD / VSS
     - 0.051% (0.61 mV) / 0.057% (0.68 mV) (0.053% / 0.044%)
   * - wire length
     - 3.91 m (3.92)
   * - cells: synthesis (standard cells) / placed in the final layout
     - 59,496 / 72,576; with the nine SRAMs, as the flow counts, 59,505 / 72,585 (59,505 / 72,232)
   * - die / core / cell area
     - 3.712 / 3.535 / 1.340 mm2 (3.712 / 3.535 / 1.332)

Worst paths
-----------

The worst five paths of each mode, corner and analysis, pooled over the
path groups of sign-off's timing reports (``python3
scripts/signoff_worst_paths.py build/signoff/eqt/timing``); slack in ns:

.. code-block:: text

   func fast_1p32V_m40C setup
       +1.744  setup     core_clk   u_export.coef_wr_data[3]$_DFFE_PP0P_ -> coef_wr_data[3]
       +1.755  setup     core_clk   u_export.coef_wr_data[30]$_DFFE_PP0P_ -> coef_wr_data[30]
       +1.756  setup     core_clk   u_export.coef_wr_data[13]$_DFFE_PP0P_ -> coef_wr_data[13]
       +1.756  setup     core_clk   u_export.coef_wr_data[11]$_DFFE_PP0P_ -> coef_wr_data[11]
       +1.759  setup     core_clk   u_export.coef_wr_data[2]$_DFFE_PP0P_ -> coef_wr_data[2]
   func fast_1p32V_m40C hold
       +0.060  hold      core_clk   g_pair[3].u_tap_proc.bank_capture[27]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.062  hold      core_clk   g_pair[1].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank0.u_mem
       +0.062  hold      core_clk   u_tx_history.symbols_q[0]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.063  hold      core_clk   g_pair[3].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.064  hold      core_clk   g_pair[2].u_tap_proc.bank_capture[12]$_DFF_PN0_ -> g_pair[2].u_tap_proc.u_bank0.u_mem
   func slow_1p08V_125C setup
       +0.449  setup     core_clk   g_pair[1].u_tap_proc.write_mu[2]$_DFFE_PN0P_ -> g_pair[1].u_tap_proc.u_bank1.u_mem
       +0.500  setup     core_clk   g_pair[2].u_tap_proc.g_lane[1].u_lane.filter_operand[1]$_DFF_PN0_ -> g_pair[2].u_tap_proc.g_lane[1].u_lane.filter_product[26]$_DFF_PN0_
       +0.514  setup     core_clk   g_pair[0].u_tap_proc.write_mu[4]$_DFFE_PN0P_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.522  setup     core_clk   g_pair[3].u_tap_proc.write_mu[3]$_DFFE_PN0P_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.537  setup     core_clk   g_pair[2].u_tap_proc.g_lane[1].u_lane.filter_operand[1]$_DFF_PN0_ -> g_pair[2].u_tap_proc.g_lane[1].u_lane.filter_product[27]$_DFF_PN0_
   func slow_1p08V_125C hold
       +0.155  hold      core_clk   g_pair[0].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.164  hold      core_clk   g_pair[3].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.166  hold      core_clk   g_pair[0].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][13]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.172  hold      core_clk   g_pair[3].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][5]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.180  hold      core_clk   g_pair[1].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank0.u_mem
   func typ_1p20V_25C setup
       +1.459  setup     core_clk   u_export.coef_wr_data[3]$_DFFE_PP0P_ -> coef_wr_data[3]
       +1.474  setup     core_clk   u_export.coef_wr_data[13]$_DFFE_PP0P_ -> coef_wr_data[13]
       +1.477  setup     core_clk   u_export.coef_wr_data[30]$_DFFE_PP0P_ -> coef_wr_data[30]
       +1.479  setup     core_clk   u_export.coef_wr_data[11]$_DFFE_PP0P_ -> coef_wr_data[11]
       +1.486  setup     core_clk   u_export.coef_wr_data[2]$_DFFE_PP0P_ -> coef_wr_data[2]
   func typ_1p20V_25C hold
       +0.172  hold      core_clk   tx_symbol[7] -> tx_symbol_q[7]$_DFF_PP0_
       +0.176  hold      core_clk   tx_symbol[6] -> tx_symbol_q[6]$_DFF_PP0_
       +0.183  hold      core_clk   u_tx_history.symbols_q[0]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.188  hold      core_clk   u_tx_history.read_addr[0]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.189  hold      core_clk   u_tx_history.write_en$_DFF_PP0_ -> u_tx_history.u_sram.u_mem
   scan_capture fast_1p32V_m40C setup
      +17.402  setup     scan_clk   rst_n -> g_pair[1].u_rx_align.u_ready_sync.meta_q$_DFF_PP0_
      +17.421  recovery  asynchronous rst_n -> g_pair[1].u_rx_align.g_entry[48].word_q[11]$_DFF_PP0_
      +17.422  recovery  asynchronous rst_n -> g_pair[1].u_rx_align.g_entry[16].word_q[1]$_DFF_PP0_
      +17.422  recovery  asynchronous rst_n -> g_pair[1].u_rx_align.g_entry[62].word_q[3]$_DFF_PP0_
      +17.422  recovery  asynchronous rst_n -> g_pair[1].u_rx_align.g_entry[48].word_q[0]$_DFF_PP0_
   scan_capture fast_1p32V_m40C hold
       +0.060  hold      scan_clk   g_pair[3].u_tap_proc.bank_capture[27]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.062  hold      scan_clk   g_pair[1].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank0.u_mem
       +0.062  hold      scan_clk   u_tx_history.symbols_q[0]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.063  hold      scan_clk   g_pair[3].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.064  hold      scan_clk   g_pair[2].u_tap_proc.bank_capture[12]$_DFF_PN0_ -> g_pair[2].u_tap_proc.u_bank0.u_mem
   scan_capture slow_1p08V_125C setup
      +14.532  setup     scan_clk   rst_n -> g_pair[1].u_rx_align.u_ready_sync.meta_q$_DFF_PP0_
      +14.569  setup     scan_clk   rst_n -> u_regs_sync.g_field[23].u_clock_gate.u_cell
      +14.596  setup     scan_clk   rst_n -> u_regs_sync.g_field[18].u_clock_gate.u_cell
      +14.611  setup     scan_clk   rst_n -> u_regs_sync.g_field[25].u_clock_gate.u_cell
      +14.629  recovery  asynchronous rst_n -> g_pair[1].u_rx_align.g_entry[62].word_q[3]$_DFF_PP0_
   scan_capture slow_1p08V_125C hold
       +0.155  hold      scan_clk   g_pair[0].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.164  hold      scan_clk   g_pair[3].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.166  hold      scan_clk   g_pair[0].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][13]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.172  hold      scan_clk   g_pair[3].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][5]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.180  hold      scan_clk   g_pair[1].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank0.u_mem
   scan_capture typ_1p20V_25C setup
      +16.366  setup     scan_clk   rst_n -> g_pair[1].u_rx_align.u_ready_sync.meta_q$_DFF_PP0_
      +16.436  recovery  asynchronous rst_n -> g_pair[1].u_rx_align.g_entry[16].word_q[1]$_DFF_PP0_
      +16.436  recovery  asynchronous rst_n -> g_pair[1].u_rx_align.g_entry[62].word_q[3]$_DFF_PP0_
      +16.437  recovery  asynchronous rst_n -> g_pair[1].u_rx_align.g_entry[62].word_q[0]$_DFF_PP0_
      +16.438  recovery  asynchronous rst_n -> g_pair[1].u_rx_align.g_entry[16].word_q[3]$_DFF_PP0_
   scan_capture typ_1p20V_25C hold
       +0.164  hold      scan_clk   tx_symbol[7] -> tx_symbol_q[7]$_DFF_PP0_
       +0.168  hold      scan_clk   tx_symbol[6] -> tx_symbol_q[6]$_DFF_PP0_
       +0.182  hold      scan_clk   u_regs_sync.snapshot_q[383]$_DFF_PP0_ -> u_regs_sync.ring_status_q[383]$_DFF_PP0_
       +0.183  hold      scan_clk   u_regs_sync.snapshot_q[384]$_DFF_PP0_ -> u_regs_sync.ring_status_q[384]$_DFF_PP0_
       +0.183  hold      scan_clk   u_tx_history.symbols_q[0]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
   scan_shift fast_1p32V_m40C setup
      +17.890  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[4]$_DFF_PP0_
      +17.973  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[5]$_DFF_PP0_
      +18.100  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[2]$_DFF_PP0_
      +18.122  setup     scan_clk   ring_in_frame -> u_ring_node.g_copy[23].u_clock_gate.u_cell
      +18.134  setup     scan_clk   ring_in_frame -> u_ring_node.g_copy[24].u_clock_gate.u_cell
   scan_shift fast_1p32V_m40C hold
       +0.060  hold      scan_clk   g_pair[3].u_tap_proc.bank_capture[27]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.062  hold      scan_clk   g_pair[1].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank0.u_mem
       +0.062  hold      scan_clk   u_tx_history.symbols_q[0]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.063  hold      scan_clk   g_pair[3].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.064  hold      scan_clk   g_pair[2].u_tap_proc.bank_capture[12]$_DFF_PN0_ -> g_pair[2].u_tap_proc.u_bank0.u_mem
   scan_shift slow_1p08V_125C setup
      +15.354  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[4]$_DFF_PP0_
      +15.627  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[5]$_DFF_PP0_
      +16.060  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[2]$_DFF_PP0_
      +16.179  setup     scan_clk   ring_in_frame -> u_ring_node.g_copy[23].u_clock_gate.u_cell
      +16.182  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[3]$_DFF_PP0_
   scan_shift slow_1p08V_125C hold
       +0.155  hold      scan_clk   g_pair[0].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.164  hold      scan_clk   g_pair[3].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.166  hold      scan_clk   g_pair[0].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][13]$_DFF_PN0_ -> g_pair[0].u_tap_proc.u_bank0.u_mem
       +0.172  hold      scan_clk   g_pair[3].u_tap_proc.g_lane[1].u_lane.coefficient_delay[2][5]$_DFF_PN0_ -> g_pair[3].u_tap_proc.u_bank0.u_mem
       +0.180  hold      scan_clk   g_pair[1].u_tap_proc.g_lane[0].u_lane.coefficient_delay[2][2]$_DFF_PN0_ -> g_pair[1].u_tap_proc.u_bank0.u_mem
   scan_shift typ_1p20V_25C setup
      +16.988  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[4]$_DFF_PP0_
      +17.134  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[5]$_DFF_PP0_
      +17.358  setup     scan_clk   ring_in_frame -> u_ring_node.ring_out_q[2]$_DFF_PP0_
      +17.406  setup     scan_clk   ring_in_frame -> u_ring_node.g_copy[23].u_clock_gate.u_cell
      +17.426  setup     scan_clk   ring_in_frame -> u_ring_node.g_copy[24].u_clock_gate.u_cell
   scan_shift typ_1p20V_25C hold
       +0.164  hold      scan_clk   tx_symbol[7] -> tx_symbol_q[7]$_DFF_PP0_
       +0.168  hold      scan_clk   tx_symbol[6] -> tx_symbol_q[6]$_DFF_PP0_
       +0.183  hold      scan_clk   u_tx_history.symbols_q[0]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.188  hold      scan_clk   u_tx_history.read_addr[0]$_DFFE_PP0P_ -> u_tx_history.u_sram.u_mem
       +0.188  hold      scan_clk   u_tx_history.write_en$_DFF_PP0_ -> u_tx_history.u_sram.u_mem

An SRAM endpoint is named by its instance; the worst hold path of every mode
at the fast corner ends on an SRAM data or address input on the core tree,
as in release 1.0. In capture, the worst setup paths start at ``rst_n``,
which the capture constraints budget at half the period. The worst hold
paths in capture are those of the functional mode at the slow and fast
corners; at the typical corner two paths between trees, the register
handshake's snapshot words from the core to the ring, are third and fourth
at +0.182 and +0.183 ns.

What the fixes gave
-------------------

Each fix of run 010 is in this build; none is an ECO on the routed database.
The balancing chains and the ``sg13g2_buf_4`` / inverter trees are built in
the clock stage, so the build from placement on is new, and the test-mode
reset trees are built at placement, before the trees and the hold repair
that see them (run 010 gives why each is a rebuild). The last buffers of the
``scan_en`` and reset trees are held from repair (commit 7d363ea).

.. list-table:: Balancing, mean late latency of each tree's registers at the slow corner, placement estimates (``eqt.cts.balance.rpt``)
   :header-rows: 1

   * - Tree
     - Buffers added
     - Before (ns)
     - After (ns)
   * - ``core_clk``
     - 0
     - 1.760
     - 1.760
   * - ``rx_clk0``
     - 5
     - 1.129
     - 1.747
   * - ``rx_clk1``
     - 6
     - 1.078
     - 1.806
   * - ``rx_clk2``
     - 6
     - 1.008
     - 1.739
   * - ``rx_clk3``
     - 7
     - 0.852
     - 1.710
   * - ``ring_clk``
     - 4
     - 1.310
     - 1.822

.. list-table:: Layout reports on the routed layout and its SPEF (``make reports``), release 1.0 (run 008) in brackets
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``core_clk`` insertion / skew (ns)
     - 1.755 / 0.166 (2.284 / 0.176)
     - 0.771 / 0.068 (0.976 / 0.069)
   * - ``rx_clk0`` to ``rx_clk3`` insertion, latest / skew, worst (ns)
     - 1.820 / 0.068 (1.359 / 0.079)
     - 0.783 / 0.034 (0.587 / 0.033)
   * - ``ring_clk`` insertion / skew (ns)
     - 1.799 / 0.047 (1.889 / 0.058)
     - 0.770 / 0.021 (0.787 / 0.027)
   * - ``scan_clk``, all six trees: latest insertion / spread (ns)
     - 1.820 / 0.232 (2.284 / 1.297)
     - 0.783 / 0.079 (0.976 / 0.551)
   * - Gray buses: slowest bit / bit-to-bit skew (ns), 8 buses
     - 0.740 / 0.172 (0.640 / 0.304)
     - 0.301 / 0.063 (0.264 / 0.121)
   * - Test-mode reset from ``rst_n``: most cells, latest arrival (ns)
     - 32, 4.294 (35, 7.280)
     - 32, 1.814 (35, 3.018)
   * - Test-mode reset around a capture edge: settle before / hold after (ns)
     - 3.523 / 0.450 (6.491 / 0.269)
     - 1.814 / 0.210 (3.018 / 0.164)
   * - ``scan_en``: levels, latest arrival (ns)
     - 5, 2.435 (5, 2.504)
     - 5, 1.038
   * - ``scan_en`` around a capture edge: settle before / hold after (ns)
     - 2.236 / −0.126
     - 1.254 / −0.034
   * - Worst setup / hold slack on the flow's SPEF (ns): func
     - +0.516 / +0.134
     - hold +0.070
   * - the same, scan shift
     - +15.572 / +0.134
     - hold +0.070
   * - the same, scan capture
     - +14.607 / +0.134
     - hold +0.070

The ``scan_en`` hold time after a capture edge is negative: a change of
``scan_en`` at the pins reaches every enable at least 0.126 ns (slow) and
0.034 ns (fast) after its register's hold window has closed, so ``scan_en``
may rise again as soon as the capture edge has passed the pins. It must be
low at least 2.236 ns before the capture edge. The integration notes give
these times to the tester.

.. list-table:: Scan capture by group, least hold slack and misses (``eqt.capture.rpt``, flow SPEF)
   :header-rows: 1

   * - Group
     - Slow: endpoints, misses, worst (ns)
     - Fast
     - Release 1.0, slow (run 009)
   * - Gray pointers
     - 56, 0, +0.257
     - 56, 0, +0.099
     - 28 misses, −0.761
   * - handshakes (toggles, acknowledges, held words, snapshots)
     - 653, 0, +0.250
     - 667, 0, +0.086
     - 0, +0.068
   * - elastic-buffer words into the deskew
     - none within 2 ns of a miss
     - none within 2 ns
     - 0, +0.066
   * - flags and reset synchronizers
     - 5, 0, +0.311
     - 5, 0, +0.118
     - 4 misses, −0.645
   * - other paths between trees
     - none
     - none
     - none
   * - inside one tree
     - 20,902, 0, +0.302
     - 21,603, 0, +0.103
     - 0, +0.273
   * - ports
     - 190, 0, +0.312
     - 11,506, 0, +0.093
     -
   * - SRAM pins and clock-gate enables
     - 773, 0, +0.134
     - 1,053, 0, +0.070
     -

The capture report counts only endpoints whose worst path has under 2 ns of
hold slack; the elastic-buffer words lie further off, since their write
pointer's synchronizer stands between them and the deskew's read. Setup in
capture has at least 14.607 ns at the slow corner (a path from ``rst_n``)
and 33.172 ns between registers. The least hold slack between trees, after
the 0.05 ns hold uncertainty of the test constraints, is the skew that the
chip may add between the six clock pins in capture: 0.250 ns at the slow
corner and 0.086 ns at the fast one, on the register handshake's snapshot
words from the core to the ring.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the final database counts 536 hold buffers,
against 432 in release 1.0 and 628 in the trial of run 010:

.. list-table::
   :header-rows: 1

   * - Group (driver at the head of each chain)
     - Chains
     - Buffers
     - Release 1.0
   * - Gray pointers
     - 27
     - 39
     - 0
   * - handshakes
     - 106
     - 107
     - 14
   * - flags and resets
     - 4
     - 6
     - 1
   * - input ports
     - 49
     - 98
     - 61
   * - SRAM inputs
     - 148
     - 184
     - 192
   * - other
     - 91
     - 102
     - 164
   * - total
     -
     - 536
     - 432

Views read back
---------------

``make check-views`` passed: the view check on the abstract and the six
models (functional and capture, three corners each, one area), its nine bad
cases each failing, and the read-back of the hand-off views in a
one-instance top in each mode and corner:

.. list-table:: Largest difference at any port, top minus block (ns), release 1.0 in brackets
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
     - Setup requirement or clock-to-output
     - Hold requirement or shortest clock-to-output
   * - func, slow
     - 1.595, ``rst_n`` (1.148)
     - 0.093 (0.131)
     - 1.595, ``rst_n`` (1.148)
     - 0.001 (0.008)
   * - func, typical
     - 1.007, ``rst_n`` (0.724)
     - 0.062 (0.083)
     - 1.007, ``rst_n`` (0.724)
     - 0.001 (0.007)
   * - func, fast
     - 0.679, ``rst_n`` (0.490)
     - 0.043 (0.057)
     - 0.679, ``rst_n`` (0.490)
     - 0.001 (0.007)
   * - scan shift, slow
     - 0.161 (0.929)
     - 0.162 (0.929)
     - 0.002 (0.010)
     - 0.001 (0.008)
   * - scan shift, typical
     - 0.093 (0.590)
     - 0.093 (0.590)
     - 0.002 (0.009)
     - 0.001 (0.007)
   * - scan shift, fast
     - 0.059 (0.373)
     - 0.057 (0.373)
     - 0.001 (0.008)
     - 0.001 (0.007)
   * - scan capture, slow
     - 0.404
     - 0.349
     - 0.648
     - 0.647
   * - scan capture, typical
     - 0.240
     - 0.263
     - 0.501
     - 0.501
   * - scan capture, fast
     - 0.190
     - 0.200
     - 0.389
     - 0.389

The functional models turn the block's reset bound into setup arcs that
leave out the reset tree, as in release 1.0; the later rx trees make that
optimism larger at ``rst_n``. In scan shift the balanced trees bring the
slack differences down from 0.93 to 0.16 ns, since the budgets of all six
trees now count from nearly one mean arrival. The capture models relate
every port to ``core_clk``, the one clock of the mode's model, so the ring,
rx and scan ports of the other trees differ by up to 0.648 ns at the slow
corner; the integration notes give the arrivals a top needs.

Notes
-----

* The layout tool's warning of port delays given twice (STA-3438, at ``scan_out``
  and the east and ring outputs) does not appear in any log of this build;
  the clock stage clears the port delays before it reads the constraints a
  second time (tools README).
* The functional mode keeps its margins: setup +0.449 ns at the slow corner
  against +0.200 ns in release 1.0, hold +0.060 ns at the fast corner against +0.058 ns,
  every tree within its skew and insertion limits.
* The fast-corner figures that involve the SRAMs remain estimates: their
  fast view is characterized at −55 C and one extraction rule set serves
  every corner.
