Release 3.0 development: the self-test's compact trial
======================================================

Run: ``make OUTLINE=compact groute`` on 4 threads in scratch build folders,
on release 2.1's RTL (commit 1edac5e, the base) and on the self-test RTL as it
stood before commit 2fb35fc (v2, 61,687 cells at synthesis; the committed RTL
has 61,678), both with the station boxes of commit afbde4e. An earlier RTL of
the same day (v1, 61,953 cells) is shown for the spread that a small RTL
change gives. Slack is the flow's own figure at the slow corner at 6.25 ns on
global-route parasitics. The base reproduces run 023 (channel 0 at 74.2%).

Density
-------

Cells over the area of each channel and band, after placement, the clock
stage and global routing:

.. list-table::
   :header-rows: 1

   * - Region
     - Base
     - Self-test (v2)
     - v1, global route
   * - channel 0
     - 68.9 / 73.9 / 74.2%
     - 66.0 / 69.1 / 69.2%
     - 70.7%
   * - channel 1
     - 66.9 / 70.1 / 70.6%
     - 69.3 / 73.0 / 73.2%
     - 74.8%
   * - channel 2
     - 69.0 / 72.1 / 72.3%
     - 68.7 / 72.8 / 73.1%
     - 72.2%
   * - channel 3
     - 69.6 / 71.5 / 71.8%
     - 70.4 / 72.9 / 73.0%
     - 73.3%
   * - south band
     - 63.8 / 67.2 / 67.6%
     - 68.1 / 71.7 / 72.2%
     - 72.6%
   * - north band
     - 63.3 / 67.4 / 67.5%
     - 61.0 / 64.7 / 65.0%
     - 65.6%
   * - east strip
     - 41.7 / 45.1 / 45.3%
     - 55.4 / 58.1 / 58.3%
     - 61.7%

The test adds about 2,720 um2 to each pair's channel, 1.3 points: the two
compare slices (166 cells, 2,304 um2) and about 35 repair buffers on the BIST
nets at the pins (415 um2). The placer moves other logic from the channels to
the south band and the east strip. No channel passes 75% at any stage, so the
plan keeps the slices as they are and the stations in the band. The worst
channel moved by 1.6 points between v1 and v2 with no change to the test's
own logic, so 0.2 to 1.8 points of room is what the rule leaves.

Placement of the test's cells
-----------------------------

.. code-block:: text

   station cells          5 x 21, all inside their boxes (compact pair 0: 157.13 1028.16 450.24 1054.62)
   BIST input hold cells  104 (1,205 um2) in 75 chains, every one in its station's box, none in a channel
   repair buffers         about 30 a pair on the BIST nets, in the channel at the pins
   compare slices         165 of 166 cells a pair in its channel; the history's 27 in channel 3, 15 in the north band

Routing supply
--------------

Global routing ends with no track over the derated capacity on any layer (the
base: one Metal4 edge with free tracks, as in run 023). ``make supply`` on the
trial: whole cut across each channel 54 to 65% on Metal2 and 68 to 72% on
Metal4 (base 48 to 72% and 62 to 82%). The congestion map's difference against
the base is patchy placement noise with no stripe along the banks' pin edges,
so the channels take the BIST wires.

Timing at 6.25 ns
-----------------

Worst and mean of the worst 20 endpoints, ns:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Base
     - Self-test (v2)
     - v1
   * - whole design, setup
     - +0.094
     - +0.109
     - −0.045
   * - filter products from the bank captures
     - 0.309 / 0.404
     - 0.325 / 0.415
     - 0.146 / 0.283
   * - all filter products
     - 0.187 / 0.288
     - 0.285 / 0.342
     - 0.134 / 0.220
   * - capture gate enables (4)
     - 4.548 / 4.760
     - 4.317 / 4.341
     - 3.830 / 4.125
   * - history capture gate
     - 5.047
     - 4.747
     - 4.660
   * - read data into the bank captures
     - 0.094 / 0.120
     - 0.109 / 0.130
     - 0.018 / 0.050

v1's worst path was a deskew path in pair 3 with a hold cell on it, not a test
path. On v1 the worst capture-to-product path carried the compare gate's load
behind a 0.44 ns fanout buffer, so the multiply endpoints do feel the added
input; v2 placed it better than the base. The capture gate enables lost
0.23 to 0.42 ns of their 4.3 ns or more. The BIST pins had +2.544 ns of setup
and +0.096 ns of hold at the fast corner after the clock stage's repair.

Constraints
-----------

The sign-off command's early check on the v2 placement passed at both grades
(at 160 MHz: constrained 33/33, exceptions 3/3, sdc 47/47). The 452 driven
BIST pins, the stations, ``u_mbist`` and the compare registers are timed in
func, scan shift, scan capture and at-speed capture; every BIST clock pin
carries the propagated core clock. No exception starts and ends in the test
logic; ``MBIST_SEL`` and the result registers cross under the existing 6 ns
crossing bound with the other control and status bits.

The kit's views give ``A_BIST_EN`` and ``B_BIST_EN`` no setup or hold check,
so their arrival (2.40 to 2.89 ns after the edge at the slow corner on v2) is
not judged by any timing check; the guard sequence gives them two idle cycles
on each side. This is listed in the README.
