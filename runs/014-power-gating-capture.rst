Power: sequencer and deskew gating, and the capture allowance (second attempt)
==============================================================================

Run: the RTL of commit f9ae02c (run 013's changes, and the sequencer's and the
deskew unit's register groups clock-gated) with the flow of commit 42ce290's
content, whose hold repair times scan capture with a clock on each tree and
0.25 ns more hold uncertainty between trees. The tree was the working tree
before those commits; the commits hold it unchanged. ``make gds THREADS=4``
from synthesis in an empty build folder (12 minutes), then the views, the
final equivalence proof, ``make reports`` and a whole ``signoff run
signoff/eqt.toml`` on that folder (17 minutes). ``make signoff`` itself stopped
at once, since the project's checks refuse a build folder other than the one
that ``signoff/eqt.toml`` reads; the sign-off run was therefore started by
hand with ``-D build=`` naming the folder, and the layout reports by ``make
reports``. The capture report's typical corner and its 0.25 ns bar were run
on this layout afterwards, with the same script as committed.

Sign-off
--------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 372 s
   PASS  power        8 of 8 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 903 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 67.915, recorded as 99.925 (within 2)
   SIGNOFF FAIL eqt (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check passed in the three modes but ``record``, whose figures are those
of release 1.1 and which fails on the new power, as it must until the release
run records the new figures (run 015). The goal ``power_mw`` at most 90.0
passed. The final netlist is proved equal to the RTL (equivalence tool, with
``scan_en`` and ``test_mode`` at 0).

Mutants: 26 of 30 caught over all modules (the bar is 26; release 1.1 caught
27) and 19 of 20 in control logic. The survivors are the four of release 1.1,
which ``make mutant-proofs`` proves (all four proofs passed again on this
RTL), and one new one: ``read_age[0]`` stuck at 1 in a tap processor, which
only adds clock edges to the capture flops and the filter half. The
tap processor's unit bench fails on it (74 gated clock edges in the passes
without filter output); ``make mutant-units`` applies it to a copy and requires
that failure. The sign-off draw cannot see that bench, so the survivor stays
in its count.

Power
-----

.. list-table::
   :header-rows: 1

   * - mW
     - Release 1.1 (run 012)
     - Run 013
     - This run
   * - macros
     - 44.35
     - 24.18
     - 24.16
   * - sequential
     - 28.91
     - 24.43
     - 22.13
   * - clock
     - 12.60
     - 9.81
     - 9.31
   * - combinational
     - 14.06
     - 13.27
     - 12.31
   * - total (goal 90.0)
     - 99.92
     - 71.69
     - 67.92

By unit, against run 013: the sequencer 2.97 to 1.46 mW and the deskew unit
1.57 to 0.74 mW (their gated registers); the repair buffers 3.31 to 2.70 mW
and the clock trees 9.50 to 8.96 mW with a different placement; the banks,
lanes and the rest within 0.2 mW. SRAM duty is that of run 013 (read 0.751,
write 0.353 to 0.436). Hold buffers: 1,113 cells, 0.12 mW.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 011)
     - This run
   * - setup, func, slow
     - +0.449 ns
     - +0.489 ns
   * - hold, fast (worst of the three modes)
     - +0.060 ns
     - +0.058 ns
   * - capture allowance, slow / typical / fast
     - 0.250 / - / 0.086 ns
     - 0.826 / 0.513 / 0.341 ns
   * - ``core_clk`` insertion / skew, slow
     - 1.755 / 0.166 ns
     - 1.587 / 0.151 ns
   * - Gray buses, worst delay / bit skew, slow
     - 0.740 / 0.172 ns
     - 1.258 / 0.117 ns (six buses read here; run 015 lists all eight)
   * - cells placed (sign-off)
     - 72,576
     - 71,918
   * - IR drop, worst rail
     - 0.057%
     - 0.056%

The capture repair added hold buffers on the paths between trees (854 in the
clock tree stage, 222 more at global route). The Gray pointer bits are slower
by them and stay far inside their 6.0 ns and 1.0 ns bounds. No setup slack was
given up for power: the worst functional setup path has 0.040 ns more slack
than in release 1.1, and the worst hold 0.002 ns less.

Outcome
-------

67.9 mW against the budget of 90.0 mW, and a capture allowance of at least
0.341 ns at every corner. The release build from a clean clone is run 015.
