Isere-BAM integration notes
===========================

The chip carries one ``isere_bam``. It is an L-shaped block whose notch, at its southwest corner, holds the
delay-line TDC, and it takes its samples from the ADC receiver on its west edge. The outline is fixed at RTL freeze:
a bounding box of 2,916.40 by 1,457.92 um less a notch of 729.10 by 728.96 um at the southwest corner (see the
specification, "Outline"). Every position below is in um from the southwest corner of the bounding box.
Ports, registers, resets and the rate-switch sequence are specified in :doc:`Isere-BAM interface <interface>`.

Figures in these notes come from the layout of run 79 (commit 32a453f, the same final DEF as the signed-off run 78),
either from that run's records or from ``make handoff`` and ``make check-handoff`` on it. Where a figure comes from
another run, the text says so. A rebuilt layout needs them measured again (see `When the layout changes`_).
Release 2.1's layout is that of run 138 (code commit a0725d5), and the figures that move with the layout are that
run's. Release 2.0's layout was that of run 128 (commit e5bc864).

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final database of the layout
(``build/pd/main/final.*``), together with ``SHA256SUMS``, which lists each file with its hash. None of the views is
committed. ``make check-handoff`` then checks the timing models, the SDCs and the LEF against the routed layout
(see `Timing models`_). From release 2.0 each grade of rate A has its own constraints and timing models, and the
other views serve both grades (see `Release 2.0`_).

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/handoff/``
     - Content
   * - GDS
     - ``isere_bam.gds``
     - The final GDS with the cells' and SRAMs' layouts merged in, as sign-off checks it. Every pin shape
       (datatype 16) is also drawn on the metal's drawing datatype 20, so the chip's wires join it. The library
       cells that the block does not use, and the DEF's 23 placement blockages on a layer outside the kit's map,
       are left out. The library and every cell are dated 1970-01-01, so the file repeats from the same final DEF.
   * - LEF
     - ``isere_bam.lef``
     - Class BLOCK, size 2,916.4 by 1,457.92 um, 913 signal pins and the two supply pins with their layers and
       shapes, antenna figures for each pin, and obstructions over the L alone (see `Notch and the TDC's wires`_).
   * - Pin order
     - ``isere_bam.pins``
     - Every pin with its direction, edge, layer, centre and distance along its edge, in order along each edge,
       followed by the supply straps.
   * - Netlist
     - ``isere_bam.v``, ``isere_bam.pg.v``
     - The routed netlist without and with supply connections (``VDD``, ``VSS``). Tap and fill cells are left out of
       both. The spare cells are in both. ``make check-netlist`` compares each with the final DEF that sign-off
       reads (instances, masters, pin and port connections, and supply pins).
   * - Parasitics
     - ``spef/isere_bam.CORNER.spef``
     - One SPEF for each of ``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, extracted with the kit's
       maximum, nominal and minimum RC rules and the kit's cut resistances, as sign-off extracts them. In run 138
       the files equal sign-off's own parasitics of both grades apart from the date in the header.
   * - Constraints
     - ``sdc/isere_bam.MODE.sdc``, ``sdc/isere_bam_90.MODE.sdc``
     - One plain SDC for each of ``rate_a``, ``rate_b``, ``scan_shift`` and ``scan_capture`` in each grade (see
       `Constraints`_).
   * - Timing models
     - ``lib/isere_bam.MODE.CORNER.lib``, ``lib/isere_bam_90.MODE.CORNER.lib``
     - Liberty for ``rate_a`` and ``rate_b`` at ss, tt and ff, and for ``scan_shift`` at ss and ff, in each grade.
       Each was written in a session with its one corner loaded.

The run records are in ``runs/`` (table in ``runs/README.rst``). The hand-off GDS was not run through DRC and LVS
again, since it differs from the signed-off GDS only by the unused cells and the blockage layer. The netlist with
supply connections is written from the final database and is not the file that sign-off's LVS compared, though
the comparison of ``make check-netlist`` (``scripts/check_netlist.py``), run on the views of run 138, shows that it
holds the same cells and connections as the final DEF (42,215 instances, 169,904 signal pins and 168,844 supply
pins), and so does the netlist without them.

Constraints
-----------

Each hand-off SDC is the mode's constraint file from ``constraints/`` resolved on the final layout: variables,
conditions and sourced files are expanded, and every comment is kept, so each exception carries its reason. The
clocks are created on the block's ports (``clk_a``, ``clk_b``, ``clk_reg``, ``clk_scan``). In the rate modes,
``clk_core`` is a generated clock of the selected source at the test mux output
(``u_clocking.u_core_test_mux.u_cell/X``), and the case analysis on the other side's clock gate stays in.

Our port budgets count from the mean clock arrival at the block's own rising-edge registers, which is where the
neighbours' clocks arrive when the chip aligns them (see `Clock alignment`_). The SDC gives that arrival as a
``-reference_pin`` on one register whose arrival lies closest to the mean at all three corners. Its header names the
register and gives, for each corner, the mean and the register's own arrival. On run 138's layout these differ by
at most 3 ps for ``clk_core`` and ``clk_scan``, and by 9 ps for ``clk_reg`` at ss, where no register of that tree
lies nearer the mean. A chip that times the block flat can use the file as it stands. A chip that times the block
through its Liberty model has no such pin, and should state each budget against the clock at our port instead,
adding the mean arrival of the corner in question. For example, the sample bus in rate A at ss becomes
6.0 + 3.355 = 9.355 ns against ``clk_a`` (run 138).

