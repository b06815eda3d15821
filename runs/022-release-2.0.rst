Release 2.0: new base layers at two grades, build and sign-off
==============================================================

Run: a clean clone of the release commit 7836562 with an empty ``build/``,
on 4 threads for the flow (``THREADS=4``, the Makefile's default) and 10
sign-off jobs, while CI ran on a second clone beside it:

.. code-block:: text

   make handoff check-views                                                      # 19 min, GDS, views of both grades, read-back
   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10                            # 30 min, 144 MHz, then 160 MHz
   signoff lock                                                                  # passed
   signoff run signoff/eqt.toml --release --out build/signoff-release -j 10      # 12 min
   signoff run signoff/eqt_160.toml --release --out build/signoff-release-160 -j 10   # 13 min
   make eco-handoff eco-equiv                                                    # the ECO proof on the released layout
   make eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10                        # 15 min
   make signoff-peak signoff-peak-160                                            # TRAIN16 at both grades

The final DEF is byte for byte that of the development build (run 021, its
last layout). ``--record`` wrote the rows of ``runs/signoff.csv`` for
``eqt``, ``eqt_160`` and ``eqt_keep`` (committed after this run), and the
rows of release 1.4's retired ECO configuration were taken out.

Sign-off
--------

Both grades passed on the one final database, with every project check:

.. code-block:: text

   SIGNOFF PASS eqt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   [signoff 22:57:25] PASSED: sign-off and every layout check
   SIGNOFF PASS eqt_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=77.292 period_ns=6.25 setup_slack_ns=0.075643 hold_slack_ns=0.056464
            timed_endpoints=1.1959e+05 exceptions=15 excepted_endpoints=4248 max_delays_ns=6

The release runs then gave ``SIGNOFF PASS eqt: 30 passed`` and ``SIGNOFF
PASS eqt_160: 30 passed``, the record compared (17 of 17 items each), with
``release`` true and nothing left unrun in both reports. Each noted that the
kit's extra DRC rules were not run, as the command allows for a release of
over 10,000 cells.

.. list-table:: Least slack by mode, slow corner setup and fast corner hold, ns
   :header-rows: 1

   * - Mode
     - 144 MHz setup
     - 160 MHz setup
     - Hold, both grades
   * - func
     - +0.770
     - +0.076
     - +0.056
   * - at_speed
     - (none)
     - +0.076
     - +0.056
   * - scan_shift
     - +16.529
     - +16.529
     - +0.056
   * - scan_capture
     - +14.249
     - +14.249
     - +0.056

The worst 160 MHz paths are a bank read into its capture register and a
lane's filter multiply; the at-speed mode times the same core paths at the
same period, so its slack equals the functional one. The project's checks
passed at both grades: the layout reports (trees, Gray buses 0.117 ns of
skew and 1.224 ns of delay, reset and scan enable trees, scan chains, worst
paths, scan capture with 0.873, 0.538 and 0.345 ns of allowance),
utilization 62.46%, scan shift through 16 chains with no error, the
four-state reset check, the spare map (88 clusters, 1,408 cells, 1.87%,
150.9 um), and the power count at full enable duty: 85.34 mW against 90.0 mW
at 144 MHz and 94.25 mW against 100.0 mW at 160 MHz. The mutants check
caught 27 of 30 over all modules and 19 of 20 in control logic at both
grades.

Hand-off
--------

34 files: the GDS, LEF and netlist, SPEF at three corners, the timing models
of the 144 MHz functional mode, the 160 MHz functional mode, scan capture and
at-speed capture at three corners each, the SDC of all five modes, the
layout reports with the hold buffer report, and ``eco.rst``. The read-back
passed in every mode and corner: at most 0.002 ns optimistic, and at most
0.072 ns pessimistic (``rst_n``'s setup requirement, slow corner, both
functional modes).

ECO proof
---------

The function-keeping patch (``flow/eqt/patches/spare_inverter_pairs.tcl``)
found its two registers by RTL name and the nearest free inverters by place:
clusters 39 and 73 on this layout (15 and 60 on release 1.3's). The stage
routed 8 nets again (the four new nets, the two old data nets and the two
clusters' tie nets) with no router or antenna violation and every cell as
it was, and the project's checker proved the ECO build equal to the RTL.
The changed paths, against the base (ns):

.. code-block:: text

   register data pin                                    160 MHz setup, slow   144 MHz setup, slow   hold, fast
                                                        base      ECO         base      ECO         base   ECO
   g_pair[0].u_tap_proc.sample_history[11]$_DFF_PN0_/D  1.729     1.257       2.423     1.951       0.344  0.497
   u_tx_history.symbols_q[15]$_DFFE_PP0P_/D             3.591     3.411       4.285     4.105       0.276  0.340

Both pairs keep well over the 0.05 ns setup and 0.1 ns hold margins at
every corner of both grades, and so do the paths through the four used
spares. Nine masks changed (Metal1 to Metal5, Via1 to Via4), and every cell
and its layout is as in the base. Its whole sign-off then gave ``SIGNOFF PASS eqt_keep: 30 passed``, with its
record written: frozen 9 of 9 (0 cells added, removed, resized or moved, and
no change in the base layers, pins, pin order, outline, clock trees or the
layers above Metal5), equiv and rtl against the unchanged RTL, and the
project's checks, the changed paths and the masks among them.

TRAIN16
-------

``make signoff-peak`` and ``make signoff-peak-160`` took power and IR drop
over the TRAIN16 window of each grade's workload:

.. list-table::
   :header-rows: 1

   * - Figure
     - 144 MHz
     - 160 MHz
     - Release 1.3 (144 MHz)
   * - Window (ns)
     - 185,846 to 292,505
     - 168,316 to 264,315
     - 185,846 to 292,505
   * - Power (mW)
     - 91.48
     - 101.28
     - 88.18
   * - SRAMs, registers, clock trees (mW)
     - 34.48, 29.36, 10.98
     - 37.98, 32.60, 12.15
     - 34.47, 27.11, 10.27
   * - At full enable duty (mW)
     - 102.30
     - 113.25
     - 99.0
   * - IR drop VDD / VSS
     - 0.067% / 0.048%
     - 0.075% / 0.053%
     - 0.064% / 0.049%

Both stand above their grade's average budget, which is not a per-phase
limit.

Against release 1.4
-------------------

The README's table gives each figure at both grades against release 1.4
(run 020), with the reasons. CI passed on a clean clone of the release
commit with an empty HOME: 24 steps in 16 min 29 s.
