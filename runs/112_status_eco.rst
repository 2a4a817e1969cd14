Runs 112 to 115: release 1.2 in metal
=====================================

Release 1.2 makes STATUS write-one-to-clear and adds the sticky correction saturated bit, in metal alone on release
1.1's final database, with 11 of its spare cells (the specification, "Changes in metal"). Run 112 was the first
changed layout, run 113 the layout after the plan's review, and runs 114 and 115 the whole ``make signoff`` of both
releases from a clean checkout; run 115 is the one that release 1.2 is released from.

Run 112: first plan
-------------------

The plan (``eco/plan.txt``) was derived from the changed cones and proved at once: the equivalence check found the
changed layout's netlist equal to the patched RTL. The stage stripped all 28 touched nets and routed them again on
met1 to met3 with every other wire held as special wiring. The sign-off command's layout checks (22 of them, DRC and
LVS included) passed, setup +0.925 ns and hold +0.120 ns as in run 111. The review of the plan then showed that the
copy still ran release 1.1's bench, that eight masks (mcon to met4) had changed where four would do, and that two
clear paths lost more than the 1.0 ns fix allowance (:doc:`../doc/design_review`, "Release 1.2 in metal").

Run 113: the review's fixes
---------------------------

The model and bench patches came in, and the route keeps to met1 and met2. Nets with wiring above met2 keep all of
it and gain branches from their nearest old pin. Getting there took four tries, each read from its report:

- Branches started from the pin with the held via in place found no access (``DRT-0073``) on every pin of
  ``_20467_``. Leaving the held via and met1 out opened the pins, but other nets then routed into that space and
  shorted once the old wiring was spliced back (extraction: ``Net eco_saturated touches metal of another net``).
- With the branch's starting wiring taken from the held net, the router's own and sign-off's routing checks found
  cut and metal spacing faults where a branch's via stood beside the old one (9 markers on four nets).
- ``net5373`` then read as partly unextracted, because its branch met the old met2 in the middle of a segment; the
  extractor joins wires only at their points. The splice now splits segments there.

After that the change's sign-off passed 31 checks with only its record missing, and the mask comparison showed
mcon, met1, via and met2 alone changed.

Run 114: release 1.2 signed off
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on code commit 25769b4 from a clean checkout with an empty build folder
built release 1.1 again (the same final DEF as run 111), signed it off, ran its own checks, made the change and
signed that off::

  SIGNOFF PASS isere_bam: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS isere_bam-eco: 31 passed; not applicable: rebuilt, levels, record

Every own check passed on both, each with its bad-input test. The change's figures beside run 111's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 111 (release 1.1)
     - Run 114 (release 1.2)
   * - Setup, worst (rate_a, ss)
     - +0.925 ns
     - +0.925 ns
   * - Hold, worst
     - +0.120 ns
     - +0.120 ns
   * - Insertion ss / tt / ff
     - 3.331 / 1.861 / 1.287 ns
     - 3.331 / 1.861 / 1.287 ns
   * - Skew ss / tt / ff, source match
     - 0.328 / 0.161 / 0.130, 0.009 ns
     - the same
   * - Power (workload)
     - 122.12 mW
     - 122.14 mW
   * - IR drop
     - 0.07%
     - 0.07%
   * - Frozen: cells added, removed, moved, resized; nets rerouted
     - 
     - 0, 0, 0, 0; 28 (the plan's 28)
   * - Masks changed (``make eco-masks``)
     - 
     - mcon, met1, via, met2
   * - Spares left (``make check-spares-eco``)
     - 57 groups complete, 191.9 um
     - 55 complete, 202.7 um (6 cells beyond 200 um, reported)

No figure moved beyond noise. The clock leaf ``clock_front_leaf_1198031`` gained the flop 8.7 um from its
``clkbuf_16`` and 4.2 fF of load, its driver's output came 4.8 ps later at ss, and the tree's figures stay as
reported. ``make eco-paths`` gave the changed paths: the new flop's data path +3.266 ns at ss, the read of bit 5
+2.108 ns (0.940 ns lost), and the clears of bits 0 and 2 +6.303 and +6.136 ns, which lose 1.279 and 1.274 ns,
over the 1.0 ns allowance, as the specification records. Hold on every changed path is at least 0.254 ns.

Not run in run 114: the delay-annotated rate switch on the changed netlist. Not run in any: the placed-design
checks, since placement is release 1.1's.

Release run after run 114
-------------------------

``signoff run signoff/isere_bam_eco.toml --release`` on run 114's build passed 31 checks and compared the record (17
of 17), but failed one release fault: in the copy of ``eco_extra_met3``, which planted a met3 shape in the changed
GDS, ``make eco-masks`` passed. Its log shows why: in the copy, ``make`` streamed release 1.1's GDS out again,
copied the layer map into the change's folder again and streamed the changed GDS out again from its DEF, so the
planted shape was overwritten before the comparison (the copy's file dates made the GDS look older than their
inputs; which input was not traced). The fault now plants one met3 wire on the net ``eco_saturated`` in the changed DEF
(``tests/cases/eco_extra_met3.sed``), so the GDS that make streams from it carries the wire whether make rebuilds the
stream-out or not; on run 114's build ``make eco-masks`` then failed with ``met3 FAIL changed`` and passed again once
the DEF was put back. ``make eco-masks-test`` keeps its own bad input (a shape added to the GDS).

The same commit range made the delay-annotated rate switch a setting of the changed design's checks, so that ``make
-k eco-check CHECK=rate-switch-timed`` runs it with the changed DEF and the change's sign-off extraction. On run
114's build it passed at ss and ff.

Run 115: release 1.2 released
-----------------------------

``make signoff SIGNOFF_FLAGS=--record`` on code commit d8b469b from a clean checkout with an empty build folder gave
the same final DEFs as run 114 (release 1.1's and the change's, byte for byte), the same figures in
``runs/signoff.csv`` (the file came out unchanged) and the same own-check results::

  SIGNOFF PASS isere_bam: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS isere_bam-eco: 31 passed; not applicable: rebuilt, levels, record

Every own check passed on both, each with its bad-input test; the figures of the table above hold for run 115.

On run 115's build, ``signoff run signoff/isere_bam_eco.toml --release`` passed::

  PASS  faults       3 of 3 items passed, 452 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS isere_bam-eco: 32 passed; not applicable: rebuilt, levels

``make eco-handoff`` then wrote the views (checksums in the releases page), and ``make eco-check`` ran
``check-handoff`` (PASS, 915 LEF pins against the changed DEF) and ``check-netlist`` (PASS, both netlists, 40,825
instances and 42,684 nets) on them. ``make -k eco-check CHECK=rate-switch-timed`` passed at ss and ff (50 switches,
shortest pulse 6.032 and 6.529 ns, each no shorter than clk_a alone gave, every cell annotated), and its bad input,
the ungated mux with the fast corner's delays, failed as it must (a high phase of 0.641 ns at the mux output).

The change's views against release 1.1's (run 111): the LEF, the pin order and the scan-mode SDCs are the same
files; the rate A and rate B SDCs keep every budget and name another clk_core reference register (4 ps early at
ss where the old one was 4 ps late); every entry of the eight Liberty models is within 0.5 ps of release 1.1's
(``scripts/compare_liberty.py``). The integration notes give this to the chip.