``make check-handoff`` times the layout once under each hand-off SDC and once under the project's own constraints,
at every corner, with the global derates at 1 so that the choice of reference register does not move the
reconvergence credit. The project's constraints take the register nearest the mean at the corner being timed, and
that register is not exactly at the mean either, so the two registers of a clock can lie on opposite sides of it.
Each session therefore writes the arrival of its own reference registers to 1 fs. A port's budget moves by the
distance between the two registers, so every port with a budget must differ by exactly that distance. A later
hand-off register gives an input more hold slack and less setup slack, and an output the opposite. The check allows
half of each register's spread between early and late arrival (0.08 ps at most on run 99's layout), 2 fs for the
rounding of the reports and the timer's single-precision resolution of the two slacks (6 fs at 50 ns). The clock
and reset ports and the worst slacks of the two sessions may differ by the largest distance of any clock.

The header figures are rounded to 1 ps and give only the hand-off register, so they are not used for the check.
At ff in run 99 they show ``clk_reg``'s hand-off register 3 ps early, while the sessions measure:

.. list-table:: Reference registers of ``clk_reg`` at ff (rate_a), run 99's layout
   :header-rows: 1

   * - Register
     - Arrival (ns)
     - From the mean (ps)
   * - Mean of the 123 rising-edge registers
     - 0.682275
     -
   * - ``u_regport.wdata_q[6]``, hand-off SDC
     - 0.678916
     - -3.359
   * - ``u_regport.u_ack_sync.q``, project's constraints at ff
     - 0.683134
     - +0.859

The register port's slacks thus move by 4.218 ps. An earlier version of the check allowed the largest header
offset plus 1 ps (4.0 ps here) for all ports, and failed on the 86 register port slacks of each rate mode, which
had moved by 4.2 to 4.3 ps. Every budgeted port's slack now matches the distance of its clock's registers within
0.003 ps on run 138's layout, in every mode and at every corner of both grades.

Timing models
-------------

Each model holds setup and hold arcs from every input to the clock port that captures it, clock-to-output arcs to
every output, and the clock tree's delay inside those arcs. The setup and hold arcs already include our 5% on-chip
variation and the 10% on the SRAMs. The delay arcs do not, so the chip must derate the model like any cell
(``set_timing_derate -cell_delay``). A derate of that kind does not act on the check arcs, so nothing is counted
twice. Without a derate our outputs read up to 0.37 ns more slack at ss than in sign-off.

``make check-handoff`` puts each model as the only instance of a small top, with the block's ports as the top's own,
and times every port there under the mode's hand-off SDC with the budgets moved to the port clocks and no external
delay. It times the same ports flat on the routed database with the SPEF of the same corner and the same
constraints. Inputs are driven without a driving cell, so that their slew is zero, and outputs carry the SDC's
20 fF. The tolerance is one-sided:

* A model may read at most 5 ps more slack than flat timing. More slack could let the chip pass a path that fails
  on the layout, so this side gets a tenth of the 50 ps hold uncertainty. The inputs' arcs are taken at a table
  point (zero slew) and agree within 0.1 ps. The outputs' delay arcs are rebuilt from merged paths and come within
  3.0 ps at 20 fF on run 138's layout (see below for other loads).
* A model may read at most 60 ps less slack than flat timing. Less slack costs the chip margin and hides no
  failure. We allow 15% of rate A's 0.4 ns setup uncertainty, so a chip that times our ports through the model
  keeps at least 85% of its setup margin against the layout.

The check also compares each model's temperature and voltage with its corner's name. On run 138's layout, that of
release 2.1, it reads as below, and the 90 MHz grade's models read the same within 0.1 ps. The figures of earlier
layouts are in `Release 2.0`_.

.. list-table:: Model against flat timing, make check-handoff on run 138's layout
   :header-rows: 1

   * - Mode and corner
     - Slacks compared
     - Model against flat (ns)
     - Largest difference at
   * - rate_a, ss
     - 3,616 at 907 ports
     - -0.010 to +0.003
     - ``rd_valid`` setup, ``rd_data[2]`` setup
   * - rate_a, tt
     - 3,616 at 907 ports
     - -0.005 to +0.003
     - ``at_time[58]`` hold, ``at_time[47]`` setup
   * - rate_a, ff
     - 3,616 at 907 ports
     - -0.004 to +0.002
     - ``at_time[15]`` setup, ``rd_data[17]`` hold
   * - rate_b, ss / tt / ff
     - 3,616 at 907 ports
     - as rate_a within 0.1 ps
     - as rate_a
   * - scan_shift, ss
     - 3,620 at 908 ports
     - -0.010 to +0.002
     - ``rd_valid`` setup, ``rd_data[28]`` hold
   * - scan_shift, ff
     - 3,620 at 908 ports
     - -0.003 to +0.002
     - ``at_time[47]`` hold, ``rd_data[10]`` setup

The models are written with the gate inputs that carry one signal timed one by one, as sign-off's timer and the
chip's time them. The readout outputs (``rd_data``, ``rd_last``, ``rd_valid``) lie behind such gates, and with the
place-and-route tool's default treatment their rising arcs came out 97 to 99 ps long at ss, 57 ps at tt and 42 ps
at ff in run 99. Flat timing of the same layout, in the place-and-route tool and in OpenROAD, does not show that
delay (``rd_data[12]`` rising at ss without derates: 6.835 ns flat, 6.934 ns through the model
before, 6.837 ns now). ``tools/README.rst`` names the setting.

The flat sessions of ``make check-handoff`` take the same setting, so that both sides are timed as sign-off's timer
times the layout. Under the place-and-route tool's default the flat side timed those gates' inputs as switching
together, and on run 127's layout, the first built at 90 MHz with the readout select's gates on the hold path, the
check failed on 29 readout hold slacks at each grade, ``rd_last`` rising at ss the largest (73 ps). Its earliest
arrival at ss, on the same layout and parasitics, is:

