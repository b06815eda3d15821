Integrating eqt
===============

``eqt`` is the training engine of a four-pair long-reach Ethernet extender,
delivered as one flat hard block in IHP SG13G2. The block is 2727.84 x
1360.80 um and holds nine two-port SRAMs among 75,210 cells. It runs
on six clocks (``core_clk``, ``rx_clk0`` to ``rx_clk3`` and
``ring_clk``) and has full scan in 16 chains. Signals use Metal1 to Metal5,
the supply straps lie on TopMetal1, and TopMetal2 is left to the chip. This
guide gives what you need to place, power, clock, reset and test the block at
the chip top. The ports and registers are in the interface document and the
function in the specification. Release 2.0 is new base layers, rated at
144 MHz and 160 MHz on one layout (see `Speed grades`_). Release 2.1 adds a
compact outline of the same block, 2459.52 x 1228.50 um (see `Compact
outline`_). Every figure below is of release 2.0's outline, from run 022,
the clean-clone build of release 2.0 (commit 7836562), which sign-off passed
at both grades: at 144 MHz in the functional, scan shift and scan capture
modes, and at 160 MHz in the same modes and at-speed capture. Run 024
rebuilt that outline byte for byte and signed it off again. Where a figure
depends on the grade, both are given.

Hand-off
--------

``make handoff`` builds the GDS, views and layout reports where they are out
of date, and copies them into ``build/eqt/handoff/`` (``make OUTLINE=compact
handoff``: ``build/eqt_compact/handoff/``, with the same files):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``eqt.gds``
     - Layout, merged with the kit's standard cells and SRAMs
   * - ``eqt.lef``
     - Abstract: size, signal pins, VDD and VSS straps, obstructions on
       Metal1 to Metal5
   * - ``eqt.v``
     - Netlist with the scan chains stitched, without fill cells
   * - ``eqt.slow.lib``, ``eqt.typ.lib``, ``eqt.fast.lib``
     - Timing models of the functional mode at 144 MHz, each written in a
       session with its corner alone
   * - ``eqt.func_160.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - Timing models of the functional mode at 160 MHz, one a corner
   * - ``eqt.at_speed.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - Timing models of the 160 MHz grade's at-speed capture, one a corner
   * - ``eqt.scan_capture.slow.lib``, ``.typ.lib``, ``.fast.lib``
     - Timing models of scan capture, one a corner, for both grades
   * - ``eqt.slow.spef``, ``eqt.typ.spef``, ``eqt.fast.spef``
     - Parasitics of the routed block
   * - ``eqt.func.sdc``, ``eqt.scan_shift.sdc``, ``eqt.scan_capture.sdc``
     - The block's constraints of each mode at 144 MHz, written flat as timed
       on the routed layout
   * - ``eqt.func_160.sdc``, ``eqt.at_speed.sdc``
     - The 160 MHz grade's functional and at-speed constraints, written
       alike; scan shift and capture are the same at both grades
   * - ``eqt.clock.rpt``
     - Insertion and skew of every clock tree at the slow and fast corners
   * - ``eqt.gray.rpt``
     - Delay and skew of the eight Gray pointer buses
   * - ``eqt.reset_tree.rpt``
     - The ``rst_n`` tree in test mode and in functional mode, and the time
       ``rst_n`` must keep around a capture edge
   * - ``eqt.scan_en.rpt``
     - The ``scan_en`` tree, and the time ``scan_en`` must keep around a
       capture edge, at the slow and fast corners
   * - ``eqt.capture.rpt``
     - Scan capture: setup and hold between the six clock trees by crossing
       group, and the skew the chip may add between the clock pins
   * - ``eqt.scan_chains.rpt``
     - The stitched chains as found in the layout
   * - ``eqt.worst_paths.rpt``
     - The five worst setup and hold paths of each mode
   * - ``eqt.spares.rpt``
     - The spare cell map: every spare cell with its cell, cluster, place and
       state, and the share, reach and open-input checks
   * - ``eqt.hold_buffers.rpt``
     - The hold buffers by where they sit: SRAM inputs, input ports, the
       register handshakes between the ring and core trees, and the rest
   * - ``eco.rst``
     - How to make a change in metal alone on this layout with the spare
       cells
   * - ``eqt.manifest``
     - The commit, then the SHA-256 sum of every file above

The first line of the manifest names the commit that built the files, with
"with uncommitted changes" added when the work tree differed from it. You can
check the copies with ``grep -v '^commit' eqt.manifest | sha256sum -c``. To
rebuild the hand-off, check out that commit and run ``make handoff``. A
stage is redone only when the content of its inputs changes, and a new commit
redoes the copy. ``make check-views`` reads the views back in a one-instance
top and compares them with the routed block (see `Timing models`_).

Compact outline
---------------

Release 2.1 builds the same block in a second, smaller outline for a chip
with less room. It has the same RTL, ports, registers, function, ``ID``
(0xE072), grades, modes, port budgets, power budgets and hand-off files as
release 2.0's outline, and every port keeps its edge, group and order. Build
it with ``make OUTLINE=compact handoff``; its hand-off lands in
``build/eqt_compact/handoff/``, and ``signoff/eqt_compact.toml`` and
``signoff/eqt_compact_160.toml`` sign it off at 144 MHz and 160 MHz.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Compact
   * - die (um)
     - 2727.84 x 1360.80
     - 2459.52 x 1228.50
   * - die area (um2)
     - 3,712,045
     - 3,021,520
   * - core (um)
     - 2687.52 x 1315.44
     - 2419.20 x 1183.14
   * - lane channel width (um)
     - 360.44
     - 293.36
   * - cells routed, utilization
     - 79,300, 64.2%
     - 77,393, 78.9%

