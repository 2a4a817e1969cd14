Isere-BAM design review
=======================

The architecture was reviewed twice, each time by readers who had no part in it and who worked concrete cases
through it. The first review covered the first architecture, and the second covered it again after the first
review's fixes. Each row below gives the failing case, how serious it is, what we changed, and the run that now
covers the fix with its result.

Testbench runs are named by their test name. Their results are those of the bench's sign-off run in
:doc:`Isere-BAM verification <verification>` ("Results"), where all twelve runs pass on the RTL. Layout runs are
numbered as in the table of layout runs. Three simulations of our own complete the bench.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Simulation
     - Design
     - Result
   * - Four-state reset (``make reset-x``)
     - RTL and synthesized netlist
     - pass, 13,417 samples of every output after a chip, a core and a register-port reset, none unknown
   * - Scan shift (``make scan-shift``)
     - placed netlist
     - pass, 16 chains of 799 to 805 flops, a walking one out of each after exactly its length
   * - Rate switch (``make rate-switch``)
     - RTL and synthesized netlist
     - pass, 50 switches at random phases from the chip reset, 170,961 clk_core pulses with a shortest high and
       low phase of 6.667 ns at the mux output, 52 frames compared with the model

Each of these also failed, as it must, on its bad input (a flop without reset, a broken scan link, a mux without its
gates). They ran on earlier netlists than the present one and have not been repeated since.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Counting latency from the capture edge gave 5+S registers port to port, so F = 12 needed 11 cycles against
       the limit of 10.
     - serious
     - The combiner's add moved into the output register's cycle, which gives 4+S registers (8, 9 and 10 cycles at
       F = 8, 10 and 12).
     - ``workload`` passes and measures 8 cycles at F = 8, and measured 9 cycles at F = 10 before the change of
       width. Setup, the add and the trip east included, is met in every mode at every corner in the whole sign-off
       of run 78 at F = 10 (+0.606 ns at ss in rate A).
   * - The crossing search looked only inside a slot, so a crossing between sample 3 and the next slot's sample 0
       was never found, about a quarter of the bunch period.
     - serious
     - y(3) is kept from the previous slot, the four intervals cover the whole period, and the combiner subtracts
       one sample as a constant.
     - ``arming`` passes with crossings in every interval, the boundary one included.
   * - The tracking gain was 16/2^G, so at the reset value the error grew fifteenfold per turn, and G = 0 to 3
       never settled.
     - serious
     - The step is D >>> (4+G), a gain of 2^-G that settles for every G. The loop is enabled in CTRL, off after
       reset, and the correction is signed.
     - ``tracking`` passes with a step of the reference phase at G = 0, 1, 2 and 5.
   * - A slot that missed some turns summed fewer turns than the header claimed, and a miss in a period's first
       turn left a stale sum.
     - serious
     - A miss writes the marker 0x7FFF_FFFF, which no sum can reach, and the slot stays marked to the end of the
       period.
     - ``missed`` passes at a 2% miss rate and ``long_period`` with marked words, every frame word compared with
       the model. No run aims a miss at a period's first turn on purpose.
   * - Unsigned arrival times near the wrap averaged to half a period off (65,530 and 6 gave 32,768).
     - serious
     - Arrival times and table phases are two's complement about the bunch clock, and sums are signed.
     - ``arming`` passes with arrival times around zero, so that sums are signed.
   * - After a core reset the slot counter started at 0, so the first marker raised a false turn error and slots
       landed at wrong addresses.
     - minor
     - The counter stays unsynchronized, with outputs and accumulation off, until the first marker.
     - ``reset_core`` passes, and traffic restarts without a false turn error.
   * - A CAL_DATA read needed either the lookup mux, which corrupts a bunch, or four more 128:1 muxes, about 9%
       more cells.
     - minor
     - Reads share the lookup mux and return data only while the channel is disabled.
     - ``table`` passes, with all 512 entries read back and reads of an enabled channel returning zero.
   * - The combiners subtracted last turn's drift after the phase shifter had already taken the step, which doubled
       the correction.
     - minor
     - The combiners subtract what is left after the step (refined by the second review below).
     - ``tracking`` passes against the reference model across a step.
   * - Neighbours could not tell when clk_core moved, so samples launched on one source were captured on the other
       and added to the banks.
     - serious
     - A switch pauses outputs, accumulation and drain. The host moves the neighbours and writes resume, and the core
       restarts at the next marker.
     - ``rate_b`` passes with a switch while a frame drains, and the rate-switch simulation passes on the
       synthesized netlist.
   * - A reset of one domain alone changed the clock source while the neighbours stayed on the other rate.
     - serious
     - Neither reset alone changes the source. Only the chip reset, both pins together, selects clk_a.
     - ``reset_core`` passes in rate B in mid-traffic with RATE and the source kept, and ``reset_reg`` passes in
       mid-traffic.
   * - The glitch-free mux could not leave reset, since its flops waited for a clk_core edge that never came, or a
       forced enable gave a 0.2 ns pulse.
     - serious
     - Mux flops take the chip reset and are released on clk_a and clk_b, so clk_core starts and then releases the
       core.
     - The four-state reset simulation passes on the synthesized netlist, and the rate-switch simulation measures
       6.667 ns as the shortest pulse from the chip reset on.
   * - With either source stopped the block hung for good, and a stale acknowledge after a clk_reg reset
       acknowledged a write that never happened.
     - serious
     - Force bit, activity detectors in CLK_STATUS, and the clk_reg side waits for the acknowledge to fall after its
       reset.
     - ``force`` passes with clk_a stopped low and then high and with clk_b stopped. ``reset_reg`` passes with a
       reset during a core read.
   * - A core reset in the middle of a table load cleared CAL_ADDR, so the rest of the load landed in channel 0.
     - serious
     - CAL_ADDR lives on the clk_reg side and every CAL_DATA access carries its address.
     - ``table`` passes with a core reset during a CAL_DATA write and a read-back of all four tables.
   * - The same latency fault as the first row, found from the budgets.
     - serious
     - As the first row.
     - As the first row.
   * - Turned SRAMs stacked two high used the whole height, leaving the outer control pins no room, and the only
       east-west path was a 70 um channel for about 185 wires.
     - serious
     - Macros stay unturned in a 3 by 3 grid less one cell, with four horizontal channels and two routing-only
       vertical ones.
     - Met in run 78: the detailed router ends with no violation, and sign-off's routing and DRC checks pass. Global
       routing with the flow's capacity cuts still reports 2.6% of the die over capacity. Runs 72 to 76 also showed
       that the macro by the notch, with only its halo at its west end, needs buffers at the channel tops for the
       write pins on its south edge (``flow/scan_enable.tcl``).
   * - Turned SRAMs could not reach the grid, because their met4 strips ran beside the met5 straps.
     - serious
     - Macros are not turned, so their strips cross the straps.
     - The sign-off grid and macro checks pass on run 78's layout.
   * - 3.5 ns of insertion delay was out of reach, with about 0.9 ns in the mux cells and 4.0 to 4.5 ns to table
       flops from clock pins at mid-edge.
     - serious
     - Clock pins and mux over the front ends, a level-by-level budget from the slow Liberty, table gates off cluster
       buffers and a separate branch for the east.
     - Met in run 108, the final commit's layout, at 3.426 ns at ss, 74 ps inside (skew 0.349 ns, sources within
       0.021 ns), after run 99 had missed at 3.519 ns. Run 78 signed off at 3.484 ns, and run 30's tree had missed
       with 5.19 ns and 1.21 ns at ss.
   * - The front-end region ran at about 63% local density under a 45% headline.
     - minor
     - The local density target (about 65% before the tree) is stated and named as the floorplan's main risk.
     - Run 02 measured 49% to 57% in the front-end region after global placement. The overflow of runs 17 to 33
       lies in the inner channels, not in that region.
   * - clk_core pulses had no margin against the half-period rule, because the OR and test mux fall more slowly than
       they rise.
     - minor
     - Pulses are measured at the mux output in zero-delay simulation, and duty loss in the tree is left to static
       pulse-width checks.
     - The rate-switch simulation passes with 6.667 ns high and low at the mux output. No pulse-width slack has
       been reported on a layout yet.
   * - An early marker in a period's first turn left unwritten slots that later turns then added to.
     - minor
     - A turn error during a period's first turn starts the period again.
     - ``turn_error`` passes with early markers in a period's first turn.
   * - The tracking loop ran on unloaded tables after reset and sent corrections with valid.
     - minor
     - The loop is off after reset, and its valid stays low while it is off.
     - ``reset_core`` passes with ``tdc_corr_valid`` compared with the model in every cycle, and the four-state
       reset simulation finds it low during reset.
   * - If markers stopped after a switch, nothing showed why outputs never resumed.
     - minor
     - STATUS shows waiting for marker.
     - ``rate_b`` passes, and the bench reads the waiting-for-marker bit of STATUS during the pause.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Arming survived a crossing that was not taken, so the next bunch's leading edge was taken as an arrival.
     - serious
     - Every crossing clears the arming, taken or not (interface document, "Constant fraction").
     - ``arming`` passes against the reference model.
   * - A register-port reset during a core write could leave the held address or data changing under the core, so
       another register or table entry was written.
     - serious
     - The reset clears only the request. The held address, data and direction have no reset, so the core completes
       the access as issued or never sees it.
     - ``table`` passes with a register-port reset during a CAL_DATA write, which lands whole or not at all.
   * - The force bit could not move clk_core away from a stopped source, because that side's enable flops got no
       edges to turn its gate off.
     - serious
     - The force clears that side's enable asynchronously and masks its gate, and both are released through that
       source's synchronizer once it runs again.
     - ``force`` passes: with clk_a stopped a normal switch hangs and a forced one recovers.
   * - The first slots of each turn got the new drift before the phase shifter had moved, so they were corrected
       twice.
     - minor
     - TRACK_SLOT names the first slot taken with the new correction, and earlier slots subtract the full D.
     - ``tracking`` passes against the reference model with TRACK_SLOT at 0, 300 and 511.
   * - Scan capture between the clk_reg and clk_core trees is never checked for hold, since no mode times those
       paths with clk_scan on both trees and ``scan_en`` low.
     - serious
     - A capture-mode timing run with ``test_mode`` 1, ``scan_en`` 0 and clk_scan on both trees, at every corner.
     - ``make capture-timing`` on run 78's layout, after the ECO: setup +2.880 ns at ss, hold +0.139 ns at ff and
       +0.191 ns across the trees. Run 60, on an earlier layout before its ECO, had one path inside clk_core's tree
       0.054 ns short of hold at ff.

