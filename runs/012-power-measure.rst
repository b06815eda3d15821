Power of release 1.1, measured
==============================

Read: the sign-off release run of run 011 (commit 0be414f, clean clone, 4
threads), whose power check simulated the bench's ``workload`` run on the final
netlist and computed power at the typical corner with the routed layout's
parasitics. No new layout was built for this record. The tables come from
``scripts/power_breakdown.py`` on that run's ``power/instances.tsv``, with its
``activity/activity.tcl`` for the SRAM enables (``make power-breakdown
POWER_RUN=...``); the script checked that the table sums to the report's
99.925 mW. The phase times come from the bench's log of the same run.

By class
--------

The sign-off figures of run 011, in mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Power
   * - macros (nine SRAMs)
     - 44.35
   * - sequential (register cells)
     - 28.91
   * - clock (tree buffers and gates)
     - 12.60
   * - combinational (the rest)
     - 14.06
   * - internal / switching / leakage
     - 82.44 / 17.46 / 0.02
   * - total
     - 99.92

By cell kind
------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Total mW
   * - SRAMs
     - 9
     - 44.25
     - 0.09
     - 44.35
   * - registers
     - 11,370
     - 27.30
     - 1.61
     - 28.92
   * - clock tree buffers
     - 4,032
     - 6.00
     - 6.36
     - 12.36
   * - combinational
     - 46,952
     - 3.93
     - 6.96
     - 10.89
   * - repair buffers
     - 6,022
     - 0.67
     - 2.40
     - 3.07
   * - clock gates
     - 329
     - 0.21
     - 0.01
     - 0.21
   * - hold buffers
     - 536
     - 0.07
     - 0.03
     - 0.10
   * - balancing chains
     - 28
     - 0.02
     - 0.01
     - 0.03
   * - reset trees / ``scan_en`` tree
     - 1,632 / 1,673
     - 0.00
     - 0.00
     - 0.002 / 0.001

Leakage is 0.02 mW in all. The ``core_clk`` tree takes 11.16 mW of the clock
trees' 12.36 (1,171 buffers, 829 of them sg13g2_buf_2 leaves at 5.13 mW);
the rx, ring and gated trees take the rest.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Unit (all four pairs where it repeats)
     - Registers
     - Combinational
     - Macros
     - Total mW
   * - tap processor banks (SRAM wrappers)
     - 0.00
     - 2.07
     - 44.24
     - 46.31
   * - tap processor lanes
     - 12.89
     - 6.29
     -
     - 19.18
   * - tap processor control and histories
     - 5.92
     - 1.99
     -
     - 8.00
   * - sequencer
     - 2.96
     - 0.02
     -
     - 2.98
   * - bulk-delay search
     - 1.75
     - 0.09
     -
     - 1.84
   * - elastic buffers
     - 1.58
     - 0.03
     -
     - 1.67
   * - deskew
     - 1.48
     - 0.08
     -
     - 1.57
   * - register handshake and ring node
     - 1.02
     - 0.03
     -
     - 1.10
   * - transmit history (without the search)
     - 0.45
     - 0.03
     - 0.11
     - 0.59
   * - export port
     - 0.52
     - 0.00
     -
     - 0.52
   * - clock trees, repair and hold buffers, scan and reset trees (no unit)
     -
     -
     -
     - 16.01

The largest register groups, all on the ungated ``core_clk``: the lanes'
coefficient delay lines (576 flops, 4.89 mW), filter products (336, 2.87),
update products (288, 2.52), operands (288, 2.50), the read capture flops
(256, 2.14) and the accumulators (144, 0.98); in the search the best
magnitudes (136, 0.82), products and magnitudes (85, 0.51); in the
sequencer the onsets and energies (128, 0.75) and the pass settings; in the
deskew unit the start symbols and kept samples (160, 0.87). A register that
holds its value on the free clock costs about 5.9 uW here, nearly all of it
its clock pin.

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - SRAM
     - Power mW
     - Read enable duty
     - Write enable duty
     - Duty the function needs, read / write
   * - pair 0 bank 0
     - 5.572
     - 0.9457
     - 0.6473
     - 0.750 / up to 0.647
   * - pair 0 bank 1
     - 5.481
     - 0.9457
     - 0.6473
     - 0.750 / up to 0.647
   * - pair 1 bank 0
     - 5.568
     - 0.9457
     - 0.6473
     - 0.750 / up to 0.647
   * - pair 1 bank 1
     - 5.478
     - 0.9457
     - 0.6473
     - 0.750 / up to 0.647
   * - pair 2 bank 0
     - 5.583
     - 0.9457
     - 0.6473
     - 0.750 / up to 0.647
   * - pair 2 bank 1
     - 5.496
     - 0.9457
     - 0.6473
     - 0.750 / up to 0.647
   * - pair 3 bank 0
     - 5.579
     - 0.9457
     - 0.6473
     - 0.750 / up to 0.647
   * - pair 3 bank 1
     - 5.482
     - 0.9457
     - 0.6473
     - 0.750 / up to 0.647
   * - transmit history
     - 0.110
     - 0.2057
     - 0.0499
     - not analysed, at 0.11 mW

