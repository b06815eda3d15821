Release 1.4: layer revision 2 in metal, build and sign-off
==========================================================

Run: a clean clone of the release commit 517a683 with an empty ``build/``,
on 4 threads for the flow (``THREADS=4``, the Makefile's default), while CI
ran on a second clone beside it:

.. code-block:: text

   make eco-handoff                                                              # 23 min, base to GDS, ECO build, hand-off, views read back
   make signoff SIGNOFF_ARGS=--record                                            # 39 min, the base and then the ECO build
   signoff lock                                                                  # passed
   signoff run signoff/eqt_eco.toml --release --out build/signoff-release -j 4   # 28 min

The base's final DEF is run 018's byte for byte, and the ECO build's final
DEF is run 019's byte for byte. ``--record`` rewrote the rows of
``runs/signoff.csv``: the base's are unchanged, and the ECO configuration's
now hold this change's figures (committed after this run).

Sign-off
--------

The base (release 1.3's layout) passed again, with every project check:

.. code-block:: text

   [signoff]   SIGNOFF PASS eqt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   [signoff 17:25:18] PASSED: sign-off and every layout check

The ECO build, against the changed sources and release 1.3's final DEF:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  frozen       9 of 9 items passed, 346 s
   PASS  gatesim      22 of 22 items passed, 346 s
   PASS  mutants      2 of 2 items passed, 433 s
   PASS  rtl          7 of 7 items passed, 686 s
   PASS  lvs          11 of 11 items passed, 864 s
   PASS  drc          3 of 3 items passed, 965 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eqt_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   [signoff 17:43:51] PASSED: sign-off and every layout check

The release run then gave ``SIGNOFF PASS eqt_eco: 31 passed``, the record
compared (17 of 17 items), with ``release`` true and nothing left unrun in
its report. It noted that the kit's extra DRC rules were not run, as the
command allows for a release of over 10,000 cells.

The frozen check found 0 cells added, removed, resized or moved and 47
nets rerouted. The mutants check caught 26 of 30 over all modules and 19 of
20 in control logic; its survivors are release 1.3's five, found again in
the patched copy (the proofs of ``make mutant-proofs`` run on the frozen
RTL, not on the copy). The RTL check rests 650 of 36,840 compare points on
random cycles (646 in release 1.3), the error squares among them. The
project's checks of the ECO build passed: the layout reports, utilization,
scan shift through 16 chains, the four-state reset check (``ID`` 0xE072),
the spare map (16 used, 1.85% in all, 152.9 um), the power count at full
enable duty (83.20 mW), the changed paths within the repair margins, and
the masks (every cell as in release 1.3, nine masks changed).

Figures
-------

.. list-table:: The ECO build against release 1.3 (run 018)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup slack, func, slow (ns)
     - +0.421
     - +0.421
   * - Hold slack, fast (ns)
     - +0.052
     - +0.052
   * - Power, typical, sign-off workload (mW)
     - 67.96
     - 67.96
   * - Power at full enable duty (mW)
     - 83.20
     - 83.20
   * - Capture allowance, slow / typical / fast (ns)
     - 0.832 / 0.519 / 0.341
     - 0.832 / 0.519 / 0.341
   * - IR drop, VDD
     - 0.050%
     - 0.050%
   * - ``ring_clk`` insertion, slow (ns)
     - 1.619
     - 1.622
   * - ``ring_in_frame`` setup requirement, slow (ns)
     - 1.569
     - 2.248
   * - Cells at synthesis (sign-off count)
     - 58,932
     - 58,888 (the changed RTL)
   * - Wire length (m)
     - 3.915
     - 3.918
   * - Spares used
     - 0
     - 16
   * - Masks changed
     - (base)
     - 9

The mask report of the hand-off, with the unchanged layers left out:

.. code-block:: text

   placed kit cells: 190699 in the base, 190699 in the change, the same masters in the same places
   cell layouts that differ: 0

   layer            gds  base shapes   new shapes  differing   area um2 state
   Metal1           8/0       280994       281009         32       1.92 changed
   Metal2          10/0       927658       927749        176     151.43 changed
   Via1            19/0       352709       352724         37       1.19 changed
   Via2            29/0       341314       341357        197       7.02 changed
   Metal3          30/0       539571       539724        113     204.88 changed
   Via3            49/0       138258       138304         62       2.24 changed
   Metal4          50/0       157053       157164         43     376.27 changed
   Via4            66/0       199157       199173         24       0.87 changed
   Metal5          67/0       105005       105033         12      93.11 changed

   masks changed: 9 (Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4)
   PASS  base_layers            every cell and its layout as in the base

The hand-off in ``build/eco/eqt/handoff`` holds 26 files with its manifest,
the mask report and the slack report among them; the views check and the
read-back passed, with the figures of run 019.
