Runs 127 and 128: release 2.0 from a clean checkout
===================================================

Both runs built the whole layout from a clean checkout with an empty build folder and 4 threads a stage (8 for
detailed routing), and gave the same final DEF and GDS byte for byte (SHA-256 ``de26780c...`` and ``2d6a8aea...``).

Run 127: the spare cover of the empty rows
------------------------------------------

Code commit 182cfa4, after run 126's two misses:

* ``make check-spares`` had failed on two clk_core segment drivers that the tree stage put in the empty rows along
  the top edge, 218.4 um from every group: the cover groups served only the logic cells that stood at global
  placement. The spare stage now also covers points every 10 um along every fourth row, empty rows included, and a
  point where a group fits is a site. At the stage the farthest place is 183.4 um from a group's centre; on the
  final layout the farthest logic cell is 196.5 um from a whole group (``_42173_``, a ``nor2_1`` at (419.8,
  1111.1) um, from the register port's group), and six cover groups stand beyond the clock bound and hold no spare
  flops.
* The dont-use list (``and2_0`` and the probe cells) moved into ``flow/libraries.tcl`` and applies after the fast
  library is read too, so every stage's repair keeps off the probe cells (run 125's open net), not only the ECO's.
  Global placement changed with it.

The ECO's rounds gave 85, 48, 34, 4, 1 and 0 slew and capacitance misses, with setup on maximum RC at +0.548,
+0.118, +0.221, +0.114, -0.043 and +0.402 ns, and no open net.

``make signoff SIGNOFF_FLAGS="--record --release"`` built the layout, but the sign-off command refused the two
flags together ("write it in a run of your own"), so neither configuration ran, and the own checks started. They
were stopped and ``make signoff SIGNOFF_FLAGS=--record`` started on the same build. Meanwhile a hand-off experiment
in a second checkout was given this run's layout folder as its own: its stages' stamps name their inputs by path,
so it rebuilt this run's stages 2 to 11 in place (the same content, as run 128 shows) and left the stamps with the
other checkout's paths. Two sign-off fault copies taken in that minute rebuilt the layout in their copies, and the
run was stopped during the 75 MHz configuration's faults. Its slack, timing and electrical checks had passed, and
nothing of it is recorded as signed off. The hand-off check on its views failed on 29 readout hold slacks at each
grade (next section), which decided the change to code commit e5bc864.

Hand-off check and the timer's treatment of joint inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models read up to 73.3 ps more hold slack than flat timing on ``rd_last`` rising at ss (55.1 ps at tt, 32.6 ps
at ff), and 5.2 to 7.0 ps on ``rd_data[2]``, ``[9]``, ``[12]`` and ``[19]`` at ss, in every rate mode of both
grades. The earliest arrival of ``rd_last`` rising at ss with derates, on the same layout and parasitics:

=========================================================  ============
Timing                                                     Arrival (ns)
=========================================================  ============
Flat, place-and-route tool's default                       6.1158
Flat, place-and-route tool, inputs one by one              6.1942
Flat, OpenROAD on sign-off's parasitics                    6.1928
Through the 75 MHz model (written with inputs one by one)  6.1891
=========================================================  ============

The tool's default times a gate's inputs that carry one signal as switching together, and the earliest path runs
through the readout select's gates, where one flop reaches two inputs of an ``o22ai_1``. Sign-off's timer and the
model writer's setting take the inputs one by one. The flat sessions of ``make check-handoff`` now take the model
writer's settings too (code commit e5bc864). With them every model of both grades reads -10.1 to +3.2 ps against
flat timing, and the check passes on this layout. ``rd_last``'s hold slack in sign-off at ss is +2.708 ns.

Run 128: release 2.0
--------------------

``make signoff SIGNOFF_FLAGS=--record`` on code commit e5bc864, from a clean checkout with an empty build folder.
Every stage gave the same content as in run 127, and the ECO's rounds the same counts. Sign-off:

