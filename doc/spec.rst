Isere-BAM specification
=======================

Isere-BAM is the bunch arrival timing digitizer of the beam arrival monitor chip. In every core cycle it takes four
12-bit samples and a 128-bit thermometer code for each of four button channels, and for every bunch it gives a
16-bit arrival time per channel. It sums each bunch slot's arrival time over up to 65,536 turns in SRAM, drains the
finished sums as a 32-bit stream, and keeps the TDC's reference phase in place with a 12-bit correction once per
turn. The block is one flat level, ``isere_bam``, in sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros and a 75 MHz core clock. At this size a layout takes minutes, and a hierarchy would add budgets and flat
timing work without shortening any path.

Everything that is seen at the ports and registers (the port list, the arithmetic, the register map, resets and the
rate-switch sequence) is specified in :doc:`Isere-BAM interface <interface>`. This document describes how the
block is built and derives its sizes and margins.

Units
-----

Each of the four channels has its own front end, which is the constant-fraction unit, the divider, the phase unit
and the combiner. The averaging unit of a channel owns that channel's two SRAM banks. The remaining units serve all
four channels.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Job
   * - ``bam_cfd``
     - 4
     - Forms y = x(i-d) - f x(i) for the four lanes, carries the arming state and finds the first armed crossing
   * - ``bam_divider``
     - 4
     - Restoring divider, two quotient bits per stage, S stages
   * - ``bam_phase``
     - 4
     - Bubble filter, ones count, 128-entry calibration table with one clock gate per entry
   * - ``bam_combiner``
     - 4
     - Phase minus drift, alignment registers, final add in the output register
   * - ``bam_average``
     - 4
     - Read-modify-write loop with forwarding and the missed-slot marker, two ``bam_sram`` banks
   * - ``bam_period``
     - 1
     - Bank select, period and frame bookkeeping, skipped turns
   * - ``bam_drain``
     - 1
     - Prefetch FIFO, frame header and the readout stream
   * - ``bam_tracking``
     - 1
     - Turn sum of the reference phase, drift, correction and its strobe
   * - ``bam_turn``
     - 1
     - Slot counter, turn errors and the pause for a rate switch
   * - ``bam_regport``, ``bam_regs``
     - 1
     - Register port on clk_reg and the core registers behind the level handshake
   * - ``bam_clocking``
     - 1
     - Glitch-free mux, test muxes, reset synchronizers, activity detectors

SRAMs, clock gates, clock cells and synchronizers sit behind small wrappers (``bam_sram``, ``bam_clock_gate``,
``bam_clock_mux_gate``, ``bam_clock_mask``, ``bam_clock_or``, ``bam_clock_test_mux``, ``bam_sync`` and
``bam_reset_sync``), so that the rest of the RTL names no kit cell.

Pipeline
--------

We count edges from the one that captures a bunch's samples and code at the ports. F is the top-level parameter
``FRAC_BITS`` and S = ceil(F/2) is the number of divider stages. The pipeline never stalls, so every channel takes
one bunch per cycle whatever F is.

.. list-table::
   :header-rows: 1

   * - Edge
     - Constant fraction and divider
     - Phase
   * - 0
     - Input registers for the 48 sample bits and the marker
     - Input register for the 128-bit code
   * - 1
     - The four scaled differences y(0) to y(3), with y(3) kept for the next slot
     - Majority-of-three bubble filter and a ones count per 16-bit group
   * - 2
     - First armed crossing among the four intervals, with k, numerator and denominator
     - Total ones count, clamped to 127
   * - 3 to 2+S
     - Divider stages with look-ahead subtractors
     - Table read at edge 3, then phase minus drift and alignment registers
   * - 3+S
     - Final add into the output register beside the east edge
     -

Interval 0 starts at the previous slot's last sample, which is why y(3) is carried over and why the combiner
subtracts one sample (16,384 units) as a constant. The slot tag from ``bam_turn`` travels down the same stages in
plain registers, so ``at_slot`` leaves with its bunch.

The latency is the number of registers from the sample port to the arrival-time port. These are the input register,
edges 1 and 2, the S divider stages and the output register, which makes 4+S.

=========  ====  ========================  ===================
FRAC_BITS  S     Latency (cycles)          Against the limit
=========  ====  ========================  ===================
8          4     8                         2 to spare
10         5     9                         1 to spare
12         6     10                        at the limit of 10
=========  ====  ========================  ===================

Any F from 8 to 12 meets the limit. The design uses F = 8 (see `Fraction width`_).

Averaging and drain
-------------------

Accumulation is a three-cycle read-modify-write per channel. Port 1 of the accumulating bank is read at the edge
that issues the address, the macro delivers its data after the falling edge, and ``bam_sram`` registers it at the
next rising edge. The add takes the following cycle and port 0 writes the sum. A slot can only come round again
inside those three cycles after a turn error, and a sum still in flight is then forwarded to it. The first turn of a
period writes without reading, so the banks never need clearing.

The drain reads port 1 of the idle bank into a small FIFO. Because the FIFO, not the SRAM, drives ``rd_data``,
``rd_ready`` reaches only the FIFO's read side and has no combinational path to a macro.

Register port
-------------

``bam_regport`` runs the four-phase handshake on clk_reg and holds ID, RATE, CLK_STATUS and CAL_ADDR itself. A core
register access crosses to clk_core as a level handshake, with the request and the acknowledge each through a
two-flop synchronizer. The clk_reg side holds the address, data and direction steady while its request is up, and
these held fields have no reset. A register-port reset therefore clears only the request, so the core either
completes the access as issued or never sees it. Each CAL_DATA access carries its channel and entry with it, so an
access that a core reset interrupts is repeated on the same entry.

On the core side the request synchronizer and the acknowledge are cleared only by the chip reset, which has a
synchronizer of its own in clk_core for them, and the read data register has no reset and changes only as the
acknowledge rises. A core reset after the core has done an access therefore leaves the acknowledge up and its data
unchanged until clk_reg has taken them, and the core does not perform that access again. A CAL_DATA write is
acknowledged one edge after its entry's gated clock has taken the data, and the write stage's entry and data have no
reset, so a core reset either lets the write finish or stops it before the acknowledge, and the core then repeats it.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Clocks what
   * - clk_a
     - north pin, rate mode A
     - 13.3333
     - its side of the glitch-free mux and its activity divider
   * - clk_b
     - north pin, rate mode B, asynchronous to clk_a
     - 20.0
     - its side of the glitch-free mux and its activity divider
   * - clk_core
     - glitch-free mux, then the core test mux
     - as selected
     - data path, SRAMs and core registers
   * - clk_reg
     - north pin, through its own test mux
     - 50.0
     - register port, activity detectors and the force logic
   * - clk_scan
     - north pin
     - 40.0
     - both trees while ``test_mode`` is high

Glitch-free mux
~~~~~~~~~~~~~~~

Each source passes through a latch clock gate (``sky130_fd_sc_hd__dlclkp_2``) and an AND mask
(``sky130_fd_sc_hd__and2_2``), and the two sides meet in an OR (``sky130_fd_sc_hd__or2_2``). A gate's enable comes
from a two-flop synchronizer clocked by its own source, whose input is the select and the other side's enable. A side
therefore turns on only after the other side's enable has fallen, and every clk_core pulse is a whole phase of one
source. The shortest is half a clk_a period, 6.67 ns. The rate-switch simulation measures these pulses at the mux
output in a zero-delay netlist simulation, and the loss of duty cycle in the tree is left to static timing (see
`Clock tree budget`_).

The mask is there for the force bit. The gate's latch needs an edge of its own source to close, so a stopped source
cannot turn its own gate off. When the force bit switches away from a source that CLK_STATUS shows as stopped, the
clk_reg side clears that side's enable synchronizer and its mask flop asynchronously. Both are released through
that source's reset synchronizer, so only after the source runs again, and the mask reopens on a falling edge while
the gated clock is low.

The activity detectors are a 4-bit divider on each source, whose top bit is synchronized into clk_reg. A source
counts as running when that bit has changed within the last 32 clk_reg cycles. At 50 MHz the bit changes every
160 ns, a little over three clk_reg cycles, so a running clk_b is never reported as stopped.

Test muxes
~~~~~~~~~~

The kit has no dedicated clock mux, so both test muxes are ``sky130_fd_sc_hd__mux2_2`` cells. One sits after the
OR and gives clk_core, and the other gives the clk_reg tree. With ``test_mode`` high both select clk_scan. Flops that
clk_a or clk_b clock directly (the mux synchronizers, mask flops and activity dividers) stay on their sources and are
not scanned, because they control the clock that scan replaces.

Rate switch
~~~~~~~~~~~

The host's sequence and what it sees are in the interface document ("Clock source and rate switch"). Inside, the
RATE write raises a pause request that reaches ``bam_turn`` through a synchronizer. ``bam_turn`` stops processing at
the next turn boundary, lets the pipeline and the last strobe drain, and shows paused 17 cycles later.
Only then does the clk_reg side hand the new select to the mux, so no bunch is in flight while clk_core changes
source. A forced switch hands the select over at once and leaves the core's results undefined until a core reset.

Resets
~~~~~~

Each reset asserts asynchronously and is released through a two-flop synchronizer (``bam_reset_sync``) in its own
domain. The chip reset is the two reset pins low together. It is released separately on clk_a, clk_b and clk_reg,
which lets the mux start on clk_a without any clk_core edge. clk_core then runs and releases the core's own
synchronizer, and a second one that carries the chip reset to the core side of the register handshake. In test mode every synchronizer passes its reset pin straight through, so the tester controls it.

Modes
~~~~~

All three modes run on one netlist and one layout. clk_core is named as a generated clock at the core test mux
output once the tree is built, so that port budgets count from its own registers.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - rate_a
     - clk_a, clk_b, clk_reg
     - ``test_mode`` 0, ``scan_en`` 0, gate B output 0
     - 0.4
     - 0.05
   * - rate_b
     - clk_a, clk_b, clk_reg
     - ``test_mode`` 0, ``scan_en`` 0, gate A output 0
     - 0.6
     - 0.05
   * - scan_shift
     - clk_scan, clk_a, clk_b
     - ``test_mode`` 1, ``scan_en`` 1
     - 1.0
     - 0.05

clk_a, clk_b and clk_reg are asynchronous to each other. Every path between them ends on a synchronizer, or on data
that a synchronized handshake holds still, so each such path is bounded by the capturing clock's period and has no
hold check. Setup is checked at the slow corner (ss, 1.60 V, 100 C) and hold at the slow and fast corners.

Scan and clock gating
---------------------

Scan is full, with mux-D flops, in 16 chains that are stitched by location after global placement. Every flop but
the few that clk_a or clk_b clock directly is scanned. The plan estimated about 12,400 flops (the four tables hold
8,192, the rest of the front ends about 2,500, and averaging, drain, tracking and registers about 1,700), about 775
per chain against the limit of 850. On the placed netlist that the scan shift simulation (``make scan-shift``) ran
on, 12,874 scan flops form 16 chains of 799 to 805, and a walking one left every chain after exactly its length.
Chains are kept within one tree. Where a chain must pass from the clk_reg tree to the clk_core tree it goes through
a lockup latch (``sky130_fd_sc_hd__dlxtn``). No chain ends on a synchronizer's first stage.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with their test enable on ``scan_en``, 528 in all. Every
calibration table entry has its own gate, 512 in all, and each gate replaces the load-enable muxes of the entry's
16 flops. The gates are leaves of the tree and set its depth, so their drive strength matters (see `Clock tree
budget`_). From release 2.1 each SRAM port's clock pin has a gate of its own too, 16 in all, which passes clk_core
only while the port is selected and in the cycle after (see `Memory port gates`_).

