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
     - Core register reads and table writes with a core reset swept across the access, in rate A (see below). Then a
       core reset alone in mid-traffic in rate B with misses in flight, and an access in the first cycle after it.
       Every core register reads its reset value, and RATE and the source are kept. Traffic restarts without a false
       turn error. A reset pulse shorter than half a cycle, between two edges, leaves MISSED at zero, and afterwards
       MISSED counts exactly the new misses. Last, reads across core resets of 1 to 30 ns in rate B.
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
       its own sum in flight, a late marker, and the error flag in the header. Last, a rate switch whose waiting
       turn is ended by an early marker (see below).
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

Accesses and pauses that meet a reset or a turn error
------------------------------------------------------

Three tests cover faults of release 2.1. Each failed on release 2.1's RTL at 75 and 90 MHz and passes on the
current RTL at both grades.

**Reads across a core reset** (``reset_core``). AVG_TURNS is written with 0x1234 and read, and core_rst_n is pulled
low for 300 ns at a delay after reg_req rises. The delay runs from 60 ns in 3 ns steps over 120 reads, so the reset
falls before the core's access, during it, and while its acknowledge crosses back. CFD_THRESH0 (0x0ABC), TRACK_GAIN
(0x000B) and a table entry of a disabled channel (0x5A5A, channel 3 entry 100) get 40 reads each in 9 ns steps.
Every read must return the written value or the register's reset value (a table entry keeps its value), and each
sweep of a register must give both at least once. After each CAL_DATA read CAL_ADDR must have advanced by exactly
one. At the end of the run 40 more AVG_TURNS reads are made in rate B with resets of 1 to 30 ns. On release 2.1's
RTL the core reset cleared the read data after clk_reg had sampled the acknowledge, and 33 of the 120 AVG_TURNS
reads returned zero::

   ERROR 125774700 ns edge 9433: register 20: 33 of 120 reads across a core reset gave neither 1234 nor 0007, the first 0000 with a 300 ns core reset 126 ns after reg_req

The other sweeps failed the same way, 11 of 40 reads each, the short resets in rate B included.

**Table writes across a core reset** (``reset_core``). Channel 1 entry 5 is loaded with 0x1111, CAL_ADDR is set to
0x0085 and CAL_DATA is written with 0x2222. For each write clk_reg is stopped and restarted at a known phase to
clk_a, so that we know where the core's acknowledge falls. The restart is clk_reg edge 0, reg_req rises at the
next falling edge and the core request at edge 2. The phases are 1/16, 5/16, 9/16 and 13/16 of the clk_a period,
and core_rst_n falls 0.3, 1.0, 1.7 or 2.4 ns after edge 2, 3, 4 or 5 for 100 to 300 ns, which gives 64 writes.
After each write CAL_ADDR must read 0x0086 and the entry 0x2222. On release 2.1's RTL a reset just after edge 3
cleared the write in the phase unit's write stage after the acknowledge had risen but before the entry's clock, so
12 of the 64 writes were lost at 75 MHz and 7 at 90 MHz::

   ERROR 270105938 ns edge 20257: CAL_DATA read 1111 after writing 2222, reset 0.3 ns after clk_reg edge 3, phase 0.83 ns

**Pause ended by an early marker** (``turn_error``). Channel 0 is the disabled reference and reads 0x0400 in every
entry that its codes select, with TRACK_SETPOINT 0, TRACK_GAIN 0, TRACK_SLOT 300 and CTRL 0x002E, and channels 1
to 3 have an armed crossing in every slot. Each turn then gives D = 1024 and s = 64, so slots below 300 subtract
1024 and the others 0. After three turns RATE is written with 1 just after a marker, and while the core waits for
the end of the turn a marker comes 200 slots early. The core pauses there on a turn error. After the switch to
clk_b and the resume, every slot of the first turn must subtract 0, and the model checks every arrival time. On
release 2.1's RTL slots 0 to 299 of that turn subtracted 1024 in all three channels (900 errors)::

   ERROR 262023100 ns edge 19574: at_time channel 1 is -25875, expected -24851 (slot 0)

The model pauses at an early or late marker as the RTL does when a switch is pending, and treats the boundary as a
turn error: the partial turn is discarded, the next turn subtracts the late value in every slot, and a period in
its first turn starts again.

Results
-------

The F = 8 column comes from the sign-off of run 142 at 75 MHz, on the current RTL and bench, with layout runs beside
it on the machine. The F = 10 column comes from ``signoff_tb2``, a sign-off run of bench, coverage and mutants
before the change of width.

.. list-table::
   :header-rows: 1

   * - Item
     - F = 8
     - F = 10 (``signoff_tb2``)
     - Limit
   * - Runs
     - 12, all pass
     - 12, all pass
     - at most 12
   * - Simulation time of all runs
     - 36.6 s (``long_period`` 20.1 s)
     - 31.0 s (``long_period`` 18.4 s)
     - under 40 s
   * - Throughput (``workload``)
     - 1.000 result per channel per cycle
     - 1.000 result per channel per cycle
     - 1
   * - Latency, sample port to arrival-time port
     - 8 cycles
     - 9 cycles
     - 10
   * - Line coverage
     - 100% (817 of 817)
     - 100% (796 of 796)
     - 90%
   * - Branch coverage
     - 99.7% (315 of 316)
     - 99.7% (301 of 302)
     - 90%
   * - Mutants over all modules
     - 30 of 30 caught, 4 more proved equivalent
     - 29 of 30 caught, 3 more proved equivalent
     - 26 of 30
   * - Mutants in control logic
     - 20 of 20 caught, 4 more proved equivalent
     - 20 of 20 caught, 4 more proved equivalent
     - 14 of 20

Two of the new checks were added for mutants that the earlier bench let through. A turn count stuck below 512
(``bam_period``) now hangs ``long_period``. A MISSED pipeline flop without reset (``bam_combiner``) is caught by the
test-mode reset in ``reset_reg``. It is not caught by the short pulse in ``reset_core``: outside test mode the
reset synchronizer holds the internal reset for two core edges, and these flush a single unreset flop with zeros.

Netlist simulations
-------------------

Three simulations of our own run on netlists beside the bench (``make ownsim``). They run in four states with the
kit's functional cell models and no delays, and each has a bad input in ``tests/cases`` that it must refuse
(``make ownsim-test``).

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Simulation
     - What it checks
     - Netlists
   * - Four-state reset (``make reset-x``, ``reset-x-final``)
     - The chip reset from an unknown start, a core reset alone in mid-traffic and a register-port reset alone
       during a core access, each followed at once by an access. No control or data output may be unknown, and
       data outputs must be zero while their valid is low.
     - RTL, synthesized, final
   * - Scan shift (``make scan-shift``, ``scan-shift-final``)
     - The chains are traced from ``scan_in`` to ``scan_out`` by ``tests/scan_chains.py``, and a pattern is
       shifted through all 16. Each ``scan_out`` must stay unknown until its chain's length and then give the
       pattern exactly.
     - placed, final
   * - Rate switch (``make rate-switch``, ``rate-switch-final``)
     - 50 switches between clk_a and clk_b, each at a random slot of a turn and with random phases of the new
       source and of clk_reg. Every clk_core phase at the mux output and at a far leaf is measured, and every
       frame drained after a switch is compared with the model.
     - synthesized, final (the RTL as a quick look)

