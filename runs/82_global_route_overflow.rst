Run 82: global route overflow of the clocked placement
======================================================

Global routing of run 79's clocked placement (commit 32a453f) ends with overflow in the router's congestion
table, and the router puts 2.6% of the die above what it expects detailed routing to fill. Detailed routing
then closes clean. We wanted to know where the overflow sits and whether the capacity cuts of the route stage
(met1 45%, met2 35%, met3 and met4 10%, in ``flow/route.tcl``) account for it.

Where it sits
-------------

The map below is run 79's ``congestion_clocked.rpt`` drawn over the placed design (``8_detail.def``) by
``scripts/congestion_picture.py``, the script behind ``make congestion-picture``, with the report named in place
of the default: 3,466 overflowing gcells, yellow at one track over and red at ten or more, SRAMs in blue.

.. image:: 82_congestion.png

Nearly all of it lies in the two horizontal channels between the SRAM rows of the middle and east columns, at
about y = 440 to 520 um and y = 930 to 1,010 um, where the accumulate and drain wiring of the banks runs along
the channel. met1 carries four fifths of it:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            223187        130086           58.29%             9 /  0 / 7520
   met2            253793        120559           47.50%             0 /  4 / 210
   met3            263550        155178           58.88%             1 /  0 / 1745
   met4            252366         54311           21.52%             0 /  1 / 29
   Total           992896        460134           46.34%            10 /  5 / 9504

The route log adds that 5,166 gcell edges exceed the adjusted capacity by 9,504 tracks and that every one of them
still has free tracks below the cut. Part way through, the router also put met3 and met4 on tracks closer than
the track grid, as it does on a die that it finds too full, which raised their capacity before the cuts from
283,194 and 202,538 to 315,730 and 302,211 tracks. The figures above include that.

With and without the cuts
-------------------------

Global routing alone was run again on ``9_scan_enable.odb`` in a scratch folder, with 4 threads, once with the
flow's cuts and once with every layer's cut set to 0. These runs loaded no timing, so the router's net order
differs slightly from the route stage's, which times nets by slack.

.. list-table::
   :header-rows: 1

   * - Global route
     - Overflow (tracks)
     - met1 usage
     - Die above the router's fill estimate
     - Tightest area (um)
     - Wire length (um)
   * - run 79, route stage, cuts
     - 9,504 (met1 7,520, met3 1,745)
     - 58.3%
     - 2.6%
     - (2194.2, 427.8) to (2221.8, 455.4), 124%
     - 4,229,838
   * - rerun, cuts
     - 9,299 (met1 7,350, met3 1,736)
     - 57.7%
     - 2.6%
     - (1476.6, 510.6) to (1504.2, 538.2), 131%
     - 4,235,444
   * - rerun, no cuts
     - 0
     - 32.2%
     - 3.1%
     - (1531.8, 993.6) to (1559.4, 1,021.2), 121%
     - 4,197,359

Without the cuts no layer overflows, and met1 is used to a third. The overflow count is therefore made by the
cuts alone. The die share above the fill estimate is a different figure: the router computes it from its own
model of what detailed routing can fill, whatever cuts are set, and it rises to 3.1% without them, because the
router then no longer spreads wires out of the two channels. It names the same channels in every run.

The detailed router
-------------------

The route stage's detailed routing started from the run 79 guides with 4,435 violations, most of them met1 shorts
and spacing in the first iteration, and had none by the fifth:

.. code-block:: text

   iteration       0     1     2     3     4     5     6
   violations   4435   925   439   146    77     0     0

   iteration 0 by layer   met1   met2   met3   met4
   Short                  2049    368    229     82
   Metal Spacing           947    211    154     20

The antenna rounds that follow and the ECO's routes also ended at 0, and sign-off's DRC found no marker.

Conclusion
----------

The overflow is explained by the cuts: it sits on met1 and met3 in the two inner horizontal channels of the
middle and east columns, it vanishes when the cuts are taken away, and the detailed router fills those channels
without a violation in five iterations. Nothing was relieved, because nothing was changed. The runs table keeps
the figure with the cuts, which remains a fair relative measure between placements.

What was not checked
--------------------

The first iteration's violations were not located, since the route writes only its final marker file, so we
can't say that they sat in the same channels. The rerun without cuts was not taken on to detailed routing, and no
picture was drawn for it, because it has no overflowing gcell to draw. The router's fill estimate was not
compared with the detailed route's track use in the tightest areas.
