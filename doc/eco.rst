Metal-only changes
==================

A released eqt layout carries spare cells in its base layers (see the
plan, Spare cells), so that a late change can be made in metal alone. This
note says how such a change is written, built and signed off. The spare cell
map of the hand-off (``eqt.spares.rpt``) lists every spare with its cell,
cluster and place, and marks each as free, used or a tie cell.

Writing a patch
---------------

A patch is a Tcl file of connection edits, kept under
``flow/eqt/patches/``. It names instances and nets as the base's final
database does, and uses these commands:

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
extracted timing.

Building and signing off
------------------------

Run ``make eco-build ECO_PATCH=flow/eqt/patches/NAME.tcl``. It builds the
base in ``build/eqt`` if it is not built, then writes the ECO build in
``build/eco/eqt``:

#. The stage reads the base's final database and times it on its extracted
   wires.
#. It opens an incremental global route and applies the patch.
#. It removes the wires of the touched nets alone and routes them again,
   globally and in detail. The fill, the supply grid and every other net's
   wires are left as they are.
#. It fails on a router violation, an antenna violation, a changed cell, or
   a setup, hold, slew or capacitance miss on the extracted result.
#. It writes the setup slack at the slow corner and the hold slack at the
   fast corner of every register data pin that the touched nets reach,
   beside the base's, to ``build/eco/eqt/eco_metal/eqt.eco_metal.slack.rpt``.
#. The final database, DEF, netlist, GDS and hand-off views are then
   written as for the base.

``make eco-signoff`` runs the whole sign-off of ``signoff/eqt_eco.toml`` on
the ECO build, in ``build/signoff/eco``. That configuration shares every
setting of the base's and adds a frozen check against the base's final
DEF. It keeps the base layers (the same cells, fill included, in the same
places), the pins and their order, the outline and the clock trees, and
holds TopMetal1 and TopVia1, which carry only the supply grid, unchanged.
Equivalence is proved against the base's synthesized netlist, so a patch
that keeps the function passes it. The record check compares the run's main
figures with the rows of ``runs/signoff.csv`` named ``eqt_eco``: sign off a
new ECO build once with ``make eco-signoff SIGNOFF_ARGS=--record``, which
writes them, and commit them with the patch. A functional change needs its new RTL
and netlist named in the configuration instead.

A change that connects a spare flip-flop to a clock tree changes that tree.
List the tree under the frozen check's ``except`` with the reason before
you sign off such a change.
