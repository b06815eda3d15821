Release 2.1 development: the compact outline
============================================

Run: the development builds in ``build/`` on 4 threads, from commit 7302776
(the plan) to da38c1b, with release 2.0's outline beside them and a clean
clone of release 2.0's last commit (b5e728a) built to GDS as the reference
for the default outline. Slack is the flow's own figure at the slow corner at
6.25 ns unless sign-off is named.

Outline
-------

``make derive-outline`` on release 2.0's synthesized netlist, at 65%:

.. code-block:: text

   cells 1035150 um2, macros 827654 um2, core needed 2865851 um2
   die height solved 1229.875 um, core 2419.430 x 1184.515 um
   core snapped 2419.20 x 1183.14 um (313 rows), 2862252 um2, utilization 65.08%
   die 2459.52 x 1228.50 um, 3021520 um2
   lane channel 293.36 um, south band 291.06 um placed, north band 189.25 um placed
   north band guard 179.65 um (history 136.97 + 2 halos + 6 rows)
   vertical routing width beside the banks 1323.44 um

The strip under the 256x16 macro in release 2.0's final layout (439.95 x
82.31 um, 21.8 rows) holds 622 cells, 6.0 rows of its width; that sets the
guard's row count.

Vertical supply before the outline was frozen
---------------------------------------------

``make supply SUPPLY_SCALE_TO=293.36`` on release 2.0's global routes
(whole cut across each channel through the bank band, use over the derated
capacity, and the same wires on a 293.36 um channel):

.. code-block:: text

   region    layer   release 2.0        projected   compact, measured
   channel0  Metal2  139/312  44.6%     54.7%       128/254  50.4%
   channel0  Metal4  260/528  49.2%     60.5%       259/430  60.2%
   channel1  Metal2  160/311  51.4%     63.2%       161/253  63.6%
   channel1  Metal4  350/524  66.8%     82.0%       343/428  80.1%
   channel2  Metal2  187/312  59.9%     73.7%       174/256  68.0%
   channel2  Metal4  328/527  62.2%     76.5%       322/431  74.7%
   channel3  Metal2  142/312  45.5%     55.9%       139/253  54.9%
   channel3  Metal4  303/523  57.9%     71.2%       290/425  68.2%

Every channel fits, so the floorplan stayed. The worst single gcell edge of
every channel sits at its derated capacity in both outlines, because the
router fills the edges it uses; scaled, it reads 123%, which does not say
whether a channel fits, so the plan uses the whole cut. The column gaps are
full in both outlines (gap 1: 9 of 9 Metal2 and 15 of 15 Metal4 tracks), and
in the compact layout gap 2 and the east strip carry more.

Placement density and global routing
------------------------------------

.. code-block:: text

   attempt                       density  placed   clock    groute   worst channel   derated overflow
                                          setup    setup    setup    after groute    groute / route stage
   1 plan's density              0.75     -0.023   -0.012   +0.005   75.1%           0 / 1
   2 lower density               0.72     -0.022   +0.029   +0.094   74.2%           1 / 1
   3 no wires in the column gaps 0.72     -0.022   +0.029   +0.099   74.1%           1 / -
   4 close the overflowing gcell 0.72     -0.022   +0.029   +0.104   74.2%           0 / 1
     and route again

At 0.75 the lane channels filled to 72.2% at placement and channel 0
reached 75.1% after global routing, over the 75% rule; the east strip stayed
at 29%. At 0.72 the placer moved lane logic into the east strip (42%) and
the channels stayed within the rule, and setup at global routing rose by
0.09 ns. 0.72 is the compact outline's density.

Under the new rule, global routing counts an overflow of the derated
capacity as overflow. Every compact layout ended a global routing with one
track over the derated capacity on one Metal4 edge, where the router reports
free tracks: at the top of column gap 1 or on the corner of pair 2's bank 0
beside it (``gap1 Metal4 at x 1173.6 y 1015.2 um, 2 tracks used of 1`` in
the supply report), or beside pair 2's bank 1 pin edge in channel 2. The
router stops its rounds once only such edges remain. Taking the gaps out of
global routing (attempt 3) moved the edge to the bank corner next to the
gap. Closing the overflowing gcell on its layers and routing again (attempt
4) cleared the global routing stage once, but the route stage's routing
left an edge at the bank's pin edge, whose pins lie inside the gcell, and
closing it changed nothing there. Neither change went into the flow. The
flow records the overflow per layer and fails only on an overflow without
free tracks; the detailed router finished every compact layout with no
violation. The miss is listed in the README.

The compact layout
------------------

.. code-block:: text

   stage        setup    hold (fast)  cells    utilization  worst channel
   placement    -0.022   -0.226       68,910   74.3%        69.6%
   clock tree   +0.029   +0.100       73,897   76.7%        73.9%
   global route +0.094   +0.084       74,388   77.0%        74.2%
   final        +0.120   +0.075       74,390   77.0%
   routed repair +0.119                                      (0 nets changed)

