Runs 89 to 97: repair buffers at their cause
============================================

Run 80's census found 11,507 buffers, inverters and delay cells that the layout added to run 79, a quarter of its
44,782 placed cells. Two causes gave most of them. The constraints held the whole design to a 0.75 ns slew, half
the slow Liberty's 1.5 ns, only because the SRAM view limits its address and mask pins to 0.04 ns. And the global
placer kept the buffers that it puts in on its early wire estimates while it spreads the cells. These runs take
the whole flow from synthesis to the GDS (4 threads, 8 for routing). Runs 89 to 91 are also in
:doc:`84_clock_insertion`.

Fixes
-----

* The design is held to the slow Liberty's own 1.5 ns (``constraints/environment.sdc``). The SRAM address and mask
  pins keep 0.75 ns through the flow's run-time view of the memory, which now gives them 0.75 ns in place of the
  kit's 0.04 ns instead of no limit. Sign-off holds those pins to the constraints' 1.5 ns under
  ``[[timing.macro_pin]]``. The memory's tables end at 0.04 ns input slew, so its pins are timed by extrapolation
  at either limit.
* Each scan port gets a buffer of its own after the chains are stitched (``flow/place_global.tcl``). Sign-off
  failed run 93 on five scan ports that met logic with no buffer between (``scan_in[0]``, ``scan_out[0]``,
  ``scan_out[1]``, ``scan_out[5]``, ``scan_out[6]``): under the 0.75 ns limit, slew repair had put buffers there
  by chance.
* The placer's own buffering was turned off in run 89 (1,200 cells fewer than with the slew change alone), but the
  flops then spread wider and every branch of the clock tree came out about 0.3 ns slower, over the insertion
  limit. It stays on.
* The place-and-route tool's repair also cures nets against crosstalk, which no limit of ours asks for. Run 80
  measured 37 cells more at placement with the cures off and 6 fewer in the tree stage, so they stay as they are.
* The fraction width went to 8 bits in run 93 (:doc:`83_fraction_width`, run 92).

Results
-------

=======================================  ===========  =========  ===========  ===========  ===========
Run                                      79 (run 80)  89         93           94           97
=======================================  ===========  =========  ===========  ===========  ===========
Slew limit (ns)                          0.75         1.5        1.5          1.5          1.5
Placer's own buffering                   kept         off        kept         kept         kept
F                                        10           10         8            8            8
Scan port buffers                        none         none       none         added        added
Placed cells, without taps and fill      44,782       39,528     39,871       40,020       40,271
Clock insertion at ss (ns)               3.484        3.646      3.454        3.501        3.418
Sign-off                                 PASS         not run    electrical   slack and    whole, as
                                                                 failed       electrical   run 98
                                                                              passed
=======================================  ===========  =========  ===========  ===========  ===========

Run 94's layout passed sign-off's slack and electrical groups (``electrical 28 of 28 items passed``, ``slack 87 of
87 items passed``, worst setup +1.423 ns, worst hold +0.044 ns in scan shift at ff, with 176 listed macro pins held
to the constraints' limit). Its clock report missed the insertion delay by 1 ps (3.501 ns), which
:doc:`84_clock_insertion` follows up in runs 95 to 97. Run 96 is run 94 with the ECO's slew and capacitance margin
at 30% (run 81) and gave 3.502 ns. Run 97 adds the ECO's root sizing and second balancing round, and run 98 is its
whole sign-off from an empty build folder.

``make repair-census`` on run 97's final database counts 7,790 added buffers, inverters and delay cells against
run 80's 11,507:

==================================  ===========  ===========
Class                               Run 80 (79)  Run 97
==================================  ===========  ===========
other                               2,990        1,135
long net                            2,469        1,405
SRAM bus                            1,423        1,101
clock                               1,164        1,506
port net                            1,052        805
table write data and entry select   795          428
scan enable                         719          625
TDC code input                      512          512
reset                               383          273
total                               11,507       7,790
==================================  ===========  ===========

By reason, the placement's timing rebuffers fell from 6,383 to 3,436 and its slew and capacitance buffers from 450
to 341. The clock class grew by 342 cells: the ECO now puts 527 delay cells on the clock leaves against 81, which
bought the insertion margin and the skew of :doc:`84_clock_insertion`.

Left as they are
----------------

Run 80 also found buffers that these runs did not touch: the long nets between the two banks of each channel,
which stand 490 to 980 um apart (about 1,500 cells, a floorplan change against the arrangement of runs 17 and 21),
the table write data and core reset nets that repair grows into trees (about 630 cells, where planned trees would
save about 450), and the 256 buffers at the SRAM read pins, which drive a register held one row from the pin and
so add only delay. These were not tried for lack of time, so they stay, each with its estimate. The clock trees, the
scan enable tree and the port buffers stay, since a limit or sign-off asks for them.