The pin positions of both outlines are in `Pins`_. The figures that differ
from release 2.0's outline are below, from run 027, the clean-clone build of
release 3.1, which sign-off passed at both grades in every mode. The rest of
this guide gives release 2.0's outline, and its budgets and limits hold for
both.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0's outline
     - Compact
   * - setup slack, func, slow corner, 144 / 160 MHz
     - 0.714 / 0.020 ns
     - 0.732 / 0.038 ns
   * - hold slack, every mode, fast corner
     - 0.124 ns
     - 0.043 ns
   * - power, sign-off workload, 144 / 160 MHz
     - 70.3 / 77.5 mW
     - 71.0 / 78.3 mW
   * - power with every SRAM access at its duty, 144 / 160 MHz
     - 85.6 / 94.5 mW
     - 86.3 / 95.3 mW
   * - power over TRAIN16, 144 / 160 MHz, and at full duty
     - 91.8 / 101.6 mW, 102.6 / 113.6 mW
     - 92.6 / 102.5 mW, 103.4 / 114.5 mW
   * - static IR drop over the self-test, worst rail, 144 / 160 MHz
     - 0.038% / 0.042%
     - 0.044% / 0.049%
   * - ``core_clk`` insertion and skew, slow corner
     - 2.012 ns, 0.225 ns
     - 1.761 ns, 0.244 ns
   * - rx trees, latest insertion, slow corner
     - 2.024 ns
     - 1.755 ns
   * - ``ring_clk`` insertion, slow corner
     - 1.828 ns
     - 1.538 ns
   * - skew the chip may add between the clock pins in scan capture, slow /
       typical / fast
     - 1.084 / 0.684 / 0.439 ns
     - 0.796 / 0.495 / 0.312 ns
   * - ``rst_n`` held after a capture edge, slow / fast
     - 0.646 / 0.307 ns
     - 0.868 / 0.399 ns
   * - ``scan_en`` held after a capture edge, slow / fast
     - 0.061 / 0.055 ns
     - none / 0.002 ns (at the slow corner it may change 0.113 ns before the
       edge)
   * - Gray buses, worst bit skew / delay, slow corner
     - 0.285 / 1.662 ns
     - 0.191 / 1.338 ns
   * - timing models against the block, worst optimism / pessimism
     - 0.002 / 0.089 ns (``rst_n``)
     - 0.001 / 0.077 ns (``rst_n``)
   * - spare cells
     - 1,440 in 90 clusters, 1.82%, 148.8 um
     - 1,152 in 72 clusters, 1.49%, 151.1 um
   * - hold buffers (SRAM inputs with the BIST pins, ports, handshakes, rest)
     - 3,439 (621 with 135, 153, 1,846, 819)
     - 1,418 (481 with 99, 109, 556, 272)

In release 3.1 release 2.0's outline has the later trees (core insertion
0.25 ns later than the compact one's at the slow corner), and both outlines
now need ``scan_en`` held a little after a capture edge at the fast corner.
The timing models and SPEF of each outline belong to that outline alone. The
sections below give release 2.1's figures for release 2.0's outline where
later releases differ (trees, the capture allowance and ``rst_n``'s times);
the table above and the README hold release 3.1's.

Layer revision
--------------

Bits [3:0] of the ``ID`` register give the revision of the function, not of
the masks (see the interface document, Layer revisions). Release 2.0 is new
base layers with revision 2 in the RTL, so it reads 0xE072 like release 1.4,
which carried revision 2 as a change in metal on release 1.3's base layers.
Release 3.0 is new base layers with revision 3 (0xE073), which adds the memory
self-test and behaves as revision 2 while no test runs. Its bench is revision
2's with the expected ``ID``, two unused register addresses and one run of the
self-test changed or added. Release 3.1 is new base layers with revision 4
(0xE074), which repairs revision 3 and adds nothing; the interface document
(Layer revisions) lists the cases in which the two differ. Its outputs follow
the strobe at the port by one cycle more, and a write that follows an
``RB_REQ`` can be refused with 0x04 while a second request waits.

Memory self-test
----------------

Release 3.0 tests the nine SRAM macros through their BIST ports, at the
functional clock, from the register ring (see the interface document, Memory
self-test). The chip needs no test mode, pattern or port for it, and you can
run it at wafer sort, at final test or in the field.

Production test
~~~~~~~~~~~~~~~

1. Supply the chip's clocks at either grade (``core_clk``, ``ring_clk``;
   the rx clocks may be absent), hold ``test_mode`` and ``scan_en`` at 0,
   and release ``rst_n``.
2. Read ``ID`` (0xE074) and ``CTRL_COUNT``, and check that ``PHASE`` reads
   IDLE.
3. Write 6 to ``CMD``, and read ``CTRL_COUNT`` until it has moved.
4. Wait at least 36 us at 144 MHz (32.2 us at 160 MHz) and the snapshot age
   of about 0.2 us, then read ``MBIST_STATUS`` until bit 0 (running) is 0.
5. A good part reads ``MBIST_STATUS`` = 0x0002 and ``MBIST_TIME`` = 5,142,
   and ``PHASE`` shows IDLE with status code 1 (``DONE``).
6. For a failing part, bits [12:4] of ``MBIST_STATUS`` name the failing
   macros (bank b of pair P is bit 4 + 2P + b, the transmit history bit 12).
   For each, write its number to ``MBIST_SEL``, wait for ``CTRL_COUNT`` and
   the snapshot age, and read ``MBIST_RECORD``: [7:0] address, [11]
   background (0 solid, 1 checkerboard), [14:12] element (1 to 5) of its
   first failing read.

The test leaves test patterns in every macro and invalidates every saved set
and the alignment. A training run afterwards needs START as usual; its INIT
phase waits until the transmit history holds 256 new symbols (about 36 us at
144 MHz), so ``tx_strobe`` must run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - 144 MHz
     - 160 MHz
   * - Cycles from the command to the end
     - 5,142
     - 5,142
   * - Time
     - 35.7 us
     - 32.1 us

The power over the test's window is given with the sign-off figures in the
README, at both grades and on both outlines. The test holds the block's
power budgets.

Not covered by the test
~~~~~~~~~~~~~~~~~~~~~~~

* Port A's write path and port B's read path of each macro, which the
  function never uses.
