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
with sha256 ``1df3f1a0...10fd``. The development build of release 2.0's
outline with this flow reached the same DEF.
