Arkansas-EQT interface
======================

This document gives what you see at the ports and registers of ``eqt``. It is
complete enough to write a testbench or a host driver from. The number formats,
the schedule and the training algorithm are in the specification (the plan).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 144 MHz (6.944 ns), or 160 MHz (6.25 ns) in the 160 MHz
       grade, 20 cycles per symbol.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Resets every domain.
   * - ``ring_clk``
     - in
     -
     - Register ring clock, 50 MHz, asynchronous.
   * - ``ring_in[7:0]``, ``ring_in_frame``
     - in
     - ``ring_clk``
     - Ring bytes from the previous node.
   * - ``ring_out[7:0]``, ``ring_out_frame``
     - out
     - ``ring_clk``
     - Ring bytes to the next node, one register stage after ``ring_in``.
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     -
     - Recovered clock of each pair, 14.4 MHz, asynchronous.
   * - ``rx_sample0[11:0]`` to ``rx_sample3[11:0]``
     - in
     - ``rx_clkP``
     - ADC sample of pair P, two's complement, one per rising edge.
   * - ``tx_symbol[15:0]``
     - in
     - ``core_clk``
     - Transmit symbols of the current symbol time, pair P in bits 4P+3:4P
       (PAM-16 index, 0 to 15). Valid in the cycle of ``tx_strobe``.
   * - ``tx_strobe``
     - in
     - ``core_clk``
     - High for one cycle, in the first cycle of every symbol (every 20 cycles).
   * - ``coef_wr_en``
     - out
     - ``core_clk``
     - Export word valid.
   * - ``coef_wr_addr[7:0]``
     - out
     - ``core_clk``
     - Export address: pair [7:6], bank [5], word [4:0].
   * - ``coef_wr_data[31:0]``
     - out
     - ``core_clk``
     - Export word.
   * - ``test_mode``
     - in
     - static
     - 1 in every test mode. Bypasses the reset synchronizers and gates off
       the pair restarts.
   * - ``scan_en``
     - in
     - static in a mode
     - Scan shift enable, also the test enable of every clock gate: 1 while
       the chains shift, 0 in a capture cycle and in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - chain's clock
     - Scan chains 0 to 15. The RTL drives ``scan_out`` low; the chains are
       stitched in the layout.

Every east port is registered in a flop at the east edge, so ``tx_symbol`` and
``tx_strobe`` are sampled at the rising edge that ends their cycle, and the
export ports change only at rising edges.

Speed grades
------------

Every part meets both grades. The 144 MHz grade serves a 7.2 MBd line and the
160 MHz grade an 8.0 MBd line on shorter loops; a symbol is 20 core cycles and
two samples at either. The chip owner picks the grade by the clocks that it
supplies, and the block needs no setting for it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock or port
     - 144 MHz grade
     - 160 MHz grade
   * - ``core_clk`` period
     - 6.944 ns
     - 6.25 ns
   * - ``rx_clk0`` to ``rx_clk3`` period
     - 69.44 ns
     - 62.5 ns
   * - ``ring_clk`` period
     - 20 ns
     - 20 ns
   * - ``rx_sample*`` valid after the rx clock edge at the pin
     - 1.0 ns to 31.0 ns
     - 1.0 ns to 31.0 ns
   * - ``tx_*`` input delay, ``coef_*`` output delay
     - 4.514 ns (65%)
     - 4.0625 ns (65%)
   * - ``ring_in*`` input delay, ``ring_out*`` output delay
     - 9 ns
     - 9 ns
   * - scan ports in shift and capture (40 ns scan clock)
     - 20 ns
     - 20 ns
   * - at-speed capture on ``core_clk``
     - none
     - 6.25 ns

The sample window stays at the pin because the same front end delivers the
samples at either rate. The east edge keeps 65% of the core period for the
chip's own logic on that clock. The ring clock and the scan clock do not
change with the line rate. Every other figure of this document holds at both
grades.

Outlines and pins
-----------------

``eqt`` is built in two outlines with the same ports, function, registers
and grades: release 2.0's outline and the compact outline of release 2.1,
for a chip with less room. Both are 2:1 rectangles, and every port keeps its
edge, its group and its order. Pins stand on Metal2 on the north and south
edges and on Metal3 on the east and west edges, 4.8 um apart within a group.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Compact (release 2.1)
   * - die (um)
     - 2727.84 x 1360.80
     - 2459.52 x 1228.50
   * - die area (um2)
     - 3,712,045
     - 3,021,520
   * - core (um), inset from the die
     - 2687.52 x 1315.44, 20.16 east and west, 22.68 north and south
     - 2419.20 x 1183.14, the same insets