The final netlist is ``build/pd/main/final.v``, written after fill. Beside the placed netlist's cells it holds the
clock tree, the repair and hold buffers, the antenna diodes and the tie cells. Tap and fill cells are left out,
because they have no signal pins, and the layout has no decap cells. Every cell of it is in the kit's models. The
chains are the placed netlist's, in the same order and with the one lockup latch (``scan_lockup_0``), but routing
put hold delay cells (``clkdlybuf4s``, ``dlygate4sd``) on links of nine chains, so the tracer passes through delay
cells and ``bufinv`` as well. In the stitched netlist each ``scan_out`` follows the last flop of its chain, which
may have no reset. The interface defines ``scan_out`` only in test mode, so the reset run leaves it out on the final
netlist (``+scan_stitched``). Run with it, the check failed in every sample on ``scan_out`` alone.

The far leaf is the clock pin of ``g_channel[2].u_channel.u_combiner.at_time[5]``, an output register at the east
edge. It is the latest clk_core sink that no clock gate stops, 3.558 ns from the clk_a pin at ss (timed by the
place-and-route tool on sign-off's extraction, without derates). The latest sinks of all are table entries behind
their clock gates, which run only while an entry is written, so they would see almost no pulses.

The figures below come from our runs on the layout of run 79 (commit 32a453f, F = 10) with the benches of commit
a56e3e3.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``reset-x`` (RTL, synthesized), ``reset-x-final``
     - 13,417 samples of every output after three resets, none unknown, on each netlist
     - 5 s, 1 s
   * - ``scan-shift`` (placed), ``scan-shift-final``
     - 16 chains (15 of 805 flops, one of 800), the pattern out after exactly each length, on both
     - 2 s each
   * - ``rate-switch`` (synthesized), ``rate-switch-final``
     - 50 switches, shortest phase 6.667 ns at the mux output and at the far leaf, clk_core low for 20.8 to
       51.9 ns across a switch, 52 frames (106,548 words) matched
     - 73 s, 111 s
   * - ``rate-switch-rtl``
     - the same figures
     - 10 s

Every bad input fails on the final netlist as on the earlier one. The lost reset (one ``tdc_corr`` flop with its
reset tied off) gives 13,512 failures, the broken scan link (one scan enable tied low) 65, and the ungated mux (the
clk_a gate replaced by an AND) a high phase of 0 ns at the mux output within four switches.

Rate switch with routed delays
------------------------------

The simulator annotates delays from SDF, so the rate switch also runs on the final netlist with the routed delays
of the slow and the fast corner (``make -k rate-switch-timed``). ``scripts/write_sdf.tcl`` writes one SDF a corner,
in a session of its own, from the final DEF and sign-off's extraction
(``build/signoff/isere_bam/parasitics/CORNER.spef``), so it needs a sign-off run on the same layout. The session
reads the port drivers and loads of ``constraints/environment.sdc`` with the derates taken off. It reads no mode,
because case analysis would leave the arcs of the idle source without delays. The simulation takes the kit's
timing models, and every one of the 44,685 cells and 129,332 wires of the SDF is annotated. The timer leaves the
3,841 asynchronous set and reset arcs out, so these hold no delay. They act only in the chip reset at the start.

Two things in the bench change with delays (``+timed``):

* In rate A at ss the outputs settle up to 7.8 ns after the source edge (the same extraction timed by the
  place-and-route tool), later than the falling edge where the zero-delay run reads them, because the port budgets
  count from the tree's arrival. The timed run reads the outputs at the next rising edge of the source, before the
  tree has carried it.
* The gate, the mask, the OR, the test mux and the tree fall more slowly than they rise, so every pulse loses part
  of its low phase. The specification leaves that loss to static timing, so a phase fails only when it is shorter
  than every phase that clk_a gave alone before the first switch. A runt pulse from a switch would fail this.

The inputs stay still while the core changes source, because the bench follows the new source only once
CLK_STATUS shows it. In a first run they kept moving on the old source's edges, and the core's input flops
(``u_phase.code`` and ``u_drain.ready_q``) showed 443 setup violations at ss, and none once the inputs were held.
Timing checks report violations without changing a flop's value, and a violation fails the run unless it lies on
the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss (1.60 V, 100 C)
     - ff (1.95 V, -40 C)
   * - clk_core phases at the mux output, shortest high and low
     - 7.246 and 6.088 ns
     - 6.799 and 6.535 ns
   * - clk_core phases at the far leaf, shortest high and low
     - 7.356 and 5.978 ns
     - 6.823 and 6.511 ns
   * - Shortest phase next to a switch (mux output, far leaf)
     - 6.088 and 5.978 ns
     - 6.535 and 6.511 ns
   * - Rising edge from the mux output to the far leaf
     - 2.821 ns
     - 1.023 ns
   * - clk_core low across a switch, at the mux output
     - 20.2 to 54.3 ns
     - 20.7 to 51.8 ns
   * - Frames matched after 50 switches
     - 52 (106,548 words)
     - 52 (106,548 words)
   * - Timing check violations, all on synchronizer first stages
     - 178 setup (status, request and acknowledge synchronizers)
     - 20 setup (status synchronizer)
   * - Run time
     - 833 s
     - 766 s

No switch gave a phase shorter than clk_a gives alone, so the mux adds no runt pulse with delays either. The bad
input for the timed run is the ungated mux with the fast corner's delays (``make rate-switch-timed-test``), which
gives a high phase of 0.533 ns at the mux output (0.557 ns at the far leaf) at the first switch and fails in 56 s.
Its SDF names a clock gate where that netlist has the AND, so the run also reports the cell as not annotated.

The same run on release 1.2's changed layout (``make -k eco-check CHECK=rate-switch-timed``, with the changed DEF
and the change's sign-off extraction) passed on run 115's build: 50 switches at ss and at ff, every one of the
40,667 cells annotated, shortest pulse 6.032 ns (ss) and 6.529 ns (ff), in neither corner shorter than clk_a gave
alone, and timing check violations only at the first stages of synchronizers. Its bad input (``make eco-check
CHECK=rate-switch-timed-test``) failed with a high phase of 0.641 ns at the mux output.

Hand-off netlists against the layout
------------------------------------

The hand-off netlists ``build/handoff/isere_bam.v`` and ``isere_bam.pg.v`` (the second with supply pins) are
written by the place-and-route tool from ``final.odb``, and our final-netlist simulations read the same Verilog,
while sign-off reads ``final.def``. The two readings can disagree. In run 107 the ECO had moved 62 buffered output
ports onto new nets and left each old net, which still had the port's name, on the old driver. Our Verilog was
right, but a netlist read from the layout joins a port to the net of its name, so sign-off saw two drivers on each
of these ports and our checks saw one (see the record of runs 107 and 108). ``make check-netlist`` runs
``scripts/check_netlist.py`` on each netlist against ``final.def`` and fails with one line per difference (the first
40 are printed, and the rest counted). It reads the kit's cell LEF and the SRAM's LEF for each master's pins, their
directions and which of them are supplies, and the SRAM's Liberty for the bit order of its bus pins.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Compared
   * - Instances
     - Every instance of either file by name, with its master.
   * - Pins
     - The net of every signal pin of every instance held by both. The SRAM's bus pins, written as concatenations,
       are compared bit by bit.
   * - Ports
     - Direction and net of every port bit. A DEF port is on the net that its PINS entry names, as sign-off reads
       it, and the NETS section must list it under the same net.
   * - Output drivers
     - The output pins and input ports on the net of each output port, so a port with a second driver is named.
   * - Assignments
     - A netlist net with the names that its ``assign`` statements join may hold at most one of the DEF's nets.
   * - Port names
     - No DEF net may carry a port's name unless it holds that port, since Verilog would join the two. This is the
       case of run 107.
   * - Supply pins (``isere_bam.pg.v`` only)
     - ``VPWR`` and ``VPB`` on ``VDD``, ``VGND`` and ``VNB`` on ``VSS`` for every cell, ``vccd1`` and ``vssd1``
       for the SRAMs, and the two supply ports.

Names are compared as plain text, once the DEF's escapes and Verilog's escaped identifiers are taken off. The DEF's
``g_channel\[0\].u_average.u_bank0.u_macro`` and the netlist's ``\g_channel[0].u_average.u_bank0.u_macro`` are
the same instance. A netlist net is known by all the names that assignments join. The writer keeps each
``scan_out`` port on a net of its own (``port_net_scan_out_0``, as in the DEF) and joins it to the port with an
``assign``, which gives the 16 assignments of both files. Anything that the reader does not know fails the check
rather than being skipped: a second module, a connection by position, an undeclared net, a DEF statement it cannot
parse, or a section whose count differs from its header.

The DEF gives every supply connection as a wildcard, such as ``( * VPWR )`` under ``VDD``, which joins every
component that has the pin. The check expands the wildcards over the DEF's components with the LEF's pins and then
compares each supply pin exactly. A wildcard cannot put one cell on another supply, but the block has one supply
pair. Whether the metal really joins each pin to its rail is for sign-off's LVS, and the check compares no
geometry.

Some things are left out. An instance whose master has no signal pin in the LEF (fill, tap or decap) is left out
when the netlist does not hold it, and the check prints how many there were of each master. Both netlists leave out
the fill and tap cells, and the layout has no decap cells. The supply pins of these cells are not compared.
``isere_bam.v`` has no supply pins, so its supply pins and supply ports are counted and not compared. Nets are
matched through their pins, so a net without a pin would not be compared (run 108 has none).

The figures below come from ``make check-netlist`` on the files of run 108 (code commit 2901511).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``isere_bam.v``
     - ``isere_bam.pg.v``
   * - Instances compared
     - 40,184
     - 40,184
   * - Left out, without signal pins
     - 102,798 (``fill_1`` 18,368, ``fill_2`` 17,007, ``fill_4`` 14,138, ``fill_8`` 37,933, ``tapvpwrvgnd_1``
       15,352)
     - the same
   * - Signal nets
     - 42,753
     - 42,753
   * - Signal pins compared
     - 164,567
     - 164,567
   * - Ports compared
     - 913
     - 915 (with ``VDD`` and ``VSS``)
   * - Supply pins compared
     - none (160,720 on the compared instances counted)
     - 160,720
   * - Result
     - PASS, 7 s
     - PASS, 8 s

``make check-netlist-test`` builds two bad inputs from the real files, and each must fail with its own line. In
``isere_bam.v``, ``tests/cases/second_port_driver.sed`` moves the driver of ``at_time[1]`` onto ``at_time[0]``,
which gives ``at_time[0]`` a second driver as sign-off saw in run 107. Three differences are reported, among them::

   FAIL port at_time[0]: 2 drivers (port_drive_at_time_1/X, rebuffer2960/X) in the netlist, 1 driver (rebuffer2960/X) in the layout

In ``isere_bam.pg.v``, ``tests/cases/swapped_pins.sed`` swaps ``D`` and ``SCD`` of the flop of
``g_channel[2].u_channel.u_combiner.at_time[5]``, and both pins are reported with the net that each has in the
layout and in the netlist. The two bad inputs name a port driver and a register that synthesis keeps, so they
should still match after a new layout. If a sed script no longer matches anything, the test fails.

Both netlists and the DEF are written from the same database, so the check shows that the writers agree. It can't
show that the database is right, which LVS does on the GDS. The bad inputs edit only the netlists. The DEF side
was tried by hand on run 108's files (a port moved to another net, a net renamed to a port's name, a count that
differs from its header) and failed as expected, but these edits are not kept as tests. The check has not been
run on run 107's layout, which it was written for.

