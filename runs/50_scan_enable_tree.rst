Run 50: scan enable tree, SRAM read buffers and notch pins
==========================================================

The partial sign-off of run 31 failed on slew, SRAM pin capacitance, hold at tt and ff, and antennas:

.. code-block:: text

   FAIL  antenna      25 nets break an antenna rule: _01550_ on met3 at g_channel[2].u_average.u_bank0.u_macro/csb0
   FAIL  electrical   slew/rate_a/ss_100C_1v60: 824 pins over; worst u_drain.entry_data[3][2]$_DFFE_PP_/SCE 4.251 ns
                      capacitance/rate_a/ss_100C_1v60: 3 pins over; worst g_channel[2].u_average.u_bank0.u_macro/dout1[13] 31.25 fF
   FAIL  slack        hold/rate_a/ff_n40C_1v95: -0.033 ns, slot_q[4] to write_slot_q[4] of channel 1; 7 endpoints

This run took run 31's clocked database through the new scan enable stage and into routing, in
``build/pd/eco01`` with the settings of ``flow/backend.mk``, 4 threads and 8 for routing.

Scan enable
-----------

Every mode holds ``scan_en`` by case analysis, so the repairs of the placement and the tree took its net for a
constant. Slew repair buffered it once after global placement, and the setup repair after the tree then sized those
buffers down for area, since no timed path ran through them. Run 31 reached the routes with 1,315 buffers and
inverters on the enable, up to 55 deep, and 13,386 enable pins (512 of them on table clock gates) behind them.

The new stage ``flow/scan_enable.tcl`` runs after the clock tree. It removes those cells, checks that no pin takes
the enable inverted, and builds a tree by location: 558 leaves (buf_4, 24 pins each), 47 branches (buf_8), 8
regions and 2 trunks (buf_16) and a buf_16 root 10 um below the pin. The tree cells are set dont_touch. Slew repair
then runs at the slow corner in all three modes with the enable's case lifted, and adds 81 buffers on 40 other nets.

Read pins
---------

Each of the 256 connected SRAM read pins (dout1 of the eight macros) gets a buf_4 placed at the pin, which the
legalizer put 14 um from it on average and 21 um at most. The memory then drives only that stub.

Hold
----

Hold repair in the new stage runs at the slow and fast corners with a margin of 0.12 ns and added 159 buffers. The
ECO stage now repairs hold with 0.08 ns at the fast corner, where run 31's sign-off found the larger misses, and so
at typical too. That stage has not yet run on this database.

Antennas and notch pins
-----------------------

The route stage now stops when a macro input has no gate area. On run 31's clocked database, made from the kit's
LEF, it stopped at ``din0[0]``. For this run the test copy was given the run-time LEF's gate area (0.06 um2) on the
57 signal inputs of the SRAM, and the TDC and phase-correction pins were moved 0.3 um into the die, as the pin
stage placed them at first. Global routing then found 292 antenna violations, and repair added 119 diodes, 71
repeaters and 8 load gates.

The first detailed route on that copy left no marker at the 269 met2 pins of the notch's north edge, but still 256
at the met3 pins of its east edge. The router keeps metal from the notch by met3's wide-metal spacing of 0.4 um, so
the pin stage now insets these pins by 0.4 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 31
     - Run 50
   * - Enable pins over 0.75 ns (flow's estimate, enable free)
     - not seen by the flow (sign-off: 824 pins over at ss, worst 4.25 ns)
     - 0
   * - SRAM read pins over their capacitance limit (flow's estimate)
     - 4 (sign-off, routed: 3, worst 31.25 fF)
     - 0
   * - Hold, worst in any mode (placement estimate, ss and ff)
     - 0.10 ns
     - 0.12 ns
   * - Setup WNS in rate_a (placement estimate)
     - 1.36 ns
     - 1.36 ns
   * - Notch pin markers after detailed routing
     - 525
     - 256 (east edge, at 0.3 um)
   * - Design area
     - 2,912,020 um2 (70%)
     - 2,911,994 um2 (70%)

Still open
----------

The slow-corner estimate after the stage still shows 212 clock pins over 0.75 ns (1.05 to 1.12 ns), all on the
clock tree (the combiner and divider flops of channels 0 to 3, and the table gates of channel 2). These belong to
the tree stage. The detailed route with the antenna rounds, the ECO and the sign-off run on slack, electrical and
antenna had not finished when this record was written, so the routed figures above are not measured. The first
detailed route call ended with 1,797 markers in all (most of them where run 13's placement overflows), and its
check found 865 nets over the antenna ratio, which the route stage's further rounds of repair and routing were
working on. The 0.4 um inset has not been routed yet.
