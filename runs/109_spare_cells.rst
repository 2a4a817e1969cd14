Runs 109 to 111: spare cells, and release 1.1
=============================================

Release 1.0 had no spare cells, so any later fix would have needed new base masks. These runs add spare cell groups
to the base layers as the specification's plan gives them ("Spare cells"), with no change to the RTL, the bench or
the constraints of the function. Run 109 was the first layout with spares, run 110 the layout after the plan's
review and a change to the clock tree, and run 111 the sign-off of release 1.1 from a clean checkout.

Run 109: first layout with spares
---------------------------------

The new stage ``flow/spares.tcl`` placed 49 groups (17 units and 32 cover groups of 12 cells and a tie cell, 641
cells) on the globally placed design, with a bound of 240 um. Everything before the stage was unchanged, so the
databases up to global placement were run 108's. The first try placed the groups on cells as global placement left
them, and one group whose site lay over a macro's halo was moved 246 um by legalization. The stage now legalizes
the placement before it chooses the sites, and a site needs rows reaching 11 um to either side. Run 109 then
routed clean, and the spare check passed (largest distance 209.8 um against 240 um). But the clock report gave:

.. code-block:: text

   corner   from clk_a from clk_b   difference     skew a     skew b   result
   ss            3.482      3.473        0.010      0.357      0.357   met
            earliest 3.125 from clk_a, 3.116 from clk_b; latest at g_channel[1].u_average.history[0][42]$_DFF_P_/CLK

The insertion delay rose by 56 ps from run 108's 3.426 ns, leaving 18 ps of the 3.5 ns limit. The margin of 74 ps
must not shrink, so we traced it. The latest sinks were all under one east segment without a delay cell, and the
east branch's unpadded sinks had moved from 3.410 to 3.482 ns while the front's fell from 3.393 to 3.248 ns. The
cause was the east spine: its one driver (a ``clkinv_16`` at the top of the channel west of the second column)
drove every rib of the four channels, and its net was routed 80 um longer (1,315 against 1,236 um), its vertical run
now over the west column at x = 1,351 to 1,364 um instead of in the channel at x = 1,447 to 1,456 um, where the spare
groups of the averaging unit and a cover group now stand beside it. The spine's output came 31 ps later, and the
ribs 45 to 80 ps later. The spine's stage alone took 0.46 ns at ss, the slowest step of the east branch.

The review of the plan
----------------------

Before the next layout the plan was reviewed by a reader who had no part in it (:doc:`../doc/design_review`,
"Spare cells"). The review showed that the 240 um bound rested on one edge and one gate (the falling edge through
an ``xor2_2`` adds 1.6 ns at 240 um), that a spare flop joined to the nearest leaf could land on a calibration
table's gated leaf, that a new flop had little hold margin at ff, and that the clocking group stood far from the
cells that the tree stage moves under the clock pins. ``make spare-reach`` now times every gate of a group behind
five driver types on the later edge, and the bound became 200 um.

Run 110: the plan's fixes and two spine drivers
-----------------------------------------------

Changes, all in one run:

- The bound is 200 um, with 40 cover groups so that the placed sites reach within 166 um of every logic cell.
- Each group holds a ``dlygate4sd3_1`` for hold, and the clocking group is a register group placed 30 um below the
  clock pins.
- The clock tree stage gives the east branch two spine drivers, one for the ribs of the upper two channels and one
  for the lower two, both at the top of the channel. We moved the tree, not the spares: the spares stand where
  the averaging logic is, and the spine's stage was the slowest of the branch before any spare was placed.

.. code-block:: text

   corner   from clk_a from clk_b   difference     skew a     skew b   result
   ss            3.331      3.321        0.009      0.328      0.328   met
   tt            1.861      1.855        0.006      0.161      0.161   met
   ff            1.287      1.282        0.005      0.130      0.130   met

The ECO's target fell from 3.535 ns (run 109) to 3.494 ns, and the measured insertion delay at ss to 3.331 ns,
169 ps inside the limit, which also passes the aim of 0.15 ns that run 108 missed. The spare check gave:

.. code-block:: text

   check_spares: 804 of 804 planned cells found, 57 of 57 groups complete
   check_spares: farthest logic cell clock_memory8294 (sky130_fd_sc_hd__clkinv_4) at (1395.4, 455.6) um, 191.9 um from group average2
   check_spares: distance to the nearest group: median 96.8 um, 90% 140.6 um, 99% 163.2 um, largest 191.9 um
   check_spares: PASS 57 groups, 804 cells tied and open, largest distance 191.9 um within 200 um

Run 110 was built in a copy of run 108's build folder, so that only the stages from the spares on ran. Every own
check passed once the capture timing counted the 120 tied spare clock pins apart (it had failed on them as
unclocked registers). The sign-off command passed every check but LVS, and its DRC was stopped. LVS found all eight
SRAMs missing from the GDS: the copied build's technology file for the stream-out named run 108's checkout, which
no longer existed, and the stream-out drew the SRAMs as empty cells with only a warning. The file is now written
again whenever its LEF paths change, and the GDS fails on that warning. DRC and LVS on the new GDS:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 435 s
   PASS  drc          3 of 3 items passed, 755 s

The mode timing reports of the placed design, which CI runs, failed on the same tied clock pins and now count them
apart too (CI passed on commit d54a26d).

Run 111: release sign-off
-------------------------

Run 111 built code commit d54a26d, which holds everything above, from a clean checkout with an empty build folder
(``make signoff SIGNOFF_FLAGS=--record``, 4 threads and 8 for routing). Its final DEF is the same file as run
110's.

