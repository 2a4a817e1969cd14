Run 80: census of the buffers that the layout adds
===================================================

Run 79's final database holds 44,782 placed cells without taps and fill, against the specification's estimate
of about 37,000, and 33,420 of them come from synthesis. This census counts every buffer, inverter and delay
cell of that database whose name is not in the synthesized netlist, and finds the stage that added it by the
first stage database in which its name stands. No new layout was made. It runs as ``make repair-census``
(``scripts/repair_census.tcl``, one session of the place-and-route tool for each stage database, then one on the
final database that writes ``build/pd/main/census/census.txt`` and a list of every cell in ``cells.csv``).

The layout adds 11,507 such cells. The stage ``9_1_tree`` is the clock tree before its repair, ``9_clock`` the
repair that follows it, and ``9_scan_enable`` the scan enable tree, the SRAM pin buffers and hold repair.

By reason and stage
-------------------

The reason is read from the name that each command gives its cells: ``input`` and ``output`` from port buffering,
``load_slew`` and ``wire`` from ``repair_design``, ``hold`` from hold repair, ``rebuffer`` from setup repair and
from the buffering inside timing-driven global placement, ``ant*`` from antenna repair, and the flow's own names
for its trees and pin buffers.

.. code-block:: text

                          7_global  9_1_tree   9_clock  9_scan_enable  10_global  11_route  12_eco   total
   timing rebuffer            6383                 934                                               7317
   clock tree                           1007                                                         1007
   port buffer                 804                                                                    804
   slew and capacitance        450                  52         81                             94     677
   scan enable tree                                           616                                     616
   hold                                            156         93                            259     508
   SRAM read pin                                              256                                     256
   clock leaf delay                       76                                                  81     157
   antenna                                                                   28        93      3     124
   SRAM write pin                                              40                                      40
   wire length                   1                                                                      1
   total                      7638      1083      1142       1086           28        93    437   11507

No cell carries a fanout name, and the constraints set no fanout limit. The 7,317 ``rebuffer`` cells can't be
split into setup and limit repair by name. The placement stage's logs separate them instead: port buffering
added 877 cells and the flow's ``repair_design`` 641, so the other 9,009 cells that this stage adds (6,383 of
them still in the final database) come from the buffering that the timing-driven global placer does while it
spreads the cells. In the tree stage the repair added 48 cells for slew and capacitance, and setup repair took
out 1,648 buffers and put in 966.

By net class
------------

Each added cell belongs to the net that synthesis made, found by walking up through added cells to the first
driver that synthesis made and down to its loads. The first rule that matches names the class:

* clock: a load is a clock pin (``CLK``, ``GATE_N``, ``clk0``, ``clk1``), or the driver is a clock port;
* scan enable: the driver is ``scan_en``, or most loads are ``SCE`` pins;
* reset: the driver is a reset port, or most loads are ``RESET_B`` or ``SET_B`` pins;
* TDC code input: the driver is a ``tdc_code`` port;
* table write data and entry select: most loads are in ``u_phase.g_entry``;
* SRAM bus: the driver or a load is an SRAM pin;
* port net: the driver is an input port, or a load is an output port;
* long net: the half perimeter round the driver and all loads is over 400 um, about the width of one SRAM;
* other.

.. code-block:: text

                                      7_global  9_1_tree  9_clock  9_scan_enable  10_global  11_route  12_eco  total
   other                                  2346               329             71          3              241   2990
   long net                               2042               378              1         13          4     31   2469
   SRAM bus                                817               197            306          5         75     23   1423
   clock                                          1083                                                    81   1164
   port net                                891               101             20          6         10     24   1052
   table write data and entry select       682               110                                    2      1    795
   scan enable                                                              688                     2     29    719
   TDC code input                          512                                                                   512
   reset                                   348                27                         1                 7    383
   total                                  7638      1083    1142           1086         28         93    437  11507

The largest groups, by the driver of the split net (median loads and span over the nets of each group):

==============================  ===============================  =====  ====  =====  =========
Class                           Driver                           Cells  Nets  Loads  Span (um)
==============================  ===============================  =====  ====  =====  =========
other                           logic gates, one load              1,237  1,237      1         85
SRAM bus                        ``u_average.sum_q``                867   128      5      1,595
table write data                ``u_phase.write_data``             784    64    129        831
scan enable                     ``scan_en``                        719     1  13,388     3,802
clock                           table gates' leaves                585   512     16        122
clock                           ``u_core_test_mux``                531     1   5,088     4,237
TDC code input                  ``tdc_code`` ports                 512   512      1         28
long net                        bank read registers                503   226      3        700
port net                        ``u_combiner.at_time``             406    56      5      2,364
reset                           core reset buffer                  354     1   3,753     3,743
SRAM bus                        SRAM ``dout1`` pins                256   256      1         18
==============================  ===============================  =====  ====  =====  =========

Causes
------

*The slew limit.* The constraints set a maximum transition of 0.75 ns on the whole design, half of the 1.5 ns of
the slow Liberty, because the SRAM's view limits its address and mask pins to 0.04 ns (``environment.sdc``,
line 9). Repair then works to 0.75 ns on every net, with 10% more margin in the scan enable stage and 15% in the
ECO. The 1,237 single buffers on one-load nets of 84 um (median) are the clearest case: each stands behind a
weak complex gate (``nand4_1`` 340, ``o21ai_0`` 284, ``o21ai_1`` 175, ``a22oi_1`` 141), and on so short a net
a buffer only adds delay, so it was put there for slew. The placement stage was rerun in scratch on run 79's scanned floorplan with the limit at 1.5 ns
and nothing else changed (table below): it added 5,519 cells against 10,456, and the class ``other`` fell from
3,074 to 747. The SRAM's tables end at 0.04 ns input slew, so its pins are timed by extrapolation at 0.75 ns as
at 1.5 ns.