The scan enable reaches its 13,113 pins (the flops' ``SCE`` and the gates' test enables) through a tree of its own,
built after the clock tree: a root buffer by the ``scan_en`` pin, then trunk, region and branch buffers, and
``buf_4`` leaves that each drive at most 24 enable pins within 150 um (592 leaves). Every mode holds ``scan_en`` by
case analysis, so timing repair would take the net for a constant, and the tree's cells are kept out of it; sign-off
still holds the enable pins to the slew limit of 1.5 ns. Leaves first cut from vertical strips spread over up to
830 um, across macros and along table rows, and gave 1.516 ns at ss (run 136). Cut in two across the wider side
instead, the tree's worst slew at ss is 0.842 ns, at a branch buffer's loads (run 138).

In scan capture (``test_mode`` 1, ``scan_en`` 0) clk_scan drives both trees, and paths between the clk_reg and
clk_core trees are then timed on one clock. A capture-mode timing run checks them at every corner
(``make capture-timing``). On run 31's routed layout the paths across the trees met setup and hold at every corner,
with a worst hold slack of 0.173 ns at the fast corner (run 60).

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a bounding box of width W and height H with W = 2H less a notch at the southwest corner that is
W/4 wide and H/2 tall, so the L covers 1.75 H^2. The core is the same L set in by one row on every edge (2.72 um in y,
six sites or 2.76 um in x), so that the rails along the die edges and the notch stay inside the die. With the mean
margin m = 2.74 um the core area is 1.75 H^2 - 6 H m + 4 m^2. Utilization is the placed standard-cell area (taps, tree
and repair buffers included, fill and decap excluded) over the core area less the macro footprints, and it is 45%.

