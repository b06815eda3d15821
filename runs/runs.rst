Runs
====

One row for each run of the flow that decided something. Slack is at the slow
corner in the functional mode (setup) and at the fast corner (hold), in ns;
area is the standard-cell area without fill. A record of each run follows the
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (mm2)
   * - `001 <001-first-synthesis.rst>`_
     - 4451db9
     - synthesis
     - −0.40 (estimate)
     -
     -
     -
     -
     - 1.16 (LANES 4), 1.01 (LANES 3)
   * - `002 <002-first-placement.rst>`_
     - dece1e4
     - global route
     - −1.94
     - −130
     - not run
     - 0
     - not run
     - 1.16
   * - `003 <003-rtl-long-paths.rst>`_
     - 61813fe
     - placement with repair
     - +0.17
     - 0
     - not run
     - not run
     - not run
     - 1.01
   * - `004 <004-first-signoff.rst>`_ (first pass)
     - 41c7c74
     - GDS, sign-off
     - −1.053 (shift recovery)
     -
     - +0.020
     - 0
     - 0
     - 1.30
   * - `004 <004-first-signoff.rst>`_ (second pass)
     - b9b6a91
     - GDS, sign-off: SIGNOFF PASS
     - +0.266
     - 0
     - +0.063
     - 0
     - 0
     - 1.32
   * - `005 <005-signoff-committed-flow.rst>`_
     - 5915dfd
     - GDS, sign-off: SIGNOFF PASS
     - +0.224
     - 0
     - +0.041
     - 0
     - 0
     - 1.30
   * - `006 <006-release-bars.rst>`_
     - eacca79
     - release bars on the layout of 005: SIGNOFF PASS
     - +0.224
     - 0
     - +0.041
     - 0
     - 0
     - 1.30
   * - `007 <007-release-flow.rst>`_
     - 5f35308
     - GDS, views, reports; timing, power and routing checks of sign-off
     - +0.200
     - 0
     - +0.058
     - 0
     - 0
     - 1.33
   * - `008 <008-release-build.rst>`_
     - f0ada59
     - clean clone to GDS, sign-off: SIGNOFF PASS; release bars
     - +0.200
     - 0
     - +0.058
     - 0
     - 0
     - 1.33
   * - `009 <009-capture-on-release.rst>`_
     - 6b4ddf5 (constraints) on the layout of f0ada59
     - timing of the release 1.0 layout in three modes: capture hold fails
     - +0.200
     - 0
     - −0.862 (capture, slow)
     - 0
     - not run
     - 1.33
   * - `010 <010-capture-trial.rst>`_
     - 69c2ff1
     - GDS, sign-off in three modes: all checks pass but ``record``
     - +0.190
     - 0
     - +0.023
     - 0
     - 0
     - 1.33
   * - `011 <011-release-1.1.rst>`_
     - 0be414f
     - clean clone to GDS, sign-off in three modes: SIGNOFF PASS; release bars
     - +0.449
     - 0
     - +0.060
     - 0
     - 0
     - 1.34
   * - `012 <012-power-measure.rst>`_
     - 0be414f (the sign-off run of 011, read again)
     - power of release 1.1 by class, unit, cell kind and SRAM duty: 99.9 mW
     - +0.449
     - 0
     - +0.060
     - 0
     - 0
     - 1.34
   * - `013 <013-power-banks-lanes.rst>`_
     - 46bac0f
     - GDS; power check alone: 71.7 mW
     - +0.447 (flow)
     - 0
     - +0.046 (flow)
     - 0
     - not run
     - not read
   * - `014 <014-power-gating-capture.rst>`_
     - f9ae02c, flow of 42ce290
     - GDS, sign-off in three modes: all checks pass but ``record``; 67.9 mW
     - +0.489
     - 0
     - +0.058
     - 0
     - 0
     - 1.33
   * - `015 <015-release-1.2.rst>`_
     - 97dfb6a
     - clean clone to GDS, sign-off in three modes: SIGNOFF PASS; release bars; 67.9 mW
     - +0.489
     - 0
     - +0.058
     - 0
     - 0
     - 1.33
   * - `016 <016-release-1.2.rst>`_
     - f985b8f
     - clean clone of the release commit to GDS, sign-off: SIGNOFF PASS; release bars; the layout of 015
     - +0.489
     - 0
     - +0.058
     - 0
     - 0
     - 1.33
   * - `017 <017-spares-eco-models.rst>`_
     - 2678eec, ECO stage of 8e81da4
     - GDS, sign-off in three modes: SIGNOFF PASS; a metal-only ECO on it, frozen and equiv pass
     - +0.421
     - 0
     - +0.052
     - 0
     - 0
     - 1.36
   * - `018 <018-release-1.3.rst>`_
     - a51ad7e, ECO stage of da9eabd
     - clean clone of the release commit to GDS, sign-off: SIGNOFF PASS; release bars; the layout of 017; the ECO build's whole sign-off
     - +0.421
     - 0
     - +0.052
     - 0
     - 0
     - 1.36
   * - `019 <019-revision-2-eco.rst>`_
     - f4a8e51 to 10b7d33
     - layer revision 2 in metal on the layout of 018: 16 spares, 44 nets routed again, proved equal to the changed RTL, ECO sign-off: SIGNOFF PASS, one project check failed (reset check's old ``ID``)
     - +0.421
     - 0
     - +0.052
     - 0
     - 0
     - 1.36
   * - `020 <020-release-1.4.rst>`_
     - 517a683
     - clean clone of the release commit: the base (layout of 018) and the ECO build (layout of 019) to GDS, both signed off: SIGNOFF PASS; release bars on the ECO build; views read back
     - +0.421
     - 0
     - +0.052
     - 0
     - 0
     - 1.36
   * - `021 <021-grade-160.rst>`_
     - 6d38bab to b43a2c9
     - revision 2 in the RTL and the 160 MHz grade: calibration of release 1.4's RTL at 6.25 ns, the write register, the ring tree's lead, the routed repair by kind; SIGNOFF PASS at 144 MHz on the second layout, the 160 MHz grade missing setup by 0.051 ns there and passing slack on the third
     - +0.076 (160 MHz)
     - 0
     - +0.056
     - 0
     - 0
     - 1.38
   * - `022 <022-release-2.0.rst>`_
     - 7836562
     - clean clone of the release commit to GDS, hand-off of both grades read back, sign-off at 144 and 160 MHz: SIGNOFF PASS for both; release bars for both; the ECO proof on it; the layout of 021
     - +0.076 (160 MHz), +0.770 (144 MHz)
     - 0
     - +0.056
     - 0
     - 0
     - 1.38
   * - `023 <023-compact-outline.rst>`_
     - 7302776 to da38c1b
     - the compact outline: derivation, vertical supply, placement density 0.75 and 0.72, the column gaps and the overflowing gcells at global routing; the compact layout routed, and the flow's timing against sign-off's traced on it
     - +0.086 (160 MHz, sign-off)
     - 0
     - +0.039
     - 1 (derated, free tracks)
     - 0
     - 1.38
   * - `024 <024-release-2.1.rst>`_
     - a06d326
     - clean clone of both outlines to GDS, hand-off of both grades read back, sign-off of the four configurations with the record, release bars; the ECO proof on the compact layout; release 2.0's outline byte for byte
     - +0.086 (compact, 160 MHz), +0.780 (compact, 144 MHz)
     - 0
     - +0.039
     - 1 (derated, free tracks)
     - 0
     - 1.38
   * - `025 <025-self-test-trial.rst>`_
     - 1edac5e (base), the self-test RTL before 2fb35fc
     - the memory self-test's compact trial placement to global routing against release 2.1's, with the station boxes: channel and band densities at three stages, overflow, timing of the filter products and capture gate enables at 6.25 ns (flow)
     - +0.109 (160 MHz, flow, global route)
     - 0
     - +0.077 (flow)
     - 0
     - -
     - -
   * - `026 <026-release-3.0.rst>`_
     - afbde4e, then 9a07be4 and e302526
     - clean clones of both outlines to GDS with the self-test, hand-off of both grades read back; the first build failed standard 160 MHz setup and hold, the fix of the routed stages' extraction and the test's clock gates; sign-off of the four configurations with the record, release bars, test power, ECO proofs
     - +0.031 (standard, 160 MHz), +0.048 (compact, 160 MHz)
     - 0
     - +0.036
     - 2 (standard, derated, free tracks)
     - 0
     - 1.43
   * - `027 <027-release-3.1.rst>`_
     - fb153b4, then 0d091c8 and acbcd25
     - the five faults' bench tests on release 3.0's RTL and on revision 4; clean clones of both outlines to GDS with revision 4, hand-off of both grades read back; the first build failed the compact outline's slew at 160 MHz, the second its antennas, the routed repair's margins for both; sign-off of the four configurations with the record, release bars, TRAIN16 and test power
     - +0.020 (standard, 160 MHz), +0.038 (compact, 160 MHz)
     - 0
     - +0.043
     - 0
     - 0
     - 1.44