* The byte mask: the function writes whole words, so ``B_BM`` and
  ``B_BIST_BM`` are tied high and the mask is not exercised.
* The functional leg of each macro's input multiplexer (``A_ADDR``,
  ``B_ADDR``, ``B_DIN`` and the functional enables). Only a training run
  uses it, and no production test of this release covers it.
* Retention and timing margins: the test runs at the functional clock only,
  once, at whatever supply and temperature the tester applies.

While ``test_mode`` is 1, ``BIST_EN`` is held low, so scan patterns and the
at-speed capture see the macros exactly as in release 2.1. The BIST inputs are
then ignored by the macros, and their drivers' flops are on the scan chains.

Pins
----

Every signal pin sits on the die edge, 1.0 um deep. Pins on the north and
south edges are Metal2 rectangles of 0.26 x 1.0 um, and pins on the east and
west edges are Metal3 rectangles of 1.0 x 0.26 um. The pins of a group are
4.8 um apart. On the north and south edges they snap to the 0.48 um grid and
keep exactly 4.8 um. On the east and west edges they snap to the 0.42 um
Metal3 track grid, so the spacing alternates between 4.62 and 5.04 um. The
positions below are the lower-left corners of the first and last pin shapes
of each group in the abstract.

.. list-table::
   :header-rows: 1
   :widths: 8 36 28 28

   * - Edge
     - Pins, in order
     - Release 2.0 (um)
     - Compact (um)
   * - North
     - ``ring_clk``, ``ring_in[7:0]``, ``ring_in_frame``, ``ring_out[7:0]``,
       ``ring_out_frame``, west to east, above pair 0's column
     - x = 293.63 to 380.03
     - x = 260.03 to 346.43
   * - North
     - ``core_clk``, ``rst_n``, at the centre of the edge
     - x = 1361.15 and 1365.95
     - x = 1227.23 and 1232.03
   * - South
     - per pair P, ``rx_clkP`` then ``rx_sampleP[0]`` to ``rx_sampleP[11]``,
       west to east, centred under each pair's lane channel
     - x = 308.03 to 365.63 (pair 0), 952.19 to 1009.79 (pair 1), 1596.35
       to 1653.95 (pair 2), 2240.99 to 2298.59 (pair 3)
     - x = 274.43 to 332.03, 851.39 to 908.99, 1428.83 to 1486.43, 2006.27
       to 2063.87
   * - East
     - ``coef_wr_en``, ``coef_wr_addr[7:0]``, ``coef_wr_data[31:0]``, south
       to north
     - y = 475.73 to 667.67
     - y = 395.09 to 587.03
   * - East
     - ``tx_symbol[15:0]``, ``tx_strobe``, south to north
     - y = 884.81 to 961.67
     - y = 804.17 to 881.03
   * - West
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``, south
       to north
     - y = 168.29 to 250.19
     - y = 127.97 to 209.45
   * - West
     - ``scan_out[0]`` to ``scan_out[15]``, south to north
     - y = 1182.17 to 1254.41
     - y = 1075.91 to 1147.73

Each pair's sample pins lie under its own column of SRAMs and lanes, and each
east port has its flop at the east edge, so keep the top's drivers and
receivers near their pins.

Power
-----

The supply pins of the abstract are the TopMetal1 straps. They run north to
south over the whole core (VDD from y = 22.46 to 1338.34 um, VSS from y =
22.05 to at most 1338.75 um) and alternate VSS and VDD from west to east.
Each net has 71 straps of 2.2 um at a pitch of 37.8 um, so a VDD strap and
the next VSS strap are 18.9 um apart centre to centre. The first VSS strap
starts at x = 32.66 um and the first VDD strap at x = 51.56 um. In the
compact outline each net has 64 straps at the same places from the west
edge, from y = 22.46 um to at most 1206.45 um (VDD) and from y = 22.05 to
1206.04 um (VSS).

Inside the block the grid is the Metal1 rails (0.44 um), Metal5 straps of
1.8 um at a 75.6 um pitch connected to TopMetal1, and Metal5 straps at a
20.16 um pitch over the upright transmit history SRAM. The turned bank SRAMs
connect their Metal4 supply pins straight to the TopMetal1 straps, which is
why the TopMetal1 pitch stays under 47 um.

Connect every strap from the chip grid on TopMetal2 with TopVia2 onto the
TopMetal1 pins. The abstract has no TopMetal1 obstruction between the
straps. The layout tool writes one obstruction over the whole strap area,
which would cover the straps themselves, and the flow removes it because
TopMetal1 in the block holds nothing but the straps. The gaps between the
straps are therefore free in the abstract, as they are in the layout. This
abstract has not yet been tried with a chip-level grid or router.

The static IR-drop limit of 3% of 1.2 V (36 mV) covers the block and the chip
together. The block's own drop is computed at the typical corner with ideal
supplies at every one of its TopMetal1 pins, and is given below for the
sign-off workload at each grade. The chip grid down to the TopMetal1 pins may
use the rest of the 3%.

The block's power is computed at the typical corner on the sign-off workload
(the bench's ``workload`` run, a whole cold-start in short form, simulated on
the final netlist) and checked against the specification's budget of each
grade. The power check counts an SRAM access at the square of its enable's
duty. With every SRAM access counted at its duty the block is also inside the
budget at both grades. Glitch power is not counted.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Sign-off workload, typical corner (run 022)
     - 144 MHz
     - 160 MHz
   * - Power
     - 70.1 mW
     - 77.3 mW
   * - SRAMs, registers, clock trees, the rest
     - 24.2, 23.7, 9.2 and 13.0 mW
     - 26.5, 26.2, 10.2 and 14.4 mW
   * - Power with every SRAM access at its duty (SRAMs)
     - 85.3 mW (39.4 mW)
     - 94.3 mW (43.5 mW)
   * - Budget
     - 90.0 mW
     - 100.0 mW
   * - IR drop on VDD
     - 0.061% (0.735 mV)
     - 0.068% (0.821 mV)
   * - IR drop on VSS
     - 0.047% (0.561 mV)
     - 0.052% (0.624 mV)

