First full pass to GDS and sign-off
===================================

Run: ``make gds views`` and ``signoff run signoff/eqt.toml`` at commit
41c7c74 (flow) with the RTL of commit 61813fe, three lanes, the layout
stages at 8 threads, the sign-off at ``-j 10``. A second pass followed with
the fixes below, and its sign-off (``-j 8 --record``, 36 minutes) passed. The
layout of that second pass was built from the flow as it stood while the
last flow edits of commit 41c7c74 were still being made, so the committed
flow rebuilds a slightly different layout; run 005 signs that one off.

The first pass routed with no overflow and no router violation, and its
sign-off passed 23 checks, DRC and LVS among them, and failed six:

.. code-block:: text

   FAIL  structure  fail drivers: 1 nets with drivers that can fight not listed under
                    [[allow]] what = "drivers": scan_out[0]
   FAIL  crossings  fail unlisted/func: 7188 crossings with no [[crossing]] entry
   FAIL  slack      fail recovery/scan_shift/slow_1p08V_125C: -1.0529 ns (at least 0),
                    rst_n to g_pair[1].u_tap_proc...coefficient_delay[0][6]/RESET_B
   FAIL  equiv      fail macros: 1 of 2644 macro inputs differ from the synthesised
                    netlist: u_tx_history.u_sram.u_mem/A_BIST_ADDR[6]
   FAIL  rtl        (the same macro input)
   FAIL  exceptions fail reasons: 1 of 9 exceptions have no reason: set_false_path at
                    constraints/scan_shift.sdc:48

Diagnosis and fixes:

* One tie cell drove all sixteen scan outputs and the SRAM BIST pins before
  stitching, and its net kept the name ``scan_out[0]`` after the last port
  left it. A netlist written from the DEF then joined the port to the tie,
  which gave the fighting drivers and the differing SRAM pin. The stitching
  now renames the net once its last port is gone (``flow/lib/scan.tcl``).
* The crossings were correct but unlisted. ``signoff/eqt.toml`` now names
  each with its scheme: synchronizers for the Gray pointers, the overflow
  flag and the handshake toggles, reset synchronizers for ``rst_n`` and the
  pair restarts, and qualified held data for the snapshot, the control write
  and the buffer words.
* In scan shift, ``test_mode`` bypasses the reset synchronizers, so ``rst_n``
  reached 11,000 reset pins through a 6.7 ns tree against the 6.0 ns bound.
  Shift runs with every reset released, so the shift constraints now hold
  ``rst_n`` at 1 by case analysis.
* The hold exception on the crossing endpoints in scan shift carried its
  reason in a comment that the check did not take; it now also has
  ``-comment``. The exception lies inside one clock in that mode, and its
  proof is structural: every endpoint is the D pin of a scan flop, and the
  scan shift check fails when a scan flop's enable is not driven from
  ``scan_en``, which the mode holds at 1.

.. list-table:: Second pass, from the sign-off report and the project's checks
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - verdict
     - SIGNOFF FAIL (6 checks)
     - SIGNOFF PASS (29 checks)
   * - setup slack, worst mode and corner
     - −1.053 ns (recovery, shift)
     - +0.266 ns (func, slow)
   * - hold slack
     - +0.020 ns
     - +0.063 ns (func, fast)
   * - DRC / LVS / router violations
     - 0 / clean / 0
     - 0 / clean / 0
   * - power (workload, typical)
     - 99.2 mW
     - 98.9 mW
   * - static IR drop
     - not reached
     - 0.05% (0.63 mV)
   * - core_clk insertion / skew, slow corner
     - not reached
     - 2.156 ns / 0.192 ns
   * - worst Gray bit / bus skew
     - not reached
     - 0.440 ns / 0.059 ns

The static drop is computed with ideal supplies at every TopMetal1 pin shape
of the block, as a block's sign-off is; the chip's own grid adds to it.