The floorplan script computes the outline from two settings, the cell area (``CELL_AREA_UM2``) and the utilization,
and from the macro area that it reads. H is rounded to whole row pairs and W to four-site steps (1.84 um), so the
notch corner falls on both grids. Until RTL freeze the cell area was the planning figure of 0.6 mm2. At RTL freeze
it was set to the routed cell area of run 76, the first signed-off run, and the outline is fixed from then on. The
right column below follows from that area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Planning value
     - At RTL freeze (run 76's area)
   * - Placed standard-cell area
     - setting
     - 600,000 um2
     - 636,377 um2
   * - Eight SRAMs
     - 8 x 683.1 x 416.54 um
     - 2,276,308 um2
     - 2,276,308 um2
   * - Core area needed
     - cell area / 0.45 + SRAMs
     - 3,609,641 um2
     - 3,690,479 um2
   * - Height H
     - root of 1.75 H^2 - 6 H m + 4 m^2 = core area
     - 1,440.9 um, rounded to 1,441.60 um (265 row pairs)
     - 1,456.9 um, rounded to 1,457.92 um (268 row pairs)
   * - Width W
     - 2 H on four-site steps
     - 2,883.28 um
     - 2,916.40 um
   * - Notch
     - W/4 by H/2
     - 720.82 by 720.80 um
     - 729.10 by 728.96 um
   * - Core area as built
     - L less the one-row margin
     - 3,613,357 um2
     - 3,696,510 um2
   * - Free core at 45%
     - core area less the SRAMs
     - 1,337,049 um2
     - 1,420,202 um2

On the planning outline the placed area was 611,667 um2 (45.7%) in run 01 and 601,144 um2 (45.0%) in run 20 before
the tree, and after the tree, repair and routing it was 636,377 um2 (47.6%) in run 76. On the frozen outline run 78
places 601,366 um2 (42.3%) before the tree and routes 635,967 um2 (44.8%). The runs are recorded in the table of
layout runs.

Macro grid and channels
~~~~~~~~~~~~~~~~~~~~~~~

The macros are not turned. Their supply strips run on met4 along their short ends and must cross the met5 straps,
which a turned macro's strips would run beside instead. In R0 a macro has port 0 data (write) on its south edge and
port 1 data (read) on its north edge. Port 0's clock and controls are on its west end, and port 1's near its east
end. The macros obstruct met1 to met4, and signals route on met1 to met4 only, so no wire crosses a macro.

Each bank's read-modify-write loop therefore goes round one end of its macro, from the read edge to the write edge.
That loop (32 data wires and about 10 controls) and the end pins set the width of the vertical channels. With 20 um
channels the first grid overflowed on 20.5% of the die (run 01), mostly at the top of the vertical channels.

The eight macros stand in the east part of the L as three columns and three rows, counted from the southwest, with
the centre cell of the west column left free for the front ends. The sizes below are those of the planning outline
and of the outline fixed at RTL freeze (run 78).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Planning
     - RTL freeze
   * - East part width
     - W - W/4
     - 2,162.46 um
     - 2,187.30 um
   * - Three columns
     - 3 x 683.1 um
     - 2,049.30 um
     - 2,049.30 um
   * - Gap from the notch line to the west column
     - one halo, on the site grid
     - 10.12 um
     - 10.12 um
   * - Vertical channels (two)
     - ``MACRO_CHANNEL`` of 45 um, on the site grid
     - 45.08 um each
     - 45.08 um each
   * - East strip
     - what is left, for the pins
     - 12.88 um
     - 37.72 um
   * - Spare height
     - H - 3 x 416.54 um
     - 191.98 um
     - 208.30 um
   * - Bottom channel
     - 0.11 of the spare height, on the met3 track grid
     - 21.23 um
     - 22.59 um
   * - Channel between rows 1 and 2
     - 0.35 of the spare height
     - 66.94 um
     - 73.06 um
   * - Channel between rows 2 and 3
     - 0.35 of the spare height
     - 67.62 um
     - 73.06 um
   * - Top channel
     - the rest (0.19)
     - 36.19 um
     - 39.59 um
   * - Column x
     - from the notch line by the column pitch of 728.1 um
     - 730.94, 1,459.12 and 2,187.30 um
     - 739.22, 1,467.40 and 2,195.58 um
   * - Row y
     - from the bottom channel by the row pitch (483.7 and 489.6 um)
     - 21.23, 504.71 and 988.87 um
     - 22.59, 512.19 and 1,001.79 um

Row 1 is R0 and rows 2 and 3 are mirrored (MX). The read edges of rows 1 and 2 then face each other across the
channel between them, and those of row 3 face the channel between rows 2 and 3. MX keeps the supply strips on the
short ends, and the end pins keep their offset from the macro's lower edge, so every macro still sits on the met3
tracks. Read data comes half a cycle after the falling edge and is registered at the next rising edge, while the
write side has a whole cycle for its trip round the macro's west end, so it is the read edges that face the inner
channels.

The two banks of each channel face each other with their read edges, so that their read buses meet in one stretch
of channel.

=======  =====================  =====================  ====================================================
Channel  Bank 0 (column, row)   Bank 1 (column, row)   Read edges face
=======  =====================  =====================  ====================================================
0        west, 3                west, 1                the free grid cell, from above and below
1        centre, 3              east, 3                the channel between rows 2 and 3
2        centre, 1              centre, 2              each other, across the channel between rows 1 and 2
3        east, 1                east, 2                each other, across the channel between rows 1 and 2
=======  =====================  =====================  ====================================================

The inner channels meet the data edges of two macro rows and carry everything that runs east, so they take 0.35 of
the spare height each. An inner channel holds about 98 tracks on met3 and 197 on met1, and about 190 horizontal
tracks after the global router's capacity cuts (about 20 in each 6.9 um of height). The outer channels meet one row
each. The bottom channel carries only row 1's write buses round the west ends, and at 0.11 it is too low for a
tapped row, so it is a hard placement blockage without rows. The top channel keeps 0.19 for the 43 arrival-time and
slot pins at its mouth and for row 3's write buses, and it holds cells.

The vertical channels, the bottom channel and the gap between the notch line and the west column's lower macro are
hard placement blockages, so they carry wires only. Soft blockages keep the channel mouths and the crossings of the
vertical and horizontal channels free for wires during global placement, and the legalizer may still use them. The
east strip is narrow (12.9 um on the planning outline, 37.7 um on the frozen one), so the east pins stand at the
mouths of the horizontal channels.

The west column's lower macro has only its halo between its west end and the notch, and the bottom channel under it
holds no cells, so the write buses to its south edge run round its east end, up to 1.8 mm. Each of those pins gets
a buffer at the top of the east vertical channel (data) or of the halo (address and mask), placed with the scan
enable tree. These buffers brought the pins' slew at ss under 0.75 ns, then the design's limit (runs 72 to 76).

Three placement guides hold only during global placement and are lifted before legalization:

* Each SRAM's read register is held one row beyond the halo in front of its ``dout1`` pin. Left free, the
  timing-driven placer pulled these registers and the accumulator behind them west to the front ends, and the raw
  read buses ran the length of the inner channels (run 17).
* The drain's registers (213 in the netlist of runs 17 to 20) are held as one block, 16 to a row, at the east side of
  the free grid cell at mid height, beside the accumulators that the placer gathers there. Only the 35 readout wires
  then run east. Left free, the drain's FIFO spread along the channel between rows 1 and 2 (runs 17 and 26).
* Every channel segment above or below a macro has a density cap of 32% (``CHANNEL_DENSITY``), except the segments
  beside the free grid cell, which belong to the front ends. Without a cap the placer filled the channels to the 60%
  target with front-end logic whose wires ran back west (runs 01 and 02). At 32% an inner channel's 47 um of rows
  gives the cells the room that 40% gave the 37 um of the earlier grid, so the added height goes to wires. The
  legalizer would take a capped blockage as a hard one, which is why the caps go first.

Record of the arrangement
~~~~~~~~~~~~~~~~~~~~~~~~~

Runs 01 to 34 took the arrangement to global routing on a few snapshots of the netlist. The steps that stayed in the
flow are these (seed 1, total overflow in tracks).

=====  ========================================================================  ===========  ==============
Run    Arrangement                                                               Over cap     Total overflow
=====  ========================================================================  ===========  ==============
01     first grid, 20 um vertical channels, 63 um east strip, equal channels     20.5%        81,433
02     45 um vertical channels, rows 2 and 3 mirrored, pins at channel mouths    18.5%        77,372
03     channel density cap of 40%                                                6.8%         30,001
17     run 09's bank pairing on a later netlist                                  6.1%         28,088
18     banks facing across one channel, read registers and drain held,           4.9%         24,016
       readout at the mouth between rows 1 and 2
19     channel heights 0.11, 0.35, 0.35 and 0.19, bottom channel without cells   4.5%         19,293
20     channel cap 32%                                                           2.7%         12,132
33     run 20 with the SRAM's run-time views and the notch pins inset            3.2%         14,452
=====  ========================================================================  ===========  ==============

Other runs were kept out of the flow. Accumulators held or guided into their channels (runs 04 to 07, 15, 16 and 21
to 25) made the route worse every time, up to 7.7 times the overflow in run 07, because an accumulator cannot be
compact in a channel and every cell there takes met1 from the passing wires. A higher or lifted cap (runs 10 and 25),
the older pairing (run 27), a free drain (run 26) and all east pins at the inner mouths (runs 28 and 34) were worse
too.

The present flow is run 33's. Its route still overflows on 3.2% of the die, mostly in the inner channels of the
centre column, where the drain gathers the read data of both banks of every channel (256 wires) and channel 1's
accumulator still sits in the free grid cell. Run 33 also misses rate A by 0.53 ns at channel 3's sum register
(placement estimate). On run 13's placement the detailed router left markers only at the notch pins (run 31), and
the notch pins are now set inside the die (see `Pin sides`_).

Front-end region
~~~~~~~~~~~~~~~~

The front ends (constant fraction, divider, phase unit, combiner and channel wrapper of all four channels) take 26,744
of the 32,977 synthesized cells at F = 8 (see `Size`_), about 0.36 mm2 before the scan swap and repair. They fill
the northwest square (0.52 mm2) and the free grid cell between the west column's halos (about 0.37 mm2). Run 02
measured 49% to 57% local density in this region after global placement, and the route's overflow lies in the inner
channels, not here. If the grid can't route, we keep the front ends where they are and move logic or macros rather
than lower the density target.

Pin sides
~~~~~~~~~

The pins are placed by interface, each group in bit order and spread evenly along its span. Every pin is centred on
a track of its layer and reaches 1 um into the die. Vertical edges carry met3 pins and horizontal edges met2 pins.
The spans below are those of the planning outline, in um from the die's origin at the southwest corner of the
bounding box.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Span (um)
     - Pitch (um)
   * - West, met3
     - ``adc_data`` (channel 0 at the south), then ``adc_turn``
     - 193
     - y 740.8 to 1,421.6 (20 um above the notch to 20 um below the top)
     - 3.5
   * - Notch north edge, met2, 0.4 um inside
     - ``tdc_code[255:0]`` (channels 0 and 1)
     - 256
     - x 20.0 to 670.8
     - 2.55
   * - Notch north edge, met2, 0.4 um inside
     - ``tdc_corr_valid``, then ``tdc_corr[11:0]``
     - 13
     - x 690.8 to 718.8 (the last 30 um before the corner)
     - 2.3
   * - Notch east edge, met3, 0.4 um inside
     - ``tdc_code[511:256]`` (channels 2 and 3)
     - 256
     - y 457.8 to 718.8 (20 um above the west column's lower macro to 2 um below the corner)
     - 1.0
   * - East, met3, top mouth
     - ``at_time[31:0]``, ``at_valid[1:0]``, ``at_slot``
     - 43
     - y 1,407.4 to 1,439.6
     - 0.75
   * - East, met3, mouth between rows 2 and 3
     - ``at_time[63:32]``, ``at_valid[3:2]``
     - 34
     - y 923.3 to 986.9
     - 1.9
   * - East, met3, mouth between rows 1 and 2
     - ``rd_data``, ``rd_last``, ``rd_valid``, ``rd_ready``
     - 35
     - y 439.8 to 502.7
     - 1.85
   * - North, met2
     - ``clk_reg``, ``clk_a``, ``clk_b``, ``clk_scan``
     - 4
     - x 650.8 to 680.8 (70 to 40 um west of the notch line)
     - 10
   * - North, met2
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``core_rst_n``,
       ``reg_rst_n``
     - 45
     - x 330.8 to 630.8
     - 6.8
   * - North, met2
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - x 20.0 to 310.8
     - 8.8

The TDC's taps need short, matched wires, so its code enters on the notch's inner edges, right at the input
registers of the phase units. The part of the notch's east edge that faces the west column's lower macro is left
free, because that macro's halo leaves no room for 256 wires to turn north. The router takes the notch for a wide
obstruction and flags any pin closer to it than the wide-metal spacing, which is why the notch pins start 0.4 um
inside the die. Run 31 had 525 markers at pins that touched the notch. At 0.3 um the 269 met2 pins of the north
edge were clean and the 256 met3 pins of the east edge were not (run 50). The 0.4 um inset has not been routed yet.

Each east bus enters a channel of its own, because the east strip has no room to turn pins along it. The readout
takes the mouth of the channel between rows 1 and 2, beside the banks of channels 2 and 3. The arrival times take
the top mouth (channels 0 and 1, with the slot) and the mouth between rows 2 and 3 (channels 2 and 3). The bottom
mouth carries no pins. Moving every east pin to the two inner mouths, so that the top channel could shrink,
overflowed more (runs 28 and 34).

Spare cells
~~~~~~~~~~~

Once the chip's base layers are on masks, a fix to this block has to be made in metal, from cells that are already
there. The layout therefore carries groups of spare cells, placed among the logic after global placement and kept
through every later stage. A fix cuts a spare's inputs from its tie, wires them to the nets it needs, and takes the
spare's open output where the change goes.

Each group holds one cell of every kind that a likely fix needs:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - What a fix uses it for
   * - ``nand2_2``, ``nor2_2``
     - 1 each
     - gating a valid, enable or write strobe, and a missing term of a decode
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - an AND-OR or OR-AND term in one stage, such as a priority, hold or clear condition added to a register's
       next state
   * - ``mux2_2``
     - 1
     - a bypass or a choice between an old and a new value, as in the combiner's alignment and the drain's readout
       selects
   * - ``xor2_2``
     - 1
     - a polarity or sign fix, and one bit of a compare or a counter (the tracking loop's and the accumulators'
       arithmetic)
   * - ``inv_2``, ``inv_8``
     - 1 each
     - an inversion near its load, and a strong inverter for a long or heavily loaded net
   * - ``buf_2``, ``buf_8``
     - 1 each
     - a repeater and a driver for a long wire or an output
   * - ``dlygate4sd3_1``
     - 1
     - a hold delay (0.38 ns at ff) for a new flop's data or a changed short path, the cell that hold repair uses
   * - ``sdfrtp_2``
     - 1
     - a control or state flop with the asynchronous reset that the design's control registers use
   * - ``sdfxtp_2``
     - 1
     - a pipeline or data flop without reset, like most of the datapath's registers
   * - ``conb_1``
     - 1
     - the group's tie cell

The groups of the register port, the registers and clocking hold two more ``sdfrtp_2``. A new bit that crosses
between clk_reg and clk_core, or from a clock source into clk_reg, needs a two-flop synchronizer with reset on its
receiving side, as every crossing of the register handshake and of the clock switch has (``bam_sync``). A group of
13 spares and its tie cell covers 166 um2 and a register group 231 um2.

The flops are scan flops, so that a fix can also link a new flop into a chain in metal. They are left off the
chains when the layout is built, and the scan checks count them apart. Every input of every spare, the clock, data,
scan and reset pins of the flops included, is tied low by the group's ``conb_1``, so a spare flop is held in reset
with its clock low and never switches, and every output is left open. A fix reaches an input by cutting it from the
tie net, which is routed inside the group, and joining it to the wanted net. An input that must be high (a
``nand2_2`` used as an inverter, a flop's reset pin) is joined to the tie cell's HI pin, which is left open for
that. The rails under the group supply every spare like any other cell.

**Clocking a spare flop.** A spare flop is clocked by joining its clock pin to a leaf net of its domain's tree that
no clock gate drives and that carries the source's rising edge:

.. list-table::
   :header-rows: 1

   * - Groups
     - Domain
     - Leaf nets
     - Leaf driver
     - Rising edge at ss
   * - all but the two below
     - clk_core
     - ``clock_front_leaf_*``, ``clock_east_leaf_*``
     - ``clkbuf_16``, ``clkinv_8``
     - 1.15, 1.26 ps per fF
   * - ``regport``
     - clk_reg
     - ``clknet_leaf_*`` (made by the tree builder)
     - ``clkbuf_8``, one ``clkbuf_4``
     - 1.86, 3.2 ps per fF
   * - ``clocking``
     - clk_a and clk_b
     - ``clock_side_a*``, ``clock_side_b*``
     - ``clkbuf_4``
     - 3.2 ps per fF

The calibration tables' leaves (``clock_table_leaf``) are behind their entries' clock gates and must never be used,
and neither may the outputs of the 16 memory port gates (`Memory port gates`_). Nor may the ``clock_east_segment``
nets: every east level below the root inverts, so a segment net carries the inverted clock, and it drives only leaf
inverters and delay cells. Best is the leaf of the flop that the
new flop exchanges data with, so that their skew is nearly zero. The clocking group stands among the glitch-free
mux's flops under the clock pins, which hang off one side buffer for each source, so its flops join those. The
clk_reg flops of the clocking unit lie about 230 um lower, near the register port's group. The plan's ``clock`` and
``clocked`` lines hold these rules, and the slopes come from ``make spare-reach``.

A join adds the pin's 2.4 fF and about 0.2 fF per um of branch to the leaf, and every flop of the leaf arrives later
by its slope times that load. If the leaf holds the latest sink, the insertion delay and the skew grow by the same
amount. At ss the tree of run 115 keeps 169 ps inside the 3.5 ns insertion limit and 272 ps inside the 0.6 ns skew
limit, and the tree stage aims at 150 ps of insertion margin. We allow one join 50 ps, a third of that aim, so that
the three flops of a register group, or three fixes, can join the latest sink's leaf before the tree reaches its
limit. With the slower clk_core leaf (``clkinv_8``) 50 ps is 39.7 fF, the pin and 186 um of branch, so every spare
flop must lie within 180 um Manhattan of the nearest pin (driver or sink) of a leaf of each of its group's domains.
We measure to the nearest pin because a change in metal routes a new pin as a branch from the wiring at its nearest
old pin (see `Changes in metal`_), and the routed net reaches every pin. At 180 um a join takes 44 ps on a front
leaf and 48 ps on an east leaf. The clk_reg and source-side trees have no insertion or skew target of their own, and
their leaves take 71 ps (``clkbuf_8``) and 124 ps (``clkbuf_4``) at the bound, which the fix's sign-off checks as
hold at ff, where a new flop beside its partner has about 0.23 ns before skew. The spares are kept off the trees
while the layout is built, so they cost the tree nothing until then.

``make check-spare-clocks`` holds the final layout to this rule. On run 115, 53 of the 57 groups passed: the unit
groups lay 5 to 25 um from a leaf of their domain, and the cover groups 6 to 165 um, except four in the top
channel (201 to 451 um), which serve channel 1's table flops and the repeaters of the wires east along the top
channel, where no ungated flop lies. There, 108 logic cells are more than 325 um from every ungated leaf, so no
placement of groups can put a group near both its logic and a leaf. A cover group placed beyond the clock bound
therefore holds no spare flops: a fix there takes its flop from the nearest group that has one and pays the longer
data wire, which the fix's own timing shows. The check accepts a cover group without flops and measures every
group that has them. On run 128's final layout the stage left six cover groups beyond the clock bound (``cover06``,
``cover08``, ``cover09``, ``cover16``, ``cover25`` and ``cover39``), which hold no spare flops, and the check passed:
52 groups and domains measured, every spare flop within 142.2 um of an ungated leaf of its domain (``cover22``, the
farthest). The clocking group's flops lie 27.4 and 21.0 um from the clk_a and clk_b side buffers, and the register
port's 11.7 um from a clk_reg leaf.

**Distance bound.** A fix that uses a spare adds a detour to its path: the wire from the driving cell to the group
and the wire back to the load. ``make spare-reach`` times such paths at ss, from a flop through the driving cell, a
wire of length d, the spare gate and a wire of length d to the capturing flop, with 0.2 fF per um of wire (met2 and
met3), and takes the later of the rising and falling edges. With a drive-1 inverter as the driver:

========  ================================  ===========================
d (um)    Added delay at ss, ``nand2_2``    Worst of the group's gates
========  ================================  ===========================
100       0.409                             0.509 (``xor2_2``)
140       0.575                             0.715 (``xor2_2``)
150       0.617                             0.767 (``xor2_2``)
200       0.828                             1.014 (``xor2_2``)
240       0.994                             1.208 (``xor2_2``)
300       1.247                             1.500 (``xor2_2``)
========  ================================  ===========================

At 75 MHz we allowed a fix 1.0 ns at ss, about half of the worst register-to-register setup slack of the
signed-off layout (1.979 ns in run 108), and left the other half for the logic that the fix changes and for the
step from estimates to extraction. With any gate of the group behind a drive-1 inverter that gave d = 200 um.

At 90 MHz the layout is closed with little more than the repair margin to spare, so half of the worst slack would
allow a fix almost nothing (the worst clk_core register endpoint keeps 0.598 ns at ss in run 128, so half of it is
0.30 ns, which the group's slowest gate spends within about 60 um), and a bound that small would take many
times the groups. We keep the 1.0 ns allowance and the 200 um bound instead, and take the split in half
over the endpoints that can use it: a fix fits the paths that keep at least twice the allowance at 90 MHz, and one
that lands on any other path is timed one by one, as fixes behind weak drivers are. ``make spare-slack`` gives the
distribution of setup slack over the clk_core register endpoints (flop data pins and SRAM inputs) at ss in rate A
at 90 MHz from a routed layout with sign-off's parasitics:

.. list-table:: Setup slack of 12,857 clk_core register and SRAM endpoints at ss, rate A at 90 MHz, run 128 (``make spare-slack``)
   :header-rows: 1

   * - Figure
     - Slack (ns)
   * - worst
     - 0.598
   * - 1%
     - 1.659
   * - 5%
     - 2.427
   * - 10%
     - 3.333
   * - 25%
     - 5.963
   * - median
     - 7.449

.. list-table:: Endpoints that keep twice a fix allowance, run 128
   :header-rows: 1

   * - Allowance (ns)
     - Endpoints with twice its slack
   * - 0.50
     - 99.9%
   * - 0.75
     - 99.5%
   * - 1.00
     - 97.3%

So a fix of 1.0 ns fits 97.3% of the endpoints outright. The tightest 5% lie in the phase units (185 endpoints),
the dividers (157), the constant-fraction units (153), the accumulators (89), the tracking loop (26), the
combiners (21), the drain (7), the period unit (4) and the registers (1).

The tight endpoints are whole arithmetic stages (dividers, constant-fraction units, phase units and accumulators),
so the share changes slowly with the allowance. An allowance of 0.5 ns would take in a few more endpoints but needs
about four times the groups, since their number grows with 1/d squared, and these would crowd the channels that
the 90 MHz layout already fills. Every logic cell must have a whole group (every cell of it, flops aside in a cover
group beyond the clock bound) within 200 um Manhattan distance, the plan's ``bound_um``.

The bound holds for a signal taken from a drive-1 simple gate. Behind a ``nand2_1`` the same detour costs 0.97 to
1.31 ns. The design also has weak complex gates (``a22oi_1`` in the phase units' read muxes, ``nand4_1`` and
``o21ai_0``), which at 200 um add 1.5 to 2.7 ns with slews of 1.4 to 3.1 ns, mostly over the 1.5 ns limit, and
an ``o21ai_0`` reaches its capacitance limit (26.6 fF) at about 110 um. A fix must take its signal from a stronger point of such
a net, such as the flop or buffer ahead of the gate, and rebuild the gate's function from spares if it has to. A fix
of two spares in series adds the second gate's delay (about 0.2 to 0.3 ns within one group), and a fix that needs
cells of two groups adds the wire between them. Such fixes fit only paths with their own slack and are timed one by
one.

**Placement.** The plan (``flow/spares.txt``) gives the cell mix, the units, the bounds and the clock rule, and the
layout stage ``flow/spares.tcl`` places the groups by query on the globally placed design, once it is legalized,
since global placement leaves some cells over the macros' halos. A cell belongs to a unit by its hierarchical name
(the register port, the registers, clocking, the tracking loop with the turn and period units, each channel's front
end, each combiner, each averaging unit, and the drain), and a gate that synthesis left without one joins the unit
of most of its neighbours. Each of the 17 units gets one group where its own cells are densest. The clocking group
stands instead 30 um below the middle of the clk_a and clk_b pins, because the clock tree stage moves the clock
switch's cells under those pins, and the 30 um keeps it clear of the rows where that stage places them. Then 50
cover groups are added, each at the place farthest from every group so far, and each is moved round by round to
the centre of the places that it serves, which puts many of them along the channels between the memories, where
the averaging units' logic and the repeaters lie. The places are the logic cells and points every 10 um along every
fourth row, empty rows included, since later stages put cells where no logic stood at this stage: run 126 had two
segment drivers of the clk_core tree in the empty rows along the top edge, 218.4 um from every group. A point where a
group fits is a site like a cell. A group is set on three rows about 20 um wide, so its site must be
a cell with rows reaching 11 um to either side, and legalization spreads it to at most 38 by 17 um (run 111).

The check measures to a group's farthest cell on the final layout, so the stage needs the bound less a group's
spread and the later moves of cells. Up to release 2.0 the plan had 40 cover groups. The stage's farthest place then
stayed 184 to 192 um from a group's site, held there by input buffers at the west edge that the front-end groups
serve from afar, and in runs 130 and 131 a bank read register ended 200.3 um from its nearest whole group. With 50
cover groups the stage's farthest place was 162 to 168 um on the placements of runs 131 and 133, and the check's own
measure on the stage's result at most 177.8 um. Among round sets with the same farthest place the stage keeps the
one with the least distance beyond 170 um in all.

The tree does not exist yet, but every flop that an ungated leaf will drive is already there, straight on its
domain's root net. The stage finds these flops, and a unit group's site must have one of its domains within 150 um,
the clock bound less 30 um for the group's extent and later moves. A cover group takes such a site only where that
costs it no reach over the logic, and a cover group that stays farther than 150 um from every such flop gets no
spare flops. The stage's log lists these groups. A trial on run 115's design that let cover groups go up to 40 um
farther for a clocked site put the farthest logic cell 231.7 um from a group, over the bound, and one with 110 cover
groups and a 145 um bound left eight groups beyond the clock bound and 3.5% of the routed cell area in spares.

The spares and their tie nets are kept from sizing, buffering and removal, and they are present in the final DEF,
the GDS and both hand-off netlists. An own check (``make check-spares``) reads the final layout and fails unless every
planned spare is there, placed, with its inputs tied and its output open, and unless every logic cell has a whole
group within the bound. It measures only the cells that are there; the placement stage's cover of the row points
keeps empty rows within the bound too, so that a cell that a later stage or repair puts there is covered.

Changes in metal
~~~~~~~~~~~~~~~~

A change made in metal alone keeps every cell of the base layers, its place and the fill, and takes its new logic
from the spare cells. Release 1.2 is the first: it makes STATUS write-one-to-clear and adds the sticky correction
saturated bit (:doc:`Isere-BAM interface <interface>`, "Registers"), on release 1.1's final database. This is how
such a change is built, with release 1.2 as the example.

**Sources.** The change's RTL, model and testbench edits are patches (``ECO_PATCHES``, ``eco/README.rst``), which
make applies to a copy of the design's files under the build folder (``make eco-sources``). The base release's own
files stay as they are, so that ``make`` still builds its database and its sign-off still passes. Release 1.2's
patches were in ``eco/`` until commit f0279a1 applied them to the sources. The patched copy is synthesized by the
same script (``make eco-synth``), and that netlist is the reference of the change's equivalence check.

**Patch.** No tool computes a functional patch, so it is written by hand in the plan (``ECO_PLAN``; release 1.2's is
``eco/plan.txt`` in its code commit d8b469b) from the changed cones. ``make eco-cones`` simulates release 1.1's
netlist and the resynthesized one side by side, with random values on every register and port, and lists the
registers whose next state differs: the new ``u_regs.saturated_sticky`` and the changed
``u_regs.turn_error_sticky``, ``u_regs.overrun_sticky`` and ``u_regs.core_rdata[5]``. In release 1.1's netlist the
old clear of both sticky bits is one net, ``_21706_``, low in the cycle of a STATUS write, which each bit's ``a21o``
takes as ``sticky = clear_n & sticky | event``. The clip of the correction is already decoded for ``sat12``: at the
update strobe ``net2681`` (``last_stage``), ``_21073_`` is high when the sum clips at 2047 and ``_21070_`` when it
clips at -2048. So the patch needs only eleven spares, seven in the registers' group and four in the tracking
loop's:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Cell
     - Logic
   * - STATUS write
     - ``spare_regs_6``
     - ``inv_2``
     - ``~_21706_``
   * - Clear of bit 0
     - ``spare_regs_0``
     - ``nand2_2``
     - ``~(write & wdata[0])``, into the bit's ``a21o`` in place of ``_21706_``
   * - Clear of bit 2
     - ``spare_regs_3``
     - ``o21ai_2``, A2 low
     - ``~(write & wdata[2])``, likewise
   * - Clear of bit 5
     - ``spare_regs_4``
     - ``mux2_2``, A0 high
     - ``wdata[5] ? _21706_ : 1``
   * - Saturated update
     - ``spare_tracking_3``
     - ``o21ai_2``
     - ``~((_21073_ | _21070_) & net2681)``
   * - Hold of bit 5
     - ``spare_tracking_2``
     - ``a21oi_2``, B1 low
     - ``~(bit5 & clear_n)``
   * - Next bit 5
     - ``spare_tracking_0``
     - ``nand2_2``
     - ``saturated | bit5 & clear_n``
   * - Bit 5
     - ``spare_tracking_11``
     - ``sdfrtp_2``
     - clock, reset and scan enable of its neighbour ``track_drift[12]``, which it precedes in scan chain 7
   * - Read select
     - ``spare_tracking_4``
     - ``mux2_2``, A0 low
     - ``bit5 & (cmd_addr == STATUS)`` (``_20467_``)
   * - Read data
     - ``spare_regs_2``, ``spare_regs_1``
     - ``a21oi_2``, ``nor2_2`` as an inverter
     - ``_20622_ | (read strobe & select)`` into ``core_rdata[5]`` (read strobe ``_20442_``)

The stage ``eco/edit.tcl`` applies the plan to the database by query. It finds each spare by name, checks its
master and that it is still tied and open, resolves every net on release 1.1's database before any pin moves, and
moves the pins. It lifts the spares' and the tie nets' do-not-touch mark for the edit and sets it again. It counts
the nets whose pins change and stops unless the count is the plan's (28 for release 1.2). The equivalence check
of the changed layout's netlist against the patched RTL is the proof of the patch.

**Route.** The router moves neighbouring wires whatever their wire type, so the touched nets are routed in a
scratch session read from the DEF (``eco/route.tcl``), in which every other net is made special with its shapes as
special wires, which the router never moves. The new wiring keeps to met1 and met2, so that only the mcon, met1,
via and met2 masks change. A touched net whose old wiring keeps to those layers is routed again whole if it lost a
pin, and extended if it only gained pins. A net with wiring on higher layers keeps all of it: the vias on the pins
that it lost are cut, and its new pins are routed as a branch of their own from the wiring on its nearest old pin
(``eco/branch.py``), which the splice then adds to the net. Where the router finds no access to that pin, or routes
another net beside wiring that the branch gave up, make takes the next nearest pin. ``eco/splice.py`` puts the new
wiring into the edited DEF, and ``eco/finish.tcl`` writes the database, netlist and parasitics, from which the GDS is
streamed as in the flow. For release 1.2, 8 of the 28 nets were branched, four of them from a farther pin where the
nearest was shut in, and three pin vias were cut. The whole stage takes under two minutes.

**Checks.** The change has its own sign-off configuration (``ECO_CONFIG``; release 1.2's is
``signoff/isere_bam_eco.toml`` in d8b469b), with the same locked limits, the patched copy as its design and the
resynthesized netlist as its reference. Its frozen table starts from release 1.1's final DEF as make builds it and
holds the base layers, pins, pin order and outline, and every routing layer outside the plan's nets; its goals allow
no cell added, removed, moved or resized and at most the plan's 28 nets rerouted. ``make eco-masks`` compares the
two GDS layer by layer and fails on any change outside mcon, met1, via and met2, and ``make check-spares-eco``
checks every spare against the plan. The own checks of release 1.1 run again on the changed design (``make eco-check
CHECK=...``). With no change given, ``make signoff`` runs the mask comparison and the spare check on the final
layout against itself, with their bad inputs (``make eco-unchanged``).

**Clock join.** The new flop joins ``clock_front_leaf_1198031``, the ungated leaf of its neighbour
``track_drift[12]`` and of 19 other flops of the tracking loop, driven by a ``clkbuf_16`` 8.7 um from the flop, with
the nearest other sink 8.6 um away. The leaf keeps its wiring and gains a branch of 7.3 um (159.7 to 167.0 um),
and its load grows by 4.2 fF (2.3 fF of pin, 1.9 fF of wire, 75.8 to 80.0 fF at ss). Its driver's output comes
4.8 ps later at ss (3.2603 to 3.2651 ns from clk_a) and 2.4 ps later at ff, and its latest sink 5.5 ps later at
ss. The tree's own figures do not move at the reported precision: insertion 3.331 ns at ss (169 ps inside the
limit), 1.861 ns at tt and 1.287 ns at ff, skew 0.328, 0.161 and 0.130 ns, source paths within 0.009 ns
(``make eco-check CHECK=clock-report`` and ``make eco-leaf``, runs 114 and 115).

**Timing.** ``make eco-paths`` finds every endpoint of a path through a touched net, or launched or captured on
the joined leaf, and times it in both layouts with sign-off's parasitics. At ss in rate_a the new flop's data
path has 3.266 ns of setup slack, and the worst slack among all the endpoints is 1.790 ns (the tracking loop's
``turn_sum[24]``, 8 ps better than before). Two paths lose more than the 1.0 ns that the spare plan allows a fix:
the clears of the turn error and overrun bits lose 1.279 and 1.274 ns, because the STATUS write strobe
``_21706_`` comes from a ``nand2_1`` and now runs about 120 um to the registers' group and back. They keep
6.303 and 6.136 ns, so the plan leaves them as they are. The read of bit 5 loses 0.940 ns and keeps 2.108 ns, and
the correction's update paths lose up to 0.160 ns through the added loads on ``_21073_`` and ``_21070_``. The
change touches no path of the channel 1 accumulator, whose 1.202 ns (run 111) stays the worst register slack of
the block. Hold at ff is at least 0.254 ns on every changed path (scan shift), and no delay cell was needed.

**Spares left.** Two groups are no longer complete, so the cells nearest the registers' group now have a whole
group farther away: the farthest logic cell is 202.7 um from one (six cells beyond the 200 um bound, at x = 519 to
544 um), and the farthest from an unused spare of each type that the change used is 188.9 um. ``make
check-spares-eco`` reports these distances and does not fail on them, since the bound was promised for complete
groups and release 1.1's layout is held to it.

Power grid
----------

The grid has met1 rails under every row, met4 straps and met5 straps. Straps of both nets alternate at half the
strap pitch, counted from the die origin, so they line up with the chip's straps wherever the block sits on a whole
pitch. The pitch is one variable of the layout settings, 54.4 um until the chip's value is set. The met5 straps cross every
macro's met4 supply strips at both short ends, so the macros need no straps of their own.

Static IR drop must stay within 2% on each rail, with 5 mW for each SRAM. Since the chip's drop to our straps adds
to the drop inside the block, the 2% is the block's own share of the chip's budget. The logic's share of the current
will come from the activity of the sustained-workload testbench run.

Clock tree budget
-----------------

The tree is one tree for clk_core with two sources and scan, and its targets are at every corner:

* insertion delay at most 3.5 ns from either source pin to every clk_core sink, SRAM clock pins included,
* the two source paths within 0.15 ns of each other, because the ADC receiver launches on the same source,
* clk_core skew at most 0.6 ns.

The slow corner sets the insertion delay. We budgeted it level by level from the slow Liberty (ss, 1.60 V, 100 C),
on rising edges with 0.1 ns at the source pin. Loads are the Liberty pin capacitances plus wire at the platform's
estimates, 0.215 fF/um on met3 and 0.148 fF/um on met4. The wire's own RC is below 0.03 ns at every level, because
the long nets run on met3 and met4 at 0.157 ohm/um. Its capacitance, which is counted in the loads, is what costs
time. The wire lengths are Steiner estimates for the number of loads and the area each level covers.

The mux cells sit right under the clock pins, and the core test mux drives two roots, one for the front ends and one
for the east. About 590 leaf drivers serve the front ends (512 table gates and about 80 leaf buffers), which is
6 mains of 8 clusters of 12.

.. list-table:: Front end, deepest path (a table flop)
   :header-rows: 1

   * - Level
     - Cell
     - Load
     - Delay (ns)
     - Sum (ns)
   * - source gate
     - dlclkp_2
     - mask input
     - 0.31
     - 0.31
   * - mask
     - and2_2
     - OR input
     - 0.29
     - 0.60
   * - OR
     - or2_2
     - test mux input
     - 0.21
     - 0.81
   * - test mux
     - mux2_2
     - two roots, 24 fF
     - 0.42
     - 1.22
   * - front-end root
     - clkbuf_16
     - 6 mains, 1.4 mm on met4, 252 fF
     - 0.56
     - 1.78
   * - main
     - clkbuf_16
     - 8 clusters, 0.9 mm on met4, 193 fF
     - 0.56
     - 2.35
   * - cluster
     - clkbuf_16
     - 12 table gates, 0.38 mm, 124 fF
     - 0.45
     - 2.80
   * - table gate
     - sdlclkp_4
     - 16 flops, 0.1 mm, 45 fF
     - 0.49
     - 3.29

A plain front-end flop hangs off a leaf buffer (clkbuf_8, 28 flops) in place of the table gate and arrives at
3.22 ns. The east root covers the SRAMs, the channels' read-modify-write logic, the drain and the output registers.
These sinks are few but reach 3.6 mm from the clock pins (the readout registers at the southeast corner), so the
east levels carry long wires and light loads.

.. list-table:: East, deepest path (a flop at the southeast corner)
   :header-rows: 1

   * - Level
     - Cell
     - Load
     - Delay (ns)
     - Sum (ns)
   * - source gate to test mux
     - as above
     -
     - 1.22
     - 1.22
   * - east root
     - clkbuf_16
     - 2 mm along a channel on met4, 303 fF
     - 0.65
     - 1.87
   * - column buffer
     - clkbuf_16
     - 4 buffers, 1.2 mm on met4, 207 fF
     - 0.62
     - 2.49
   * - channel buffer
     - clkbuf_16
     - 4 leaf buffers, 0.4 mm, 102 fF
     - 0.44
     - 2.93
   * - leaf buffer
     - clkbuf_8
     - 28 flops, 0.25 mm, 91 fF
     - 0.43
     - 3.36

The SRAM clock pins sit one level higher, behind a macro buffer that drives both pins, and arrive at 2.93 ns. The
tree builder pads them and the plain flops up to the deepest paths. The largest insertion is then 3.36 ns, which
leaves 0.14 ns for detours and for the step from estimated to extracted wires. Three choices hold this margin:

* The table gates must have drive 4. With ``sdlclkp_1`` the gate alone takes 0.74 ns, the table flops arrive at
  3.53 ns, and its output slew of 0.69 ns came close to the 0.75 ns limit that the design had when the tree was
  planned.
* The upper levels route on met4, where the platform's wire capacitance is 30% lower than on met3.
* The test mux drives two roots, so the long east wire doesn't wait behind the front-end root, which saves 0.55 ns
  on the east paths.

The four mux cells alone take 1.22 ns. If the first tree still misses at the slow corner, the next step is to merge
the mask into the OR with one AND-OR cell (a22o_4), which saves about 0.15 ns.

Source-path match
~~~~~~~~~~~~~~~~~

The two sources share everything from the OR's output on, so they differ only in the three cells and short nets
from each pin to its OR input. These are mirror images with the same cells and wire lengths, placed by script.
At the slow corner the A side takes 0.81 ns and the B side 0.80 ns, a difference of 0.01 ns that comes from the OR's
two input pins. Even with the 5% derate applied late on one side and early on the other, the two sides differ by
about 0.09 ns against the limit of 0.15 ns. If the routed tree shows more, we adjust only the two nets from the
pins to the gates. As "Reduction of clock skew with selected nets in high performance CMOS VLSI" (section 3.3, delay
target allocation) points out, a change to an upper-level net moves its whole subtree by the same amount. Each of
these two nets is the top of its source's own path, so tuning it moves that source against the other and leaves the
rest of the tree alone. The tree
below the test mux balances load across leaf clusters (section 3.2 of the same paper, clock pin clustering).

Skew
~~~~

Before padding, the sinks spread from 2.93 ns (SRAM pins) to 3.36 ns, so the tree builder closes about 0.43 ns. We
split the 0.6 ns limit as follows.

================================================  ==========
Part                                              Budget (ns)
================================================  ==========
Tree builder's residual after padding             0.20
Load imbalance between clusters (20% of 124 fF)   0.10
Wire detours and coupling                         0.10
Step from estimated to extracted wires            0.20
================================================  ==========

Duty cycle
~~~~~~~~~~

The OR and the test mux fall much more slowly than they rise (0.70 against 0.21 ns for the OR), so a falling edge
reaches the sinks 0.70 to 0.85 ns later than the rising edge does. In rate_a the low phase at the sinks is then
about 5.8 ns instead of 6.67 ns. No flop minds, and the SRAM's minimum pulse width is 0.98 ns in its model, but the
read data of an SRAM comes after the falling edge, so its budget below includes this delay.

Measured tree
~~~~~~~~~~~~~

The clock report measures the tree at every corner on the routed layout's extracted wires. The insertion delay is
the latest sink, midway between its early and late arrival. The figures are those of run 142, the current layout
(code commit f7971b5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - ss (ns)
     - tt (ns)
     - ff (ns)
     - Result
   * - Insertion delay, from clk_a
     - at most 3.5
     - 3.396
     - 1.939
     - 1.351
     - met, 104 ps inside at ss
   * - Source paths, clk_a against clk_b
     - within 0.15
     - 0.004
     - 0.003
     - 0.003
     - met
   * - clk_core skew
     - at most 0.6
     - 0.370
     - 0.212
     - 0.180
     - met

The first tree (run 30) measured 5.19 ns and a skew of 1.21 ns at ss on placement estimates. The rebuilt levels of
run 41 (inverting trunks, an east spine and ribs, table leaf buffers, delay targets) brought that to 3.74 and
0.53 ns on placement estimates, and run 78 signed off at 3.484 ns, 16 ps inside. Runs 84 to 97 found what set the
latest sink: delay cells chosen by a light-load delay that overshot in front of drive-16 inverters, and the front
roots' long wires. The glitch-free mux now uses drive-1 gates and masks, the front ends have three roots, and every
delay cell is timed in place. Run 99 then missed by 19 ps with 16 scan buffers moved, because the ECO took delay
cells out one at a time on wire estimates that read their parents' nets up to three times too slow. The ECO now
makes delay cells faster on extracted wires and takes out those that must go together, routing and extracting
before it decides again, and it tries each front root that holds the latest sink at drive 16. The tree stage splits
each east channel's rib at the spine, since one rib driving 13 segments set the latest east sink. The front and
east branches then ended within 20 ps of each other behind no delay cell, 74 ps inside the limit in run 108. With the
spare cells (run 109) the east spine's net was routed 80 um longer and the east branch set the insertion delay at
3.482 ns. Its one driver had carried the ribs of all four channels, 0.46 ns at ss, so the east branch now has two
spine drivers, one for the upper two channels and one for the lower, and run 111 ended 169 ps inside. The records
of runs 84 to 111 give the steps and their figures. The layouts since then have kept at least 0.1 ns (104 ps in
run 142).

Long paths
----------

All figures are at the slow corner in rate_a, the tightest mode. Port budgets count from the mean clock arrival at
the port registers, so the insertion delay cancels and only a register's offset from that mean counts. We take the
scan flop's setup (0.46 ns) and clock-to-output delay (0.76 ns) from the slow Liberty.

Combiner add and the trip east
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The combiner's final add and the trip from the front ends to the output registers share one cycle. The trip is
about 2.8 mm, along a channel and down the east strip. A buffered wire costs about 0.6 ns/mm at the slow corner
(buf_16 every 0.7 to 1 mm), and a trial synthesis of the 16-bit add alone gave 1.34 ns before wires.

=====================================  ==========
Item                                   ns
=====================================  ==========
Period                                 13.33
Setup uncertainty                      -0.40
Skew, worst case                       -0.60
Clock to output                        -0.76
Setup                                  -0.46
Left for the add and the trip          11.11
Trip, 2.8 mm                           1.70
Add                                    1.34
Margin                                 8.07
=====================================  ==========

The output register drives its pin with at most 0.1 mm of wire and one buffer, about 1.1 ns with its clock to
output. The 6.7 ns output delay leaves 13.33 - 6.7 - 0.4 = 6.23 ns for that, a margin of about 5.1 ns.

SRAM read
~~~~~~~~~

This budget rests on the macro's typical-only model, so it is an estimate. The model gives 0.38 to 0.53 ns from the
falling edge to data at loads up to its 27.6 fF limit. We scale 0.53 ns by 1.6, the ratio between the slow and
typical delays of the kit's clock buffers, and add the 10% derate that the constraints put on the macro.

=====================================  ==========
Item                                   ns
=====================================  ==========
Falling edge (half of 13.33)           6.67
Duty-cycle loss in the tree            0.70
Read after the falling edge            0.93
Wire to the read register              0.01
Data at the register                   8.31
Required (13.33 - 0.40 - 0.46)         12.47
Margin                                 4.16
=====================================  ==========

In rate_b the same read leaves about 7.3 ns.

Input ports
~~~~~~~~~~~

Every input is registered at its pin, so each needs only the wire to its register and perhaps an input buffer,
about 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Input
     - Delay in rate_a (ns)
     - Left in rate_a (ns)
     - Delay in rate_b (ns)
     - Left in rate_b (ns)
   * - Sample bus
     - 6.0
     - 13.33 - 6.0 - 0.4 - 0.46 = 6.47
     - 9.0
     - 20 - 9.0 - 0.6 - 0.46 = 9.94
   * - TDC code
     - 4.7
     - 7.77
     - 7.0
     - 11.94
   * - ``rd_ready``
     - 6.7
     - 5.77
     - 10.0
     - 8.94

The minimum input delay is 0 ns, so at the fast corner the repair may add a delay buffer or two ahead of input
registers that sit later than the mean clock arrival.

Slew limit
~~~~~~~~~~

The design's maximum transition is 1.5 ns, the slow Liberty's own limit. The SRAM's view limits its address and mask
pins to 0.04 ns, which no cell of the kit can drive. The flow reads a run-time view of the memory that gives these
pins 0.75 ns instead, so that repair keeps the macro's inputs sharper than the rest of the design, and sign-off holds
them to the constraints' 1.5 ns. The SRAM's tables end at 0.04 ns input slew, so its pins are timed by extrapolation
at 0.75 ns as at 1.5 ns. Earlier runs set 0.75 ns on the whole design, which cost about 4,900 buffers at placement (run 80).

Sign-off asks for a buffer at every switching port. The chains reach the scan ports only when they are stitched,
after the port buffers are placed, and a chain's last flop also drives logic. Each scan port whose net has anything
but a single buffer on it therefore gets a buffer beside its pin after stitching. With the 0.75 ns limit, repair
had happened to put buffers there.

The 90 MHz grade
----------------

From release 2.0 the block is offered a second time, as a faster grade for a machine whose bunch clock runs at
90 MHz. One netlist and one layout serve both grades: the 75 MHz specification as above, and rate A with clk_a at
11.111 ns. Rate B (50 MHz), clk_reg and scan shift are unchanged, and so is every port's cycle behaviour: latency
8 cycles at F = 8 (at most 10), one bunch per channel per cycle and every STATUS read, as the bench fixes them. The
grade is won in the implementation alone. The frozen outline, pins, pin order and routing layers stay as they are.
Its limits are in ``signoff/isere_bam_90.limits.toml`` and its sign-off configuration is
``signoff/isere_bam_90.toml``, which reads the same netlist, DEF and GDS as ``signoff/isere_bam.toml``.

Targets
~~~~~~~

==========================================  ===========================  ===========================
Figure                                      75 MHz                       90 MHz
==========================================  ===========================  ===========================
clk_a period (rate A)                       13.333 ns                    11.111 ns
Setup uncertainty, hold uncertainty         0.4 ns, 50 ps                0.4 ns, 50 ps
On-chip variation                           5%                           5%
Sample bus input delay                      6.0 ns                       5.0 ns
TDC code input delay                        4.7 ns                       3.92 ns
Outputs and ``rd_ready``                    6.7 ns                       5.59 ns
Register port (clk_reg)                     20 ns                        20 ns
Shortest clk_core pulse in a rate switch    6.667 ns                     5.556 ns
Static IR drop per rail                     2% at 5 mW per SRAM          2% at 6 mW per SRAM
==========================================  ===========================  ===========================

Setup is checked at ss and hold at every corner. One clock tree serves both grades with the targets of `Clock tree
budget`_: insertion at most 3.5 ns from either source pin, the source paths within 0.15 ns and clk_core skew at
most 0.6 ns, at ss, tt and ff.

Budgets
~~~~~~~

Each of rate A's port budgets keeps its share of the clk_a period, rounded up to the next 10 ps: the sample bus
6.0 / 13.333 = 45% of the period, 5.0 ns at 11.111 ns; the TDC code 4.7 / 13.333 = 35.25%, 3.917 ns, so 3.92 ns;
the arrival time, readout, phase correction and ``rd_ready`` 6.7 / 13.333 = 50.25%, 5.583 ns, so 5.59 ns. The
register port belongs to clk_reg and keeps its 20 ns. What the block has left inside the period shrinks with it:

===========================  ================================  ================================
Port                         Left at 75 MHz (ns)               Left at 90 MHz (ns)
===========================  ================================  ================================
Sample bus (to setup)        13.33 - 6.0 - 0.4 - 0.46 = 6.47   11.11 - 5.0 - 0.4 - 0.46 = 5.25
TDC code (to setup)          7.77                              6.33
``rd_ready`` (to setup)      5.77                              4.66
Outputs (clock to pin)       13.33 - 6.7 - 0.4 = 6.23          11.11 - 5.59 - 0.4 = 5.12
===========================  ================================  ================================

A register-to-register path has 11.11 - 0.4 = 10.71 ns less its setup time and the skew between its ends, 2.22 ns
less than at 75 MHz. The half-cycle read of an SRAM (`SRAM read`_) has at 90 MHz the falling edge at 5.56 ns,
the tree's loss of duty cycle (0.70 ns planned), the read after the falling edge (0.93 ns) and the wire (0.01 ns):
data at the register at 7.20 ns, against 11.11 - 0.40 - 0.46 = 10.25 ns required, 3.05 ns of margin. The
interface allows each source a duty cycle of 45 to 55%, which moves the falling edge by up to 0.56 ns at 90 MHz and
leaves this read 2.5 ns.

The table leaves out what the tree costs a port path: on-chip variation on the part of the tree that the port
register and the reference registers don't share, and the port register's offset from their mean arrival. Together
these take up to about 0.3 ns, so ``rd_data[25]`` had 4.93 ns from its clock pin to the pin in run 115's layout,
not 5.12 ns.

In rate B and scan shift clk_a still runs beside the selected clock, clocking the glitch-free mux and the activity
detectors. On a machine of the 90 MHz grade it runs at 90 MHz there too, so these modes' constraints give clk_a
11.111 ns for both grades. This tightens only the bounds on the crossings into clk_a and on the reset pins, each one
clk_a period, from 13.333 to 11.111 ns; the 75 MHz limits, which give the longest period, are met by it.

Constraints and flow
~~~~~~~~~~~~~~~~~~~~

Rate A has one constraint file for each grade, ``constraints/rate_a.sdc`` (75 MHz) and
``constraints/rate_a_90.sdc``, arranged alike by clock and interface. Synthesis and every layout stage read the
90 MHz file, whose budgets are all tighter, so the one layout is built for the faster grade; the 75 MHz grade is
then timed on it. The own checks whose figure depends on the clock (the clock report, capture timing, the rate
switch, the hand-off models and constraints) run for both grades.

Closing plan
~~~~~~~~~~~~

The plan starts from the failing paths. Run 115's routed layout, built for 75 MHz and timed unchanged against the
90 MHz constraints at ss (run 116), misses by up to 1.022 ns at 74 endpoints (total -17.16 ns), all register paths
of clk_core in rate A and the readout outputs. Each class, its cause and its fix, where it arises:

* **Accumulators** (``u_average.sum_q``; channel 1 -1.022 ns, channel 3 -0.529, channel 2 -0.299). The old sum's
  source select (``forward_q``) drives 32 bits of the four-way choice through one buffer (0.58 ns), the 32-bit add
  that follows was built for synthesis' 9.9 ns aim and keeps full-adder cells on its carry (0.9 to 1.0 ns each at
  ss), and the capture flop is clocked 0.39 ns before the launch flop. Fix in this order, judged at placement:
  synthesis at the 90 MHz aim (7.7 ns), which gives the add a wider carry network; if still short, inside stage D
  of the RTL, the marker compares of the registered sources taken one cycle earlier and the source select decoded
  and copied per byte, which changes no port's cycle.
* **Tracking sum** (``u_tracking.turn_sum``, -0.440 ns): the selected channel's phase through the channel choice and
  a 25-bit add with full-adder cells on its carry. Synthesis at the 90 MHz aim first.
* **Dividers** (``u_divider.g_stage``, -0.411 ns): one stage's subtract and select, with full-adder cells on the
  carry. Synthesis at the 90 MHz aim first.
* **Readout outputs** (``rd_data``, ``rd_last``; -0.406 ns): the readout select and then a 1.53 ns ``buf_2`` that
  drives the long wire to the pin. Repair against the 90 MHz budgets, and the port driver moved to the pin.
* **Phase lookup, constant-fraction unit, crossings' bounds, half-cycle SRAM reads**: no miss on run 115's layout
  at 90 MHz; each is listed again from the placement at the 90 MHz constraints.
* **Hold at ff in rate B and scan against setup in rate A**: hold does not depend on the period, and the tree is
  one, so hold repair at ff is the same for both grades. Its delay cells land on short paths, but a delay cell on a
  path that is also near its setup limit in rate A would cost the faster grade: hold repair keeps a setup margin,
  and the paths with both margins under 0.2 ns are listed.
* **Clock tree**: one tree serves both grades and keeps its targets. Every nanosecond of insertion that two ends
  don't share costs about 0.1 ns of on-chip variation at ss, so a shallower tree helps every class; useful skew is
  used only where a report names the path and the skew's cost on the other side of the flops is shown.
* **Repair margin**: the flow's setup repair aims 0.3 ns beyond the limit at ss, since the last slack after the ECO
  differed by 0.78 ns between runs 108 and 111 with the same netlist, so that sign-off is not left to chance.

The duty cycle of clk_core is measured at the SRAM clock pins and at every falling-edge register at ss, tt and ff,
for clk_a at both grades and for clk_b, and the delay-annotated rate switch runs at 90 MHz too. The glitch-free mux
then gives a shortest pulse of 5.556 ns at its output. Each synchronizer of clk_a has one 11.1 ns period, less its
flop's delays, to settle.

The spare cells follow the plan of `Spare cells`_ on the new layout, with the fix allowance and the distance bound
derived again from the slack at 90 MHz (1.0 ns and 200 um, for the paths that keep twice the allowance), and
with a check that each group holding a spare flop lies within 180 um of an ungated clock leaf of that flop's
domain.

Results
~~~~~~~

The current layout (run 142, code commit f7971b5) signs off both grades. The tree, hold and the layout are one for
both, so only setup, power and IR drop differ:

==========================================  ===========================  ===========================
Figure                                      75 MHz                       90 MHz
==========================================  ===========================  ===========================
Sign-off                                    SIGNOFF PASS                 SIGNOFF PASS
Worst setup slack at ss                     +1.385 ns (reset pin in      +0.397 ns (``rd_data[29]``)
                                            scan shift)
Worst setup slack in rate A at ss           +1.510 ns (``rd_data[29]``)  +0.397 ns (``rd_data[29]``)
Worst hold slack (ff)                       +0.119 ns                    +0.119 ns
Workload power                              98.70 mW                     116.93 mW
Static IR drop (5 and 6 mW per SRAM)        0.053%                       0.063%
==========================================  ===========================  ===========================

The classes of the closing plan ended as follows in release 2.0 (run 128). Synthesis at the 90 MHz aim closed the
accumulators, the tracking sum and the dividers, and no RTL change was needed. The readout and arrival-time outputs
meet their 5.59 ns budgets after the ECO's port drivers. In run 142 the worst path at 90 MHz is ``rd_data[29]``,
from the slot counter's state through the drain's valid to the port, and next the core reset's release into channel
3's bank read registers (recovery, +0.424 ns).

The tree measures 3.396 ns of insertion at ss (1.939 at tt, 1.351 at ff), 0.004 ns between the two source paths
and 0.370 ns of clk_core skew (0.212 and 0.180). It has no falling-edge register on clk_core. Its falling edge lags
the rising one by 0.76 ns at the SRAM clock pins at ss, because the OR and the test mux fall more slowly than they
rise. With on-chip variation the shortest low phases at ss are 5.535 ns at 75 MHz and 4.424 ns at 90 MHz at the
SRAM clock pins, 4.476 ns at the 528 clock gate latches and 4.395 ns at the 12,465 rising-edge flops at 90 MHz
(``make duty-cycle``). The SRAM's pins need 0.978 ns high and 1.393 ns low, with the half-cycle read after the
falling edge, so the 90 MHz grade keeps 3.0 ns of low phase in hand, and no fix to the tree was needed. With clk_b
the SRAM pins' low phase is 8.908 ns at ss.

Power
-----

Workload power is sign-off's power figure: the routed netlist at tt with extracted wires, and the activity of a
gate-level simulation of the bench's workload. The SRAMs' figure adds 5 mW per macro at 75 MHz and 6 mW at 90 MHz
to the Liberty view's own, as the limits set it. From release 2.1 the targets are 108.0 mW at 75 MHz and 129.5 mW
at 90 MHz, 12% below release 2.0 (run 128), with every other limit of both grades unchanged. They stand as goals
on ``power_mw`` in ``signoff/isere_bam.toml`` and ``signoff/isere_bam_90.toml``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

By class, from sign-off's figures of run 128 (release 2.0) and run 138 (release 2.1, with the memory port gates),
as ``make power-breakdown`` splits them:

=================================  ===========  ===========  ===========  ===========
Class (mW)                         75 MHz,      75 MHz,      90 MHz,      90 MHz,
                                   run 128      run 138      run 128      run 138
=================================  ===========  ===========  ===========  ===========
Clock                              13.72        13.77        16.43        16.50
Sequential                         19.88        19.38        23.66        23.05
Combinational                      16.29        13.10        19.28        15.25
SRAMs, Liberty view                33.33        12.60        39.96        14.55
SRAMs, limits' allowance           40.00        40.00        48.00        48.00
Leakage (within the above)         0.14         0.14         0.14         0.14
Total                              123.21       98.85        147.33       117.36
=================================  ===========  ===========  ===========  ===========

The SRAM's view charges 13.81 pJ for each rise and each fall of ``clk0`` and of ``clk1``, whether the port is
selected or not. The sixteen macro clock pins run on every clk_core edge, so they take 33.08 mW at 75 MHz and
39.69 mW at 90 MHz, more than the rest of the logic's clock, sequential and combinational power together. The
workload selects each port for only 33 to 39% of its cycles: the write port while its bank accumulates, the read
port for the accumulator's reads and the drain.

By unit, without the limits' allowance (cells without a module name count with the first register that they
drive), before and after the gates:

=================================  ===========  ===========  ===========  ===========
Unit, four channels together (mW)  75 MHz,      75 MHz,      90 MHz,      90 MHz,
                                   run 128      run 138      run 128      run 138
=================================  ===========  ===========  ===========  ===========
SRAM clock pins, 16                33.08        12.39        39.69        14.34
Clock tree (buffers, inverters)    12.62        12.58        15.11        15.07
Averaging logic                    8.05         7.29         9.53         8.52
Front ends                         6.01         5.95         7.09         7.01
Phase tables                       5.85         5.62         7.08         6.75
Dividers                           4.98         4.77         5.87         5.62
Drain                              2.67         1.36         3.23         1.60
Bank read registers                2.02         1.26         2.43         1.50
Combiners                          1.99         1.88         2.34         2.23
Ports (output drivers)             1.78         1.68         2.07         1.92
Phase table gates, 512             1.05         1.05         1.26         1.26
Registers (``u_regs``)             0.99         0.99         1.19         1.19
Bank period                        0.90         0.80         1.07         0.96
Tracking                           0.54         0.55         0.65         0.66
SRAM port gates, 16                             0.09                      0.10
The rest                           0.68         0.59         0.74         0.63
Total                              83.21        58.85        99.33        69.36
=================================  ===========  ===========  ===========  ===========

Before the gates each SRAM port took 2.07 mW at 75 MHz and 2.48 mW at 90 MHz. Of run 128's total, 14.49 mW (75 MHz)
sits in unnamed cells that were given to a unit by the register they drive. With the gates, each port's clock pin
toggles only in the cycles that the workload selects it and the one after (38.8, 38.8, 37.9 and 34.1% of cycles at
75 MHz for the write and read ports of banks 0 and 1), and the memory's outputs, the bank read registers and the
drain that they feed toggle less with it.

Levers
~~~~~~

Each lever with its saving estimated from run 128's breakdown:

==========================================================  ==================  ==================  ==========
Lever                                                       Saving, 75 MHz      Saving, 90 MHz      Taken
==========================================================  ==================  ==================  ==========
Each SRAM port clocked only while selected, and one cycle   20.7 mW             25.4 mW             yes
after (16 gates)
Bank read registers gated by the read one cycle earlier     under 0.3 mW        under 0.4 mW        no
(256 flops)
Tree drivers sized down or fewer, 512 table gates at        part of 13.7 mW     part of 16.5 mW     no
drive 2
Logic sized down where both grades keep setup margin        part of 16.3 mW     part of 19.6 mW     no
==========================================================  ==================  ==================  ==========

The port gates alone reach both targets with margin (about 102.6 and 122.0 mW, 5 and 7 mW inside), so they are the
only change. The bank read registers are the tree's latest sinks at ss, so a gate in front of them would cost
insertion for a fraction of a milliwatt. The tree and logic levers are left for a later release.

Memory port gates
~~~~~~~~~~~~~~~~~

Each ``bam_sram`` has two ``bam_clock_gate`` cells (``sky130_fd_sc_hd__sdlclkp_4`` after the tree stage), one for
each port's clock pin. A gate's enable is its port's select (the inverse of ``csb0`` or ``csb1``) or the select of
the cycle before, held in a register of the bank. The selects themselves come from registers through one AND and
one OR. The latch opens while the gate's clock is low, so an enable set up in cycle N passes edge N + 1, the edge at
which the macro samples the same select. Reset sets the two last-cycle registers, so every port is clocked while a
reset lasts and for one edge after it.

The one extra edge after the last selected cycle lets the macro latch the deselect and end its access. Without it
a port would be left in its last access while its clock stays low. The bench's model of the macro shows the effect
on port 0: it keeps the last write's collision flag, so a later read of that word on port 1 gives unknown data, and
the bench failed in five tests with gates that followed the select alone. The extra edges cost little, because the
workload selects each port in long runs: at 75 MHz each write port and bank 1's read port begin about 8,500 to
11,400 runs a second, and bank 0's read port about 22,700, against 75 million cycles.

A reset may cut a port's extra edge. An asynchronous core or chip reset that lands in a selected run clears the
select and would clear a last-cycle register with it, and a bench run with a monitor on the draft found ports left
in their access for thousands of cycles after the core resets of the bench's reset tests (the design review,
"Release 2.1 power"). Hence the reset value of 1.

