Runs 70 to 79: whole sign-off runs
==================================

Each of these runs built the flow from synthesis to the GDS in a checkout of the named commit (4 threads, 8 for
routing), redoing each stage whose inputs had changed in content, and ran the sign-off command on it, followed by
our own checks in the order of ``make signoff``. Runs 74 and 75 ran only the sign-off groups named, each with its
own output folder. Figures are from the sign-off report of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Sign-off
     - Failed
     - Setup, hold (ns)
   * - 70
     - 4d9ee7b
     - whole, 25 passed
     - not kept in a record
     - +1.65, +0.11
   * - 71
     - 9b474eb
     - whole, 26 passed
     - clocks (tree, slew 1,018 ps at tt, port skew 1.08 ns), electrical (92 pins up to 1.74 ns, one leaf at
       609 fF), drc (3 npc.2 markers), record
     - +0.889, +0.106
   * - 72
     - e728899
     - whole, 28 passed
     - electrical: 4 SRAM data pins up to 0.88 ns at ss, clk_scan with no buffer
     - +1.103, +0.131
   * - 73
     - e1688f7
     - whole, with the pending rows of run 71
     - electrical: 3 pins up to 1.04 ns (``u_bank1`` of channel 0, ``addr0[0]`` and ``din0[0]``)
     - not kept
   * - 74
     - 482291d without the second slew round
     - electrical, slack, clocks
     - electrical: ``antbuf18452/A`` 1.25 ns, one repair buffer 1.08 ns
     - +1.68, +0.106
   * - 75
     - 482291d with 5% slew margin
     - electrical, slack
     - electrical: ``antbuf18244/A`` 0.760 ns
     - +1.68, +0.106
   * - 76
     - 482291d
     - whole, SIGNOFF PASS
     - none
     - +1.442, +0.106
   * - 77
     - 8e70310 with the frozen outline
     - whole, SIGNOFF PASS
     - none; our clock report missed skew at ss (0.738 ns)
     - +0.612, +0.123
   * - 78
     - 2fdcd5f
     - whole, SIGNOFF PASS
     - none
     - +0.606, +0.123
   * - 79
     - 32a453f
     - whole, SIGNOFF PASS, record compared
     - none
     - +0.606, +0.123

Run 71 and the tree
-------------------

Run 71 failed the clock checks on the tree of run 30. The rebuilt tree of run 41 (commit d319fbe), with every
table and front leaf at drive 16 and a mirrored buffer for each side's mux flops, passed them in run 72:

.. code-block:: text

   PASS  clocks       21 of 21 items passed
   clock_slew_ps 130.3, port_skew_ns 0.299, clock_latency_ns 3.247 (rate_a, ss)

Both sides of the glitch-free mux now reach their 11 flops through a ``clkbuf_4`` placed as a mirror pair, and
no register is clocked straight from a pin. The npc.2 markers of run 71 are gone since ``and2_0`` was kept out of
synthesis (commit 6ca16fa) and the tie cells keep one site of padding through every legalization.

The stages also had to be fixed on the way. Repair after the tree now uses ``bufinv`` cells, which the scan enable
stage took for loads of an inverted enable, and an antenna repeater landed next to a tie cell because the padding
was set only after antenna repair.

Slew at the SRAM beside the notch
---------------------------------

Run 72 failed electrical on four data pins of ``g_channel[0].u_average.u_bank1``, the lowest-row macro next to the
notch, and on ``clk_scan``, which met both test muxes without a buffer. The clock tree stage now puts a
``clkbuf_8`` on ``clk_scan``.

.. code-block:: text

   fail slew/rate_a/ss_100C_1v60: 4 pins over; worst g_channel[0].u_average.u_bank1.u_macro/din0[15] 0.8825 ns
   fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_scan

The ECO had passed these pins with 5% margin on the platform's extraction. Their nets were 1.77 mm long for a
driver 550 um above the pin. The macro's write pins are on its south edge, which faces a 21 um strip with no rows,
and its west end has only the 10 um halo to the notch, so the router took most of these nets round the east end
through the vertical channel. A wider margin alone (20%, run 73) moved the misses to other pins of the same
macro, up to 1.04 ns. The scan enable stage now places a ``buf_8`` for each of that macro's south-edge inputs at
the top of the east channel (data pins) or of the nearer end (address and mask pins). The routed lengths then fell
from up to 1.8 mm to 0.5 to 1.0 mm.

Sign-off extracts the slow corner with the kit's maximum RC rules, which put up to a quarter more slew on long
nets in crowded channels than the platform's rules used by the ECO. The ECO now repairs setup and hold on the
platform's wires, then slew and capacitance on the maximum RC rules in rounds, with antenna repair after every
reroute, until no pin is over (three rounds at most). Run 74 made only one such round, and the router's antenna
repeaters and reroutes left two new misses. Run 75 ran the rounds with a 5% margin, which left one pin at
0.760 ns where the ECO's own count found none. With 15% the ECO's log reads:

.. code-block:: text

   eco: slew round 1, 11 slew and capacitance misses on maximum RC
   eco: slew round 2, 6 slew and capacitance misses on maximum RC
   eco: slew round 3, 0 slew and capacitance misses on maximum RC

and sign-off's electrical group passes.

The clock report
----------------

