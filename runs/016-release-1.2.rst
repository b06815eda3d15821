Release 1.2 build at its commit
===============================

Run: a clean clone of the release commit f985b8f with an empty ``build/``,
then, with 4 threads for the flow:

.. code-block:: text

   make handoff check-views THREADS=4                              # 20 min 6 s
   make signoff THREADS=4 SIGNOFF_ARGS="--record -j 10"            # 20 min 45 s
   signoff run signoff/eqt.toml --release --out build/signoff-release -j 10   # 16 min 25 s

The release commit differs from run 015's commit 97dfb6a in documents, run
records, the plan's and the interface's wording after the review of rows P1
to P9, and the power breakdown's budget check (``scripts/power_breakdown.py``
and its make target); no flow stage and no sign-off check reads those files.
The final DEF of this run is byte for byte that of run 015, and the GDS
differs only in the time stamps of its library and structure records (335
records, of 9,880,325). The sign-off figures below equal run 015's, which
holds the detailed record: power by class and unit, the capture allowance,
hold buffers, views read back and the worst paths.

Sign-off
--------

.. code-block:: text

   PASS  slack        57 of 57 items passed, 405 s
   PASS  power        8 of 8 items passed, 735 s
   PASS  mutants      2 of 2 items passed, 1015 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eqt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   [signoff 10:53:29] PASSED: sign-off and every layout check

Every applicable check passed in the three modes, and every project check
after it. Of the run's 112 figures in ``report.json`` only the bench's
simulation time differs from run 015's, and ``runs/signoff.csv`` equals the
one that run 015 wrote. ``make reports-selftest`` on this build: 8 passed,
each bad case failing its report as it must.

Release bars on the same build, with the ``runs/signoff.csv`` that
``--record`` had just written:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eqt: 30 passed; not applicable: frozen, rebuilt, levels, faults

``report.json`` of the release run: verdict PASS, release true, no check not
run. The notes are run 015's.

Power budget
------------

.. code-block:: text

   power-breakdown: Total with the SRAM accesses at their duty: 83.152 mW (the check's 67.915 mW).
   power-breakdown: Budget 90.0 mW: 83.152 mW, within it.

``make power-breakdown`` on this run's sign-off folder holds the budget of
90.0 mW against the check's 67.9 mW and against 83.2 mW with every SRAM
access counted at its duty. On release 1.1's sign-off folder (run 011) the
same target gives 110.7 mW and fails.

CI
--

``.ci/run`` on another clean clone of f985b8f, with an empty HOME and 4
threads: 16 steps passed, 0 failed, in 13 minutes 8 seconds. Its early
constraint check on the placed layout timed 93,536 endpoints in the three
modes.
