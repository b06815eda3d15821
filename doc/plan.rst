Arkansas-EQT specification
==========================

Arkansas-EQT is the training engine of a four-pair long-reach Ethernet
extender. The chip carries a 100 Mb/s E-Line service over four legacy copper
pairs with PAM-16 at 7.2 MBd per pair, and the remote end loop-times to the
local one. During cold-start the engine adapts, for every pair, a T/2-spaced
feedforward equalizer (FFE), a decision-feedback filter (DFE) and three NEXT
cancellers by joint LMS. It then exports the converged coefficients to the
showtime filters.

The block ``eqt`` is flat, in IHP SG13G2, with nine two-port SRAMs and a
144 MHz core clock. From release 2.0 one layout is also rated at 160 MHz for
an 8.0 MBd line rate on shorter loops (see Speed grades). The ports and registers are in the interface document
(Arkansas-EQT interface). This document gives the function, the number
formats, the schedule, the memories, the clocks and the floorplan.

Rates and sizes
---------------

One symbol lasts exactly 20 core cycles (6.944 ns each, 6.25 ns in the
160 MHz grade), and two 12-bit
samples arrive per symbol on the pair's ``rx_clk``. A pass is the 20 cycles
of one symbol, slots 0 to 19.

Each pair has ``LANES`` multiply lanes. The first synthesis counted 70,243
cells with four lanes and 59,881 with three, and the sizing rule takes the
count nearer the estimate of 31,000, so this design has three lanes (the
parameter also builds with four). A pair has 6·LANES FFE taps on samples,
4·LANES DFE taps on its own past decisions and 3·LANES NEXT taps on each of
the other three pairs' transmit symbols, 19·LANES taps in all (57). Taps are
read in 19 groups of LANES taps, one group per slot.

.. list-table:: Tap groups
   :header-rows: 1

   * - Group g
     - Taps of lane l
   * - 0 to 5
     - FFE tap i = LANES·g + l
   * - 6 to 9
     - DFE tap j = LANES·(g − 6) + l
   * - 10 to 18
     - NEXT tap k = LANES·m + l of aggressor a, with g = 10 + 3a + m

The aggressors of pair P are the other three pairs in increasing order, so
aggressor a of pair 1 is pair 0, 2 and 3 for a = 0, 1 and 2.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - sample s
     - 12-bit two's complement
   * - symbol level
     - a PAM-16 index q (0 to 15) stands for (2q − 15)·128, so −1920 to 1920
   * - decision d, regressor of a DFE or NEXT tap
     - 12-bit two's complement, in symbol levels
   * - coefficient c
     - 16-bit two's complement, 1.0 = 2^14
   * - accumulator
     - 36-bit two's complement, exact
   * - filter output y
     - 16-bit two's complement
   * - error e
     - 12-bit two's complement
   * - step shift mu
     - 5-bit unsigned, per tap class and phase

Here sat_N(v) limits v to the range of an N-bit two's-complement number and
v >>> k is an arithmetic shift right (rounding towards minus infinity).

Filter, slicer and error
~~~~~~~~~~~~~~~~~~~~~~~~

For symbol n of pair P, with C_n the coefficient values that pass n reads and
X_n the regressors of symbol n:

* acc(n) = sum over all taps of C_n[i]·X_n[i], exact
* y(n) = sat_16((acc(n) + 2^13) >>> 14)
* d(n) = slicer(y(n)) in the slicer mode of pass n
* e(n) = sat_12(y(n) − d(n))

The slicer modes are:

* zero: d = 0
* PAM-2: d = +L if y ≥ 0, else −L, with L = ``PAM2_LEVEL``
* PAM-16: q = min(15, max(0, (y + 2048) >>> 8)), d = (2q − 15)·128

Update
~~~~~~

Pass n reads every coefficient once, and writes back, for each tap class
that pass n adapts, c ← sat_16(c − r) with p = e(n − 1)·U_n[i] (24-bit
product, with the update regressors U_n below) and r = (p + 2^(mu − 1)) >>> mu, or r = p when mu = 0. Port B writes a
group only when pass n adapts its class, so C_(n+1) =
update(C_n, e(n − 1), U_n). This is LMS with one symbol of update delay:
the filter sum of pass n uses the coefficients before the update that pass n
applies.

Regressors
~~~~~~~~~~

* FFE tap i: X_n[i] = h_n[i], where h_n is the pair's sample history during
  pass n, newest sample first. The samples that the pair reads in a pass enter
  the history at the end of that pass's slots 12 and 13, so h_n holds the
  samples read up to pass n − 1. In steady reading (two samples a pass) h_n[0]
  and h_n[1] are the two samples read in pass n − 1, the later one first.
  A pass that reads no sample leaves the history unchanged, and a pass that
  reads four samples enters only the last two.
* DFE tap j: X_n[j] = d(n − 1 − j).
* NEXT tap k of aggressor pair q: X_n[k] = w_n[k] for that aggressor, where
  w_n[0] = level(t_q(n − D_P(n))) is the word that pass n read from the
  transmit history with the window start D_P(n) in force in pass n, and
  w_n[k] = w_(n−k)[0].

The update of pass n uses the update regressors U_n: h_n[i + 2] for FFE tap
i, d(n − 2 − j) for DFE tap j and w_n[k + 1] for NEXT tap k. While the pair
reads two samples in every pass, which holds in every adapting phase, U_n
equals X_(n−1). So the sample history holds 6·LANES + 2 samples, the decision
history 4·LANES + 1 decisions and each window 3·LANES + 1 words.

The histories and the window are reset to zero by ``rst_n``. The sample
history is also cleared by a pair restart.

Schedule and pipeline
---------------------

All four tap processors follow one schedule. Group g is read on port A in
slot g (the SRAM latches the address at the rising edge that ends slot g).
Relative to that edge R:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - R
     - port A latches the address of group g
   * - R+1
     - read data captured in a flop at the SRAM pins
   * - R+2
     - filter products C·X registered (filter regressors of group g)
   * - R+3
     - lane sum added into the accumulator
   * - R+4
     - (group 18 only) y, d and e registered; the decision enters the DFE history
   * - R+5
     - (group 18 only) one copy of e registered per lane
   * - g+4
     - update products e·X registered for group g (update regressors of group g)
   * - g+5
     - the updated word of group g and its zero-step flags registered in the
       write register
   * - g+6
     - port B latches the updated word of group g

For group 18, R+4 is the edge that ends slot 2 of the next pass, so the error
of symbol n is in the lane copies from the end of slot 3 of pass n+1, in time
for the update product of group 0 at the end of slot 4. The loop latency,
from the last coefficient read of a symbol (end of slot 18) to the first
write that uses its error (end of slot 6 of the next pass), is 8 core cycles,
the limit. The coefficient read at R+1 waits four cycles in a per-lane delay
line to meet its update product.

The write register spends the loop's one spare cycle (releases 1.0 to 1.4
wrote at g+5, 7 cycles) on the path from the step shift through the
subtraction and saturation to the bank, which no longer carries the SRAM's
0.8 ns write setup or the hold delay on its data pins (see Speed grades).

Every group is written six slots after its read and fourteen slots before the
next pass reads it, so the two ports of a bank never meet on one address.
The writes of groups 14 to 18 land in slots 0 to 4 of the next pass. A SAVE
or RESTORE starts in slot 4 and uses port B only from its third cycle, so the
scheduled write of group 18 in that slot still lands, and a scheduled write
gives way only to a copy's own port B write. INIT starts in slot 0 after a
pass that writes nothing.

Port A reads the groups only in the passes whose filter output is used: NEXT,
TRAIN2 and TRAIN16, whose error adapts the taps (and in the training phases
gives the energy), and ALIGN, whose y gives the onsets. IDLE, INIT, SEARCH and
DESKEW read no coefficient group. Readbacks and copies still read port A in
any phase.