Density by region, after global routing:

.. code-block:: text

   region     density  in rows
   channel0   74.2%    79.8%
   channel1   70.6%    75.9%
   channel2   72.3%    77.7%
   channel3   71.8%    77.1%
   south      67.6%    69.0%
   north      67.5%    70.1%   less the 256x16 macro and its halo
   east       45.3%    49.6%

Placement put 71 spare clusters (1,136 cells), every register within 149.9
um of one. The router left 0 violations and 0 antenna violations.

Release 2.0's outline
---------------------

A clean clone of b5e728a, release 2.0's last commit, built to the final DEF
with sha256 ``1df3f1a0...10fd``. A development build of release 2.0's
outline, started before the flow's changes and taking some of them on at
its later stages, reached the same DEF; the clean-clone build of run 024
checked the final flow.

The flow's timing against sign-off's
------------------------------------

``signoff run signoff/eqt_compact_160.toml --only timing`` passed the slack
check on the compact layout (setup +0.086 ns at the slow corner) and
``signoff/eqt_160.toml`` on release 2.0's (+0.076 ns). A session of the place-and-route tool on
each final database timed the same endpoints with the flow's parasitics,
with sign-off's own SPEF, and with each difference of extraction alone.

Worst path of the compact layout, func at 6.25 ns, slow corner:

.. code-block:: text

   term                                   flow     flow, fixed  sign-off SPEF  sign-off
                                                                in flow timer
   launch clock at A_CLK (cells/wires)    1.6707   1.8228       1.8217         1.8219
                                          (1.5839/0.0868) (1.6119/0.2109) (1.6110/0.2105)
   A_CLK to A_DOUT[0]                     5.5851   5.5876       5.5872         5.5871
   data arrival                           7.3713   7.5317       7.5305         7.5282
   capture clock                          1.7116   1.8354       1.8332         1.8334
   pessimism removal                      0.0471   0.0499       0.0501         0.0501
   uncertainty / setup                    0.2 / 0.3181  0.2 / 0.3185  0.2 / 0.3189  0.2 / 0.3189
   slack                                  0.1194   0.0850       0.0840         0.0864

   path: g_pair[1] bank 1 A_CLK to bank_capture[32]

The libraries, the SDC as read (0.95/1.05 derates on cells and nets, 0.2 ns
uncertainty, propagated clocks with pessimism removal) and the SRAM arcs
are the same on both sides, and sign-off's SPEF in the flow's timer gives
sign-off's slack within 0.003 ns. The gap lies in the parasitics:

* sign-off scales the capacitance of the platform's nominal rules by 1.12 at
  the slow corner and 0.88 at the fast one, and the flow reads nominal
  parasitics at every corner;
* the rules carry no via resistance, so extraction takes the cut resistance
  that the platform's RC setup gives for estimates, 2 ohm a cut on Via1 to
  Via4 against the technology LEF's 20 that sign-off uses, and the flow's
  summed net resistance is 4.8 times below sign-off's.

The low via resistance shortens both clock branches by about 0.1 ns and the
SRAM's launch branch 0.025 ns more than the capture branch, which is the
worst path's gap. On the filter products and accumulators the missing 1.12
scale dominates. Mean flow-minus-sign-off slack, in ns:

.. code-block:: text

   endpoints                   gap     vias    extractor  1.12 scale  timer   after the fix
   bank_capture[32]           +0.033  +0.039   +0.001     -0.005      -0.003  -0.001
   accumulator[23]            +0.088  -0.016   -0.102     +0.205       0.000  -0.114
   worst 20                   +0.043  +0.026   -0.006     +0.025      -0.002  -0.009
   worst 200                  +0.039  +0.021   -0.013     +0.033      -0.002  -0.016
   worst 20 filter products   +0.058  +0.008   -0.059     +0.109       0.000  -0.065
   worst 20 accumulators      +0.067  -0.009   -0.065     +0.142       0.000  -0.074

On release 2.0's layout the worst path (a bank read) differs by 0.002 ns,
and the worst accumulator reads 0.221 ns in the flow against 0.128 ns in
sign-off, the 0.087 ns of release 2.0's development in kind. With both
causes mended in a trial session (the LEF's cut resistance during
extraction, and the SPEF's capacitance scaled at the slow and fast corners),
the flow read the compact worst path 0.085 ns against sign-off's 0.086, but
the multiply paths up to 0.11 ns pessimistic: against sign-off's extractor,
the flow's reads 15% more capacitance on nets under 2 fF and 4% more on nets
of 10 to 20 fF, and none of its options changes that. The fix also moves
the routed repair of release 2.0's layout, which must stay as released, so
it was not taken into the flow; the README lists it. The repairs keep their
0.15 ns aim, 0.1 ns above the margin, which covers the measured gap of the
worst paths and the filter paths; one of the worst 200 endpoints read
0.173 ns better in the flow than in sign-off.