The extra edge ends the read, so ``dout1`` is unknown after it, in the kit's model as in the bench's, and stays so
while the clock is stopped. The bank's read register samples it on every edge as before. It takes the read word at
the edge after the read, which may be the extra edge, and relies on the macro's output hold there as it did on
every edge before. Its value is used only in the cycle after a read, by the accumulator's add (``read_q`` at stage
D-2 with ``accumulate_q`` at D) or by the drain's stages, so the unknown value reaches no result. Without the gates
the data after an unselected edge was unknown too.

In scan shift ``scan_en`` opens every gate, so the macros are clocked as before. In scan capture the gates follow
the selects, which come from scan flops.

Results
~~~~~~~

Release 2.1 was signed off by run 138 (code commit a0725d5) with 98.85 mW at 75 MHz and 117.36 mW at 90 MHz,
19.8% and 20.3% below run 128. The sixteen SRAM clock pins fell from 33.08 to 12.39 mW at 75 MHz, as the breakdown
estimated, and the memories' quieter outputs took 3.19 mW off the combinational power (``runs/138_release_2_1.rst``).
The current layout (run 142) gives 98.70 and 116.93 mW, 9.30 and 12.57 mW inside the targets of 108.0 and 129.5 mW.
Its tree keeps 104 ps of insertion margin at ss (3.396 ns). Setup keeps +1.385 ns at
75 MHz and +0.397 ns at 90 MHz at ss, and hold +0.119 ns at ff (``runs/140_register_port_resets.rst``).