Spare cells
-----------

From release 1.1 the layout carries groups of spare cells in the base layers, so that a later fix can be made in
the metal layers alone. The plan (``flow/spares.txt``) lists the cells of each group type, gives one group to the
logic of each unit and a number of cover groups to the rest, and bounds the distance from any logic cell to its
nearest group. Member ``i`` of group ``G`` is the instance ``spare_G_i``, and each group has one tie cell
``spare_G_tie`` (``conb_1``) whose LO pin drives the net ``spare_G_low``. ``make check-spares`` runs
``scripts/check_spares.py`` on the plan, the final DEF and the LEFs, and fails unless the layout holds the plan:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Rule
   * - Cells
     - Every member and tie cell of every group is in the DEF with its planned master, PLACED or FIXED. An
       instance named ``spare_*`` that the plan doesn't give fails too.
   * - Inputs
     - Every input pin of every member is on ``spare_G_low``, the flops' CLK, D, SCD, SCE and RESET_B included.
   * - Tie net
     - ``spare_G_low`` is driven by the tie cell's LO pin and holds no other pin.
   * - Outputs
     - Every member output and the tie cell's HI pin is on no net, or on a net with no other pin.
   * - Distance
     - Every logic cell lies within the plan's bound (``bound_um``) of a complete group.

The distance from a logic cell to a group is the Manhattan distance from the cell's centre to the centre of the
group's farthest cell, tie cell included, so the whole group lies within it. Each logic cell takes its nearest
group, and only complete groups count: a group with a cell missing, unplaced or of the wrong master is left out.
Logic cells are all placed standard cells except the spares, their tie cells, taps, fill, decap and antenna diodes,
so the clock tree, the repair buffers and the design's own tie cells count. We leave the diodes out because each
stands beside the gate that it protects. The memories are not logic cells. Centres come from the LEF's cell sizes,
with the DEF's orientation and units. Note that the flow's spare stage measures to the centre of each group's site
and leaves out the design's tie cells, so it reads lower than this check. In run 111 its log gave 165.7 um, and
the check gave 185.5 um on the placed DEF and 191.9 um on the final one.

Anything that the script can't read fails it: a missing file or section, a line of the plan that it doesn't know,
a master that no LEF gives, or a net that names no component. It prints a line for each problem, the first 20 and
a count of the rest. On run 108's final DEF (release 1.0, without spares) it fails with every planned cell
missing.