Power follows the phase: the tap processors read their coefficient banks
only in NEXT, ALIGN, TRAIN2 and TRAIN16, and register groups that hold their
data have their clocks gated. Over the TRAIN16 phase of the workload alone
the power and the IR drop are higher, so plan the chip grid's share for that
phase. The figures below are from run 022 (``make signoff-peak`` and
``make signoff-peak-160``).

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - TRAIN16 phase alone, typical corner
     - 144 MHz
     - 160 MHz
   * - Window of the workload
     - 185,846 to 292,505 ns
     - 168,316 to 264,315 ns
   * - Power (SRAMs)
     - 91.5 mW (34.5 mW)
     - 101.3 mW (38.0 mW)
   * - Power with every SRAM access at its duty
     - 102.3 mW
     - 113.3 mW
   * - IR drop on VDD
     - 0.067% (0.80 mV)
     - 0.075% (0.90 mV)
   * - IR drop on VSS
     - 0.048% (0.58 mV)
     - 0.053% (0.64 mV)

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 29 29

   * - Clock
     - Period at 144 / 160 MHz (ns)
     - Uncertainty setup / hold (ns)
     - Insertion at slow, first to last register (ns)
     - Insertion at fast, first to last register (ns)
   * - ``core_clk``
     - 6.944 / 6.25
     - 0.2 / 0.05
     - 1.506 to 1.686
     - 0.655 to 0.735
   * - ``rx_clk0``
     - 69.44 / 62.5
     - 2.0 / 0.05
     - 1.542 to 1.610
     - 0.669 to 0.698
   * - ``rx_clk1``
     - 69.44 / 62.5
     - 2.0 / 0.05
     - 1.549 to 1.598
     - 0.669 to 0.688
   * - ``rx_clk2``
     - 69.44 / 62.5
     - 2.0 / 0.05
     - 1.626 to 1.674
     - 0.695 to 0.718
   * - ``rx_clk3``
     - 69.44 / 62.5
     - 2.0 / 0.05
     - 1.594 to 1.727
     - 0.677 to 0.736
   * - ``ring_clk``
     - 20.0
     - 0.6 / 0.05
     - 1.501 to 1.543
     - 0.639 to 0.667
   * - ``scan_clk`` (shift and capture, all six pins)
     - 40.0
     - 0.6 / 0.05
     - 1.501 to 1.727
     - 0.639 to 0.736

Insertion is the clock's late arrival at the block's registers, counted from
the edge at its pin. Use the middle of each range to balance the block
against the chip's own trees. The uncertainty is what the block's timing
assumes for the jitter and skew that the top adds. The SRAM clock pins are not
in the ranges. At the slow corner they see ``core_clk`` at 1.327 to
1.414 ns.

The six trees are built to one latency, for scan capture (see `Scan
capture`_): each tree that came out earlier than the core's has a chain of
buffers between its port and its root. The rx trees' insertion is therefore
about that of the core, not the 1 ns that a bare rx tree would have, and the
sample inputs carry hold delay on their data side to match.

The four rx clocks and ``ring_clk`` are asynchronous to ``core_clk`` and to
each other. Every crossing inside the block ends on a two-flop synchronizer
or on held data that one qualifies, so the top needs no timing between these
clocks. The Gray pointer buses reach their first synchronizer flop within
1.224 ns, with at most 0.117 ns between the bits of a bus, against 6.0 and
1.0 ns (slow corner), the hold buffers that the capture allowance needs on
the pointers included.

In scan shift and scan capture, drive one 40 ns scan clock on all six clock
pins. The six trees then reach their registers within 0.226 ns of each other
at the slow corner and 0.097 ns at the fast corner. Every chain stays inside
one tree, so no chain needs a lockup latch.

Speed grades
------------

Every part is rated at 144 MHz (7.2 MBd) and at 160 MHz (8.0 MBd, for
shorter loops). The grade is set by the clocks that the chip supplies: the
core clock stays 20 times the symbol rate and the rx clocks twice it, so the
160 MHz grade runs ``core_clk`` at 6.25 ns and the rx clocks at 62.5 ns,
with the ring clock at 20 ns as before. The hand-off gives each grade its own
SDC and timing models (see `Hand-off`_); use the 160 MHz set for a chip that
runs at 8.0 MBd.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - What the top must meet
     - 144 MHz
     - 160 MHz
     - Why
   * - ``rx_sampleP`` after the ``rx_clkP`` edge at the pin
     - 1.0 to 31.0 ns
     - 1.0 to 31.0 ns
     - the same front end at either rate
   * - ``tx_*`` input, ``coef_*`` output
     - 4.514 ns
     - 4.0625 ns
     - 65% of the core period
   * - ``ring_*``
     - 9 ns
     - 9 ns
     - the ring clock is unchanged
   * - power budget, typical corner
     - 90.0 mW
     - 100.0 mW
     - the same energy a symbol

Sign-off of run 022 passed both grades with the least slacks below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Least slack at sign-off (ns)
     - 144 MHz
     - 160 MHz
   * - Functional setup, slow corner
     - 0.770
     - 0.076
   * - Functional hold, fast corner
     - 0.056
     - 0.056
   * - Scan capture setup, slow corner
     - 14.249
     - 14.249
   * - At-speed capture setup, slow corner
     - not a mode of the grade
     - 0.076

Every other budget and limit of this guide holds at both grades. The 160
MHz grade adds an at-speed capture mode for the delay test that sorts out a
die with a slow path (see `At-speed capture`_).

Port budgets
------------

