Runs 129 to 137: memory port gates
==================================

Release 2.1 gates each SRAM port's clock by its select and the cycle after (the specification, "Memory port
gates"). Runs 129 to 137 built the layout with the gates, each from a clean checkout with an empty build folder and
4 threads a stage. Run 128 (release 2.0) is the reference.

Run 129: the gates counted as segments
--------------------------------------

The first layout with the gates (branch commits 40eef52 and bca04ec, RTL with the last-cycle registers reset to 0)
stopped once in the scan enable stage: the tree stage had marked the gates do-not-touch while padding them, and the
scan enable stage could not join their test enables (ODB-0370). The gates are now left free after padding, and only
their output nets keep the mark.

The tree then measured 3.472 ns of insertion at ss (28 ps inside the limit) and 0.350 ns of skew, with the latest
sink on an east leaf (``g_channel[3].u_average.write_slot_q[6]``) that has no delay cell above it. Its path was 0.15 ns
slower than in run 128 at the spine driver's input to the rib: the gates had been counted with the segments when a
side of a channel was split into ribs of six, which made 11 ribs where run 128 had 9, and the two spine drivers,
loaded with two more ribs, gave their ribs a slew of 0.44 ns for 0.30. From run 131 the segments alone decide the
ribs, and each gate joins the rib whose segments lie nearest.

Run 130: the reset fix
----------------------

Code commit 91009b4 has the design review's fix (the last-cycle registers set by reset). The tree stage measured a
latest sink of 4.175 ns on placement estimates, where run 129 had 3.791 ns, because placement moved with the changed
netlist: one front-end root (drive 8) drove two mains 1,138 um apart with a slew of 0.86 ns. The ECO made that root
drive 16 and trimmed the delay cells as it does, and the routed tree measured 3.432 ns at ss (68 ps inside), with
the latest sink on channel 3's table entry 56 behind the front root, its main (11 clusters), a table cluster (14
gates), the entry's gate and its leaf.

Sign-off on this build (75 and 90 MHz configurations, without ``--record``):

=================================  ====================  ====================  ====================  ====================
Class (mW)                         Run 128, 75 MHz       Run 130, 75 MHz       Run 128, 90 MHz       Run 130, 90 MHz
=================================  ====================  ====================  ====================  ====================
Clock                              13.72                 14.01                 16.43                 16.79
Sequential                         19.88                 19.22                 23.66                 22.87
Combinational                      16.29                 14.26                 19.28                 16.60
SRAMs, Liberty view                33.33                 12.60                 39.96                 14.55
SRAMs, limits' allowance           40.00                 40.00                 48.00                 48.00
Total                              123.21                100.09                147.33                118.80
=================================  ====================  ====================  ====================  ====================

The SRAMs' Liberty power fell by 20.73 and 25.41 mW, as the breakdown of run 128 estimated (20.72 and 25.39 mW), and
both power goals are met with 7.9 and 10.7 mW in hand. The clock class rose by 0.3 mW with the 16 gates, and the
combinational power fell by 2.0 and 2.7 mW with a different repair (not traced by unit). Setup slack was +2.045 ns
at 75 MHz and +0.749 ns at 90 MHz, hold +0.092 ns at ff, static IR drop 0.053% and 0.063%.

Three checks failed. The record differed, as it must before a new record. The 75 MHz configuration's fault run
found that ``make check-spares`` failed without a fault: a bank read register of channel 0
(``g_channel[0].u_average.u_bank0.read_data[5]``) ended 200.3 um from its nearest whole spare group, against the
bound of 200 um. The 90 MHz configuration's gate-level bench failed ``rate_b`` from the third random start on both
netlists: STATUS read 001c where the model gave 001e, the drain busy bit (next section).

The gate-level miss in rate B
-----------------------------

The failing run reached a pause for the switch back to rate A while its averaging period waited for the drain: the
period had ended while the drain was still busy, the drain finished during the next turn, and that turn ended at the
pause. The reference model swaps the banks at the end of that skipped turn, and its drain is busy through the pause.
The design swapped only at the next turn start, after the resume, so STATUS showed the drain idle during the pause.
Whether a run meets this depends on where the pause falls, and the random start moves the bench's own unset
variables with it. Release 2.0's netlist (run 128) fails the same test from starts 6, 9, 12 and 14 of 3 to 14, and run
130's from 3 and 5, so the miss predates the gates. Run 128's sign-off passed because its three starts missed the
case.

The period now swaps at a pause boundary as it does at a turn start (code commit e7244f5), which is the model's
behaviour. The RTL bench passes all 12 runs with the change.

Run 131: ribs by their segments
-------------------------------

Code commit d666405, with the ribs counted by their segments alone, gave 3.424 ns at ss (76 ps inside), 0.329 ns of
skew, with the latest sink at channel 3's bank 1 ``clk0``, behind its gate. The check of the spares failed as in
run 130, on the same register at 200.3 um: the placement up to the spare stage is that of run 130.

