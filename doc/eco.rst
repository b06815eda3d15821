Metal-only changes
==================

A released eqt layout carries spare cells in its base layers (see the
plan, Spare cells), so that a late change can be made in metal alone. The
current release, 1.4, is such a change: layer revision 2 on the base layers
of release 1.3. This note describes that change at the gate level and then
says how a change is written, built and signed off. The spare cell map of
the hand-off (``eqt.spares.rpt``) lists every spare with its cell, cluster
and place, and marks each as free, used or a tie cell.

Layer revision 2
----------------

Revision 2 refuses a START whose ``SAVE_SET`` is outside 1 to 12 at the
command, and reads 0xE072 from ``ID`` (see the interface document, Commands
and Layer revisions). The frozen RTL and bench of release 1.3 stay in
``rtl/`` and ``tb/``. The change is kept as patches in ``eco/``:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``eco/rtl.patch``
     - The RTL change: the sequencer checks the core's copy of ``SAVE_SET``
       for START, and ``BLOCK_ID`` becomes 0xE072.
   * - ``eco/bench.patch``
     - The bench and reference model of revision 2, with the run
       ``start_check``.
   * - ``eco/design.patch``
     - The bench run ``start_check`` added to ``design.json``.
   * - ``eco/metal.tcl``
     - The connection edits on release 1.3's routed database.

