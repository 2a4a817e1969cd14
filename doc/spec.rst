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

Any F from 8 to 12 meets the limit, so F is chosen for area and timing after the first synthesis.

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
the next turn boundary, lets the pipeline and the last strobe drain, and shows paused at least 16 cycles later.
Only then does the clk_reg side hand the new select to the mux, so no bunch is in flight while clk_core changes
source. A forced switch hands the select over at once and leaves the core's results undefined until a core reset.

Resets
~~~~~~

Each reset asserts asynchronously and is released through a two-flop synchronizer (``bam_reset_sync``) in its own
domain. The chip reset is the two reset pins low together. It is released separately on clk_a, clk_b and clk_reg,
which lets the mux start on clk_a without any clk_core edge. clk_core then runs and releases the core's own
synchronizer. In test mode every synchronizer passes its reset pin straight through, so the tester controls it.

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

Scan is full, with mux-D flops, in 16 chains that are stitched by location after a first placement. We estimate
about 12,400 flops (the four tables hold 8,192, the rest of the front ends about 2,500, and averaging, drain,
tracking and registers about 1,700), which gives about 775 per chain against the limit of 850. Chains are kept
within one tree. Where a chain must pass from the clk_reg tree to the clk_core tree it goes through a lockup latch
(``sky130_fd_sc_hd__dlxtn``). No chain ends on a synchronizer's first stage. The scan ports exist in the RTL, and
``scan_out`` is tied low until the chains are stitched.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with their test enable on ``scan_en``. Every calibration table
entry has its own gate, 512 in all, and each gate replaces the load-enable muxes of the entry's 16 flops. The gates
are leaves of the tree and set its depth, so their drive strength matters (see `Clock tree budget`_).

In scan capture (``test_mode`` 1, ``scan_en`` 0) clk_scan drives both trees, and paths between the clk_reg and
clk_core trees are then timed on one clock. Their hold check needs its own capture-mode timing run at every corner,
which is planned together with the clock tree and the scan stitching.

Floorplan
---------

Outline
~~~~~~~

The outline is an L, a bounding box of width W and height H with W = 2H less a notch at the southwest corner that is
W/4 wide and H/2 tall, so the L covers 7/8 of the box. Utilization is the placed standard-cell area (taps, tree and repair
buffers included, fill and decap excluded) over the core area less the macro footprints, and it is 45%.

With the planning figure of 0.6 mm2 of placed cells and eight macros of 683.1 by 416.54 um (2.276 mm2), the sizes
follow:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Core area
     - 0.6 / 0.45 + 2.276
     - 3.610 mm2
   * - Height H
     - sqrt(3.610 mm2 / 1.75)
     - 1,436 um
   * - Width W
     - 2 H
     - 2,872 um
   * - Notch
     - W/4 by H/2
     - 718 by 718 um
   * - Die with a one-row margin
     - H on whole row pairs, W on four-site steps
     - 2,883.3 by 1,441.6 um, notch 720.8 um

The floorplan script computes the die from the cell area and the macro area that it reads, so the figures above are
provisional. They become fixed when the first full pass gives the real cell area at RTL freeze.

Macro grid and channels
~~~~~~~~~~~~~~~~~~~~~~~

The macros are not turned. Their supply strips run on met4 along their short ends and must cross the met5 straps,
which a turned macro's strips would run beside instead. Each macro has port 0 data on its south edge and port 1
data on its north edge. Port 0's clock and controls are on its west end, and port 1's near its east end, so it needs
logic on both long edges and routing at both ends. The macros obstruct met1 to met4, and signals route on met1 to
met4 only, so no wire crosses a macro.

The eight macros fill the east part of the L as a grid of three columns and three rows, with the centre cell of the
west column left free for the front ends of channels 2 and 3. Rows are numbered from the south.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value (die of 2,883.3 by 1,441.6 um)
   * - East part width
     - W - W/4
     - 2,162.5 um
   * - Column pitch
     - 683.1 + 2 halos of 10 um
     - 703.1 um
   * - Vertical channels
     - two halos between columns, placement blockage, end-pin wires only
     - 20 um
   * - East strip
     - what the columns leave at the east edge
     - 63 um, 53 um of it placeable
   * - Horizontal channels (four)
     - (1,441.6 - 3 x 416.54) / 4
     - 48.0 um, 28 um between halos
   * - Horizontal tracks per channel
     - 48 um on met3 at 0.68 um, met1 at 0.34 um
     - 70 on met3, about 140 on met1

