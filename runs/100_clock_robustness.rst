Runs 100 to 106: clock insertion that holds
==========================================

Run 97 had 82 ps of insertion margin at ss, and run 99, with 16 scan buffers moved, missed the specification's 3.5
ns by 19 ps. These runs find why the tree moved that much between similar placements, and cut the latest branch at
its cause. Runs 100 to 103 start from run 99's databases (commit 1f0ffef): runs 100 to 102 from its routed
database, with the ECO changed, and run 103 from its placed design, with the tree stage changed too. Runs 104 to
106 build the final flow: 104 and 106 from an empty build folder, 105 from run 104's routed database. Threads are
4, with 8 for routing, and every figure is from our clock report (``make clock-report``) on extracted wires.

Why run 99 moved
----------------

The ECO sizes up the front root whose branch holds the latest sink. On run 99's wires that lowered the latest
sink behind no delay cell from 3.792 to 3.569 ns (late arrival, with the 5% derate), and the delay cells of the
other branches, which the tree stage had balanced to about 3.79 ns, then had to give up 0.28 ns. Those already at
the fastest step were taken out, one at a time, and each removal joined the cell's loads to its parent's net. That
net's extracted wires no longer fitted its pins, and the estimate that stood in for them was far too slow. We
traced one branch with the ECO stopped after its first round:

======================================  ==============  ===============  ========================
Arrival at the loads of                 Estimate (ns)   Extracted (ns)   Slew, estimate/extracted
======================================  ==============  ===============  ========================
``clock_front_main_38166``              2.759           2.425            0.867 / 0.383 ns
``clock_front_cluster_128115`` below    4.208           3.041            1.261 / 0.342 ns
======================================  ==============  ===============  ========================

On the estimate the whole branch stood at 4.99 ns, so every delay cell in it came out too: 58 in all. Once
routed, the branch lost the light inputs of its delay cells and gained the inputs of the mains and clusters, and
its latest sink behind no delay cell came to 3.692 ns. The second round padded every other leaf up to that, which
gave 3.519 ns midway between early and late.

Fixes
-----

* ECO (``flow/eco.tcl``): delay cells are only made faster while their subtree passes the target, on extracted
  wires. Those that would have to go are taken out together at the end of a pass, and their nets are routed and
  extracted before anything else is decided. A delay cell below one that is to go waits for the next pass. The
  target is taken again after each pass with removals, and held from the first leaf pads on.
* ECO: each front root whose branch holds the latest sink is tried at drive 16 in turn, and kept only if the
  latest sink comes earlier (run 99 tried one).
* Tree stage (``flow/cts.tcl``): each east channel's segments are split at the spine into a west and an east
  group, and a group of more than six segments is halved again, each with a rib driver of its own at the spine.
  One rib drove a whole channel before.

With the ECO fixed (run 102), the east branch set the latest sink. Its stages at ss, without derates:

===============================  ==========  ========  =================
Stage (run 102)                  Delay (ns)  Fanout    Slew out (ns)
===============================  ==========  ========  =================
Core test mux ``mux2_8``          0.523       4 roots   0.356
East root ``clkbuf_16``           0.490       1         0.255
Spine ``clkinv_16``               0.367       5         0.361
Rib ``clkinv_16``                 0.609       13        0.634
Segment ``clkinv_8``              0.500       4         0.340
Leaf ``clkinv_8``                 0.246       4 flops   0.149
===============================  ==========  ========  =================

The rib drove 13 segments over 1,770 um of its channel, and its slow edge also slowed the segments. In run 103 the
spine drives eight ribs and the west driver (0.44 ns), the slowest rib has a slew of 0.449 ns, and the east
branch's latest sink behind no delay cell is 3.393 ns, 0.11 ns earlier.

Results
-------

Insertion is at ss, midway between early and late arrival. The target is the ECO's, late arrival with the derate.

===  =============================================================  =========  =====  =====  =======  ============
Run  Change                                                         Insertion  Skew   tt     ff       ECO target
===  =============================================================  =========  =====  =====  =======  ============
99   signed-off flow (commit 1f0ffef)                               3.519      0.321  1.983  1.378    3.569, 3.692
100  ECO: removals together, then routed and extracted              3.488      0.308  1.968  1.372    3.569, 3.661
101  100 with ``clkbuf_4``, ``_8`` and ``_16`` as the last steps    3.487      0.310  1.970  1.373    3.569, 3.660
102  100 with every front root tried at drive 16                    3.503      0.283  2.005  1.395    3.569, 3.644
103  102 with the east ribs split, from run 99's placed design      3.408      0.350  1.955  1.384    3.485, 3.562
===  =============================================================  =========  =====  =====  =======  ============