.. code-block:: text

   PASS  faults       11 of 11 items passed, 63 s
   SIGNOFF PASS isere_bam: 30 passed; not applicable: frozen, rebuilt, levels, record

Every own check of ``make signoff`` passed with its bad-input test, the two new ones included:

.. code-block:: text

   check_netlist: PASS isere_bam.v matches final.def (40,825 instances, 42,672 nets, 166,006 pins, 913 ports)
   check_netlist: PASS isere_bam.pg.v matches final.def (40,825 instances, 42,672 nets, 166,006 pins, 915 ports, 163,284 supply pins)
   check_spares: PASS 57 groups, 804 cells tied and open, largest distance 191.9 um within 200 um

Against release 1.0 (run 108), from sign-off, the clock report, the capture timing and ``make placed-cells``:

==============================================  ================  ================  ================
Figure                                          Run 108           Run 111           Moved
==============================================  ================  ================  ================
Insertion delay at ss, tt, ff (ns)              3.426, 1.966,     3.331, 1.861,     -0.095 at ss
                                                1.391             1.287
Source-path match at ss (ns)                    0.021             0.009             -0.012
Skew at ss, tt, ff (ns)                         0.349, 0.205,     0.328, 0.161,     -0.021 at ss
                                                0.184             0.130
Setup, rate_a ss, worst (ns)                    +1.186 (output)   +0.925 (output)   -0.261
Setup, rate_a ss, between registers (ns)        +1.979            +1.202            -0.777
Setup, rate_a tt / ff (ns)                      +3.556 / +4.526   +3.402 / +4.444   -0.154 / -0.082
Setup, rate_b ss / tt / ff (ns)                 +4.353 / +5.340   +4.091 / +5.343   -0.261 / 0.003
                                                / +5.611          / +5.616          / 0.005
Setup, scan_shift ss / tt / ff (ns)             +4.688 / +5.160   +4.677 / +5.154   within 0.011
                                                / +5.336          / +5.333
Hold, rate_a and rate_b ss / tt / ff (ns)       +0.422 / +0.197   +0.424 / +0.224   within 0.027
                                                / +0.109          / +0.120
Hold, scan_shift ss / tt / ff (ns)              +0.544 / +0.245   +0.519 / +0.247   within 0.025
                                                / +0.124          / +0.128
Capture setup at ss / hold at ff (ns)           +4.663 / +0.140   +4.654 / +0.138   within 0.009
Static IR drop                                  0.07%             0.07%             none
Power in the workload (mW)                      122.09            122.12            +0.03
Placed cells, detailed placement                37,902            38,706            +804 (spares)
Placed cells, routed                            40,176            40,817            +641
Cell area with taps, routed (um2)               597,009 (42.0%)   603,917 (42.5%)   +6,908
==============================================  ================  ================  ================

The insertion delay, the match and the skew improved with the two east spine drivers, and the margin at ss grew from
74 to 169 ps. The routed cells grew by the 804 spares less 163 logic cells: 88 fewer hold delay cells, a different
mix of the tree's delay cells, and many cells one size smaller. The cell area grew by the spares' 9,681 um2 less
2,773 um2 of logic.

Two setup figures moved by more than run-to-run noise. The worst register path in rate_a at ss, channel 1's
accumulator from ``forward_q[1]`` to ``sum_q[30]``, fell from +1.979 to +1.202 ns. Both runs place the same cells,
and at detailed placement its two carry cells are ``fa_1`` in both. The clock tree stage's setup repair sized about
3,800 cells in each run, on estimated wires and round that run's tree; in run 108 it took this path's ``fa_1`` cells
to ``fa_2`` and an ``a21o_1`` to ``a21o_2``, and in run 111 it did not, since the path was not among those it
worked on. On the routed layout the data path is 0.87 ns longer (11.14 against 10.27 ns, 0.35 ns of it in the two
carry cells), and the capture clock comes 0.35 ns earlier against 0.23 ns for the launch, as the east branch's
arrivals moved with the new spines. The worst output path, ``u_turn.state[1]`` to ``rd_data[25]``, fell from +1.186
to +0.925 ns. Its last repeater before the port is a ``buf_2`` where run 108 had a ``buf_4`` (1.54 against 1.14 ns
into the port's load), while its launching clock is 0.13 ns earlier; the rest of the difference between our own
timing of the path (+0.15 ns of arrival) and sign-off's -0.26 ns of slack lies in the port budget, which follows
the tree's mean arrival, and was not traced further. Both remain met, and no repair margin was changed for them.

The figures are recorded in ``runs/signoff.csv`` from this run.

Release 1.1
-----------

The release ran on commit 867be4e, which adds only the records of runs 109 to 111 and the documents to the code
commit, with run 111's build: ``signoff run signoff/isere_bam.toml --release``, then ``make handoff``, ``make
check-handoff``, ``make check-netlist`` and their bad-input tests. The release plants every fault, the three
release ones included, and compares the figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 109 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS isere_bam: 31 passed; not applicable: frozen, rebuilt, levels

All four hand-off targets passed. The views' checksums are in :doc:`../doc/releases`, with those of release 1.0.
The GDS, LEF, both netlists, the SPEF, the SDC and the Liberty models changed with the spares and the tree; the pin
order did not. Not checked at the release, as for 1.0: the LEF in a chip-level route, and the Liberty models at
output loads other than the SDC's 20 fF.