The y, d and e register and the decision history still take the end of slot 2
of every pass, and the lane copies of e the end of slot 3. After a pass
without group reads, y and e are not defined. Nothing uses them, because the
onsets, the energy blocks and the updates use only the errors of passes that
read, and d is zero in those phases, whose slicer gives zero decisions.

A scheduled write whose rounded steps are all zero is left out, because it
would write the word that the bank already holds. A half-word without a lane
holds zero and counts as unchanged, and a nonzero step into a saturated
coefficient is still written.

Three clock gates follow the schedule (see Power):

* the capture flops at the bank pins take the edge after any port A read,
  whether a group, a readback or a copy started it;
* the filter operands, filter products and accumulator take the three edges
  after any port A read;
* the update operands, update products and coefficient delays take the edges
  R+2 to R+4 of a group that its pass writes, by the class enables latched
  with the pass (the zero-step test decides only the write itself).

In each slot every lane multiplies the filter regressor of the group read two
slots earlier and the update regressor of the group read four slots earlier,
so each lane reads its histories through two multiplexers. In slot 8, for
example, the filter uses DFE group 0 (group 6) and the update FFE group 4.

History timing
~~~~~~~~~~~~~~

* Samples: the two samples of pass m are read in slots 10 and 11 and enter the
  sample history at the ends of slots 12 and 13 (13 and 14 in a release pass,
  which reads in slots 10 to 13), after the last FFE update product of pass m
  (end of slot 9) and before the first FFE filter product of pass m+1 (end of
  slot 2).
* Decisions: d(n) enters the decision history at the end of slot 2 of pass
  n+1, before the first DFE filter product (end of slot 8).
* Window: pass n reads its window word in slots 3 to 6 (pair 0 to 3), captures
  it at the pins one slot later, and it enters the window at the end of slots
  5 to 8, after the last NEXT update
  product of pass n−1 (end of slot 2) and before the first NEXT filter
  product of pass n (end of slot 12).

Which samples a pass reads when an idle strobe cuts it short (a phase change
in IDLE) is left free, because the histories are refilled before they are
used.

Per-pass settings
~~~~~~~~~~~~~~~~~

A pass is not a pipeline boundary: symbol n is sliced in slot 2 of pass n+1,
and the last five writes of pass n land in slots 0 to 4 of pass n+1. The
sequencer therefore latches, at slot 0 of every pass, the phase, the slicer
mode, the step shifts and the adapt enables, and these travel with that pass:
the slicer of y(n) uses the mode of pass n, and every write of pass n uses the
step shifts and enables of pass n. Control-register writes are staged and only
the slot-0 latch takes them.

Pass n adapts a tap class when its phase adapts that class and pass n−1 was
in the same phase. The first pass of a phase therefore writes no update,
because the error that it would apply belongs to the previous phase.

.. list-table:: Phase settings
   :header-rows: 1

   * - Phase
     - Slicer
     - Adapts (step shift)
   * - NEXT
     - zero
     - NEXT taps (``MU_NEXT``)
   * - TRAIN2
     - PAM-2
     - all taps (``MU_TRAIN2``)
   * - TRAIN16
     - PAM-16
     - all taps (``MU_TRAIN16``)
   * - others
     - zero
     - nothing

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``g_pair[P].u_tap_proc.u_bank0``, ``.u_bank1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - set s (0 live, 1 to 12 saved) at word 19·s + g; bank 0 holds lane 0 in
       [15:0] and lane 1 in [31:16], bank 1 lanes 2 and 3 (with three lanes,
       lane 2 and a zero half-word). Words 247 to 252 hold set alignments.
   * - ``u_tx_history.u_sram``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - word n mod 256 holds t(n), pair 0 in bits 3:0

Port A of every SRAM only reads and port B only writes. The alignment of saved
set s (the window start in force in [7:0], D_P + k_P after DESKEW, and the
deskew k_P in [11:8]) is kept in bank 0 of its pair at word 246 + s for s = 1
to 6 and in bank 1 at word 240 + s for s = 7 to 12.

The SRAM read takes about 5.3 ns of the 6.944 ns period at the slow corner,
so every read data bit is captured by a flop placed at its pin. Hold into the
SRAM inputs is up to 1.0 ns at the slow corner, so the flow adds hold delay on
every driven address, data and control pin. The SRAMs have no view at
fast_1p32V_m40C; the fast corner uses the cells at −40 C with the SRAMs'
fast_1p32V_m55C view.

Transmit history
~~~~~~~~~~~~~~~~

In pass n the writer writes t(n) at the end of slot 2 on port B. Port A reads
pair P's window word n − D_P (mod 256) in slot 3 + P, and the search word
n − δ in slot 7. A window start of zero therefore reads the word written in the
same pass.

Cold-start sequence
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Phase
     - Remote end
     - Work
     - Ends
   * - IDLE
     - any
     - nothing adapts, no coefficient group is read
     - a command
   * - INIT
     - any
     - releases old holds, writes set 0, waits for the buffers
     - all pairs reading, then 20 passes
   * - SEARCH
     - quiet
     - bulk-delay search
     - (``SEARCH_LAST`` + 1)·``SEARCH_LEN`` passes
   * - NEXT
     - quiet
     - NEXT taps adapt, FFE at its main tap, target zero
     - ``NEXT_LEN`` passes
   * - ALIGN
     - sends
     - onset detection, nothing adapts
     - all onsets, or time-out
   * - DESKEW
     - sends
     - holds the early pairs, refills the histories
     - 32 passes
   * - TRAIN2
     - PAM-2
     - all taps, two-level slicer
     - ``TRAIN2_LEN`` passes or energy
   * - TRAIN16
     - PAM-16
     - all taps, sixteen-level slicer
     - ``TRAIN16_LEN`` passes or energy
   * - SAVE
     - any
     - copies set 0 to ``SAVE_SET``
     - copy done
   * - EXPORT
     - any
     - streams ``SAVE_SET``
     - export done

Phase changes take effect at slot 0. A phase of length L that starts in pass
p0 covers passes p0 to p0 + L − 1. The slot-0 latch of every pass takes the
length registers, so a length (or ``ALIGN_TIMEOUT``) written at or below the
passes already done in the phase ends the phase with the pass whose slot-0
latch takes it.

INIT
~~~~

START is taken only in IDLE and only with a ``SAVE_SET`` of 1 to 12. A START
with any other ``SAVE_SET`` is refused with ``SET_INVALID`` in the pass of the
command, because a run that cannot save its result would otherwise train
through TRAIN16 (over 36,000 symbols, about 5 ms, at the reset lengths) before
it fails. The check reads the core's copy of ``SAVE_SET`` in the cycle in
which the command arrives, which already holds every control write taken
before it (control writes and commands reach the core one at a time, in ring
order). Layer revision 1 lacks this check (see `Layer revisions`_). The first INIT pass is the first pass that
begins after the command reaches the core, and its symbol number is
``START_SYM``. In that pass every pair with held passes not yet released
starts to release them: each INIT pass reads four samples (slots 10 to 13),
keeps the last two and releases one held pass, until none is left. The deskew
unit keeps that count per pair: a held DESKEW pass adds one and a release pass
takes one, both when slot 9 chooses the pass's reads, and only a restart of
the pair clears it. A stop in DESKEW (ABORT, ``STROBE``, ``EB_SLIP`` or
``PAIR_RESTART`` of another pair) ends the hold with the passes held so far,
and a stop in INIT ends the release with the rest still counted, so the next
INIT releases exactly what the buffers still hold. The deskew and the window
start of every pair are then set to zero, and the alignment is marked
invalid. In slots 0 to 18 of the first INIT pass port B
writes set 0 of every bank: zero in every tap except the FFE main tap
(``MAIN_TAP``), which gets ``MAIN_VALUE``.

