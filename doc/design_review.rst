Isere-BAM design review
=======================

The architecture was reviewed twice, each time by readers who had no part in it and who worked concrete cases
through it. The first review covered the first architecture, and the second covered it again after the first
review's fixes. Each row below gives the failing case, how serious it is,
what we changed, and the testbench or flow run that must show the fix. Testbench runs are named by their test name.
None of these runs has taken place at the time of writing, so every entry there is planned.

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
     - ``workload`` run and its latency figure, planned. Placed timing of the add and the trip east, planned.
   * - The crossing search looked only inside a slot, so a crossing between sample 3 and the next slot's sample 0
       was never found, about a quarter of the bunch period.
     - serious
     - y(3) is kept from the previous slot, the four intervals cover the whole period, and the combiner subtracts
       one sample as a constant.
     - ``arming`` run with crossings in every interval, the boundary one included, planned.
   * - The tracking gain was 16/2^G, so at the reset value the error grew fifteenfold per turn, and G = 0 to 3
       never settled.
     - serious
     - The step is D >>> (4+G), a gain of 2^-G that settles for every G. The loop is enabled in CTRL, off after
       reset, and the correction is signed.
     - ``tracking`` run with a step in the reference phase at several G, planned.
   * - A slot that missed some turns summed fewer turns than the header claimed, and a miss in a period's first
       turn left a stale sum.
     - serious
     - A miss writes the marker 0x7FFF_FFFF, which no sum can reach, and the slot stays marked to the end of the
       period.
     - ``missed`` run with misses in first and later turns, planned.
   * - Unsigned arrival times near the wrap averaged to half a period off (65,530 and 6 gave 32,768).
     - serious
     - Arrival times and table phases are two's complement about the bunch clock, and sums are signed.
     - ``workload`` run with times jittering about zero, planned.
   * - After a core reset the slot counter started at 0, so the first marker raised a false turn error and slots
       landed at wrong addresses.
     - minor
     - The counter stays unsynchronized, with outputs and accumulation off, until the first marker.
     - ``reset_core`` run checks that a clean reset raises no turn error, planned.
   * - A CAL_DATA read needed either the lookup mux, which corrupts a bunch, or four more 128:1 muxes, about 9%
       more cells.
     - minor
     - Reads share the lookup mux and return data only while the channel is disabled.
     - ``table`` run reads back loaded tables and reads an enabled channel, planned.
   * - The combiners subtracted last turn's drift after the phase shifter had already taken the step, which doubled
       the correction.
     - minor
     - The combiners subtract what is left after the step (refined by the second review below).
     - ``tracking`` run against the reference model across a step, planned.
   * - Neighbours could not tell when clk_core moved, so samples launched on one source were captured on the other
       and added to the banks.
     - serious
     - A switch pauses outputs, accumulation and drain. The host moves the neighbours and writes resume, and the core
       restarts at the next marker.
     - ``rate_b`` run (switch sequence) and the 50-switch netlist simulation, planned.
   * - A reset of one domain alone changed the clock source while the neighbours stayed on the other rate.
     - serious
     - Neither reset alone changes the source. Only the chip reset, both pins together, selects clk_a.
     - ``reset_core`` and ``reset_reg`` runs in rate B in mid-traffic, planned.
   * - The glitch-free mux could not leave reset, since its flops waited for a clk_core edge that never came, or a
       forced enable gave a 0.2 ns pulse.
     - serious
     - Mux flops take the chip reset and are released on clk_a and clk_b, so clk_core starts and then releases the
       core.
     - Four-state reset simulation of the netlist and the pulse check of the switching simulation from power-up,
       planned.
   * - With either source stopped the block hung for good, and a stale acknowledge after a clk_reg reset
       acknowledged a write that never happened.
     - serious
     - Force bit, activity detectors in CLK_STATUS, and the clk_reg side waits for the acknowledge to fall after its
       reset.
     - ``force`` run with clk_a stopped in rate B, ``reset_reg`` run during a pending core access, planned.
   * - A core reset in the middle of a table load cleared CAL_ADDR, so the rest of the load landed in channel 0.
     - serious
     - CAL_ADDR lives on the clk_reg side and every CAL_DATA access carries its address.
     - ``reset_core`` run with a reset in mid-load, then a read-back of all four tables, planned.
   * - The same latency fault as the first row, found from the budgets.
     - serious
     - As the first row.
     - As the first row.
   * - Turned SRAMs stacked two high used the whole height, leaving the outer control pins no room, and the only
       east-west path was a 70 um channel for about 185 wires.
     - serious
     - Macros stay unturned in a 3 by 3 grid less one cell, with four horizontal channels and two routing-only
       vertical ones.
     - Trial placement and global route with no overflow and every macro pin reached, and the floorplan check in
       CI, planned.
   * - Turned SRAMs could not reach the grid, because their met4 strips ran beside the met5 straps.
     - serious
     - Macros are not turned, so their strips cross the straps.
     - Sign-off grid and macro checks, and the unconnected-supply check in CI, planned.
   * - 3.5 ns of insertion delay was out of reach, with about 0.9 ns in the mux cells and 4.0 to 4.5 ns to table
       flops from clock pins at mid-edge.
     - serious
     - Clock pins and mux over the front ends, a level-by-level budget from the slow Liberty, table gates off cluster
       buffers and a separate branch for the east.
     - Insertion-delay script at every corner after the clock tree, planned. The budget in the specification shows
       3.36 ns only with drive-4 table gates.
   * - The front-end region ran at about 63% local density under a 45% headline.
     - minor
     - The local density target (about 65% before the tree) is stated and named as the floorplan's main risk.
     - Density and congestion maps of the trial placement, planned.
   * - clk_core pulses had no margin against the half-period rule, because the OR and test mux fall more slowly than
       they rise.
     - minor
     - Pulses are measured at the mux output in zero-delay simulation, and duty loss in the tree is left to static
       pulse-width checks.
     - Switching simulation and sign-off pulse-width slack, planned.
   * - An early marker in a period's first turn left unwritten slots that later turns then added to.
     - minor
     - A turn error during a period's first turn starts the period again.
     - ``turn_error`` run with an early marker in a first turn, planned.
   * - The tracking loop ran on unloaded tables after reset and sent corrections with valid.
     - minor
     - The loop is off after reset, and its valid stays low while it is off.
     - ``reset_core`` run checks ``tdc_corr_valid``, planned.
   * - If markers stopped after a switch, nothing showed why outputs never resumed.
     - minor
     - STATUS shows waiting for marker.
     - ``rate_b`` run (switch sequence), planned.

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
     - ``arming`` run against the reference model, planned.
   * - A register-port reset during a core write could leave the held address or data changing under the core, so
       another register or table entry was written.
     - serious
     - The reset clears only the request. The held address, data and direction have no reset, so the core completes
       the access as issued or never sees it.
     - ``reset_reg`` run with a reset during a pending core write, planned.
   * - The force bit could not move clk_core away from a stopped source, because that side's enable flops got no
       edges to turn its gate off.
     - serious
     - The force clears that side's enable asynchronously and masks its gate, and both are released through that
       source's synchronizer once it runs again.
     - ``force`` run with clk_a stopped in rate B, planned.
   * - The first slots of each turn got the new drift before the phase shifter had moved, so they were corrected
       twice.
     - minor
     - TRACK_SLOT names the first slot taken with the new correction, and earlier slots subtract the full D.
     - ``tracking`` run against the reference model, planned.
   * - Scan capture between the clk_reg and clk_core trees is never checked for hold, since no mode times those
       paths with clk_scan on both trees and ``scan_en`` low.
     - serious
     - Not built yet. A capture timing run with ``test_mode`` 1, ``scan_en`` 0 and clk_scan on both trees, at every
       corner, is planned with the clock tree and the scan stitching.
     - Capture-mode timing run, planned.