.. list-table:: ``rd_last`` rising, earliest arrival at ss with derates, run 127's layout
   :header-rows: 1

   * - Timing
     - Arrival (ns)
   * - Flat, place-and-route tool's default (inputs together)
     - 6.1158
   * - Flat, place-and-route tool, inputs one by one
     - 6.1942
   * - Flat, OpenROAD on sign-off's parasitics
     - 6.1928
   * - Through the 75 MHz model
     - 6.1891

The earlier arrival is not seen by sign-off's timer or by a chip's timer that reads the model. The table comes from
run 127's layout and was not measured again on a later one. The port's hold slack at ss in sign-off is 2.71 ns in
run 128 and 2.32 ns in run 138, so a difference of this size hides no failure.

The model writer samples each output's delay at a few loads only: the port net's own capacitance (no external
load) and loads of the driving cell's Liberty table up to its largest. The timer interpolates linearly between
them, and a port driven by one inverting stage with a slow input edge bends between the points. In run 99
``rd_data[27]`` was driven by a ``clkinv_8`` with 0.114, 0.454 and 1.772 pF of total load in its tables, and the
inverter got a 0.365 ns slew at its input at ff. Its falling delay rose by about 1.1 ns/pF below its table's
0.116 pF index and by 0.6 ns/pF above it, so the straight line missed the curve, and both falling arcs came out
early:

.. list-table:: ``rd_data[27]`` falling at ff in rate_a, arrival with derates, run 99's layout
   :header-rows: 1

   * - External load (pF)
     - Flat (ns)
     - Model (ns)
     - Model against flat (ps)
   * - 0
     - 2.5525
     - 2.5542
     - +1.7
   * - 0.005
     - 2.5625
     - 2.5584
     - -4.1
   * - 0.020
     - 2.5810
     - 2.5711
     - -10.0
   * - 0.040
     - 2.6037
     - 2.5879
     - -15.8
   * - 0.080
     - 2.6368
     - 2.6216
     - -15.2
   * - 0.200
     - 2.7342
     - 2.7227
     - -11.6
   * - 0.340
     - 2.8387
     - 2.8404
     - +1.7

Nothing in the writer's session moves the load points (``tools/README.rst`` gives what was tried), so the layout
takes the curve out instead. The ECO gives every output whose driver is not a buffer a ``buf_8`` beside that
driver (64 outputs), and the port's load then acts on a buffer's output stage, whose input edge it does not see.
In run 106, before that step, ``at_time[5]`` and ``rd_data[27]`` read up to 10.1 ps more setup slack through the
models than flat at ss. With it, every model is within 2.3 ps at 20 fF on run 108's layout, 2.8 ps on run 111's,
3.2 ps on run 128's and 3.0 ps on run 138's (table above).

The check times the outputs at the SDC's 20 fF alone. We changed the SDC's load on all outputs and ran the check's
two timing sessions again:

.. list-table:: Most setup slack that a model reads over flat timing, and slacks over 5 ps, all outputs at one load,
   run 108's layout
   :header-rows: 1

   * - Mode and corner
     - 20 fF
     - 50 fF
     - 100 fF
   * - rate_a, ss
     - 1.9 ps, none
     - 7.4 ps, 3
     - 13.6 ps, 14
   * - rate_a, tt
     - 2.3 ps, none
     - 5.4 ps, 1
     - 8.8 ps, 7
   * - rate_a, ff
     - 1.6 ps, none
     - 1.3 ps, none
     - 2.3 ps, none
   * - scan_shift, ss
     - 1.6 ps, none
     - 6.2 ps, 1
     - 12.4 ps, 10
   * - scan_shift, ff
     - 2.1 ps, none
     - 2.7 ps, none
     - 3.7 ps, none

The readout outputs (``rd_data``, ``rd_valid``) are the worst at 50 and 100 fF. Before the output buffers (run 99)
the same sessions read up to 10.5 ps at 50 fF and 23.4 ps at 100 fF. The rate_b models were not run at other loads.
A chip that times our outputs through these models at loads of 50 to 100 fF should add 15 ps of setup margin on
them, or time the outputs from our netlist and SPEF instead.

Three ports are left out of the comparison, and the chip must not time them through the model. The reset pins and,
in the rate modes, ``scan_in[0]`` are bounded by a ``set_max_delay -ignore_clock_latency`` (``scan_in[0]`` feeds
the first flop of a chain on the ``clk_reg`` tree, so it is a crossing there). A model folds the clock latency into
its arcs and cannot leave it out, and the model writer also drops exceptions with ``-to``. The model therefore reads
too much slack on them:

.. list-table:: Ports not timed through the model, setup slack (ns), make check-handoff on run 138's layout
   :header-rows: 1

   * - Port and mode
     - Bound
     - Flat, ss
     - Model, ss
     - Flat, ff
   * - ``core_rst_n``, rate_a at 75 MHz
     - 13.33 from the pin
     - 12.03 (release), 11.73 (assertion)
     - 12.45, no assertion arc
     - 12.87, 12.79
   * - ``reg_rst_n``, rate_a at 75 MHz
     - 13.33 from the pin
     - 12.01, 11.74
     - 12.42, no assertion arc
     - 12.86, 12.79
   * - ``core_rst_n``, rate_b, and rate_a at 90 MHz
     - 11.11 from the pin
     - 9.81, 9.51
     - 10.23, no assertion arc
     - 10.65, 10.57
   * - ``reg_rst_n``, rate_b, and rate_a at 90 MHz
     - 11.11 from the pin
     - 9.78, 9.52
     - 10.20, no assertion arc
     - 10.64, 10.57
   * - ``core_rst_n``, scan_shift
     - 11.11 from the pin
     - 2.75
     - 5.54
     - 8.18
   * - ``reg_rst_n``, scan_shift
     - 11.11 from the pin
     - 8.99
     - 9.28
     - 10.36
   * - ``scan_in[0]``, rate modes
     - 50.0 to ``clk_reg``
     - 49.24
     - 51.46
     - 49.77

