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

Placement, scan and buffering took about 1.6 ns from the netlist's slack. Synthesis now aims 2 ns short of every
clock (a setup uncertainty of 2.4 ns in rate A, set in the synthesis script only), so that the adders on the
longest paths are built for speed. A build for speed throughout reached 3.7 ns of slack but added 4,800 cells,
against 1,250 for the margin.

=======================================  ===========  ===========
Figure (rate A, slow corner)             No margin    2 ns margin
=======================================  ===========  ===========
Cells after synthesis (flat)             31,880       33,131
Setup slack, netlist, no wires (ns)      0.94         3.08
Setup slack, scanned floorplan (ns)                   2.79
Setup slack, detailed placement (ns)     -0.68        -0.58
Total negative slack, placement (ns)     -10.49       -1.25
=======================================  ===========  ===========

The divider no longer limits rate A. With the margin, the worst placed path runs in the averaging unit, from the
forwarding select (``g_channel[0].u_average.forward_q[0]``) through a 32-bit add to ``sum_q[31]``. Its select net
drives 0.2 pF of wire into the accumulator region, and that path is left to the placement of the accumulators.
Rate B placed with 4.0 ns and scan shift with 2.9 ns to spare.

Clocks were ideal in every figure above, and no clock tree was built. The two placements ran on different versions
of the layout scripts, so the placed figures are not strictly comparable. Hold was not judged at the fast corner.
