Release 3.1: repairs of revision 3's RTL on new base layers of both outlines
============================================================================

Run: the bench in the simulator and in sign-off's bench on the development
tree, then a clean clone with an empty ``build/`` on 4 threads, both outlines
side by side (``make handoff check-views`` and ``make OUTLINE=compact handoff
check-views``), then the sign-off make targets with ``SIGNOFF_ARGS=--record``.
Slack is sign-off's at the slow corner (setup) and the fast corner (hold)
unless the flow is named.

Five faults of revision 3
-------------------------

Each fault came with its input, what was seen and its cause in the RTL.
Commit f803b13 added a test of each to the bench, inside the existing runs
(sign-off takes twelve at most), and the runs were made in the simulator on
the RTL of 35c38c4 (release 3.0) at 6.944 ns and 6.25 ns:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Fault
     - Run
     - On 35c38c4, both grades
   * - The history writes word n in the cycle in which port A reads it
     - ``strobe``
     - the wrappers' ``same_address`` assertion fires for a strobe grid moved
       by 1 to 4 cycles in INIT and SEARCH, by 5 in SEARCH (13 times in all),
       and for 4 of the 20 phases of the first strobe after ``rst_n``
   * - A stop in the DESKEW hold, then START: the release over-reads
     - ``onsets``
     - after ABORT, a missing strobe or a restart of pair 3 in the hold's first
       passes, the next run leaves pair 0 to 2 at fills of 1 to 3 and stops
       with ``SKEW``; 26 errors
   * - A stop in the INIT release, then START: the next hold overfills
     - ``onsets``
     - the same run: the fills after the stop and the next run miss 5 to 53
   * - An idle strobe one cycle early lets a waiting write or START act in the
       strobe's own pass
     - ``rephase``
     - START is taken in the strobe's own pass and stops with ``STROBE``;
       ``CTRL_SYM`` of a ``MU_NEXT`` write names the strobe's own pass; 67 and
       68 errors
   * - Two ``RB_REQ`` before one slot 19: the first gets no answer
     - ``sets``
     - the sequence count moves by one for most of the 40 pairs of requests
       sent one idle ring cycle apart; 26 errors

Repairs
-------

Commit fb153b4 carries all four repairs in one change of the RTL, and
``ID`` 0xE074 (revision 4):

* The transmit history issues no read in the cycle after a strobe, the cycle
  before the strobe's word is written.
* Each pair of the deskew unit counts the passes that the hold kept from
  reading and that no release has read back, counted when slot 9 chooses the
  reads; INIT releases while the count is not zero, and only a restart clears
  it.
* The slot counter's slot 0 is the cycle in which the core sees the strobe,
  one cycle after the port (before, the cycle in which the port had it). An
  idle strobe one cycle early is then seen in slot 19, where the existing
  rule takes the new phase and ends no pass. The history still writes in
  slot 2.
* The register sync holds an ``RB_REQ`` write while the core has a request
  that slot 18 has not yet decided; the ring refuses writes with 0x04 until
  it is taken.

A first version wrote the history one cycle after the strobe, in the new slot
1. A directed simulation of a self-test followed by START showed that this
moved INIT's wait for 256 fresh history words by one pass: the first history
write after the test came in pass 281 and the first SEARCH pass was 537, that
is m + 256 where revision 3 gives m + 257. The write therefore stays two
cycles after the strobe, in slot 2 as before, and every slot keeps its timing
inside the core; the first SEARCH pass after a test is m + 257 again by the
same count (this was not simulated again).

On fb153b4 the four runs pass in the simulator at both grades, and all 12 runs
pass in sign-off's bench at both grades (18 s and 22 s together, against
about 20 s on 35c38c4). ``make mbist-bench``: 19 of 19.

