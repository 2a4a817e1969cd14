Changes in metal
================

A change in metal gives a signed-off layout new logic from its spare cells and rewires it on a few metal and via
layers, while every cell of the base layers keeps its place. The scripts here make such a change on the final
database that make builds, check it and sign it off. The specification explains the method in "Changes in metal",
with release 1.2 as the example. That release's plan, patches and sign-off configuration are in its code commit
d8b469b. They left the tree once its change was part of the RTL, and no change is made until the next one is given.

What a change provides
----------------------

The next change sets these variables near the top of ``eco/eco.mk``, so that ``make signoff`` from a clean
checkout makes the change after the base layout and signs off both. On make's command line they serve for trials.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Variable
     - Content
   * - ``ECO_PLAN``
     - The plan, as described below.
   * - ``ECO_PATCHES``
     - Patches for ``patch -p1`` to the RTL, the model, the testbench and ``tests/reset_x_tb.sv``, which make applies
       to a copy under ``build/eco/src``. A change that keeps the function has none.
   * - ``ECO_CONFIG``
     - The change's sign-off configuration, one for each grade that it signs off, the first named
       ``isere_bam-eco``. Each includes the locked limits of its grade and reads ``build/eco/src/design.json``,
       ``build/eco/synth/isere_bam.v``, ``build/eco/pd/final.def`` and ``final.gds``. Its ``[frozen]`` table starts
       from ``build/pd/main/final.def`` and excepts only the plan's nets. Its goals allow no cell added, removed,
       moved or resized and at most the plan's count of nets rerouted. It keeps the unchanged units out of the
       mutants, and its faults are the bad inputs that name the change's own nets and spares (release 1.2 had three).
   * - ``ECO_LEAF``, ``ECO_LEAF_SINK``
     - For a new flop, the clock leaf net that it joins and the flop's clock pin, for ``make eco-leaf``.
   * - ``ECO_LAYERS``, ``ECO_MASKS``
     - The layers of the new wiring and the masks that may change. The defaults are met1 to met2, and mcon, met1,
       via and met2.

The change's front end (``make eco-sources eco-front``) also goes into ``.ci/run`` while the change is open.

The plan has one statement a line, and ``#`` starts a comment::

  cell FUNCTION SPARE MASTER PIN=NET ...   a spare cell takes a function, and each pin named joins NET
  move INSTANCE/PIN NET                    a pin of the base layout leaves its net and joins NET
  nets COUNT                               nets whose pins change, the only nets that the route may redo

NET is a net of the base layout by name, ``PIN@REGISTER`` for the net on a pin of a register (its name in the RTL),
``HI`` or ``LO`` for the tie cell of the spare's own group, or ``eco_NAME`` for a new net. INSTANCE is a cell by
name or a register. Pins that a line leaves out stay as the spare had them, with inputs on the group's low tie net.
Every name is resolved on the base layout before any pin moves.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``eco-sources``, ``eco-synth``, ``eco-equivalence``
     - The patched copy, its synthesis with the base settings, and that netlist against the patched RTL
   * - ``eco-cones``
     - Registers and outputs whose cones differ between the base netlist and the patched one
   * - ``eco-layout``
     - Edit by query (``edit.tcl``), route of the touched nets with every other wire held (``route.tcl``, with
       ``branch.py``), splice into the edited DEF (``splice.py``), database, netlist, parasitics and GDS
   * - ``eco-equivalence-final``
     - The changed layout's netlist against the patched RTL
   * - ``eco-check CHECK=...``, ``eco-handoff``
     - An own check of the base layout, or the hand-off views, on the changed design
   * - ``eco-masks``, ``check-spares-eco`` and their ``-test`` targets
     - The two GDS compared layer by layer, and every spare and pin against the plan, each with its bad inputs
   * - ``eco-leaf``, ``eco-paths``
     - The clock leaf that a new flop joins, and the slack of every changed path in both layouts
   * - ``eco-front``, ``eco-signoff``
     - The change's part of CI, and its part of ``make signoff``

Between changes
---------------

With no change given, ``make signoff`` runs ``make eco-unchanged``: the mask comparison and the spare check on the
final layout against itself, the spare check with the empty plan ``tests/cases/eco_no_change.txt``, and their bad
inputs. Both checks can also be run on any pair of layouts, for example::

  make eco-masks eco-masks-test MASKS_BASE_GDS=A.gds MASKS_ECO_GDS=B.gds
  make check-spares-eco check-spares-eco-test ECO_PLAN=PLAN SPARES_BASE_DEF=A.def SPARES_ECO_DEF=B.def