Let p_r be the first INIT pass that begins with every pair reading (its first
samples read in an earlier pass) and no release running. INIT ends after pass
p_r + 19, so the first SEARCH pass is p_r + 20. After a memory self-test it is
the later of p_r + 20 and the second pass after the one that writes the 256th
symbol after the test (m + 257 when every pass from m on has its strobe; a pass
without a strobe writes nothing), where m is the first pass whose symbols the
transmit history writes after the test. The first SEARCH pass is
``SEARCH_SYM``. If a pair is still not reading 64 passes after START, the
sequence stops with ``RX_NOT_READY``.

SEARCH
~~~~~~

The search takes trial delays δ = 0, 1, ... ``SEARCH_LAST`` (at most 230), each
for ``SEARCH_LEN`` passes. For each pass n of trial δ it adds
h_n[0]·level(t_q(n − δ)) into the correlator of pair P and aggressor q (12
correlators of 32 bits), where h_n[0] is the newest sample of pass n.
At the end of the trial the magnitude sum M_P(δ) = sum over the three
aggressors of \|correlator\| is compared with the best so far (a strictly larger
value wins, so the first maximum is kept) and the correlators clear.

After the last trial, D_P = min(230, max(0, best_P − ``SEARCH_LEAD``)). The
new window start is used from the first NEXT pass on. The limit of 230 leaves
room for the 13-word window and 13 symbols of deskew in the 256-word history.

The search correlates the newest sample, while the filter output sees the echo
through the FFE main tap, ``MAIN_TAP``/2 symbols later. NEXT window word k
therefore meets the echo k − ``SEARCH_LEAD`` − ``MAIN_TAP``/2 symbols after
the delay that the search found, and only 3·LANES − ``SEARCH_LEAD`` −
``MAIN_TAP``/2 window words lie at or after it (3 at the reset values).
Choose ``SEARCH_LEAD`` and ``MAIN_TAP`` so that these words cover the echo.

ALIGN and DESKEW
~~~~~~~~~~~~~~~~

In ALIGN, pair P's onset is the first symbol n of the phase with \|y(n)\| >
``ONSET_THR``. ``ONSET`` holds n − p0, with p0 the first ALIGN pass. The onsets
of y(n) are evaluated in slot 3 of pass n+1. When every pair has its onset
after the evaluation in pass n+1, the skew is the largest onset less the
smallest. A skew above 13 stops the sequence with ``SKEW``. Otherwise pass
n+2 is the first DESKEW pass: each pair gets k_P = (largest onset) − (its
onset), reads no samples in its first k_P DESKEW passes, and adds k_P to its
window start from pass n+2 on. If ``ALIGN_TIMEOUT`` passes of ALIGN end
without all onsets (the last evaluation is the one in the last ALIGN pass),
the sequence stops with ``ONSET_TIMEOUT``.

DESKEW lasts 32 passes, which covers a hold of 13 symbols, the 26 samples of
the FFE span, the 13 window words and the 17 decisions. The alignment is then
marked valid.

Training phases
~~~~~~~~~~~~~~~

TRAIN2 and TRAIN16 end after their length, or early on error energy. The
energy of pair P over block b of a phase that started in pass p0 is E_P(b),
the sum of e(n)² for n = p0 + 64b to p0 + 64b + 63, and the register shows
E_P(b) >>> 14 (saturated to 16 bits). It is evaluated in pass p0 + 64b + 64.
When ``ENERGY_THR`` is not zero and every pair's value is below it, the next
pass, p0 + 64b + 65, starts the next phase.

SAVE and EXPORT
~~~~~~~~~~~~~~~

After TRAIN16, SAVE copies set 0 to set ``SAVE_SET`` with its alignment, sets
its valid bit, and EXPORT streams it; the phase then returns to IDLE with
``DONE``. The end of TRAIN16 checks the ``SAVE_SET`` value latched for the
last TRAIN16 pass, and SAVE, the valid bit and EXPORT use that value, so a
later write does not change the run. A value outside 1 to 12 there, written
during the run, stops the sequence with ``SET_INVALID`` instead.

The SAVE, RESTORE and EXPORT commands run the same copies from IDLE. A copy
starts in slot 4 of its first pass, after the last writes of the previous
pass, and then uses both ports of every bank. SAVE copies 19 words of every
bank and the alignment word; RESTORE copies set s back to set 0 after checking
that the set is valid and that its alignment equals the current one; EXPORT
reads 156 words. The filter output is not used while a copy runs. SAVE and
RESTORE last two passes each (the copy of 22 cycles from slot 4 ends in the
second pass), and EXPORT nine passes (its 156 words from slot 4 of the first
pass, with the east port registers, end in the eighth), so a training run is
idle again eleven passes after its last TRAIN16 pass.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 6.944 ns (6.25 ns in the 160 MHz grade)
     - the chip synthesizer
   * - ``rx_clk0`` to ``rx_clk3``
     - 69.44 ns (62.5 ns in the 160 MHz grade)
     - each pair's timing recovery, asynchronous
   * - ``ring_clk``
     - 20 ns
     - the management controller, asynchronous
   * - ``scan_clk`` (modes ``scan_shift`` and ``scan_capture``)
     - 40 ns
     - on all six clock ports

The rx clocks are frequency-locked to ``core_clk`` through loop timing, but
their phase wanders by up to plus or minus 4 samples. A buffer can start
anywhere in its wander, so its fill later moves 8 samples either way from its
start. The measured skew also contains the wander difference at start (up to
8 samples) and the release spread, so 8 symbols of line skew can measure as
12.5 symbols. Each buffer starts reading at a fill of 16 and accepts a deskew
of up to 13 symbols (26 samples), so its fill stays between 16 − 8 − 3 = 5 and
16 + 26 + 8 + 3 = 53 of its 64 entries, where 3 covers the two-sample read
and the synchronizer lag.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - buffer write pointer to the core, read pointer to the rx domain
     - 7-bit Gray pointers, a two-flop ``eqt_sync`` per bit, at most 6.0 ns from
       the source flop to the first synchronizer flop and 1.0 ns of skew
       between the bits of a bus
   * - buffer words into the core
     - held data, qualified by the synchronized write pointer
   * - ring control writes to the core, status snapshots to the ring
     - toggle handshakes through ``eqt_sync``, data held while the toggle
       crosses
   * - pair ready and core ready flags
     - ``eqt_sync``
   * - ``rst_n`` into each of the six domains
     - ``eqt_reset_sync``: asynchronous assert, release at the second edge,
       bypassed by ``test_mode``

A pair restart resets both sides of the pair's buffer: the core side clears its
read logic and holds the rx domain's reset input low until the pair's ready
flag, synchronized into the core, has fallen. The request reaches the pair
within four core cycles of its arrival in the core, the ready flag falls two
core cycles after the rx reset input, and the hold ends on the next cycle
with the flag low and at least three cycles held; without an rx clock the
flag still falls, and the hold ends after 32 cycles at most. While
``test_mode`` is 1, every domain's reset is ``rst_n`` alone and the restart
bits are gated off, so that shifting cannot fire them.

Clock trees
~~~~~~~~~~~

Each clock port drives its own tree, built after placement from buffers and
inverters with leaf clusters of at most eight sinks (the cell library's
fanout limit), clusters at most 60 um across and a skew bound of 0.25 ns.
The trees are not joined, and in the functional mode every path between them
is a crossing.

