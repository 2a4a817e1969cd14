Hand-off views of run 79's layout
=================================

``make handoff`` and ``make check-handoff`` ran on the final database of run 79 (commit 32a453f), with the
hand-off targets of this branch and 4 threads. Nothing of the layout was rebuilt. The flow's stream-out did run
again, because its script is newer in a fresh checkout than the GDS, and it wrote the GDS from the same final DEF.
The views took a few minutes, and the check under one.

Parasitics
----------

The place-and-route tool's own extractor, given the kit's maximum RC rules and the same cut resistances as
sign-off, read 656.0 pF over all nets against sign-off's 624.7 pF, 4.6% more on the median net. The hand-off SPEF is
therefore extracted by OpenROAD from the final DEF, as sign-off extracts it, and the three files equal sign-off's
parasitics but for the header's date (``tools/logs/extraction_compare.txt``).

LEF
---

The tool's abstract writer obstructs the notch, on every layer with ``-bloat_occupied_layers`` and on the wells and
li1 by default. The LEF is written by ``scripts/block_abstract.py`` from the final DEF instead, and takes only the
pins' antenna figures from the tool's abstract. Both OpenROAD and the place-and-route tool read it with no warning:

.. code-block:: text

   check_handoff: 915 pins of build/handoff/isere_bam.lef compared with build/pd/main/final.def, 904 obstructions
   on 13 layers, notch at (0 0 729.1 728.96)

Timing models
-------------

A first comparison left out the SDC's derates in the small top and read the outputs up to 0.37 ns more slack than
flat timing at ss. The model's delay arcs carry no on-chip variation, while its setup and hold arcs do, so the top
now applies the mode's global derates as the chip would. The crossings' clock-to-clock bounds first dropped out of
the top along with the generated clock, and ``scan_in[0]`` then read 48 ns less slack than flat. The top now keeps
those bounds on the port clocks. With both fixed:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Before
     - After
   * - Outputs, model against flat, rate_a at ss
     - +0.19 to +0.37 ns
     - -0.052 to +0.000 ns
   * - ``scan_in[0]`` setup, rate_a at ss
     - -48.19 ns
     - +2.21 ns, left out (bounded without clock latency)
   * - Every compared slack, all models
     - 636 slacks more than 10 ps apart in rate_a at ss
     - -0.052 to +0.0033 ns

The reset pins and ``scan_in[0]`` in the rate modes stay outside the comparison, since their bound ignores clock
latency and a model cannot. Their flat figures are in the integration notes.

Constraints
-----------

The resolved SDCs time the layout as the project's constraints do. With derates, only port paths move (by up to
34 ps at tt in rate_a), because the budgets count from one register for every corner and its reconvergence credit
differs from that of the register chosen at each corner. Without derates every port is within 5.3 ps:

.. code-block:: text

   check_handoff: rate_a/ss_100C_1v60: worst setup and hold without derates +1.3921 and +0.4512 ns with the
   hand-off SDC, +1.3921 and +0.4512 ns with the project's constraints; with derates +0.6068 and +0.3950 against
   +0.6068 and +0.3950 ns; ports within 0.0043 ns (tdc_corr[6] setup)

Bad inputs
----------

``make check-handoff-test`` refuses each of its three bad inputs:

.. code-block:: text

   FAIL rate_a/ff_n40C_1v95: the model differs from the flat timing at 3616 slacks
   FAIL rate_a/ss_100C_1v60: adc_data[0] setup slack without derates +2.1107 ns with the hand-off SDC, +5.1150 ns
   with the project's constraints (3.0043 ns apart, at most 0.0060 ns allowed)
   FAIL pin tdc_code[300]: moved, LEF shape at (729.5 480.01 730.5 480.31), final DEF at (729.5 505.43 730.5
   505.73) um

Not checked
-----------

The hand-off GDS was not run through DRC or LVS again, and the LEF has not been used in a chip-level route. The
reason for the readout outputs' 52 ps in the models is not known beyond that it is the writer's own.