Gates in the tree
~~~~~~~~~~~~~~~~~

The gates take the place of the east branch's memory leaves. Before, each macro pin hung on an inverting leaf
(``clkinv_4``) under an east segment inverter, 0.53 ns from the rib's net to the pin at ss in run 128 on the pins
without a delay cell. A gate passes the clock uninverted, so it hangs straight on the rib, beside the segments, and
stands in the horizontal channel beside its pin as the leaf did. The slow Liberty gives ``sdlclkp_4`` 0.45 to
0.50 ns on the rising edge at an input slew of 0.6 ns into one pin and 20 um of wire, so the macro pins arrive no
later than before. The falling edge takes up to 0.57 ns, 0.05 to 0.07 ns more than the rising one, against about
0.01 ns for the two inverters, which the low phase at the pins (4.429 ns at 90 MHz and ss in run 128, 1.434 ns
needed) absorbs.
The delay-target step pads a gate's clock input as it padded the leaf inverters. The latest sinks at ss stay the
bank read registers, and the aim is to end with at least 0.1 ns of insertion margin.

The gate's enable is checked against the clock at the gate, about 0.5 ns ahead of the macro pin. The latest select
in run 128 (``u_period.accumulate_bank`` through the drain's bank select to channel 1's bank 0 ``csb1``) arrives
5.26 ns after its clock edge and keeps 5.195 ns of setup at 90 MHz and ss. The gate sees it behind one more OR,
up to 0.8 ns earlier and with up to 0.42 ns of setup, so about 4 ns remain.

