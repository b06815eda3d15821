Metal-only changes
==================

A released eqt layout carries spare cells in its base layers (see the
plan, Spare cells), so that a late change can be made in metal alone. This
note says how such a change is written, built and signed off, and how the
stage is proven on each new layout. The spare cell map of the hand-off
(``eqt.spares.rpt``) lists every spare with its cell, cluster and place,
and marks each as free, used or a tie cell.

Release 1.4 made layer revision 2 this way, with 16 spares on release 1.3's
layout (release commit 517a683, runs 019 and 020). From release 2.0 on,
revision 2 is in the RTL, the bench and ``design.json``, and its patches,
its metal patch and its sign-off configuration are no longer kept on the
main line. A later change of function in metal gets its own patches, named
after its revision.

Writing a patch
---------------

A patch is a Tcl file of connection edits on the base's final database. It
finds registers by their RTL names and spares by place, so that it does not
depend on the names that one layout gave its gates, and uses these commands:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Command
     - Effect
   * - ``eco_register NAME``
     - returns the one instance that synthesis made of an RTL register bit
       (``u_tx_history.symbols_q[15]``), and fails on none or several
   * - ``eco_nearest_spare CELL INSTANCE``
     - returns the free spare of that cell nearest to an instance; a spare
       is free while its inputs are on its cluster's tie net
   * - ``eco_inverter_pair INSTANCE PIN LABEL``
     - puts the two nearest free inverters ahead of a pin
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
patches in ``eco/`` that make applies to a copy, with a synthesis of that
copy for the equivalence checks, as release 1.4 had them.
``flow/eqt/patches/spare_inverter_pairs.tcl`` keeps the function and proves
the stage on each new layout.

Building and signing off
------------------------

Run ``make eco-build`` (``ECO_PATCH`` names the patch, the inverter pairs
by default). It builds the base in ``build/eqt`` if it is not built, then writes
the ECO build in ``build/eco/eqt``:

#. The stage reads the base's final database and times it on its extracted
   wires.
#. It opens an incremental global route and applies the patch.
#. It removes the wires of the touched nets alone and routes them again,
   globally and in detail. The fill, the supply grid and every other net's
   wires are left as they are, apart from neighbours that the router moves.
#. It fails on a router violation, an antenna violation, a changed cell, a
   changed path below the repair margins (0.05 ns setup, 0.1 ns hold) at
   any corner of either grade, or a setup, hold, slew or capacitance miss
   on the extracted result.
#. It writes the slack of the register pins that the touched nets reach,
   against the base, and of the paths through each used spare, in the
   160 MHz functional mode and in the 144 MHz one at every corner, to
   ``build/eco/eqt/eco_metal/eqt.eco_metal.slack.rpt``.
#. The final database, DEF, netlist, GDS and views are then written as for
   the base.

``make eco-handoff`` writes the ECO build's reports and hand-off in
``build/eco/eqt/handoff``, with the mask comparison and the slack report,
and reads its views back as for the base. ``make eco-equiv`` proves the ECO
build's netlist equal to the RTL with the project's equivalence checker.

``make eco-signoff`` runs the whole sign-off of ``signoff/eqt_keep.toml``
in ``build/signoff/eqt_keep``, then the project's layout checks, the spare
map, the power count at full enable duty, the changed paths and the masks.
That configuration shares every setting and limit of the base's, and
compares the layout with the base's synthesized netlist (equiv) and the RTL
(rtl), since the patch keeps the function. Its frozen check compares the
final layout with the base's final DEF. It keeps the base layers (the same
cells, fill included, in the same places), the pins and their order, the
outline and the clock trees, and the layers above the signal layers
(TopVia1, TopMetal1, TopVia2 and TopMetal2), which carry only the supply
grid. The record check compares the run's main figures with the rows of
``runs/signoff.csv`` named ``eqt_keep``: sign off a new ECO build once with
``SIGNOFF_ARGS=--record``, which writes them, and commit them with the
patch. ``make signoff`` signs off the base alone.

A change that connects a spare flip-flop to a clock tree changes that tree.
List the tree under the frozen check's ``except`` with the reason before
you sign off such a change.