Rate B and scan shift read the same at both grades. In scan shift, ``core_rst_n`` reaches every core flop straight
and takes up to 8.4 ns of its 11.11 ns bound inside the block at ss.

Clock alignment
---------------

The chip must give each neighbour's clock the same arrival as our port registers, which is the source pin plus our
insertion delay. Both sources share the tree below the glitch-free mux, and their paths to it match within 1 ps, so
one alignment serves both rates. The mean arrival is what the budgets count from. The latest sink and the match come
from the clock report of run 138, the layout of release 2.1, and the mean arrivals from its hand-off SDCs. The
90 MHz grade's clock report and SDC headers give the same figures, since one tree serves both grades. They move
with the tree, so a new layout needs them again.

.. list-table:: Clock arrival at the block's registers (ns)
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
     - Source
   * - Mean arrival, ``clk_core`` from ``clk_a``
     - 3.355
     - 1.840
     - 1.217
     - header of ``sdc/isere_bam.rate_a.sdc``
   * - Mean arrival, ``clk_core`` from ``clk_b``
     - 3.354
     - 1.838
     - 1.215
     - header of ``sdc/isere_bam.rate_b.sdc``
   * - Mean arrival, ``clk_reg``
     - 2.382
     - 1.272
     - 0.822
     - header of ``sdc/isere_bam.rate_a.sdc``
   * - Mean arrival, ``clk_scan`` (both trees)
     - 2.968
     - 1.646
     - 1.094
     - header of ``sdc/isere_bam.scan_shift.sdc``
   * - Latest sink, from ``clk_a`` (limit 3.5)
     - 3.378
     - 1.950
     - 1.362
     - ``make clock-report``, run 138
   * - ``clk_a`` against ``clk_b`` source paths (limit 0.15)
     - 0.001
     - 0.000
     - 0.001
     - ``make clock-report``, run 138
   * - ``clk_core`` skew (limit 0.6)
     - 0.250
     - 0.215
     - 0.185
     - ``make clock-report``, run 138

The timing models carry the same delays in their arcs, so a chip that times through them needs no latency of its
own for our clock pins.

Neighbours
----------

The TDC sits in the notch because its taps need short, matched wires. Its thermometer code for channels 0 and 1
enters on the notch's north edge and for channels 2 and 3 on the upper part of the notch's east edge. The phase
correction (``tdc_corr``, ``tdc_corr_valid``) leaves at the notch corner. The ADC receiver drives the sample bus and
``adc_turn`` into the west edge. Both neighbours launch and capture on the same source that drives clk_core, which
is clk_a in rate mode A and clk_b in rate mode B.

.. list-table:: Port budgets (maximum delays, the minimum is 0 ns)
   :header-rows: 1

   * - Interface
     - Edge
     - rate_a, 75 MHz (ns)
     - rate_a, 90 MHz (ns)
     - rate_b (ns)
   * - Sample bus and ``adc_turn``, into the block
     - west
     - 6.0
     - 5.0
     - 9.0
   * - TDC code, into the block
     - notch north and east
     - 4.7
     - 3.92
     - 7.0
   * - Phase correction, out of the block
     - notch corner
     - 6.7
     - 5.59
     - 10.0
   * - Arrival time and readout, out of the block, and ``rd_ready`` into it
     - east
     - 6.7
     - 5.59
     - 10.0
   * - Register port, both ways, on clk_reg
     - north
     - 20.0
     - 20.0
     - 20.0

In scan_shift every functional port and the scan ports are budgeted at 12.0 ns against clk_scan. Each input is
modelled as driven by ``sky130_fd_sc_hd__buf_4`` and each output as loaded with 20 fF, and the chip must stay within
these. The budgets count from the mean arrivals of `Clock alignment`_.

Pin sides
---------

The pins are grouped by interface. Within a group they follow bit order, low bits first along the span, and they are
spread evenly. Every pin is centred on a routing track of its layer and reaches 1 um into the die. Pins on vertical
edges are met3 (1.0 by 0.3 um) and pins on horizontal edges are met2 (0.28 by 1.0 um). The pins on the notch's edges
start 0.4 um inside the die, so the chip's router can reach them without a spacing error against the notch. The
pin order file gives every pin's exact position. Here are the spans, as pin centres in the final DEF of run 138,
which are those of runs 128 and 79.