The spare stage kept the first set of cover group sites whose farthest place was nearest. That place is an input
buffer at the west edge (``input50``, 184.3 um from the front-end group's site), which no site comes nearer, so the
rounds after it moved the other groups without being kept. The stage now keeps, among sets with the same farthest
place, the one with the least distance beyond 170 um in all (code commit 7cffb88). Run on run 131's globally placed
design, the stage then leaves channel 0's bank 0 read registers at most 187.0 um from a whole group (measured by the
check on the stage's own result), against 193.8 um before, and 16 cells over 185 um, against 25.

Run 132: the period's fix
-------------------------

Code commit e7244f5 (the period's swap at a pause boundary) changed the netlist, and placement with it. Its routed
tree measured 3.389 ns at ss (111 ps inside) with 0.304 ns of skew. Sign-off's gate-level bench at 90 MHz passed
24 of 24 runs on both netlists, and the synthesized netlist passed ``rate_b`` from the random starts 4 to 20 too.
The make of this run was stopped once by mistake in the ECO stage and restarted from that stage. The spares check
failed at 205.8 um, since this run has the stage of run 131 (40 cover groups, first set kept).

Run 133: the spare stage's tie-break
------------------------------------

Code commit 7cffb88 on the placement of run 132 left an input buffer at the west edge (``input40``) 191.5 um from
the front-end group's site, and the check's own measure on the stage's result gave 204.8 um, so the run was stopped
in the tree stage. Trials of the stage alone on the placements of runs 131 and 133 gave, for 40, 42, 44, 46, 48, 50,
52 and 56 cover groups, farthest places of 184 to 192 um up to 46 groups and 162 to 168 um from 48 on. A step that
moved single cover groups toward the farthest places found no move that helped at 40 and 44 (removing any group
opened a hole as far away), and was not kept. The plan now has 50 cover groups (code commit 43b9e25).

Runs 134 and 135: 50 cover groups
---------------------------------

Run 134 ran ``make signoff SIGNOFF_FLAGS=--record`` on code commit 43b9e25 from a clean checkout, and run 135 built
the same commit's layout in a second checkout. Both gave the same final DEF and GDS byte for byte.

==========================================  =====================  =====================
Figure (run 134)                            75 MHz                 90 MHz
==========================================  =====================  =====================
Workload power                              98.72 mW               117.21 mW
Clock, sequential, combinational            13.60, 19.39, 13.14    16.30, 23.06, 15.30
SRAMs (Liberty view and allowance)          52.60                  62.55
Worst setup slack at ss                     +2.346 ns              +0.864 ns
Worst hold slack (ff)                       +0.097 ns              +0.097 ns
Static IR drop                              0.053%                 0.063%
==========================================  =====================  =====================

The tree measured 3.364 ns at ss (136 ps inside), 1.930 at tt and 1.347 at ff, with 0.282 ns of skew at ss. The
spares check passed with 177.4 um (67 groups, 936 cells), and every own check passed with its bad input. Sign-off
failed in both configurations on two checks:

* Data slew at ss: the D pins of the reset synchronizers, all tied high by one ``conb_1`` whose net spanned 1,687 by
  465 um, had 1.505 ns against the 1.5 ns limit. Repair leaves constant nets alone, and earlier runs had the tie cell
  nearer by chance. The global placement stage now gives each constant input a tie cell of its own
  (``repair_tie_fanout``), which made 53 tie cells of 42 on run 134's placement.
* Clock slew at tt: six flops of channel 3's combiner on one front leaf (``clkbuf_16``) spanning 417 by 506 um had
  up to 239 ps against 150 ps. The leaf had been split once for its spread, and one half was still spread out. A leaf
  is now split again while its flops lie over 250 um apart.

Both fixes are in code commit dfa88ec.

Runs 136 and 137: the last misses
---------------------------------

Run 136 ran ``make signoff SIGNOFF_FLAGS=--record`` on code commit dfa88ec from a clean checkout with an empty build
folder, and run 137 built the same commit's layout in a second checkout: the final DEF, GDS and netlist are equal
byte for byte (GDS SHA-256 ``2b550079...``). The tie cells and the leaf split cleared run 134's two misses, and both
power goals are met:

==========================================  =====================  =====================
Figure (run 136)                            75 MHz                 90 MHz
==========================================  =====================  =====================
Workload power (goal)                       98.57 mW (108.0)       117.02 mW (129.5)
Clock, sequential, combinational            13.45, 19.37, 13.14    16.12, 23.05, 15.30
SRAMs (Liberty view and allowance)          52.60                  62.55
Worst setup slack at ss                     +2.328 ns              +0.785 ns
Worst hold slack (ff)                       +0.100 ns              +0.100 ns
Static IR drop                              0.053%                 0.063%
==========================================  =====================  =====================

Against run 128 that is 24.64 mW (20.0%) less at 75 MHz and 30.31 mW (20.6%) less at 90 MHz. The tree measured
3.368 ns at ss (132 ps inside), 1.903 at tt and 1.332 at ff, 0.004 ns between the sources and 0.325 ns of skew at
ss. The spares check passed at 177.7 um, and every own check of ``make signoff`` passed with its bad input at both
grades. On run 137's identical build, ``make handoff`` passed, and the rate switch with routed delays passed at ss
and ff at both grades (50 switches and 52 frames each; shortest pulses 5.420 and 4.923 ns at 90 MHz), with its bad
input refused.

Sign-off still failed in both configurations on one check, data slew at ss: 25 scan enable pins (``SCE``) of
channel 0's table entries had up to 1.516 ns against 1.5 ns, on a leaf of the scan enable tree. The scan enable
stage and the ECO's slew repair did not see it (the ECO ended with no slew miss on its own extraction). This was
not traced further in this session: the next step is the leaf's load and wire in the scan enable stage, and the
ECO's slew margin against sign-off's extraction at ss. Release 2.1 is therefore not signed off.
