Runs 10, 11, 12 and 14: variations kept out of the flow
=======================================================

Each run changed one thing on top of run 09 (5.6% of the die over capacity, total overflow 31,273).

======  =========================================================  ========  ==============  ===========
Run     Change                                                     Over cap  Total overflow  WNS rate_a
======  =========================================================  ========  ==============  ===========
10      channel density cap 55% instead of 40%                     11.4%     52,217          -1.09
11      drain held to the free cell's southeast corner             6.8%      32,369          -2.08
12      inner channels 0.34 and outer 0.16 of the spare height     12.0%     52,600          0.39
14      macro edges set to cut 1.27 um into the router's cells     6.7%      31,980          -0.41
======  =========================================================  ========  ==============  ===========

- Run 10 was to leave room for the east column's accumulators. The outer channel segments filled to about 50% with
  front-end logic again, and channel 2's accumulator still went beside the free cell.
- Run 11 brought the drain beside the accumulators, so that only the 35 readout wires ran east. The FIFO went where
  it was sent, but the readout and its controls then crowded the bottom channel and the vertical channel of row 1,
  and the inner channels did not clear.
- Run 12 made the inner channels worse (13,019 and 13,969 tracks over, against 7,851 and 11,196 in run 09): under
  the same cap the taller channels took more cells, and more wires crossed the macros' edges. The outer channels
  were nearly clear.
- Run 14 chose, among the track positions within 3.4 um, the macro height whose edges cut least into the router's
  6.9 um cells, since the data pins escape through the cell that an edge cuts. The worst spot dropped from 261% to
  250%, but the total rose, so the positions stay on the plain grid.
