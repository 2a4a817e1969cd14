Isere-BAM interface
===================

This document gives everything that is seen at the ports and registers of ``isere_bam``. The testbench and the
reference model are written from it. Timing is given in core cycles, counted on the rising edges of clk_core, unless
another clock is named. ``F`` is the top-level parameter ``FRAC_BITS`` (default 8) and ``S = ceil(F/2)``.

Ports
-----

Every port is sampled or launched on the rising edge of the clock in the table. Inputs are registered at the port
before any logic, except the clocks, resets and ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - Clocks
     - ``clk_a``
     - in
     - 1
     -
     - rate mode A source, 75.0 MHz, or 90.0 MHz in the 90 MHz grade; duty cycle 45 to 55%
   * -
     - ``clk_b``
     - in
     - 1
     -
     - rate mode B source, 50.0 MHz, asynchronous to clk_a; duty cycle 45 to 55%
   * -
     - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 20 MHz, asynchronous to all others
   * -
     - ``clk_scan``
     - in
     - 1
     -
     - scan clock, 25 MHz, used only while ``test_mode`` is high
   * - Resets
     - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * -
     - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - Test
     - ``test_mode``
     - in
     - 1
     - static
     - selects clk_scan for every tree and takes resets straight from their pins
   * -
     - ``scan_en``
     - in
     - 1
     - clk_scan
     - shift enable
   * -
     - ``scan_in``
     - in
     - 16
     - clk_scan
     - chain inputs
   * -
     - ``scan_out``
     - out
     - 16
     - clk_scan
     - chain outputs, defined only while ``test_mode`` is high
   * - Sample bus
     - ``adc_data``
     - in
     - 192
     - core
     - channel c, sample s (s = 0 earliest) at bits ``48c+12s`` upwards, two's complement
   * -
     - ``adc_turn``
     - in
     - 1
     - core
     - high in the cycle that carries the samples of slot 0
   * - TDC code
     - ``tdc_code``
     - in
     - 512
     - core
     - thermometer code of channel c at bits ``128c`` upwards, same cycle as the samples
   * - Phase correction
     - ``tdc_corr``
     - out
     - 12
     - core
     - correction for the phase shifter, two's complement, LSB = 16 phase units
   * -
     - ``tdc_corr_valid``
     - out
     - 1
     - core
     - one-cycle strobe of a new correction
   * - Arrival time
     - ``at_time``
     - out
     - 64
     - core
     - channel c at bits ``16c`` upwards, two's complement, zero while that channel's valid is low
   * -
     - ``at_valid``
     - out
     - 4
     - core
     - one bit per channel
   * -
     - ``at_slot``
     - out
     - 9
     - core
     - slot of the bunch on ``at_time``, zero while every valid is low
   * - Readout
     - ``rd_data``
     - out
     - 32
     - core
     - frame word, zero while ``rd_valid`` is low
   * -
     - ``rd_last``
     - out
     - 1
     - core
     - high with the last word of a frame
   * -
     - ``rd_valid``
     - out
     - 1
     - core
     - a word is offered
   * -
     - ``rd_ready``
     - in
     - 1
     - core
     - the consumer takes the word
   * - Register port
     - ``reg_req``
     - in
     - 1
     - clk_reg
     - request
   * -
     - ``reg_we``
     - in
     - 1
     - clk_reg
     - 1 for a write
   * -
     - ``reg_addr``
     - in
     - 8
     - clk_reg
     - register address
   * -
     - ``reg_wdata``
     - in
     - 16
     - clk_reg
     - write data
   * -
     - ``reg_ack``
     - out
     - 1
     - clk_reg
     - acknowledge
   * -
     - ``reg_rdata``
     - out
     - 16
     - clk_reg
     - read data while ``reg_ack`` is high for a read, zero otherwise

"core" means clk_core, which is clk_a in rate mode A and clk_b in rate mode B. The neighbours that share these ports
launch and capture on the same source.

Bunch slots and turns
---------------------

One bunch slot passes per core cycle and a turn is 512 slots. After a core reset, and after every resume, the slot
counter is unsynchronized: STATUS shows waiting for marker, every ``at_valid`` is low, and the averaging, tracking and
drain units are idle. The first cycle with ``adc_turn`` high is slot 0 and synchronizes the counter. It then counts
0 to 511 and wraps by itself. A turn boundary is the core edge that captures a slot 0 at the ports.

