Release 2.1: clean-clone build of both outlines and sign-off
============================================================

Run: a clean clone of commit da38c1b in ``/work/rel21`` with an empty
``build/`` on 4 threads for the flow. The clone was moved to 96f94a9, the
read-back's fix, before its read-back ran again; that commit changes only
``scripts/readback_ports.tcl``, which no stage before the read-back reads.
Sign-off ran with 8 to 10 jobs, mostly two runs side by side.

.. code-block:: text

   make handoff check-views                       # release 2.0's outline, 51 min
   make OUTLINE=compact handoff check-views       # the compact outline, beside it, 52 min
   make OUTLINE=compact check-views; make check-views   # again at 96f94a9
   make OUTLINE=compact eco-handoff eco-equiv     # the ECO proof on the compact layout, 57 min
   make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10  # eqt, eqt_160: 32 and 42 min with the project checks
   make OUTLINE=compact signoff-outline SIGNOFF_ARGS=--record SIGNOFF_JOBS=8   # eqt_compact 46 min, beside it
   make OUTLINE=compact signoff-160 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8       # eqt_compact_160, 52 min, after a06d326
   signoff lock
   signoff run signoff/NAME.toml --release --out build/signoff-release-NAME -j 8   # each of the four
   make OUTLINE=compact eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8
   make OUTLINE=compact signoff-peak signoff-peak-160

``make signoff`` signed off release 2.0's outline; its top-level call was
stopped after that part, and the compact outline ran as ``make
OUTLINE=compact signoff-outline`` beside it, so that two runs went side by
side. A run of ``eqt_compact_160`` with ``--record --release`` together
stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), and its record run followed. The
first release run of ``signoff/eqt.toml`` was killed by the kernel for
memory after 30 minutes, when three whole runs went at once (48 GB); it ran
again with two at a time.

A ``make handoff`` call with ``THREADS=2``, meant only to renew the
manifest, started to rebuild release 2.0's outline, since the thread count
is among every stage's settings. It was stopped in the clock stage, while
the release run of ``eqt_160`` was reading the final layout; the netlist it
had written was the 4-thread one byte for byte, and the final database,
DEF, GDS and views were not touched. ``make gds THREADS=4`` then brought the
placement back, with every later stage up to date.

Release 2.0's outline
---------------------

The final DEF has sha256 ``1df3f1a0...10fd``, the same as a clean build of
release 2.0's last commit (b5e728a) on this machine, so the default outline
is release 2.0's byte for byte. Sign-off gave the same figures as run 022
(``signoff/eqt.toml``: setup +0.770 ns, hold +0.056 ns, 70.10 mW).

.. code-block:: text

   signoff/eqt.toml      SIGNOFF PASS eqt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                         setup_slack_ns=0.76964 hold_slack_ns=0.056464 power_mw=70.101
   signoff/eqt_160.toml  SIGNOFF PASS eqt_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
                         setup_slack_ns=0.075643 hold_slack_ns=0.056464 power_mw=77.292
   project checks        PASSED: sign-off and every layout check (both)
   power breakdown       85.338 mW and 94.252 mW at full duty, within 90.0 and 100.0 mW

.. code-block:: text

   signoff/eqt.toml --release      SIGNOFF PASS eqt: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff/eqt_160.toml --release  SIGNOFF PASS eqt_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   report.json of each: verdict PASS, release true, nothing unrun

The compact outline
-------------------

The final DEF is run 023's byte for byte (sha256 ``436b728d...b486``).

.. code-block:: text

   signoff/eqt_compact.toml  SIGNOFF PASS eqt_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     die_area_um2=3021520.32 (goal at most 3021520.32)  setup_slack_ns=0.78042  hold_slack_ns=0.038795
     power_mw=69.710  ir_drop_pct=0.053  wire_length_um=3.8633e+06  placed_cells=74381
     goals 5 of 5, drc 3 of 3, lvs 11 of 11, antenna 1 of 1, slack 57 of 57, clocks 30 of 30
   signoff/eqt_compact_160.toml  SIGNOFF PASS eqt_compact_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     setup_slack_ns=0.086422 (at-speed capture the same)  hold_slack_ns=0.038795  power_mw=76.847  ir_drop_pct=0.060
     goals 6 of 6 (period 6.25, power 100, die area 3.0215e+06)
   project checks at 160 MHz   PASSED: sign-off and every layout check; power breakdown 93.807 mW at full duty

