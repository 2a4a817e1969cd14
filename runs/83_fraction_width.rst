Run 83: measured fraction width
===============================

The interpolated fraction width F (the top-level parameter ``FRAC_BITS``) sets the number of divider stages,
S = ceil(F/2), and with it the latency of 4+S cycles and part of the cell count. The requirements plan F at 10 bits
and accept 8 to 12 after trial synthesis. Until this run the specification gave the cell count at F = 8 and F = 12
only as a scaling of the F = 10 count, because synthesis could be run only at the RTL's own F and the testbench
simulates only F = 10. This run measures it.

Method
------

``make`` now takes ``FRAC_BITS``, which overrides the top-level parameter in synthesis and in the equivalence
reference (see ``tools/README.rst``). Left empty, the RTL's own value holds, and the default build gives the same
netlist to the byte as before (sha256 06fc8ca5, also the netlist of run 78). Each width was built in a folder of its
own from the committed RTL, through detailed placement on the frozen outline, with the floorplan's cell area left
as committed:

.. code-block:: text

   make BUILD=build/F8 LAYOUT_DIR=build/F8/pd/main FRAC_BITS=8 THREADS=4 synth place
   make BUILD=build/F8 LAYOUT_DIR=build/F8/pd/main FRAC_BITS=8 equivalence timing-placed check-floorplan placed-cells

The synthesized count is that of the flat netlist less the eight SRAMs, as the sign-off counts it (33,420 at F = 10
in run 78). The count by unit is that of the build that keeps module borders. Placed cells are counted by
``make placed-cells`` on the detailed-placement DEF, without taps and fill, which is the sign-off's own count (run
78's final DEF gives 44,782 with it). Area and utilization are those of ``make check-floorplan``, taps included.
Timing is ``make timing-placed``: slow corner, ideal clocks, wires estimated from placement, 5% on-chip variation.

The runs were made on commit cc5b7e9, whose ``flow/`` is that of commit 716447a, with the tool versions of
``tools/README.rst``. The build at F = 10 gave the same detailed-placement DEF to the byte as a kept build of the
signed-off design (sha256 5e9a8127), whose final DEF passed the whole sign-off, and a second build at F = 8 repeated
the first one's figures exactly. The synthesized netlists at F = 8 and F = 12 were proved equal to the RTL at their
own F by ``make equivalence``. As a check of the override, the F = 8 netlist was refused against the reference at
the RTL's own F (357 registers without a partner).

Synthesis (both builds) and placement took 32 to 57 s a width, with up to two widths at a time and 4 threads each,
and each proof took 17 s. F = 9 and F = 11 were built too, because each takes under a minute. An odd F runs one
divider bit more and drops it, so it costs the stages of the next even F.

Results
-------

Latency is 4+S. The bench measured it only at F = 10 (9 cycles, run 78), see `Not checked`_.

.. list-table:: Synthesis
   :header-rows: 1

   * - F
     - S
     - Latency (cycles)
     - Synthesized cells
     - Registers
     - Dividers (4)
     - Combiners (4)
     - Top level
     - All units
   * - 8
     - 4
     - 8
     - 32,640
     - 12,590
     - 2,896
     - 760
     - 213
     - 33,083
   * - 9
     - 5
     - 9
     - 33,307
     - 12,893
     - 3,516
     - 864
     - 213
     - 33,763
   * - 10
     - 5
     - 9
     - 33,420
     - 12,897
     - 3,640
     - 860
     - 200
     - 33,854
   * - 11
     - 6
     - 10
     - 34,500
     - 13,208
     - 4,356
     - 972
     - 226
     - 34,690
   * - 12
     - 6
     - 10
     - 34,757
     - 13,212
     - 4,388
     - 984
     - 265
     - 34,790

The other units move by 64 cells or fewer, and not in step with F (phase units 18,196 to 18,260, constant
fraction 4,600 to 4,644, averaging 2,296 to 2,347, drain 1,058 to 1,121).

.. list-table:: Detailed placement on the frozen outline
   :header-rows: 1

   * - F
     - Placed cells
     - Against 37,000
     - Cell area with taps (um2)
     - Utilization
     - Setup, rate A (ns)
     - TNS (ns)
     - Hold (ns)
   * - 8
     - 42,496
     - +14.9%
     - 581,793
     - 41.0%
     - +1.107
     - 0.000
     - +0.190
   * - 9
     - 43,505
     - +17.6%
     - 600,944
     - 42.3%
     - +0.870
     - 0.000
     - +0.195
   * - 10
     - 43,688
     - +18.1%
     - 601,366
     - 42.3%
     - -0.096
     - -0.096
     - +0.291
   * - 11
     - 45,115
     - +21.9%
     - 618,748
     - 43.6%
     - -3.221
     - -6.843
     - +0.183
   * - 12
     - 45,477
     - +22.9%
     - 621,415
     - 43.8%
     - -2.480
     - -16.055
     - +0.181

Setup in rate B and scan shift has at least 3.2 ns to spare at every width, and hold is the worst of the three
modes. The floorplan check passes at every width.

A divider stage costs about 186 cells a channel, so the scaling was right for the dividers (744 cells for the four).
It missed the rest. The combiners' alignment registers grow with S as well (100 and 124 cells for the four), the
flat netlist grows by more than the units' sum at F = 12, and placement adds repair buffers roughly in proportion.
The layout's own cells rise from 9,856 at F = 8 to 10,268 at F = 10 and 10,720 at F = 12. Going from F = 10 to 8
therefore saves 780 synthesized and 1,192 placed cells, and going to 12 adds 1,337 and 1,789. The scaling had put
both at about 700.