Each group's span runs along its edge, in um from the die's south-west
corner (x on the north and south edges, y on the east and west edges), from
the first pin's centre to the last one's.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 24 24

   * - Group
     - Edge
     - Pins
     - Release 2.0
     - Compact
   * - ``core_clk``, ``rst_n``
     - north
     - 2
     - 1361.28 to 1366.08
     - 1227.36 to 1232.16
   * - ``ring_clk``, ``ring_in*``, ``ring_out*``
     - north
     - 19
     - 293.76 to 380.16
     - 260.16 to 346.56
   * - ``rx_clk0``, ``rx_sample0``
     - south
     - 13
     - 308.16 to 365.76
     - 274.56 to 332.16
   * - ``rx_clk1``, ``rx_sample1``
     - south
     - 13
     - 952.32 to 1009.92
     - 851.52 to 909.12
   * - ``rx_clk2``, ``rx_sample2``
     - south
     - 13
     - 1596.48 to 1654.08
     - 1428.96 to 1486.56
   * - ``rx_clk3``, ``rx_sample3``
     - south
     - 13
     - 2241.12 to 2298.72
     - 2006.40 to 2064.00
   * - ``tx_symbol``, ``tx_strobe``
     - east
     - 17
     - 884.94 to 961.80
     - 804.30 to 881.16
   * - ``coef_wr_*``
     - east
     - 41
     - 475.86 to 667.80
     - 395.22 to 587.16
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - west
     - 18
     - 168.42 to 250.32
     - 128.10 to 209.58
   * - ``scan_out``
     - west
     - 16
     - 1182.30 to 1254.54
     - 1076.04 to 1147.86

Within a group the pins run in the same order in both outlines, from the low
end of the span: ``rx_clkP`` then ``rx_sampleP[0]`` to ``[11]``;
``tx_symbol[15]`` to ``[0]`` then ``tx_strobe``; ``coef_wr_en``,
``coef_wr_addr[7:0]``, ``coef_wr_data[31:0]``; ``ring_clk``,
``ring_in[7:0]``, ``ring_in_frame``, ``ring_out[7:0]``, ``ring_out_frame``;
``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``; ``scan_out[0]`` to
``[15]``.

Symbol timing
-------------

The core runs a free-running slot counter from 0 to 19 and sees ``tx_strobe``
through the port register, one cycle after the port. The cycle in which the
core sees the strobe is slot 0 of a pass; slots in this document are the
core's. After reset the counter takes its phase from the first strobe that the
port register samples after the core's release edge (one that it samples at
that edge is not seen), and that pass has symbol number 0. The 16-bit symbol
number then increases by one at every slot 0 and wraps.

Outside the idle phase the core must see a strobe in slot 0 of every pass. A
strobe seen in any other slot, or a slot 0 without a strobe, stops the
sequence with status ``STROBE`` (6) at the end of the pass in which it is
seen: the pass whose slot 0 lacks its strobe, or the pass in whose slots 1 to
19 the misplaced strobe is seen. The counter keeps its phase until the
sequence is idle again, when it takes its phase from the next strobe.

In the idle phase every strobe seen outside slot 0 sets a new phase: the cycle
in which the core sees it becomes slot 0, and its pass takes the next symbol
number. A strobe that comes to the port one cycle early is seen in slot 19,
the cycle in which the pass would end; that cycle ends no pass. A command or
control write that was waiting for the end of the pass, or that arrives in the
cycle of the strobe, takes effect at the end of the strobe's own pass, the
first pass end of the new phase. The first pass of the command's phase is
therefore the pass after the strobe's pass, and ``CTRL_SYM`` (and
``START_SYM`` for START) names it. No setting or phase takes effect in the
pass that the strobe starts.

The transmit symbols sampled with the strobe of pass n are t(n), the transmit
symbols of symbol n. They are written to word n mod 256 of the transmit
history in the same pass.

Sample ports
------------

Each pair writes one sample per rising edge of its ``rx_clkP`` into its
64-entry elastic buffer. After the pair's reset input rises (``rst_n``, or the
end of a pair restart), the pair's domain leaves reset at the second rising
edge of ``rx_clkP``. Sample r = 0 of the pair's stream is the value that
``rx_sampleP`` holds at that second edge; sample r + 1 is the value at the next
edge, and so on. Samples before that are not written.

The core reads samples two per pass. A pair starts reading in the first pass
in which its synchronized fill is at least 16 samples, and reads samples 0 and
1 in that pass. The symbol number of that pass is readable as ``READ_START``
of the pair. The buffer keeps a fill between 5 and 53 samples when the pair
skew is within 8 symbols and the wander within plus or minus 4 samples, so no
sample is lost or read twice (no slip).

Each DESKEW pass that holds a pair leaves two samples more in its buffer, and
INIT reads them back: while a pair has held passes that no INIT pass has yet
released, each INIT pass reads four of its samples and releases one. A stop
during a hold or a release (ABORT, ``STROBE``, ``EB_SLIP`` or the restart of
another pair) leaves the passes not yet released to the next INIT, which
releases exactly those. A restart of the pair empties its buffer and clears
them.

At each read the core takes the fill as it stands without the pass's reads,
less the samples that the pass has already read. A slip is counted when that
figure is below 2, when the core sees a fill above 61, or when the rx side
finds the buffer full at a write. The rx side's flag
stays set until the pair's next reset or restart, so of several overflows
that the core does not see in the fill, only the first is counted. At most
one slip is counted in a pass. Each slip increments the pair's 8-bit
``SLIPS`` counter (saturating) and, outside the idle phase, stops the
sequence with status ``EB_SLIP`` (5).

