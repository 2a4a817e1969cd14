Isere-BAM integration notes
===========================

The chip carries one ``isere_bam``. It is an L-shaped block whose notch, at its southwest corner, holds the
delay-line TDC, and it takes its samples from the ADC receiver on its west edge. The outline is fixed at RTL freeze:
2,916.40 by 1,457.92 um with a notch of 729.10 by 728.96 um at the southwest corner (see the specification,
"Outline"). Every position below is in um from the southwest corner of the bounding box.
Ports, registers, resets and the rate-switch sequence are specified in :doc:`Isere-BAM interface <interface>`.

Neighbours
----------

The TDC sits in the notch because its taps need short, matched wires. Its thermometer code for channels 0 and 1
enters on the notch's north edge and for channels 2 and 3 on the upper part of the notch's east edge. The phase
correction (``tdc_corr``, ``tdc_corr_valid``) leaves at the notch corner. The ADC receiver drives the sample bus and
``adc_turn`` into the west edge. Both neighbours launch and capture on the same source that drives clk_core, which
is clk_a in rate mode A and clk_b in rate mode B.

Our port budgets count from the mean clock arrival at our port registers. The chip's clock tree must therefore give
each neighbour's clock the same arrival as our port registers, which is the source pin plus our insertion delay. The
delivered timing model will give that delay. The target is at most 3.5 ns, and the signed-off layout (run 78) measures
3.484 ns at the slow corner, 1.900 ns at typical and 1.298 ns at fast on extracted wires (see the specification,
"Measured tree"). The two source paths match within 0.006 ns against a limit of 0.15 ns, so one alignment serves
both rates.

.. list-table:: Port budgets (maximum delays, the minimum is 0 ns)
   :header-rows: 1

   * - Interface
     - Edge
     - rate_a (ns)
     - rate_b (ns)
   * - Sample bus and ``adc_turn``, into the block
     - west
     - 6.0
     - 9.0
   * - TDC code, into the block
     - notch north and east
     - 4.7
     - 7.0
   * - Phase correction, out of the block
     - notch corner
     - 6.7
     - 10.0
   * - Arrival time and readout, out of the block, and ``rd_ready`` into it
     - east
     - 6.7
     - 10.0
   * - Register port, both ways, on clk_reg
     - north
     - 20.0
     - 20.0

In scan_shift every functional port and the scan ports are budgeted at 12.0 ns against clk_scan. Each input is
modelled as driven by ``sky130_fd_sc_hd__buf_4`` and each output as loaded with 20 fF, and the chip must stay within
these.

Pin sides
---------

The pins are grouped by interface. Within a group they follow bit order, low bits first along the span, and they are
spread evenly. Every pin is centred on a routing track of its layer and reaches 1 um into the die. Pins on vertical
edges are met3 (1.0 by 0.3 um) and pins on horizontal edges are met2 (0.28 by 1.0 um). The pins on the notch's edges
start 0.4 um inside the die, so the chip's router can reach them without a spacing error against the notch.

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
the strip beside the east macros is 37.7 um wide. Positions are pin centres in the final DEF of run 78. Each pin's position divides
its span evenly and is then moved to the nearest track (0.68 um apart on met3, 0.46 um on met2).

Clocks
------

The chip must provide four clocks at the north pins:

* clk_a at 75.0 MHz and clk_b at 50.0 MHz from the bunch-clock synthesizer, asynchronous to each other,
* clk_reg at 20 MHz for the register port, asynchronous to both,
* clk_scan at 25 MHz from a test pin, used only while ``test_mode`` is high.

