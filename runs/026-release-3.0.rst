Release 3.0: the memory self-test on new base layers of both outlines
=====================================================================

Run: clean clones of the commits named below with an empty ``build/``, the
flow on 4 threads, both outlines side by side (``make handoff check-views``
and ``make OUTLINE=compact handoff check-views``), then the sign-off make
targets with ``SIGNOFF_ARGS=--record``. Slack is sign-off's at the slow corner
(setup) and the fast corner (hold) unless the flow is named.

First build (commit afbde4e)
----------------------------

Both outlines reached GDS with their views read back. At 160 MHz:

.. code-block:: text

   SIGNOFF PASS eqt_compact_160: 28 passed   setup +0.074 ns  hold +0.039 ns  power 78.097 mW
   SIGNOFF FAIL eqt_160: 27 passed; failed: slack
     setup/func/slow  -0.0556 ns  g_pair[0]...g_lane[2].u_lane.filter_product[10] to g_pair[0].u_tap_proc.accumulator[34]; 3 of 25392 endpoints miss
     hold/func/fast   -0.0026 ns  g_pair[2].u_tap_proc.write_word[24] to g_pair[2].u_tap_proc.u_bank0.u_mem/B_DIN[24]

The flow's routed repair had read +0.005 ns setup and +0.013 ns hold on the
standard layout and, short of its 0.15 ns aim, changed nothing. This is the
gap between the flow's timing and sign-off's that release 2.1 traced and left
(run 023): the flow extracted vias at the platform's estimate of 2 ohm a cut
and read nominal capacitance at every corner, where sign-off extracts cuts at
the technology LEF's 20 ohm and writes the slow and fast SPEF with a
capacitance unit of 1.12 and 0.88 pF. Release 2.0's outline had to stay
byte for byte then; new base layers lift that.