Spare cells
-----------

The spare cell plan of release 1.1 (the specification, "Spare cells") was reviewed in the same way before its
second layout, by a reader who had the requirements and the plan and worked cases through it with the kit's
Liberty and the first layout with spares (run 109). The plan was then fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The distance bound of 240 um took one edge and one spare gate: at 240 um the falling edge through a
       ``nand2_2`` adds 1.11 ns, an ``xor2_2`` up to 1.61 ns, and weak complex drivers (``a22oi_1``, ``nand4_1``,
       ``o21ai_0``) break the slew or capacitance limit long before.
     - serious
     - ``make spare-reach`` times every gate of a group behind five driver types, on the later edge. The bound is
       200 um, where every gate behind a drive-1 inverter adds at most 1.01 ns. The weak drivers' reach is stated
       as a limit of the plan.
     - ``make check-spares`` on the final DEF: every logic cell within 191.9 um of a whole group (run 110).
   * - "Join the nearest leaf" could put a spare flop on a calibration table's gated leaf, which clocks only when
       that entry is written, and a far leaf costs more than stated (1.1 to 1.9 ps per fF on the rising edge).
     - serious
     - A spare flop joins only an ungated leaf of its domain, best its partner's leaf. The rising-edge costs for
       each leaf driver are given.
     - ``make check-spare-clocks`` on the final DEF, within 180 um of a leaf of each domain: 53 of 57 groups on
       run 115, four cover groups in the top channel 201 to 451 um away (open).
   * - A new flop beside its partner has about 0.23 ns of hold at ff before skew, and the groups had no delay cell
       longer than a ``buf_2``.
     - moderate
     - Each group holds a ``dlygate4sd3_1`` (0.38 ns at ff), and the fix's sign-off must include hold at ff.
     - ``make check-spares``: 57 of 57 groups complete with the new cell (run 110).
   * - Fixes of two spares in series, or of cells from two groups, were not budgeted.
     - moderate
     - The specification gives the second gate's cost and the spacing of neighbouring groups, and such fixes are
       timed one by one.
     - Figures in the specification; no test.
   * - The clocking group was placed at global placement, 263 to 301 um from the clock switch's cells that the
       tree stage then moves under the clock pins, and a logic group has no synchronizer.
     - moderate
     - The clocking group is a register group and stands 30 um below the middle of the clk_a and clk_b pins.
     - Run 110: the group's cells lie 30 to 45 um below the pins; source paths match within 0.009 ns at ss.
   * - Empty rows can lie more than the bound from every group, so a cell that a later repair puts there would be
       found only by the final check.
     - minor
     - Stated in the specification; the check measures every logic cell of the final layout.
     - ``make check-spares`` on every sign-off run.