In scan capture one clock drives all six ports, and a path from an early tree
into a later one fails hold by the difference. So the trees are balanced to
one latency: once they are built, each tree that reaches its registers
earlier than the latest one gets a chain of buffers between its port and its
root, added one at a time until its registers' mean latency at the slow
corner is nearest the latest tree's (the core's). Buffers on the crossing
paths cover only what balancing leaves. The rx trees' insertion thereby
rises from about 1 ns to the core's; the sample inputs, timed from the clock
pin with 1.0 ns of hold, take hold delay on their data side instead, from the
38 ns that their setup leaves.

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Sinks
     - Where it stands
   * - ``core_clk``
     - north edge, centre
     - 7,378 flops and the nine SRAMs' clock pins
     - the whole core; the bank SRAMs' clock pins lead the registers'
       middle arrival, so that the read path keeps its capture time
   * - ``rx_clk0`` to ``rx_clk3``
     - south edge, at the end of each pair's sample pins
     - 811 flops each
     - the south band under the pair's column and the foot of its lane
       channel, around its elastic buffer
   * - ``ring_clk``
     - north edge, west part, with the ring pins
     - 748 flops
     - the north band, centre (x 947 to 1691 um, 667 of its 748 flops above
       the bank tops), about 650 um east of its pins

The ring domain's registers are the ring node and the ring side of the
register synchronizer (the status copy and the handshake flops). Placement
puts them beside the core registers that they exchange with, the sequencer
and the core side of the register synchronizer, in the north band's centre,
and not under the ring pins at the west end of the north edge. The
``ring_clk`` tree therefore has its root buffer at the pin and a trunk
along the north band to its sinks, and the ring ports' paths cross the same
distance on the data side, well inside their 9 ns budgets. The figures are
from the layout of run 011.

Test and scan
~~~~~~~~~~~~~

The design has full scan in 16 chains, each within one clock tree: chains 0 to
3 the rx domains, chain 4 the ring domain, chains 5 to 15 the core. No chain
ends on a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1``
behind ``eqt_clock_gate``, whose test enable is ``scan_en``. While
``test_mode`` is 1, every domain's reset is ``rst_n`` alone, through the test
bypass of its reset synchronizer.

A scan test repeats two kinds of cycle on one 40 ns scan clock, which the
tester drives on all six clock ports:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - What the flops take
   * - ``scan_shift``
     - 1
     - 1
     - 1
     - the scan input: each chain moves one place towards ``scan_out``
   * - ``scan_capture``
     - 1
     - 0
     - driven by the tester, timed
     - the functional D input; every clock gate takes its functional enable

Shift: the trees may differ in insertion, and the functional paths that
cross between domains would then fail hold. Their D pins are not used while
the scan input is selected, so the ``scan_shift`` constraints remove hold on
exactly those crossing endpoints, and ``rst_n`` is held at 1, since a reset
would clear the chains that shift. The scan shift check backs that false
path: it traces the scan enable of every flop on a chain to ``scan_en``
through an even number of inversions, and shifts every chain through on the
final netlist.

Capture: one edge of the scan clock reaches all six trees, so the paths
between domains, which are crossings in the functional mode, are paths inside
one clock, timed for setup and hold like any other. Every flop takes the value
that its functional D input holds at that edge, synchronizer first stages
included, so a capture that the chip's test patterns can use needs the six
trees to reach their registers together. The trees are therefore built to
one latency (see Clock trees), and the constraints of ``scan_capture`` carry
no exception: the scan clock on all six ports with the shift mode's
uncertainty and derates, every data port budgeted at half the period from the
mean clock arrival, and ``rst_n`` among them, since in test mode it reaches
every reset pin directly and the tester may pulse it in a capture cycle; its
recovery and removal are then timed at every reset pin. ``scan_en`` changes
only between a capture edge and the next shift edge, and the tester holds it
within the half-period budget of every other scan port.

The chip cannot put its six clock pins at exactly one instant, so every path
between two trees keeps at least 0.25 ns of hold slack in capture at every
corner, after the constraints' own uncertainty: that is the skew between the
clock pins that the block leaves the chip. The paths inside one tree, and
every functional path, keep the flow's usual hold margin alone. The layout
flow repairs hold in capture against its own copy of the capture constraints,
with a clock on each tree and 0.25 ns more hold uncertainty between trees.
There each data port is budgeted from the mean arrival of the tree that it
enters or leaves (a pair's samples and scan port from its rx tree, the ring
ports and chain 4's scan ports from the ring tree, the rest from the core
tree), so that a port path takes the flow's margin and no allowance. The
capture report checks the result: it times the final layout, after any ECO,
with the unchanged capture constraints (one clock, their uncertainty and 5%
derates) and its extracted parasitics at the slow, typical and fast corners,
and fails when the least hold slack between trees is below 0.25 ns. Sign-off
times capture with the same constraints, and needs only that slack above
zero.

Speed grades
------------

For an 8.0 MBd line rate on shorter loops the core clock stays 20 times the
symbol rate, 160 MHz, and the rx clocks twice it, 16 MHz. Every part is to
meet 160 MHz at the slow corner, so one layout is signed off at both grades,
and the 144 MHz rating stays for the 7.2 MBd service under the same limits
as before. A part that met only 144 MHz would need a test that sorts parts by
speed, which no stuck-at capture gives.

.. list-table::
   :header-rows: 1

   * - Target
     - 144 MHz (7.2 MBd)
     - 160 MHz (8.0 MBd)
   * - ``core_clk``
     - 6.944 ns
     - 6.25 ns
   * - ``rx_clk0`` to ``rx_clk3``
     - 69.44 ns
     - 62.5 ns
   * - ``ring_clk``, scan clock
     - 20 ns, 40 ns
     - 20 ns, 40 ns
   * - ``rx_sample*`` against the pin
     - 1.0 ns min, 31.0 ns max
     - 1.0 ns min, 31.0 ns max
   * - ``tx_*`` in, ``coef_*`` out (65%)
     - 4.514 ns
     - 4.0625 ns
   * - ``ring_in*``, ``ring_out*``
     - 9 ns
     - 9 ns
   * - power at the typical corner, sign-off workload
     - 90.0 mW
     - 100.0 mW
   * - at-speed capture on ``core_clk``
     - none
     - 6.25 ns, every corner

The uncertainties (0.2 ns setup on ``core_clk``, 2.0 ns on the rx clocks, 0.6
ns on the ring and scan clocks, 0.05 ns hold) and the 5% derates are those of
the 144 MHz rating. The samples keep their window at the pin, because the
same front end delivers them at either rate, so at 62.5 ns the rx paths have
less slack than before and the same hold. The east edge budgets stay 65% of
the core period, as the chip's coefficient and transmit logic runs on the
same clock. The ring clock belongs to the management controller and is
unchanged. The power budget scales with the symbol rate, so a symbol costs
the same energy at both grades (90.0 mW x 8.0 / 7.2 = 100.0 mW). Twenty
cycles a symbol, no slip with 8 symbols of skew and plus or minus 4 samples
of wander, a loop latency of at most 8 cycles, the capture allowance of 0.25
ns, the clock tree limits and the Gray bus limits (1.0 ns skew, 6.0 ns delay)
hold at both grades.

The layout is built and repaired against the 160 MHz constraints, which are
the tighter in every path but none, and signed off against each grade's
constraints. The 144 MHz rating keeps the locked limits and configuration
(``signoff/eqt.toml``); the grade has its own configuration
(``signoff/eqt_160.toml``) with the same limits, its own functional and
at-speed constraints, its own design file (6.25 ns and 62.5 ns clocks, and
``+period_ns=6.25`` on every bench run, so that gate-level simulation and
power run at 160 MHz), its own TRAIN16 window, and goals on the period
(at most 6.25 ns, since the locked 6.944 ns entry binds first) and on power.

Timing budget at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~