The horizontal channels hold each macro's read-modify-write logic, about 10 rows of cells between the halos. They
are also the only east-west paths. About 300 wires run east in them: the add's operands or results with the valid
bits and slot (77 to 141 wires), 128 bits of drain data and about 40 control wires. The top channel and the channel
between rows 2 and 3 are nearest the front ends and take most of it. The bank of each channel sits as follows.

==========  ======================  ======================
Channel     Bank 0 (column, row)    Bank 1 (column, row)
==========  ======================  ======================
0           west, 3                 centre, 3
1           east, 3                 east, 2
2           centre, 2               east, 1
3           west, 1                 centre, 1
==========  ======================  ======================

Front-end region
~~~~~~~~~~~~~~~~

The front ends take about 25,000 of the 29,000 synthesized cells. They fill the northwest square (0.52 mm2) and the
free grid cell beside the notch corner (0.28 mm2). That is 0.80 mm2 for about 0.52 mm2 of cells, a local density of
65% before the tree, which is the floorplan's main risk. If trial placement shows that the grid can't route, we keep
the front ends where they are and move macros rather than lower the density target.

Pin sides
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span and pitch
   * - West
     - sample bus and ``adc_turn``, channel 0 at the south
     - 193
     - northwest square's west edge, about 3.5 um
   * - Notch, north edge
     - ``tdc_code`` channels 0 and 1, then ``tdc_corr`` and ``tdc_corr_valid`` at the corner
     - 256 + 13
     - about 2.6 um on met2
   * - Notch, east edge
     - ``tdc_code`` channels 2 and 3
     - 256
     - from 20 um above the lower west macro to the corner, about 0.9 um on met3
   * - East
     - arrival time, valid and slot on the upper half, readout on the lower half
     - 77 + 35
     - about 9 um and 20 um
   * - North
     - clocks over the east side of the northwest square, resets and register port to their west, scan further west
     - 83
     -

The part of the notch's east edge that faces the lower west macro is left free, because its halo leaves no room for
the wires to turn north. The TDC's taps need short, matched wires, so its code enters on the notch's inner edges,
right at the input registers of the phase units.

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
  3.53 ns, and its output slew of 0.69 ns comes close to the design's 0.75 ns transition limit.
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

Size
----

The figures below are planning estimates at F = 10. They stand until the first synthesis, which will replace them
with counted cells and fix F.

.. list-table:: Planning estimates, to be replaced after the first synthesis
   :header-rows: 1

   * - Unit
     - Copies
     - Cells each
     - Content
   * - ``bam_phase``
     - 4
     - 3,500
     - 2,048 table flops, 128 gates, 16-bit 128:1 read mux, filter, ones count
   * - ``bam_divider``
     - 4
     - 1,300
     - five stages of two 14-bit iterations
   * - ``bam_cfd``
     - 4
     - 1,200
     - four scale-and-subtract lanes, crossing search
   * - ``bam_combiner``
     - 4
     - 250
     - phase minus drift, alignment registers, final add
   * - ``bam_average``
     - 4
     - 400
     - read-modify-write, forwarding, marker, bank control
   * - ``bam_drain``, ``bam_tracking``, ``bam_turn``
     - 1 each
     - 1,300 together
     - stream, loop, slot counter and pause
   * - register port, clocking, resets
     - 1
     - 1,500
     -

That adds up to about 29,000 cells after synthesis and 35,000 to 38,000 placed with buffers, tree and hold repair
(taps not counted), against the specification's estimate of 37,000. The placed standard-cell area is about
0.6 mm2, and the eight SRAMs take 2.276 mm2.

=============================  ======================  =========================
Item                           Planning figure         After first synthesis
=============================  ======================  =========================
``FRAC_BITS``                  10 (8 to 12 allowed)    not yet run
Cells after synthesis          about 29,000            not yet run
Placed standard-cell area      about 0.6 mm2           not yet run
=============================  ======================  =========================