Register ring
-------------

The ring carries frames of five bytes. ``ring_in_frame`` is high for exactly
the five bytes of a frame and low between frames.

.. list-table::
   :header-rows: 1

   * - Byte
     - Host sends
     - Addressed node returns
   * - 0
     - node address
     - unchanged
   * - 1
     - bit 7: 1 read, 0 write; bits 6:0 register address
     - unchanged
   * - 2
     - write data [15:8], or any value for a read
     - read data [15:8] for an accepted read, else unchanged
   * - 3
     - write data [7:0], or any value for a read
     - read data [7:0] for an accepted read, else unchanged
   * - 4
     - 0x00
     - status byte

Every byte passes through one register stage, so ``ring_out`` and
``ring_out_frame`` equal ``ring_in`` and ``ring_in_frame`` one ``ring_clk``
cycle later, except for the bytes that the addressed node replaces. The node
address of ``eqt`` is 0x2C. A frame for another address passes unchanged, so a
status byte of 0x00 on return means that no node took the frame.

.. list-table::
   :header-rows: 1

   * - Status byte
     - Meaning
   * - 0x01
     - Accepted. A read returns the register; a write is taken.
   * - 0x02
     - Refused: the address is 0x10 or above and the core is not ready.
   * - 0x03
     - Refused: no register at this address.
   * - 0x04
     - Refused: the previous write is still moving to the core. Send it again.
   * - 0x05
     - Refused: write to a read-only register.

When several refusals hold, the status byte is the first of 0x02, 0x03 and
0x05 that holds. A write that passes those three gets 0x04 if the write before
it is still crossing. A refused frame changes nothing.

A write to a control register (0x10 to 0x23) is held in the ring domain and
moved to the core by a toggle handshake. The ring launches it at the end of
the ``ring_clk`` cycle after the status byte. The core takes it 2 to 4
``core_clk`` cycles later (two synchronizer flops, of which the first can take
the toggle one edge late, and the take register), and the acknowledge reaches
the ring 1 to 3 ``ring_clk`` cycles after that (two synchronizer flops). Until
the acknowledge arrives, every further write is refused with 0x04. At either
grade 4 core cycles are shorter than 2 ring cycles, so the handshake ends
within 4 ``ring_clk`` cycles of the launch. That is before the status byte of
the next frame, which comes at least 6 ``ring_clk`` cycles after this one
(five bytes and at least one idle cycle), so a write that follows an ordinary
write is never refused. A write gets 0x04 in two cases only:

* After an ``RB_REQ`` write that waits in the register sync for an earlier
  request (see `Readback`_). That write is taken at most 20 ``core_clk``
  cycles late, so its handshake ends within 11 ``ring_clk`` cycles of the
  launch, and a frame whose status byte comes 13 ``ring_clk`` cycles or more
  after the ``RB_REQ`` frame's is not refused.
* While ``core_clk`` is stopped, for every write after the first.

Status registers (0x40 and above) and the pair bits of ``READY`` come from
snapshots that the core sends to the ring continuously. The ring copies a
snapshot 2 to 4 ``ring_clk`` cycles after the core takes it (two synchronizer
flops and the copy register), and the core takes the next one 2 to 4
``core_clk`` cycles after the copy. A read therefore shows every change that
the core made 8 ``ring_clk`` cycles and 4 ``core_clk`` cycles or more before
the frame's byte 2, which is the snapshot age: 188 ns at 144 MHz and 185 ns at
160 MHz, with ``ring_clk`` at 50 MHz. While ``core_clk`` stops, the ring keeps
the last snapshot, and the first fresh one arrives within 3 ``core_clk`` and 4
``ring_clk`` cycles after it starts again.

Registers
---------

All registers are 16 bits wide. Bits not listed read as 0 and are ignored on
write. Control registers read back their last written value. Registers 0x00
and 0x01 are ring registers and can always be read. Every address from 0x10
up is refused with 0x02 while the core is not ready.

