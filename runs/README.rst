Layout runs
===========

Each row is one run of the layout flow (``make -f flow/layout.mk route-global``, with the place-and-route tool
named in ``tools/tools.mk``) to global routing, with 4 threads. Runs 01 to 12 and 14 to 16 used the trial netlist
of the first full synthesis, run 13 the netlist of the RTL at the time of the run, and runs 17 to 28 and 32 to 34 one
later snapshot of it. A record of each run that decided something lies beside this file.

Timing is the placement estimate before the clock tree (ideal clocks, slow corner ss_100C_1v60, 5% on-chip
variation): WNS is the worst setup slack in rate_a, TNS the total over all modes, hold the worst hold slack in any
mode. Overflow is the share of the die over global-routing capacity and the total overflow of the router's
congestion table, with met1 to met4 cut by 45%, 35%, 10% and 10%. Area is the placed standard-cell area with taps
and its utilization of the core less the macros. Runs 30, 31, 70 to 79, 84 to 89, 93 to 115, 117, 118, 126 to 132 and 134 to 142 reach the clock tree and the GDS, and runs 119 to 125 stop in the ECO stage; for runs 70 to 79 WNS and hold are sign-off's worst
slack on extracted wires and DRC is sign-off's marker count (record: ``70_whole_signoff.rst``). Their timing is
with the built tree at the slow and fast corners, and run 31's on extracted wires. Run 60 times run 31's layout
in scan capture alone, and its figures are that mode's. From run 116 the runs are at the 90 MHz grade: WNS and
hold are sign-off's worst slack (90 MHz, and 75 MHz where given), or the ECO's own worst setup slack on maximum RC
where the run stopped in the ECO stage, and area is sign-off's standard-cell area (with taps and utilization up to
run 118). Run 83 stops at detailed placement, with timing from
``make timing-placed``, and gives one figure for each fraction width.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - 01
     - first grid, 20 um vertical channels
     - global route
     - -0.20
     - -0.40
     - 0.16
     - 20.5%, 81,433
     - not run
     - 611,667 (45.7%)
     - cf58169
   * - 02
     - 45 um vertical channels, rows 2 and 3 mirrored, pins at channel mouths
     - global route
     - -2.68
     - -10.55
     - 0.16
     - 18.5%, 77,372
     - not run
     - 616,701 (46.1%)
     - not committed
   * - 03
     - density cap of 40% in the channels
     - global route
     - -0.27
     - -0.58
     - 0.16
     - 6.8%, 30,001
     - not run
     - 609,453 (45.6%)
     - not committed
   * - 04
     - accumulator registers held to their channels
     - global route
     - -7.72
     - -350.73
     - 0.15
     - 36.1%, 123,382
     - not run
     - 626,271 (46.8%)
     - not committed
   * - 05
     - accumulator registers and gates held to their channels, cap 55%
     - global route
     - -4.26
     - -137.68
     - 0.16
     - 27.5%, 87,152
     - not run
     - 616,387 (46.1%)
     - not committed
   * - 06
     - only the east column's accumulators held, cap 50%
     - global route
     - -11.14
     - -309.92
     - 0.14
     - 37.2%, 190,166
     - not run
     - 622,840 (46.6%)
     - not committed
   * - 07
     - as 06, short stretches with the cap lifted
     - global route
     - -13.84
     - -638.77
     - 0.16
     - 40.8%, 230,294
     - not run
     - 625,300 (46.8%)
     - not committed
   * - 08
     - inner channels 3/10 of the spare height, readout at the bottom mouth
     - global route
     - -0.43
     - -3.68
     - 0.15
     - 5.7%, 31,729
     - not run
     - 608,342 (45.5%)
     - not committed
   * - 09
     - east-column banks paired with east neighbours
     - global route
     - -0.61
     - -0.83
     - 0.16
     - 5.6%, 31,273
     - not run
     - 608,469 (45.5%)
     - e8964a0
   * - 10
     - as 09, cap 55%
     - global route
     - -1.09
     - -4.35
     - 0.14
     - 11.4%, 52,217
     - not run
     - 613,980 (45.9%)
     - not committed
   * - 11
     - as 09, drain held beside the accumulators
     - global route
     - -2.08
     - -11.53
     - 0.13
     - 6.8%, 32,369
     - not run
     - 611,116 (45.7%)
     - not committed
   * - 12
     - as 09, inner channels 0.34 and outer 0.16 of the spare height
     - global route
     - 0.39
     - 0.00
     - 0.16
     - 12.0%, 52,600
     - not run
     - 601,514 (45.0%)
     - not committed
   * - 13
     - as 09, netlist of the current RTL
     - global route
     - 0.90
     - 0.00
     - 0.16
     - 6.0%, 30,338
     - not run
     - 608,605 (45.5%)
     - e8964a0
   * - 14
     - as 09, macro edges set against the router's cells
     - global route
     - -0.41
     - -3.61
     - 0.16
     - 6.7%, 31,980
     - not run
     - 607,737 (45.5%)
     - not committed
   * - 15
     - as 09, channel 2's accumulator guided to column 2 and 3
     - global route
     - -8.99
     - -266.60
     - 0.13
     - 27.7%, 136,430
     - not run
     - 621,137 (46.5%)
     - not committed
   * - 16
     - as 15, without buffering inside global placement
     - global route
     - -3.16
     - -33.10
     - 0.16
     - 17.7%, 72,379
     - not run
     - 583,934 (43.7%)
     - not committed
   * - 17
     - run 13's flow, netlist snapshot of the current RTL
     - global route
     - 0.69
     - 0.00
     - 0.16
     - 6.1%, 28,088
     - not run
     - 606,723 (45.4%)
     - e8964a0
   * - 18
     - banks of a channel face each other across one channel, read registers and drain held, readout at the mouth
       between rows 1 and 2
     - global route
     - 0.58
     - 0.00
     - 0.16
     - 4.9%, 24,016
     - not run
     - 608,888 (45.5%)
     - not committed
   * - 19
     - as 18, channel heights 0.11, 0.35, 0.35 and 0.19 of the spare height, bottom channel without cells
     - global route
     - 1.27
     - 0.00
     - 0.16
     - 4.5%, 19,293
     - not run
     - 598,717 (44.8%)
     - not committed
   * - 20
     - as 19, channel cap 32%
     - global route
     - 1.35
     - 0.00
     - 0.15
     - 2.7%, 12,132
     - not run
     - 601,144 (45.0%)
     - c613925
   * - 21
     - as 18 without the drain block, cap lifted where a read edge meets a channel
     - global route
     - 1.29
     - 0.00
     - 0.14
     - 12.6%, 51,398
     - not run
     - 610,761 (45.7%)
     - not committed
   * - 22
     - as 21, rows MX, R0, R0 with the write edges facing each other
     - global route
     - 0.84
     - 0.00
     - 0.16
     - 13.2%, 58,373
     - not run
     - 604,970 (45.2%)
     - not committed
   * - 23
     - as 21, write data held bit by bit between the read registers
     - global route
     - 0.79
     - 0.00
     - 0.16
     - 9.2%, 44,963
     - not run
     - 605,573 (45.3%)
     - not committed
   * - 24
     - as 18, write data of the two east pairs held as blocks
     - global route
     - -1.01
     - -3.02
     - 0.16
     - 7.9%, 38,464
     - not run
     - 611,735 (45.8%)
     - not committed
   * - 25
     - as 18, cap lifted over channel 3's pair
     - global route
     - 0.18
     - 0.00
     - 0.16
     - 6.8%, 31,314
     - not run
     - 607,185 (45.4%)
     - not committed
   * - 26
     - as 19, drain not held
     - global route
     - 0.88
     - 0.00
     - 0.15
     - 5.0%, 21,617
     - not run
     - 600,042 (44.9%)
     - not committed
   * - 27
     - as 19, bank pairing of run 13
     - global route
     - 1.25
     - 0.00
     - 0.15
     - 4.8%, 21,098
     - not run
     - 600,817 (44.9%)
     - not committed
   * - 28
     - as 19, every east pin at the inner mouths, inner channels 0.39
     - global route
     - 1.27
     - 0.00
     - 0.14
     - 5.5%, 24,911
     - not run
     - 595,108 (44.5%)
     - not committed
   * - 29
     - as 20, netlist with the drain's read data kept as a net
     - global route
     - 0.66
     - 0.00
     - 0.16
     - 3.2%, 12,032
     - not run
     - 600,278 (44.9%)
     - not committed
   * - 30
     - clock tree of run 13's placement, own levels, timing repaired at ss and ff
     - clock tree
     - 1.07
     - 0.00
     - 0.09
     - not run
     - not run
     - 635,712 (47.5%)
     - a6e08d8
   * - 31
     - run 30's tree (leaves of 28) routed on met1 to met4, antennas repaired, fill, GDS
     - GDS
     - 0.00 (extracted)
     - 0.00
     - -0.09
     - 6.1%, 30,809
     - 525 (notch pins)
     - 633,898 (47.4%)
     - not committed
   * - 32
     - run 17 with the SRAM's run-time views and the notch pins 0.3 um inside
     - global route
     - 0.95
     - 0.00
     - 0.16
     - 7.3%, 37,727
     - not run
     - 601,370 (45.0%)
     - e70baa5
   * - 33
     - run 20 with the SRAM's run-time views and the notch pins 0.3 um inside
     - global route
     - -0.53
     - -0.60
     - 0.16
     - 3.2%, 14,452
     - not run
     - 593,538 (44.4%)
     - c613925
   * - 34
     - as 33, every east pin at the inner mouths, outer channels 0.11, inner 0.39, cap 27%
     - global route
     - 1.19
     - 0.00
     - 0.15
     - 4.5%, 18,844
     - not run
     - 588,106 (44.0%)
     - not committed
   * - 40
     - clock tree with inverting trunks, east spine and ribs, table leaf buffers and delay cells, run 13's
       placement
     - clock tree
     - 1.44
     - 0.00
     - 0.10
     - not run
     - not run
     - 2,915,154 with macros (71%)
     - not committed
   * - 41
     - as 40 with mains clustered by place and SRAM buffers in the channels, run 33's placement
     - clock tree
     - 1.81
     - 0.00
     - 0.10
     - not run
     - not run
     - 2,896,027 with macros (70%)
     - d319fbe
   * - 50
     - scan enable tree, SRAM read buffers and hold margin of 0.12 ns on run 30's tree, notch pins 0.3 um inside
     - detailed route (not finished)
     - 1.36
     - 0.00
     - 0.12
     - not read
     - 256 notch pins, 1,797 in all after the first call
     - 2,911,994 with macros (70%)
     - 70fbc33
   * - 60
     - scan capture timing of run 31's layout, clk_scan on both trees with scan_en 0 (ss setup and hold, tt and ff
       hold)
     - routed, before the ECO
     - 3.69 (capture, ss), 36.16 across the trees
     - 0.00
     - -0.05 (ff, inside clk_core's tree), 0.17 across the trees
     - not run
     - not run
     - 633,898 (47.4%)
     - 5ed2d4f
   * - 70
     - whole flow and sign-off (25 checks passed)
     - GDS, sign-off
     - 1.65
     - 0.00
     - 0.11
     - not kept
     - not kept
     - not kept
     - 4d9ee7b
   * - 71
     - whole flow and sign-off on run 30's tree (26 passed; clocks, electrical, drc failed)
     - GDS, sign-off
     - 0.889
     - 0.00
     - 0.106
     - not kept
     - 3 npc.2
     - not kept
     - 9b474eb
   * - 72
     - run 41's tree with drive-16 leaves and mirrored mux-side buffers (28 passed; electrical failed)
     - GDS, sign-off
     - 1.103
     - 0.00
     - 0.131
     - 2.9% of the die, 10,693
     - 0
     - 634,962 (47.5%)
     - e728899
   * - 73
     - clk_scan port buffer, ECO slew margin 20% (sign-off with run 71's pending rows)
     - GDS, sign-off
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - e1688f7
   * - 74
     - write pins of the SRAM by the notch buffered at the channel tops, one slew round on maximum RC
     - GDS, sign-off of electrical, slack and clocks
     - 1.68
     - 0.00
     - 0.106
     - not kept
     - not run
     - not kept
     - not committed
   * - 75
     - slew rounds on maximum RC with 5% margin
     - GDS, sign-off of electrical and slack
     - 1.68
     - 0.00
     - 0.106
     - not kept
     - not run
     - not kept
     - not committed
   * - 76
     - slew rounds with 15% margin (29 passed, SIGNOFF PASS)
     - GDS, sign-off
     - 1.442
     - 0.00
     - 0.106
     - 2.7% of the die, 10,069
     - 0
     - 636,377 (47.6%)
     - 482291d
   * - 77
     - frozen outline, 2,916.40 x 1,457.92 um (SIGNOFF PASS, own clock skew 0.738 ns at ss)
     - GDS, sign-off
     - 0.612
     - 0.00
     - 0.123
     - not kept
     - 0
     - not kept
     - not committed
   * - 78
     - frozen outline, clock leaves padded on routed wires in the ECO (SIGNOFF PASS)
     - GDS, sign-off
     - 0.606
     - 0.00
     - 0.123
     - 2.6% of the die, 9,504
     - 0
     - 635,967 (44.8%)
     - 2fdcd5f
   * - 79
     - run 78's layout again on the final commit, record compared (SIGNOFF PASS, 30 checks)
     - GDS, sign-off
     - 0.606
     - 0.00
     - 0.123
     - 2.6% of the die, 9,504
     - 0
     - 635,967 (44.8%)
     - 32a453f
   * - 80
     - census of the buffers that the layout added to run 79 (11,507), with scratch placements
     - analysis
     - as run 79
     - as run 79
     - as run 79
     - as run 79
     - as run 79
     - as run 79
     - 734d0e2
   * - 81
     - slew at the slow corner, the ECO's extraction against sign-off's on run 79's final layout (worst pin 1.33
       times, worst net 1.44 times)
     - analysis
     - as run 79
     - as run 79
     - as run 79
     - as run 79
     - as run 79
     - as run 79
     - 32a453f
   * - 82
     - global route of run 79's clocked placement again, with and without the capacity cuts
     - analysis
     - as run 79
     - as run 79
     - as run 79
     - 2.6% of the die, 9,299 with the cuts; 3.1%, 0 without
     - as run 79
     - as run 79
     - 32a453f
   * - 83
     - fraction width measured at F = 8, 10 and 12 on the frozen outline (figures in that order)
     - detailed placement
     - 1.11, -0.10, -2.48
     - 0.00, -0.10, -16.06
     - 0.19, 0.29, 0.18
     - not run
     - not run
     - 581,793 (41.0%), 601,366 (42.3%), 621,415 (43.8%)
     - cc5b7e9
   * - 84
     - glitch-free mux cells of drive 1, delay cells timed in place (clock report: insertion 3.370 ns at ss, skew 0.589)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 85
     - 84 with three front-end clock roots (3.394, skew 0.358)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 86
     - 85 with the ECO making delay cells faster or taking them out (3.361, skew 0.448)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 87
     - 86 with clkbuf_4 as the fastest delay step (3.332, skew 0.619, missed)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 88
     - 86 with drive-2 delay cells and half the margin at the leaves (3.396, skew 0.322)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 89
     - design slew limit 1.5 ns and the placer's own buffering off, run 88's tree (39,528 placed cells; insertion 3.646, missed)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 90
     - 89 with front clusters of 8 leaves (tree stage target 4.18 ns; stopped)
     - ECO
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 91
     - 90 with mains of 6 clusters (tree stage target 4.40 ns; stopped)
     - ECO
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 92
     - fraction width at F = 8, 10 and 12 after the slew change (figures in that order)
     - detailed placement
     - 0.33, 0.64, 1.52
     - 0.00, 0.00, 0.00
     - 0.19, 0.18, 0.20
     - not run
     - not run
     - 548,637, 565,998, 585,012 (with taps)
     - not committed
   * - 93
     - design slew limit 1.5 ns, placer's buffering kept, F = 8 (39,871 placed cells; insertion 3.454, skew 0.338)
     - GDS, sign-off of slack and electrical (electrical failed: five scan ports without a buffer)
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - 593,223 (with taps)
     - not committed
   * - 94
     - 93 with scan port buffers (40,020 placed cells; insertion 3.501, missed by 1 ps)
     - GDS, sign-off of slack and electrical (both passed)
     - 1.423
     - 0.00
     - 0.044
     - not run
     - not run
     - 593,231 (with taps)
     - not committed
   * - 95
     - 94 with the ECO sizing up the front root of the latest branch (insertion 3.479, skew 0.585)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 96
     - 94 with the ECO's slew and capacitance margin at 30% (insertion 3.502, missed)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 97
     - 96 with the root sized up and the leaves balanced twice in the ECO (40,271 placed cells; insertion 3.418, skew 0.266)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - 595,377 (with taps)
     - 6bdb5ac
   * - 98
     - run 97's commit from an empty build folder (same final DEF; sign-off failed: scan port buffers named like their nets)
     - GDS, sign-off
     - 1.441
     - 0.00
     - 0.041
     - not kept
     - 0
     - not kept
     - 6bdb5ac
   * - 99
     - scan port buffers renamed, inputs' buffers by the first flop (sign-off 29 passed, faults failed; clock report 3.519 ns, missed)
     - GDS, sign-off
     - 1.306
     - 0.00
     - 0.048
     - not kept
     - 0
     - 595,579 (41.9%)
     - 1f0ffef
   * - 100
     - run 99's routed database with the ECO's delay cells taken out together, then routed and extracted (insertion 3.488, skew 0.308; record: ``100_clock_robustness.rst``)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - uncommitted variant of 715c9b7
   * - 101
     - 100 with strong clock buffers as the last delay steps (insertion 3.487; dropped)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - uncommitted variant of 715c9b7
   * - 102
     - 100 with each front root holding the latest sink tried at drive 16 (insertion 3.503, east branch latest)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - uncommitted variant of 715c9b7
   * - 103
     - 102 with the east ribs split at the spine, from run 99's placed design (insertion 3.408, skew 0.350)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - flow of 715c9b7
   * - 104
     - flow of 715c9b7 from an empty build folder (tree as run 103; sign-off failed on the test mode net's slew, 2.0 ns at ss)
     - GDS, sign-off
     - 1.987
     - 0.00
     - 0.105
     - not kept
     - 0
     - not kept
     - 715c9b7
   * - 105
     - 104's routed database with the ECO's slew repair seeing the test mode net (insertion 3.431; sign-off failed only on a stale pending row)
     - GDS, sign-off
     - 1.994
     - 0.00
     - 0.109
     - not kept
     - 0
     - not kept
     - 619eb8c
   * - 106
     - final code from a clean checkout and an empty build folder (SIGNOFF PASS, 29 passed; hand-off check missed by 5 ps)
     - GDS, sign-off
     - 1.994
     - 0.00
     - 0.109
     - not kept
     - 0
     - 595,994 (41.9%)
     - f81c8ca
   * - 107
     - output drivers buffered for the hand-off models, from a clean checkout (sign-off failed: ports joined to their old nets in its reading of the layout; record: ``107_release.rst``)
     - GDS, sign-off
     - 0.867
     - 0.00
     - 0.109
     - not kept
     - 0
     - not kept
     - bdc9365
   * - 108
     - buffered ports keep their nets, from a clean checkout (SIGNOFF PASS, 30 passed; every own check passed; insertion 3.426)
     - GDS, sign-off
     - 1.186
     - 0.00
     - 0.109
     - not kept
     - 0
     - 597,009 (42.0%)
     - 2901511
   * - 109
     - spare cell groups, bound 240 um, 32 cover groups (insertion 3.482 at ss; record: ``109_spare_cells.rst``)
     - GDS, clock report
     - not run
     - not run
     - not run
     - not kept
     - not run
     - not kept
     - not committed
   * - 110
     - bound 200 um, 40 cover groups, delay cell in each group, clocking group by the clock pins, two east spine drivers (insertion 3.331; sign-off passed but LVS on a stale stream-out file, then DRC and LVS passed)
     - GDS, sign-off
     - 0.925
     - 0.00
     - 0.120
     - not kept
     - 0
     - 603,917 (42.5%)
     - a335cfe
   * - 111
     - release 1.1 from a clean checkout (SIGNOFF PASS, 30 passed, 11 of 11 faults; every own check passed)
     - GDS, sign-off
     - 0.925
     - 0.00
     - 0.120
     - not kept
     - 0
     - 603,917 (42.5%)
     - d54a26d

   * - 112
     - release 1.2's first plan in metal on run 111's layout: 28 nets routed again on met1 to met3 (eight masks)
     - GDS, sign-off (layout checks)
     - 0.925
     - 0.00
     - 0.120
     - not kept
     - 0
     - 603,917 (42.5%)
     - 77f3b25
   * - 113
     - the review's fixes: bench patches, met1 and met2 alone with branches on kept wiring (four masks)
     - GDS, sign-off
     - 0.925
     - 0.00
     - 0.120
     - not kept
     - 0
     - 603,917 (42.5%)
     - 9786bc0
   * - 114
     - release 1.1 and release 1.2 from a clean checkout (SIGNOFF PASS both, every own check passed)
     - GDS, sign-off
     - 0.925
     - 0.00
     - 0.120
     - not kept
     - 0
     - 603,917 (42.5%)
     - 25769b4
   * - 115
     - release 1.1 and release 1.2 from a clean checkout again, for the release (same DEFs as run 114; release run
       SIGNOFF PASS)
     - GDS, sign-off
     - 0.925
     - 0.00
     - 0.120
     - not kept
     - 0
     - 603,917 (42.5%)
     - d8b469b
   * - 116
     - release 1.1's layout (run 115) timed at 90 MHz on sign-off's parasitics
     - timing only
     - -1.022
     - -17.16
     -
     -
     -
     - 603,917 (42.5%)
     - d8b469b (layout)
   * - 117
     - first layout at 90 MHz: the folded RTL synthesized against the 90 MHz constraints
     - GDS, sign-off
     - -0.515
     -
     - 0.125
     -
     -
     - 605,700 (42.5%)
     - bcabb77
   * - 118
     - ECO repairs setup with slew in each round on maximum RC, far-spread leaves split, scan port buffers kept, repair margins 0.3 and 0.15 ns
     - GDS, sign-off
     - +0.544
     - 0.00
     - 0.109
     -
     -
     - 605,728 (42.5%)
     - 0c0b2b2
   * - 119
     - ECO rounds go on to eight (3 slew misses stay)
     - ECO
     - +0.322 (ECO, max RC)
     -
     -
     -
     -
     -
     - working copy before a014710
   * - 120
     - nets still over their slew limit routed again each round (1 miss stays)
     - ECO
     -
     -
     -
     -
     -
     -
     - working copy before a014710
   * - 121
     - make signoff from a clean checkout; one net left open, no final database
     - ECO
     - +0.165 (ECO, max RC)
     -
     -
     -
     -
     -
     - a014710
   * - 122
     - open nets routed again in the next round (stayed open)
     - ECO
     -
     -
     -
     -
     -
     -
     - 26bdf96
   * - 123
     - buffer on an open net swaps to its twin (stayed open)
     - ECO
     -
     -
     -
     -
     -
     -
     - f53ffab
   * - 124
     - buffer on an open net moves 30 um west (stayed open)
     - ECO
     - +0.195 (ECO, max RC)
     -
     -
     -
     -
     -
     - 78c4b8c
   * - 125
     - buffer on an open net moves four rows up (stayed open: its driver was a probe cell)
     - ECO
     -
     -
     -
     -
     -
     -
     - 5116b29
   * - 126
     - probe cells kept out of the ECO's repair; 90 MHz SIGNOFF PASS, 75 MHz failed its spare faults
     - GDS, sign-off
     - +0.406 (90 MHz), +1.735 (75 MHz)
     - 0.00
     - 0.112
     -
     - 0
     -
     - 216e1d6
   * - 127
     - spare cover groups also cover empty rows, dont-use list in every stage; clean checkout, sign-off stopped
     - GDS
     -
     -
     -
     -
     - 0
     - 588,112
     - 182cfa4
   * - 128
     - release 2.0: make signoff from a clean checkout, SIGNOFF PASS at both grades, every own check passing
     - GDS, sign-off
     - +0.403 (90 MHz), +1.515 (75 MHz)
     - 0.00
     - 0.110
     -
     - 0
     - 588,112
     - e5bc864
   * - 129
     - memory port gates on the east ribs, counted as segments (insertion 3.472 at ss); record: ``129_memory_port_gates.rst``
     - GDS
     -
     -
     -
     -
     -
     -
     - bca04ec
   * - 130
     - last-cycle registers set by reset; sign-off failed: spares check 200.3 um, gate-level bench at 90 MHz (pause at a waiting period's end), power 100.09 and 118.80 mW
     - GDS, sign-off
     - +0.749 (90 MHz), +2.045 (75 MHz)
     - 0.00
     - 0.092
     -
     - 0
     - 590,688
     - 91009b4
   * - 131
     - ribs counted by their segments alone (insertion 3.424); spares check 200.3 um
     - GDS
     -
     -
     -
     -
     -
     -
     - d666405
   * - 132
     - period swaps at a pause boundary (insertion 3.389); gate-level bench at 90 MHz passed; spares check 205.8 um
     - GDS, gate-level bench
     -
     -
     -
     -
     -
     -
     - e7244f5
   * - 133
     - spare stage keeps the set with the least distance beyond 170 um; stopped in the tree stage (west input 191.5 um at the stage)
     - tree
     -
     -
     -
     -
     -
     -
     - 7cffb88
   * - 134
     - 50 cover groups; make signoff: electrical (tie net slew 1.505 ns) and clock slew at tt (239 ps) failed, power 98.72 and 117.21 mW
     - GDS, sign-off
     - +0.864 (90 MHz), +2.346 (75 MHz)
     - 0.00
     - 0.097
     -
     - 0
     - 588,895
     - 43b9e25
   * - 135
     - second build of run 134's commit: same final DEF and GDS
     - GDS
     -
     -
     -
     -
     -
     -
     - 43b9e25
   * - 136
     - tie cell per constant input, leaves split while spread; make signoff from a clean checkout: power 98.57 and 117.02 mW, data slew at 25 scan enable pins (1.516 ns) failed
     - GDS, sign-off
     - +0.785 (90 MHz), +2.328 (75 MHz)
     - 0.00
     - 0.100
     -
     - 0
     - 588,391
     - dfa88ec
   * - 137
     - second build of run 136's commit: same final DEF, GDS and netlist; hand-off views and timed rate switch at both grades passed
     - GDS
     -
     -
     -
     -
     -
     -
     - dfa88ec
   * - 138
     - scan enable leaves within 150 um; make signoff from a clean checkout: SIGNOFF PASS for both configurations, power 98.85 and 117.36 mW, every own check passed (release 2.1)
     - GDS, sign-off
     - +0.818 (90 MHz), +2.237 (75 MHz)
     - 0.00
     - 0.109
     -
     - 0
     - 589,872
     - a0725d5
   * - 139
     - second build of run 138's commit: same final DEF, GDS and netlist, and the same hand-off views apart from the SPEFs' dates
     - GDS
     -
     -
     -
     -
     -
     -
     - a0725d5
   * - 140
     - release 2.1's last commit rebuilt on a new machine, make signoff from a clean checkout: SIGNOFF PASS for both configurations, every own check passed, same GDS as run 138
     - GDS, sign-off
     - +0.818 (90 MHz), +2.237 (75 MHz)
     - 0.00
     - 0.109
     -
     - 0
     - 589,872
     - 783f71f
   * - 141
     - register port and tracking mends (core handshake on the chip reset, CAL_DATA acknowledge after the entry, turn error held over a pause), bench before its new tests: every check passed but record, which compared with run 138's figures
     - GDS, sign-off
     - +0.397 (90 MHz), +1.385 (75 MHz)
     - 0.00
     - 0.119
     -
     - 0
     - 592,508
     - 213caaf
   * - 142
     - the mends with the bench's new tests; make signoff SIGNOFF_FLAGS=--record from a clean checkout: SIGNOFF PASS for both configurations, power 98.70 and 116.93 mW, every own check passed; same final DEF and GDS as run 141
     - GDS, sign-off
     - +0.397 (90 MHz), +1.385 (75 MHz)
     - 0.00
     - 0.119
     -
     - 0
     - 592,508
     - f7971b5

The flow at commit e8964a0 is the arrangement of runs 09 and 13. The flow at commit c613925 is the arrangement of runs 20 and 33.
