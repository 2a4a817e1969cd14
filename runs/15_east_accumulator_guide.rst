Runs 15 and 16: channel 2's accumulator guided east
===================================================

Idea
----

After run 09 channel 2's banks sit side by side in row 1, columns 2 and 3. Its accumulator (568 cells, registers
and the gates that feed only them or the banks) was guided for the global placer only to the channel its read edges
face, one macro wide and centred on the vertical channel between the banks.

Result
------

======  ====================================================  ========  ==============  ===========
Run     Change                                                Over cap  Total overflow  WNS rate_a
======  ====================================================  ========  ==============  ===========
09      none (reference)                                      5.6%      31,273          -0.61
15      guide for channel 2's accumulator                     27.7%     136,430         -8.99
16      as 15, without buffering inside global placement      17.7%     72,379          -3.16
======  ====================================================  ========  ==============  ===========

Diagnosis
---------

After run 15's global placement and repair, 2,427 buffers stood in the guided stretch, next to the 197 registers
and 372 gates of the accumulator, and the worst spot reached 2,901%. The buffers that the timing-driven placer adds
on the guided cells' nets join the guide and fill it. Run 16 let the placer leave the netlist alone, and repair
after placement then added 6,358 buffers in 3,053 nets, against 1,495 in run 09.

Decision
--------

No guide in the flow. Channel 2's accumulator stays where the placer puts it until the repair buffers can be kept
out of a guided area.