*The placer's own buffering.* Timing-driven global placement buffers and sizes twice while it spreads the cells,
on early wire estimates. With that turned off, the flow's ``repair_design`` added 5,415 cells for the limits, and
the stage 6,292 in all, against 10,456. Setup was not timed further on that placement.

*Distances in the floorplan.* Each accumulator's ``sum_q`` drives the write data of both banks of its pair, and
its bank registers' read data comes back from both. The two banks of a pair stand 490 to 980 um apart (channel 0
in rows 1 and 3 of column 1, with the free cell between them, and channel 1 in columns 2 and 3 of row 3), so
these nets span 1.2 to 1.9 mm and take 867 cells on ``sum_q``, 149 on the write slot and 503 on the read data.
The arrival-time registers sit in the channels' front ends (medians at x = 710 to 1,280 um), 1.6 to 2.2 mm from
their pins on the east edge at x = 2,916 um, which costs 406 cells. Moving a register along such a net moves the wire and does not
shorten it, so only a shorter distance or a looser slew limit saves these.

*High-fanout nets that repair grew into trees.* Each table write data bit drives the D pins of 128 entries over
about 830 um (784 cells, 12 a bit). The core reset drives 3,753 reset pins over the whole die with 354 cells.
The scan enable tree that the flow builds serves 13,388 pins with 616 cells, one for 22 pins; a reset tree built
the same way would need about 175 cells.

*The flow's own cells.* The clock trees (1,164), the scan enable tree (616), the port buffers (804, 512 of them
on the TDC code) and the SRAM pin buffers (296) are placed on purpose. Sign-off asks for a buffer at each
switching port. The 256 buffers at the SRAM read pins each drive one register held one row from the pin, 18 um
away (``flow/place_global.tcl`` holds it there), so they carry no long wire.

*Crosstalk.* The place-and-route tool's repair also cures nets that switching neighbours could flip (resets and
inputs of blocks here), which no limit of ours asks for. Turned off, the placement stage added 37 cells more and
the tree stage's repair 6 fewer, so these cures add next to nothing to this design. ``tools/README.rst`` names
the switch and holds the log lines.

Comparison
----------

Placement stage rerun in scratch from run 79's ``6_scan.odb``, counted as above at ``7_global``:

=================================================  =====  ========  =====  =============  ====================
Placement stage variant                            Added  Rebuffer  Ports  Slew and cap.  Class ``other``
=================================================  =====  ========  =====  =============  ====================
As run 79 (same count as its ``7_global``)        10,456     9,009    806            640                 3,074
Without ``repair_design`` after placement          9,815     9,009    806              0                 2,971
Crosstalk cures off                                10,493     9,011    811            670                 3,041
Slew limit 1.5 ns                                  5,519     4,415    825            279                   747
Placer's own buffering off                         6,292         0    877          5,415                 1,291
=================================================  =====  ========  =====  =============  ====================

The whole layout flow was then run in scratch from the same ``6_scan.odb`` with the limit at 1.5 ns and nothing
else changed (4 threads, so the router's results may differ slightly from a run with 8), and counted the same
way. The slacks are the ECO's own report on the platform's wire rules after its last repair, not sign-off's:

============================================  ===========  ===============
Figure                                        Run 79       Limit 1.5 ns
============================================  ===========  ===============
Added buffers, inverters and delay cells      11,507       7,390
of them placed by the timing-driven placer    6,383        3,503
Placed cells without taps and fill            44,782       40,706
Worst setup slack, ECO report (ns)            0.45         1.67
Worst hold slack of clk_core, ECO report (ns) 0.13         0.13
ECO slew rounds on maximum RC                 3            2
Detailed route violations                     0            0
============================================  ===========  ===============

Suggested changes
-----------------

* ``constraints/environment.sdc`` line 9: set the design's maximum transition to the Liberty's 1.5 ns and
  keep the SRAM inputs sharp by construction instead, with a buffer beside every SRAM address, mask and data pin
  as ``flow/scan_enable.tcl`` already gives the pins by the notch (lines 140 to 169, which would then take every
  macro). The ``[[timing.macro_pin]]`` entry of ``signoff/isere_bam.toml`` states 0.75 ns in its reason and
  would change with it. This is the largest single saving seen here, about 4,900 cells at placement.
* ``flow/place_global.tcl`` line 89: ``global_placement`` with its own buffering off, leaving the limits to
  ``repair_design`` (about 4,200 cells at placement). Its setup on the routed design is not known yet.
* ``flow/macros.tcl``: put both banks of each channel side by side across one vertical channel, with the
  accumulator in it. Runs 17 and 21 chose the present arrangement for the accumulators' placement, so this needs
  a new floorplan run.
* ``flow/scan_enable.tcl`` lines 118 to 138: leave out the read pin buffers (256 cells), since the read register
  is already held at the pin.
* A planned tree for the core reset, built as the scan enable tree is (about 180 cells fewer), and for the
  64 table write data bits (about 450 fewer if each bit needs four leaves and a root).

Not checked
-----------

Only the 1.5 ns variant went through the routed stages, and no variant went through sign-off, so sign-off's
slack, slew and capacitance on the kit's extraction are not known for any of them. The 1.5 ns layout has no
buffers at the SRAM address and mask pins beyond those by the notch, so the suggested pin buffers were not tried. The crosstalk cures were measured in the placement stage and in
the tree stage's ``repair_design``, not in the ECO. The split of ``rebuffer`` cells between setup and limits in
the tree stage rests on the log's counts, not on each cell.
