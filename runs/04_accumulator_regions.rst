Runs 04 to 07: accumulators held to their channels
==================================================

Idea
----

The plan puts each channel's read-modify-write logic between its macros' edges, so that only the arrival time,
controls and drain word travel far. We tried regions for the global placer, on top of run 03.

Runs
----

======  ================================================================  ========  ==============  ===========
Run     Guidance                                                          Over cap  Total overflow  WNS rate_a
======  ================================================================  ========  ==============  ===========
03      none (reference)                                                  6.8%      30,001          -0.27
04      each accumulator's registers in the channel its read edges face   36.1%     123,382         -7.72
05      registers and the gates feeding only them, cap 55%                27.5%     87,152          -4.26
06      only the two channels with a bank in the east column, cap 50%     37.2%     190,166         -11.14
07      as 06, in 500 um stretches with the cap lifted there              40.8%     230,294         -13.84
======  ================================================================  ========  ==============  ===========

Diagnosis
---------

- Run 04 moved only the registers: the flat netlist gives gates no unit name, so the adders and muxes stayed
  beside the free cell and every register's wires ran back to them.
- Run 05 found each accumulator's gates backwards through the logic from its registers and banks (about 375 gates
  each). The accumulators then stretched along the 28 um of rows in the channels, and their own 32-bit buses (read
  data, history, sum) ran along the channels too. Wirelength rose from 4.46 to 5.37 m.
- In runs 06 and 07 the legalizer treated the regions as fences (3,164 sites short), so we removed them after
  global placement. The stretch with the cap lifted then drew about 1,000 buffers and other cells, and the worst
  spot reached 2,307%.

Decision
--------

Regions stay out of the flow. An accumulator of about 8,000 um2 cannot be compact in a 48 um channel, and the
placer's own choice, beside the free grid cell, is better for wirelength.