At 6.25 ns every path has 0.694 ns less than at 144 MHz. On release 1.4's
layout, timed with the 160 MHz constraints at the slow corner, 32 endpoints
miss, all in the tap processors, by at most 0.213 ns:

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Slack at 6.944 ns
     - Slack at 6.25 ns
   * - ``write_mu`` to a bank's ``B_DIN`` (step shift, subtraction,
       saturation, port B multiplexer)
     - 14
     - +0.481
     - -0.213
   * - a lane's filter product to the accumulator
     - 8
     - +0.561
     - -0.133
   * - update operands to their products
     - 2
     - +0.579
     - -0.115
   * - filter operands to their products
     - 7
     - +0.616
     - -0.078
   * - a bank's read data to its capture register
     - 1
     - +0.678
     - -0.016

Both worst paths lie in the LMS loop, which had 7 of its 8 cycles. The write
path takes the spare cycle: the write register (see Schedule and pipeline)
ends it at a flip-flop beside its lanes, where a setup of 0.34 ns replaces
the SRAM's 0.8 ns write setup and the 0.66 ns hold delay that its data pins
needed, which is 1.1 ns back. The short path from the write register through
the port B multiplexer to ``B_DIN`` then needs about 2.4 ns of the 6.25 ns.
The filter side closes without latency: its four products and the
accumulator are one sum of five operands, which synthesis and repair at the
160 MHz target map as one carry-save tree into a single 36-bit carry chain,
against two chained adders at 144 MHz. The multiplies close the same way at
the target, with no change of function.

The bank read is fixed by the macro: 5.62 ns from ``A_CLK`` to ``A_DOUT``
at the slow corner with the derate, the capture flop's 0.34 ns setup and 0.2
ns of uncertainty need 6.16 ns plus the wire, so the bank's clock pin must
lead its capture flops by about 0.1 ns at the slow corner. A bank's ``A_CLK``
and ``B_CLK`` are one net, so the lead also comes off the write path, which
the write register leaves with over 3 ns to spare. Read and write are
therefore budgeted together on the one net: the clock stage requires the
bank clock pins to lead the middle of the core registers' arrivals, the tree
puts them about 0.15 ns ahead at the slow corner, and the write path takes
that lead from its spare time. The address and enable paths into port A had 5 ns to spare at
144 MHz.

The flow's repairs time the routed layout on their own extraction, which
reads the slow corner better than sign-off does, for two causes found on
the compact layout (run 023). Sign-off takes the platform's extraction rules
as nominal and scales every capacitance by 1.12 at the slow corner and 0.88
at the fast one; the flow reads the nominal parasitics at every corner. The
rules hold no via resistance, so extraction takes the cut resistance that
the platform's RC setup gives for placement estimates, about a tenth of the
technology LEF's 20 ohm a cut that sign-off uses; the summed resistance of
the flow's parasitics is 4.8 times below sign-off's. On the compact layout
the flow reads the worst path (a bank read into its capture flop) 0.033 ns
better than sign-off, the worst 20 endpoints 0.043 ns better on average,
and the filter products and accumulators 0.06 to 0.09 ns better, which
matches the 0.087 ns of release 2.0's development. Read into the flow's
timer, sign-off's own parasitics reproduce sign-off's slacks within 0.003 ns
on the worst path, so the timer, derates, clock latency, pessimism removal
and SRAM arcs agree. With both causes mended in a trial session the flow
read the worst 200 endpoints 0.016 ns pessimistic on average, but up to
0.11 ns on multiply paths, because its extractor gives short nets more
capacitance than sign-off's. The fix was not taken into the flow: it changes
release 2.0's routed repair, whose layout must stay as released. The setup
repairs keep their aim of 0.15 ns, 0.1 ns above the margin, which covers the
measured gap of the worst paths and of the filter paths, though not of every
endpoint: one of the worst 200 read 0.173 ns better than sign-off.

At-speed capture
~~~~~~~~~~~~~~~~

A stuck-at capture at 40 ns passes a die with a slow via on a path that has
0.1 ns of slack at 6.25 ns, so the 160 MHz grade adds an at-speed capture
mode, launch on capture on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``rst_n``
     - Clocks
   * - ``at_speed``
     - 1
     - 0
     - 1
     - two ``core_clk`` pulses 6.25 ns apart; the rx and ring trees take no
       pulse

After the last shift the chip's clock controller gives ``core_clk`` two
pulses 6.25 ns apart: the first launches from the shifted state and the
second captures. The rx and ring trees take only the 40 ns shift clock, so
their flops hold their shifted values through the capture, the paths from
them into the core are launched long before it, and the core's paths into
them are not captured. The constraints time every path inside the core tree
at 6.25 ns with the functional uncertainty and derates, keep the functional
bound on the paths between the core tree and the others (they are masked in
the test), and budget the ports at half the period of the clock that they
are timed on. ``rst_n`` is held at 1, since in test mode it reaches every
reset pin directly. No pattern generator is on the project's machine, so no
at-speed pattern set is made here.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Use
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - setup and hold, maximum RC
   * - typical
     - typ_1p20V_25C
     - typ_1p20V_25C
     - power and IR drop
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - hold, minimum RC

Power
-----

The power budget is 90.0 mW at the typical corner (typ_1p20V_25C) at 144 MHz,
and 100.0 mW at 160 MHz, on the sign-off workload, simulated on the final
netlist at each grade's clocks. Power is the sign-off
power check's: the run's switching activity on every pin, the extracted
parasitics of the routed layout, the SDC's drivers and loads, and the kit's
Liberty at the typical corner, averaged over the whole run. The sign-off
configuration carries the budget as a goal on ``power_mw``.

The workload is the bench's ``workload`` run, a whole cold-start in short form
of 297.9 us. After reset the block idles for about 15 us (110 passes), then runs
START with these settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``SEARCH_LAST``, ``SEARCH_LEN``, ``SEARCH_LEAD``
     - 15, 16, 2 (256 SEARCH passes)
   * - ``NEXT_LEN``
     - 384
   * - ``ONSET_THR``, ``ALIGN_TIMEOUT``
     - 500, 256
   * - ``TRAIN2_LEN``, ``TRAIN16_LEN``
     - 512, 768
   * - ``MU_NEXT``, ``MU_TRAIN2``, ``MU_TRAIN16``
     - 13; 14 for every class; 15 for every class
   * - ``ENERGY_THR``
     - 0 (the training phases run their full length)
   * - ``SAVE_SET``
     - 1

SAVE and EXPORT follow TRAIN16, and the run ends about 30 passes after the
block is idle again. The training phases take 60% of the run and the phases
that read the banks 79%, so the figure is an average over the cold-start. A
TRAIN16 pass draws more than it, and IDLE less. TRAIN16 holds from 185,845.7
to 292,505.6 ns of the run (768 passes of 20 cycles), and a second sign-off
configuration, ``signoff/eqt_peak.toml``, takes power and IR drop over that
window alone, rounded inward to whole nanoseconds. Its figure is reported
beside the average and is not held to the budget; the IR drop limit of 3%
holds for it.

The SRAM views charge an access at its clock edge (26.0 pJ a read and
33.4 pJ a write at the typical corner) and nothing for an edge with both
enables low, so the tap processors read only in the passes that use the filter
output and leave out writes that change nothing (see Schedule and pipeline).
The power check takes the state of an SRAM's enables from each pin's duty as
if the pins were independent, while each port's two enables are one net, so
it counts an access at the square of the enable's duty, below the duty itself.
``make power-breakdown`` therefore adds the access energy between the square
and the duty back, from the SRAM views and each macro's clock rate, and holds
the budget against both totals. The clock
pins of registers that hold their data take most of the rest. The RTL gates
them with the kit's clock gate (``eqt_clock_gate``, test enable on
``scan_en``). The lanes' filter half and the read capture flops follow the port
A reads, the update half follows the groups that are written, and in the
search, the sequencer and the deskew unit every register group that loads in a
few slots of a pass or a phase has a gate of its own.

