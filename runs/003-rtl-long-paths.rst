Long paths mended in the RTL
============================

Run: ``make synth place LANES=3`` before and after commit 61813fe, 4 threads,
in a scratch build folder. The "unrepaired" column comes from a placement
without scan stitching or timing repair; "after repair" is the place stage,
whose repair_design and repair_timing the flow gained at the same time.

The first placement (run 002) showed paths of 2 to 4 ns too long, each of them
one cycle doing two cycles' work. Each was split by a register where the
schedule had room, without moving any pass-level result: the error loop
stays at 7 cycles, and a side-by-side simulation of the old and new RTL gave
equal exports, ring bytes and status codes over four seeds.

.. list-table:: Slack in ns, before and after
   :header-rows: 1

   * - Path
     - Change
     - Unrepaired
     - After repair
   * - error to energy accumulator
     - square registered, sum split in two halves
     - −0.74 → +0.30
     - +0.51 → +0.65
   * - slot to search product
     - operands registered before the multiply
     - −3.87 → +0.83
     - +0.37 → +0.71
   * - SRAM capture to sequencer
     - alignment comparison registered
     - −2.90 → +1.71
     - +1.49 → +1.93
   * - write pointer synchronizer to slip counters
     - fill registered in the deskew unit
     - −2.05 → +1.62
     - +0.75 → +1.13
   * - accumulator to y and e
     - PAM-16 index from the accumulator, one difference per slicer mode
     - −1.32 → +0.11
     - +0.49 → +0.61
   * - correlator to magnitude sum
     - absolute values summed in one adder
     - −1.37 → +0.48
     - +0.52 → +0.65
   * - worst of the design
     -
     - −3.87 → −2.33
     - +0.14 → +0.17

The worst path after repair is now a lane's update step into the SRAM write
data pins (+0.17 ns). The 12x12 update multiply between two registers was
left as it is: it meets after repair (+0.66 ns), and splitting it would cost
about 290 flops.

The synthesis tool's own estimate still misses the period (−0.33 ns on the
default seed, between −0.33 and −1.14 over eight seeds), because it times
the whole design with wire estimates after building each path just to its
target. The placed figure is the one that counts, and it meets.

Cells: 59,881 → 59,441 at synthesis (registers 11,187 → 11,370), 69,641 →
68,932 placed with repair buffers.