When ``adc_turn`` is high in a synchronized cycle whose count is not 0 (an early or late marker), we call it a turn
error. That slot becomes slot 0, STATUS sets its sticky turn error bit, and the units react as described below. A
marker at count 0 is normal. A missing marker is not an error, since the counter wraps by itself.

Arrival time
------------

Constant fraction
~~~~~~~~~~~~~~~~~

For channel c let ``x(0..3)`` be the four samples of the current slot and ``x(-4..-1)`` those of the previous slot.
With the scale ``f`` (0 to 15, in sixteenths) and the delay ``d`` (1 to 4) from CFD_CFGc, each lane i = 0 to 3 forms

    y(i) = x(i-d) - ((f * x(i)) >>> 4)

where ``>>>`` is an arithmetic shift (rounding towards minus infinity). y is a 13-bit signed value. The four
intervals of a slot are the pairs (a, b) = (y_prev(3), y(0)), (y(0), y(1)), (y(1), y(2)) and (y(2), y(3)), numbered
k = 0 to 3, where y_prev(3) is lane 3 of the previous slot. An interval crosses when ``a >= 0`` and ``b < 0``.

Arming uses the threshold ``T`` of CFD_THRESHc (12 bits, unsigned). It is a state carried from lane to lane and from
slot to slot. Starting from the state that the previous slot left, the intervals are visited in order k = 0 to 3:

1. If interval k crosses, it is taken when the state is armed and no interval of this slot has been taken yet. The
   state becomes unarmed whether or not the interval was taken.
2. Then, if ``y(k) > T``, the state becomes armed.

The state after lane 3 carries into the next slot. A core reset leaves it unarmed. Arming runs in every cycle, also
while the channel is disabled, the counter is unsynchronized or the core is paused. So an armed crossing consumes the
arming, and a second crossing in a slot clears any arming before it.

Example (f = 8, d = 1, T = 200, every slot 0, 1000, -1000, 2): y = 2, -500, 1500, -1001 in every slot. Interval 0
(-1001, 2) does not cross. Interval 1 (2, -500) crosses, and is taken only if the slot began armed. Lane 2 arms,
interval 3 (1500, -1001) crosses and is taken if nothing was, and the slot ends unarmed. So after the first slot every
slot takes interval 3, with ``q = floor(1500 * 2^F / 2501)``.

For the taken interval the numerator is ``a`` and the denominator ``a - b`` (both positive, at most 13 bits), and

    q = floor(a * 2^F / (a - b))            (0 <= q < 2^F)
    t_cfd = ((k * 2^F + q) << (14 - F)) - 16384

t_cfd is in 1/65536 of a bunch period and lies in [-16384, 49152). Its low 14 - F bits are zero, so at F = 8 it
moves in steps of 64 units, which is 13.0 ps in rate A.

Phase
~~~~~

Channel c's 128-bit code ``b`` is bubble-corrected bit by bit, ``b'(i) = maj(b(i-1), b(i), b(i+1))`` with
``b(-1) = 1`` and ``b(128) = 0``. The number of ones in ``b'``, clamped to 127, is the entry index n. The phase is
``P = table_c[n]``, a signed 16-bit value in 1/65536 of a bunch period. The tables are loaded through CAL_DATA and
are not reset.

Combining
~~~~~~~~~

The arrival time is

    at_time_c = (t_cfd + P - drift(slot)) mod 2^16

read as a two's complement value, where ``drift(slot)`` comes from the tracking loop. ``at_valid[c]`` is high when
the channel is enabled in CTRL, the slot counter is synchronized, the core is not paused, and the slot has an armed
crossing. Otherwise it is low and ``at_time_c`` is zero.

Latency
~~~~~~~

Samples and codes presented to the ports in cycle t (captured by edge t) give ``at_time``, ``at_valid`` and
``at_slot`` in the cycle that edge ``t + 3 + S`` starts. Counted port to port that is ``4 + S`` cycles, which is 8 at
the default F = 8, 9 at F = 10 and 10 at F = 12. The pipeline never stalls, so each channel gives one result per
cycle.