``make eco-src`` copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/eco/src``, applies every ``eco/*.patch`` there and points the copy's
``design.json`` at it. It stops if a patch no longer applies. ``make
eco-synth`` synthesizes the copy for the equivalence checks.

To find the gates to change, ``make eco-diff`` compares release 1.3's final
netlist with the changed RTL. The proof fails at 47 compare points, and the
equivalence checker names the sequencer's net ``u_sequencer._0142_`` as a
point where one change mends the START part:

.. code-block:: text

   eco-diff: Found difference for PO: ring_out[0] (index 0)
   eco-diff: diagnosis: suspect: u_sequencer._2753_ (sg13g2_a21oi_1) net u_sequencer._0142_, should be the golden's _513_; a change here can mend all

That net is the base's refusal condition for a set outside 1 to 12, which
excludes START. It is 0 for every START, so the patch takes the new
condition (``SAVE_SET`` invalid) for START and the old net for every other
command. The ID part changes the two low bits of the ring node's read byte
(``read_low_q[1:0]``) when address 0 is read in the data-high byte. Nothing
in the base decodes address 0 alone, so the patch builds the decode from
spares.

The patch uses 16 of the 1,360 spare cells, in the clusters nearest the
logic that it changes:

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Cluster
     - Spares
     - Function
   * - 31
     - nor2, a21oi, nand2, a22oi, o21ai
     - ``SAVE_SET`` invalid, from the four ``save_set_q`` bits: zero, or 13
       and above. The a21oi has both AND inputs on one net and acts as a
       NOR; the a22oi keeps its B inputs tied low and acts as a NAND.
   * - 20
     - nand2, mux2
     - Not START, from the sequencer's two decode nets, and the new refusal
       condition, which drives the three loads of ``_0142_``.
   * - 76
     - nor2, a21oi, a22oi, nand2, o21ai
     - Address bits 0 to 5 zero, combined with the next stage.
   * - 18
     - a21oi, nor2, xor2, mux2
     - Address bit 6 zero in the data-high byte, the ID read, and the new
       data of ``read_low_q[0]`` (cleared) and ``read_low_q[1]`` (set).

The patch makes 16 nets and moves five loads: the three loads of
``u_sequencer._0142_`` to ``eco_set_refuse``, and the data pins of
``read_low_q[0]`` and ``read_low_q[1]`` to ``eco_id_low0`` and
``eco_id_low1``. The save-set bits, the seven address bits, the
data-high-byte net and the sequencer's START decode nets each gain a load.
The stage routes these 44 nets again (the tie nets of the used spares among
them), with no router or antenna violation, and the router also moved the
wires of three neighbouring nets.

The changed paths keep their slack. The table gives the worst slack, in ns,
of the register data pins that the 44 nets reach (277 pins) in run 019,
against the same pins in release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup
     - Setup, 1.3
     - Hold
     - Hold, 1.3
   * - slow
     - 1.022
     - 1.035
     - 0.544
     - 0.422
   * - typical
     - 3.154
     - 3.153
     - 0.322
     - 0.250
   * - fast
     - 4.389
     - 4.389
     - 0.189
     - 0.144

The ring node's two read bits lose the most, 1.5 ns of 8.6 ns at the slow
corner, on a 20 ns clock. The slack report
(``eqt.eco_metal.slack.rpt``, in the hand-off) also lists the worst setup
and hold slack through each used spare at every corner, and the stage fails
if any is below the repair margins (0.05 ns setup, 0.1 ns hold). Through the
16 spares the worst setup slack is 1.022 ns (slow corner, clusters 31 and
20, on ``core_clk``) and the worst hold slack 0.362 ns (fast corner, the
mux2 of cluster 18).

The GDS comparison (``eqt.masks.rpt``) finds every placed cell and every
cell layout as in release 1.3, so the base layers are kept. Nine masks
change: Metal1 to Metal5 and Via1 to Via4. The router needs every signal
layer for three reasons:

* The spares' pins are on Metal1, so each new connection changes Metal1 and
  Via1.
* The touched nets lose their wires and are routed again whole. Five of the
  seven address bits already ran on Metal4 to the ring node's read
  multiplexer, two of them also on Metal5.
* The long connections take Metal4: the save-set bits and
  ``eco_save_invalid`` between the register sync, cluster 31 and cluster 20
  (220 um), and the read-byte nets to cluster 18. The two nets from cluster
  76 to cluster 18 (about 150 um) and the data-high-byte net also take
  Metal5.

A trial that gave the touched nets' global routes only Metal2 and Metal3
still changed Metal4 and Metal5, because the detailed router routes the
rebuilt nets on every signal layer. TopVia1, TopMetal1, TopVia2 and
TopMetal2 are unchanged.

Writing a patch
---------------

A patch is a Tcl file of connection edits. It names instances and nets as
the base's final database does, and uses these commands:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Command
     - Effect
   * - ``eco_pin_net INSTANCE PIN``
     - returns the name of the net on a pin, so that a patch can find a net
       by the register that it feeds
   * - ``eco_new_net NAME``
     - makes a new net
   * - ``eco_connect INSTANCE PIN NET``
     - takes the pin off its tie cell or old net, and puts it on NET
   * - ``eco_disconnect INSTANCE PIN``
     - takes a pin off its net

Every net that a command touches is routed again, the tie nets of the used
spares among them. A spare that a patch uses loses its dont_touch, so that
its pins can be edited. A patch must not add, remove, move or resize a cell:
the stage compares every instance's cell, place, orientation and status
with the base's before and after routing, and stops on any difference.

To choose spares, take a cluster near the logic to be changed from the map,
and check the slack of the paths that the change lengthens on the base's
extracted timing. A change of function also needs its RTL and bench as
patches in ``eco/``, and ``make eco-diff`` to show where the base differs
from the changed RTL. ``flow/eqt/patches/spare_inverter_pairs.tcl`` is a
patch that keeps the function, kept as an example and for the stage's own
tests.

Building and signing off
------------------------

Run ``make eco-build`` (``ECO_PATCH`` names the patch, ``eco/metal.tcl`` by
default). It builds the base in ``build/eqt`` if it is not built, then writes
the ECO build in ``build/eco/eqt``:

#. The stage reads the base's final database and times it on its extracted
   wires.
#. It opens an incremental global route and applies the patch.
#. It removes the wires of the touched nets alone and routes them again,
   globally and in detail. The fill, the supply grid and every other net's
   wires are left as they are, apart from neighbours that the router moves.
#. It fails on a router violation, an antenna violation, a changed cell, a
   changed path below the repair margins at any corner, or a setup, hold,
   slew or capacitance miss on the extracted result.
#. It writes the slack report described above to
   ``build/eco/eqt/eco_metal/eqt.eco_metal.slack.rpt``.
#. The final database, DEF, netlist, GDS and views are then written as for
   the base.

``make eco-handoff`` writes the ECO build's reports and hand-off in
``build/eco/eqt/handoff``, with the mask comparison and the slack report,
and reads its views back as for the base. ``make eco-equiv`` proves the ECO
build's netlist equal to the changed RTL with the project's equivalence
checker.

``make signoff`` signs off the base and then the ECO build. The ECO build's
part (``make eco-signoff``) runs the whole sign-off of
``signoff/eqt_eco.toml`` in ``build/signoff/eqt_eco``, then the project's
layout checks, the spare map, the power count at full enable duty, the
changed paths and the masks. That configuration shares every setting and
limit of the base's. It reads the changed sources' ``design.json`` (bench
and model included), and compares the layout with the copy's synthesized
netlist (equiv) and RTL (rtl). Its frozen check compares the final layout
with release 1.3's final DEF. It keeps the base layers (the same cells,
fill included, in the same places), the pins and their order, the outline
and the clock trees, and the layers above the signal layers (TopVia1,
TopMetal1, TopVia2 and TopMetal2), which carry only the supply grid. The
record check compares the run's main figures with the rows of
``runs/signoff.csv`` named ``eqt_eco``: sign off a new ECO build once with
``make signoff SIGNOFF_ARGS=--record``, which writes them, and commit them
with the patch.

A change that connects a spare flip-flop to a clock tree changes that tree.
List the tree under the frozen check's ``except`` with the reason before
you sign off such a change.
