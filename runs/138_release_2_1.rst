Runs 138 and 139: release 2.1
=============================

Release 2.1 gates each SRAM port's clock by its select and the cycle after (the specification, "Memory port
gates"). Runs 129 to 137 (``129_memory_port_gates.rst``) built it and met both power goals, but run 136 failed
sign-off's data slew at ss on 25 scan enable pins. Run 138 signs the release off, and run 139 builds it again.

The scan enable leaves
----------------------

Run 136's slew report (rate_b and scan_shift at ss) listed 24 scan enable pins (``SCE``) over the 1.5 ns limit,
the worst 1.516 ns at channel 0's table entries 72 and 8 (``g_channel[0].u_channel.u_phase.g_entry[72].value[1]``).
All 24 hang on one leaf of the scan enable tree, a ``buf_4`` whose 24 loads spanned 33 by 516 um: 22 of them lie
near (950, 960) um and the two table entries near (941, 1440) um, on the far side of a macro row. Its wire took
0.258 pF against 0.093 pF of pins, and its output slew at ss was 1.500 ns. Timed on run 136's final database and
sign-off's ss parasitics, the 21 next-worst leaves spread over 463 to 832 um in one direction (one leaf's loads lay
in a band 809 by 9 um), with slews of 0.94 to 1.46 ns.

The stage cut each level's loads into vertical strips and each strip into groups of equal count from south to
north, so a group took whatever lay next in its strip, across macros and along rows. The tree's cells are kept out
of repair (every mode holds ``scan_en`` constant, and repair would size them down), so neither the stage's nor the
ECO's slew repair could mend the leaf, and the placement estimate read it at 1.189 ns, under the limit.

Code commit a0725d5 cuts the loads in two across the wider side of their box, between whole groups, until a part
holds at most 24 enable pins within 150 um (a branch: 12 leaves within 600 um); a part within the count but over the
bound is cut at its widest gap. Rerun on run 136's clocked database, the stage made 592 leaves (widest 149.5 um)
and 50 branches, and the worst enable slew on placement estimates at ss fell from 1.189 to 0.810 ns.

Run 138: make signoff
---------------------

Run 138 ran ``make signoff SIGNOFF_FLAGS=--record`` on code commit a0725d5 from a clean checkout with an empty
build folder (74 minutes). Both configurations gave SIGNOFF PASS, with every check that applies (30 at 75 MHz, 29
at 90 MHz, 11 of 11 faults at 75 MHz, lock compared, the power goals among the goals), and every own check passed
with its bad input at both grades. The record commit ed895b6 holds its ``runs/signoff.csv``.

==========================================  =====================  =====================
Figure (run 138)                            75 MHz                 90 MHz
==========================================  =====================  =====================
Workload power (goal)                       98.85 mW (108.0)       117.36 mW (129.5)
Clock, sequential, combinational            13.77, 19.38, 13.10    16.50, 23.05, 15.25
SRAMs (Liberty view and allowance)          52.60                  62.55
Worst setup slack at ss                     +2.237 ns              +0.818 ns
Worst hold slack (ff)                       +0.109 ns              +0.109 ns
Static IR drop                              0.053%                 0.063%
Electrical (slew, capacitance, fanout)      28 of 28               28 of 28
==========================================  =====================  =====================

Against run 128 that is 24.36 mW (19.8%) less at 75 MHz and 29.98 mW (20.3%) less at 90 MHz. The worst setup path
at 75 MHz is an output budget (``at_time[53]``); at 90 MHz it is channel 1's accumulator (bank 1 read register 12
to ``sum_q[31]``). The scan enable tree's worst slew at ss on sign-off's parasitics is 0.842 ns, at a branch buffer;
no leaf exceeds it.

``make clock-report`` (both grades give the same tree figures):

======  ===============  ===============  ============  ==========
Corner  From clk_a (ns)  From clk_b (ns)  Source match  Skew (ns)
======  ===============  ===============  ============  ==========
ss      3.378            3.379            0.001         0.250
tt      1.950            1.950            0.000         0.215
ff      1.362            1.361            0.001         0.185
======  ===============  ===============  ============  ==========

