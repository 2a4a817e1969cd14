Runs 116 to 126: the 90 MHz grade
=================================

Release 2.0 takes release 1.2's STATUS change into the RTL and signs off rate A at 90 MHz (clk_a 11.111 ns) on the
same netlist and layout as the 75 MHz specification (the specification, "The 90 MHz grade"). These runs start from
the cause: what misses at 90 MHz, and why.

Run 116: release 1.1's layout timed at 90 MHz
---------------------------------------------

Run 115's routed layout, built for 75 MHz, was timed unchanged at ss with the 90 MHz rate A constraints on sign-off's
parasitics (OpenROAD, one session). It misses by up to 1.022 ns at 74 endpoints, -17.16 ns in all:

======================================================  ============  =========
Class                                                   Endpoints     Worst (ns)
======================================================  ============  =========
Accumulators (``u_average.sum_q``), channels 1 to 3     21            -1.022
Dividers and other channel paths                        35            -0.411
Tracking sum (``u_tracking.turn_sum``)                  9             -0.440
Readout outputs (``rd_data``, ``rd_last``)              4             -0.406
Others                                                  5
======================================================  ============  =========

The worst path starts at channel 1's forwarding select (``forward_q[1]``, 1.13 ns into four loads), fans out to the
32 bits of the old-sum choice through one ``buf_4`` (0.58 ns), and then runs a 32-bit add that synthesis had built
for its 9.9 ns aim with full-adder cells on the carry (0.94 and 0.98 ns each). Its capture flop is clocked 0.39 ns
before the launch flop. The readout outputs end in a ``buf_2`` that drives 0.117 pF of wire to the pin in 1.53 ns.

Run 117: the first layout at 90 MHz
-----------------------------------

The folded RTL synthesized against the 90 MHz constraints (aim 7.7 ns, worst estimate -2.68 ns against that aim,
33,679 cells) and laid out by the unchanged flow with rate A at 90 MHz. At detailed placement the worst setup slack
in rate A at 90 MHz was -0.125 ns (ideal clocks), and only 8 endpoints were within 0.5 ns, 7 of them channel 3's
accumulator. The layout reached the GDS in 18 minutes with 42,200 placed cells and 605,700 um2 with taps (42.5%).

Sign-off's slack, clocks and electrical checks of both configurations on it:

=====================  ========================  ========================
Figure                 75 MHz                    90 MHz
=====================  ========================  ========================
Setup, worst (ns)      +0.597                    -0.515 (2 outputs)
Hold, worst (ns)       +0.125                    +0.125
Clock slew at tt       172 ps at 24 pins         172 ps at 24 pins
Slew, capacitance      2 pins over               2 pins over
Port buffers           ``scan_in[0]`` has none   ``scan_in[0]`` has none
=====================  ========================  ========================

Synthesis at the 90 MHz aim had closed the accumulators' forwarding path: every register path met at 90 MHz, the
worst +0.089 ns from channel 3's ``at_time[12]`` to its accumulator. Four faults of the flow made the misses, none of
the design:

* The two outputs (``at_time[45]`` and ``at_time[60]``) met before the ECO's last rounds. The slew rounds that
  follow the ECO's setup repair then put a chain of ``buf_2`` on their nets (``load_slew12748`` to ``12751``) and
  no setup repair came after them: the ECO's own view went from +3.78 to -0.50 ns on ``at_time[60]``.
* The slew rounds did not converge (50, 32 and 11 misses, with an incremental global route left at 1,342 of
  overflow): the last round's buffer ``load_slew12681`` kept wiring left over from its net's earlier route and
  drove 432 fF.
* The placer, timing-driven at 90 MHz, strung channel 3's ``at_time`` flops along 495 um of the upper channel row
  toward their pins, and the tree's clustering gave nine of them one leaf buffer: 172 ps of clock slew at tt.
* A setup repair took out the buffer that the flow had put on ``scan_in[0]``.