The aimed write of ``start_check`` failed at 160 MHz on the repair: the write
meant for the first SAVE pass reached the core one pass early and the run
stopped with ``SET_INVALID``, as the interface says for that timing. The
bench's first aim took 200 ns from frame to core, where the ring's frame and
crossing give about 140 ns, which put the write 5 ns from the window's early
edge on 35c38c4 already; the one cycle that the core's passes moved took it
over. The aim now starts from 145 ns (f803b13).

First build (commit fb153b4)
----------------------------

Both outlines reached GDS with their views of both grades read back, in 21
minutes each side by side. The flow's figures (slow setup at 6.25 ns, fast
hold):

.. code-block:: text

   stage        standard: setup / hold fast, cells     compact
   place        -0.049 / -0.235, 71,143                -0.052 / -0.231, 70,728
   cts          +0.004 / +0.028, 76,594                +0.014 / +0.102, 76,104
   groute       +0.030 / +0.095, 77,262                +0.031 / +0.094, 77,364
   final        +0.018 / -0.023, 77,263                +0.036 / +0.045, 77,365
   eco          +0.018 / +0.130, 79,300                +0.036 / +0.045, 77,365

Global routing left no track over the derated capacity on either outline
(release 3.0's outline had 2 on Metal4). The lane channels after placement,
the trees and global routing:

.. code-block:: text

   standard   place 59.3 59.3 58.0 59.5   cts 61.1 61.8 61.1 61.2   groute 61.2 62.0 61.5 61.3 %
   compact    place 70.0 71.2 71.6 69.8   cts 72.5 74.8 75.8 72.4   groute 72.8 75.3 76.3 72.8 %

On release 2.0's outline the routed repair met a hold miss of −0.023 ns at
the fast corner (into ``u_tx_history.u_sram.u_mem/B_ADDR[4]``) and buffered
all 293 endpoints below its 0.1 ns margin with 2,037 delay cells; 1,759 of the
layout's 3,439 hold buffers sit on the snapshot bus into the ring.

.. code-block:: text

   SIGNOFF PASS eqt_160: 29 passed            setup +0.0197 ns  hold +0.1241 ns  power 77.533 mW
   SIGNOFF PASS eqt: 29 passed                setup +0.7137 ns  hold +0.1241 ns  power 70.325 mW
   SIGNOFF FAIL eqt_compact_160: 28 passed; failed: electrical
     slew/func/slow_1p08V_125C: 1 pins over; worst g_pair[2].u_tap_proc.u_bank0.u_mem/B_BIST_ADDR[1]
     0.5967 ns (at most 0.5952), the same in scan_shift, scan_capture and at_speed

The flow's extraction read that pin at 0.5948 ns against the same 0.5952 ns
limit (0.07% of room), so the routed repair had seen nothing to mend.

Second build (commit 0d091c8)
-----------------------------

The routed repair counts a slew within 2% of its limit as a miss and repairs
with that margin. The compact outline's final and repair stages ran again: 28
buffers in 10 nets, 30.85% of room left at the worst slew.

.. code-block:: text

   SIGNOFF FAIL eqt_compact_160: 28 passed; failed: antenna
     nets: 1 nets break an antenna rule: net16507 on Metal4 at
     g_pair[2].u_tap_proc.u_bank1.u_mem/B_BIST_ADDR[2] (ratio 354.66, at most 200.00)
   setup +0.0380 ns  hold +0.0429 ns  power 78.330 mW

The net was one that the repair had rerouted. The flow's own check read
195.84 against 200 on it: sign-off counted a Metal2 piece at the macro pin
(partial ratio 166.63) that the flow's check does not. The routed repair
rerouted its nets with no antenna repair at all.

Release build (commit acbcd25)
------------------------------

The routed repair runs the route stage's antenna repair (10% margin) over
the whole layout after its own detailed routing, and the router once more.
Both outlines' final and repair stages ran again in the same clone (the final
stage's output is its first build's): bridges on 37 nets of release 2.0's
outline and 24 of the compact one, no diode, no router or antenna violation.
Release 2.0's outline kept every sign-off figure of its first build.