In the functional mode the block assumes the budgets below. Every input is
driven by a ``sg13g2_buf_2``, every output sees 20 fF, and cell and net
delays take a 5% derate each way. The budgets of the east, ring and scan
ports count from the clock's mean arrival at the block's registers, not from
the clock pin, so add the mean insertion of `Clocks`_ when you time them
against the pin.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Ports
     - Clock
     - What the top must meet
   * - ``rx_sampleP[11:0]``
     - ``rx_clkP``
     - The sample launched on an ``rx_clkP`` edge settles at most 31.0 ns
       after that edge and holds until at least 1.0 ns after the next edge,
       both at the block's ``rx_clkP`` pin.
   * - ``tx_symbol[15:0]``, ``tx_strobe``
     - ``core_clk``
     - Arrive at most 4.514 ns at 144 MHz or 4.0625 ns at 160 MHz (65% of
       the period) after the clock edge and change no earlier than the edge.
   * - ``coef_wr_en``, ``coef_wr_addr[7:0]``, ``coef_wr_data[31:0]``
     - ``core_clk``
     - The block delivers them within 35% of the period. The receiver has
       4.514 ns at 144 MHz or 4.0625 ns at 160 MHz (65%) of setup path and
       must need no hold beyond the edge.
   * - ``ring_in[7:0]``, ``ring_in_frame``
     - ``ring_clk``
     - Arrive at most 9.0 ns after the clock edge, change no earlier than the
       edge.
   * - ``ring_out[7:0]``, ``ring_out_frame``
     - ``ring_clk``
     - The block delivers them within 11.0 ns. The receiver has 9.0 ns of
       setup path and no hold beyond the edge.
   * - ``scan_in[k]``, ``scan_out[k]``
     - chain k's clock
     - Half of that clock's period in each direction (3.472 ns on
       ``core_clk`` and 34.72 ns on an rx clock at 144 MHz, 3.125 and
       31.25 ns at 160 MHz, and 10.0 ns on ``ring_clk`` at both grades).
   * - ``rst_n``
     - none
     - Asynchronous. The block bounds its path to the reset synchronizers at
       6.0 ns and needs no timing from the top.
   * - ``test_mode``, ``scan_en``
     - none
     - Held at 0.

In scan shift, ``test_mode``, ``scan_en`` and ``rst_n`` are held at 1. In
scan capture, ``test_mode`` is 1 and ``scan_en`` is 0, and ``rst_n`` is a
timed input like the others. In both test modes every other input must arrive
at most 20.0 ns after the scan clock edge and change no earlier than the edge,
and the block delivers every output within 20.0 ns. These budgets count from
the mean arrival of the scan clock at all the block's registers.

Resets
------

``rst_n`` is asynchronous and active low. It asserts the reset of all six
domains at once. Each domain has its own synchronizer, which releases the
domain at the second rising edge of its own clock after ``rst_n`` rises, so a
domain whose clock does not run stays in reset. In the functional mode
``rst_n`` reaches only the twelve synchronizer flops, within 2.677 ns at the
slow corner against the 6.0 ns bound. The interface document (Resets)
describes what each domain does in reset and which transfer each port takes
first.

A pair restart, requested through the ``PAIR_RESTART`` register (see the
interface document), resets both sides of one pair's elastic buffer while the
other pairs, the ring and the core keep running. The core holds the pair's
rx reset low until the pair's ready flag has fallen, and the pair then leaves
reset through its own synchronizer as after ``rst_n``.

In test mode (``test_mode`` at 1) the synchronizers are bypassed and the
restarts are gated off, so ``rst_n`` drives every reset pin directly. It
reaches all 11,602 reset pins (224 more are tied off, 176 of them on the spare
flip-flops). The port's own net carries it across the die to the six test-mode
selectors and the twelve synchronizer flops, through the repeaters that repair
put on its long wires. Behind each selector the reset is a balanced buffer
tree, built by location at placement and held until routing: five levels and
1,097 buffers to the core's 7,656 pins, four levels and 110 buffers to the
ring's 746, and four levels and 116 buffers to each pair's 797. From the pin
to a reset pin that makes 8 to 25 cells, 1,725 in all:

.. list-table::
   :header-rows: 1

   * - Test mode, capture on the 40 ns scan clock
     - Slow
     - Fast
   * - Earliest arrival at a reset pin
     - 0.901
     - 0.398
   * - Latest arrival at a reset pin
     - 3.852
     - 1.619
   * - ``rst_n`` settled before a capture edge
     - 3.224
     - 1.687
   * - ``rst_n`` held after a capture edge
     - 0.571
     - 0.271

The times are in ns from the clock edge at the block's clock pins and include
recovery, removal, the uncertainty and the derates of the capture constraints,
which also time ``rst_n`` as a port with half the period on each side. When
the tester changes ``rst_n`` in a capture cycle, it must be settled at least
3.224 ns before the capture edge. The held time is positive, set by the
removal check of the core's first reset synchronizer stage
(``u_core_reset.meta_q``), so ``rst_n`` must keep its value for at least
0.571 ns after the capture edge at the pins (0.271 ns at the fast corner).
During shift ``rst_n`` must stay at 1, because a reset would clear the chains.

Scan
----

For shift, set ``test_mode``, ``scan_en`` and ``rst_n`` to 1 and drive one
40 ns scan clock on all six clock pins. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. All 11,650 scan flops are on a chain, and no chain ends on
the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Scan in
     - Scan out
   * - 0
     - ``rx_clk0``
     - 811
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - ``rx_clk1``
     - 811
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - ``rx_clk2``
     - 811
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - ``rx_clk3``
     - 811
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - ``ring_clk``
     - 748
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - ``core_clk``
     - 696
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - ``core_clk``
     - 696
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - ``core_clk``
     - 696
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - 8
     - ``core_clk``
     - 696
     - ``scan_in[8]``
     - ``scan_out[8]``
   * - 9
     - ``core_clk``
     - 696
     - ``scan_in[9]``
     - ``scan_out[9]``
   * - 10
     - ``core_clk``
     - 697
     - ``scan_in[10]``
     - ``scan_out[10]``
   * - 11
     - ``core_clk``
     - 696
     - ``scan_in[11]``
     - ``scan_out[11]``
   * - 12
     - ``core_clk``
     - 696
     - ``scan_in[12]``
     - ``scan_out[12]``
   * - 13
     - ``core_clk``
     - 696
     - ``scan_in[13]``
     - ``scan_out[13]``
   * - 14
     - ``core_clk``
     - 696
     - ``scan_in[14]``
     - ``scan_out[14]``
   * - 15
     - ``core_clk``
     - 697
     - ``scan_in[15]``
     - ``scan_out[15]``