.. list-table::
   :header-rows: 1

   * - Edge and layer
     - Ports, in order along the span
     - Pins
     - Span (um)
     - Pitch (um)
   * - West, met3, x = 0
     - ``adc_data[191:0]`` from the south, then ``adc_turn``
     - 193
     - y 749.0 to 1,437.9
     - 3.6
   * - Notch north edge, met2, y = 729.36
     - ``tdc_code[255:0]`` from the west
     - 256
     - x 20.0 to 679.2
     - 2.6
   * - Notch north edge, met2, y = 729.36
     - ``tdc_corr_valid``, then ``tdc_corr[11:0]``
     - 13
     - x 699.0 to 727.0
     - 2.3
   * - Notch east edge, met3, x = 729.5
     - ``tdc_code[511:256]`` from the south
     - 256
     - y 459.3 to 727.3
     - 1.05
   * - East, met3, x = 2,916.40
     - ``at_time[31:0]``, ``at_valid[1:0]``, ``at_slot[8:0]`` from the south
     - 43
     - y 1,420.2 to 1,456.2
     - 0.86
   * - East, met3, x = 2,916.40
     - ``at_time[63:32]``, ``at_valid[3:2]`` from the south
     - 34
     - y 930.6 to 999.9
     - 2.1
   * - East, met3, x = 2,916.40
     - ``rd_data[31:0]``, ``rd_last``, ``rd_valid``, ``rd_ready`` from the south
     - 35
     - y 441.0 to 510.3
     - 2.0
   * - North, met2, y = 1,457.92
     - ``clk_reg``, ``clk_a``, ``clk_b``, ``clk_scan`` from the west
     - 4
     - x 659.0 to 689.3
     - 10.1
   * - North, met2, y = 1,457.92
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``, ``reg_ack``, ``reg_rdata[15:0]``,
       ``core_rst_n``, ``reg_rst_n`` from the west
     - 45
     - x 339.3 to 639.2
     - 6.8
   * - North, met2, y = 1,457.92
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` from the west
     - 34
     - x 20.0 to 319.0
     - 9.1

The east pins stand at the mouths of the block's horizontal channels, where the buses run east between the macros;
the strip beside the east macros is 37.7 um wide. Each pin's position divides its span evenly and is then moved to
the nearest track (0.68 um apart on met3, 0.46 um on met2). ``make check-handoff`` compares every pin of the LEF
with the final DEF by name, direction, layer, edge and shape.

Notch and the TDC's wires
-------------------------

The kit's technology LEF defines no overlap layer, so the LEF cannot give the L as a polygon. Its SIZE is the
bounding box, and the notch is the rectangle with corners (0, 0), (729.10, 0), (729.10, 728.96) and (0, 728.96),
which the TDC and its wires may use on every layer. The LEF obstructs every layer of the technology (wells, li1,
met1 to met5 and their cuts) over the L alone and leaves the notch free. ``make check-handoff`` fails on any
obstruction that reaches into that rectangle.

On each pin's own layer the obstruction opens from the pin out to the outline and by the layer's widest spacing
round it (0.28 um on met2, 0.4 um on met3), because the technology LEF spaces obstructions by their real width.
For the notch pins the opening also covers the 0.4 um between the pin and the notch. The TDC's code wires therefore
come up to the notch's north edge on met2, between x = 20.0 and 679.2, and to its east edge on met3, between
y = 459.3 and 727.3. The correction leaves on met2 between x = 699.0 and 727.0. The wires must stay matched in
length on the TDC's side, since the block registers the code at the pins. The chip's own met1 to met4 must not
cross the L, and its met5 may only join our straps. The LEF has not yet been tried in a chip-level route.

Power
-----

The block has one supply pair. Inside it the nets are VDD and VSS, and they join the SRAMs' own pins vccd1 and
vssd1, so the chip connects them to its vccd1 and vssd1. The grid is met1 rails under every row, met4 straps and
met5 straps. The supply pins are the met5 straps, 1.6 um wide and running east-west, which the LEF and the pin
order file list one by one.

.. list-table:: Supply straps on met5, final DEF of run 138 (as in runs 128 and 79)
   :header-rows: 1

   * - Net
     - Centres (y, um)
     - Extent (x, um)
   * - VDD
     - 16.32 + 54.4 k, k = 0 to 26
     - 730.70 to 2,913.64 below the notch's top (14 straps), 2.76 to 2,913.64 above it (13)
   * - VSS
     - 43.52 + 54.4 k, k = 0 to 25, and 1,439.90
     - 730.70 to 2,913.64 below the notch's top (13), 2.76 to 2,913.64 above it (13), 695.56 to 2,913.64 at
       1,439.90

Straps of the two nets alternate at half the pitch, counted from the block's origin, so they line up with the
chip's straps when the block sits on a whole pitch. The pitch is one variable of the layout settings, now 54.4 um,
and the chip team must give us its own value before the final run.

Static IR drop inside the block is held to 2% on each rail, with 5 mW for each SRAM and the logic's power from the
sustained-workload run. The 90 MHz grade takes 6 mW for each SRAM. Sign-off of run 138 measured 0.053% (0.96 mV)
at 75 MHz and 0.063% (1.14 mV) at 90 MHz, both on VSS, with the supply fed at the block's met5 pins.
The chip's drop down to our straps adds to that, so the chip's grid must keep its own share apart from ours, and the
drop with the chip's real bumps has not been measured.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous, and each is released inside the block through a
synchronizer in its own domain. The chip reset is both pins low together. Only the chip reset clears RATE and
returns the mux to clk_a, so the chip's power-on reset must drive both pins. A reset of one domain alone leaves the
clock source as it is (see the interface document, "Resets").

At power-on the chip should hold both pins low until clk_a and clk_reg run, and then release them in either
order. clk_a must run while the chip reset is released, because clk_core starts on clk_a and the core leaves reset
on clk_core edges. Each pin is released through a two-flop synchronizer, so its domain leaves reset on the second
edge of its own clock after the pin rises. A core register access made before then waits, as the interface
document describes, and the host should start register-port accesses only once ``reg_rst_n`` has been high for two
clk_reg cycles.

The reset pins are timed as paths of at most one clk_a period from the pin, without a removal check, and the chip's
reset distribution must meet that. From release 2.0 this is 11.111 ns in every mode of both grades, except rate A
at 75 MHz, which keeps 13.333 ns. The block's own share of the bound is in `Timing models`_.

Rate switch
-----------

The block never changes rate by itself. The host runs the sequence in the interface document ("Clock source and rate
switch") and has these duties:

* write RATE with the new select and wait until CLK_STATUS shows the new gate on and nothing pending,
* move the synthesizer, the ADC receiver and the readout consumer to the new rate while the core is paused,
* write resume to CTRL, after which the core waits for the next ``adc_turn`` marker.

If a source has stopped, the host writes RATE with the force bit, which moves clk_core without waiting for the
core, and then applies a core reset, because results after a forced switch are not defined until one.

Clocks
------

The chip must provide four clocks at the north pins:

* clk_a at 75.0 MHz (90.0 MHz for the 90 MHz grade) and clk_b at 50.0 MHz from the bunch-clock synthesizer,
  asynchronous to each other,
* clk_reg at 20 MHz for the register port, asynchronous to both,
* clk_scan at 25 MHz from a test pin, used only while ``test_mode`` is high.

Both sources may run together, and a stopped source is tolerated (the host recovers with the force bit).
``test_mode`` is static, high for the whole of a scan test and low otherwise. In test mode clk_scan drives the
clk_core and clk_reg trees, and ``scan_en`` selects shift. There are 16 chains on ``scan_in`` and ``scan_out``.

Phase shifter delay and TRACK_SLOT
----------------------------------

The correction strobe ``tdc_corr_valid`` is high in the cycle in which the ports present slot 5 of a new turn. If the
first code that the TDC presents with the new setting comes k cycles after that strobe cycle, it belongs to slot
5 + k, and that is the value to write into TRACK_SLOT (register 0x1D, bits 8:0). The reset value 8 suits a shifter
that takes three cycles.
Slots before TRACK_SLOT subtract the full drift, since their codes still carry the old setting. The chip team must
give us k for the TDC as built, and the host must write TRACK_SLOT before it enables tracking.

Estimates on the SRAMs' typical view
------------------------------------

The SRAMs have a typical timing view only, which every corner's model and sign-off use with a 10% derate, so every
path that starts or ends at an SRAM is an estimate at ss and ff. No port path passes an SRAM: each port is
registered inside the block, so the models' port arcs do not rest on that view. The paths that do are inside the
block, and the chip sees them only through our sign-off:

* the read, from the SRAM's falling clock edge to the read-data register, +4.23 ns of setup slack at ss in rate A
  (the specification's budget, "SRAM read", expects 4.16), and +3.12 ns at 90 MHz, both at channel 1's bank 1,
* every path into an SRAM's pins (address, data, mask and enables), worst +6.40 ns at ss in rate A, at an address
  pin of a read port (channel 1's bank 0, ``addr1[8]``, from the drain's slot register), and +4.18 ns at 90 MHz at
  the same pin,
* the SRAMs' 52.60 mW of the workload's 98.85 mW at 75 MHz and 62.55 mW of 117.36 mW at 90 MHz (run 138). Of these,
  their typical view gives 12.60 and 14.55 mW, and the limits add 5 mW (75 MHz) or 6 mW (90 MHz) for each SRAM. The
  IR drop counts each SRAM at that 5 or 6 mW instead of its typical view.

The two slacks were timed on run 138's layout with the hand-off SDCs of rate_a at ss of both grades, in OpenROAD
with the hand-off SPEF, and agree with sign-off's own timing of run 138 within 0.1 ps.

Spare cells
-----------

From release 1.1 the block carries spare cells in its base layers, so that a later fix to it can be made in the
metal layers alone and the chip's base masks stay as they are. From release 2.1 there are 67 groups of 13 or 15
spares and a tie cell each, 944 cells in all (57 groups and 804 cells up to release 2.0), spread so that every logic
cell of the block has a whole group within 200 um. The specification ("Spare cells") gives the cell mix with the
reason for each cell, the distance bound and how the groups were placed. Each group holds ``nand2_2``, ``nor2_2``,
``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``, ``inv_2``, ``inv_8``, ``buf_2``, ``buf_8``, ``dlygate4sd3_1``, one
``sdfrtp_2`` and one ``sdfxtp_2``, and the three register groups (``regport``, ``regs`` and ``clocking``) hold two
more ``sdfrtp_2`` for a synchronizer. Member ``i`` of group ``G`` is the instance ``spare_G_i``, in the order above,
with the extra flops last. From release 2.0 a cover group that lies beyond the clock bound holds no spare flops, so
release 2.1's layout (run 138) holds 936 of the 944 planned cells, four cover groups (``cover00``, ``cover01``,
``cover14`` and ``cover17``) having 11 spares and the tie cell. In run 138 the farthest logic cell lies 179.1 um
from a whole group (``make check-spares``), and every spare flop lies within 155.5 um of an ungated leaf of its
domain, over 64 groups and domains (``make check-spare-clocks``).

Every input of a group is tied low by its own ``conb_1`` (``spare_G_tie``, net ``spare_G_low``), its HI pin and
every output are open, and the flops are held in reset with their clocks low, so the spares draw only leakage and
never switch. They are in the hand-off GDS, LEF obstructions and both netlists like any other cell, and the chip
needs to do nothing with them. A metal fix to the block is made, signed off and handed over by us as a new release
of the block with the same base layers. The spare flops are scan flops off the chains, so the chains and the pin
order do not change.

The groups stand as follows in run 138's final layout (``make spare-table``; the coordinates count from the block's
origin at the southwest corner of its bounding box). A cover group of type "logic, no flops" lies beyond the clock
bound and holds no spare flops (the specification, "Spare cells"):

.. include:: spare_groups.inc

Release 1.2
-----------

Release 1.2 is a change in metal alone on release 1.1: the base layers, every cell and its place, the fill and the
pins are those of release 1.1, and only the mcon, met1, via and met2 masks differ (the specification, "Changes in
metal"). It takes 11 of the spare cells of the groups ``regs`` and ``tracking``.

For software, STATUS (0x21) changes in two ways (:doc:`Isere-BAM interface <interface>`, "Registers"). A write
clears a sticky bit only where its write data bit is 1, so a driver that cleared STATUS by writing 0 must now write
the bits that it read as set (0x0025 clears all three). In release 1.1 any write cleared both sticky bits. The new
sticky bit 5 is set when a tracking update clips the correction at -2048 or 2047, so a host can find a saturated
loop without reading TRACK_CORR every turn. Its reset value is 0x0008 as before, and TRACK_CORR, ``tdc_corr`` and
``tdc_corr_valid`` are unchanged.

For the chip, the pins, their shapes and order, and the outline are unchanged. Release 1.2's views from run 115
against release 1.1's from run 111:

* The LEF and the pin order file are the same files (the same SHA-256 in :doc:`Isere-BAM releases <releases>`).
* The SDCs of scan shift and scan capture are the same files. Those of rate A and rate B keep every budget and
  name another clk_core register as ``-reference_pin``: it is still the one whose arrival lies closest to the mean,
  which moved by at most 1 ps, and it arrives 4 ps early at ss where release 1.1's arrived 4 ps late. The clk_reg
  reference is unchanged.
* Every entry of the Liberty models' tables is within 0.5 ps (ss) and 0.2 ps (tt and ff) of release 1.1's
  (``scripts/compare_liberty.py build/handoff build/eco/handoff``, over the eight models of each), so the port
  timing is unchanged.
* The netlists, the SPEF and the GDS hold the change.

The new flop is a scan flop linked into chain 7 ahead of ``u_tracking.track_drift[12]``, so chain 7 now holds 787
flops and the chip's scan patterns for it take one more bit; the other 15 chains are unchanged. The hand-off views
of release 1.2 are built by ``make eco-handoff`` into ``build/eco/handoff``.

Release 2.0
-----------

Release 2.0 is a new layout of the block, with release 1.2's STATUS change in its RTL. It is signed off on one
netlist and one layout at two grades of rate A: the specification's 75 MHz and a grade at 90 MHz (clk_a 11.111 ns)
for a machine whose bunch clock runs at 90 MHz (the specification, "The 90 MHz grade"). The outline, pins, pin
order, registers and every port's cycle behaviour are those of release 1.2. The GDS, LEF, pin order, netlists and
parasitics are the same files for both grades, and a chip takes the constraints and timing models of its grade:

.. list-table:: Views of each grade, under ``build/handoff/``
   :header-rows: 1

   * - Grade
     - Constraints
     - Timing models
     - Sign-off configuration
   * - 75 MHz
     - ``sdc/isere_bam.MODE.sdc``
     - ``lib/isere_bam.MODE.CORNER.lib``, library ``isere_bam_MODE_CORNER``
     - ``signoff/isere_bam.toml``
   * - 90 MHz
     - ``sdc/isere_bam_90.MODE.sdc``
     - ``lib/isere_bam_90.MODE.CORNER.lib``, library ``isere_bam_90_MODE_CORNER``
     - ``signoff/isere_bam_90.toml``

The modes and corners are those of `Hand-off views`_, and the 75 MHz views keep the names of releases 1.x. The cell
in every model is ``isere_bam``, so a chip reads the models of one grade only.

The grades differ in rate A alone. At 90 MHz each of rate A's port budgets keeps its share of the clk_a period, so
every budget of the neighbours shrinks with the period (the port budgets in `Neighbours`_ give both grades), and the
register port keeps its 20 ns. Rate B, scan shift and scan capture come from the same constraint files for both
grades, with clk_a at 11.111 ns beside the selected clock, as it runs on a machine of the 90 MHz grade. Their
hand-off SDCs differ only in the header line that names the grade. The budgets count from the mean clock arrival at
our registers at both grades (see `Constraints`_), and one tree serves both, so the mean arrivals of
`Clock alignment`_ hold for either. A model's arcs depend on the layout, the corner and the case analysis, not on the
clock period or the budgets, so the two grades' models hold the same arcs. On run 128's layout every model of the
90 MHz grade equals its 75 MHz twin apart from the library name (on run 115's, one table entry of rate_a at ff was
0.01 ps apart in its last digit). A chip that times through a model therefore takes its grade's budgets from that
grade's SDC.

``make check-handoff`` times every model and SDC of each grade against flat timing of the routed layout at that
grade, in ``check/75/`` and ``check/90/``, with the tolerances of `Timing models`_, which come from the setup and
hold uncertainties that the grades share. ``make check-handoff-test`` plants a wrong-corner model and rate B's
sample bus budget in the rate_a views of each grade, and the LEF with a moved pin once. On run 115's layout (release
1.1's) both passed, and the models read -10.0 to +2.8 ps against flat timing at both grades. On release 2.0's layout
both passed again:

.. list-table:: Models and SDCs against flat timing, make check-handoff on release 2.0's layout (run 128)
   :header-rows: 1

   * - Grade
     - Model against flat (ps)
     - Largest difference at
     - Budgeted ports against the registers' distance (ps)
   * - 75 MHz
     - -10.1 to +3.2 (3,616 slacks at 907 ports in rate A and B, 3,620 at 908 in scan shift)
     - ``at_time[59]`` setup at ss in scan shift; ``at_time[32]`` setup at tt
     - within 0.004 at every mode and corner
   * - 90 MHz
     - -10.1 to +3.2, as at 75 MHz
     - the same ports
     - within 0.004 at every mode and corner

From release 2.0 the GDS is written with fixed dates (1970-01-01 for the library and every cell), so two builds of
one commit give the same checksum. Releases 1.x wrote the time of writing there. Run 115's final DEF streamed out
twice, in different minutes, gave the same SHA-256 for the final GDS and again for the hand-off GDS, and the final
GDS equalled run 115's own apart from its dates.

Release 2.1
-----------

Release 2.1 lowers the block's power on release 2.0's design. Each SRAM port's clock pin now has a clock gate of its
own in ``bam_sram``, 16 in all, which passes clk_core only while the port is selected and in the cycle after (the
specification, "Memory port gates"). In scan shift ``scan_en`` opens every gate, so the memories are clocked there
as in release 2.0. Release 2.1 is signed off at both grades in run 138 (code commit a0725d5), and run 139 built the
same commit again with the same final DEF, GDS and netlist, byte for byte.

The outline, the pins with their shapes, layers and order, the routing layers, the registers, every port's cycle
behaviour and every port budget of both grades are those of release 2.0. The hand-off views of run 138 against
those of run 128:

* The pin order file is the same file as run 128's (SHA-256 ``357af745...``).
* The LEF has the same size, pins, shapes and obstructions. Only the pins' antenna figures differ, because the wires
  behind the pins were routed again, so the chip's antenna check must read the new LEF.
* Each SDC keeps every budget, exception, driver and load. Only the ``-reference_pin`` registers and the arrivals in
  the header differ. The mean arrivals of ``clk_core`` moved by at most 8 ps and those of ``clk_scan`` by at most
  29 ps, while ``clk_reg`` now arrives 0.186 ns earlier at ss (2.382 ns), 0.103 ns at tt and 0.068 ns at ff. A chip
  that aligns the register port's clock to ours must take the figures of `Clock alignment`_.
* The netlists, the SPEF and the GDS are those of the new layout. Note that the spares grew to 67 groups (see
  `Spare cells`_).
* The timing models have the same pins and the same arcs (related pin, timing type, early and late groups), and the
  90 MHz models again equal their 75 MHz twins apart from the library name. Their values differ, because every path
  behind a port was placed and routed again, so a chip that times our ports through the models must load release
  2.1's.

``scripts/compare_liberty.py`` cannot compare the two releases table by table. An output's delay tables take a load
point at the port net's own capacitance, so their sizes follow the layout, and every model's tables fall out of line
(158,648 numbers in release 2.0's rate_a model at ss against 158,590 in release 2.1's). We compared the arcs at
fixed points instead: the setup and hold arcs at zero slew on both pins, the clock-to-output arcs at zero clock slew
into the port net plus the SDC's 20 fF, and the clock arcs at zero slew. The reset pins and ``scan_in[0]`` are left
out, since they must not be timed through a model. A positive change is a later output or a larger setup or hold
value, which asks more of the chip:

.. list-table:: Models of release 2.1 (run 138) less those of release 2.0 (run 128), rate_a at ss, either grade
   :header-rows: 1

   * - Arcs
     - Change (ns)
     - Where
   * - Clock-to-output from ``clk_a``
     - -1.59 to +1.64
     - ``at_time[38]`` rising (7.78 to 6.19 ns), ``at_time[53]`` rising (5.45 to 7.09 ns)
   * - Clock-to-output from ``clk_reg``
     - -0.73 to -0.23
     - ``reg_rdata[7]``, ``reg_rdata[0]``
   * - Setup on ``clk_a``
     - -0.58 to +0.55
     - ``tdc_code[252]``, ``adc_data[127]``
   * - Hold on ``clk_a``
     - -0.49 to +0.52
     - ``adc_data[127]``, ``tdc_code[454]``
   * - Setup on ``clk_reg``
     - -0.01 to +0.49
     - ``reg_wdata[6]``, ``reg_wdata[7]``
   * - Hold on ``clk_reg``
     - -0.48 to -0.03
     - ``reg_wdata[7]``, ``reg_wdata[6]``
   * - Latest clock tree arc (``max_clock_tree_path``)
     - -0.050, -0.145
     - ``clk_a`` (3.520 to 3.470 ns), ``clk_reg`` (2.576 to 2.431 ns)
   * - Pin capacitance (pF)
     - -0.223 to +0.258
     - ``at_time[26]``, ``at_time[45]``

At tt the clock-to-output arcs move by -0.86 to +0.92 ns and the setup and hold arcs by at most 0.25 ns, and at ff by
-0.55 to +0.55 ns and at most 0.16 ns. Sign-off of run 138 meets every port budget in every mode at both grades, so
a neighbour that keeps to the budgets needs no change. ``make check-handoff`` and ``make check-handoff-test``
passed at both grades in run 138. The models read -10.1 to +3.0 ps against flat timing (see `Timing models`_), and
every budgeted port's slack matched its registers' distance within 0.003 ps.

The chip's power budget should take the new figures. Workload power is sign-off's figure at tt in rate A with the
bench's workload, and the SRAMs' share rests on their typical view (see `Estimates on the SRAMs' typical view`_):

.. list-table:: Workload power (mW)
   :header-rows: 1

   * - Figure
     - 75 MHz
     - 90 MHz
   * - Release 2.1, run 138
     - 98.85
     - 117.36
   * - SRAMs within it (typical view and the limits' 5 or 6 mW for each)
     - 52.60
     - 62.55
   * - Leakage within it
     - 0.14
     - 0.14
   * - Release 2.0, run 128
     - 123.21
     - 147.33
   * - Target from release 2.1 (the specification, "Power")
     - 108.0
     - 129.5

The power of rate B, of scan shift and at other corners was not measured in either release. In scan shift every
memory port gate is open, so the SRAMs' clock pins toggle on every edge there as they did in release 2.0. The static
IR drop is in `Power`_.

When the layout changes
-----------------------

A new layout needs ``make handoff`` and ``make check-handoff`` again, and these figures then need refreshing from
its run: the mean arrivals and the clock report's rows in `Clock alignment`_, the model-against-flat table and the
flat figures of the ports not timed through the model, the pin spans, the straps if the grid moves, the IR drop,
the two SRAM slacks and the SRAMs' share of the power, the netlist comparison's counts, and the spare cells' counts
and distances.