Run 101 took out the same 22 delay cells as run 100, so strong buffers as the last steps do not avoid removals
and were dropped. In run 102 the second root took 0.05 ns off the front, but the test mux's load put the east
branch on top (3.503 ns), which the rib split then cut. Removals still raise the target: in run 103 the ten
delay cells taken out lifted it from 3.485 to 3.562 ns, and the latest sink (a table flop of channel 1) ends
16 ps past it after the last routing. The source paths stayed within 0.009 ns in every run.

The final flow
--------------

Run 104 built commit 715c9b7 from an empty build folder and reproduced run 103's tree exactly (3.408 ns at ss,
the same ECO log), which shows the flow repeats. Sign-off then failed on slew: the test mode net reached the two
test muxes with 2.002 ns at ss against 1.5 ns.

.. code-block:: text

   fail slew/rate_a/ss_100C_1v60: 4 pins over; worst rebuffer886/A 2.002 ns (at most 1.5),
        u_clocking.u_core_test_mux.u_cell/S 2.002 ns (at most 1.5)

``test_mode`` is held by case analysis in every mode, so neither the flow's repair nor its slew report saw the
net, which a ``clkbuf_1`` drove to three loads. The ECO now lifts the test mode's case with the scan enable's
while it repairs and reports slew (commit 619eb8c). Run 105 ran that ECO on run 104's routed database. Its first
slew round found five misses on maximum RC and repaired them, sign-off's electrical check passed, and the
insertion came to 3.431 ns, with the ``clk_a`` path 25 ps slower than in run 104 once the repaired nets were routed
again. The source paths stayed 0.025 ns apart against 0.15 ns. Run 106 built the final code commit from a clean
checkout with an empty build folder.

===  ===========================================  =========  =====  ==========  =================================
Run  Flow                                         Insertion  Skew   Difference  Sign-off
===  ===========================================  =========  =====  ==========  =================================
104  715c9b7, empty build folder                  3.408      0.350  0.003       failed: electrical, faults
105  619eb8c, ECO again on run 104's route        3.431      0.349  0.025       failed: faults (pending row)
106  f81c8ca, clean checkout, empty build folder  3.431      0.349  0.025       SIGNOFF PASS, 29 passed
===  ===========================================  =========  =====  ==========  =================================

Run 105's faults check failed only because the pending list still held the clock source fault's row, which the
command asks to remove once the fault is seen; run 106 runs without it. Run 106 repeats run 105's tree to the
picosecond. Every own check passed on it except the hand-off check (``signoff/pending``), whose two outputs at ss
read up to 0.010 ns more slack through the Liberty models than flat timing.

.. code-block:: text

   SIGNOFF PASS isere_bam: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   FAIL rate_a/ss_100C_1v60: at_time[5] setup fall slack +6.0852 ns through the model, +6.0751 ns flat,
        0.0101 ns more (at most 0.005 ns allowed)

The lock was not applicable in run 106 because its clean checkout stood outside the project's workspace, where the
locked limits are kept; run 105, in the workspace, passed the lock with the same limits file. Runs 107 and 108,
which buffer the outputs for the hand-off models and sign off the final commit, are in :doc:`107_release`.

Left
----

The margin in run 103 is 92 ps and in the final layout 69 ps, short of the aim of 0.15 ns. The front (3.375 ns
behind no delay cell) and the east (3.393 ns) now stand within 20 ps of each other, so a further cut needs both. A
what-if on run 103's wires put the ribs with three segments or fewer at drive 8 (0.045 ns off the east, 0.02 ns off
the latest sink behind no delay cell and none off the latest sink) and the third front root at drive 16 (0.06 ns
later in total). Neither was kept.

Not checked
-----------

Runs 100 to 103 were judged by our clock report and the ECO's own timing, not by sign-off. Run 101's variant and
the estimate trace above were made on copies of the flow that were not committed.