Both sources may run together, and a stopped source is tolerated (the host recovers with the force bit). clk_a must
run while the chip reset is released, because clk_core starts on clk_a and the core leaves reset on clk_core edges.
``test_mode`` is static, high for the whole of a scan test and low otherwise. In test mode clk_scan drives the
clk_core and clk_reg trees, and ``scan_en`` selects shift. There are 16 chains on ``scan_in`` and ``scan_out``.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous, and each is released inside the block through a
synchronizer in its own domain. The chip reset is both pins low together. Only the chip reset clears RATE and
returns the mux to clk_a, so the chip's power-on reset must drive both pins. A reset of one domain alone leaves the
clock source as it is (see the interface document, "Resets"). The reset pins are timed as paths of at most one clk_a
period (13.33 ns) from the pin, without a removal check, and the chip's reset distribution must meet that.

Rate switch
-----------

The block never changes rate by itself. The host runs the sequence in the interface document ("Clock source and rate
switch") and has these duties:

* write RATE with the new select and wait until CLK_STATUS shows the new gate on and nothing pending,
* move the synthesizer, the ADC receiver and the readout consumer to the new rate while the core is paused,
* write resume to CTRL, after which the core waits for the next ``adc_turn`` marker.

If a source has stopped, the host writes RATE with the force bit, which moves clk_core without waiting for the
core, and then applies a core reset, because results after a forced switch are not defined until one.

Phase shifter delay and TRACK_SLOT
----------------------------------

The correction strobe ``tdc_corr_valid`` is high in the cycle in which the ports present slot 5 of a new turn. If the
first code that the TDC presents with the new setting comes k cycles after that strobe cycle, it belongs to slot
5 + k, and that is the value to write into TRACK_SLOT (register 0x1D, bits 8:0). The reset value 8 suits a shifter
that takes three cycles.
Slots before TRACK_SLOT subtract the full drift, since their codes still carry the old setting. The chip team must
give us k for the TDC as built, and the host must write TRACK_SLOT before it enables tracking.

Power
-----

The block has one supply pair. Inside it the nets are VDD and VSS, and they join the SRAMs' own pins vccd1 and
vssd1, so the chip connects them to its vccd1 and vssd1. The block's grid is met1 rails, met4 straps and met5
straps. Straps of the two nets alternate at half the strap pitch, counted from the block's origin, so they line up
with the chip's straps when the block sits on a whole pitch. The pitch is one variable of the layout settings, now
54.4 um, and the chip team must give us its own value before the final run.

Signals inside the block use met1 to met4, and met5 carries only our straps. Static IR drop inside the block is held
to 2% on each rail with 5 mW for each SRAM. The chip's drop down to our straps adds to that, so the chip's grid must
keep its own share apart from ours.

Hand-off views
--------------

The finish stage of the layout writes the final DEF, the netlist and the parasitics from the routed database, and
``make gds`` merges the cells' and the SRAMs' layouts into the GDS. The other views have no target yet. Run 31 made
the first four once, on a layout that still leaves 525 router markers at the notch pins, so none of them is ready
for hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Target
     - Status
   * - GDS
     - layout with pins on the layers the chip's router reads
     - ``make gds`` (``build/pd/main/final.gds``)
     - made once in run 31, not for hand-off
   * - DEF
     - routed layout with fill
     - finish stage (``build/pd/main/final.def``)
     - made once in run 31, not for hand-off
   * - Netlist
     - routed Verilog netlist with the scan chains stitched, without taps and fill
     - finish stage (``build/pd/main/final.v``)
     - made once in run 31, not for hand-off
   * - SPEF
     - extracted parasitics of the routed block, from the platform's one set of extraction rules
     - finish stage (``build/pd/main/final.spef``)
     - made once in run 31, not for hand-off
   * - LEF
     - abstract with the L outline, pins and blockages on met1 to met5
     - none
     - not yet produced
   * - Liberty
     - timing model at the slow, typical and fast corners
     - none
     - not yet produced
   * - SDC
     - one file per mode for the chip (rate_a, rate_b, scan_shift)
     - none
     - not yet produced
   * - Pin order
     - every pin with its edge, layer and position
     - none
     - not yet produced

Until the pin-order file exists, the table in `Pin sides`_ gives the order and the spans.
