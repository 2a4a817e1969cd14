Isere-BAM verification
======================

The block is verified at its ports by one self-checking testbench (``tb/isere_bam_tb.sv``) against a reference
model (``model/bam_model.sv``). Both were written from :doc:`Isere-BAM interface <interface>`. The model steps
once per core edge and predicts the arrival times, the correction strobes, every frame word and every register
read. The bench drives all four channels, the TDC code, the register port, the readout consumer and both clock
sources, and it compares every output in every core cycle once checking is on. A small phase-shifter model closes
the tracking loop. The memories are simulated by a behavioural model with the macro's pins.

The sign-off command runs the bench once per test name, on the RTL, the synthesized netlist and the final netlist,
and uses the same runs for coverage and mutants.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it covers
   * - ``workload``
     - Sustained traffic on all four channels with the tracking loop on channel 1 and five-turn periods. Three
       frames are drained. It measures throughput and latency and gives the activity for power.
   * - ``rate_b``
     - A normal switch from A to B while a frame is being drained, with the consumer stalled into the pause. Resume
       and same-source RATE writes while running are ignored. Frames continue in rate B.
   * - ``reset_core``
     - A core reset alone in mid-traffic in rate B with misses in flight, and an access in the first cycle after it.
       Every core register reads its reset value, and RATE and the source are kept. Traffic restarts without a false
       turn error. A reset pulse shorter than half a cycle, between two edges, leaves MISSED at zero, and afterwards
       MISSED counts exactly the new misses.
   * - ``reset_reg``
     - A register-port reset alone in mid-traffic, an access in the first cycle after it, and one during a core
       read. Unmapped addresses read zero. Test mode with ``scan_en`` low and every other clock stopped: clk_scan
       alone carries an ID read and a core register write and read, and a core reset from the pin between two
       clk_scan edges clears the core registers and MISSED.
   * - ``table``
     - All 512 table entries loaded and read back, with a core reset during one CAL_DATA write and a register-port
       reset during another. CAL_ADDR wraps, and reads of an enabled channel return zero and still advance it.
   * - ``overrun``
     - One-turn periods with a slow consumer, then a long stall. SKIPPED, the overrun bit, the skipped flag in the
       header, and clearing of the sticky bits and counters.
   * - ``turn_error``
     - Early markers in a period's first turn (restart), markers one to three slots after slot 0, so a slot meets
       its own sum in flight, a late marker, and the error flag in the header.
   * - ``missed``
     - MISSED counters at a 2% miss rate, the clear of one counter, and a period abandoned by clearing AVG_ENABLE.
   * - ``tracking``
     - Closed loop on channel 2 with the loop first off, a step of the reference phase, gains 0, 1, 2 and 5,
       TRACK_SLOT at 0, 300 and 511, and saturation of the correction in both directions.
   * - ``force``
     - clk_a stopped low and then high, where a normal switch hangs and a forced one recovers, and clk_b stopped
       with a forced return to clk_a. CLK_STATUS shows the running and gate bits.
   * - ``arming``
     - The arming example of the specification, crossings in every interval including the boundary one, random
       settings over raw samples, and arrival times around zero, so that sums are signed.
   * - ``long_period``
     - AVG_TURNS of 512, so one period has 513 turns and the turn count needs its tenth bit. Three channels give
       sums of about 2^24 and one gives marked words. clk_b is stopped throughout and clk_reg while the period runs.

Results
-------

The figures below come from the sign-off run ``signoff_tb2`` (bench, coverage and mutants on the RTL).

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Limit
   * - Runs
     - 12, all pass
     - at most 12
   * - Simulation time of all runs
     - 31.0 s (``long_period`` 18.4 s)
     - under 40 s
   * - Throughput (``workload``)
     - 1.000 result per channel per cycle
     - 1
   * - Latency, sample port to arrival-time port, F = 10
     - 9 cycles
     - 10
   * - Line coverage
     - 100% (796 of 796)
     - 90%
   * - Branch coverage
     - 99.7% (301 of 302)
     - 90%
   * - Mutants over all modules
     - 29 of 30 caught, 3 more proved equivalent
     - 26 of 30
   * - Mutants in control logic
     - 20 of 20 caught, 4 more proved equivalent
     - 14 of 20

Two of the new checks were added for mutants that the earlier bench let through. A turn count stuck below 512
(``bam_period``) now hangs ``long_period``. A MISSED pipeline flop without reset (``bam_combiner``) is caught by the
test-mode reset in ``reset_reg``. It is not caught by the short pulse in ``reset_core``: outside test mode the
reset synchronizer holds the internal reset for two core edges, and these flush a single unreset flop with zeros.

Misses and weaknesses
---------------------

One mutant survives, and no test can catch it. It holds bit 1 of the registered address at 0 in the compare
``addr >= 0x10`` that sends an access to the core. An address is at least 0x10 exactly when one of its bits 7 to 4
is set, so bits 3 to 0 never change the result. The mutant is logically equivalent, but the proof did not finish
within its time on this design, so the tool lists it as a survivor.

The one branch that is never taken is the zero arm of the CAL_DATA read in ``bam_phase``. The register block
issues a table read only for a disabled channel and serves one access at a time, so the channel can't be enabled
between the read and its lookup. We see no input that reaches it.

The bench can't override parameters, so the RTL is simulated only at FRAC_BITS = 10. Fractions of 8, 9, 11 and 12
bits are checked only by the model's self-test, which works the specification's example and a few crossing times
at each width.

Several reads depend on the edge at which a request crosses from clk_reg, and the bench accepts a window there:

* A core register read may return any value that the model held between the request and the acknowledge.
* TRACK_DRIFT, TRACK_CORR, STATUS, the MISSED counters, SKIPPED and FRAMES may also return any value of the last
  32 core cycles, because the design updates them a few cycles after the model.
* STATUS is read during a pause with the waiting-for-marker bit taken from the model's first candidate.
* SKIPPED is read only while a turn accumulates, because a lost turn may count at its start or at its end.
* A CAL_DATA write cut by a register-port reset may land whole or not at all, and the bench takes either.
* A TRACK_SETPOINT change lands at an edge the bench can't see, so the bench injects a turn error to discard the
  mixed turn.
* A swap decided within 24 cycles of the drain's end is still checked, but the run prints how many there were.

Other limits of the bench:

* Test mode is checked only with ``scan_en`` low. Scan shift through the chains is a separate simulation of the
  stitched netlist.
* The bench makes a few rate switches at chosen slots. The 50 switches at random phases are a separate simulation.
* After a forced switch the results are not defined, so checking is off until the following core reset.
* ``long_period`` takes about 17 s of the 40 s, and about four times that on a netlist. The sum of all runs was 31 s
  in the sign-off run and up to 33 s in our own runs while the machine was busy, so a new run needs time taken
  from an old one.