The figures below come from ``make check-spares`` on the final DEF of run 111, the sign-off of release 1.1.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 111
     - Limit
   * - Groups found complete
     - 57 of 57 (17 units, 40 cover), 804 cells with the tie cells
     - all
   * - Logic cells
     - 39,953
     -
   * - Largest distance to the nearest group
     - 191.9 um (a memory clock inverter, ``clock_memory8294``, at (1395.4, 455.6) um, group ``average2``)
     - 200 um
   * - Median, 90th and 99th percentile
     - 96.8, 140.6 and 163.2 um
     -

``make check-spares-test`` applies two edits in ``tests/cases`` to the final DEF, and the check must refuse each
with its own line. ``removed_spare.sed`` deletes ``spare_front2_4`` and its connections (``spare_front2_4:
missing``), and ``floating_spare_input.sed`` takes the clock pin of ``spare_regs_12`` off its tie net
(``spare_regs_12 CLK: floating``).

The check reads neither the spares' supply connections, which LVS covers, nor their do-not-touch marks, which the
DEF doesn't hold. Without the ECO plan it knows of no used spare, so on release 1.2's layout it reports the pins of
every used cell (38 problems).

Clock reach of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop is clocked by joining an ungated leaf of its domain (the specification, "Spare cells"), so every
group that holds a flop must stand near one. The plan's ``clock`` lines give each domain's root pin and the names of
the nets that a flop may join, its ``clocked`` lines give the domains of a group's flops (clk_core where a group has
none), and ``clock_bound_um`` gives the distance. ``make check-spare-clocks`` runs ``scripts/check_spare_clocks.py``
on the plan, the final DEF and the LEFs and fails on any of these:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Rule
   * - Trees
     - Each domain's root is on a net. From it the script walks the tree through buffers and inverters (a cell with
       one signal input and one output, X or Y) and clock gates (GCLK), noting for every net whether a gate lies
       above it and how many inversions. A net reached from two roots fails.
   * - Leaves
     - Every net whose name matches a leaf pattern of a domain lies in that domain's tree, with no gate above it,
       an even count of inversions and a driver. A domain that some group needs has at least one such leaf.
   * - Flops
     - Every flop of every group (a member whose cell has a CLK pin) is in the DEF and placed.
   * - Distance
     - Every spare flop lies within ``clock_bound_um`` of a pin of an ungated leaf of each of its group's domains.

The distance is Manhattan, from the flop's cell centre to the centre of the nearest cell on the leaf net, its driver
or a sink, because the change-in-metal route starts a new pin's branch from its nearest old pin. The report lists
every group and domain with its farthest flop, the nearest leaf, the leaf's driver cell, whether the nearest pin is
the driver or a sink, and the distance to the driver. A failure to read the plan, the DEF or a LEF, a pin that the
LEF lacks, or no flop measured at all fails the check as well.

On the final DEF of run 115 the check fails, with four cover groups beyond 180 um:

.. code-block:: text

   check_spare_clocks: clk_core: 292 ungated leaves with 4253 flops
   check_spare_clocks: clk_reg: 14 ungated leaves with 123 flops
   check_spare_clocks: clk_a: 1 ungated leaf with 10 flops
   check_spare_clocks: clk_b: 1 ungated leaf with 10 flops
   FAIL group cover00: spare_cover00_11 307.4 um from the nearest clk_core leaf clock_east_leaf_838254, beyond 180 um
   FAIL group cover09: spare_cover09_12 450.9 um from the nearest clk_core leaf clock_east_leaf_38174, beyond 180 um
   FAIL group cover13: spare_cover13_11 201.4 um from the nearest clk_core leaf clock_front_leaf_237935, beyond 180 um
   FAIL group cover39: spare_cover39_11 404.8 um from the nearest clk_core leaf clock_front_leaf_1428054, beyond 180 um
   check_spare_clocks: FAIL 4 problems, largest distance 450.9 um against 180 um

With ``clock_east_segment_*`` among the clk_core leaves, as the rule had them before, the check fails on all 26
segment nets with "named as a clk_core leaf, with the inverted clock".

``make check-spare-clocks-test`` applies two edits in ``tests/cases`` to the final DEF, and the check must refuse
each with its own line. ``spare_flop_far.sed`` moves ``spare_front2_12`` into the notch, at least 429 um from every
cell of the block (``group front2: spare_front2_12 443.4 um from the nearest clk_core leaf ..., beyond 180 um`` on
run 115), and ``spare_gated_leaf.sed`` renames the first table leaf net to ``clock_front_leaf_gated``
(``clock_front_leaf_gated: named as a clk_core leaf, behind a clock gate``). Both edits were refused on run 115's
final DEF. The faults are not registered in the sign-off configuration yet, because sign-off requires the check to
pass on the clean layout first.

The check does not read the wiring, so a branch's real length and the leaf's load are for the fix's own timing. It
takes the plan's names for the leaves and finds nothing under other names: a tree stage that named its leaves
otherwise would fail every group of that domain.

After the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 takes 11 spare cells from the groups ``regs`` and ``tracking``. The ECO plan (``eco/plan.txt`` in
release 1.2's code commit d8b469b, ``ECO_PLAN`` for a later change) gives each used spare its function, its master
and the net of every pin that it connects, and lists the pins of the base layout that move. ``make
check-spares-eco`` runs the same script with ``--eco`` and the plan and ``--base-def build/pd/main/final.def`` on
the changed layout ``build/eco/pd/final.def``. The plan's names are resolved as the ECO
stage resolves them. A plain net name or ``PIN@REGISTER`` means the net in the base layout, so
``SCD@u_tracking.track_drift[12]`` is ``g_channel[3].u_channel.u_combiner.phase_stage[14]``, although that pin is on
``eco_saturated`` after the change. ``HI`` is ``spare_G_high``, the net that the edit puts on the HI pin of the
group's tie cell, and ``LO`` is ``spare_G_low``. New ``eco_*`` nets are found by name in the changed layout.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Rule
   * - Unused spares
     - As in release 1.1, placed with the planned master, every input on ``spare_G_low`` and every output open.
   * - Used spares
     - The master that both plans give. Each pin that the plan names is on its planned net, every other input on
       ``spare_G_low`` and every other output open.
   * - Tie cells
     - LO drives ``spare_G_low``, which holds no pin beyond the inputs above. HI is open, or on ``spare_G_high``
       where the plan uses ``HI``.
   * - Places
     - Every spare and tie cell has the master, status, place and orientation that it has in the base layout.
   * - Moved pins
     - Each is on its planned net.
   * - Other pins
     - Every other pin of a cell that both layouts hold is on the net that it had in the base layout.
   * - Changed nets
     - The nets whose pins differ between the two layouts are as many as the plan's ``nets`` line gives.
   * - Base layout
     - Every group complete, tied and open, and every logic cell within the bound of one.

Any difference is a FAIL line that names the cell or move, the pin, the net found and the net planned, for example
``FAIL spare_tracking_3 A1: on net net2681, planned _21073_``. Cells that only one layout holds are left to the
ECO's sign-off configuration, whose goals allow no cell to be added, removed, moved or resized.

The distances use the measure and the logic cells of the base check. Only a group with no used cell counts as
complete, so ``regs`` and ``tracking`` drop out. For each cell type that the plan uses, the check also measures the
distance from every logic cell to the nearest unused spare of that type, in any group. The cells beyond the bound by
any measure are listed in ``build/eco/pd/spares_beyond.txt`` with all their distances.

We report distances beyond the bound and don't fail on them. The bound was planned for complete groups, and every
fix that uses spares takes some cells further from one. Failing on it would make a change fail for using the spares
that were placed for it. Instead the check requires the base layout to meet the bound with all 57 groups complete,
and it does (191.9 um). A later change that takes more cells from ``regs`` or ``tracking`` should look at the
figures below first.

The figures come from ``make check-spares-eco`` at commit 60f5e4b, on the ECO layout that ``make`` builds there
from release 1.1's final DEF (the DEF on which ``make check-spares`` gives run 111's figures above). The ECO stage
of that commit is the one of 77f3b25.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 layout
     - Limit
   * - Used spares
     - 11 of 7 types in ``regs`` and ``tracking``, every pin as planned
     - the ECO plan
   * - Moved pins, changed nets
     - 4 as planned, 28 nets
     - 4, 28
   * - Unused spares and tie cells
     - 736 spares placed, tied and open, 57 tie cells in place
     - all
   * - Complete unused groups
     - 55 of 57
     -
   * - Largest distance to a complete group
     - 202.7 um (``_40204_``, a ``nor2_1`` at (530.6, 1045.8) um, group ``combiner1``)
     - 200 um, reported
   * - Median, 90th and 99th percentile
     - 100.2, 145.4 and 176.1 um
     -
   * - Logic cells beyond the bound
     - 6 to a complete group, none to an unused spare of a used type
     - reported

