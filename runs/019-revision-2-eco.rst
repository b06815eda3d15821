Layer revision 2 in metal on release 1.3's layout
=================================================

Run: the development build in ``build/`` on 4 threads, with release 1.3's
base stages up to date (its final DEF is run 018's), from commit f4a8e51
(the specification of the change) to 10b7d33. The change refuses a START
whose ``SAVE_SET`` is outside 1 to 12 at the command and sets the ``ID``
revision to 2 (the interface document, Commands and Layer revisions).

Finding the gates
-----------------

``make eco-src eco-synth`` patched a copy of the RTL and synthesized it in
4 s (58,888 cells, against 58,932 for release 1.3). ``make eco-diff`` then
compared release 1.3's final netlist with the changed RTL:

.. code-block:: text

   eco-diff: Found difference for PO: ring_out[0] (index 0)
   eco-diff: diagnosis: points that differ, with registers paired by name or behaviour (47): _6615_[32]:data, _6616_[0]:data, _6626_[0]:data, _6627_[0]:data and 43 more
   eco-diff: diagnosis: suspect: u_sequencer._2753_ (sg13g2_a21oi_1) net u_sequencer._0142_, should be the golden's _513_; a change here can mend all

The named net is the base's refusal condition for a set outside 1 to 12,
which excludes START; tracing its cone in the base layout showed that the
range check of the command's set (``u_sequencer._0141_``) feeds that gate
alone. The
ring node's read byte has no net for address 0, so the ``ID`` part is built
from spares.

The patch
---------

``eco/metal.tcl`` uses 16 spares in clusters 31, 20, 76 and 18, the
clusters nearest the register sync, the sequencer and the ring node (50 to
118 um). The stage applied it to release 1.3's routed database and routed
44 nets again in 106 s, with 0 router and 0 antenna violations. The router
also moved the wires of three neighbouring nets (47 nets differ in the
DEF). The project's equivalence checker then proved the ECO build's netlist
equal to the changed RTL in 13 s (``make eco-equiv``, 3,774 compare points),
on the first try. The changed paths kept their slack (the worst setup slack
at the 277 register pins that the nets reach, ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, 1.3
     - Setup, ECO
     - Hold, 1.3
     - Hold, ECO
   * - slow
     - 1.035
     - 1.022
     - 0.422
     - 0.544
   * - typical
     - 3.153
     - 3.154
     - 0.250
     - 0.322
   * - fast
     - 4.389
     - 4.389
     - 0.144
     - 0.189

``read_low_q[0]`` and ``read_low_q[1]`` lost 1.4 and 1.5 ns of their 8.6 ns
at the slow corner (20 ns clock). Through the 16 spares the worst slacks are
1.022 ns setup (slow) and 0.362 ns hold (fast). In the read-back of the
views, ``ring_in_frame``'s setup requirement rose from 1.569 to 2.248 ns
at the slow corner (slack 7.807 to 7.127 ns of 20), because the frame
signal now also reaches the ``ID`` decode through the data-high-byte net.
Every other port moved by at most 0.005 ns.

Masks
-----

``make eco-masks`` compared the two GDS: every placed cell and every cell
layout is release 1.3's, and nine masks changed (Metal1 to Metal5 and Via1
to Via4), by 12 to 197 polygons a layer. A trial that gave the touched
nets' global routes only Metal2 and Metal3 (the stage with
``set_routing_layers -signal Metal2-Metal3`` around the incremental global
route, 86 s, 0 violations) still changed Metal4 and Metal5: the detailed
router routes the rebuilt nets on every signal layer, and five of the
touched address bits already ran on Metal4. The trial was not kept.

Bench and sign-off
------------------

The patched bench adds the run ``start_check`` (11 runs, 18.9 s together in
Verilator under load, 13.5 s before). Two old expectations change with the
function:

* the ``faults`` run's START with ``SAVE_SET`` 13 now gets ``SET_INVALID`` at
  once, with the phase left IDLE; the run then writes 13 during TRAIN2 of a
  taken START and expects the stop at the end of TRAIN16;
* the four-state reset check reads ``ID`` as 0xE072, from its copy patched
  by ``eco/reset_x.patch``.

The first ``make eco-signoff`` gave SIGNOFF PASS for ``eqt_eco`` (31 checks,
the record compared against the rows of the earlier inverter-pair ECO, 17
of 17 items within 2%), with frozen (0 cells added, removed, resized or
moved, 47 nets rerouted), equiv, rtl, bench, mutants (26 of 30, 19 of 20)
and coverage among them. Every project check passed but the four-state
reset check, which still expected 0xE071; commit 4919a98 gives the ECO
build its own copy of that bench. The 13 mutants of the changed lines
(``make eco-mutants``, which runs ``start_check`` and ``faults`` on each)
are all caught.

.. code-block:: text

   [signoff]   SIGNOFF PASS eqt_eco: 31 passed; not applicable: rebuilt, levels, faults
   [signoff]   [reset_x] FAIL the testbench did not pass, see build/eco/eqt/checks/reset_x/reset_x.log
   ERROR: tests/reset_x/eqt_reset_x_tb.sv:227: register 0x00 read as 0xe072, expected 0xe071

Figures of the ECO build against release 1.3: setup +0.421 ns and hold
+0.052 ns (both unchanged), power 67.96 mW and 83.20 mW at full enable
duty (67.96 and 83.20), capture allowance 0.832 / 0.519 / 0.341 ns, IR drop
0.050% on VDD, Gray buses 1.348 / 0.146 ns, ``core_clk`` 1.704 / 0.127 ns,
spares 1.85% with 16 used (1.83% free), all unchanged.