The fixes, all in the flow, went into run 118: each ECO round repairs setup as well as slew on the maximum RC
rules, up to five rounds, until no pin is over and setup is 0.15 ns inside; a leaf whose flops span more than
250 um is split in two at the median; the scan port buffers are kept from repair; and the tree and ECO stages
repair setup with 0.3 and 0.15 ns of margin, their hold repairs keeping the same setup margin (the design
review's finding on the repair margin).

Run 118: the flow's fixes
-------------------------

Run 117's four fixes, the first try of which stopped at global placement: a cell that repair must leave alone can't
be connected, so the scan port buffers are now marked once they are wired. The layout reached the GDS in 22 minutes
with 42,027 placed cells and 605,728 um2 with taps (42.5%).

The ECO's rounds now read:

=====  ================================  =====================================
Round  Slew and capacitance misses       Worst setup slack on maximum RC (ns)
=====  ================================  =====================================
1      114                               +0.115
2      48                                -0.228
3      12                                +0.317
4      7                                 +0.322
5      3                                 +0.322
=====  ================================  =====================================

Sign-off's slack, clocks and electrical checks:

=====================  ========================  ========================
Figure                 75 MHz                    90 MHz
=====================  ========================  ========================
Setup, worst (ns)      +1.656                    +0.544
Hold, worst (ns)       +0.109                    +0.109
Clocks                 pass (21 items)           pass (21 items)
Slew                   3 pins over               3 pins over
=====================  ========================  ========================

Setup now holds at 90 MHz with 0.54 ns to spare, the leaves split at the median brought every clock pin under
150 ps, and the port buffers stayed. The three slew misses are the last round's: the rounds stopped at five with
three misses left, and those are buffers at the ends of nets that the incremental global route led round the
congested upper channel (``net12180`` joins two cells 137 um apart with wiring that spans 1.5 mm, up to the east
edge). The rounds still fell by about half each time, so run 119 lets them go on to eight.

Runs 119 and 120: the ECO's last slew misses
--------------------------------------------

Both redid only the ECO stage and the stages after it on run 118's routed design. Run 119 let the rounds go on to
eight: the misses went 114, 48, 12, 7, 3, and then stayed at 3 for four rounds, with setup at +0.322 ns on maximum
RC throughout. Repair could not mend them by buffering, since their nets' wiring kept the same detour. Run 120 also
routed the nets of the pins still over their limit again in each round, and the misses went 2, 1, 1, 1: the one left
was ``load_slew12247/A`` at 3.68 ns, whose net ``net12180`` the incremental global route led the same way again,
since it keeps an untouched net's old route. The rounds now join each load pin of such a net again before routing,
so that the router treats the net as new (run 121).

Run 121: make signoff from a clean checkout
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on code commit a014710, from a clean checkout with an empty build folder,
with the spare plan at 90 MHz (40 cover groups, 200 um, no flops in the four cover groups beyond the clock bound).
Synthesis, placement, the tree and routing ran as in run 118, and the ECO's rounds converged: 112, 48, 21, 1 and 0
misses, with setup at +0.165 ns on maximum RC after the fifth. But the fourth round's detailed route had left one
net open (``net12274``, at (2511.7, 950.3) um in the upper channel, "more nets than tracks" at its pin), which the
rounds did not look for, and the stage that writes the final database stopped on it, since extraction keeps no
parasitics of a layout with an open net. Nothing was signed off. The rounds now also go on while a net is open, and
route it again with the next round's changes (run 122).

Run 122: open nets in the ECO's rounds
--------------------------------------

Run 121's build again from its routed design, with the rounds watching for open nets. The rounds gave 112, 48, 21,
1 and 0 misses as before, but ``net12274`` stayed open from the fourth round to the eighth: its load is
``output777``, a ``clkbuf_4`` that drives an ``at_time`` pin from the upper channel's east mouth, and the router found
more nets than tracks round its input pin each time it routed the net again. The stage that writes the final
database stopped on it as in run 121. A buffer on a net left open now swaps to its twin of the other family
(``buf_4`` for ``clkbuf_4``), whose pins stand elsewhere, and is placed and routed again (run 123).

Run 123: the open buffer's twin
-------------------------------

With the swap in place, ``output777`` went from ``clkbuf_4`` to ``buf_4`` and back in each of rounds 4 to 8, and
its net stayed open every time: legalization kept the twin on the same spot, where the same tracks were full. The
buffer on such a net now also moves 30 um west, out of the channel's mouth, before legalization (run 124).

Run 124: the open buffer moved west
-----------------------------------

Moved 30 um west in each round, ``output777`` stayed open in rounds 5 to 8, and the router's marker moved with it
along the same row (x = 2421.7, 2392.1 and 2360.1 um, y = 950.3 um, "more nets than tracks" each time): that row of
the upper channel has no free track over at least 150 um. Setup on maximum RC was +0.195 ns after the eighth
round. The buffer now moves four rows up instead (run 125).

Run 125: the open buffer moved up
---------------------------------

Moved four rows up in each round, ``output777`` stayed open again, with the router's marker following it up the
channel (y = 972.1, 983.1, 986.3 and 988.6 um). The open was therefore not the row's tracks but the net itself: its
driver, ``load_slew12452``, is a ``probe_p_8`` that the ECO's slew repair had picked as a buffer, the only probe
cell in the layout (run 118's final DEF has none). Synthesis keeps the probe cells out, but the layout's repair did
not. The ECO now keeps them out too (run 126).

Run 126: both grades signed off on one layout, release not made
---------------------------------------------------------------

Run 121's build with the ECO stage redone at code commit 216e1d6's flow (the stages before it unchanged in content,
built from a clean checkout in run 121). The ECO's rounds gave 112, 51, 23, 1 and 0 misses with no open net. The
sign-off command on this layout:

=================  ==========================================  ==========================================
Figure             75 MHz (``signoff/isere_bam.toml``)         90 MHz (``signoff/isere_bam_90.toml``)
=================  ==========================================  ==========================================
Verdict            SIGNOFF FAIL: faults only (29 passed)       SIGNOFF PASS (29 passed)
Setup, worst       +1.735 ns                                   +0.406 ns
Hold, worst        +0.112 ns                                   +0.112 ns
Workload power     123.12 mW                                   147.22 mW
Cells              33,671 after synthesis                      the same netlist
=================  ==========================================  ==========================================

The 75 MHz run failed only its faults check: two spare-cell faults could not be judged because ``make check-spares``
fails on the clean layout, where two logic cells (``clock_east_segment_09195``, a tree inverter, at 218.4 um) lie
beyond the 200 um bound of every group. Own checks: floorplan, reset, scan shift (placed and final), netlist, spare
clocks, and at both grades the clock report, capture timing and zero-delay rate switch passed with their bad
inputs; ``check-spares`` failed as above; ``check-handoff`` failed at ss on three readout hold slacks that the
models read 5.3 to 9.2 ps more optimistic than flat timing against a 5 ps tolerance. The duty-cycle check, the
delay-annotated rate switch, the change-in-metal checks and the release runs were not run.

Release 2.0 is built from a clean checkout in runs 127 and 128 (``127_release_2_0.rst``).
