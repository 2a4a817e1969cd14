Isere-BAM integration notes
===========================

The chip carries one ``isere_bam``. It is an L-shaped block whose notch, at its southwest corner, holds the
delay-line TDC, and it takes its samples from the ADC receiver on its west edge. The outline is provisional until
RTL freeze, at about 2,883 by 1,442 um with a notch of 721 by 721 um (see the specification, "Floorplan").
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
delivered timing model gives that delay, at most 3.5 ns, and the two source paths match within 0.15 ns, so one
alignment serves both rates.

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

==============  =============================================================================
Edge            Pins
==============  =============================================================================
West            ``adc_data``, ``adc_turn`` (channel 0 at the south)
Notch north     ``tdc_code`` channels 0 and 1, then ``tdc_corr`` and ``tdc_corr_valid`` at the corner
Notch east      ``tdc_code`` channels 2 and 3, above the lower west macro
East            ``at_time``, ``at_valid``, ``at_slot`` on the upper half, ``rd_*`` on the lower half
North           clocks over the east side of the northwest square, resets and register port to
                their west, then the scan ports
==============  =============================================================================

Vertical edges carry their pins on met3 and horizontal edges on met2. The exact order is in the pin-order file that
comes with the hand-off.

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
5 + k, and that is the value to write into TRACK_SLOT. The reset value 8 suits a shifter that takes three cycles.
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

None of these views has been produced yet. The Makefile will build them from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Status
   * - GDS
     - layout with pins on the layers the chip's router reads
     - not yet produced
   * - LEF
     - abstract with the L outline, pins and blockages on met1 to met5
     - not yet produced
   * - Liberty
     - timing model at the slow, typical and fast corners
     - not yet produced
   * - Netlist
     - routed Verilog netlist with the scan chains stitched
     - not yet produced
   * - SPEF
     - extracted parasitics of the routed block
     - not yet produced
   * - SDC
     - one file per mode, rate_a, rate_b and scan_shift
     - not yet produced
   * - Pin order
     - every pin with its edge, layer and position
     - not yet produced
