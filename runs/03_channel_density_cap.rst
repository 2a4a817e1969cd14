Run 03: density cap in the horizontal channels
==============================================

Cause
-----

In run 02 the channel segments above and below the macros held 58% to 72% cells, and most of them belonged to the
front ends, whose region (northwest square and free grid cell) was at 49% to 57%. Those cells pull their nets
along the channels.

Fix
---

Every channel segment above or below a macro gets a placement blockage with a density cap of 40% for global
placement. The segments beside the free grid cell belong to the front ends and stay uncapped. The legalizer takes a
capped blockage as a hard one and would push the channel logic out (it failed with 3,250 taps under blockages in a
first try), so the caps are removed right after global placement.

Result
------

=========================  ===============  ==============
Figure                     Run 02           Run 03
=========================  ===============  ==============
Die over capacity          18.5%            6.8%
Total overflow             77,372           30,001
Horizontal / vertical      45,315 / 16,496  25,642 / 3,225
Channel segment density    58-72%           25-33%
Worst setup slack, rate_a  -2.68            -0.27
GR wirelength (um)         5,050,992        4,458,794
=========================  ===============  ==============

The placer now gathers the accumulators of channels 0, 2 and 3, the period unit and part of the drain at the east
side of the free grid cell. The overflow that is left lies in the inner channels of column 2, which carry the data
buses between that cluster and the macros of columns 2 and 3, and in the vertical channel of row 1.