.. code-block:: text

   SIGNOFF PASS eqt_160: 29 passed            setup +0.0197 ns  hold +0.1241 ns  power 77.533 mW
   SIGNOFF PASS eqt_compact_160: 29 passed    setup +0.0380 ns  hold +0.0429 ns  power 78.330 mW
   SIGNOFF PASS eqt: 29 passed                setup +0.7137 ns  hold +0.1241 ns  power 70.325 mW
   SIGNOFF PASS eqt_compact: 29 passed        setup +0.7320 ns  hold +0.0429 ns  power 71.046 mW

   power breakdown, every SRAM access at its duty
   eqt          85.562 mW (budget 90)    eqt_160          94.493 mW (budget 100)
   eqt_compact  86.283 mW (budget 90)    eqt_compact_160  95.290 mW (budget 100)

Every project check of the four sign-off stages passed (Gray buses, clocks,
reset tree, scan shift through 16 chains, scan enable, capture allowance,
spares, utilization, worst paths, the four-state reset check and the power
breakdown). Mutants: 26 of 30 and 18 of 20 caught (survivors 19, 22, 25, 27,
97 and 99); coverage 99.7% of lines and 98.6% of branches.

Release runs, power windows and CI
----------------------------------

``signoff lock``: LOCK PASS. ``signoff run --release`` on the recorded
layouts:

.. code-block:: text

   SIGNOFF PASS eqt: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS eqt_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS eqt_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS eqt_compact_160: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report has release true, nothing unrun and the record compared (20 of
20).

TRAIN16 (``make signoff-peak signoff-peak-160``) and the memory self-test's
window (``make signoff-mbist signoff-mbist-160``), sign-off's figure / the
project's count with every SRAM access at its duty, and the worst static IR
drop:

.. code-block:: text

                         144 MHz                       160 MHz
   standard  TRAIN16     91.8 / 102.6 mW, 0.058%       101.6 / 113.6 mW, 0.068%
   compact   TRAIN16     92.6 / 103.4 mW, 0.109%       102.5 / 114.5 mW, 0.121%
   standard  self-test   45.5 / 63.7 mW, 0.038%        50.4 / 70.7 mW, 0.042%
   compact   self-test   45.9 / 64.2 mW, 0.044%        50.9 / 71.2 mW, 0.049%

``make mbist-faults`` in the development tree on fb153b4: 108 of 108 faults
caught (45 s).

``make ci`` from a fresh clone of acbcd25 with an empty HOME (``.ci/run``):
30 of 30 steps in 27 min 40 s, beside two sign-off runs. Before it, a run in
the development tree on fb153b4 failed three steps: the ring node's unit
bench (the register sync's new input undriven, so the held-request rule
stalled every readback write), the release-push mutant proof (its harness
named the old release counter) and the density check's bad case (its limit,
one point below the densest channel, also caught the next two). 1f7844b
brings all three to the repaired RTL.

The ECO stage on both new layouts (``make eco-handoff eco-equiv eco-signoff
SIGNOFF_ARGS=--record``, and ``OUTLINE=compact``): the function-keeping patch
used 4 spares and routed 8 nets again with no router or antenna violation;
the changed paths kept setup of 1.321 / 2.015 ns (160 / 144 MHz, slow) and
hold of 0.305 ns (fast) on release 2.0's outline, 1.228 / 1.922 ns and
0.304 ns on the compact; 5 masks changed (Metal1 to Metal3, Via1, Via2) and
7 (Metal1 to Metal4, Via1 to Via3); every cell as in the base; the ECO
build's views read back; ``SIGNOFF PASS eqt_keep`` and ``eqt_compact_keep``,
30 checks each, frozen 9 of 9, with the record written.

Not run: the five faults' tests with the four-lane build; a simulation of the
first SEARCH pass after a self-test on the release RTL.