``scan_en`` is also the test enable of every clock gate. It reaches the
11,650 flop scan enables and 364 clock-gate enables through a balanced tree
of 1,718 cells, five cells deep on every path and held from placement until
routing. The figures below time ``scan_en`` launched at a scan clock edge at
the pins, against the capture constraints with ``scan_en`` left free
(``eqt.scan_en.rpt``):

.. list-table::
   :header-rows: 1

   * - ``scan_en``, in ns from the clock edge at the block's pins
     - Slow
     - Fast
   * - Earliest arrival at an enable
     - 2.058
     - 0.882
   * - Latest arrival at an enable
     - 2.484
     - 1.085
   * - Settled before a capture edge (setup of the latest enable)
     - 2.451
     - 1.374
   * - Held after a capture edge
     - −0.196
     - −0.049

Lower ``scan_en`` at least 2.451 ns before the capture edge. The held time
is negative: every enable sees a change of ``scan_en`` at least 0.196 ns
(slow) and 0.049 ns (fast) after the hold window of its own register has
closed, so ``scan_en`` may rise again as soon as the capture edge has passed
the pins. Raise it at least 2.451 ns before the first shift edge. The 20 ns
that the scan port budgets leave inside the block bound the tree with room
to spare.

Scan capture
~~~~~~~~~~~~

For a capture cycle, set ``test_mode`` to 1 and ``scan_en`` to 0, and give
one edge of the 40 ns scan clock on all six clock pins at once. Every scan
flop then takes its functional D input, synchronizer first stages included,
and every clock gate its functional enable. ``eqt.scan_capture.sdc`` holds
the constraints of this cycle: the shift mode's clock, uncertainty and
derates, every port at half the period, ``rst_n`` timed as an input, and no
exception. The paths between the six trees, which are crossings in the
functional mode, are timed in capture like any other path, and sign-off
passes them at the slow, typical and fast corners at both grades (run 022).

.. list-table:: Least hold slack by crossing group in capture, ns (``eqt.capture.rpt``)
   :header-rows: 1

   * - Group (by the launching register)
     - Slow
     - Typical
     - Fast
   * - Gray pointers
     - 0.873
     - 0.538
     - 0.345
   * - handshakes (toggles, acknowledges, held words, snapshots)
     - 0.881
     - 0.540
     - 0.352
   * - elastic-buffer words into the deskew
     - 0.972
     - 0.582
     - 0.370
   * - flags and reset synchronizers
     - 1.030
     - 0.620
     - 0.405
   * - inside one tree
     - 0.321
     - 0.187
     - 0.107

Setup in capture has at least 33 ns of slack on every path between
registers. The least hold slack between trees is the skew that the chip may
add between any two of the six clock pins before a hold check fails: 0.873 ns
at the slow corner, 0.538 ns at the typical one and 0.345 ns at the fast one,
against the specification's 0.25 ns at every corner. It is taken after the
0.05 ns of hold uncertainty that the block's constraints already hold, and
the fast corner governs. Balance the chip's scan clock to the six pins within
0.345 ns, or time the capture paths with the block's views and your own
skew.

The allowance is hold delay on the paths between trees, added by the flow's
hold repair in capture alone: the repair times capture with a clock on each
tree and 0.25 ns more hold uncertainty between trees than inside one, and
keeps its usual 0.1 ns margin on top, while the functional paths keep the
usual margin alone. The endpoints that set the allowance at the fast corner
are the read pointer's first synchronizer stage in pair 2 (from
``read_gray_q[6]`` in the core tree to ``u_read_sync.meta_q[6]`` in
``rx_clk2``'s, 0.345 ns), then a snapshot word from the core into the
ring's status copy (``u_regs_sync.snapshot_q[286]`` to
``u_regs_sync.ring_status_q[286]``, 0.352 ns), pair 0's elastic-buffer words
into the deskew unit (0.370 ns) and pair 3's overflow flag into the core's
synchronizer (0.405 ns).

The repair budgets each port from the tree that it enters or leaves, so no
port takes the allowance between trees. Of the block's 1,167 hold buffers,
the input ports carry 88 (``rx_sample0`` 25, ``rx_sample1`` 14,
``rx_sample2`` 24, ``rx_sample3`` 24 and ``scan_in`` 1), against 115 in
release 1.3, 136 in release 1.2 and 98 in release 1.1. The sample inputs'
hold delay is set by the functional hold at the slow corner, where a sample
may change 1.0 ns after its clock pin while the rx trees reach their
registers at 1.542 to 1.727 ns. Capture does not set it, since the sample
inputs keep at least 0.511 ns of hold slack there at the fast corner.

Where the chip cannot keep the pins that close, the patterns must mask the
capture endpoints of the paths between trees: the first stage (``meta_q``) of
every synchronizer, the deskew's sample registers that take the elastic-buffer
words (``u_deskew`` ``first_sample`` and ``second_sample``), the status copy in
the ring domain (``u_regs_sync.ring_status_q``), and the core registers
written from the ring's held words (the ``u_regs_sync`` registers loaded from
``hold_addr_q`` and ``hold_data_q``). Within the allowance no endpoint needs masking for timing:
a synchronizer's first stage captures on the same edge as every other flop
and meets hold and setup like them.

At-speed capture
~~~~~~~~~~~~~~~~

A stuck-at capture at 40 ns cannot find a die with a resistive via on a
path that has little slack at 6.25 ns, so parts sold at 160 MHz need a delay
test. The block supports launch on capture on ``core_clk``:

#. Shift the chains as usual, with ``test_mode`` 1, ``scan_en`` 1, ``rst_n``
   1 and the 40 ns scan clock on all six clock pins.