A slot counts in channel c's MISSED counter when the channel is enabled, synchronized and not paused, and the slot has
no armed crossing.

Tracking loop
-------------

The reference is the phase P of channel TRACK_CH. Over every turn the loop sums ``e = (P - TRACK_SETPOINT) mod 2^16``,
read as signed, for slots 0 to 511. The turn is measured whatever the channel enables and whether or not the loop is
enabled. At the end of slot 511 the drift is ``D = sum >>> 9``, a signed 16-bit value, and the step is

    s = D >>> (4 + TRACK_GAIN)                 (TRACK_GAIN = 0 to 15)

when TRACK_ENABLE is set in CTRL, and 0 when it is not. The correction becomes ``corr = sat12(corr + s)``, saturating
at -2048 and 2047. TRACK_DRIFT reads D and TRACK_CORR reads corr. When ``corr + s`` lies outside -2048 to 2047, so
that sat12 clips it, STATUS sets its sticky correction saturated bit in the same cycle as corr takes the clipped
value. A sum that lands exactly on -2048 or 2047 does not set it, and with the loop disabled (s = 0) it is never set.

With the loop enabled, ``tdc_corr`` takes the new corr and ``tdc_corr_valid`` is high for exactly one cycle, starting
at edge t+5, where t is the edge that captured slot 511. In a running turn that is the cycle in which the ports present
slot 5 of the new turn. ``tdc_corr``
holds its value between strobes and is zero after a core reset. With the loop disabled ``tdc_corr_valid`` stays low.

The phase shifter does not move at once. TRACK_SLOT holds the first slot of a turn whose code was taken with the new
correction, which depends on the TDC neighbour (reset value 8). For the turn after the one that gave D and s:

- slots below TRACK_SLOT subtract ``drift = D``, since their codes still carry the old setting,
- slots from TRACK_SLOT on subtract ``drift = D - 16 * s``.

Both values are 16-bit, wrapping. Before the first measured turn after a core reset both are zero. A pause keeps
them. A turn error discards the partial turn, so there is no new D, no step and no strobe. Every slot of the next
turn then subtracts the value that the slots at and above TRACK_SLOT used before. When the turn error is the early
marker at which a pause stops the run, that next turn is the first one after the resume.

Averaging
---------

Each channel has two banks of 512 signed 32-bit sums. One bank accumulates while the other is drained, and the banks
of all four channels swap together. A period is ``AVG_TURNS + 1`` accumulated turns. AVG_TURNS is read at the start of
each period.

For every slot of an accumulated turn and every channel, the slot's input is the sign-extended ``at_time`` when
``at_valid`` is high, and a miss otherwise.

- In the first turn of a period the bank word becomes the input, or the marker ``0x7FFF_FFFF`` for a miss.
- In later turns a marked word stays marked, a miss marks the word, and otherwise the input is added.

Sums lie between -2^31 and 0x7FFF_0000, so the marker is never a sum. A turn error in the first turn of a period starts
the period again from the new slot 0 and does not set header bit 24. A turn error in a later turn sets header bit 24,
and the shortened turn counts as one turn of the period.

Accumulation starts at the first turn boundary after AVG_ENABLE is set and the counter is synchronized. The marker
that synchronizes the counter is such a boundary. Clearing AVG_ENABLE abandons the current period at once, also a
finished period that waits for the drain, and no frame is made from it. Setting it again starts a new period.

When the last turn of a period ends, the banks swap as soon as the drain of the previous frame has ended. The swap
comes at the first turn boundary, from the one that ends the period on, whose slot 0 is captured at or after the edge
at which that frame's last word moves. The full bank then becomes the frame to drain, and the next period starts in
the other bank at once. Every turn that starts between the end of the period and the swap is lost. It adds one to
SKIPPED at its start, and STATUS sets its sticky overrun bit at the same edge.

Readout frame
-------------