.. list-table:: Control registers
   :header-rows: 1
   :widths: 8 18 12 62

   * - Addr
     - Name
     - Reset
     - Fields
   * - 0x10
     - ``CMD``
     - 0
     - [3:0] command, [7:4] set number of SAVE, RESTORE and EXPORT (START
       and ABORT ignore it). Commands: 1 START, 2 ABORT, 3 SAVE, 4 RESTORE,
       5 EXPORT, 6 MBIST (revision 3). Each write issues the command once.
   * - 0x11
     - ``PAIR_RESTART``
     - 0
     - [3:0] one bit per pair. Each 1 written restarts that pair once.
   * - 0x12
     - ``MAIN_TAP``
     - 8
     - [4:0] FFE main-tap index, 0 to 6·LANES − 1.
   * - 0x13
     - ``MAIN_VALUE``
     - 0x4000
     - [15:0] initial value of the FFE main tap (1.0 is 0x4000).
   * - 0x14
     - ``MU_NEXT``
     - 12
     - [4:0] step shift of the NEXT taps in the NEXT phase.
   * - 0x15
     - ``MU_TRAIN2``
     - 0x318C
     - [4:0] FFE, [9:5] DFE, [14:10] NEXT step shifts in TRAIN2 (12 each).
   * - 0x16
     - ``MU_TRAIN16``
     - 0x39CE
     - [4:0] FFE, [9:5] DFE, [14:10] NEXT step shifts in TRAIN16 (14 each).
   * - 0x17
     - ``SEARCH_LAST``
     - 230
     - [7:0] last trial delay of the search; values above 230 act as 230.
   * - 0x18
     - ``SEARCH_LEN``
     - 32
     - [7:0] symbols per trial delay; 0 acts as 1.
   * - 0x19
     - ``SEARCH_LEAD``
     - 2
     - [7:0] lead subtracted from the best delay.
   * - 0x1A
     - ``NEXT_LEN``
     - 4096
     - NEXT phase length in symbols; 0 acts as 1.
   * - 0x1B
     - ``ALIGN_TIMEOUT``
     - 4096
     - ALIGN time-out in symbols; 0 acts as 1.
   * - 0x1C
     - ``ONSET_THR``
     - 768
     - Onset threshold on the magnitude of the filter output.
   * - 0x1D
     - ``TRAIN2_LEN``
     - 8192
     - TRAIN2 length in symbols; 0 acts as 1.
   * - 0x1E
     - ``TRAIN16_LEN``
     - 16384
     - TRAIN16 length in symbols; 0 acts as 1.
   * - 0x1F
     - ``ENERGY_THR``
     - 0
     - Error-energy threshold that ends a training phase early; 0 disables.
   * - 0x20
     - ``SAVE_SET``
     - 1
     - [3:0] set that the end of a training run saves and exports.
   * - 0x21
     - ``PAM2_LEVEL``
     - 1152
     - [11:0] magnitude of the PAM-2 decision, 0 to 2047. The decision is a
       12-bit two's-complement value, so larger values are not allowed.
   * - 0x22
     - ``RB_REQ``
     - 0
     - Readback request: [15:14] pair, [13] bank, [11:8] set, [4:0] word.
       Each write issues one request.
   * - 0x23
     - ``MBIST_SEL``
     - 0
     - [3:0] macro whose first-fail record ``MBIST_RECORD`` shows (see
       `Memory self-test`_).

.. list-table:: Status registers (read only)
   :header-rows: 1
   :widths: 8 18 74

   * - Addr
     - Name
     - Fields
   * - 0x00
     - ``ID``
     - 0xE074: [15:4] 0xE07, the block; [3:0] the function's revision, 4
       (0xE071 to 0xE073 on revisions 1 to 3, see `Layer revisions`_).
   * - 0x01
     - ``READY``
     - [0] core ready; [4:1] pair P ready (from the last snapshot).
   * - 0x40
     - ``PHASE``
     - [3:0] phase, [7:4] last status code, [8] alignment valid. START
       clears the code to 0 when its first INIT pass begins.
   * - 0x41
     - ``SYMBOL``
     - Symbol number of the pass when the snapshot was taken.
   * - 0x42
     - ``START_SYM``
     - Symbol number of the first INIT pass of the last START.
   * - 0x43
     - ``SEARCH_SYM``
     - Symbol number of the first SEARCH pass of the last START.
   * - 0x44
     - ``CTRL_COUNT``
     - [7:0] number of control-register writes taken by the core, ``CMD``
       writes included, whether the command is taken or refused (wraps).
   * - 0x45
     - ``CTRL_SYM``
     - Symbol number of the first pass whose slot-0 latch saw the last
       control-register write.
   * - 0x46
     - ``SET_VALID``
     - [12:1] valid bit of saved sets 1 to 12.
   * - 0x47
     - ``RB_STATUS``
     - [15:8] answer sequence count, [3:0] answer code of the last readback.
   * - 0x48
     - ``RB_DATA_LO``
     - Last readback word [15:0].
   * - 0x49
     - ``RB_DATA_HI``
     - Last readback word [31:16].
   * - 0x4A
     - ``MBIST_STATUS``
     - [0] a memory self-test is running, [1] the last test finished, [2] the
       last test was stopped by ABORT, [12:4] fail flag of macro m in bit
       4 + m.
   * - 0x4B
     - ``MBIST_RECORD``
     - First-fail record of the macro that ``MBIST_SEL`` names: [15] the
       macro failed, [14:12] element, [11] background, [7:0] address.
   * - 0x4C
     - ``MBIST_TIME``
     - Core cycles from the take of the last MBIST command to its end. While
       a test runs, the cycles since the take.
   * - 0x50 + 8P
     - ``READ_START``
     - Symbol number of the pass in which pair P read samples 0 and 1.
   * - 0x51 + 8P
     - ``ONSET``
     - Onset of pair P, in symbols after the first ALIGN pass.
   * - 0x52 + 8P
     - ``ALIGN``
     - [11:8] deskew k_P in symbols, [7:0] window start in force (D_P + k_P
       after DESKEW).
   * - 0x53 + 8P
     - ``ENERGY``
     - Error energy of pair P's last complete block (see the specification).
   * - 0x54 + 8P
     - ``BUFFER``
     - [15] pair ready, [14] reading, [6:0] fill as seen by the core.
   * - 0x55 + 8P
     - ``SLIPS``
     - [7:0] slips of pair P since its last reset or restart.