#. Set ``scan_en`` to 0, hold ``rst_n`` at 1, and let the chip's clock
   controller give ``core_clk`` exactly two pulses 6.25 ns apart, from the
   same source and through the same path as the functional clock. The rx
   and ring clock pins take no pulse.
#. Shift out and compare.

The first pulse launches from the shifted state and the second captures. The
rx and ring registers hold their shifted values, so compare only the core
chains (5 to 15) and mask the flops of chains 0 to 4, the core registers that
capture from another tree (the first stages of the synchronizers and the
held words), and the scan outputs of chains 0 to 4. The block's
``eqt.at_speed.sdc`` times this cycle: every path inside the core tree at
6.25 ns with the functional uncertainty and derates, the functional bound on
the paths between trees, and every port at half the period of its clock. No
pattern generator was run, so the hand-off has no at-speed pattern set.

Timing models
-------------

``make views`` writes four timing models a corner from the routed block timed
on its SPEF: ``eqt.CORNER.lib`` for the 144 MHz functional mode and shift,
``eqt.func_160.CORNER.lib`` for the 160 MHz functional mode,
``eqt.scan_capture.CORNER.lib`` for capture, where ``test_mode`` gives
``rst_n`` paths to every reset pin, and ``eqt.at_speed.CORNER.lib`` for the
160 MHz grade's at-speed capture. Shift has no model of its own because the
same flops start and end the port paths as in the functional mode. Every
model is written without the constraints' driving cells, which would
otherwise count in every arc. The at-speed models, like the capture models,
are written from constraints of their own (``flow/eqt/model_at_speed.sdc``),
with a clock on each clock pin.

The model writer relates the setup and hold arcs of an input, and the
clock-to-output arcs of an output, to the pins of the clock that captures or
launches the port. In the functional constraints every clock has a pin of its
own, so the functional model is written from them. The capture constraints
put one scan clock on all six pins, which would relate every port to the
first of them (``core_clk``), so the capture models are written from
constraints of their own (``flow/eqt/model_scan_capture.sdc``). These give
each clock pin a clock with the scan clock's 40 ns period and edges, and keep
the capture mode's case analysis, loads and derates. Sign-off and the
read-back still time capture with ``eqt.scan_capture.sdc``. Each port is
then related to the pin of the tree that times it inside the block:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Clock pin of their arcs, in every model
   * - ``tx_symbol[15:0]``, ``tx_strobe``, ``coef_wr_en``,
       ``coef_wr_addr[7:0]``, ``coef_wr_data[31:0]``
     - ``core_clk``
   * - ``rx_sampleP[11:0]``
     - ``rx_clkP``
   * - ``ring_in[7:0]``, ``ring_in_frame``, ``ring_out[7:0]``,
       ``ring_out_frame``
     - ``ring_clk``
   * - ``scan_in[k]``, ``scan_out[k]``
     - chain k's clock (see `Scan`_)
   * - ``rst_n``
     - all six: setup arcs in the functional model, setup and hold arcs
       (recovery and removal) in the capture model
   * - ``test_mode``, ``scan_en``
     - none, since every mode holds them constant

In the functional mode the block bounds ``rst_n`` at 6.0 ns without clock
latency and has no hold check on it. The model writer cannot express such a
bound. It writes a setup arc against each synchronizer's clock instead, with
that clock's insertion at the synchronizer taken off, and a top that keeps
the 6.0 ns bound would gain the whole insertion (1.428 ns at the slow corner
in release 1.2). The views stage therefore adds each clock pin's latest
insertion, which the model holds as its ``max_clock_tree_path``, to the
``rst_n`` setup arcs at the clock slew of every table entry. The arcs are
then pessimistic by the spread between a tree's latest register and the
synchronizer flops: 0.072 ns at the slow corner, 0.045 ns at the typical
corner and 0.030 ns at the fast corner. If you time ``rst_n`` against the
clocks at the top rather than with the bound, the arcs are pessimistic by
the whole insertion.

Read-back
~~~~~~~~~

``make check-views`` places the block's abstract and timing model in a
one-instance top at each corner and in each mode, applies the block's own
constraints of that mode, and times every port. It times the routed block on
its SPEF with the same constraints and compares the two port by port in
``eqt.readback.rpt``. For each port, both sides record the clock pin by which
the worst path's clock enters (the capturing clock's for an input, the
launching clock's for an output), the setup and hold slack, and the setup and
hold requirement of an input or the longest and shortest clock-to-output
delay of an output, counted from the clock edge at that pin.

The read-back fails when any of these holds in any mode and at any corner:

* A port, or one of its figures, is timed on one side only.
* The top and the block relate a port to different clock pins.
* A model figure is optimistic by more than 10 ps: a smaller setup or hold
  requirement at an input, or a smaller longest or larger shortest
  clock-to-output delay at an output.
* A model figure is pessimistic by more than 0.15 ns, in the other direction.
* A figures file is missing, or holds a line that cannot be read.

The 10 ps allow for the rounding of the figures and the interpolation of the
model's tables, which came to 2 ps at most. Optimism beyond that can hide a
failing path at the top. Pessimism only costs margin, and the 0.15 ns limit
covers the designed pessimism of ``rst_n`` with room for the rx trees to
change with the layout. It stays below the 0.153 ns by which the port slacks
already differ, for the reason below, so that the model is never the larger
error at the top. Slacks are reported but not checked.

``make check-readback-selftest`` runs the comparison on doctored figures in
``tests/cases/readback``: a port 20 ps optimistic at an input and another at
an output, one 0.2 ns pessimistic, one on another clock pin, a lost hold
figure and an unreadable line must each fail on their own finding, and good
figures must pass. It needs no layout, and ``make check-views`` runs it
first.

