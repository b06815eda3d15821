Release bars on the layout of run 005
=====================================

Run: ``signoff run signoff/eqt.toml --release -j 8 --out
build/signoff-release-005`` at commit eacca79, with the outline goal of the
limits file (``die_area_um2`` at most 3,712,045 um2) copied in, on the
routed layout of run 005 (built at 5915dfd). It took 37 minutes.

The release bars passed on that layout with nothing open:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2159 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 2240 s
           note: survivor 0 (all): rtl/eqt_tap_proc.sv:538 ...
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eqt: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release fails on anything open, so this run has no failure to burn down.
What it reports instead is a list of notes, each a part of the design that a
check leaves out or estimates. They fall into these classes, and each was
taken to its cause:

.. list-table::
   :header-rows: 1

   * - Class (checks)
     - Note
     - What followed
   * - surviving mutants (mutants)
     - three of the draw over all modules and one of the control draw
     - each answered by a better bench test or a proof; see the README's
       test section
   * - scan left out of the proofs (equiv, rtl)
     - compared with ``scan_en`` at 0, ``scan_out`` not compared
     - the scan shift check simulates every chain on the final netlist
   * - partial proof (rtl)
     - 635 of 36,804 compare points rest on 20,000 random cycles (the error
       squares of the tap processors)
     - ``make equiv-final`` now proves the final layout's netlist equal to
       the RTL with the equivalence tool, and ``make signoff`` runs it
   * - one RC corner (corners)
     - the platform's extraction rules are nominal, so maximum and minimum RC
       are its capacitance times 1.12 and 0.88
     - left as it is; the kit's own min, nom and max rules read 2.2 to 2.8
       times the platform's capacitance and are not used
   * - ideal supplies (ir)
     - drop computed with ideal sources at the 71 TopMetal1 pin shapes of each
       net
     - the chip's share is stated in the integration notes
   * - exceptions inside one clock (exceptions)
     - the shift-mode hold exception at the crossing endpoints
     - structural proof from run 004, held by the scan shift check
   * - glitch power (power)
     - activity from a run without cell delays
     - left as it is
   * - extra rules and density (drc)
     - the kit's extra rules are not run for a release of over 10,000 cells,
       and density is not checked
     - density run once, below

Density was run once on the same layout with a scratch configuration that
adds ``[decks] density = true`` (``signoff run --only drc``, 40 minutes). It
fails 12 rules, every one a minimum density, because the block carries no
metal or active fill:

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 2384 s
           fail rule/AFil.g: Min. global Activ density [%]: 35.00.
           fail rule/M1.j: Min. global Metal1 density [%]: 35.00.
           fail rule/M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
                800.0 x 800.0 um2 chip area [%]: 25.00 (18 windows)
           ... the same for Metal2 to Metal5 and TopMetal1, and TM2.c, Min.
           global TopMetal2 density [%]: 25.00

TopMetal2 belongs to the chip, and the global rules are judged on the whole
die, so fill and its density check are left to the chip; the integration
notes say so. The sign-off configuration keeps density out, as the kit's
default run does.
