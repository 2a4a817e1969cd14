Synthesis margin for rate A
===========================

The first full netlist met rate A before placement with 0.94 ns to spare, with no wires and the high-fanout nets
buffered in memory. After global and detailed placement, with the flops swapped for scan flops and the chains
stitched, rate A missed by 0.68 ns. The worst paths were the divider's remainder stages, a ripple of eleven full
adders at about 0.92 ns each at the slow corner, followed by the scan flop's setup of 0.69 ns::

    g_channel[2].u_channel.u_divider.divisor[3][0]/Q (sdfrtp_1)      0.808
    _25619_/COUT (fa_1) ... _25629_/COUT (fa_1)                      11.160
    g_channel[2].u_channel.u_divider.remainder[4][10]/D (sdfrtp_1)   12.920
    library setup time                                               -0.691
    slack (VIOLATED)                                                 -0.678

Placement, scan and buffering took about 1.6 ns from the netlist's slack, so synthesis now aims short of every
clock by a setup uncertainty that is set in the synthesis script only. With 2 ns the divider passed, and the
averaging unit's forwarding path missed by 0.58 ns instead: its select (``g_channel[0].u_average.forward_q[0]``)
drives 0.2 pF of wire into the accumulator region ahead of a 32-bit add to ``sum_q[31]``. With 3 ns every mode
placed with slack to spare, for 1,670 more cells than with no margin. A build for speed throughout reached 3.7 ns
of slack before placement but added 4,800 cells.

=======================================  ===========  ===========  ===========
Figure (rate A, slow corner)             No margin    2 ns margin  3 ns margin
=======================================  ===========  ===========  ===========
Cells after synthesis (flat)             31,880       33,131       33,554
Setup slack, netlist, no wires (ns)      0.94         3.08         3.31
Setup slack, scanned floorplan (ns)                   2.79         3.00
Setup slack, detailed placement (ns)     -0.68        -0.58        1.11
Total negative slack, placement (ns)     -10.49       -1.25        0
=======================================  ===========  ===========  ===========

With the 3 ns margin the worst placed path in rate A ran from the scale setting ``u_regs.scale[2]`` to
``g_channel[0].u_channel.u_cfd.lane[1][11]``. Rate B placed with 4.7 ns and scan shift with 4.9 ns to spare, and
hold with 0.14 ns in every mode.

That placement was fortunate. The next netlist differed mainly in the names of array bits (33,518 cells), yet its
placement missed rate A by 0.73 ns (total -0.90 ns) on the forwarding path again, from ``forward_q[0]`` to
``sum_q[24]``. About 3.3 ns of that path are buffers on 0.10 to 0.16 pF of wire, which synthesis does not see, so
more margin would not mend it. The path needs the accumulator's cells held closer together, or the forwarding
select registered a cycle earlier in the RTL.

Clocks were ideal in every figure above, and no clock tree was built. The first placement ran on an earlier version
of the layout scripts than the others. Hold was not judged at the fast corner.
