Runs 98 and 99: whole sign-off at F = 8
=======================================

Each run built the flow from an empty build folder to the GDS in a checkout of the named commit (4 threads, 8 for
routing), ran the sign-off command with ``--record``, and our own checks of ``make signoff`` beside it.

Run 98
------

Commit 6bdb5ac gave the same final DEF to the byte as run 97 (sha256 eef0f4ba...), so run 97's layout rebuilds
from the committed files, and our clock report gave run 97's figures (3.418 ns at ss). Sign-off failed:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 10 s
           error run: yosys exited with 1: .../layout/final.v:206803: ERROR: Failed to detect width for
           identifier \port_scan_out_0!
   FAIL  parasitics   0 of 3 items passed, 87 s
           fail ss_100C_1v60: 16 of 42596 loaded nets have no or partial parasitics (unrouted or open?):
           port_scan_in_0, port_scan_in_1, port_scan_in_10, port_scan_in_11, port_scan_in_12 and 11 more
   ERROR faults       5 of 7 items passed, 30 s
           error scan_link_broken: the fault's build failed ... sed: can't read build/pd/main/8_detail.v
           error turned_macro: the command fails without the fault
   SIGNOFF FAIL isere_bam (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings,
   power, ir, parasitics, faults

The scan port buffers of run 94 took the name of their port for the instance and for the new net alike
(``port_scan_out_0``). The netlist writer then gave the instance's name where the net was meant, so every check
that reads the final netlist refused it, and the extraction matched 16 nets only in part, although LVS passed.
Our floorplan check failed the placed utilization, 38.6% against 45% with 6 points of tolerance, because runs 93
and 98 took about 4,500 cells out after the outline froze at 45%, and the floorplan fault needs that check to pass
first. The scan link fault edits the placed netlist, which only ``make ownsim`` builds.

The fixes (commits 3db8a38 and 1f0ffef): each buffer and its net have names of their own, a scan input's buffer
stands by the chain's first flop, the floorplan check fails only an outline that is over 45% by more than the
tolerance, and the scan link fault builds the placed netlist first. Our own checks of run 98 otherwise passed
(clock report, capture timing, the simulations and their bad inputs); the hand-off check did not run, because the
run was stopped for the fixes.

Run 99
------

Commit 1f0ffef, built from an empty build folder. The sign-off command passed 29 checks and ended in SIGNOFF FAIL on
faults alone:

.. code-block:: text

   ERROR faults       6 of 7 items passed, 34 s
           error clock_source_mismatch: the command fails without the fault: Error: clock_report.tcl, 137
           clock_report: ss: insertion over 3.5
   figures: bench_throughput=1 bench_latency_cycles=8 synth_cells=32481 die_area_um2=4.2519e+06
   core_area_um2=2.9216e+06 cell_area_um2=5.7637e+05 wire_length_um=3.1916e+06 power_mw=122.02 period_ns=13.333
   setup_slack_ns=1.3064 hold_slack_ns=0.048166 timed_endpoints=89315 exceptions=32 excepted_endpoints=7424

Our own checks: the floorplan check, capture timing (setup +4.575 ns at ss, hold +0.144 ns at ff), the four-state
reset, scan shift and switching simulations on every netlist, and every bad-input test passed. Two missed:

* The clock report: 3.519 ns of insertion at ss (1.983 at tt, 1.378 at ff), skew 0.321 ns, sources 0.009 ns
  apart. Run 97 had 3.418 ns with the same tree and flow; run 99's only change is where the 16 scan input buffers
  stand, and the branch that the ECO sizes up came out 0.1 ns later once routed.
* The hand-off check: the rate_a and rate_b models read up to 0.104 ns less slack than flat timing on the read
  stream outputs at ss (tolerance 0.060 ns), up to 0.011 ns more on ``rd_data[27]`` at ff (0.005), and the
  hand-off SDCs differ from the project's constraints by up to 4.3 ps on the register port at ff (4.0).

Both, and the fault that needs the clock report, stand in ``signoff/pending``. Placed cells are 40,259 (8.8% over
the estimate), 38.6% placed and 41.9% routed utilization on the frozen outline. The release run was not made.