The needed write duty is that of the schedule less every write whose steps
are all zero, which the workload alone can tell (runs 013 and 014 measure it
at 0.353 to 0.436).

The views charge 26.0 pJ a read and 33.4 pJ a write at the clock edge at the
typical corner, and nothing for an edge with both enables low. The banks read
in slots 0 to 18 of every pass that is not a copy (IDLE, INIT, SEARCH and
DESKEW too), and write in the adapting passes.

What the function needs: the filter output is used only in NEXT, ALIGN,
TRAIN2 and TRAIN16, which are 79.0% of the workload, so the reads that it
needs have a duty of 0.750 (19 of 20 slots of those passes); the rest
of duty (0.195) reads coefficients whose products nothing uses. The writes follow the
adapting passes exactly (NEXT writes 9 groups of 20 slots, the training
phases 19): the schedule's duty is 0.647, and only a write whose steps are
all zero, which leaves the word as it is, is not needed.

The power check counts an SRAM's clock energy at the state of its enables,
which it takes from each pin's duty as if the pins were independent, while
each port's memory and read (or write) enables are one net. It therefore
counts an access at the square of the duty: 0.894 of the read energy for a
duty of 0.946, and 0.419 of the write energy for 0.647. The banks' 5.5 mW is
that figure; at the duty itself the access energy alone comes to 6.7 mW a
bank. Counted so, with ``make power-breakdown`` as it stands at run 015, the
block draws 110.7 mW.

The workload's phases
---------------------

From the bench's log of the run (the pass numbers are the bench's):

.. list-table::
   :header-rows: 1

   * - Phase
     - Time (us)
     - Share
     - Filter output used
   * - reset and IDLE before START
     - 15.54
     - 5.2%
     - no
   * - INIT
     - 2.24
     - 0.8%
     - no
   * - SEARCH (256 passes)
     - 35.56
     - 11.9%
     - no
   * - NEXT (383)
     - 53.20
     - 17.9%
     - yes
   * - ALIGN
     - 4.20
     - 1.4%
     - yes (onsets)
   * - DESKEW
     - 4.20
     - 1.4%
     - no
   * - TRAIN2 (512)
     - 71.12
     - 23.9%
     - yes
   * - TRAIN16 (768)
     - 106.68
     - 35.8%
     - yes
   * - SAVE and EXPORT
     - 1.68
     - 0.6%
     - no (copies)
   * - IDLE after EXPORT
     - 3.46
     - 1.2%
     - no
   * - whole run
     - 297.88
     -
     -

What toggles without use, read from the RTL against these times:

* the banks' reads, capture flops, filter operands and products and the
  accumulator in IDLE, INIT, SEARCH and DESKEW (20.5% of the run), and the
  capture flops and filter registers in slot 19 of every pass;
* the update operands, products and coefficient delays of every lane in
  every cycle, where only the groups that are written use them: none outside
  NEXT, TRAIN2 and TRAIN16, and only the nine NEXT groups in NEXT;
* the search's operand, product, magnitude and best registers (a free-running
  clock with an enable) outside the four slots of a SEARCH pass that use them,
  which is all the run but 2.4% of its cycles;
* the sequencer's onsets and energies, pass settings and length compare, and
  the deskew unit's start symbols and kept samples, each loaded in one or two
  slots of a pass or a phase and clocked in every cycle.

Causes and the order of the work
--------------------------------

The macros are the largest class, and a fifth of their reads serve no
output; the clock pins of registers that hold their data are the next (the
lanes' update half most of the time, the search, sequencer and deskew
registers nearly always). Both are fixed at their cause in the RTL: the banks
read only in the phases that use the filter output and leave out zero-step
writes, and clock gates hold still the register groups above. The clock
trees' own structure (leaf clusters of 8 at the kit's fanout limit, sg13g2_buf_2
leaves) was left as it is: its power follows the registers it drives, and
gating removes the leaves below each gate from the free clock. Repair and hold
buffers (3.2 mW) and wires follow placement and were not a first target.
Runs 013 and 014 record the changes and what they gave.