Release 1.2 in metal
--------------------

The plan of release 1.2's change in metal (``eco/plan.txt`` in its code commit d8b469b, with the RTL patch, the edit
and the route of the ECO stage) was reviewed in the same way before it was taken as final, by a reader who had the
change's text, the specification and the plan, and who worked the cases through release 1.1's netlist and the first
changed layout. The reader found no fault in the function: each sticky bit's clear race, a write of 0 and of other
addresses, the resets, both clips of the correction with the sums that land exactly on -2048 and 2047, the read of
bit 5 and the scan link were traced or simulated on the changed netlist without a miss. The plan was then fixed as
below.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The patched copy kept release 1.1's model and bench: ``turn_error`` wrote STATUS with 0 and expected bit 0
       cleared, ``overrun`` likewise, and no test set bit 5, cleared one bit alone or raced a clear against its
       event.
     - serious
     - Patches of the model and the bench (``eco/model.patch``, ``eco/bench.patch``, applied to the sources by
       commit f0279a1) written from the change's text, with the new cases folded into the twelve runs, and bit 5
       checked in the four-state reset bench.
     - The change's sign-off bench, gate simulation, coverage and mutants (run 115); the new tests fail on release
       1.1's RTL (:doc:`Isere-BAM verification <verification>`, "Release 1.2").
   * - The two old clear paths lose more than the 1.0 ns that the spare plan allows a fix: the clear ``_21706_``
       comes from a ``nand2_1`` and now runs about 120 um to the registers' group and back. The read of bit 5
       taps ``_20622_``, the output of an ``o2111ai_1``, which the specification names a weak driver.
     - moderate
     - None in the plan: the paths keep 6.2 ns (the clears) and 2.0 ns (``core_rdata[5]``) of setup slack at ss,
       and the exception is written with its figures in the specification ("Changes in metal"). The path report
       now times fixed endpoints in both layouts and sets each loss against the allowance.
     - ``make eco-paths`` (run 115).
   * - The change touched eight masks (mcon to met4): every touched net was stripped and routed again, although
       most of them only gained a pin, and four lost their met4 wiring. A route on met1 and met2 alone was clean.
     - serious
     - Nets with wiring above met2 keep all of it and gain branches routed on met1 and met2 from their nearest old
       pin, and lose only the pin vias of the pins that left them; the rest are routed on met1 and met2.
     - ``make eco-masks``: only mcon, met1, via and met2 differ from release 1.1's GDS (run 115).
   * - Nothing recorded or checked what is left of the spares: release 1.1's spare check fails on the changed
       layout and still counts the two groups used as complete.
     - moderate
     - The plan names each spare taken and its pins; a check of the changed layout reads it.
     - ``make check-spares-eco`` and its bad inputs (run 115): 55 of 57 groups complete, farthest logic cell
       202.7 um from one, reported.
   * - The plan said the new flop follows ``track_drift[12]`` in its chain (it stands ahead of it), called
       ``_20442_`` the strobe of every read (a CAL_DATA read is left out), and the frozen table's reason
       contradicted itself on li1.
     - minor
     - Text corrected. The frozen table's exception still covers every layer for the plan's nets, since one table
       takes one list; the mask check holds the layers.
     - Reading; ``make eco-masks``.