START does not clear ``ONSET``, ``ENERGY`` or ``SEARCH_SYM``. They keep their
values until the run sets them, and ``ONSET`` clears to 0 when the first ALIGN
pass begins.

Phases: 0 IDLE, 1 INIT, 2 SEARCH, 3 NEXT, 4 ALIGN, 5 DESKEW, 6 TRAIN2,
7 TRAIN16, 8 SAVE, 9 RESTORE, 10 EXPORT, 11 MBIST (revision 3).

.. list-table:: Status codes
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Name
     - Set when
   * - 1
     - ``DONE``
     - A training run, an EXPORT command or a memory self-test finished.
   * - 2
     - ``ABORTED``
     - ABORT was written outside IDLE, a memory self-test included.
   * - 3
     - ``SKEW``
     - The measured skew exceeded 13 symbols.
   * - 4
     - ``ONSET_TIMEOUT``
     - ALIGN reached its time-out before every pair saw its onset.
   * - 5
     - ``EB_SLIP``
     - A slip occurred outside IDLE.
   * - 6
     - ``STROBE``
     - A strobe was misplaced or missing outside IDLE.
   * - 7
     - ``RX_NOT_READY``
     - A pair was not reading 64 passes after START.
   * - 8
     - ``SET_INVALID``
     - SAVE, RESTORE or EXPORT named a set outside 1 to 12, START found
       ``SAVE_SET`` outside 1 to 12 (revision 2), or ``SAVE_SET`` was outside
       1 to 12 at the end of TRAIN16.
   * - 9
     - ``SET_EMPTY``
     - RESTORE or EXPORT named a set whose valid bit is 0.
   * - 10
     - ``ALIGN_MISMATCH``
     - RESTORE named a set whose alignment differs from the current one, or
       the current alignment is not valid.
   * - 11
     - ``BUSY``
     - A command other than ABORT arrived outside IDLE, MBIST arrived while a
       readback request waited for its answer, or ``PAIR_RESTART`` was
       written during a memory self-test.
   * - 12
     - ``PAIR_RESTART``
     - A pair was restarted outside IDLE.
   * - 13
     - ``NOT_ALIGNED``
     - SAVE found the current alignment invalid.
   * - 14
     - ``SAVED``
     - A SAVE command finished.
   * - 15
     - ``RESTORED``
     - A RESTORE command finished.

A refused command changes nothing but the status code, apart from
``CTRL_COUNT`` and ``CTRL_SYM``, which count its ``CMD`` write like any
control write.

Commands
--------

A command is checked in the cycle in which it reaches the core, and the first
check that fails sets the status code. A taken command waits for the next pass
to begin, and the core counts as outside IDLE from the cycle in which it takes
the command, so a second command in that time gets ``BUSY``. ABORT is taken
outside IDLE and ignored in IDLE. An unknown command code is ignored. The
rows below are those of layer revision 2 (see `Layer revisions`_).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Command
     - Checks, in order
   * - START
     - ``BUSY`` outside IDLE, then ``SET_INVALID`` if ``SAVE_SET`` is outside
       1 to 12.
   * - SAVE
     - ``BUSY`` outside IDLE, ``SET_INVALID`` if the set number is outside 1
       to 12, then ``NOT_ALIGNED`` if the alignment is not valid.
   * - RESTORE, EXPORT
     - ``BUSY`` outside IDLE, ``SET_INVALID`` if the set number is outside 1
       to 12, then ``SET_EMPTY`` if the set's valid bit is 0. RESTORE also
       stops with ``ALIGN_MISMATCH`` in its first pass.
   * - MBIST
     - ``BUSY`` outside IDLE, then ``BUSY`` if a readback request waits for
       its answer.

START reads the ``SAVE_SET`` value that the core holds when it takes the
command. That value includes every control write that reached the core before
the command, also one that still waits for its slot-0 latch, so the check
never reads a stale set. The run itself latches ``SAVE_SET`` at every slot-0
latch, and the end of TRAIN16 checks the value latched for the last TRAIN16
pass. A value outside 1 to 12 there stops the run with ``SET_INVALID``.
Otherwise SAVE, the set's valid bit and EXPORT use that value, and a write
that reaches the core after that latch does not change the run.

ABORT ends the sequence with ``ABORTED`` at the end of the pass in which it
reaches the core (a memory self-test ends as in `Memory self-test`_). In SAVE,
an ABORT that reaches the core by slot 3 of the first SAVE pass copies
nothing. A later one lets the copy finish, and the set's valid bit is set only
if the copy ended before the ABORT, otherwise it keeps its value. In EXPORT,
ABORT or a stop ends the stream at once, and the words already sent stand.

