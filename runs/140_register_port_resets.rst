Runs 140 to 142: the register port across a core reset, and the loop after a paused turn error
==============================================================================================

Release 2.1's RTL had three faults, each seen at the ports in simulation. A core register read returned 0x0000 when
a core reset came while the core's acknowledge crossed back to clk_reg, because the reset cleared the read data
before clk_reg took it. A CAL_DATA write was lost when the core reset came in the core cycle after the acknowledge,
because the entry's gated clock takes the write one edge after the acknowledge rose, and the reset cleared the
write stage in between. And after a rate-switch pause that an early marker ended, the first turn after the resume
subtracted D below TRACK_SLOT, because the stop cleared the turn start and the tracking loop looked at the error tag
only together with a start. The bench's three new tests (the verification notes, "Register port and tracking across
resets and pauses") fail on release 2.1's RTL and pass on the mended RTL.

The mends
---------

* The core side of the register handshake keeps its request synchronizer and acknowledge on the chip reset, which
  has a new synchronizer in clk_core (``u_clocking.u_core_chip_reset_sync``), and the read data has no reset and
  changes only as the acknowledge rises. A core reset after the core has done an access leaves the acknowledge up
  and the data unchanged until clk_reg has taken them, and the core no longer performs that access again. The
  crossing waiver of ``u_regs.core_rdata`` in both configurations now gives that as its reason.
* A CAL_DATA write waits two core edges before its acknowledge, so the acknowledge rises one edge after the entry
  took the data. The write stage's entry and data lost their reset, so a reset can't put zero into an entry.
* The tracking loop holds a turn error that comes without a turn start until the next start, and that turn then
  subtracts the late value in every slot. The model pauses at an early or late marker as the RTL does, and its
  STATUS bit 3 reads 0 while the core is stopped, so the bench no longer masks that bit.

Synthesis gives 33,769 cells against 33,607, and the layout flow and constraints are unchanged.

Run 140: release 2.1 on this machine
------------------------------------

Run 140 ran ``make signoff`` on release 2.1's last commit 783f71f from a clean checkout with an empty build folder,
on a machine that replaced the one of runs 138 and 139, in 83 minutes. Both configurations gave SIGNOFF PASS and
every own check passed with its bad input. The final GDS equals run 138's byte for byte (SHA-256 ``c6eba132...``),
so the tools on this machine repeat release 2.1.

Runs 141 and 142: the new layout
--------------------------------

Run 141 built code commit 213caaf (the RTL mends, the bench before its new tests) with ``make signoff``. Both
configurations passed every check but ``record``, which compared the new layout's figures with run 138's
(``setup_slack_ns`` 1.3854 against 2.2366, ``excepted_endpoints`` 7,262 against 7,458), and every own check passed.