The six cells lie between x = 519 and 544 um. Before the change ``regs`` was the nearest group of five of them, at 59
to 68 um, and ``tracking`` that of ``rebuffer6047``, at 100 um.

.. list-table::
   :header-rows: 1

   * - Used type
     - Median
     - Largest
     - Farthest logic cell
   * - ``a21oi_2``
     - 85.0 um
     - 188.0 um
     - ``_40198_``
   * - ``inv_2``
     - 83.5 um
     - 177.9 um
     - ``_40198_``
   * - ``mux2_2``
     - 85.0 um
     - 184.2 um
     - ``rebuffer2057``
   * - ``nand2_2``
     - 85.0 um
     - 188.0 um
     - ``g_channel[1].u_channel.u_combiner.missed_stage[1]``
   * - ``nor2_2``
     - 83.4 um
     - 188.9 um
     - ``g_channel[1].u_channel.u_combiner.missed_stage[1]``
   * - ``o21ai_2``
     - 85.0 um
     - 185.4 um
     - ``_40528_``
   * - ``sdfrtp_2``
     - 83.1 um
     - 185.0 um
     - ``_22176_``

``make check-spares-eco-test`` damages a copy of a layout with an edit from ``tests/cases``, or checks a layout
against a plan that it does not carry out, and requires the check to fail with the line given. These bad inputs
name no net of a particular change, so they serve any change and the empty one.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Damage
     - Line required
   * - ``removed_spare``
     - ``spare_front2_4`` deleted from the changed layout
     - FAIL spare_front2_4: missing
   * - ``floating_spare_input``
     - the clock pin of ``spare_regs_12`` taken off its tie net
     - FAIL spare_regs_12 CLK: floating
   * - ``eco_moved_tie``
     - ``spare_regs_tie`` moved to x = 10 um
     - FAIL spare_regs_tie: ... in the base layout
   * - ``eco_stray_pin``
     - the last pin of the first net with three or more cell pins moved onto the next such net
     - FAIL ... in the base layout, and the plan moves no such pin, and FAIL N nets change pins, the ECO plan
       gives M
   * - ``eco_unmade_change``
     - a plan that takes ``spare_regs_6`` and moves SCD of ``u_tracking.track_drift[12]``, on the base layout
     - FAIL move u_tracking.track_drift[12]/SCD: on net ..., and FAIL spare_regs_6 Y: on no net, planned eco_probe
   * - ``removed_spare`` on the base layout
     - ``spare_front2_4`` deleted from the base layout
     - FAIL base layout: spare_front2_4: missing

Release 1.2 had four more bad inputs, which named its own nets and left the tree with its plan: A1 and B1 of the
used ``spare_tracking_3`` swapped, SCD of ``u_tracking.track_drift[12]`` left on its old net, A2 of ``_41059_``
moved onto ``eco_clear_turn_error_n``, and every unused ``inv_2`` spare deleted. All eight of that set failed as
required at commit 60f5e4b, and the change's configuration registered two of them as faults. A later change adds
its own in the same way.