Every status register is read from one snapshot. To learn the outcome of a
command, read ``CTRL_COUNT`` before the ``CMD`` write and read it again until
it has moved. A taken command leaves IDLE when its first pass begins, within
one pass (about 140 ns) of the count, so read ``PHASE`` once more after that
time and the snapshot age (see `Register ring`_): a taken command shows its
phase, and a refused one shows IDLE with its status code. On revision 2 the
status code can already be ``SET_INVALID`` before a refused START, so judge by
the phase read after that time, not by a change of the code.

Layer revisions
---------------

Bits [3:0] of ``ID`` name the revision of the function, not the masks that
carry it. Revision 1 (``ID`` 0xE071) takes a START whose ``SAVE_SET`` is
outside 1 to 12, trains through TRAIN16, and only then stops with
``SET_INVALID``, with nothing saved or exported. Revision 2 (0xE072) refuses
such a START at once, as described above. The two revisions behave the same
in every other way. Software should match [15:4] against 0xE07 and decide on
[3:0].

Revision 3 (0xE073, release 3.0) adds the memory self-test (command 6, phase
11, registers 0x23 and 0x4A to 0x4C, readback code 5) and behaves as revision
2 in every other way, as long as no test is run.

Revision 4 (0xE074, release 3.1) adds nothing and behaves as this document
says. Revisions 1 to 3 differ from it in these cases:

* The core's slot 0 is the cycle in which ``tx_strobe`` is high at the port,
  one cycle before the core sees it, so every output moves one cycle earlier
  against the strobe. An idle strobe one cycle early ends a pass at the
  port's slot 19: a waiting write or command acts in the strobe's own pass,
  ``CTRL_SYM`` and ``START_SYM`` name that pass, and START then stops with
  ``STROBE``.
* A strobe out of its slot outside IDLE, or the first strobe after
  ``rst_n``, can write the transmit history on the word that port A reads in
  the same cycle, so that word is undefined.
* The INIT release reads back the whole deskew of the last DESKEW, however
  many passes were held, and a stop during a release drops the rest. A stop
  during a hold or a release, then START, can slip the buffers (``EB_SLIP``)
  or leave them outside 5 to 53.
* A second ``RB_REQ`` that reaches the core before the first is decided
  replaces it, and the first gets no answer.

Revision 2 first came as a change in metal on the base layers of revision 1
(release 1.4), and from release 2.0 on it is in the RTL of new base layers.
Both read 0xE072, because they behave alike. The next change of function
takes the next number, whether it is made in metal or in a new base, and a
new base that keeps the function keeps the number.

Coefficient export
------------------

EXPORT streams one saved set on ``coef_wr_*``, one word per cycle with
``coef_wr_en`` high, 156 words without a gap, in this order: for pair 0 to 3,
bank 0 words 0 to 18, bank 1 words 0 to 18, then bank 0 word 19. Word g of a
bank is the set's word g (tap group g). Word 19 carries the alignment that the
set was trained with: [7:0] window start in force (D_P + k_P after DESKEW),
[11:8] deskew k_P, other bits 0.

Readback
--------

A write to ``RB_REQ`` asks for one word of one bank. The core decides the
request in slot 18 and answers in slot 19 of the pass in which the request
reaches the core, or of the next pass when it arrives in slot 18 or 19. It
refuses the request with a code while a memory self-test runs (code 5,
revision 3), while a copy (INIT, SAVE, RESTORE or EXPORT) is running (code 2),
when it names set 0 in a pass that adapts any tap class, as NEXT, TRAIN2 and
TRAIN16 do from their second pass (code 3), and when the set is above 12 or
the word above 18 (code 4). When several hold, the code is the first of 5, 2,
3 and 4 that holds. Otherwise it reads the word and answers with code 1.

The core holds one undecided request at a time. A further ``RB_REQ`` write
that reaches the register sync before that request is decided waits there and
is taken in slot 19 of the deciding pass, so every accepted request gets one
answer, in order. Meanwhile the ring refuses every write with 0x04, as for
any write still crossing.

Every answer, served or refused, increments the sequence count in
``RB_STATUS``, so you read ``RB_STATUS`` until the count moves and then the
data. The count moves at most 24 ``core_clk`` cycles after the request reaches
the core. With the handshake and the snapshot age (see `Register ring`_), a
read whose byte 2 comes 9 ``ring_clk`` and 32 ``core_clk`` cycles or more
after the status byte of the ``RB_REQ`` frame sees the answer (403 ns at
144 MHz, 380 ns at 160 MHz). A request that waited in the register sync adds
at most 20 ``core_clk`` cycles.

Memory self-test
----------------

The MBIST command tests the nine SRAM macros through their own BIST ports with
March C-, at the core clock, on either grade. It needs no port or mode of its
own: you start it and read its result through the ring while the chip runs
functionally (``test_mode`` 0). The training function does not run during the
test, and the test leaves test patterns in every macro.

.. list-table:: Macros
   :header-rows: 1
   :widths: 12 40 48

   * - Macro m
     - Instance
     - Word
   * - 2P + b
     - bank b of pair P (P 0 to 3, b 0 or 1)
     - 256 words of 32 bits
   * - 8
     - transmit history
     - 256 words of 16 bits

Algorithm
~~~~~~~~~