The insertion is 122 ps inside the 3.5 ns limit at ss, against 47 ps in run 128, so the aim of at least 0.1 ns is
met. The latest sink at ss is a front-end register (channel 0's ``u_cfd.sample[2]``) on the front branch; the
memory port gates are not among the latest sinks.

The other own checks:

* ``make duty-cycle``: met at every corner and both grades; the shortest low phase at the SRAM clock pins at ss is
  4.439 ns at 90 MHz and 5.551 ns at 75 MHz against 1.404 ns needed, and 4.504 ns at the 528 gate latches against
  0.658 ns; no falling-edge register on clk_core.
* ``make capture-timing``: met at every corner; setup +2.679 ns at ss, hold +0.132 ns at ff (+0.203 ns across the
  trees).
* ``make rate-switch`` and ``rate-switch-final`` at both grades: 50 switches, shortest clk_core pulse 6.667 ns at
  75 MHz and 5.556 ns at 90 MHz, 52 frames matched.
* ``make reset-x`` and ``reset-x-final``: 15,179 samples, none unknown; ``make scan-shift`` and
  ``scan-shift-final``: 16 chains of 780 to 787 flops.
* ``make check-spares``: 67 groups, 936 cells, farthest logic cell 179.1 um from a whole group;
  ``make check-spare-clocks``: 64 groups and domains, farthest spare flop 155.5 um from an ungated leaf.
* ``make check-handoff`` and ``make check-netlist``: passed at both grades (42,215 instances).
* ``make memory-gates``: 200,856 edges a port, 96,548 words read back.

Power before and after
----------------------

``make power-breakdown`` on run 128's build and on run 138's (the specification, "Where the power goes", gives the
units):

=================================  ===========  ===========  ===========  ===========
Class (mW)                         75 MHz,      75 MHz,      90 MHz,      90 MHz,
                                   run 128      run 138      run 128      run 138
=================================  ===========  ===========  ===========  ===========
Clock                              13.72        13.77        16.43        16.50
Sequential                         19.88        19.38        23.66        23.05
Combinational                      16.29        13.10        19.28        15.25
SRAMs, Liberty view                33.33        12.60        39.96        14.55
SRAMs, limits' allowance           40.00        40.00        48.00        48.00
Total                              123.21       98.85        147.33       117.36
=================================  ===========  ===========  ===========  ===========

The sixteen SRAM clock pins fell from 33.08 to 12.39 mW at 75 MHz (20.69 mW, against 20.72 mW estimated from run
128's select rates) and from 39.69 to 14.34 mW at 90 MHz. Each pin now toggles at 51 to 58 million edges a second
at 75 MHz, its port's selected share of 150 million (38.8, 38.8, 37.9 and 34.1% for the write and read ports of
banks 0 and 1), so the gates pass no more than the selected cycles and their extra edges. The 16 gates take
0.09 mW. The combinational power fell by 3.19 mW, mostly in the drain (2.67 to 1.36 mW) and the bank read registers
(2.02 to 1.26 mW), which follow the memories' outputs. The report's port table gives each pin's clocked share of
clk_a's edges beside its selected share; on run 138 they agree to 0.1% on every pin, so the extra edges are few, and
the saving left by gating on the select alone reads 0.01 mW (20.70 mW on run 128's build).

Run 139: the second build
-------------------------

Run 139 built the same commit in a second clean checkout with an empty build folder (``make gds`` and
``make handoff``). Its final DEF, GDS and netlist equal run 138's byte for byte (GDS SHA-256 ``c6eba132...``), and
its hand-off views equal those of run 138's ``make handoff`` apart from the three SPEFs' ``*DATE`` line.

Release runs
------------

On run 138's build, with the worktree at the record commit ed895b6, ``signoff run --release`` passed for both
configurations, each with its own output folder:

.. code-block:: text

   SIGNOFF PASS isere_bam: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       14 of 14 items passed, 107 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS isere_bam_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff`` wrote the views whose checksums the releases page lists, and ``make check-handoff``,
``check-handoff-test``, ``check-netlist`` and ``check-netlist-test`` passed again on them. The rate switch with
routed delays (``make -k rate-switch-timed rate-switch-timed-test``) passed at ss and ff at both grades, 50 switches
and 52 frames each, and its ungated mux was refused each time:

=======  ===============================  ===============================
Grade    Shortest phase at the far leaf,  Shortest phase at the far leaf,
         ss (ns)                          ff (ns)
=======  ===============================  ===============================
90 MHz   4.885                            5.419
75 MHz   5.996                            6.530
=======  ===============================  ===============================

Not run for this release: power in rate B, in scan shift (where every memory port gate is open) and at corners other
than tt, as in earlier releases.
