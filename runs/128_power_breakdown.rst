Run 128's power breakdown
=========================

Release 2.1 aims 12% below release 2.0's workload power, so the plan starts from where run 128 spends it. ``make
power-breakdown`` read the power runs of both grades' sign-off on run 128's build (code commit e5bc864) and its
routed netlist. It splits sign-off's figure by class, by unit and channel, and the SRAMs by port. Cells that carry
no module name (about 26,000 repair, hold and synthesis cells) count with the first register that they drive.

=================================  ================  ================
Class                              75 MHz (mW)       90 MHz (mW)
=================================  ================  ================
Clock                              13.72             16.43
Sequential                         19.88             23.66
Combinational                      16.29             19.28
SRAMs, Liberty view                33.33             39.96
SRAMs, limits' allowance           40.00             48.00
Leakage (within the above)         0.14              0.14
Total                              123.21            147.33
=================================  ================  ================

The SRAM view charges 13.81 pJ on each rise and fall of ``clk0`` and ``clk1`` whatever ``csb`` is, so its Liberty
power is almost all clock pin power: 2.07 mW a pin at 75 MHz and 2.48 mW at 90 MHz, 33.08 and 39.69 mW for the 16
pins. The rest of the view's figure is 0.11 mW of output switching and 0.14 mW of leakage. The workload selects the
ports for only part of its cycles (one minus the static probability of ``csb`` in sign-off's activity):

=======================  ==================  ==================  ==================  ==================
Port (each channel)      Selected, 75 MHz    Unselected power    Selected, 90 MHz    Unselected power
=======================  ==================  ==================  ==================  ==================
Bank 0, write            38.8%               1.27 mW             37.2%               1.56 mW
Bank 0, read             38.8%               1.27 mW             37.2%               1.56 mW
Bank 1, write            37.9%               1.28 mW             36.7%               1.57 mW
Bank 1, read             34.1%               1.36 mW             33.0%               1.66 mW
All 16 pins                                  20.72 mW                                25.39 mW
=======================  ==================  ==================  ==================  ==================

By unit, the next largest after the SRAM pins are the clock tree's buffers and inverters (12.62 and 15.11 mW), the
averaging logic (8.05 and 9.53 mW), the front ends, phase tables and dividers (5 to 6 mW each at 75 MHz). The bank
read registers take 2.02 mW, of which their 256 flops' own clock power is a small part. The specification
("Power") gives the table and the levers taken from it. Only the SRAM port gates are needed: 20.72 mW against the
15.21 mW that the 75 MHz target asks, and 25.39 against 17.83 mW at 90 MHz.

The attribution is a search, not a proof: 920 cells (mostly scan-enable and high-fanout buffers) met two units at
the same depth and went to the first one met, and 925 cells (spare cells and antenna loads, 0.07 mW) found no
register. The units add up to sign-off's total less the allowance to within 0.0001% at both grades. Fed an
``instances.tsv`` with a row cut short, the report stops and names the file and line.