Timing at F = 11 and 12
-----------------------

The dividers keep their margin at every width (worst setup slack into a divider register +1.28, +1.21, +1.44,
+0.65 and +1.42 ns at F = 8 to 12, in rate A). These unit slacks and the register locations below were read by hand
from each placed database with the settings of ``make timing-placed``, and that query is not committed. What misses at F = 11 and 12 is channel 3's accumulator, which F does not
change. Its path runs from the bank select through the read-data mux and the 32-bit add, and it is also the worst
path at F = 10 at placement (-0.096 ns), which run 78's tree and repair stages took to a design-wide +0.606 ns.
With about 1,800 more cells the placer moves part of that loop. At F = 12 ``sum_q[31]`` lands about 450 um further
north than at F = 10, just above bank 1 of the pair, and two weak inverters then drive the long wire:

.. code-block:: text

     2    0.140    0.610    0.802    4.819 v rebuffer14264/Y (sky130_fd_sc_hd__inv_2)
     1    0.150    1.073    1.127    5.946 ^ rebuffer14265/Y (sky130_fd_sc_hd__inv_2)
                   0.042    0.000   14.948 v g_channel[3].u_average.sum_q[31]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)
                                    -2.480   slack (VIOLATED)

This is the known risk of the accumulate paths round the notch, and it is a placement effect, not logic depth.
Whether the tree, repair and ECO stages close it at F = 11 or 12 was not run.

Choosing F
----------

No width in the accepted range comes near 37,000 placed cells. The smallest, F = 8, places 42,496 cells, 14.9%
over. It is the width nearest the estimate, 1,192 cells (2.7%) below F = 10. Its latency is 8 cycles, two under
the limit, and it has the best setup slack at placement. At F = 10 the tree, hold and ECO stages added 1,094 cells
between placement and the routed layout. Adding the same to F = 8 gives an estimate of about 43,600 routed cells
and 43.5% routed utilization, against 44,782 and 44.8% in run 78.

The cost is two bits of the fraction. The fraction's LSB is one sample interval over 2^F, and a sample interval is a
quarter of the core period, so in rate A it is 13.0 ps at F = 8, 3.26 ps at F = 10 and 0.81 ps at F = 12 (64, 16
and 4 units of ``at_time``). The requirements give no resolution, only the plan of 10 bits.

We therefore recommend F = 8 if the count against the estimate decides, since it is the only width that brings the
count down, and only if 13 ps steps in rate A are fine enough for the feedback. Otherwise F = 10 stays. F = 9 gives
nothing, because it places within 200 cells of F = 10. F = 11 and F = 12 are the largest, use the whole latency
budget and miss rate A at placement.

Changing F
----------

The RTL takes F from the top level's default in ``rtl/isere_bam.sv``, and every unit is given it from there. The
bench can't override a parameter, so ``tb/isere_bam_tb.sv`` and ``tests/rate_switch_tb.sv`` each keep their own
``FRAC_BITS``, which must move with the RTL's. The reference model takes F when it is built and its self-test
already works the specification's example at every width from 8 to 12. A new F then needs the whole flow, a whole
sign-off run on the frozen outline and a new ``runs/signoff.csv``, whose latency and synthesized cells change. The
documents that give F = 10 figures are the README's targets, the specification's "Pipeline", "Size", "Fraction
width" and "Against the estimate", the interface document's "Latency" and the verification and design review
documents.

Not checked
-----------

The latency at F other than 10 was not simulated. The bench and the rate-switch testbench fix F = 10, and a run at
another width needs the three edits above. The model's self-test is the only check of the other widths' arithmetic.
No width was taken beyond detailed placement here, so the routed counts and utilizations above are estimates, and
the F = 11 and 12 misses were not followed through the tree and repair stages. The timing has ideal clocks and
estimated wires, and paths through the SRAMs rest on their typical-only model. The placed counts depend on the
flow's repair settings, so they hold for the flow of commit 716447a only.

Run 92: after the slew change
-----------------------------

Run 93 (:doc:`93_slew_limit`) raised the design's slew limit to the slow Liberty's 1.5 ns, which removed about
4,900 buffers at placement, so the widths were placed again with the constraints and flow of that run (before
its scan port buffers, which add 5 cells), in the same way as above:

.. list-table::
   :header-rows: 1

   * - F
     - Latency (cycles)
     - Synthesized cells, all units
     - Dividers (4)
     - Combiners (4)
     - Placed cells
     - Setup, rate A (ns)
     - Hold (ns)
   * - 8
     - 8
     - 32,977
     - 2,856
     - 784
     - 37,869
     - +0.326
     - +0.187
   * - 10
     - 9
     - 33,559
     - 3,592
     - 860
     - 38,750
     - +0.643
     - +0.180
   * - 12
     - 10
     - 34,492
     - 4,376
     - 988
     - 40,459
     - +1.516
     - +0.195

F = 8 is still the width nearest about 37,000 placed cells (2.3% over at placement), with a latency of 8 cycles,
so the RTL's F is now 8 (commit bfe8529). The bench, coverage and mutants passed at F = 8 in a front-end sign-off
run (bench 18 of 18 items, latency measured at 8 cycles, coverage 3 of 3, mutants 2 of 2). The whole layout at F = 8
is run 93, and the routed count is in the specification's "Against the estimate".