With no change given, ``make signoff`` runs the check and its bad inputs on the final layout against itself, with
the empty plan ``tests/cases/eco_no_change.txt`` (``make eco-unchanged``, which also runs the mask comparison). On
copies of run 115's final files this passed with 747 unused spares tied and open, 0 nets changed against the plan's
0 and the farthest logic cell 191.9 um from a group, and every bad input above failed with its line. The mask
comparison found every layer of the final GDS unchanged, and its bad input, one met3 shape planted by
``tests/cases/eco_extra_met3.py``, failed it (met3 changed, one polygon of XOR, 0.573 um2). With release
1.2's plan from d8b469b on the change that ``make eco-layout`` made again from run 115's base database, which gave
the same DEF as run 115, the check passed as in run 115 (11 used spares, 4 moved pins, 202.7 um reported), and
every bad input failed with its line (``eco_stray_pin``: 30 nets against the plan's 28).

The ECO check compares connections only. Whether the new wires join those pins is for LVS on the changed GDS, and
the timing of the used cells is for the ECO's sign-off run, neither of which this check reads.

Faults
------

Each bad input above, except those of the ECO check, is registered as a fault in ``signoff/isere_bam.toml``. Sign-off plants it in a copy of the
project and its build and runs the own check, which must pass on the clean copy and fail on the damaged one with
the text given. The damage is done to the copy's built file or constraints by a relative path, and each fault lists
under ``needs`` the databases that make checks on its way, so that nothing is rebuilt.

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Check, and what it prints
   * - ``turned_macro``
     - the first SRAM of ``8_detail.def`` turned by 90 degrees
     - ``make check-floorplan``: is turned
   * - ``clock_source_mismatch``
     - the B side's clock gate of ``final.def`` moved 0.5 mm west, with the signal routing removed
     - ``make clock-report``: source paths differ
   * - ``late_core_tree``
     - 1.0 ns on the core test mux's clk_scan arc, added to ``constraints/scan_capture.sdc``
     - ``make capture-timing``: clk_reg tree to clk_core tree: slack -
   * - ``lost_reset``, ``lost_reset_final``
     - one ``tdc_corr`` flop of the synthesized or final netlist with its reset tied off
     - ``make reset-x``, ``make reset-x-final``: RESET_X FAIL
   * - ``scan_link_broken``, ``scan_link_broken_final``
     - one scan flop of the placed or final netlist with its scan enable tied low
     - ``make scan-shift``, ``make scan-shift-final``: SCAN_SHIFT FAIL
   * - ``ungated_mux``, ``ungated_mux_final``
     - the clk_a gate of the synthesized or final netlist replaced by an AND
     - ``make rate-switch``, ``make rate-switch-final``: RATE_SWITCH FAIL
   * - ``second_port_driver``
     - the driver of ``at_time[1]`` in ``build/handoff/isere_bam.v`` moved onto ``at_time[0]``
     - ``make check-netlist``: FAIL port at_time[0]: 2 drivers
   * - ``swapped_netlist_pins``
     - ``D`` and ``SCD`` of one ``at_time`` flop swapped in ``build/handoff/isere_bam.pg.v``
     - ``make check-netlist``: u_combiner.at_time[5]$_DFF_PP0_/D: on net
   * - ``removed_spare``
     - ``spare_front2_4`` deleted from ``final.def`` with its connections
     - ``make check-spares``: FAIL spare_front2_4: missing
   * - ``floating_spare_input``
     - the clock pin of ``spare_regs_12`` taken off its tie net in ``final.def``
     - ``make check-spares``: FAIL spare_regs_12 CLK: floating

The two ungated-mux faults run only at a release, because their clean runs take one to two minutes.
``signoff run signoff/isere_bam.toml --only faults`` on the layout of run 79 ran the other seven in 32 s:

.. code-block:: text

   PASS  faults       7 of 7 items passed, 32 s
           pass turned_macro: the command exited with 2 and printed 'is turned'
           pass lost_reset: the command exited with 2 and printed 'RESET_X FAIL'
           pass scan_link_broken: the command exited with 2 and printed 'SCAN_SHIFT FAIL'
           pass late_core_tree: the command exited with 2 and printed 'clk_reg tree to clk_core tree: slack -'
           pass clock_source_mismatch: the command exited with 2 and printed 'source paths differ'
           pass scan_link_broken_final: the command exited with 2 and printed 'SCAN_SHIFT FAIL'
           pass lost_reset_final: the command exited with 2 and printed 'RESET_X FAIL'
           note: 2 faults are planted only at a release

A release run takes every check, so the two release faults were planted by hand in a copy of the worktree and its
build. ``make rate-switch`` passed there in 71 s and failed in 6 s on the damaged netlist, and
``make rate-switch-final`` passed in 118 s and failed in 13 s, both with RATE_SWITCH FAIL.

On run 108's build, with the two netlist faults added, the same command passed 9 of 9 in 60 s, and the three
release faults (the two ungated muxes and ``moved_handoff_pin``) were not planted:

.. code-block:: text

   pass second_port_driver: the command exited with 2 and printed 'FAIL port at_time[0]: 2 drivers'
   pass swapped_netlist_pins: the command exited with 2 and printed 'u_combiner.at_time[5]$_DFF_PP0_/D: on net'

In run 111, the sign-off of release 1.1, the whole sign-off run planted every fault but the three release ones, the
two netlist and the two spare faults included, and passed 11 of 11 in 63 s.

Misses and weaknesses
---------------------

In ``signoff_tb2`` one mutant survived, and no test can catch it. It holds bit 1 of the registered address at 0 in
the compare ``addr >= 0x10`` that sends an access to the core. An address is at least 0x10 exactly when one of its
bits 7 to 4 is set, so bits 3 to 0 never change the result. The mutant is logically equivalent, but the proof did not
finish within its time on this design, so the tool listed it as a survivor. The run at F = 8 left no survivor.

The one branch that is never taken is the zero arm of the CAL_DATA read in ``bam_phase``. The register block
issues a table read only for a disabled channel and serves one access at a time, so the channel can't be enabled
between the read and its lookup. We see no input that reaches it.

The bench can't override parameters, so the bench and the rate-switch testbench each keep a ``FRAC_BITS`` of their
own that must match the RTL's default. The RTL is simulated at F = 8, and at F = 10 before the change of width.
Fractions of 9, 11 and 12 bits are checked only by the model's self-test, which works the specification's example
and a few crossing times at each width.

Several reads depend on the edge at which a request crosses from clk_reg, and the bench accepts a window there:

* A core register read may return any value that the model held between the request and the acknowledge.
* TRACK_DRIFT, TRACK_CORR, STATUS, the MISSED counters, SKIPPED and FRAMES may also return any value of the last
  32 core cycles, because the design updates them a few cycles after the model.
* STATUS is read during a pause with the waiting-for-marker bit taken from the model's first candidate.
* SKIPPED is read only while a turn accumulates, because the model counts a lost turn at its end and the design at
  its start.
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

Limits of the netlist simulations:

* With routed delays the low phase of every clk_core pulse is shorter than half a clk_a period. At ss it is 0.579 ns
  short at the mux output and 0.689 ns short at the far leaf in every cycle, switch or not, so the half-period rule
  is judged in the zero-delay runs, as the specification states. What the lost duty cycle does to timing, for instance to the
  SRAM read data that arrives after the falling edge, is left to sign-off's propagated clocks and pulse-width
  checks.
* The timed runs need sign-off's extracted parasitics of the same layout and take about 15 minutes a corner, so
  they are run by hand after a sign-off run and are not part of ``make ownsim`` or ``make signoff``.
* The asynchronous set and reset arcs hold no delay in the SDF, and the memory's read timing is its behavioural
  model's with the typical view's pin delays, so the SRAM paths of the timed runs are estimates.
* Timing checks only report. A setup miss away from a synchronizer fails the run, but its flop keeps the value
  that the simulation gives, so the frames are not a second check of it.
* The timed run reads the outputs at the next source edge rather than where the chip's receivers capture them,
  which depends on the receivers' own clock arrival, and the port budgets themselves are left to sign-off.

Release 1.2
-----------

Release 1.2 changes STATUS in two ways. A write clears sticky bit i only where write data bit i is 1 (bits 0, 2 and
5), and the new sticky bit 5 is set at the end of a turn whose tracking update takes corr + s outside -2048 to 2047.
In release 1.2's code commit d8b469b the model and bench changes are ``eco/model.patch`` and ``eco/bench.patch``,
which ``make eco-sources`` applies with the RTL patch to the copy under ``build/eco/src``. The four-state reset
bench and ``tests/bam_dut.svh`` are copied there too, so that the bench patch can change the reset bench, and
release 1.1's own model, bench and tests are unchanged. Commit f0279a1 applied the three patches to the sources.
The model clears only the bits written as one and sets bit 5 in the step that evaluates slot 511, and its self-test
works both.

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - Test
     - Run
     - What it checks
   * - Write of zero
     - ``turn_error``, ``overrun``, ``tracking``
     - A write of 0 keeps every sticky bit that is set (bit 0, bits 0 and 2, bits 0 and 5). ``turn_error`` also
       writes every bit but bit 0 (0xFFDE), which must keep bit 0.
   * - One-bit clear
     - ``turn_error``, ``overrun``, ``tracking``
     - 0x0004 clears overrun and keeps the turn error, 0x0001 does the reverse, and 0x0020 clears bit 5 and keeps
       the turn error.
   * - Clear and event in one core cycle
     - ``turn_error`` (bit 0), ``tracking`` (bit 5)
     - The event must win. See below.
   * - Saturation sets bit 5
     - ``tracking``
     - Open loop at gain 0. Negative saturation sets it, a cleared bit 5 is set again at the next saturating turn
       end, and positive saturation sets it after a climb whose updates leave it clear.
   * - Updates that don't saturate
     - ``tracking``, ``workload``
     - Closed-loop turns, the climb from -2048 to 2047, and zero steps (D = 5) with the correction at exactly
       -2048 and at exactly 2047 leave bit 5 clear. The workload's loop never saturates.
   * - Turn error
     - ``tracking``
     - While every full turn saturates, bit 5 is cleared and a marker cuts the turn short. Bit 5 stays clear.
   * - Core reset
     - ``reset_core``
     - In rate B the loop is driven into saturation (gain 0, setpoint -24000) and bit 5 reads 1. After the core
       reset STATUS reads 0x0008.
   * - Sustained workload
     - ``workload``
     - STATUS is read after each of the three frames and at the end, and every read is compared whole with the
       model.
   * - Four-state reset
     - ``tests/reset_x_tb.sv``
     - STATUS is read after the chip reset (bits 5 to 0 zero), after the core reset and after the register-port
       reset, and an unknown bit in the read data fails. Before the core reset the loop is driven into
       saturation, and STATUS is polled until bit 5 reads 1.

The bench can't see the core edge at which a register access executes, so the same-cycle test measures it. For
an aligned access clk_reg is held low and restarted a sixteenth of a clk_a period after a chosen core edge S. Every
clk_reg edge of the access then keeps the same phase to the core edges, at least 0.8 ns from any of them, so the
access executes a fixed number of edges after S. The event comes at model edge S + d, as a marker for the turn
error or as the capture of slot 511 for a saturating update. An aligned read shows the bit set exactly when the
event came at an earlier edge than the access, so the first d at which a read misses the event (d0) is the one
where the two meet. The bench finds d0 by bisection over -4 to 28, then writes one to the bit at d0 - 1, d0 and
d0 + 1. The model takes that clear at model edge S + d0, ahead of the event of the same edge, and each result must
match it: cleared, set and set. Each bit takes seven reads and three writes. We found d0 = 9 for the turn error and
d0 = 6 for saturation in every run, on the RTL and on the synthesized netlist. The test assumes that a read and a
write take the same number of core edges, which the interface leaves open, so a design that differs there fails
it. The overrun bit is not aligned, because the model sets it at the end of a skipped turn and the design at its
start.

Three tests were added for mutants of ``bam_regs`` that survived earlier draws. Each channel in turn becomes a
disabled tracking reference with a table read of it as the last core access, and then gets a write to an entry that
its codes never select (``tracking``). A table read of a disabled channel borrows its lookup for one slot (the
interface, "Requests that meet"), so a turn error discards the turn that holds the read. And a resume written while
running is the last core write before a second rate switch, back to rate A (``rate_b``).

The figures below come from our runs on commit ec10446. Sign-off ran on that commit's
``signoff/isere_bam_eco.toml``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Result
   * - Sign-off bench, patched RTL
     - 12 runs pass in 20.5 s (``tracking`` 1.5 s, ``rate_b`` 0.9 s, ``long_period`` 11.2 s)
   * - Sign-off coverage
     - lines 100% (801 of 801), branches 99.7% (304 of 305), the same ``bam_phase`` branch as release 1.1
   * - Sign-off mutants, default draw
     - 28 of 30 caught, 20 of 20 in control logic
   * - Sign-off mutants, ``--seed 2``
     - 29 of 30 caught (one more proved equivalent), 18 of 20 in control logic
   * - Sign-off gatesim, synthesized netlist
     - 12 runs pass from three random starts and from all ones. The final netlist was not run, because
       ``build/eco/pd/final.def`` does not exist yet.
   * - Simulator, synthesized netlist, zero delay
     - ``workload``, ``overrun``, ``turn_error``, ``tracking``, ``reset_core`` and ``rate_b`` pass
   * - Four-state reset, patched RTL and synthesized netlist
     - RESET_X PASS, 15,179 samples of every output
   * - Bench on release 1.1's RTL
     - ``turn_error`` (4 errors), ``overrun`` (4), ``tracking`` (18) and ``reset_core`` (2) fail, the other eight
       pass
   * - Four-state reset on release 1.1's RTL
     - RESET_X FAIL, the correction never saturated before the core reset
   * - Release 1.1's bench on release 1.1 (``signoff/isere_bam.toml``)
     - 12 runs pass

On release 1.1's RTL every write of zero or of a single bit failed, for example ``turn error after a write of zero:
register 21 read 0000, expected 0001``, and so did every bit 5 check, down to the first aligned read (``an aligned
read missed an event -4 edges after its start``). The aligned turn error passes there, since release 1.1 also lets
the event win. A copy of the patched RTL in which the clear wins was run by hand and failed both aligned tests at
d0 (``STATUS after a clear at offset 9, coincident 9: register 21 read 0002, expected 0001``). So did a copy with
bit 5 left without reset in the four-state run (``STATUS read 0000000000x00000``). Neither copy is kept as a test
input.

Five survivors are left over both draws. None was proved equivalent, and for all but the second we found no test
that the interface supports:

* ``cmd_addr[4]`` stuck at 1 in the CAL_DATA compare would take 0x09 for 0x19, but 0x09 is a clk_reg address that
  never reaches the core.
* ``!cmd_we`` stuck at 1 in the acknowledge logic makes a CAL_DATA write wait three more cycles and acknowledge
  with table data on ``reg_rdata``. The interface gives zero there, but the bench does not check ``reg_rdata``
  during a write's acknowledge.
* The case match that loads the CAL_DATA read wait count, inverted, moves the load into the idle state, where the
  previous command still stands. By our reading the count is then 3 whenever a read starts, except for the first
  read after a core reset, which is acknowledged one cycle late. Only the handshake's timing changes, which the
  interface leaves open.
* ``last_stage`` without reset can, by our reading, only make the loop evaluate once after a core reset, and that
  evaluation gives the reset values.
* ``error_stage`` stuck at 0 for ``drift_late`` loads the pending late drift at a turn error. Once a turn's
  update is made, the next turn's slot 0 loads the same value, so we see no turn error that comes between the
  two.

Release 2.0
-----------

Release 2.0 takes release 1.2's STATUS change into the sources, so the bench, the memory model and the reference
model are release 1.2's, and the sign-off command's lock compares them with the locked copies. The bench fixes every
port's cycle behaviour for the 90 MHz grade as for 75 MHz: latency 8 cycles, one result per channel per cycle and
every STATUS read. In run 128 both configurations passed the bench on the RTL and both netlists, with 100% of lines,
99.7% of branches and every mutant caught.

The grade added checks whose figure depends on clk_a's period, and these run for each grade (``GRADE=75`` or
``GRADE=90``). Each was seen to fail on its bad input in run 128:

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - Check
     - What it measures
     - Bad input
     - Run 128
   * - ``make duty-cycle``
     - High and low phase of clk_core at the SRAM clock pins, the clock gate latches, any falling-edge register
       and the mux's own registers, at ss, tt and ff, for clk_a at the grade's period and for clk_b, against each
       pin's pulse width and the half-cycle SRAM reads
     - an SRAM whose pulse width is half the 75 MHz period
     - passed at both grades; shortest low phase at the SRAM pins 4.429 ns at 90 MHz (ss)
   * - ``make clock-report``, ``make capture-timing``
     - The tree's insertion, source paths and skew, and scan capture between the trees, with the grade's clk_a
     - a late clk_core tree; capture constraints slower than a 10 ns grade
     - passed at both grades
   * - ``make rate-switch``, ``rate-switch-final``
     - 50 switches at random phases with zero delay, shortest clk_core pulse against half of clk_a's period,
       banks against the model
     - the ungated mux
     - passed at both grades; shortest pulse 6.667 ns (75 MHz) and 5.556 ns (90 MHz), 52 frames
   * - ``make -k rate-switch-timed GRADE=90``
     - The same with the routed delays of ss and ff
     - the ungated mux at ff
     - passed at ss and ff: no phase shorter than clk_a gave alone, 52 frames; the bad input failed with a
       0.594 ns high phase
   * - ``make check-spare-clocks``
     - Every group that holds a spare flop within 180 um of an ungated leaf of each of its flops' domains
     - a spare flop moved into the notch; a gated table leaf named as a front leaf
     - passed; farthest 142.2 um
   * - ``make check-handoff``
     - Each grade's models and SDCs against flat timing of the layout at that grade
     - a wrong-corner model and rate B's sample bus budget in each grade's rate_a views; a moved LEF pin
     - passed; models -10.1 to +3.2 ps against flat