A frame is a header word followed by 2,048 sums, channel 0 slots 0 to 511, then channels 1, 2 and 3. ``rd_last`` is
high with the final sum. A word moves on every edge where ``rd_valid`` and ``rd_ready`` are both high. ``rd_valid``
and the word stay unchanged until the word moves, and the drain sustains one word per cycle while ``rd_ready`` is
high, so a frame takes 2,049 cycles at best.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - number of turns summed, minus one (the period's AVG_TURNS)
   * - 23:16
     - frame sequence number since core reset, modulo 256, starting at 0
   * - 24
     - a turn error occurred in the period
   * - 25
     - turns were skipped before the swap that made this frame
   * - 26
     - a rate switch paused the core after the period's first turn began and before its last turn ended
   * - 31:27
     - zero

Every frame is drained whole. A pause for a rate switch is the one case where ``rd_valid`` falls before its word has
moved: the drain stops at the pause boundary, and once the counter is synchronized again after the resume (at the
first marker) it offers the same word again and goes on. A core reset ends a frame in progress: ``rd_valid`` falls
with the reset and the rest of the frame is lost.

Register port
-------------

Protocol
~~~~~~~~

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until it sees
``reg_ack``. The block raises ``reg_ack`` once the access is done, with ``reg_rdata`` valid for a read. The host then
drops ``reg_req`` and the block drops ``reg_ack`` at least one clk_reg cycle later. The host starts the next access
only after ``reg_ack`` has fallen. Every port signal is sampled or launched on the rising edge of clk_reg.

Registers in the clk_reg domain, and addresses that are not in the map, are acknowledged two clk_reg cycles after
``reg_req`` rises. An address that is not in the map reads zero, and a write to it changes nothing. Core registers
cross to clk_core in a level handshake and take about six clk_reg cycles at 75 MHz. No register has a read side
effect, and every write can be repeated without harm.

A core register read returns the register as it stands at one core edge between the request and the acknowledge. A
counter or sticky bit changes within 4+S core cycles of the edge that captures the slot that causes it.

Map
~~~

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Domain
     - Access
     - Bits
     - Reset
   * - 0x00
     - ID
     - clk_reg
     - R
     - 15:0 identifier 0xBA30
     - 0xBA30
   * - 0x01
     - RATE
     - clk_reg
     - RW
     - 0 source select (0 A, 1 B); 1 force, reads 0
     - 0 (chip reset only)
   * - 0x02
     - CLK_STATUS
     - clk_reg
     - R
     - 0 clk_a gate on; 1 clk_b gate on; 2 switch pending; 3 core paused; 4 clk_a running; 5 clk_b running
     -
   * - 0x03
     - CAL_ADDR
     - clk_reg
     - RW
     - 6:0 entry; 8:7 channel
     - 0
   * - 0x10
     - CTRL
     - core
     - RW
     - 3:0 channel enables; 4 AVG_ENABLE; 5 TRACK_ENABLE; 8 resume, reads 0
     - 0
   * - 0x11 to 0x14
     - CFD_CFG0 to 3
     - core
     - RW
     - 3:0 scale f; 5:4 delay d minus 1
     - 0x0008
   * - 0x15 to 0x18
     - CFD_THRESH0 to 3
     - core
     - RW
     - 11:0 arming threshold T
     - 0x0100
   * - 0x19
     - CAL_DATA
     - core
     - RW
     - 15:0 table entry at CAL_ADDR
     - not reset
   * - 0x1A
     - TRACK_CH
     - core
     - RW
     - 1:0 reference channel
     - 0
   * - 0x1B
     - TRACK_SETPOINT
     - core
     - RW
     - 15:0 signed setpoint
     - 0
   * - 0x1C
     - TRACK_GAIN
     - core
     - RW
     - 3:0 gain exponent G
     - 2
   * - 0x1D
     - TRACK_SLOT
     - core
     - RW
     - 8:0 first slot with the new correction
     - 8
   * - 0x1E
     - TRACK_DRIFT
     - core
     - R
     - 15:0 last D
     - 0
   * - 0x1F
     - TRACK_CORR
     - core
     - R
     - 11:0 corr, sign-extended to 15:0
     - 0
   * - 0x20
     - AVG_TURNS
     - core
     - RW
     - 15:0 period length minus one
     - 7
   * - 0x21
     - STATUS
     - core
     - R, W1C
     - 0 turn error (sticky); 1 drain busy, from 5+S cycles after the turn boundary of a swap until one cycle
       after the frame's last word moves; 2 overrun (sticky); 3 waiting for marker, 0 from the stop for a rate
       switch until the resume; 4 paused; 5 correction saturated (sticky)
     - 0x0008
   * - 0x22 to 0x25
     - MISSED0 to 3
     - core
     - R, W clears
     - 15:0 missed slots, saturating
     - 0
   * - 0x26
     - SKIPPED
     - core
     - R, W clears
     - 15:0 skipped turns, saturating
     - 0
   * - 0x27
     - FRAMES
     - core
     - R, W clears
     - 15:0 frames made, saturating
     - 0

Unused bits read zero. A write to STATUS clears each sticky bit (0, 2 and 5) whose write data bit is 1 and leaves
the others, so a host can clear exactly the bits that it has read as set. A write to a counter clears it.
Core registers take their reset values from core_rst_n, and the clk_reg registers from reg_rst_n, except RATE, which
only the chip reset clears.

Calibration tables
~~~~~~~~~~~~~~~~~~

Each CAL_DATA access uses the channel and entry that CAL_ADDR holds when the access starts, and carries them to the
core with the data. After the access is acknowledged, CAL_ADDR advances by one as a 9-bit value, so entry 127 of
channel 0 is followed by entry 0 of channel 1, and channel 3 entry 127 by channel 0 entry 0. A burst of 512 writes
loads all four tables.

A CAL_DATA read returns the entry only while the channel is disabled in CTRL, because it uses the channel's lookup
mux. A read of an enabled channel is acknowledged, returns zero, disturbs no lookup, and still advances CAL_ADDR.

A read of a disabled channel takes over that channel's lookup for exactly one core cycle. The slot whose lookup falls
in that cycle gets ``P = table_c[entry]``, the entry being read, in place of ``table_c[n]`` for its own code. Every
other slot keeps its own lookup. A disabled channel gives no arrival time, so the borrowed slot is seen only where P
is used whatever the enables, which is the tracking loop. When the channel is TRACK_CH, the turn that holds the slot
sums ``e = (table_c[entry] - TRACK_SETPOINT) mod 2^16`` for it, and that turn's D, TRACK_DRIFT, step, corr,
``tdc_corr`` and the drift that the next turn subtracts all follow from that sum. A turn error in that turn discards
the turn as usual. When the channel is not TRACK_CH the read changes no port. The read crosses from clk_reg, so the
host can't tell which slot was borrowed. To keep the loop exact, read a table while its channel is not the reference.
A write is allowed in either state. Lookups of that entry at edges before the write give the old value and those after
give the new one. Since the write crosses from clk_reg, the host can't tell which slot was first, so a table should be
changed while its channel is disabled or its results taken as either.

Clock source and rate switch
----------------------------

The glitch-free mux selects clk_a or clk_b. Each pulse of clk_core is a whole phase of one source, and the shortest is
half a clk_a period. After the chip reset clk_a drives clk_core.

A rate switch runs in this order.

1. The host writes RATE with the new source select. RATE is acknowledged at once, and CLK_STATUS shows switch pending.
2. The core sees the request and finishes the current turn, or stops at once if the counter is unsynchronized. The
   slot captured at the stopping edge (the boundary) is not run. Arrival times, accumulation, tracking and the drain
   stop there, the pipeline empties, the last correction strobe goes out, and STATUS shows paused 17 cycles after
   the boundary.
3. The clk_reg side then hands the new select to the mux, and switch pending falls. The old source's gate turns off,
   then the new one's on, each through a synchronizer in its own domain.
4. The host waits until CLK_STATUS shows the new gate on and nothing pending, moves the synthesizer, the ADC receiver
   and the readout consumer, and writes CTRL with resume set.
5. The core leaves the pause and waits for the next ``adc_turn``. The period in progress continues, the turns lost
   between the pause and the marker don't count towards it, and its frame header shows the rate switch.

A resume written while the core is not paused, or while a switch is pending, is ignored. A RATE write with the select
that already drives clk_core starts nothing and cancels a pending switch. A core that has already stopped for that
switch stays paused until a resume.

RATE with the force bit set hands the select to the mux at once, without waiting for the core, and the core is not
paused. When CLK_STATUS shows the old source stopped, the force also turns that source's gate off and masks its output
without an edge of it, so a stopped source can be left behind. Both are released through that source's synchronizer
once it runs again. A source counts as running when its divided toggle (source frequency over 16) has changed within
the last 32 clk_reg cycles. After a forced switch the core's results are not defined until a core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core_rst_n alone
     - Clears the data path, slot counter (unsynchronized), tracking loop, averaging, drain and every core register
       except the calibration tables. The SRAM contents stay but count as empty, since each period's first turn writes
       without reading. While it is low ``at_valid``, ``rd_valid`` and ``tdc_corr_valid`` are low and a core register
       access waits. The clock source does not change. A pending switch goes on, and the core pauses again at once
       after the reset, or at the end of the first turn if a marker is captured at the first core edge after it.
   * - reg_rst_n alone
     - Clears the clk_reg side of the register port and CAL_ADDR. ``reg_ack`` stays low while it is low. RATE and the
       clock source do not change, and a pending switch completes.
   * - both low together
     - The chip reset: in addition clears RATE and the mux, which selects clk_a.

Each reset asserts asynchronously and is released through a two-stage synchronizer in its own clock domain. The mux
is released on clk_a and clk_b, so clk_core starts before the core's own synchronizer releases.

A core register access that is pending when its side is reset behaves as follows. A core reset during the access makes
the core perform it again after the reset ends, with the same address and data, so the host sees one acknowledge. A
repeated read returns the value after the reset (a register's reset value, for example). Once the core has done the
access, its acknowledge and read data are kept through a core reset until the clk_reg side has taken them, and the
core does not perform the access again. The host sees the acknowledge, a read returns the value from before the
reset, and a written core register then reads its reset value. A CAL_DATA write is acknowledged one core edge after its
entry has taken the data, so an acknowledged table write is always kept. A register-port reset during the access
clears only the request. The held access keeps its address, data and direction, so the core either completes it as
issued or never sees it, and no other register or entry is written. After its reset the clk_reg side waits for the
core's acknowledge to fall before it starts a new core access. While core_rst_n is low or clk_core is stopped, a core
access waits, and a register-port reset frees the port.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CAL_DATA write against a lookup of the same entry
     - Old value before the write edge, new value after it; the order against slots is free.
   * - CAL_DATA read while the channel is enabled
     - Returns zero, lookups undisturbed, CAL_ADDR advances.
   * - CAL_DATA read while the channel is disabled
     - Returns the entry. One slot of that channel looks up the entry read, which changes D and the correction only
       when the channel is TRACK_CH. Which slot it is, is free.
   * - Register write at a turn boundary (CTRL, AVG_TURNS, TRACK_GAIN, TRACK_SLOT, CFD settings)
     - Takes effect at one core edge W, and whether that is before or after the boundary is free. Each field is used
       at its own pipeline stage and applies to the slots captured from edge W - u on, with u = 0 for CFD_CFG and
       TRACK_SLOT, 1 for CFD_THRESH, AVG_ENABLE and AVG_TURNS, 2 for the channel enables, 3 for TRACK_CH and
       TRACK_SETPOINT, and 4 for TRACK_ENABLE and TRACK_GAIN. So the fields of one CTRL write may first apply to
       slots up to 3 apart. AVG_TURNS is read only at the start of a period.
   * - Rate switch against a pending core access
     - Both complete. The core access is acknowledged before or after the pause, in either order.
   * - Drain against a bank swap
     - A swap waits for the drain to end; the frame being read never changes.
   * - Resume against a pending switch
     - The resume is ignored.
   * - Counter clear against an increment in the same cycle
     - The clear wins.
   * - STATUS clear against a new event of the same sticky bit (turn error, skipped turn or saturated update) in the
       same core cycle
     - The bit stays set.
   * - Turn error during a period's first turn
     - The period starts again at the new slot 0.

Test mode
---------

With ``test_mode`` high, clk_scan drives both the clk_core and the clk_reg trees, and both resets come straight from
their pins. Flops clocked straight by clk_a or clk_b (the mux control and the activity detectors) are not scanned.
Scan is full, with 16 chains stitched in the layout. The RTL ties ``scan_out`` low. In the stitched netlist each
``scan_out`` follows the last flop of its chain, which may have no reset, so it is defined only in test mode.
