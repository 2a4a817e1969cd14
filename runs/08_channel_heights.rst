Run 08: taller inner channels
=============================

Cause
-----

In run 03 the overflow sat in the two inner horizontal channels (9,406 tracks between rows 2 and 3, 6,879 between
rows 1 and 2) and much less in the outer ones (3,000 at the bottom, 1,160 at the top). An inner channel meets the
data edges of two macro rows, an outer one those of one row, and the arrival-time pins and the readout pins also
sat at inner mouths.

Fix
---

The spare height (192.4 um) is shared 2:3:3:2 instead of equally: outer channels of 38.5 um and inner channels of
57.7 um. The readout pins moved to the bottom mouth and the slot to the top mouth, so that the inner channels carry
only the arrival times of channels 2 and 3 from the east edge.

Result
------

=========================  ========  ========
Figure                     Run 03    Run 08
=========================  ========  ========
Die over capacity          6.8%      5.7%
Total overflow             30,001    31,729
Tracks over 115%           10,768    15,242
Worst spot                 282%      278%
Worst setup slack, rate_a  -0.27     -0.43
=========================  ========  ========

Less of the die is over capacity. The outer channels hold little overflow (1,404 tracks at the bottom, 486 at the
top) and the vertical channel of row 1 is clear, but the inner channel segments of column 2 still overflow along
their whole length. They carry the data buses between the
accumulators beside the free grid cell and the macros of columns 2 and 3.