The 90 MHz grade
----------------

The plan for the 90 MHz grade (the specification, "The 90 MHz grade") was reviewed before its first change to the
RTL or the flow, by a reader who had no part in it and who had the grade's targets, the specification and the plan.
The reader worked the cases through run 115's routed layout, timed at ss, tt and ff on sign-off's parasitics with
the 90 MHz constraints. Two points held as planned: the port budgets' shares and rounding, and clk_a at 11.111 ns in
rate B and scan for both grades, which meets the 75 MHz limits since their period is the longest allowed.

.. list-table::
   :header-rows: 1
   :widths: 34 9 30 27

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The plan's 0.3 ns setup margin named no stage, while the flow repaired with 0.1 ns at the tree and 0.05 ns
       in the ECO. On run 115 timed at 90 MHz, sign-off moved the endpoints within 1 ns by a median of -0.10 ns from
       the tree stage's estimate, -0.72 ns at the 5th percentile and -1.50 ns at worst (channel 1's
       ``sum_q[28]``), and the ECO's own view differed from sign-off's by -0.36 to +0.25 ns per endpoint. Hold
       repair kept no setup margin.
     - serious
     - The tree stage repairs setup with 0.3 ns of margin, and the ECO with 0.15 ns on the maximum RC rules that
       sign-off uses at ss, in rounds with the slew repair until both hold. Each hold repair keeps the same setup
       margin.
     - Runs 118 to 128. In run 128 the ECO's rounds ended at +0.402 ns on maximum RC, and sign-off read +0.403 ns
       at 90 MHz.
   * - Half the worst register slack, the rule that gave a fix 1.0 ns and 200 um at 75 MHz, gives about 0.15 ns
       and 37 um once the grade is closed with 0.3 ns to spare: some 1,650 groups, 19% of the free core.
     - serious
     - The 1.0 ns allowance and the 200 um bound are kept for the paths that keep twice the allowance at 90 MHz, and a
       fix on any other path is timed one by one; ``make spare-slack`` gives the share (the specification, "Spare
       cells").
     - ``make spare-slack`` on run 128: 97.3% of the clk_core register endpoints keep twice the 1.0 ns allowance;
       ``make check-spares`` passed (farthest logic cell 196.5 um).
   * - The rule that a group holding a spare flop lies near an ungated leaf of that flop's domain had no distance
       and no domains. On run 115, 16 groups are more than 50 um from a ``clock_front_leaf``,
       ``clock_east_leaf`` or ``clock_east_segment`` pin, 7 more than 100 um and 3 more than 200 um (up to 307 um).
       The clocking group's flops, meant for synchronizers into clk_reg, are 207 to 237 um from a clk_reg leaf.
     - moderate
     - A 180 um bound, from one join taking at most 50 ps of the tree's insertion margin; each group's domains in the
       plan; segment nets left out, since they carry the inverted clock. A cover group placed beyond the bound holds
       no spare flops.
     - ``make check-spare-clocks`` and its bad inputs, run 128: every spare flop within 142.2 um of a leaf of its
       domain; six cover groups hold no flops.
   * - The classes of failing paths were incomplete: on run 115 at 90 MHz seven more endpoints missed by up to
       0.08 ns (constant-fraction lanes from ``u_regs.scale`` and ``u_regs.delay_minus_one``, ``at_time[14]``,
       a phase index, ``u_regs.core_rdata[4]``), and the ``at_time`` outputs, the drain's push and the scan-shift
       reset bound came within 0.6 ns.
     - moderate
     - The classes are listed again from the first layout built at 90 MHz (run 117), where synthesis at the
       90 MHz aim left no register path failing, and from each run after it.
     - Runs 117 and 118.
   * - The readout outputs' fix rested on repair alone, while ``rd_data[25]`` carries 2.4 ns of logic from
       ``u_turn.state`` through the readout select before its buffers.
     - moderate
     - None needed in the RTL: built at 90 MHz the readout outputs meet with ``rd_data[22]`` the worst at
       +0.853 ns (run 117). Per-byte copies of the select's flops stay the fix if a later layout needs them.
     - Sign-off slack of runs 117 and 118.
   * - The table of what is left for the block leaves out on-chip variation on the tree and a port register's offset
       from the mean arrival: ``rd_data[25]`` has 4.925 ns clock-to-pin, not 5.12 ns.
     - minor
     - The specification states the allowance for both, up to about 0.3 ns.
     - The specification, "The 90 MHz grade".
   * - Synthesis of the whole design at the 90 MHz aim had no area estimate, on a frozen outline.
     - moderate
     - Judged at placement: 33,679 cells after synthesis and 605,700 um2 with taps routed, 42.5% of the core,
       against 603,917 um2 for release 1.1 (run 117).
     - Run 117.
   * - A marker compare taken a cycle early, the accumulator fix that the plan held in reserve, would sit between
       the SRAM's read data and the half-cycle read register and spend that path's margin.
     - moderate
     - The fix was not made: synthesis at the 90 MHz aim closed the accumulators' forwarding path (run 117), so no
       report calls for it.
     - Sign-off slack of run 117.
   * - The rate-switch bench fixed clk_a at 13.333 ns, so the switch at 90 MHz could not run.
     - moderate
     - The bench takes clk_a's period as a setting, and every rate-switch run, the delay-annotated one included, runs
       at both grades.
     - ``make rate-switch``, ``rate-switch-final`` and their tests at both grades (run 128), and ``make -k
       rate-switch-timed GRADE=90`` on run 128's build.
   * - The duty-cycle loss was given as 0.70 ns with no measure. On run 115 the falling edge reaches the SRAM clock
       pins 0.58 to 0.81 ns later than the rising edge at ss, leaving a low phase of 4.42 ns at 90 MHz. No clk_core
       flop uses the falling edge; the only falling-edge flops are the mux's pass flops on their own sources.
     - minor
     - The measured figures of each grade and corner go into the specification, from the duty-cycle report.
     - ``make duty-cycle`` at both grades, run 128 (the specification, "The 90 MHz grade").
   * - "Hold does not depend on the period" holds except for half-cycle checks: the SRAM read's hold and the pass
       flops' removal move with the period, with 6.6 ns or more to spare.
     - minor
     - The specification says so, and the paths with both setup and hold margins under the repair margin are
       listed from each run.
     - ``make tight-endpoints`` on run 128's sign-off of both grades: no endpoint has both slacks under 0.2 ns.
   * - The scan-shift reset bound tightens most, from +2.93 ns at 13.333 ns (run 79) to about +0.71 ns at
       11.111 ns, and the integration notes still gave 13.33 ns from the pin.
     - minor
     - The reset bound is watched as its own class, and the integration notes give 11.111 ns.
     - Sign-off of run 128: the scan-shift reset bound keeps +1.665 ns at ss (``core_rst_n`` to channel 3's
       ``at_time[1]``).
   * - The interface gave clk_a at 75 MHz alone, and nothing stated the input duty cycle that the half-cycle paths
       assume.
     - minor
     - The interface gives both grades and the duty cycle that the half-cycle paths allow.
     - The interface, "Clocks".

Release 2.1 power
-----------------

The plan for release 2.1 (the specification, "Power" and "Scan and clock gating") was reviewed before its first
change to the RTL or the flow, by a reader who had no part in it and who had the release's targets, the
specification and the plan with its draft RTL and clock tree stage. The cases were worked through the draft RTL, run
128's routed layout and its sign-off reports at both grades, the kit's Liberty, the memory's own netlist and model,
and the tree stage of the draft's first layout. The bench was run on the draft and on variants of it, each with a
monitor in ``bam_sram`` that reports a port whose clock stops while the port is still selected. The draft passes
the bench (18 of 18 items). Figures at the memory's pins rest on its typical-only view and are estimates.
Equivalence, the scan shift, four-state and rate-switch simulations and the draft's routed layout were not checked.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Case
     - Severity
     - Fix
     - Covered by
   * - The gate's enable at 90 MHz and ss. The gate hangs on an east rib, ahead of its macro pin, and its enable
       comes from registers on east leaves through the select logic. The plan has the enable 0.8 ns after the edge,
       but the latest select (``u_period.accumulate_bank`` through the drain's bank select) reaches channel 1's
       bank 0 ``csb1`` 5.26 ns after its clock in run 128.
     - none
     - None needed. That pin keeps 5.195 ns of setup at 90 MHz. The gate takes the same select behind one more OR,
       is clocked up to 0.8 ns earlier than the pin and needs up to 0.42 ns of setup against the macro's
       0.103 ns, so about 4 ns remain. Hold at ff gains, since the gate is clocked before the registers. The text
       gives this path in place of the 0.8 ns.
     - Run 138: sign-off's slack check passed in both configurations (87 of 87 items; worst setup +0.818 ns at
       90 MHz and ss, hold +0.109 ns at ff), timing the gates' enables at their latches as it times the table
       gates', and ``make capture-timing`` passed at every corner.
   * - The half-cycle read and the duty cycle behind a gate. The gate's latch is closed while its clock is high,
       so each pulse passes whole or not at all. Its falling output lags its rising one by 0.05 to 0.07 ns at ss
       (slow Liberty, 0.45 to 0.6 ns input slew, 11 fF), where the two inverters that it replaces lag by about
       0.01 ns. The plan's 0.45 to 0.50 ns is the rising edge, and the falling edge takes up to 0.57 ns.
     - none
     - None needed. Run 128 at 90 MHz and ss has a low phase of 4.429 ns at the SRAM pins against 1.434 ns
       needed, and the half-cycle read keeps 3.056 ns, so about 4.37 and 2.99 ns remain.
     - Run 138: ``make duty-cycle`` passed at both grades, walking through the gates to the 16 macro pins. At
       90 MHz and ss their low phase is 4.439 ns against 1.404 ns needed.
   * - Hold at ff on the SRAM inputs with the macro clock through a gate. The worst in run 128 is +0.198 ns
       (channel 2's bank 1 ``addr0[8]`` from ``write_slot_q[8]``) in all three modes. At ff the gate takes 0.11
       to 0.12 ns against 0.07 to 0.12 ns for the two inverters that it replaces (fast Liberty, 0.1 to 0.2 ns
       slew, 11 fF), so the pins move by a few tens of picoseconds at most.
     - none
     - None needed. Hold repair at ff runs after the tree as before. At the gates' own enables the launching
       registers are clocked about 0.25 ns after the gate at ff.
     - Run 138: sign-off hold passed in rate_a, rate_b and scan_shift at every corner of both configurations,
       worst +0.109 ns at ff.
   * - A core reset or a chip reset asserted in a selected run clears the select and the last-cycle register at
       once, so the port never gets the edge that latches its deselect. The memory's netlist keeps the word line
       on, and on port 0 the write drivers, while the clock stays low after a selected edge. In ``reset_core``
       (rate B) the first core reset left port 1 of channel 0's bank 0 held on slot 340 for 2,213 cycles and
       port 0 of bank 1 in every channel held on slot 343 for 4,264 cycles, and port 0 of channel 0's bank 0
       then wrote slot 340 while port 1 still held it. The second reset there, and the short core reset in scan
       capture in ``reset_reg``, held both ports of one bank in every channel to the end of the test. At power-up
       the draft leaves each port as it wakes until its first access. The register-port reset alone, the bank
       swaps and the rate switches, forced ones included, left no port held.
     - serious
     - The two last-cycle registers are set by the reset (reset value 1). Every gate then stays open through a
       reset and for one edge after it, and each port latches the deselect that its reset select registers
       already drive. A reset's assertion still races the macro clock as it races ``csb`` in release 2.0, and no
       bank is read after a reset before the first turn has written it.
     - Bench variant with that change and the monitor: 18 of 18 items pass and no port is left selected. The
       draft passes the bench too, so the bench alone does not cover the fault. ``make memory-gates`` (one bank's
       RTL, 331 resets in both clock phases, 246 of them in a cycle that owed an extra edge) passes, and
       ``make memory-gates-test`` fails on a bank whose last-cycle registers reset to 0 (1,443 edge counts and one
       read of an open write). Run 138: ``make reset-x`` and ``reset-x-final`` passed (15,179 samples, none
       unknown).
   * - Scan shift and capture through the new gates. In shift, ``scan_en`` on the test enable opens all 16, so
       clk_scan reaches the macros on every edge as in release 2.0, and the scan enable stage takes the test
       enables into its tree with every other enable pin. In capture the enables come from scan flops
       (``write_q``, ``read_q``, the drain's read enables and the 16 new last-cycle flops). The new flops add
       one flop to each chain on average, against the limit of 850.
     - none
     - None.
     - Run 138: ``make scan-shift`` and ``scan-shift-final`` passed (16 chains of 780 to 787 flops), and
       ``make capture-timing`` passed at every corner.
   * - The glitch-free mux ahead of the gates. A gate cannot shorten a clk_core pulse, since its latch is closed
       while the clock is high, and the mux gives only whole phases of one source (shortest 6.667 ns, and 5.556 ns
       at 90 MHz, in the rate-switch simulations). The only asynchronous change of an enable is a core reset's
       assertion, which the row on resets covers.
     - none
     - None. The new latches need 0.377 ns of low phase, as the table gates do, against 4.509 ns at 90 MHz and ss
       in run 128.
     - Run 138: ``make rate-switch`` and ``rate-switch-final`` passed at both grades (shortest pulse 6.667 ns at
       75 MHz, 5.556 ns at 90 MHz), and ``make duty-cycle`` with 528 gate latches (4.504 ns of low phase at 90 MHz
       and ss). ``make rate-switch-timed`` passed at ss and ff at both grades (shortest phase at the far leaf
       4.885 ns at 90 MHz and ss).
   * - The insertion margin. From the rib's net to a macro pin took 0.52 ns at ss in run 128 (a segment and a
       leaf inverter, no delay cell), and ``sdlclkp_4`` takes 0.45 to 0.50 ns on its rising edge, so the pins do
       not become the latest sinks. The latest sinks in run 128 are channel 1's bank 1 read registers at
       3.453 ns, behind a 0.60 ns delay cell (``clkdlybuf4s18_2``) under a rib. Nothing in the plan moves them, so
       the 0.1 ns aim rests on the rebuilt east branch. At the tree stage of the draft's first layout the latest
       sink is 3.789 ns on placement estimates, against 3.847 ns in run 128.
     - minor
     - None to the gates. The plan states that the aim depends on the east branch's delay cells, and a layout
       that ends under 0.1 ns is traced from the latest sink's delay cells, as in runs 99 to 111.
     - Run 138: ``make clock-report`` gives 3.378 ns at ss (122 ps inside the limit), 1.950 at tt and 1.362 at
       ff; the latest sink at ss is a front-end register, and no gate's branch holds it.
   * - A stopped port's ``dout1``. The plan says that the macro keeps its last read data, but the extra edge ends
       the read. The kit's model then drives ``dout1`` unknown 1 ns after that rising edge and the bench's model
       random data 0.5 ns after, and that value stays. The read register takes the real word at that same edge,
       so it relies on an output hold that the memory's view does not give (it has only the falling-edge arc).
       In run 128 the read registers are clocked up to 0.063 ns after their ``clk1`` pin at ss (channel 0's
       bank 0). The old-sum select and the drain take bank data only in the cycle after a read (``read_q`` at
       D-2 with ``accumulate_q`` at D, drain stages 1 to 3), so the held value reaches no result.
     - minor
     - The text is corrected (the specification, "Memory port gates"). A gate may not bring a ``clk1`` pin further
       ahead of its read registers than in run 128.
     - Run 138: sign-off's gate-level bench passed at both grades (24 of 24 items). Measured with the late
       arrivals at ss on sign-off's parasitics (a timing query, not a project check), the read registers are
       clocked at most 0.047 ns after their ``clk1`` pin in run 138, against 0.126 ns in run 128 by the same
       query.
   * - The power estimate. In the activity of run 128's sign-off the ports are selected for 38.8, 37.9, 38.8 and
       34.1% of cycles at 75 MHz (write and read ports of banks 0 and 1) and 37.2, 36.7, 37.2 and 33.0% at
       90 MHz. At 13.81 pJ per edge this saves 20.7 and 25.4 mW, leaving about 102.5 and 122.0 mW. Sign-off's
       power takes every pin's activity, clock pins included, from its gate-level simulation (all 170,325 pins
       in run 128), so the gated pins count at their own rate. The plan's 11,000 runs a second hold for port 0
       of bank 0. Port 1 of bank 0 starts about 22,700 a second, whose extra edges still cost under 1 uW.
     - none
     - The text gives the runs of each port.
     - Run 138: sign-off power 98.85 mW at 75 MHz and 117.36 mW at 90 MHz, both goals met; the 16 SRAM clock
       pins fell from 33.08 to 12.39 mW at 75 MHz, and each pin is clocked for its port's selected share of
       edges to 0.1%.
   * - The bench cannot tell whether the read gate keeps its extra cycle, or whether the gates gate at all. With
       the read gate following the select alone it passes 18 of 18 items while port 1 of every bank stays
       selected after each read run (in ``workload`` bank 0 was held four times for 4,498 cycles, with two
       writes of the held word), and with both gates always open it passes too. Its model of the macro checks a
       collision only on port 1's falling edge. Sign-off draws its mutants at random over the whole RTL (58 in
       run 128, one of them in ``bam_sram``), so the new enables would seldom be drawn. With the write gate
       following the select alone, 9 of the 12 tests fail.
     - moderate
     - A bench of our own for one bank (``make memory-gates``) counts every rising edge at both macro clock pins
       against the selects, the extra edge, the reset and the test enable, checks each pulse's shape and reads
       back every word, long after its write too. Gates left open are caught by its edge counts and by the power
       goals. The check in the project's model of the macro was not added: a forced switch to a stopped source
       stops clk_core with a port selected, gated or not, and the rate-switch simulation runs such switches.
     - ``make memory-gates`` passes (200,856 edges a port, 96,548 words read back) and ``make memory-gates-test``
       fails, as it must, on a read gate that follows the select alone (4,443 edge counts).
   * - The spare plan names the nets that a spare flop may join and those that it must never join (the table
       leaves and the east segments). The 16 gate outputs are gated nets that it does not name, and it still says
       that segment nets drive memory inverters.
     - minor
     - The gates' outputs join the nets that are never used, and the text is corrected (the specification,
       "Spare cells"). ``make check-spare-clocks`` finds leaves by name (``flow/spares.txt``) and needs no
       change.
     - Run 138: ``make check-spare-clocks`` (farthest spare flop 155.5 um from an ungated leaf) and
       ``make check-spares`` (farthest logic cell 179.1 um from a whole group) passed.