Size
----

The count below is from synthesis at the slow corner against rate_a, with the 3 ns margin that "Synthesis margin for
rate A" derives. ``make synth`` runs synthesis twice with these settings. The flat netlist goes to the layout, and a
second build keeps every module border so that cells can be counted by unit. The table is that second build at
F = 8, from run 92. The flat netlist of the same run has 32,481 cells besides the SRAMs, 12,590 of them registers,
so the two builds differ by 1.5%. The planned figures are those of the plan, which assumed F = 10.

.. list-table:: Cells by unit after synthesis, F = 8 (run 92)
   :header-rows: 1

   * - Unit
     - Copies
     - Cells each
     - Cells
     - Planned each
   * - ``bam_phase``
     - 4
     - 4,576
     - 18,304
     - 3,500
   * - ``bam_cfd``
     - 4
     - 1,160
     - 4,640
     - 1,200
   * - ``bam_divider``
     - 4
     - 714
     - 2,856
     - 1,300
   * - ``bam_average``
     - 4
     - 578
     - 2,313
     - 400
   * - ``bam_combiner``
     - 4
     - 196
     - 784
     - 250
   * - ``bam_channel`` (wrapper)
     - 4
     - 40
     - 160
     -
   * - ``bam_drain``
     - 1
     - 1,111
     - 1,111
     - 1,300 with tracking and turn
   * - ``bam_tracking``
     - 1
     - 586
     - 586
     -
   * - ``bam_turn``
     - 1
     - 94
     - 94
     -
   * - ``bam_period``
     - 1
     - 411
     - 411
     -
   * - ``bam_regs``
     - 1
     - 1,214
     - 1,214
     - 1,500 with register port and clocking
   * - ``bam_regport``
     - 1
     - 267
     - 267
     -
   * - ``bam_clocking``
     - 1
     - 116
     - 116
     -
   * - ``isere_bam`` (top level)
     - 1
     - 121
     - 121
     -
   * - All units
     -
     -
     - 32,977
     - about 29,400