Power on the sign-off workload rose by 1.3 mW at 160 MHz on both outlines
(78.097 mW against release 2.1's 76.85 on the compact one). The power
breakdown put 0.993 mW of it in the self-test's units, 0.967 mW in registers:
the stations' and compare slices' 125 registers ran on the free-running core
clock in every cycle of the workload.

Fixes
-----

* 2d7503a: each station and compare slice clocks its registers through a
  clock gate that opens from ``BIST_EN``'s rise (or a compare on its way) until
  its pipeline has emptied. The self-test's units then draw 0.08 mW in the
  workload. Bench, faults (108 of 108), coverage and mutants were run again
  and pass (28 of 30 and 18 of 20 mutants caught).
* 9a07be4: the routed stages extract with the cut resistances of the
  technology LEF and read each corner's SPEF with sign-off's capacitance
  unit, into every scene of that corner. On the first build's standard layout
  this read setup at -0.139 ns where sign-off reads -0.056 ns (the lanes'
  multiply and accumulate paths read slower with this extractor) and hold at
  -0.004 ns against -0.003 ns. The routed repair therefore leaves a setup
  miss at the slow corner to sign-off, and stops the flow on any other.

Release build (commit 9a07be4)
------------------------------

.. code-block:: text

   stage        standard: setup / hold fast (flow)     compact
   cts          -0.070 / +0.027                         -0.043 / -0.000
   groute       +0.023 / +0.038                         +0.028 / +0.090
   final        -0.023 / +0.036                         -0.281 / +0.048
   eco          +0.025 / +0.036                         +0.047 / +0.048

   SIGNOFF PASS eqt_160: 28 passed            setup +0.0306 ns  hold +0.0359 ns  power 78.814 mW
   SIGNOFF PASS eqt_compact_160: 28 passed    setup +0.0478 ns  hold +0.0459 ns  power 78.218 mW

The flow's routed figures now lie within 0.006 ns (setup) and 0.010 ns
(hold) of sign-off's on both layouts.

.. code-block:: text

   at 144 MHz
   SIGNOFF PASS eqt: 28 passed            setup +0.7246 ns  hold +0.0359 ns  power 71.497 mW
   SIGNOFF PASS eqt_compact: 28 passed    setup +0.6944 ns  hold +0.0459 ns  power 70.956 mW

   power breakdown, every SRAM access at its duty
   eqt          86.735 mW (budget 90)     eqt_160          95.774 mW (budget 100)
   eqt_compact  86.193 mW (budget 90)     eqt_compact_160  95.178 mW (budget 100)

Every project check of the four sign-off stages passed (Gray buses, clocks,
reset tree, scan shift through 16 chains, scan enable, capture allowance,
spares, utilization, worst paths, the four-state reset check and the power
breakdown). Mutants: 26 of 30 and 18 of 20 caught; coverage 99.7% of lines
and 98.5% of branches.

Placement of the pairs
----------------------

Power on the workload stayed 1.3 to 1.4 mW above release 2.1's, although the
self-test's units now draw 0.08 mW in it. Counting the tap processors'
cells in each lane channel after the clock stage shows why:

.. code-block:: text

   tap processor cells in channel 0..3 by pair      pair 0   pair 1   pair 2   pair 3
   compact, trial v2 and first build   channel 0     6682        0        0        0
                                       channel 1       34     4815        2        3
   compact, release build              channel 0      720     2523        0        0
                                       channel 1     2512     2990        1        0
   standard, release build             channel 0      563      281        0        0
                                       channel 1     2756     3566        2        0

With the stations' and slices' clock gates in, the global placer moved most
of pair 0's lanes into channel 1 and part of pair 1's into channel 0, across
their banks. Wire grew by 8% (4.17 against 3.86 m on the compact layout),
repair buffers drew 3.65 against 2.72 mW, the compact channel 0 reached
76.2% after the trees and 76.6% after global routing, and release 2.0's
outline left 2 tracks over the derated Metal4 capacity in global routing.

.. list-table:: Attempts on the channel rule and the power move
   :header-rows: 1

   * - Attempt
     - Result
   * - density 0.72 (release 2.1's), the release build
     - channel 0 at 71.5 / 76.2 / 76.6%; power +1.3 mW at 160 MHz
   * - density 0.70 (scratch build to global routing)
     - the same trade of lanes (pair 0: 2,790 cells in channel 1); channel 0
       at 75.2% after the trees and 75.3% after global routing
   * - each tap processor in an inclusive region over its column, from the
       south edge to the top of the banks
     - no placement: GPL-0301 (121% in the rest of the compact core) and
       DPL-0036 on release 2.0's outline, since the placer keeps every other
       cell out of a region

Both misses stay listed in the README; the dies were not grown.

The functional bench against release 2.1's
------------------------------------------

``git diff a06d326 -- tb/eqt_tb_pkg.sv tb/eqt_tb.sv tb/eqt_tb.f``, every
changed line:

.. code-block:: text

   +rtl/eqt_mbist_compare.sv, +rtl/eqt_mbist_station.sv, +rtl/eqt_mbist.sv,
   +tb/mbist/eqt_mbist_model_pkg.sv, +tb/mbist/eqt_mbist_pkg.sv       (eqt_tb.f)
   +  import eqt_mbist_pkg::*;                                        (eqt_tb.sv)
   -  eqt_bench bench;            +  eqt_mbist_bench bench;           (eqt_tb.sv)
   -  expect_register(REG_ID, 'hE072, ... "ID after %s"
   +  expect_register(REG_ID, 'hE073, ... "ID after %s"
   -  function void configure_test();  +  virtual function void configure_test();
   -  task run_test();                 +  virtual task run_test();
   -  holes = '{'h02, 'h0F, 'h23, 'h3F, 'h4A, 'h4F, ...}
   +  holes = '{'h02, 'h0F, 'h24, 'h3F, 'h4D, 'h4F, ...}
   -  expect_register(REG_ID, 'hE072, "ID of layer revision 2");
   +  expect_register(REG_ID, 'hE073, "ID of layer revision 3");

``eqt_mbist_bench`` extends the functional bench with the self-test's runs,
so the eleven functional runs run as before. ``design.json`` and
``design_160.json`` add the 12th run, ``mbist``.

Memory self-test
----------------

In the release clone: ``make mbist-faults``: ``FIGURE mbist_faults_caught
108 of 108`` (57 s). In the development tree at 2d7503a: ``make mbist-bench``
19 of 19 runs, ``make mbist-selftest`` every bad case failed.

Power and IR over the test's window (``make signoff-mbist``,
``signoff-mbist-160``, sign-off's power and IR checks alone, with the
project's count at the test's duty):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off's power
     - At the test's duty (budget)
     - IR drop, worst rail
   * - ``eqt_mbist`` (144 MHz)
     - 46.333 mW
     - 64.631 mW (90)
     - 0.060%
   * - ``eqt_mbist_160``
     - 51.366 mW
     - 71.696 mW (100)
     - 0.067%
   * - ``eqt_compact_mbist`` (144 MHz)
     - 45.648 mW
     - 63.946 mW (90)
     - 0.057%
   * - ``eqt_compact_mbist_160``
     - 50.609 mW
     - 70.939 mW (100)
     - 0.063%

The window runs from 4,139.4 to 38,690.8 ns of the ``mbist`` run at 144 MHz.
The power breakdown adds 18.3 mW (20.3 mW at 160 MHz) back on the BIST ports,
so the nine macros draw 39 mW at 144 MHz, against the plan's 36.5 mW from the
typical access energies. The first run of ``eqt_compact_mbist_160`` failed on
its workload: sign-off names a run by its plusargs cut at 100 characters, and
the 160 MHz run's name is longer; the configurations now give the plusargs
(e302526). The whole runs of the four configurations, with the record, were
not made.

TRAIN16
-------

.. code-block:: text

   make OUTLINE=compact signoff-peak       92.662 mW, at full duty 103.483 mW, IR 0.072%
   make OUTLINE=compact signoff-peak-160  102.590 mW, at full duty 114.559 mW, IR 0.081%

Incident
--------

``make doc-image THREADS=2`` in the release clone, with the thread count
among every stage's settings, ran synthesis, floorplan, scan, power grid and
placement of release 2.0's outline again at 2 threads and had started the
clock stage when it was stopped. ``make place THREADS=4`` and ``make cts
THREADS=4`` rebuilt both stages, the global routing stage then read as up
to date (its inputs' content equal to its stamp's), so the final layout, the
sign-off runs and the release runs were not touched.

.. code-block:: text

   make signoff-peak        93.114 mW, at full duty 103.935 mW, IR 0.065%
   make signoff-peak-160   103.076 mW, at full duty 115.045 mW, IR 0.075%

Release runs
------------

``signoff lock`` in the project: LOCK PASS. In the clone at e302526:

.. code-block:: text

   signoff run signoff/eqt_160.toml --release           SIGNOFF PASS eqt_160: 29 passed; release true, nothing unrun
   signoff run signoff/eqt_compact_160.toml --release   SIGNOFF PASS eqt_compact_160: 29 passed; release true, nothing unrun
   signoff run signoff/eqt.toml --release               SIGNOFF PASS eqt: 29 passed; release true, nothing unrun
   signoff run signoff/eqt_compact.toml --release       SIGNOFF PASS eqt_compact: 29 passed; release true, nothing unrun

CI
--

``.ci/run`` on a fresh clone of 9a07be4 with an empty HOME passed its 30
steps in 27 min 34 s, while the two release builds ran beside it on the same
machine.

ECO proofs
----------

``make eco-handoff eco-equiv`` and ``make eco-signoff SIGNOFF_ARGS=--record``
on each outline in the clone, with the function-keeping patch
(``flow/eqt/patches/spare_inverter_pairs.tcl``):

.. code-block:: text

   standard  spares in clusters 38 and 60, 8 nets routed again, 7 masks changed, equivalence PASS
             changed paths: setup 0.949 ns (160 MHz slow), 1.643 ns (144 MHz slow); hold 0.263 ns (fast)
             SIGNOFF PASS eqt_keep: 29 passed, frozen among them
   compact   spares in clusters 24 and 52, 8 nets routed again, 7 masks changed, equivalence PASS
             changed paths: setup 1.070 ns (160 MHz slow), 1.764 ns (144 MHz slow); hold 0.319 ns (fast)
             SIGNOFF PASS eqt_compact_keep: 29 passed, frozen among them

Both hand-offs of the ECO builds read their views back (PASS).

Not run
-------

* The whole sign-off runs of the four test power configurations with the
  record; only their power and IR checks ran (above).
* The whole of ``make ci`` on the final commit; it ran on 9a07be4, and the
  later commits change documents, run records, ``runs/signoff.csv`` and the
  160 MHz test power configurations.
* A bench run with ``test_mode`` 1 during a test.