The test runs March C- twice, first with the solid background and then with
the checkerboard. The nine macros run in lockstep on one address sequence, one
operation a cycle. Each write is a whole word through port B, and each read
goes through port A.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Element
     - Operations
     - Order
   * - 0
     - w0
     - addresses 0 to 255
   * - 1
     - r0, w1
     - addresses 0 to 255, the read and then the write of each address
   * - 2
     - r1, w0
     - addresses 0 to 255
   * - 3
     - r0, w1
     - addresses 255 to 0
   * - 4
     - r1, w0
     - addresses 255 to 0
   * - 5
     - r0
     - addresses 0 to 255

"0" is the background word and "1" its inverse. The solid background is all
zeros. In the checkerboard, bit i of the word at address a is (i + a) mod 2,
so address 0 holds 0xAAAAAAAA (0xAAAA in the history). A read fails when its
word differs from the expected one in any bit.

One idle cycle separates two elements, and one more separates the two
backgrounds, so a write and a read of one address never fall in adjacent
cycles. The two backgrounds make 2 x 2,560 operations in 5,131 cycles.

Timing
~~~~~~

The core takes the command in cycle 0, the cycle in which the ``CMD`` write
reaches it. All further cycles count from there, at the macros' pins.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Event
   * - 0
     - The command is taken. ``PHASE`` reads 11 (MBIST) in the next snapshot.
   * - 1
     - The transmit history stops writing, reading and pushing NEXT window
       words.
   * - 3
     - ``BIST_EN`` rises at the nine macros.
   * - 5
     - First operation: element 0, w0 of address 0 with the solid background.
   * - 5,135
     - Last operation: element 5, r0 of address 255 with the checkerboard.
   * - 5,138
     - ``BIST_EN`` falls.
   * - 5,140
     - The transmit history runs again.
   * - 5,142
     - The test ends: ``PHASE`` returns to IDLE with status ``DONE``,
       ``MBIST_STATUS`` shows done, and ``MBIST_TIME`` reads 5,142.

No macro is accessed in the two cycles before and the two cycles after a
change of ``BIST_EN``, where the macros' datasheet asks for one. The test takes
5,142 cycles, 35.7 us at 144 MHz and 32.1 us at 160 MHz. Every fail record is
complete when the test ends.

Result
~~~~~~

``MBIST_STATUS`` gives a fail flag per macro. For a macro that failed, the
first-fail record holds the address, the element (1 to 5) and the background
(0 solid, 1 checkerboard) of its first failing read. Later fails of that macro
change nothing. Write the macro number to ``MBIST_SEL`` and read
``MBIST_RECORD`` once ``CTRL_COUNT`` has moved and the snapshot age has
passed. For a macro without a fail, or a number above 8, ``MBIST_RECORD``
reads 0. Taking an MBIST command clears the flags, the records, done and
aborted. You can read the result while the test runs and after it.

A passing part shows ``MBIST_STATUS`` = 0x0002 and ``MBIST_TIME`` = 5,142
after the test.

Cases
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - MBIST outside IDLE, or while a readback request waits for its answer
     - Refused with ``BUSY``. Nothing else changes.
   * - A command other than ABORT during the test
     - Refused with ``BUSY``. The test goes on.
   * - ABORT during the test, taken in cycle a
     - No operation after cycle a + 1. With the last operation in cycle L,
       ``BIST_EN`` falls in cycle L + 3 and the history runs again in cycle
       L + 5, as at the normal end, and the test ends in cycle L + 7. Without
       an operation, ``BIST_EN`` falls in cycle 6 and the test ends in cycle
       10. The test ends with status ``ABORTED``, and ``MBIST_STATUS`` shows
       aborted and not done. The fail flags and records keep what the test
       found so far.
   * - ``PAIR_RESTART`` written during the test
     - No pair restarts, and the status code becomes ``BUSY``. The test goes
       on.
   * - ``RB_REQ`` written during the test
     - Answered in slot 19 with code 5, without a read.
   * - Other control writes during the test
     - Taken as usual. ``MBIST_SEL`` selects at once.
   * - ``rst_n`` low during the test
     - The test stops at once, ``BIST_EN`` falls asynchronously, and every
       result register clears. An access can be cut, so the macros' contents
       are undefined, as after any reset.
   * - ``ring_clk`` stops during the test
     - The test runs to its end. The result is read when the ring clock
       returns, from the first fresh snapshot.
   * - ``test_mode`` 1
     - ``BIST_EN`` is held low, so scan and capture see the macros as in
       revision 2.
   * - Samples, strobes and export during the test
     - The sample ports and elastic buffers run on, the slot counter keeps
       checking ``tx_strobe`` as in IDLE, and ``coef_wr_en`` stays 0.

After a test, finished or aborted, every saved set is invalid
(``SET_VALID`` reads 0) and the alignment is not valid, so SAVE stops with
``NOT_ALIGNED`` and RESTORE and EXPORT with ``SET_EMPTY``. START initializes
set 0 as usual, and the first SEARCH pass is the later of p_r + 20 and the
second pass after the one that writes the 256th symbol after the test (m + 257
when every pass from m on has its strobe; a pass without a strobe writes
nothing), where p_r is the first INIT pass that begins with every pair reading
and no release running (see INIT in the specification) and m is the first
pass whose symbols the transmit history writes after the test. The bulk-delay
search therefore never reads a test pattern. A readback returns the stored
word, which is a test pattern until the set is written again. The transmit
symbols of the test's symbols are not kept.

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