The eight SRAMs add 2.276 mm2 and are not counted as cells.

Fraction width
~~~~~~~~~~~~~~

``FRAC_BITS`` is 8. The latency is then 8 cycles against the limit of 10, which the ``workload`` run measures at
F = 8 (:doc:`Isere-BAM verification <verification>`, "Results"). Throughput is one result per channel per cycle at
any F, because the divider is pipelined.

The fraction's LSB is one sample interval over 2^F. A sample interval is a quarter of the core period, so in rate A
the LSB is 13.0 ps at F = 8, 3.26 ps at F = 10 and 0.81 ps at F = 12 (64, 16 and 4 units of ``at_time``). The plan
had 10 bits and accepts 8 to 12 after trial synthesis, and F = 8 was chosen for its cell count (below).

Run 92 synthesized the RTL at F = 8, 10 and 12 (``make FRAC_BITS=8`` and so on, each in a build folder of its own)
with the present constraints, including the design-wide slew limit of 1.5 ns, and placed each on the frozen outline
through detailed placement. Placed cells are counted without taps and fill. Timing is that of the placed design at
ss with ideal clocks, and the setup slack is that of rate A.

====  ====  =========  ===========  ==========  ==========  ============  =============  ===========
F     S     Latency    Synthesized  Dividers    Combiners   Placed cells  Setup, rate A  Hold
                       (by unit)    (4)         (4)                       (placed, ns)   (placed, ns)