Our clock report had extracted the routed layout without ``-for_timing``, so the timer saw no wires and the
routed figures of earlier records counted cells and pins only. Run 71's clock report figures (3.07 ns of insertion
and 0.95 ns of skew at ss) and run 72's (2.44 and 0.62) are therefore not valid; placement figures (runs 40 and
41) were estimated with wires and stand. The report's bad input had also failed for the wrong reason on a routed
layout (extraction refused the moved gate), and now drops the signal routing so that the report itself refuses
the mismatch.

Run 76 on 482291d
-----------------

Run 76 is the whole sign-off on commit 482291d. A second build of the same commit from an empty build folder gave
a final DEF identical to the byte (sha256 ebd6cfd1...), so the result rebuilds from the committed files. Its
report ends:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        87 of 87 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_throughput=1 bench_latency_cycles=9 synth_cells=33420 cell_area_um2=6.1787e+05
   power_mw=125.68 period_ns=13.333 setup_slack_ns=1.4421 hold_slack_ns=0.1061
   SIGNOFF PASS isere_bam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --record`` wrote this run's figures to ``runs/signoff.csv`` (generated), which run 78 has since replaced. Our own checks on the same layout all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report`` (extracted wires)
     - insertion 3.371 / 1.924 / 1.335 ns at ss / tt / ff (limit 3.5), source paths within 0.008 ns (0.15),
       skew 0.518 / 0.346 / 0.255 ns (0.6)
   * - ``make clock-report-test``
     - refuses the moved B-side gate: source paths 1.18 ns apart at ss
   * - ``make capture-timing``
     - scan capture setup +4.045 ns at ss, hold +0.137 ns at ff (+0.184 across the trees)
   * - ``make capture-timing-test``
     - refuses a clk_core tree made 0.9 ns late
   * - ``make check-floorplan``
     - utilization 45.1% at placement (602,553 um2 before the tree), 16 chains of at most 805 flops
   * - ``make ownsim``
     - four-state reset on the RTL and the synthesized netlist (13,417 samples, none unknown), scan shift through
       the 16 chains of the placed netlist, 50 rate switches on the synthesized netlist (shortest clk_core pulse
       6.667 ns, 52 frames matched); the netlists are those of this run
   * - ``make ownsim-test``
     - each bad input fails: a lost reset (13,512 failures), a broken scan link (65) and an ungated mux (a 0 ns
       high phase)

Other figures of the run: 44,694 placed cells (taps and fill not counted), 617,866 um2 of cells without taps,
power 125.7 mW with 73.3 mW in the SRAMs, static IR drop 0.07% (1.3 mV), clock-pin slew 125 ps at tt, port
registers within 0.307 ns of the mean arrival, 0 router violations and 0 DRC markers.

What was not checked: the SRAMs have typical timing views only, so paths that touch them are estimates at ss and
ff. Power and IR drop rest on 5 mW for each SRAM and an activity without cell delays. The IR drop is fed at the
block's met5 pins, not at bumps.

The frozen outline
------------------

Run 76's routed cell area by the specification's definition is 636,377 um2 (taps, tree, repair and antenna cells,
without fill), 47.6% of the planning outline's free core. At 45% that area gives a die of 2,916.40 x 1,457.92 um
with a notch of 729.10 x 728.96 um, and the floorplan's cell area setting now holds it. The pin stage had found the
east macro column by its distance from the die edge, which the wider east strip (37.7 um) broke, and now finds it by
the macros' own extent.

Run 77 built that outline with the flow of run 76. Sign-off passed, but our clock report missed skew at ss:

.. code-block:: text

   ss            3.484      3.477        0.006      0.738      0.738   MISSED: skew over 0.6
            earliest 2.745 from clk_a, 2.739 from clk_b; latest at g_channel[0].u_channel.u_phase.g_entry[38].value[10]

The drain's early flops (``u_drain.entry_data``, behind ``clock_east_west_0``) reached 2.745 ns while the table
flops of channel 0 reached 3.484 ns. The tree stage had balanced both within 0.1 ns on placement estimates, so the
spread comes from the routed wires. The ECO now extracts the routed layout first and puts a delay cell in front of
each leaf whose sinks arrive early, with the same procedure as the tree stage (``flow/clock_targets.tcl``), then
repairs setup and hold. In run 78 it padded 81 leaves, and the report reads:

.. code-block:: text

   ss            3.484      3.477        0.006      0.534      0.534   met
   tt            1.900      1.896        0.005      0.260      0.260   met
   ff            1.298      1.294        0.003      0.174      0.174   met

Run 78 passes the whole sign-off (29 checks) and every own check. Setup slack in rate A fell from +1.442 to
+0.606 ns with the larger outline and the padded leaves, and hold is +0.123 ns at ff. Other figures: 44,782 placed
cells, 635,967 um2 routed by the specification's definition (44.8%), power 125.4 mW, IR drop 0.07% (1.3 mV),
clock-pin slew 124 ps at tt, port registers within 0.25 ns of the mean arrival, scan capture setup +2.880 ns at ss
and hold +0.139 ns at ff, global routing 2.6% of the die over capacity, 0 router violations and 0 DRC markers.
``runs/signoff.csv`` now holds run 78's recorded figures. The insertion delay at ss is 16 ps inside its limit, the
smallest margin of any target.

Run 79 repeats the whole sign-off and every own check on commit 32a453f, which changes only comments, documents, the
equivalence targets' names and CI's tool check after run 78. Its final DEF is the same to the byte as run 78's, and
a build of commit 716447a from an empty build folder gave that DEF too. With ``runs/signoff.csv`` committed, the
record check now compares the figures and passes:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS isere_bam: 30 passed; not applicable: frozen, rebuilt, levels, faults
