Runs 40 and 41: clock tree levels rebuilt
=========================================

The tree of run 30 reached 5.19 ns of insertion and 1.21 ns of skew at the slow corner. Its worst sinks showed
where the time went below the test mux, which alone takes 1.28 ns:

.. code-block:: text

   1.278 ^ u_clocking.u_core_test_mux.u_cell/X (mux2_2)
   1.845 ^ clock_east_root/X (clkbuf_16)            4 loads over 2,694 um, 1.09 ns slew at the far column
   3.285 ^ clock_east_column_2/X (clkbuf_16)        4 loads over 2,029 um
   4.184 ^ clock_east_channel_10/X (clkbuf_16)      5 loads over 1,709 um
   5.225 ^ clock_east_leaf_3/X (clkbuf_8)           16 flops over 1,160 um

Three causes stood out. The upper levels drove long wires with clock buffers, whose two stages cost about twice
the delay of a clock inverter at 300 to 700 fF. Clustering by count alone gathered far-apart loads into one
cluster, so leaves and channels reached across the block. The delay targets then weakened the front ends' mains to
``clkbuf_4`` to follow the late east branch, which held the whole tree at the latest arrival. Timing repair also put
a buffer on the east hub's net, about 0.3 ns more.

The stage now builds the tree as follows (``flow/cts.tcl``):

* The test mux is ``mux2_8``, 0.1 ns faster than drive 2 even at its smallest load.
* The front ends get two inverting roots (``clkinv_8``), one for each half of the mains, and inverting mains.
* The east root is a buffer that drives a spine inverter at the top of the vertical channel west of the second
  macro column. A rib inverter stands at the spine in each horizontal channel, and segment, cluster and leaf
  inverters follow. The channels and the spine are found from the macros' positions.
* Each table gate moves to the centroid of its flops, and a buffer beside it drives them, since the gate's own
  output gave the flops about 0.2 ns of slew at the typical corner. An entry whose flops lie far apart gets two.
* Each SRAM clock buffer stands in the horizontal channel beside its pin. Placed at the pin, the legalizer had moved
  one 390 um away.
* Clusters may take a fifth more than the mean count, and the upper levels are split at the median.
* Delay targets pad early subtrees with clock delay cells, upper levels first (section 3.3 of "Reduction of clock
  skew with selected nets in high performance CMOS VLSI").
* The tree's nets are dont-touch through repair.

Run 40 is an earlier state of the same script on run 13's placement: mains split at the median, SRAM buffers
placed at their pins and no check of the upper delay cells. Run 41 is commit d319fbe on run 33's placement, the committed flow's, with the SRAM's run-time views. Both ran the
whole stage with 4 threads, and the clock report (``scripts/clock_report.tcl``) ran on the written DEF with wires
estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion ss / tt / ff (ns)
     - Source match ss / tt / ff (ns)
     - Skew ss / tt / ff (ns)
   * - 30, run 13's placement
     - 5.19 / 3.07 / 2.17
     - 0.005 / 0.004 / 0.003
     - 1.21 / 0.82 / 0.68
   * - 40, run 13's placement
     - 3.90 / 2.44 / 1.83
     - 0.005 / 0.004 / 0.003
     - 0.51 / 0.58 / 0.57
   * - commit a6e08d8 tree with nets kept from repair, run 33's placement
     - 4.45 / 2.83 / 2.13
     - 0.005 / 0.004 / 0.003
     - 1.32 / 1.01 / 0.84
   * - 41, run 33's placement
     - 3.74 / 2.24 / 1.65
     - 0.005 / 0.004 / 0.003
     - 0.53 / 0.47 / 0.46

The source paths stay matched because the two sides ahead of the OR are unchanged mirror images, so the two pin
nets needed no adjustment. Timing after repair, worst over the slow and fast corners on estimated wires:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup rate_a / rate_b / scan_shift (ns)
     - Hold, every mode (ns)
     - Hold buffers
   * - 30
     - 1.07 / 4.52 / 4.21
     - 0.09
     - about 1,800
   * - 40
     - 1.44 / 4.32 / 4.78
     - 0.10
     - 1,289
   * - 41
     - 1.81 / 4.87 / 4.34
     - 0.10
     - 988

What is left
------------

The slow corner still misses 3.5 ns by 0.24 ns. In run 41 the latest sinks are table flops in the free grid cell,
behind the second front root, whose net spans 1,386 um with 0.9 ns of slew at the far main:

.. code-block:: text

   1.303 ^ u_clocking.u_core_test_mux.u_cell/X (mux2_8)
   2.718 ^ clock_front_main_6/Y (clkinv_16)        root and main: 1.41 ns
   3.201 ^ clock_table2_cluster_9/X (clkbuf_16)
   3.560 ^ g_channel[2]...g_entry[56].u_gate.u_gate/GCLK (sdlclkp_4)
   3.925 ^ clock_table_leaf_0/X (clkbuf_8)

The east branch reaches 3.66 ns. Drive 16 for the front roots, larger mains (16 clusters each) and a hub for the
east were tried on the tree alone and gave 3.76 to 3.88 ns, so they were left out. The four mux cells take 1.30 ns
of the 3.5.

The clock-pin slew limit at the typical corner (0.15 ns) is not yet met: on run 41's tree 192 of 13,409 pins are
over it, up to 0.17 ns, all behind drive-8 leaf buffers. Four table entries (``g_entry[44]``, ``[94]``, ``[108]``
and ``[124]`` of channel 2 in run 13's placement) have flops spread over 580 to 660 um, and twelve over 300 um. The
placement should keep each entry's 16 flops together.

Not checked: no run was routed, so every figure rests on wires estimated from placement. The SRAM clock pins are
timed from the macro's typical-only model. The placement with a buffer on every switching port (commit 9b474eb)
had no placed database yet and was not tried.