====  ====  =========  ===========  ==========  ==========  ============  =============  ===========
8     4     8          32,977       2,856       784         37,869        +0.326         +0.187
10    5     9          33,559       3,592       860         38,750        +0.643         +0.180
12    6     10         34,492       4,376       988         40,459        +1.516         +0.195
====  ====  =========  ===========  ==========  ==========  ============  =============  ===========

A divider stage costs about 190 cells a channel, and the combiners' alignment registers grow with S too. Going from
F = 10 to 8 saves 881 placed cells, and going to 12 adds 1,709. F = 9 and F = 11 cost about what F = 10 and F = 12 do,
because an odd F runs one divider bit more. Every width meets setup and hold at placement.

F = 8 comes nearest the estimate of about 37,000 placed cells, at 2.3% over, against 4.7% at F = 10 and 9.3% at
F = 12. Run 83 had made the same comparison on the earlier flow, with a design-wide slew limit of 0.75 ns, and placed
42,496, 43,688 and 45,477 cells. The present flow places 4,600 to 5,000 fewer cells at each width, about what run 80's
census put down to the tighter limit.

The RTL and both testbenches run at F = 8. The bench measured 9 cycles at F = 10 before the change (run 78), and the
latency at F = 12 has not been simulated.

Against the estimate
~~~~~~~~~~~~~~~~~~~~

The plan expected about 29,400 cells after synthesis and 35,000 to 38,000 placed, against the specification's
estimate of about 37,000 placed cells. At F = 8 synthesis gives about 3,600 cells more than planned (run 92, by unit),
and 4,304 of them are in the phase units. Each phase unit holds the 2,048 table flops and 128 table gates as
planned, but also 234 further registers (the 128-bit code register among them) and about 2,170 gates, most of them
the 16-bit 128:1 read mux (1,027 ``a22oi`` and 264 ``nand4`` cells). The accumulators add about 700 more than
planned. The dividers come in 2,344 below, partly because the plan assumed F = 10.

The signed-off layout of run 78 (F = 10) held 44,782 placed cells without taps and fill, 21% over the estimate.
Run 80 found that the design-wide slew limit of 0.75 ns, which the constraints then set, cost about 4,900 buffers
at placement, and the limit is now the slow Liberty's 1.5 ns (see `Slew limit`_). The latest full layout, run 93 at
F = 8 with the new limit, holds 39,871 placed cells without taps and fill, 2,871 (7.8%) over the estimate. The
figures of the signed-off design will come from its sign-off run.

From release 1.1 the layout also holds the spare cell groups (see `Spare cells`_), which are a layout addition for
later metal fixes and stand beside the estimate, not in it. The signed-off layout of release 1.1 (run 111) counts
as follows, without taps and fill:

=============================================  ======================  ==========
Cells                                          At detailed placement   Routed
=============================================  ======================  ==========
Logic, tree, repair and antenna cells          37,902                  40,013
Spare cells and their tie cells                804                     804
All placed cells                               38,706                  40,817
=============================================  ======================  ==========

The logic at detailed placement is exactly that of run 108, since the stages before the spares are unchanged, and
the routed logic is 163 cells fewer. The repair and the tree came out differently round the spares and the two east
spine drivers: 88 fewer hold delay cells (``dlygate4sd3_1``), fewer ``clkbuf_1`` and delay buffers but 162 more
``clkbuf_2`` in the tree, and many cells sized one step smaller.

The breakdown below is that of run 31, the first routed layout, whose netlist held 46,479 cells. About 33,400 of them
came from synthesis (an earlier netlist at F = 10) and about 13,100 from the layout:

========================================================  ========
Cells added by the layout (run 31)                        Count
========================================================  ========
Timing and electrical repair buffers                      11,283
Hold buffers                                              1,295
Clock tree cells, both trees                              276
Antenna diodes and repeaters                              225
========================================================  ========

Against the 32,481 cells of run 92's flat netlist at F = 8, the layout of run 93 adds about 7,400 cells, where the
plan allowed 6,000 to 9,000. The design is therefore about 4,500 cells (12%) under 37,000 after synthesis and
2,871 cells (7.8%) over it when placed and routed. The logic is larger than planned mainly in the phase units.
Nothing was padded to meet the estimate, and no function was cut. The placed area of run 31 was 633,898 um2, 47.4%
of the free core.