Floorplan
---------

The outline is a 2:1 rectangle, set at RTL freeze for 52% utilization,
counting cells and macros over the core. Signals route on Metal1 to Metal5;
the power grid uses Metal5 and TopMetal1, and TopMetal2 belongs to the chip.

.. code-block:: text

    north: ring pins (west part), core_clk and rst_n (centre)
   +------------------------------------------------------------------+
   | sequencer, ring node, search                 [ TX HISTORY ]      |
   | +--+-----+--+ +--+-----+--+ +--+-----+--+ +--+-----+--+  tx in   | east: tx_symbol, tx_strobe
   | |B0|lanes|B1| |B0|lanes|B1| |B0|lanes|B1| |B0|lanes|B1|  writer  |
   | |  | ch 0|  | |  | ch 1|  | |  | ch 2|  | |  | ch 3|  |  export  |
   | +--+-----+--+ +--+-----+--+ +--+-----+--+ +--+-----+--+  coef out| east: coef_wr_*
   | histories, adder tree, slicer, deskew (at the foot of each column)|
   | EB0 rx_clk0     EB1 rx_clk1     EB2 rx_clk2     EB3 rx_clk3       |
   +------------------------------------------------------------------+
    south: rx_clk0 rx_sample0 | rx_clk1 rx_sample1 | ... (pair order)

Each pair is a vertical column above its own sample pins. Its two banks are
turned so that their pin edges face the lane channel between them: bank 0 at
R90 with its pins east, bank 1 at R270 with its pins west. A turned
256x32 macro is 136.97 um wide and 702.83 um tall. Neighbouring columns stand
back to back, 10 um apart. Lanes 0 and 1 sit along bank 0 and lanes 2 and 3
along bank 1, with the read capture flops at the data pins and the hold delay
cells beside them. The 256x16 macro stands in the north band at its east end
with its pins down toward the writer, so the east strip holds only the port
registers, the writer and the export logic.

The core height is the macro height plus the north and south bands, and the
core width is four columns (two macros and a channel each), three 10 um gaps
and the east strip. The channel width and the band heights take up a
different area; the floorplan script derives them from the core size.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The frozen netlist (three lanes) holds 1,015,454 um2 of standard cells and
827,654 um2 of macros (eight of 702.83 x 136.97 um and one of 419.95 x
136.97 um), 1,843,108 um2 in all. At 52% utilization the core needs
3,544,438 um2. The die is the 2:1 rectangle around the core with margins of
20.16 um east and west and 22.68 um north and south, so its height h solves
(2h − 40.32)(h − 45.36) = 3,544,438, which gives h = 1364.1 um and a core of 2687.81 x 1318.71 um. The core is
then snapped down to the 0.48 um site grid and to whole 3.78 um rows.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - core
     - 2687.52
     - 1315.44
     - 3.535
   * - die
     - 2727.84
     - 1360.80
     - 3.712

