Run 01: first macro grid at global route
========================================

The first grid has 20 um vertical channels, a 63 um east strip and four horizontal channels of 48 um. We added the
global-route stage (``flow/route_global.tcl``, met1 to met4, capacity cut by 45%, 35%, 10% and 10%) and ran the
trial netlist through it.

Cause
-----

A fifth of the die is over capacity, with the worst spot at (2139, 1366) um, the top of the vertical channel
between columns 2 and 3. The congestion report puts 49,359 tracks of overflow on horizontal edges and 15,120 on
vertical ones. Two things add up:

- Each macro's read-modify-write loop (32 data wires and about 10 controls) turns round one end of the macro, and
  the 20 um vertical channels also carry the end pins.
- The global placer filled every horizontal channel segment to about 60%, the density target, largely with
  front-end logic (calibration-table and divider registers of channels 2 and 3 sat in the channels of columns 2
  and 3). Their wires run back west along the channels, which are the only east-west paths.

From the router's congestion table::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            202360        162978           80.54%            16 /  0 / 40221
   met2            232964        139892           60.05%             0 /  9 / 14699
   met3            247799        174055           70.24%             7 /  0 / 17821
   met4            234896         62220           26.49%             0 /  3 / 8692

Fix
---

Widen the vertical channels from the east strip (run 02) and keep front-end logic out of the channels (run 03).

Not checked
-----------

No detailed route, clock tree or sign-off step was run. Timing is the placement estimate.