.. list-table:: Model figure against the block's in the read-back of the release build (run 022) at 144 MHz, largest optimism / largest pessimism of the group's requirements and clock-to-output delays, ps
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ports
     - Functional, slow / typical / fast
     - Shift, slow / typical / fast
     - Capture, slow / typical / fast
   * - ``tx_symbol``, ``tx_strobe``
     - 1/1, 1/1, 1/1
     - 1/1, 1/1, 1/1
     - 1/1, 1/1, 1/1
   * - ``coef_wr_*``
     - 1/2, 1/1, 1/1
     - 1/2, 1/1, 1/1
     - 1/2, 1/1, 1/1
   * - ``rx_sample0`` to ``rx_sample3``
     - 1/1, 0/0, 0/0
     - 1/1, 0/0, 0/0
     - 1/1, 0/0, 0/0
   * - ``ring_in``, ``ring_in_frame``
     - 0/1, 0/0, 0/0
     - 0/1, 0/0, 0/0
     - 0/1, 0/0, 0/0
   * - ``ring_out``, ``ring_out_frame``
     - 1/1, 1/1, 0/1
     - 1/1, 1/1, 0/1
     - 1/1, 1/1, 0/1
   * - ``scan_in``
     - 1/1, 1/1, 1/1
     - 1/1, 1/1, 1/1
     - 1/1, 1/1, 1/1
   * - ``scan_out``
     - 1/2, 1/1, 1/1
     - 2/2, 1/1, 1/1
     - 1/2, 1/1, 1/1
   * - ``rst_n``
     - none/72, none/45, none/30
     - not timed
     - 0/0, 0/0, 0/0

The 160 MHz grade's models are read back the same way. Shift and capture
are the same at both grades.

.. list-table:: Model figure against the block's in the read-back of the release build (run 022) at 160 MHz, largest optimism / largest pessimism, ps
   :header-rows: 1
   :widths: 22 39 39

   * - Ports
     - Functional at 160 MHz, slow / typical / fast
     - At-speed capture, slow / typical / fast
   * - ``tx_symbol``, ``tx_strobe``
     - 1/1, 1/1, 1/1
     - 1/1, 1/1, 1/1
   * - ``coef_wr_*``
     - 1/2, 1/1, 1/1
     - 1/2, 1/1, 1/1
   * - ``rx_sample0`` to ``rx_sample3``
     - 1/1, 0/0, 0/0
     - 1/1, 0/0, 0/0
   * - ``ring_in``, ``ring_in_frame``
     - 0/1, 0/0, 0/0
     - 0/1, 0/0, 0/0
   * - ``ring_out``, ``ring_out_frame``
     - 1/1, 1/1, 0/1
     - 1/1, 1/1, 0/1
   * - ``scan_in``
     - 1/1, 1/1, 1/1
     - 1/1, 1/1, 1/1
   * - ``scan_out``
     - 1/2, 1/1, 1/1
     - 1/2, 1/1, 1/1
   * - ``rst_n``
     - none/72, none/45, none/30
     - not timed

Before these models, ``rst_n`` was 1.428 ns optimistic in the functional
model at the slow corner, and the ring, rx sample and scan ports up to
0.648 ns apart in capture.

The slacks differ more than the requirements because the block counts the
east, ring and scan port budgets from a register's mean clock arrival, which
the top cannot see. The top counts from the model's mean insertion of the
clock pin instead. That moves a port's slack by up to 0.132 ns in the
functional mode at either grade (``rst_n`` aside), 0.153 ns in shift and
capture and 0.146 ns in at-speed capture, where the block counts all six
trees from one register. To reproduce the block's
budgets exactly, use the mean insertion per clock and corner from the clock
report.

Some parts of the views are estimates:

* The SRAMs have only one fast view, characterized at −55 C, so the fast
  model pairs the cells at −40 C with the SRAMs at −55 C. No port path passes
  through an SRAM, so the port figures are not affected.
* All three SPEFs come from one extraction rule set, the platform's. The
  kit's own minimum, nominal and maximum rules read 2.2 to 2.8 times its
  capacitance, so the corners differ by library only, with no minimum or
  maximum RC.

Spare cells and late changes
----------------------------

The base layers carry 88 clusters of 16 spare cells, 1,408 cells in all.
They are 1.87% of the block's 75,210 cells, take 19,639 um2 and leak about
0.20 uW at the typical corner. Every register lies within 151 um of a
cluster centre. The spare inputs are tied low through ``sg13g2_tielo`` cells
and their outputs are left open. The spare flip-flops are held in reset with
their clock and data tied low, so they are on no clock tree and in no scan
chain. ``eqt.spares.rpt`` gives the cell, cluster, place and state of each
spare.

A change in metal alone uses these cells as described in Metal-only
changes, the note that comes with the hand-off. Such a change is signed off
with a configuration of its own, which holds the base layers, the pins, the
outline, the clock trees and the layers above Metal5 frozen against the
release's layout.

Not checked
-----------

* The abstract without its TopMetal1 obstruction has not been tried with a
  chip-level grid or router.
* The view check does not compare the GDS with the LEF, and it does not check
  the pins' layers or the antenna data of the abstract.
* The read-back top has no wires of its own, so the top's routing to the pins
  is not part of the comparison.
* The read-back compares each port's worst path only. A port whose arcs
  relate to several clock pins (``rst_n``) is compared on the pin of its
  worst path, and its arcs to the other pins are not compared.
* The IR drop covers the block alone, with ideal supplies at its TopMetal1
  pins. The chip grid's share has not been analysed.
* The block carries no metal or active fill. With the kit's density rules
  switched on, its DRC fails every minimum density rule (Activ, Metal1 to
  Metal5, TopMetal1 and TopMetal2, run 006), so fill and the density check
  are left to the chip.
* The kit's extra DRC rules were not run, as the sign-off command allows for
  a block of over 10,000 cells.
* Scan capture is constrained for one capture edge of the 40 ns scan clock,
  as stuck-at patterns use it, and at 160 MHz for launch on capture on
  ``core_clk`` (see `At-speed capture`_). Launch on shift, and launch on
  capture on the rx and ring clocks or at 144 MHz, are not constrained.
* No pattern set was generated or simulated on the block; the capture
  timing is static only.
