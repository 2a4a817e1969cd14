Run 30: first clock tree
========================

The tree stage (``flow/cts.tcl``) ran on the placed database of run 13, with 4 threads. It places the
glitch-free mux under the clock pins, with the A and B sides as mirror images about the axis between the two pins
(gate, mask and the eleven flops on each pin's net), the OR on the axis and the core test mux under it. The test mux
drives two roots. The front-end root carries the table gates (resized to ``sdlclkp_4``) in clusters of 12 under
``clkbuf_16`` cluster buffers, and the plain flops under ``clkbuf_8`` leaf buffers whose clusters join the table
clusters at the cluster level, then six mains. The east root carries the accumulators, bank period, drain, slot
outputs and the 16 SRAM clock pins (one ``clkbuf_4`` beside each pin), under channel and column buffers. Every level
is clustered by place into groups of equal count with the buffer at the centroid. The delay targets then weaken the
drivers of early subtrees, upper levels first. Timing was repaired at the slow and fast corners in every mode after
the constraints were read again with the tree built.

Three settings were tried, and the clock report (``make clock-report``) measured each at every corner on wires
estimated from placement. Insertion is the latest sink, midway between early and late arrival.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion ss / tt / ff (ns)
     - Source match ss (ns)
     - Skew ss / tt / ff (ns)
   * - tree builder below two roots, leaves of 28
     - 5.02 (late arrival, not midway)
     - not measured
     - 0.64 front, 0.36 east inside each root (tree builder's own figures)
   * - own levels, leaves of 28, targets on mains and columns (routed as run 31)
     - 5.00 / 2.99 / 2.14
     - 0.005
     - 1.41 / 0.92 / 0.70
   * - own levels, leaves of 16, targets on two levels (committed)
     - 5.19 / 3.07 / 2.17
     - 0.005
     - 1.21 / 0.82 / 0.68

The mirrored sources match well inside the 0.15 ns limit: both reach the test mux output at 1.278 ns at the slow
corner, so the upper-level adjustment of the two pin nets was not needed. Insertion and skew miss. The four mux
cells take 1.28 ns, close to the plan's 1.22 ns, but the levels below take about 3.9 ns where the plan has 2.1 ns.
Two causes stand out in the slow-corner path to the latest sink (a drain flop at the southeast):

.. code-block:: text

   1.278 ^ u_clocking.u_core_test_mux.u_cell/X (mux2_2)
   1.811 ^ clock_east_root/X (clkbuf_16)           0.443 pF
   2.296 ^ clock_east_column_2/A                    slew 1.085 ns after 2.5 mm of wire
   3.222 ^ clock_east_column_2/X (clkbuf_16)
   3.885 ^ clock_east_channel_7/X (clkbuf_16)
   4.596 ^ clock_east_leaf_38/X (clkbuf_8)          28 flops, 0.182 pF

The wire from the root at the pins to the far column runs round the macros, and its slew of over 1 ns costs the
column buffer 0.9 ns. The leaves of 28 flops take 0.7 ns. Leaves of 16 did not help, because the delay targets then
held every subtree to the latest arrival. The remaining skew sits inside the subtrees, where a weakest driver of
``clkbuf_4`` still arrives early.

Timing closed on estimated wires after repair, in every mode at both corners: setup slack 1.07 ns (clk_core, rate_a)
and hold slack 0.09 ns, TNS 0. Hold repair added about 1,300 buffers, and the resizing touched about 7,700 cells.

Next steps for the tree: a repeater halfway along each long root wire, a root placed nearer the middle of the front
ends with a second front root for the west half, and balancing inside the clusters. The 3.5 ns insertion at the slow
corner needs about 1.3 ns less from the levels below the mux, which the plan's budget shows is tight even with
ideal wires. The clock report was also run on the same layout with the B gate moved 0.5 mm from its pin
(``make clock-report-test``), and it failed as it must, with the sources 1.18 ns apart at the slow corner.