These figures are fixed settings of the floorplan stage from RTL freeze on,
so a later netlist (an ECO, a synthesis setting) keeps the outline, and the
floorplan check holds the die and core to them. The floorplan stage reports
the utilization of each netlist over this core as a figure. It then removes
the synthesis buffers (about 23,000 um2), which placement builds anew where
the cells land, so the floorplan check reads about 1.5 points less. The lane
channels come out 360 um wide (the plan's 320 um, grown with the cell area),
the south band 374 um and the north band 239 um.

Compact outline
~~~~~~~~~~~~~~~

Release 2.1 carries the same RTL, function, ``ID`` (0xE072), bench and both
grades in a smaller outline, for a chip with less room. Release 2.0's outline
stays the default build. The compact outline is selected with
``make OUTLINE=compact`` and builds in ``build/eqt_compact``. Its settings
(die, core, placement density and the floorplan check's utilization bar)
stand beside release 2.0's in the flow's setup, and every size below them is
derived from the core as before.

The outline is derived from release 2.0's synthesized netlist at 65%
starting utilization, exactly as at RTL freeze (``make derive-outline``).
The netlist holds 1,035,150 um2 of standard cells and the same 827,654 um2
of macros, 1,862,804 um2 in all, so the core needs 2,865,852 um2. With the
same margins, (2h − 40.32)(h − 45.36) = 2,865,852 gives h = 1229.88 um and a
core of 2419.43 x 1184.52 um, snapped down to 2419.20 x 1183.14 um (313
rows).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Compact
   * - die (um)
     - 2727.84 x 1360.80
     - 2459.52 x 1228.50
   * - die area (um2)
     - 3,712,045
     - 3,021,520 (18.6% less)
   * - core (um)
     - 2687.52 x 1315.44
     - 2419.20 x 1183.14
   * - cells and macros over the core, at synthesis
     - 52.7%
     - 65.1%
   * - lane channel width (um)
     - 360.44
     - 293.36
   * - south band, north band as placed (um)
     - 370.44, 242.17
     - 291.06, 189.25
   * - width beside the bank band for vertical wires (um)
     - 1591.76
     - 1323.44
   * - placeable rows (um2)
     - 2,586,000
     - 1,913,000
   * - placement density
     - 0.60
     - 0.72

The ``die_area_um2`` goal of both compact configurations is 3,021,520.32
um2. Snapping each side down on its own, as at freeze, gives a core 2.88 um
narrower than taking the width from the snapped height. The floorplan keeps
the pair columns, the bank orientations, the 10 um column gaps, the 120 um
east strip and the 256x16 macro at the north band's east end. The trees are
built from each clock pin by the tree builder, so their roots follow the
pins; no tap or trunk is placed by hand. The spare clusters stand on the same
220 um grid over the smaller core, and every register keeps a cluster within
about 150 um.

The north band must hold the 256x16 macro (136.97 um), its own halo and the
bank halo below it (2 x 10 um), and the rows for the cells at its pins. In
release 2.0 the strip under the macro held 622 cells, 6.0 rows of its width,
so the floorplan's guard is 136.97 + 20 + 6 x 3.78 = 179.65 um, which the
compact band's 189.25 um meets with 2.5 rows to spare.

Pins keep their edges, groups and order, centred on the same features (the
die's centre, the lane channels, the bank band), so every group moves with
the smaller core. The interface document lists both outlines' pin spans.

Placement density
~~~~~~~~~~~~~~~~~

The placeable rows of the compact core (the core less the macros, their halo
rows and the column gaps) are about 1.91 mm2. After the scan flop swap the
first placement holds about 1.2 mm2 of cells, 62% of the rows, and the routed
cells fill about 72% of them. Release 2.0's density of 0.60 is below that
fill, so the placer could not spread the cells. The review proposed about
0.75. At 0.75 the lane channels filled to 72.2% at placement and channel 0
reached 75.1% after global routing, over the channel rule below, while the
east strip stayed at 29%. At 0.72 the placer moves lane logic into the east
strip (42%), the channels stay at 74.2% or less after global routing, and
setup at global routing improves from +0.005 to +0.094 ns (run 023). The
compact outline takes 0.72, and release 2.0's outline keeps 0.60, so that its
layout stays exactly as released.

The floorplan check holds the cells and macros over the core to a bar set by
outline. Release 2.0's placement sits at about 60%, and its bar stays at 75%.
The compact placement sits at about 74%, because the outline starts at 65%
and the scan flop swap, port buffers and spare cells add about 9 points, so
its bar is 78%.

Channel and band density
~~~~~~~~~~~~~~~~~~~~~~~~

A lane channel's cells may cover at most 75% of its area (the channel
rule). The density of every channel, the south and north bands and the east
strip is reported after placement, after the clock stage and after global
routing, and the floorplan check holds the placed channels to the rule.

The expected densities take release 2.0's cells in each region (runs 022 and
023) into the compact region's area. The channels hold the lane logic beside
the bank pins, so their cells stay where they are and their density rises
with 360.44 / 293.36 = 1.23. The bands keep their width less the columns'
shrink and hold more than their share of the cells that the channels give
up.

.. list-table::
   :header-rows: 1

   * - Region
     - Release 2.0, placed / clock stage / global route
     - Compact, expected from release 2.0's cells
   * - worst lane channel
     - 58.9% / 60.9% / 61.0%
     - 72.5% / 74.8% / 75.0%
   * - south band
     - 45.6% / 48.2% / 48.5%
     - 64.5% / 68.2% / 68.6%
   * - north band (less the 256x16 macro and its halo)
     - 47.4% / 50.3% / 50.4%
     - 70.7% / 75.0% / 75.1%
   * - east strip
     - 2.7% / 2.9% / 2.9%
     - 2.9% / 3.2% / 3.2%

The worst channel is thus expected at the rule after the trees and hold
repair, with no margin. The measured figures are in the run records.

Vertical routing supply
~~~~~~~~~~~~~~~~~~~~~~~

Only Metal2 and Metal4 run north to south, and both are blocked over the
banks, so every vertical wire beside the 703 um bank band passes through the
channels, the gaps or the east strip. That width falls from 1591.76 to
1323.44 um at an unchanged wire length. The vertical supply report
(``make supply``) counts, on the global routes, the tracks that cross each
gcell edge of a horizontal cut through the bank band, against the derated
capacity that the router is given.

The global router fills the edges it uses up to their derated capacity, so
the worst single edge of every channel reads 100% in both outlines and
scales to 123%, which says nothing about fit. The whole cut across a channel
is the measure that scales: release 2.0's worst cut was channel 1 on Metal4,
350 of 524 derated tracks (66.8%), which at the compact width becomes 82.0%
of the 428 tracks there. Every channel fits, on both layers, with at least 18
points to spare, so the floorplan stays. The compact layout measured 80.1%
on that cut (run 023).

Global routing now records the overflow of the derated capacity per layer
and counts it as overflow. Release 2.0's layout has none at any global
routing. The compact layout's routings end with at most one track over the
derated capacity, on one Metal4 edge (at the top of column gap 1, or beside
a bank's pin edge in channel 2), where the router reports free tracks and the
detailed router finishes clean. Neither a lower placement density, nor
taking the column gaps out of global routing, nor closing the overflowing
gcells and routing again removed it, so it is listed as open, and the flow
fails only on an overflow that has no free track.

Spare cells
~~~~~~~~~~~

The base layers carry spare cells, so that a late change after tape-out can
be made in metal alone. The mix follows the design's own cell use, where
inverters, two-input NAND and NOR gates, AOI and OAI gates, XOR gates and
reset flip-flops lead, and the kinds of change that a training engine
usually gets: a status or control bit (a flip-flop and a gate), a further
condition in the sequencer (a NAND, NOR or AOI term), a changed reset value
(an inverter pair around a flip-flop), a readback select (a 2:1 multiplexer)
and a gated enable (an AND-OR term).

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cell
     - Count
     - Typical use
   * - ``sg13g2_inv_1``
     - 2
     - inversion, an inverter pair ahead of a pin
   * - ``sg13g2_buf_2``
     - 1
     - a longer or split net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - a further condition
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``
     - 1 each
     - a gated enable or a two-way select
   * - ``sg13g2_mux2_1``
     - 1
     - a readback or bypass select
   * - ``sg13g2_xor2_1``
     - 1
     - a polarity or parity change
   * - ``sg13g2_dfrbpq_1``
     - 2
     - a status or control bit, with reset
   * - ``sg13g2_tielo``
     - 4
     - ties for the 28 inputs, at most 8 each

The clusters stand on a 220 um grid over the core. A grid point that falls
on a macro or its 10 um halo moves to the nearest free place in a channel or
band, and a point that lands within 110 um of a cluster already placed is
dropped. Every register must have a cluster centre within 150 um, so a
cluster is added beside any register still out of reach. This puts spares
in the lane channels, the north and south bands and the east strip beside
the port registers, and none over a macro. The clusters come to about 1.9%
of the routed cells, inside the 1 to 2% that a late change of this size
needs.

The clusters are placed in the placement stage after the first
legalization, by the legal register locations and after the scan chains are
stitched, and the next legalization settles them. Every input is tied low
through a tie cell and every output is left open. The logic spares, their
tie cells and tie nets are dont_touch, so that repair neither sizes nor
removes them. The spare flip-flops stay free of dont_touch, because the tree
builder stops on a dont_touch register; their clock, data and reset are tied
low, so they are held in reset, stand off every clock tree and belong to no
scan chain.

The checks see the spares as follows:

* Equivalence and the RTL check compare registers and outputs, and a spare
  drives nothing, so both pass with the spares in the final netlist, as
  does the project's final equivalence proof. Sign-off needs no entry for
  them.
* The spare flip-flops' clock pins are tied, so the flow's unclocked-register
  check allows them by name, and the flow does not buffer a tied clock net.
* The scan shift check follows the chains, which hold no spare, and counts a
  plain flip-flop whose clock is on a tie cell as a spare; any other plain
  flip-flop still fails it. The four-state reset check reads only the
  control outputs.
* Utilization and the cell count include the spares. The spare cell map
  (make reports) lists each spare with its cluster and place, and fails when
  the spares leave the 1 to 2% band, when a register lies more than 165 um
  from its nearest cluster, or when a spare input is open.

Memory self-test
----------------

Release 3.0 tests the nine macros through their own BIST ports, with March C-
over a solid and a checkerboard background, started and read through the
ring. The interface document (Memory self-test) gives the algorithm, the cycle
count, the registers and every case. This section derives the units, their
places, the guard sequence, the cells and the power.

Units and places
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 28 46

   * - Unit
     - Place
     - Function
   * - ``u_mbist`` (``eqt_mbist``)
     - north band, beside the sequencer
     - Element, address and background counters, one operation stream for
       all macros, the guard sequence, and per macro a fail flag and a
       first-fail record. The record is taken from a delay line of the
       stream's address, element and background that matches the compare
       pipeline, so no syndrome is stored.
   * - ``g_pair[P].u_mbist_station``, ``u_history_station``
       (``eqt_mbist_station``)
     - north band, over the north end of pair P's lane channel, and beside
       the 256x16
     - One register stage of the stream. Drives its macros' BIST pins, and
       the compare enable and expected bits of their slices. ``BIST_EN`` is
       gated by ``test_mode``.
   * - ``g_compare[b].u_compare`` in each tap processor, ``u_compare`` in the
       transmit history (``eqt_mbist_compare``)
     - beside the read capture registers
     - One AND gate per capture bit with the compare enable, an XOR with the
       expected bit, a pipelined OR and one fail pulse per macro.

Each macro's two BIST address buses share one net per bit, because the read
and the write of an address use the same address. The write data takes two
nets per macro (the background value of even and of odd bits), and
``A_BIST_DIN`` is tied low, since port A only reads. ``B_BIST_BM`` and
``A_BIST_BM`` are tied high, as the function writes whole words.
``A_BIST_CLK`` and ``B_BIST_CLK`` are tied to the wrapper's clock net, so the
macro's internal clock multiplexer selects between two pins of one net and a
change of ``BIST_EN`` cannot glitch the clock. The BIST clock pins are then
sinks of the core tree like the functional ones. The BIST read and write
enables are low outside an operation, because the views charge a BIST clock
edge with either enable high (0.30 and 0.50 pJ) even with the memory enable
low.

Read data path
~~~~~~~~~~~~~~

The comparison reads the existing read capture registers, so ``A_DOUT`` gains
no load, and ``A_DOUT`` carries the 160 MHz grade's worst path. The bank
capture registers load through the tap processor's capture gate, enabled by
the functional read-valid of the cycle before (``read_age[0]``), and the
history's captures through its own enable. Both enables gain the test's
read-valid as a second term, so a test read reaches the captures one cycle
after it, as a functional read does. ``read_age`` itself is unchanged, so the
filter and update registers stay still during a test.

Each capture bit's Q gains one gate input, an AND with the compare enable
placed beside its flop. The enable is low outside a test, so training reads
do not toggle the slice. The bank captures are the coefficient operand of the
lanes' filter multiply, so the added load and the new enable term are timed at
6.25 ns on the compact trial placement below.

.. list-table:: Pipeline of a test read
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Stage
   * - k
     - Read at the macro's pins (``A_BIST_MEN``, ``A_BIST_REN``)
   * - k + 1
     - ``A_DOUT`` valid; the capture enable is high
   * - k + 2
     - Capture registers hold the word; the slice's first stage compares
   * - k + 3 to k + 5
     - OR stages, fail pulse, and the record register in ``u_mbist``

The last read (cycle 5,135) therefore reaches its record before the test ends
in cycle 5,142.

Guard sequence
~~~~~~~~~~~~~~

The macros' datasheet (Operation Tables) allows no read, write or write-through
in the cycle before and the cycle after a change of ``BIST_EN``, with both
``MEN`` and ``BIST_MEN`` low. The banks have no access in IDLE once readback
requests are refused, but the transmit history is written once a symbol and
read in four slots of every pass, IDLE included. The test therefore holds the
history's writes, reads and NEXT window pushes from cycle 1, raises ``BIST_EN``
in cycle 3 and makes its first access in cycle 5. After the last access
(cycle 5,135) it drops ``BIST_EN`` in cycle 5,138 and releases the history in
cycle 5,140. Each edge of ``BIST_EN`` so has two idle cycles on either side,
whatever slot the command is taken in. Each SRAM wrapper asserts the
datasheet's rule, with the assertion disabled in reset, because ``rst_n``
drops ``BIST_EN`` asynchronously.

The history misses the symbols of the test, about 257 of them, and holds test
patterns. The search and the NEXT windows read words less than 256 symbols
old, so after a test INIT waits until the history holds 256 symbols written
after it.

Elements and the idle cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit gives no collision window between the two ports, so one idle cycle
separates two elements, and a write and then a read of one address never fall
in adjacent cycles. Inside an element the read of an address precedes its
write by one cycle, and the next address follows. Each background takes
2,560 operations and five idle cycles, and one idle cycle separates the
backgrounds: 5,131 cycles from the first operation to the last, and 5,142
from the take to the end.

Power of the test
~~~~~~~~~~~~~~~~~

Each macro's ports are each busy half of the test's operations: 2,560 reads
and 2,560 writes in 5,131 cycles. With the typical access energies (26.0 and
33.4 pJ for a 256x32 read and write, 14.2 and 18.5 pJ for the 256x16), the
nine macros draw 253 pJ a cycle, 36.5 mW at 144 MHz and 40.5 mW at 160 MHz.
The sign-off power check counts each access at the square of its enable duty
(see Power), about a quarter of the access energy instead of a half, so the
test is held to the block's budgets both on sign-off's figure
(``signoff/eqt_mbist.toml``, ``eqt_mbist_160.toml``,
``eqt_compact_mbist.toml``, ``eqt_compact_mbist_160.toml``, over the bench's
``mbist`` run) and on the project's own count, which adds the difference back
for the BIST pins as it does for the functional ones.

Cells and the compact channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis counts 61,938 cells, 1,560 more than release 2.0's and 2.1's
60,378, under the locked ceiling of 66,000. Before the stations and compare
slices took clock gates of their own it counted 61,678: 443 in ``u_mbist``, 21 in each
station, 75 in each tap processor (two compare slices and the capture term),
71 in the transmit history, and 311 in the register handshake, the ring node
and the sequencer for the registers and the command, and 70 at the top level
and in other units.

The compact channels held 74.2% after global routing in release 2.1, about
1,650 um2 under the 75% rule in channel 0. A pair's compare slices are about
2,300 um2, so only the slices go into the channel, and the stations, their
drivers and the BIST inputs' hold cells go to a box over the north end of the
channel, in the north band. That band held 67.5%. The trial placement of the
compact outline (the run record of the self-test's compact trial) decided the
plan:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst lane channel, release 2.1
     - Worst lane channel, with the test
   * - placement
     - 69.6%
     - 70.4%
   * - clock stage
     - 73.9%
     - 73.0%
   * - global routing
     - 74.2%
     - 73.2%

The placer spreads the lanes' logic further into the south band (72.2%) and
the east strip (58.3%), global routing has no overflow of the derated
capacity, and the slow-corner setup at 6.25 ns was +0.109 ns against
+0.094 ns. The channel figure moved by 1.6 points between two nearly equal
netlists, which is about the room that is left, so the density reports of
every build are read against the rule. The release build, with the
stations' and slices' clock gates in, placed part of pair 1's lanes in
channel 0 and part of pair 0's in channel 1, and channel 0 reached 76.6%
after global routing (the run record of release 3.0).

Layer revisions
---------------

The ``ID`` register reads 0xE07 in bits [15:4] and the revision of the
function in bits [3:0], so that software can tell apart parts whose function
differs.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Revision
     - ``ID``
     - Function
   * - 1
     - 0xE071
     - The first masks. START takes any ``SAVE_SET``, and a value outside 1
       to 12 stops the run only at the end of TRAIN16.
   * - 2
     - 0xE072
     - START checks ``SAVE_SET`` at the command (see INIT). Release 1.4
       carried it in metal on the base layers of revision 1; from release
       2.0 on it is in the RTL.
   * - 3
     - 0xE073
     - The memory self-test (see Memory self-test), from release 3.0 on, in
       new base layers of both outlines. Without a test it behaves as
       revision 2.
   * - 4
     - 0xE074
     - Repairs of revision 3, from release 3.1 on, in new base layers of both
       outlines: the core's slot 0 is the cycle in which it sees the strobe,
       the transmit history reads nothing in the cycle after a strobe, each
       pair counts its held passes across stops, and the register sync holds a
       second readback request until the first is decided (interface, Layer
       revisions).

The number follows the function, not the masks: every change of function,
in metal or in new base layers, takes the next number, and new base layers
that keep the function keep it.

Size
----

The architecture estimated about 32,000 cells with four lanes and 27,500 with
three: about 6,200 per pair, 4,600 for the elastic buffers, 900 for the
transmit history and search, and 1,800 for the sequencer, ring, registers and
export. The first synthesis of the full RTL counted far more, mostly in the
tap processors:

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (four lanes)
     - Synthesis, four lanes
     - Synthesis, three lanes
   * - tap processor, each of four
     - 6,200
     - 12,731
     - 10,137
   * - elastic buffer, each of four
     - 1,150
     - about 1,100
     - about 1,100
   * - deskew unit
     - (in the pairs)
     - 3,973
     - 3,977
   * - transmit history and search
     - 900
     - 3,790
     - 3,760
   * - sequencer, ring node, register sync, export, top
     - 1,800
     - 7,126
     - 7,153
   * - total
     - about 32,000
     - 70,243
     - 59,881

A lane carries two 19-way regressor multiplexers, registered operands in front
of both multipliers and a coefficient delay line, which the estimate left out,
and the search keeps 12 correlators of 32 bits with their magnitude sums.
Three lanes land nearer the estimate, so the design has three. The remaining
gap is reported here; neither padding nor cutting function closes it.

Release 2.0 synthesizes against the 160 MHz constraints, with the write
register in each tap processor: 60,378 cells as sign-off counts them (58,888
for release 1.4's RTL at 144 MHz), 10,349 in each tap processor,
against the locked ceiling of 62,000.
