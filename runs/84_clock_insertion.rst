Runs 84 to 91: clock insertion margin
=====================================

Run 79 signed off with a clk_core insertion delay of 3.484 ns at ss against the specification's 3.5 ns, 16 ps
inside, so that the first metal change could break it. These runs find what sets the latest sink and cut it there,
with the two source paths matched and the skew inside 0.6 ns. The clock report (``make clock-report``) times every
figure on the extracted wires of the routed layout. Runs 84 to 88 rebuild run 79's placed design (commit 32a453f)
from the clock tree stage on; runs 89 to 91 add the slew change of run 93 and the placement of run 89. Threads are
4, with 8 for routing.

Cause
-----

On run 79's layout the latest sink was a table flop of channel 0 at 3.658 ns late arrival (3.484 ns midway between
early and late). Its clock passes these stages at ss, early arrival:

=============================================  =========  ==========  ===================
Stage                                          Load (pF)  Slew (ns)   Delay (ns)
=============================================  =========  ==========  ===================
Port to glitch-free gate, ``dlclkp_2``          0.003      0.065       0.30
Mask ``and2_2`` and OR ``or2_2``                0.002      0.070       0.41
Core test mux ``mux2_8``, three roots           0.061      0.194       0.37
Front root ``clkinv_8``, four mains             0.325      0.592       0.49
Delay cell ``clkbuf_2`` before the main         0.036      0.256       0.54
Main ``clkinv_16``, table cluster ``clkbuf_16``  0.14, 0.11  0.17, 0.19  0.23, 0.35
Table gate ``sdlclkp_4``, table leaf            0.010, 0.06 0.09, 0.12  0.34, 0.27
=============================================  =========  ==========  ===================

Two causes stand out. The sink lies behind a delay cell that the tree stage put in front of a main: the cell was
chosen by a delay of 0.37 ns that holds for a light load, and in front of a drive-16 inverter it took 0.55 to
0.62 ns, so this subtree overshot the target by 0.13 ns (1,333 sinks). The ECO then took this overshoot as its own
target and padded its leaves up to it. Without delay cells, the latest sink was a front-end flop at 3.530 ns late,
set by the front roots: each drove three or four mains over 0.33 to 0.36 pF of wire, with a slew of 0.6 ns that
also slowed the mains. The east branch, through its spine and a rib that drives nine segments over 0.54 pF, came
to 3.43 ns. The trunk from the north clock pins to the farthest SRAM corner runs through the east root, the spine
down the vertical channel and a rib along the lowest channel.

Fixes
-----

* Glitch-free mux: its gates and masks drive only the next cell, and ``dlclkp_1`` and ``and2_1`` are 0.06 ns
  faster there than the drive-2 cells (measured by swapping them on run 79's wires).
* Three front-end roots instead of two, each for a third of the mains.
* Delay cells are timed in place: each candidate is put in, the subtree is timed, and the slowest that keeps the
  margin is kept. When even the fastest passes the target, the cell is taken out again.
* The ladder holds the drive-2 delay cells between the drive-1 ones, so a cell made faster leaves little early.
* The ECO's target is the latest sink behind no delay cell. It first makes each delay cell whose subtree has moved
  past that target faster, from the upper levels down, then pads the leaves with half the tree stage's margin, in
  up to three passes because a pad takes load off its parent and makes the leaves beside it earlier.

Results
-------

The ss figures of the clock report. Insertion is midway between early and late arrival; the margin is against
3.5 ns.

===  ==============================================================  =========  ======  =====  ==========
Run  Change                                                          Insertion  Margin  Skew   Difference
===  ==============================================================  =========  ======  =====  ==========
79   signed-off layout                                               3.484      0.016   0.534  0.006
84   mux cells, delay cells timed in place                           3.370      0.130   0.589  0.013
85   84 with three front roots                                       3.394      0.106   0.358  0.005
86   85 with the ECO making delay cells faster or taking them out    3.361      0.139   0.448  0.005
87   86 with ``clkbuf_4`` as the fastest step                        3.332      0.168   0.619  0.006
88   86 with the drive-2 ladder and half the margin at the leaves    3.396      0.104   0.322  0.009
89   88's tree on the placement of the slew change and without the   3.646      -0.146  0.353  0.001
     placer's own buffering
===  ==============================================================  =========  ======  =====  ==========

Run 87 missed the skew: ``clkbuf_4`` is slower than ``clkbuf_2`` at a light load (0.29 against 0.26 ns), so it
only added a step that left subtrees 0.2 to 0.3 ns early, which no delay cell could then fill. Run 88 keeps the
skew to 0.32 ns at the cost of some insertion, and its tree is the one kept.

Run 89 placed the design with the 1.5 ns slew limit and without the placer's own buffering (run 80). Every branch
of the tree came out about 0.3 ns slower: the east rib of the latest east sink drove 14 segments over 0.75 pF, and
a front main 0.49 pF, because the flops spread wider. Runs 90 and 91 built that tree with clusters of 8 in place of
12 (90) and mains of 6 in place of 9 (91); the tree stage's own target rose from 3.86 to 4.18 and 4.40 ns, since
the three roots then drive more mains, and both were stopped after the ECO's first step. The placer's own
buffering was kept instead (run 93), which holds the flops closer together.

With the slew change and F = 8 (run 93, :doc:`93_slew_limit`), the same tree gives 3.454 ns at ss, 46 ps inside,
with a skew of 0.338 ns and the source paths 0.007 ns apart. The latest sink is again a table flop, behind the
third front root with no delay cell, so the front roots' wires now set the insertion. Runs that made the front
faster moved the latest sink to the east branch: drive-16 front roots took 0.2 ns off the front and put 0.12 ns on
the east, because the core test mux then drives 0.036 pF more. The aim of 0.15 ns inside is not reached on the
signed-off layout; the insertion delay stays within the specification's limit, and a change to the tree, the
outline or the placement needs the report again.

Not checked
-----------

Runs 84 to 91 were judged by our clock report and the ECO's own timing, not by sign-off. Runs 90 and 91 were
stopped before routing finished.
