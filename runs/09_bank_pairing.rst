Runs 09 and 13: bank pairing for the east column
================================================

Change
------

Channel 2 had its banks on a diagonal (centre of row 2, east of row 1), so both buses of its east bank ran the
length of the channel between rows 1 and 2 to its accumulator beside the free grid cell. Its banks are now the
centre and east cells of row 1, and channel 3 takes the two cells that touch the free grid cell (west of row 1,
centre of row 2). Channel 1 keeps the east cells of rows 2 and 3.

Result
------

=========================  ========  ========  ==================
Figure                     Run 08    Run 09    Run 13 (new RTL)
=========================  ========  ========  ==================
Die over capacity          5.7%      5.6%      6.0%
Total overflow             31,729    31,273    30,338
Tracks over 115%           15,242    14,906    13,245
Worst spot                 278%      261%      281%
Worst setup slack, rate_a  -0.43     -0.61     0.90
TNS                        -3.68     -0.83     0.00
Utilization                45.5%     45.5%     45.5%
=========================  ========  ========  ==================

The gain is small, because the placer still put channel 2's accumulator beside the free cell (its sum register
sits at x = 1,343 um), so the buses of row 1's east bank still run west. From the router's congestion table of
run 09::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            207242        143467           69.23%            12 /  0 / 20034
   met2            238500        128461           53.86%             0 /  8 / 3309
   met3            246869        162677           65.90%             4 /  0 / 5503
   met4            239768         57592           24.02%             0 /  3 / 2427

Horizontal edges hold 25,317 tracks of overflow and vertical ones 3,371. met4 is three quarters free, so what is
left is east-west capacity in the inner channels of column 2.

Timing by mode, run 13 (netlist of the current RTL, placement estimate with ideal clocks, ss_100C_1v60, 5% on-chip
variation):

==========  =================  ================  ==========================================
Mode        Worst setup (ns)   Worst hold (ns)   Worst setup endpoint
==========  =================  ================  ==========================================
rate_a      0.90               0.16              ``rd_data[18]``
rate_b      4.07               0.16              ``rd_data[18]``
scan_shift  4.62               0.16              reset recovery of ``u_drain.shown_q``
==========  =================  ================  ==========================================

Run 09 on the trial netlist missed rate_a by 0.61 ns at ``rd_data[21]``. The readout's output registers sat in the
drain in the channel between rows 1 and 2 while their pins are at the bottom mouth.

Not checked
-----------

The route still overflows, so no detailed route, tree or sign-off step was run. The floorplan check passes on run
13's placement (utilization 45.5%), and refuses a turned macro.