Run 142 ran ``make signoff SIGNOFF_FLAGS=--record`` on code commit f7971b5 (the mends with the bench's new tests
and the model's changes) from a clean checkout with an empty build folder (75 minutes). Both configurations gave
SIGNOFF PASS, with every check that applies (30 at 75 MHz, 29 at 90 MHz, 11 of 11 faults at 75 MHz, the power goals
among the goals), and every own check passed with its bad input at both grades. Its final DEF, GDS (SHA-256
``f8caa568...``) and netlist equal run 141's byte for byte. The record commit da42097 holds its
``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS isere_bam: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS isere_bam_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  coverage     3 of 3 items passed, 131 s
   PASS  mutants      2 of 2 items passed, 660 s

==========================================  =====================  =====================  =====================
Figure                                      75 MHz, run 142        90 MHz, run 142        Run 138 (75 / 90)
==========================================  =====================  =====================  =====================
Workload power (goal 108.0 / 129.5 mW)      98.70 mW               116.93 mW              98.85 / 117.36 mW
Clock, sequential, combinational            13.85, 19.30, 13.41    16.60, 22.92, 15.39    13.77, 19.38, 13.10
Worst setup slack at ss                     +1.385 ns              +0.397 ns              +2.237 / +0.818 ns
Worst hold slack (ff)                       +0.119 ns              +0.119 ns              +0.109 ns
Static IR drop                              0.053%                 0.063%                 0.053 / 0.063%
Standard-cell area                          592,508 um2            592,508 um2            589,872 um2
==========================================  =====================  =====================  =====================

The worst setup path at 75 MHz is the reset pin in scan shift, where the test mux passes ``core_rst_n`` straight to
every flop: it reaches channel 3's bank read register ``read_last_q`` at 10.03 ns through the test mux and 35
buffers, against the 11.111 ns bound (1.385 ns left; 2.651 ns on release 2.1's layout in run 140). In rate A at 75
MHz the worst is ``rd_data[29]`` at +1.510 ns. At 90 MHz it is ``rd_data[29]`` at +0.397 ns, from the slot counter's
state through the drain's valid to the port, then the core reset's release into the same read register (recovery,
+0.424 ns). Neither path runs through a register that the mends changed, and we read the loss as the placement of
the changed netlist (not traced further). Run 128 closed the 90 MHz grade with 0.403 ns. Sign-off's RTL check leaves
258 of 38,461 compare points of the front ends' sample lanes on 20,000 random cycles, as in earlier runs.

``make clock-report`` (both grades give the same tree figures):

======  ===============  ===============  ============  ==========
Corner  From clk_a (ns)  From clk_b (ns)  Source match  Skew (ns)
======  ===============  ===============  ============  ==========
ss      3.396            3.392            0.004         0.370
tt      1.939            1.935            0.003         0.212
ff      1.351            1.348            0.003         0.180
======  ===============  ===============  ============  ==========

The insertion keeps 104 ps of the 3.5 ns limit at ss (122 ps in run 138), so the aim of 0.1 ns still holds.

The other own checks:

* ``make duty-cycle``: met at every corner and both grades; the shortest low phase at the SRAM clock pins at ss is
  4.424 ns at 90 MHz and 5.535 ns at 75 MHz against 1.393 ns needed, 8.908 ns with clk_b, and 4.476 ns at the 528
  gate latches at 90 MHz; no falling-edge register on clk_core.
* ``make capture-timing``: met at every corner; setup +1.461 ns at ss (the reset pin), hold +0.129 ns at ff
  (+0.293 ns across the trees).
* ``make rate-switch`` and ``rate-switch-final`` at both grades: 50 switches, shortest clk_core pulse 6.667 ns at
  75 MHz and 5.556 ns at 90 MHz, 52 frames matched.
* ``make reset-x`` and ``reset-x-final``: 15,638 samples, none unknown; ``make scan-shift`` and
  ``scan-shift-final``: 16 chains of 783 to 787 flops.
* ``make check-spares``: 67 groups, 940 cells, farthest logic cell 174.3 um from a whole group;
  ``make check-spare-clocks``: 66 groups and domains, farthest spare flop 140.7 um from an ungated leaf.
* ``make check-handoff`` and ``make check-netlist``: passed at both grades (42,911 instances); the models read
  -11.2 to +2.9 ps against flat timing.
* ``make memory-gates``: 200,856 edges a port, 96,548 words read back.

After the sign-off, ``make -k rate-switch-timed`` on run 142's build passed at ss and ff at both grades, 50
switches and 52 frames each, with no phase shorter than clk_a gave alone:

=======  ===============================  ===============================
Grade    Shortest phase at the far leaf,  Shortest phase at the far leaf,
         ss (ns)                          ff (ns)
=======  ===============================  ===============================
90 MHz   4.940                            5.442
75 MHz   6.051                            6.553
=======  ===============================  ===============================

Its bad input (``make -k rate-switch-timed-test``, the ungated mux) was refused at both grades
(``RATE_SWITCH FAIL: 2 failures, 3 frames compared``). Not run: the release runs (``signoff run --release``) and the
hand-off checksums of a release, since this layout is not released.
