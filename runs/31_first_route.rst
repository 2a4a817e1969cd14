Run 31: first route to GDS
==========================

The routing stages ran on the tree of run 30 (leaves of 28, the setting routed first), on the placement of run 13,
which still overflows in global routing. They ran as scripts with the settings of ``flow/backend.mk``, outside make,
because this folder holds no stamps of the earlier stages. Global and detailed routing used 8 threads, the rest 4.

Global routing with the placement's capacity cuts (met1 45%, met2 35%, met3 and met4 10%) and
``-allow_congestion`` left the same overflow as run 13:

.. code-block:: text

   met1   69.26%   21950        met3   65.24%   4748
   met2   54.12%    2969        met4   24.68%   1142
   [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 277% near (1462.8, 427.8) um

Antenna repair (``repair_antennas -ratio_margin 30``) found 269 violations and added 141 diodes and 75 repeaters.
The detailed router on met1 to met4 then closed in 13 minutes, far faster than the overflow suggested, and
``check_antennas`` found no violation. The placement of run 13 was made with the kit's SRAM LEF, so the macro inputs
carried no gate area (ANT-9312) and their nets were not checked. A rerun from a placement with the run-time LEF is
needed for that.

.. code-block:: text

   [WARNING DRT-9950] 525 violations lie between ports or fixed metal and a notch of the die, which counts as an
   obstruction (first: tdc_code[0]). No wire mends them.
   [WARNING DRT-9910] 525 violations are left after 6 rounds; this layout does not close.

Every one of the 525 markers is a TDC code or phase-correction pin on the notch's edges: each pin touches the notch
boundary along a sliver 0.002 um high (for example ``tdc_code[0]`` at (19.87, 720.80) on met2). This comes from the
pin placement, not from routing. The pins must start inside the die's outline.

Fill, the final DEF, the netlist and one SPEF from the platform's extraction rules took 9 s, and the KLayout merge
11 s, with no missing cell and no lost via. On extracted wires at the slow and fast corners, before the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement estimate)
     - Routed, extracted
   * - Setup WNS (ns)
     - 1.36
     - 0.00 TNS, no miss
   * - Hold WNS (ns)
     - 0.10
     - -0.09 (scan_out[2]), -0.06 (an accumulator slot flop)
   * - Max slew
     - met
     - 1.27 ns at the flops of one table gate, against 0.75 ns
   * - Router markers
     - not run
     - 525, all at notch pins
   * - Antenna violations
     - not run
     - 0 (macro pins unchecked)

The slew miss is a table gate (``g_entry[44]`` of channel 2) whose 16 flops lie far apart. Table gates drive their
flops without a buffer, so the tree stage should check the spread of each gate's flops and place the gate at their
centroid. The whole sign-off run on this layout is recorded in the table of runs.

The whole sign-off run on this layout (``signoff run signoff/isere_bam.toml --out build/signoff_full``, with the
final DEF and GDS linked into ``build/pd/main``) had reached the timing checks when this record was written, and
drc, lvs, power and ir had not yet reported:

.. code-block:: text

   PASS  lock design size bench structure grid macros coverage placement parasitics corners
   FAIL  antenna      25 nets break an antenna rule: _01550_ on met3 at g_channel[2].u_average.u_bank0.u_macro/csb0
                      (ratio 676.53, at most 400.00)
   FAIL  crossings    u_turn.state[1] (clk_a) to u_regport.u_paused_sync.meta (clk_reg), no [[crossing]] entry
   FAIL  electrical   slew/rate_a/ss_100C_1v60: 824 pins over; worst u_drain.entry_data[3][2]$_DFFE_PP_/SCE 4.251 ns
   FAIL  slack        hold/rate_a/ff_n40C_1v95: -0.033 ns, slot_q[4] to write_slot_q[4] of channel 1; 7 endpoints
   PASS  setup in every mode at every corner

The antenna misses are the macro pins that the kit's LEF hides, as expected above. The slew misses lie mostly on the
scan enable tree and its repair buffers in the drain, which the repair after the tree left over-long. The crossing
comes from the netlist of run 13, which predates the registered paused flag. The ECO stage was started on this
routed database and had not finished either.