With routed delays at 90 MHz (``make -k rate-switch-timed GRADE=90`` on run 128's build) the switch gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss (1.60 V, 100 C)
     - ff (1.95 V, -40 C)
   * - clk_core phases at the mux output, shortest high and low
     - 6.077 and 5.035 ns
     - 5.670 and 5.442 ns
   * - clk_core phases at the far leaf, shortest high and low
     - 6.231 and 4.881 ns
     - 5.685 and 5.427 ns
   * - Shortest phase next to a switch (mux output, far leaf)
     - 5.035 and 4.881 ns
     - 5.442 and 5.427 ns
   * - Rising edge from the mux output to the far leaf
     - 2.689 ns
     - 1.021 ns
   * - clk_core low across a switch, at the mux output
     - 20.0 to 55.2 ns
     - 20.2 to 54.3 ns
   * - Frames matched after 50 switches
     - 52 (106,548 words)
     - 52 (106,548 words)
   * - Timing check violations, all on synchronizer first stages
     - 306 setup (status, request, paused and enable synchronizers)
     - 34 setup (status and request synchronizers)

No switch gave a phase shorter than clk_a gives alone. The low phase with delays is shorter than half of 11.111 ns,
as at 75 MHz, since the tree's falling edge lags; the half-period rule is judged in the zero-delay runs, and the
lost phase is measured by ``make duty-cycle``.

The hand-off check's flat sessions time the layout as sign-off's timer does, with the model writer's settings. On
run 127's layout the place-and-route tool's default, which times a gate's inputs that carry one signal as switching
together, read ``rd_last``'s earliest arrival at ss 77 ps earlier than sign-off's timer and the model, and the check
failed on 29 readout hold slacks at each grade (``runs/127_release_2_0.rst``).

``make tight-endpoints`` is a report, not a check: it lists the endpoints whose setup and hold slack in a sign-off
run are both under 0.2 ns, as the grade's closing plan asks. On run 128 there are none at either grade.

What is still not covered:

* The timed rate switch runs by hand after a sign-off run. On run 128's build it ran at both grades: at 75 MHz
  (``GRADE=75``) it passed at ss and ff with shortest phases of 5.992 and 6.538 ns at the far leaf, no shorter than
  clk_a gave alone, and 52 frames matched.
* The duty-cycle check measures static phases with on-chip variation; the timed rate switch is the only
  simulation that sees the lost low phase, and it judges a phase only against what clk_a gave alone.

Release 2.1
-----------

Release 2.1 gates each SRAM port's clock (the specification, "Memory port gates") and keeps every port's cycle
behaviour, so the bench, the memory model and the reference model are release 2.0's, and the lock compares them.
The bench cannot see the gates: it passed with a read gate that follows the select alone and with both gates held
open (the design review, "Release 2.1 power"). A bench of our own for one bank therefore checks them on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 38 22 18

   * - Check
     - What it measures
     - Bad input
     - Result
   * - ``make memory-gates``
     - One ``bam_sram`` with the kit's gate model and our four-state macro model, 200,000 cycles of random selects
       with single-cycle and back-to-back runs, 331 resets in both clock phases and bursts of the test enable.
       Every rising edge at both macro clock pins is counted against the selects, the extra edge after each run
       and after each reset, and the test enable; every pulse must be a whole high phase of the clock; every word
       read back must match, 180 of them read long after their write.
     - a read gate that follows the select alone; last-cycle registers that reset to 0
     - passed (200,856 edges per port, 96,548 words); each bad input failed (4,443 and 1,443 edge counts, and one
       read of a write that a reset left open)

The gate-level bench at 90 MHz failed ``rate_b`` from its third random start on run 130's netlists. The cause was
older than the gates: a period that waits for the drain swapped only at the next turn start, so a pause at the end
of the skipped turn showed the drain idle while the model's was busy (``runs/129_memory_port_gates.rst``). Release
2.0's synthesized netlist fails the same test from starts 6, 9, 12 and 14 of 3 to 14. With the period's fix, run
132's synthesized netlist passed sign-off's gate-level bench at 90 MHz (24 of 24) and ``rate_b`` from starts 4 to 20.

On run 138 (code commit a0725d5), the release's ``make signoff``, sign-off passed in both configurations: the bench
18 of 18 items, the gate-level bench 24 of 24, coverage 100% of lines and 99.7% of branches, every mutant killed,
and the equivalence of the RTL with the synthesized and the routed netlists. The equivalence compares with
``scan_en`` at 0 and leaves the scan outputs out, and 267 of its 38,452 compare points (the front ends' sample
lanes) rest on 20,000 random cycles instead of a proof, as sign-off's notes state (488 in the release runs). ``make memory-gates`` passed
there, and both of its bad inputs failed.

What is still not covered:

* The bench's own model of the macro does not tell a port that stays selected with its clock stopped. A check
  there would also fire after a forced switch to a stopped source, which stops clk_core with a port selected, gated
  or not, so the bank bench covers the gates instead, on the RTL only.
* The random starts of the gate-level bench found the period's miss by chance. The bench's three fixed starts are
  all that sign-off runs; the further starts above were run by hand on one netlist.
