Runs 107 and 108, and release 1.0
=================================

Run 106 passed the sign-off command but not our hand-off check, and the release run on its layout failed for that
reason: the release plants the moved-pin fault in the hand-off check, whose command must pass without the fault.
This record gives the cause and the fix, runs 107 and 108 on the final code, and the release on run 108.

The hand-off check on run 106
-----------------------------

The check times every port through each Liberty model and flat on the routed database, and allows a model at most
5 ps more slack than flat timing. On run 106's layout three models missed on two outputs at ss:

.. code-block:: text

   FAIL rate_a/ss_100C_1v60: at_time[5] setup fall slack +6.0852 ns through the model, +6.0751 ns flat,
        0.0101 ns more (at most 0.005 ns allowed)
   FAIL rate_a/ss_100C_1v60: rd_data[27] setup fall slack +5.7392 ns through the model, +5.7297 ns flat,
        0.0095 ns more (at most 0.005 ns allowed)

The model writer samples each output at a few loads (the port net's own capacitance, then loads of the driving
cell's table up to its largest), and the timer interpolates linearly between them. Both ports were driven by one
inverting stage with a slow input edge at ss: ``at_time[5]`` by an ``inv_4`` with 0.657 ns at its input, and
``rd_data[27]`` by a ``clkinv_8`` with 0.694 ns. Such a driver's delay bends against its load, and the straight
line between the writer's first two points (0.34 pF apart for the ``clkinv_8``) misses the bend at the SDC's 20 fF.
The writer has no setting for its load points, and an attempt to add points from flat timing stopped because the
writer's own late arcs could not be reproduced within 0.5 ps (``tools/README.rst``).

Fix
---

The ECO gives every output whose driver is not a buffer a ``buf_8`` beside that driver (``flow/eco.tcl``, output
drivers), so that the port's load acts on a buffer's output stage, which does not see its input edge. It buffered
64 outputs. The step comes after the setup and hold repair and ahead of the slew rounds, so that the new nets get
their slew repair.

Runs 107 and 108
----------------

Both built their commit from a clean checkout with an empty build folder, 4 threads and 8 for routing; the flow
took 13 minutes to the GDS. Run 107 (commit bdc9365) passed every own check, but sign-off failed structure,
equivalence, gate simulation and the checks that read the netlist:

.. code-block:: text

   fail drivers: 62 nets with drivers that can fight not listed under [[allow]] what = "drivers": at_time[10], ...
   fail outputs: 62 of 141 outputs differ from the synthesised netlist: rd_last, rd_valid, reg_ack, ...
   SIGNOFF FAIL isere_bam (not signed off): 24 passed; failed: gatesim, equiv, rtl, structure, power, ir

The ECO had moved each buffered port to a new net and left its old net, which carries the port's name, on the
driver. The database was right, and so was the Verilog that our final-netlist simulations read, but sign-off's
reading of the layout joins a port to the net of its name, so the old driver and the new buffer both drove the
port. In run 108 (commit 2901511) the port keeps its net and the driver and any inner loads move to the new one.
The cells and their connections are the same, so the tree came out as in run 107.

.. code-block:: text

   SIGNOFF PASS isere_bam: 30 passed; not applicable: frozen, rebuilt, levels, record

==========================================  =============  =============
Figure                                      Run 106        Run 108
==========================================  =============  =============
Setup slack, sign-off (ns)                  +1.994         +1.186
Hold slack, sign-off (ns)                   +0.109         +0.109
Insertion delay at ss (ns)                  3.431          3.426
Source paths at ss (ns)                     0.025          0.021
Skew at ss (ns)                             0.349          0.349
Placed cells, routed                        40,106         40,176
Models against flat, most optimistic (ps)   +10.1          +2.3
Hand-off check                              failed         passed
==========================================  =============  =============

The worst setup slack is now an output path in rate A, ``u_turn.state[1]`` to ``rd_data[25]`` at +1.186 ns
against the port's 6.7 ns budget, which the buffers lengthened; between registers it stays at +1.979 ns. Every own
check passed on run 108: the floorplan, clock report, capture timing, final-netlist simulations and hand-off check,
each with its bad-input test.

Not checked
-----------

Our final-netlist simulations read the place-and-route tool's Verilog, while sign-off reads the layout itself, so
run 107's double drivers were seen by sign-off alone. No own check compares the two.

Release 1.0
-----------

The release ran on commit e02db89, which adds only the records of run 108 to its code commit, with run 108's
build: ``signoff run signoff/isere_bam.toml --release``, then ``make handoff``, ``make check-handoff`` and ``make
check-handoff-test``. The release plants the faults that run only at a release, among them the moved hand-off pin,
and compares the figures with ``runs/signoff.csv``.

.. code-block:: text

   PASS  faults       10 of 10 items passed, 44 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS isere_bam: 31 passed; not applicable: frozen, rebuilt, levels
   check_handoff: 915 pins of build/handoff/isere_bam.lef compared with build/pd/main/final.def,
        904 obstructions on 13 layers, notch at (0 0 729.1 728.96)
   check_handoff: PASS

``make handoff`` wrote the GDS, LEF, pin order, both netlists, SPEF for ss, tt and ff, the four mode SDCs and
the eight Liberty models, with their checksums in ``build/handoff/SHA256SUMS``. The README's figures were compared
with run 108's sign-off report and clock report, and the commit that holds this record is tagged v1.0.

Not checked at the release: the LEF in a chip-level route, and the Liberty models at output loads other than the
SDC's 20 fF (the integration notes give the sweep at 50 and 100 fF).