=====================  ==========================================  ==========================================
Figure                 75 MHz (``signoff/isere_bam.toml``)         90 MHz (``signoff/isere_bam_90.toml``)
=====================  ==========================================  ==========================================
Verdict                SIGNOFF PASS (30 passed)                    SIGNOFF PASS (29 passed)
Faults                 11 of 11                                    none in this configuration
Setup, worst           +1.515 ns (``at_time[38]``)                 +0.403 ns (``at_time[38]``)
Setup, registers       +2.822 ns (channel 3's ``sum_q[31]``)       +0.600 ns (channel 3's ``sum_q[31]``)
Hold, worst            +0.110 ns (ff)                              +0.110 ns (ff)
Workload power         123.21 mW (leakage 0.142 mW)                147.33 mW
Static IR drop         0.074%                                      0.089%
Cells                  33,671 after synthesis, 42,387 placed       the same netlist and layout
Routing, DRC           0 router violations, 0 DRC markers          the same
Bench                  latency 8, throughput 1.000                 the same
=====================  ==========================================  ==========================================

Coverage is 100% of lines and 99.7% of branches, and every mutant was caught. The records are in
``runs/signoff.csv``. The end of each sign-off run:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 53 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isere_bam: 30 passed; not applicable: frozen, rebuilt, levels, record

   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isere_bam_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed, and every bad-input test failed as it must:

.. code-block:: text

   check_floorplan: PASS
   RESET_X PASS: 15179 samples of every output after three resets, none unknown      (RTL, synthesized, final)
   SCAN_SHIFT PASS: 16 chains, 779 to 786 flops, pattern out after exactly each length  (placed, final)
   check_handoff: PASS
   check_netlist: PASS isere_bam.v matches final.def (42,395 instances, 43,958 nets, 170,325 pins, 913 ports)
   check_spares: PASS 57 groups, 804 cells tied and open, largest distance 196.5 um within 200 um
   check_spare_clocks: PASS 52 group and domains measured, every spare flop within 180 um of an ungated leaf of
     its domain, largest distance 142.2 um
   PASS duty cycle at every corner                                                    (75 and 90 MHz)
   PASS scan capture timing at every corner                                           (75 and 90 MHz)
   RATE_SWITCH PASS: 50 switches, shortest pulse 6.6670 ns, 52 frames compared        (75 MHz, synth and final)
   RATE_SWITCH PASS: 50 switches, shortest pulse 5.5560 ns, 52 frames compared        (90 MHz, synth and final)
   check_spares: PASS 747 unused spares in place, tied and open, 57 tie cells in place, 0 used spares and 0
     moved pins as planned, largest distance 196.5 um to a complete group             (no change in metal)

The clock report gives 3.453 ns of insertion at ss (1.989 at tt, 1.381 at ff), 0.004 ns between the source paths
and 0.387 ns of skew, and ``make spare-slack`` puts the worst clk_core register endpoint at 0.598 ns at 90 MHz with
97.3% of them keeping 2.0 ns. ``make tight-endpoints`` finds no endpoint with both its setup and hold slack under
0.2 ns at either grade.

Release runs and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

On run 128's build, from record commit 9cd1ad6, each configuration's release run wrote to a folder of its own:

.. code-block:: text

   PASS  faults       14 of 14 items passed, 108 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS isere_bam: 31 passed; not applicable: frozen, rebuilt, levels

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS isere_bam_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make -k rate-switch-timed rate-switch-timed-test GRADE=90`` passed at ss and ff: 50 switches, 52 frames, no
phase shorter than clk_a gave alone (4.881 ns at the far leaf at ss, 5.427 ns at ff), and timing check violations
only on synchronizer first stages; the ungated mux failed with a 0.594 ns high phase at ff. At 75 MHz
(``GRADE=75``) it passed too, with 5.992 and 6.538 ns at the far leaf at ss and ff. ``make handoff`` wrote
the views of both grades (checksums on the releases page), and ``make check-handoff check-handoff-test
check-netlist check-netlist-test`` passed. The hand-off GDS written from run 127's final GDS by the same scripts
has the same SHA-256 as run 128's (``8a911ed5...``).

``make check-spares`` counted the six cover groups' absent flops as found and printed 804 cells where 792 stand.
The message now counts them apart (the verdict and the distances are unchanged):

.. code-block:: text

   check_spares: 792 of 804 planned cells found, 57 of 57 groups complete
   check_spares: 12 flops left out of cover groups beyond the clock bound, as the plan allows: spare_cover06_11 ...
   check_spares: PASS 57 groups, 792 cells tied and open, largest distance 196.5 um within 200 um
