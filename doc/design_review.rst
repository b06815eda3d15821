Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. Each finding below shows a
failing case, and each has the test or run that covers it. Rows R1 to R13 are
from the first review of the plan; rows S1 to S4 are from a second review of
the plan. Rows P1 to P9 are from a review of the plan's power and capture
changes of release 1.2 (the bank reads by phase, the zero-step writes, the
clock gates, the power budget and the capture allowance). Rows L1 to L5 are
from a review of layer revision 2 (the START check at the command and the
``ID`` revision) in the plan and the interface document. Rows G1 to G6 are
from a review of the release 2.0 plan (revision 2 in the RTL of new base
layers, and the 160 MHz grade). Rows C1 to C5 are from a review of the
release 2.1 plan (the compact derivative at 65% starting utilization). Rows M1 to M7
are from a review of the release 3.0 plan (the memory self-test through the
macros' BIST ports). Where a case rested
on the plan's wording and the RTL already behaved as the fix describes, the
fix is to the plan, and the row says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 8 symbols of skew, a pair that starts at −4 samples of wander and
       swings to +4 fills a 32-entry buffer to 32 and overwrites an unread
       entry; the latest pair empties. The wander at start also adds to the
       measured skew (up to 12.5 symbols).
     - serious
     - 64 entries, 7-bit Gray pointers, reading starts at a fill of 16, and a
       measured deskew of up to 13 symbols is accepted. The fill stays within
       5 to 53.
     - bench run ``workload`` (8 symbols of skew, wander from −4 and +4),
       ``FIGURE eb_slips 0``
   * - R2
     - After reset, pass 0 reads set 0, which nobody wrote: X in simulation,
       random taps in silicon, no FFE main tap.
     - serious
     - START writes set 0 of every bank (zero except the main tap from
       ``MAIN_TAP`` and ``MAIN_VALUE``). Saved sets have valid bits; a restore
       or export of an invalid set is refused.
     - every gate-level bench run (random memory at start) against the model;
       bench run ``sets`` (restore of an unwritten set gives ``SET_EMPTY``)
   * - R3
     - A setting taken at slot 0 applies to part of a pass, because symbol n
       is sliced in slot 2 of the next pass and its last writes land in slots
       0 to 3; a copy at slot 0 meets those writes, and the first pass of a
       phase applies the previous phase's error.
     - serious
     - Settings are latched at slot 0 and travel with their pass; the first
       pass of an adapting phase writes nothing; copies start at slot 4; the
       slot counter takes its phase from ``tx_strobe`` only in IDLE and stops
       the sequence on a misplaced or missing strobe.
     - bench run ``settings`` (step-size and PAM-2 level writes during passes
       and at phase changes, against the model); bench run ``strobe``
   * - R4
     - A core-only reset drops the read pointers while the rx writers run (a
       false slip, then reads of overwritten words) and leaves the ring's
       toggles out of step.
     - serious
     - No core-only reset. ABORT returns to IDLE. A pair restart resets both
       sides of its buffer. The ring refuses core registers while the core is
       not ready.
     - bench runs ``resets`` (rst_n in mid-traffic, first sample, strobe and
       ring frame after release, pair restarts in IDLE and in training) and
       ``clocks`` (core and rx clocks absent at release)
   * - R5
     - The window start wraps at the ends of its range (1 − 3 = 254) and
       saved-set arithmetic wraps onto the live set (set 13, set 14).
     - serious
     - D_P is clamped to 0 and 230. Set numbers outside 1 to 12 are refused.
     - bench run ``window`` (NEXT response at delay 0 and at the top of the
       range); bench run ``sets`` (sets 0, 13 and 15)
   * - R6
     - The lane channels cannot hold a pair's cells beside its macro pins,
       while the north band and east strip stand nearly empty.
     - serious
     - The transmit-history macro moves to the north band, the east strip
       narrows to about 120 um, columns stand 10 um apart, the histories, tree
       and slicer move to the south band. Each channel stays below 65%.
     - placement density per channel (52.5% to 56.9%) and south band
       (42.7%), and no global-route overflow (runs 002 and 004)
   * - R7
     - With ``scan_clk`` on all six ports the crossing paths fail hold in
       shift by about 1.1 ns, and the functional hold exception does not
       apply in ``scan_shift``.
     - serious
     - The ``scan_shift`` constraints remove hold on exactly the functional D
       pins of crossing endpoints, found by query, with the reason that shift
       selects the scan input.
     - sign-off timing in ``scan_shift`` at both corners, with no hold
       violation (run 004); the exceptions check
   * - R8
     - Pair restart bits on chain 4 can fire the rx resets in mid-shift and
       clear chains 0 to 3.
     - serious
     - While ``test_mode`` is 1 every domain's reset is ``rst_n`` alone and the
       restart bits are gated off.
     - scan shift simulation through every chain with all-zero, all-one and
       alternating patterns
   * - R9
     - A readback takes about 12 ring cycles, so a host that reads at once gets
       the previous word; copies also need port A in slot 19.
     - minor
     - ``RB_STATUS`` carries a sequence count; a request during a copy is
       refused.
     - bench run ``sets`` (back-to-back requests, requests around SAVE and
       during EXPORT)
   * - R10
     - With D_P = 0 the window read must follow the write of the same word in
       the same symbol; after the deskew hold the window is off for 12
       symbols.
     - minor
     - Fixed slots: history write in slot 2, window reads in slots 3 to 6,
       search read in slot 7. DESKEW refills the window before TRAIN2.
     - bench run ``window``; TRAIN2 after DESKEW in ``workload`` against the
       model
   * - R11
     - The cell estimate did not add up for 64-entry buffers and the search.
     - minor
     - Estimate re-derived; ``LANES`` is set by the sizing rule.
     - the per-unit cell count of the first synthesis (runs/)
   * - R12
     - The kit has no SRAM view at fast_1p32V_m40C.
     - minor
     - The fast corner uses the cells at −40 C with the SRAMs' −55 C view.
     - the corner table of the specification and the sign-off configuration
   * - R13
     - One history multiplexer per lane cannot serve the filter and the update
       regressor of different groups in one slot.
     - minor
     - Two multiplexers per lane: the filter's group is two slots old, the
       update's four.
     - bench run ``workload`` against the model
   * - S1
     - A second START without a reset measures the skew through the first
       training's hold, finds 0, and exports a deskew of 0 in word 19.
     - serious
     - INIT releases every hold (the pair reads four samples a pass for k_P
       passes) and clears the deskew and window starts before SEARCH.
     - bench run ``window`` (a second training without reset, word 19 and
       the export against the model)
   * - S2
     - Saved sets do not keep the deskew and window start they were trained
       with, so an export of an older set carries the current alignment.
     - serious
     - SAVE stores the alignment in a spare word of the set's pair; EXPORT
       sends it in word 19; RESTORE is refused with ``ALIGN_MISMATCH`` when it
       differs from the current alignment.
     - bench run ``sets`` (sets 1 and 2 with different window starts, and a
       RESTORE refused with ``ALIGN_MISMATCH``)
   * - S3
     - A pair restart during training silently loses the pair's hold, and the
       run still saves and exports a valid set.
     - serious
     - A pair restart outside IDLE stops the sequence with ``PAIR_RESTART``;
       any pair restart invalidates the alignment, and SAVE is refused with
       ``NOT_ALIGNED`` until a new START.
     - bench run ``resets`` (a restart in TRAIN2, then SAVE refused until a
       new START)
   * - S4
     - A readback accepted before a copy starts is served in slot 19 while the
       copy owns port A.
     - serious
     - The permission is checked again in the slot that issues the read:
       refused during a copy (code 2) and for the live set while adapting
       (code 3).
     - bench run ``sets`` (requests just before SAVE, at least one refused
       with code 2, and the saved set against the model; set 0 while
       adapting refused with code 3)
   * - P1
     - The plan called y, d and e of a pass without reads undefined, yet the
       decisions of the DESKEW passes are the DFE regressors of the first
       adapting TRAIN2 passes; a second START with a two-pass ALIGN would
       leave the previous run's decisions in the history under one reading.
     - serious
     - Plan reworded: the y, d and e register and the decision history take
       slot 2 of every pass, and d is zero in every zero-slicer phase; only y
       and e of a pass without reads are undefined. The RTL clocks them so.
     - bench runs ``window`` (a second training without reset) and
       ``workload``, every export against the model
   * - P2
     - Read as part of the gated update half, the lane copies of e would get
       no edge at slot 3 of the first adapting NEXT pass, and NEXT would adapt
       with a stale error.
     - serious
     - Plan reworded: the lane copies load at slot 3 of every pass, and the
       update gate covers edges R+2 to R+4 of a group that its pass writes,
       by the class enables. The RTL clocks them so.
     - bench run ``workload`` (NEXT error energy falls to a quarter, exports
       against the model); unit bench (every coefficient against the model
       under random class enables)
   * - P3
     - Gated by the group reads alone, the capture flops would miss a slot-19
       readback and every SAVE, RESTORE and EXPORT word.
     - serious
     - Plan reworded: the capture flops take the edge after any port A read,
       whatever started it. The RTL gates them so.
     - bench runs ``sets`` and ``workload`` (readbacks, saved sets and the
       export against the model); unit bench (slot-19 readback, SAVE,
       RESTORE and INIT read back)
   * - P4
     - The power check counts an SRAM access at the square of its enable's
       duty, so the budget on its figure can pass a block that draws more.
     - serious
     - ``make power-breakdown`` adds the access energy between the square and
       the duty from the SRAM views and holds the 90.0 mW budget against both
       totals (83.2 mW at the duty for release 1.2, 110.7 mW for 1.1).
     - run 015; its bad case (a total over its budget) in CI, and release
       1.1's power run, which fails it
   * - P5
     - The workload was not fixed in the plan, so the average could follow
       any mix of phases and idle passes.
     - minor
     - The plan gives the workload's settings and length; the bench that
       runs it is locked with the limits.
     - runs 012 and 015 (time in each phase)
   * - P6
     - Whether the y, d and e register is gated, and whether the last TRAIN16
       energy block is evaluated in a SAVE pass, was not said.
     - minor
     - Covered by the rewording of P1: the register takes slot 2 of every
       pass, and block b is evaluated in pass p0 + 64b + 64 as before.
     - unit bench (the energy against the model in every pass)
   * - P7
     - The Power section said the update half follows the read schedule,
       which would lose group 18's update after the last TRAIN16 pass.
     - minor
     - Plan reworded to the schedule's rule: the update half follows the
       groups that are written.
     - bench run ``workload`` (word 18 of the export against the model)
   * - P8
     - "While a training phase adapts" left open whether a set-0 readback in
       NEXT is served, where it would meet the write of group 14 in slot 19.
     - minor
     - Interface reworded: code 3 in every pass that adapts any class, NEXT
       included, as the RTL does.
     - bench run ``sets`` (set 0 refused with code 3 in NEXT)
   * - P9
     - The capture allowance had no stated check, constraints or corners, and
       an ECO could eat it unseen.
     - minor
     - Plan states the check: the capture report on the final layout, after
       the ECO stage, with the sign-off capture constraints at the three
       corners, failing below 0.25 ns.
     - ``make signoff`` (capture report); its bad case (two delay cells
       ahead of the core tree) in ``make reports-selftest``
   * - L1
     - A ``SAVE_SET`` write after the slot-0 latch of the last TRAIN16 pass
       passes the end-of-TRAIN16 check with the old value, and the documents
       let SAVE and EXPORT read ``SAVE_SET`` again, so a write of 13 during
       SAVE would copy set 0 over the words of the saved alignments.
     - serious
     - Plan and interface reworded to the RTL's rule: the end of TRAIN16
       checks the value latched for its last pass, and SAVE, the valid bit
       and EXPORT use that value, so a later write changes nothing.
     - bench run ``start_check`` of revision 2 (writes of 13 and 5 during
       SAVE; the run saves and exports set 3)
   * - L2
     - With the status code already ``SET_INVALID``, a refused START leaves
       ``PHASE`` as it was, so software cannot tell it from a START still on
       its way; the interface said a refused command changes nothing but
       the code.
     - serious
     - Interface states that ``CTRL_COUNT`` and ``CTRL_SYM`` count every
       ``CMD`` write, refused or taken (as the RTL does), that all status
       registers come from one snapshot, and how to poll ``CTRL_COUNT`` and
       then ``PHASE``.
     - bench run ``start_check`` of revision 2 (``CTRL_COUNT`` moves by one
       for a refused and for a taken START)
   * - L3
     - A command that reaches the core while a taken command waits for its
       first pass found the phase still IDLE, and no document said which
       command runs.
     - minor
     - Interface states that the core counts as outside IDLE from the cycle
       in which it takes a command, as the RTL does, so the second one gets
       ``BUSY``.
     - bench run ``start_check`` of revision 2 (a second START in the pass
       of a taken one gets ``BUSY``)
   * - L4
     - ``CMD`` [7:4] was the set number of every command, so a START with a
       set field of 13 and a valid ``SAVE_SET`` left its outcome to a guess.
     - minor
     - Interface states that START and ABORT ignore [7:4].
     - bench run ``start_check`` of revision 2 (STARTs with set fields 1,
       12, 5, 13 and 15, refused or taken by ``SAVE_SET`` alone)
   * - L5
     - The tables gave revision 2's behaviour without saying so, so a
       driver written from them fails on a revision 1 part.
     - minor
     - The revision 2 rows are marked, the ``ID`` row gives both values, and
       software is told to match [15:4] and decide on [3:0].
     - bench run ``start_check`` of revision 2 (``ID`` 0xE072), and the
       locked bench on release 1.3 (``ID`` 0xE071)
   * - G1
     - At 6.25 ns every path loses 0.694 ns, so ``write_mu`` to a bank's
       ``B_DIN`` falls from +0.481 to about -0.21 ns and a lane's product to
       its accumulator from +0.561 to about -0.13 ns. Both lie on the 7-cycle
       LMS loop, and a stage on each makes 9 cycles against the limit of 8.
       The bank read leaves about 0.1 ns, and ``A_CLK`` and ``B_CLK`` share
       one net.
     - serious
     - Plan (Speed grades, Timing budget at 6.25 ns): the write path takes
       the spare cycle (a write register, 8 of 8 cycles), the filter sum
       closes without latency at the 160 MHz target, and read and write are
       budgeted together on the one clock net, whose lead the write path
       pays.
     - the 160 MHz setup report at the slow corner (sign-off of
       ``signoff/eqt_160.toml``), and the loop latency in the unit bench
       ``eqt_tap_proc_latency_tb``
   * - G2
     - A die with a resistive via on a path with 0.1 ns of slack at 6.25 ns
       works at 144 MHz, passes shift at 25 MHz and stuck-at capture at
       40 ns, ships as a 160 MHz part and fails in the field.
     - serious
     - Every part is to meet 160 MHz. An at-speed capture mode on
       ``core_clk`` at 6.25 ns is constrained, signed off and described to
       the chip (integration notes, At-speed capture).
     - sign-off of the mode ``at_speed`` at every corner in
       ``signoff/eqt_160.toml``
   * - G3
     - After the fold the revision 2 patches no longer apply, the metal
       patch names release 1.3's nets, CI runs the ECO configuration, and a
       landing of the specification alone fails the lock check.
     - serious
     - One landing copies the lock, folds revision 2 and changes CI and
       make. The ECO stage is proven again on the new base with a
       function-keeping patch that finds its objects by name and place, and
       its changed-path check holds at 6.25 ns as well as at 6.944 ns.
     - CI on the first landing, and the ECO proof on the new base
       (``make eco-signoff``, ``signoff/eqt_keep.toml``)
   * - G4
     - The locked 6.944 ns entry binds first, so a grade SDC left at 6.944 ns
       passes the sdc check; the bench defaults to 6.944 ns, so the grade's
       power would be the 144 MHz workload against 100 mW; the TRAIN16
       window ends after a 160 MHz run does.
     - serious
     - The grade's configuration has a goal of ``period_ns`` at most 6.25,
       its own design file with 6.25 ns clocks and ``+period_ns=6.25``, its
       own TRAIN16 window, and its own modes.
     - the grade's record rows (period and power) in ``runs/signoff.csv``
   * - G5
     - Both bases read 0xE072, which the locked bench expects.
     - minor
     - The interface states that ``ID`` names the function's revision, not
       the base, and that the next change of function takes the next number
       on any base.
     - the locked bench (``ID`` 0xE072) on the new base
   * - G6
     - The count is 58,888 against the locked ceiling of 62,000; pipeline
       registers and harder mapping at 6.25 ns use part of it.
     - minor
     - Cells are counted at the first synthesis of the new RTL.
     - the synthesis cell count in run 021 and sign-off's size check
   * - C1
     - The compact core's placeable rows are about 1.93 mm2 and the first
       placement holds about 1.2 mm2 of cells after the scan flop swap (62%),
       against the flow's fixed density of 0.60; the placer stops on it. The
       routed cells fill about 72% of the rows.
     - serious
     - The plan derives the placeable rows (1.91 mm2 as built) and the
       placement density is a setting of the outline: 0.72 for the compact
       outline (at 0.75 a lane channel reached 75.1% after global routing)
       and 0.60 kept for release 2.0's.
     - the compact placement of run 023 (74.3% of the core, no placer
       stop), and the default outline's final DEF, byte for byte that of
       release 2.0 (run 024)
   * - C2
     - Only Metal2 and Metal4 run north to south beside the bank band, whose
       width falls from 1592 to 1323 um; release 2.0's worst channel edges
       already sat at their derated capacity, and the flow counted an
       overflow of the derated capacity as none.
     - serious
     - Before the outline was frozen, release 2.0's whole-cut use of each
       channel was scaled to the compact channel and fits (worst 82.0% of the
       derated Metal4 cut). Global routing records the overflow of the derated
       capacity per layer. Release 2.0's layout has none; the compact layout
       ends with one track on one Metal4 edge, where the router reports free
       tracks, after three attempts to remove it (listed as open).
     - ``make supply`` (the vertical supply report) and the per-layer
       overflow figures of the compact global routing in run 023
   * - C3
     - The worst channel becomes about 73.5% in the compact outline against
       a 75% rule; the channel report ran only at placement and covered the
       channels and the south band; the floorplan check failed above 75% of
       the core at placement, where the compact outline sits at about 75%.
     - serious
     - Every channel and band, the north band and the east strip included,
       is reported after placement, the clock stage and global routing. The
       plan's estimate from release 2.0's own cells is 75.0% after global
       routing, at the rule. The floorplan check holds the placed channels to
       75%, and its utilization bar is set by outline (75% and 78%) with its
       reason.
     - the density reports of run 023 at each stage, and the floorplan check
       on both outlines in CI
   * - C4
     - With its own halo and the bank halo below it, 7 free rows stay under
       the 256x16 macro in the compact north band, against 21 in release
       2.0; the floorplan's guard compared the band with the bare macro.
     - minor
     - The guard counts 136.97 + 2 x 10 um and the rows that release 2.0's
       layout placed under the macro's pins (6.0 rows' worth), 179.65 um,
       against 189.25 um in the compact band.
     - the floorplan stage of both outlines (run 023)
   * - C5
     - The plan gave 2466 x 1233 um and a south band of 296 um; the
       derivation gives 2462.40 x 1228.50 um and 291.06 um.
     - minor
     - The plan quotes the derivation's snapped figures. Each side is
       snapped down on its own, as at freeze, which gives 2459.52 x 1228.50
       um (3,021,520 um2); the ``die_area_um2`` goal takes that figure.
     - ``make derive-outline`` and the outline check of both outlines
   * - M1
     - The bank captures load through a gate enabled by the functional
       read-valid, and the history's captures by its own read, so in IDLE a
       test read leaves the capture registers holding the last functional
       word: a good macro fails, or a stale word hides a fault. The plan also
       named bank clock gates that do not exist.
     - serious
     - The test's read-valid joins both capture enables; the enable paths are
       timed as changed functional paths; the plan names no bank clock gate.
     - the fault-free test at both grades and every injected fault
       (``make mbist-bench``, ``make mbist-faults``); bench run ``mbist``
   * - M2
     - The history is written once a symbol and read in four slots of every
       pass in IDLE too, so a ``BIST_EN`` change next to a functional access
       breaks the datasheet's rule in about 7 of 20 slot phases, and NEXT
       window pushes load test words.
     - serious
     - From the take to the end of the release guard the history neither
       writes, reads nor pushes, with two idle cycles on each side of each
       ``BIST_EN`` edge; each wrapper asserts the rule.
     - the wrapper assertions in every bench run; the command taken in each
       of the 20 slot phases (``make mbist-bench``)
   * - M3
     - A station with two records of 32-bit syndromes, flags, a stream stage,
       64 XORs and the hold cells in the lane channel adds about 3.5 points
       to the compact channel 0 (74.2% after global routing), about 77.7%.
     - serious
     - Only a gated XOR per capture bit, an OR tree and a fail pulse stay
       beside the captures; the first-fail record without syndrome is kept
       in ``u_mbist``; stations, drivers and hold cells go to the band at the
       channel's end; the channel density is taken from a compact trial
       placement at three stages before the plan is fixed.
     - the compact trial's density reports at placement, the clock stage and
       global routing (run 025), and the release build's
   * - M4
     - The bank captures are the coefficient operand of the lanes' filter
       multiply, the 160 MHz grade's worst path (+0.086 ns on the compact
       outline); 64 compare loads per pair routed to one station and a new
       capture gate term take that margin.
     - serious
     - One gate input per Q, beside its flop, quiet outside a test; the
       multiply endpoints and the capture gate enables are timed at 6.25 ns
       at the slow corner on the compact trial placement.
     - the compact trial's timing (run 025); sign-off of both grades on both
       outlines
   * - M5
     - The power check counts a macro access at the square of its enable
       duty, so for the test's half-busy ports it charges about a quarter of
       the access energy: about 9 to 10 mW against the 37 to 41 mW that the
       nine macros draw, and the test's power configurations would pass
       whatever it draws.
     - serious
     - The test's window is held to 90 and 100 mW on sign-off's figure and on
       the project's own count at the test's duty, which adds the BIST pins'
       access energy back; both are recorded.
     - ``signoff/eqt_mbist.toml``, ``eqt_mbist_160.toml``,
       ``eqt_compact_mbist.toml``, ``eqt_compact_mbist_160.toml`` and the
       power breakdown at the test's duty
   * - M6
     - All sixteen status codes are in use; the ring has no reset of its own;
       the function writes whole words, so a half-word mask element tests a
       path that the function never uses.
     - minor
     - A refused test gets ``BUSY`` and a finished one ``DONE``; the ring's
       case is a ``ring_clk`` stopped in mid-test; ``B_BIST_BM`` is tied high
       and the mask is listed as untested in the interface document.
     - the refused cases and the stopped ring clock in ``make mbist-bench``
   * - M7
     - ``rst_n`` aborts asynchronously and can cut an access; the kit gives
       no collision window between the ports.
     - minor
     - The macros' contents are undefined after a reset in mid-test, and the
       wrapper assertion is disabled in reset; one idle cycle separates two
       elements, so a write and a read of one address are never adjacent.
     - ``rst_n`` in mid-test in ``make mbist-bench``; the element timing in
       the fault-free test's cycle count