Every project check passed on the compact layout at 144 MHz but the power
breakdown, which stopped on its own table:

.. code-block:: text

   power_breakdown: FAIL build/signoff/eqt_compact/power/instances.tsv:3: negative power
   [-1.0096345798860378e-15, 0.0, 4.320012663566741e-12, 4.319003054503723e-12]

The row is an antenna diode (``ANTENNA_2``) whose internal power reads
-1 fW from its tables. The breakdown now takes a power down to -1 nW and
fails below (a06d326, with a bad case), and it passed when run again on the
same sign-off output: 84.947 mW at full duty, within 90.0 mW. The 160 MHz
record run came after the fix.

``signoff lock`` passed (``LOCK PASS``). The release runs of the compact
outline, with the record compared:

.. code-block:: text

   signoff/eqt_compact.toml --release      SIGNOFF PASS eqt_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff/eqt_compact_160.toml --release  SIGNOFF PASS eqt_compact_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   report.json of each: verdict PASS, release true, nothing unrun

Read-back
---------

The first read-back of the compact views failed on 12 findings, all
``rst_n``'s setup requirement in the functional modes: in the block, its
worst setup path was the bound into the reset synchronizers, which has no
clock and no arc in a timing model, while the model's worst arc is clocked
(``rst_n is timed on - in the block and on rx_clk1 at the top``). The
read-back now compares each port's worst clocked path, and passed on both
outlines and on the ECO build:

.. code-block:: text

   compact, worst optimism / pessimism of a model figure
   func, func_160      slow 0.002 / 0.094 (rst_n)   typ 0.002 / 0.059   fast 0.001 / 0.040
   scan_shift, capture slow 0.002 / 0.004           at_speed slow 0.002 / 0.004

ECO proof on the compact layout
-------------------------------

The function-keeping patch found pair 0's ``sample_history[11]`` and the
transmit history's ``symbols_q[15]`` by name and the nearest free spares in
clusters 33 and 52; 4 spares, 8 nets routed again, 0 router and 0 antenna
violations, and the build proven equal to the RTL (``make eco-equiv``, 62
s). The changed paths at every corner of both grades:

.. code-block:: text

   worst setup slack   6.25 ns: slow 1.343  typ 3.108  fast 4.141
                       6.944 ns: slow 2.037 typ 3.802  fast 4.835
   worst hold slack    slow 0.937  typ 0.564  fast 0.349
   masks changed: 7 (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3)
   PASS  base_layers   every cell and its layout as in the base

``make OUTLINE=compact eco-signoff SIGNOFF_ARGS=--record`` on
``signoff/eqt_compact_keep.toml`` (the compact layout's final DEF frozen):

.. code-block:: text

   SIGNOFF PASS eqt_compact_keep: 30 passed; not applicable: rebuilt, levels, faults, record
   setup_slack_ns=0.78042 hold_slack_ns=0.038795 power_mw=69.711 die_area_um2=3.0215e+06
   frozen, equiv, rtl, goals among the 30; frozen 9 of 9
   project checks: PASSED, sign-off and every layout check, the changed paths and the masks among them

TRAIN16
-------

``make OUTLINE=compact signoff-peak signoff-peak-160`` timed power and IR
drop over TRAIN16 on the compact layout:

.. code-block:: text

   144 MHz  sign-off 90.936 mW, at full duty 101.757 mW; drop VDD 0.0751% (0.901 mV), VSS 0.0573% (0.688 mV)
   160 MHz  sign-off 100.661 mW, at full duty 112.629 mW; drop VDD 0.0841% (1.01 mV), VSS 0.0636% (0.763 mV)

Release 2.0's outline gave 91.48 and 101.28 mW (run 022); the budgets are
the average's, and no per-phase limit is set.
