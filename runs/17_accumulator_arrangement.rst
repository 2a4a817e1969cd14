Runs 17 to 20: accumulators beside their banks
==============================================

Run 17 is run 13's flow on the netlist of the current RTL. It overflows as run 13 did, on 6.1% of the die, almost all
of it east-west in the two inner channels of the centre and east columns. Runs 18 to 20 change the bank pairing,
hold the memory-side registers, move the drain and readout, and give the inner channels more height. Run 20 halves
the overflow, but the route is not clean yet.

Cause
-----

We read the placed database of run 17 and the global route's guides, and counted the nets that cross the inner
channels at fixed x, grouped by the module of the cell that drives them (through repair buffers). Where the
accumulators' cells sit:

==================  ==================  ====================  ================================
Unit                Median place (um)   Tenth to ninetieth    Banks
                                        percentile of x (um)
==================  ==================  ====================  ================================
Accumulator 0       1,334, 925          1,265 to 1,374        west and centre of row 3
Accumulator 2       1,367, 549          1,340 to 1,411        centre and east of row 1
Accumulator 3       1,363, 685          1,328 to 1,407        west of row 1, centre of row 2
Period control      1,302, 857          1,232 to 1,397
Accumulator 1       2,371, 960          1,765 to 2,710        east of rows 2 and 3
Drain               2,083, 473          1,426 to 2,656
==================  ==================  ====================  ================================

Three accumulators and the period control do sit at the east side of the free grid cell, with their read registers,
so the raw read data of the centre and east macros runs west along the inner channels to them. Accumulator 1 and the
drain do not: the drain's registers and gates are spread along the channel between rows 1 and 2 and the bottom
channel. Nets across the channel between rows 1 and 2 at x = 1,800 um (189 in all): drain 68, unregistered read data
of channel 2's banks 46 and of channel 3's bank 1 27. Across the channel between rows 2 and 3 at x = 1,800 um (220):
accumulator 1 and its read registers 103, arrival times 51, unregistered read data of channel 0's bank 1 17. A
channel segment has about 20 horizontal tracks in each 6.9 um of height after the cuts, so about 170 for an inner
channel, and the router reports::

   [WARNING GRT-1285] 1217 nets must cross the edge of the area from (1462.8, 0.0) to (2352.9, 1441.6) um, but at
   these settings the router counts 968 tracks across it

The accumulators go west because the 40% cap leaves them no room in the channels. The capped segments ended at 22%
to 31% cells, half of it repair buffers and most of the rest the drain, and an accumulator with its read registers
takes about 8,000 um2, a third of a segment. Lifting the cap (run 21) let the accumulators in, but the channels then filled to 50%
to 64% and overflowed nearly twice as much: every cell in a channel takes met1 from the wires that pass along it. The
flattened netlist also joins each accumulator's bank multiplexer for the drain into the drain's own multiplexer, so
the drain gathers both banks of every channel, 256 wires, not 128.

Fix
---

- Bank pairing (run 18). Each channel's two banks face each other with their read edges: channels 2 and 3 stack their
  banks in the centre and east columns around the channel between rows 1 and 2, channel 1 has the centre and east
  cells of row 3, and channel 0 the two west macros on either side of the free grid cell. Orientations stay R0, MX,
  MX by row.
- Read registers held (run 18). Each SRAM's read-data register is held one row beyond the halo in front of its
  dout1 pin during global placement, then released for legalization. The raw read data then no longer runs along the
  channels, only registered data does.
- Drain held (run 18). The drain's 213 registers are held as one block at the east side of the free grid cell, among
  the accumulators, and the readout pins move from the bottom mouth to the mouth of the channel between rows 1 and 2.
  The drain's FIFO no longer spreads along that channel, and 35 readout wires run east in place of its read buses.
- Channel heights (run 19). The bottom channel carries only row 1's write buses round the macros' west ends, so it
  gets 0.11 of the spare height, holds no rows and is a hard blockage. The top channel keeps 0.19 for its 43 pins and
  the inner channels get 0.35 each, 67 um in place of 57 um.
- Cap (run 20). At 40% the taller inner channels took more cells and gave back little of their height. 32% leaves
  them the cell room that 40% gave the 37 um of rows of the first grid, so the extra 10 um goes to wires.

Result
------

Three seeds of global placement for the first and last flows, to separate the change from the placer's scatter:

=====================================  ==================  ==================
Figure                                 Run 17 (before)     Run 20 (after)
=====================================  ==================  ==================
Die over capacity, seed 1              6.1%                2.7%
Total overflow, seed 1                 28,088              12,132
Total overflow, seeds 2 and 3          37,080, 28,294      12,481, 13,612
Worst spot, seed 1                     204%                134%
Overflow in the inner channels         21,128              8,349
Worst setup, rate_a / rate_b / shift   0.69 / 4.56 / 5.21  1.35 / 4.63 / 3.98
Worst hold, any mode                   0.16                0.15
Standard-cell area                     606,723 (45.4%)     601,144 (45.0%)
=====================================  ==================  ==================

The steps, on seed 1 and, where run, seed 2:

=====  ================================================  =====================  ===========
Run    Flow                                              Overflow               WNS rate_a
=====  ================================================  =====================  ===========
17     run 13's flow                                     6.1%, 28,088           0.69
18     pairing, read registers and drain held            4.9%, 24,016 (27,957)  0.58
19     as 18, channel heights 0.11, 0.35, 0.35, 0.19     4.5%, 19,293 (17,028)  1.27
20     as 19, channel cap 32%                            2.7%, 12,132 (12,481)  1.35
=====  ================================================  =====================  ===========

From the router's congestion table of run 20::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            210237        122705           58.37%            13 /  0 / 9481
   met2            236012        115064           48.75%             0 /  6 / 538
   met3            247115        148599           60.13%             2 /  0 / 2030
   met4            237540         54468           22.93%             0 /  2 / 83

While these runs went on, the layout stages changed to the SRAM's run-time LEF and Liberty (without the 0.04 ns pin
limit) and the notch pins moved 0.3 um into the die. On that flow, same netlist and seed, run 17's arrangement
(run 32) overflows on 7.3% of the die with 37,727 tracks, and run 20's (run 33, the committed flow) on 3.2% with
14,452. Run 33 misses rate A by 0.53 ns at ``g_channel[3].u_average.sum_q[16]``, where the last gate of the add drives
0.19 pF to a sum register that the placer put far from it; repair after the tree has not been tried on it.

What is left
------------

The route still overflows on 2.7% of the die, in the inner channels of the centre column (3,574 and 2,677 tracks)
and the top channel of the east column (1,037). In run 20 the channel between rows 1 and 2 carries, at x = 1,459 um,
channel 2's registered read data and accumulator (109 nets), the drain's gates (34) and the readout (32); at the west
end of the east column it carries channel 3's write bus and both its banks' read data to the drain (144). Channel 1's
accumulator still goes to the free grid cell, so its two registered read buses (65 nets) run west through the channel
between rows 2 and 3. Holding it or channel 3's accumulator in its channel made the route worse (runs 24 and 25), and
so did keeping the drain's per-channel multiplexer in the netlist (run 29).

Not checked
-----------

All runs used one snapshot of the synthesized netlist, runs 17 to 20 with the kit's SRAM views. Timing is the placement estimate with
ideal clocks. The floorplan check passes on run 20 (utilization 45.0%) and refuses a turned macro; it now reads the
core margin at the top edge, because the rows under the blocked bottom channel are cut away. No tree, detailed route
or sign-off step was run on this arrangement, and the specification's bank table and pin sides still describe the
old grid.