The test does not cover port A's write path, port B's read path, the byte
mask (the function writes whole words, so ``B_BM`` and ``B_BIST_BM`` are tied
high), and the functional leg of each macro's input multiplexer, which the
training function uses. The comparison reads the functional read capture
registers, so it covers them and the read data path to them.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` low
     - Every domain resets: the phase returns to IDLE, saved-set valid bits
       clear, control registers take their reset values, buffers empty,
       ``ring_out`` and ``ring_out_frame`` are 0, ``coef_wr_en`` is 0. The
       SRAM contents are not cleared. A memory self-test stops, and its
       results clear. Every status register reads 0 (``START_SYM``,
       ``SEARCH_SYM``, ``CTRL_SYM``, ``CTRL_COUNT``, ``ONSET``, ``ENERGY``,
       ``READ_START`` and ``SLIPS`` among them) until the core sets it.
       ``SYMBOL`` counts from the first strobe, and ``BUFFER`` follows each
       pair as it leaves reset. Each domain leaves reset at the second
       rising edge of its clock after ``rst_n`` rises.
   * - Pair restart
     - Both sides of the pair's buffer reset together. The pair's deskew k_P
       (``ALIGN`` [11:8]), ``SLIPS``, ``READ_START`` and reading flag clear,
       its window start (``ALIGN`` [7:0]) keeps its value, and the pair starts
       reading again at a fill of 16. Other pairs, the ring and the core keep
       running. The alignment is no longer valid. Outside IDLE the sequence
       stops with ``PAIR_RESTART``. Gated off while ``test_mode`` is 1.
   * - Clock absent
     - A domain whose clock is absent stays in reset. The ``READY`` bit of a
       pair stays 0, START then stops with ``RX_NOT_READY``. While
       ``core_clk`` has not run since ``rst_n`` rose, the ring refuses
       addresses from 0x10 up with 0x02; a ``core_clk`` that stops later
       leaves the ring answering reads from the last snapshot and refusing
       writes after the first with 0x04. When
       ``core_clk`` is absent as ``rst_n`` rises, or stops, while the rx
       clocks run, each pair's buffer is still written. It fills past its
       working range and overfills after 64 samples (4.4 us at 144 MHz), so
       when the core runs again the pairs count slips and a START can stop
       with ``EB_SLIP``. Restart every pair before the next START after such
       a gap, or keep ``core_clk`` running from before ``rst_n`` rises for as
       long as the rx clocks run.
   * - ``test_mode`` high
     - Every domain's reset is ``rst_n`` alone.

There is no reset of the core alone. ABORT returns the sequence to IDLE. No
port takes a transfer while the logic behind it is in reset: a ring frame
during the ring's reset is lost (``ring_out`` stays 0), samples before the
pair leaves reset are not written, and strobes before the core leaves reset are
not seen. The first ring frame after the ring leaves reset, the first sample
after a pair leaves reset, and the first strobe after the core leaves reset are
all taken.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - SRAM port A and port B on one address in one cycle
     - Never happens: writes land six slots after their read, the readback
       reads saved sets or a frozen live set, copies read and write
       different sets, and the transmit history reads nothing in the cycle
       after a strobe, the cycle before it writes the strobe's word. Each
       SRAM wrapper asserts it.
   * - Readback against a copy in slot 19
     - The copy wins; the readback is refused with code 2.
   * - Readback of set 0 while adapting
     - Refused with code 3 in the slot that would read.
   * - Control write against the slot-0 latch
     - The write is staged; the first slot-0 latch after it takes it, and
       ``CTRL_SYM`` names that pass. Settings never change inside a pass.
   * - Command against a running copy or phase
     - ABORT wins everywhere; other commands outside IDLE are refused with
       ``BUSY``.
   * - START against a ``SAVE_SET`` write (revision 2)
     - Writes reach the core one at a time, in the order in which the ring
       took them. A write ahead of START counts for its check, even in the
       same pass. A write after START is staged as usual. If the value latched
       for the last TRAIN16 pass is outside 1 to 12, the run stops there with
       ``SET_INVALID``, and a later write does not change the run.
   * - Command against a taken command that waits for its first pass
     - The second command gets ``BUSY``.
   * - Two ring writes in quick succession
     - A write is refused with 0x04 while the one before it still crosses
       (see `Register ring`_). A second ``RB_REQ`` write waits in the
       register sync while the core holds an undecided request and is taken
       when that request is decided, so every accepted request gets one
       answer, in order.
   * - Pair restart against reading
     - The restart wins; the pair reads again from a fill of 16.
   * - A memory self-test against the transmit history
     - The test wins. The history neither writes nor reads from cycle 1 of the
       test until two cycles after ``BIST_EN`` falls.
   * - A memory self-test against a readback, a restart or another command
     - The test wins; see `Memory self-test`_.
