Run 81: the gap between the ECO's extraction and sign-off's
============================================================

The ECO repairs slew and capacitance at the slow corner on its own extraction of the kit's maximum RC rules
(``rules.openrcx.sky130A.max.calibre``), with margins of 15%, because sign-off once read a pin at 0.76 ns that
this extraction had put under the 0.75 ns limit. We looked for the cause on run 79's final database (commit
32a453f), with no new layout.

What each side runs
-------------------

Sign-off's logs (``parasitics/ss_100C_1v60.tcl`` and ``.log``, ``timing/*/ss_100C_1v60/sta.tcl``) show that it
reads the final DEF into OpenROAD, sets the cut resistances (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38
ohm), and extracts with OpenRCX from the same maximum RC rules file. OpenRCX keeps couplings above 0.1 fF as
couplings (633,121 in the file) and grounds the smaller ones. The timer then reads the SPEF without a reduction
factor, so every coupling counts as ground capacitance at full value. It times with the kit's
``ss_100C_1v60`` Liberty and the kit's own SRAM view.

The ECO extracts inside the place-and-route tool, whose extractor is its own engine and not OpenRCX. It reads the
same rules file and hands the timer each net's total with the couplings folded into ground, also at full value,
and takes resistance from the rules file rather than from the cut values above. The Liberty is the same
``ss_100C_1v60`` file. The run-time SRAM view differs from the kit's only by the 0.04 ns pin limit, and both give
every input 6.89 fF. Corner, Liberty, coupling treatment and macro pin capacitance therefore match, and the
extractor is the one difference.

Capacitance per net
-------------------

Both extractions were written as SPEF and compared net by net over all 47,223 nets (scratch scripts, not
committed). In total the ECO's extraction reads 5% more (656.0 pF against 624.7 pF, as the earlier comparison
of the two extractors found), but the spread is wide and runs the other way on long wires:

.. list-table::
   :header-rows: 1

   * - Nets (ECO's capacitance)
     - Count
     - Sign-off / ECO, median
     - 95th percentile
     - Largest
   * - all
     - 47,223
     - 0.845
     - 1.028
     - 1.436
   * - 20 fF or more
     - 8,702
     - 0.964
     - 1.090
     - 1.436
   * - 50 fF or more
     - 2,805
     - 1.013
     - 1.113
     - 1.436
   * - 100 fF or more
     - 1,038
     - 1.018
     - 1.103
     - 1.371

Short nets read about 16% more in the ECO, long nets in the crowded channels up to 44% less. The largest gaps
are on long data nets, among them the write data of the SRAM beside the notch:

.. code-block:: text

   net13043                                                   eco  67.52 fF  signoff  96.95 fF  ratio 1.436
   net11466                                                   eco 106.25 fF  signoff 145.68 fF  ratio 1.371
   write_g_channel_0__u_average_u_bank1_u_macro_din0_12_17776  eco 136.53 fF  signoff 179.80 fF  ratio 1.317
   write_g_channel_0__u_average_u_bank1_u_macro_din0_28_17792  eco 104.25 fF  signoff 136.64 fF  ratio 1.311

The ECO's slew rounds are steered by the pins that its own extraction puts near the limit, so the long nets,
where the two extractors disagree most, are also the ones that reach the limit.

Slew at the pins
----------------

Input pin slews in rate_a at the slow corner were dumped three ways: the place-and-route tool's timer on its own
extraction (the ECO's view), the same timer on sign-off's SPEF, and OpenROAD's timer on sign-off's SPEF and
database (sign-off's view). The two timers agree on the same SPEF to 0.1% at the 99th percentile, so the gap
comes from the extraction, not from delay calculation. Pins on the scan enable tree were left out of that
comparison, because the place-and-route tool's timer gives no slew on a net held by case analysis in rate_a.

.. code-block:: text

   pin                                              ECO view  sign-off view  ratio
   clock_front_main_615025/A                           0.687         0.733   1.068
   clock_front_main_515024/A                           0.685         0.731   1.068
   clock_pad15195/A                                    0.630         0.669   1.062
   g_channel[0].u_average.u_bank1.u_macro/din0[12]     0.505         0.669   1.325

Of the 37,977 pins above 0.3 ns, 149 read more than 10% higher in sign-off's view, 33 more than 15%, 7 more
than 20% and 2 more than 30%. The worst ratio is 1.325, at the notch SRAM's write data. A gap of only 1.4% was enough to turn
0.75 ns in the ECO into the 0.76 ns that sign-off once read. The SRAM address and mask pins
reach 0.631 ns in the ECO's view and 0.603 ns in sign-off's.

Margin
------

The margin must cover the largest ratio measured between the two extractions: 1.325 in slew at a pin and 1.436 in
capacitance on a net. A margin of 30% holds every pin to 0.70 of its limit in the ECO's view, which leaves room
for a sign-off reading up to 1.43 times higher. With the design limit raised to the slow Liberty's 1.5 ns, the
ECO then repairs to 1.05 ns, which no pin of run 79 reaches (0.687 ns at most). The SRAM address and mask pins,
held to 0.75 ns by the run-time view, are repaired to 0.525 ns, which two of their 176 pins exceed today. We
propose this comment in place of the one above the slew rounds in ``flow/eco.tcl`` (lines 134 to 137), with the
margins in line 149 set to 30:

.. code-block:: tcl

   # Sign-off extracts the slow corner with another extractor on the same maximum RC rules, which reads up to 1.33
   # times the slew and 1.44 times the capacitance of this extraction on long nets in crowded channels (run 81).
   # The margins are 30% to cover that, and the rounds go on while any pin is over, three at most, because a
   # round's routing and antenna repair can lead a net another way.

A cure without a margin would be for the ECO's last round to read the sign-off extractor's SPEF of the routed
database, as an ECO round on sign-off's parasitics does.

What was not checked
--------------------

Only rate_a at the slow corner was compared. The cause inside the extractors (which neighbours or which context
each counts on the nets with the largest gaps) was not traced. The effect of the cut resistances on slew was not
separated from that of capacitance. The ECO was not rerun with a 30% margin, so its cost in cells and the slews
that sign-off would then read are not measured. The earlier comparison of the two extractors gave a median ratio
per net of 1.046, against the 1.18 (ECO over sign-off) measured here on the same totals. That file's script was
not kept, so the difference was not explained.
