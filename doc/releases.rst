Isere-BAM releases
==================

A release is a signed-off layout and the hand-off views built from it. Each one is built from a code commit, signed
off by a whole ``make signoff`` from a clean checkout with an empty build folder, and then released by
``signoff run signoff/isere_bam.toml --release`` on the same build, followed by ``make handoff`` and the hand-off
checks. The record commits after the code commit add only the runs' records and documents. Each release is also
tagged (``v1.0``, ``v1.1``) on its last record commit, but a tag may not travel with every copy of the repository,
so this page is the record. Any release can be rebuilt from its code commit, as `Rebuilding a release`_ gives.

.. list-table::
   :header-rows: 1

   * - Version
     - Code commit
     - Record commits
     - Sign-off run
     - Release run
     - Contents
   * - 1.0
     - 2901511
     - e02db89 (runs 107 and 108), f1da22f (release run), 4674863 (README; tag ``v1.0``)
     - run 108: SIGNOFF PASS, 30 checks, lock compared, every own check passing
     - SIGNOFF PASS, 31 checks, 10 of 10 faults, record 17 of 17; hand-off check passed
     - first signed-off layout
   * - 1.1
     - d54a26d
     - 867be4e (runs 109 to 111), 6f9ea15 (release run), 9ed3318 and a5b3802 (integration notes and specification; tag
       ``v1.1``)
     - run 111: SIGNOFF PASS, 30 checks, lock compared, 11 of 11 faults, every own check passing
     - SIGNOFF PASS, 31 checks, 14 of 14 faults, record 17 of 17; hand-off check and netlist check passed
     - spare cells in the base layers, hand-off netlists checked against the layout
   * - 1.2
     - d8b469b
     - 74d19e8 (runs 112 to 114), 432c948 (run 114's release run, which failed a release fault), 9bc8499 (run
       115, its release run and the hand-off checksums), and the commit after it that writes these names (tag
       ``v1.2``)
     - run 115: SIGNOFF PASS for 1.1 (30 checks, 11 of 11 faults) and for the change's configuration (31 checks),
       lock compared, every own check passing
     - SIGNOFF PASS, 32 checks, 3 of 3 faults of the change, record 17 of 17; hand-off check and netlist check
       passed on the change's views
     - STATUS write-one-to-clear and the sticky correction saturated bit, in metal alone on 1.1's base layers
   * - 2.0
     - e5bc864
     - 9cd1ad6 (run 128's figures), and the commit after it with the release runs, the records and the hand-off
       checksums
     - run 128: SIGNOFF PASS for ``signoff/isere_bam.toml`` (75 MHz, 30 checks, 11 of 11 faults) and for
       ``signoff/isere_bam_90.toml`` (90 MHz, 29 checks), lock compared, every own check passing at both grades
     - SIGNOFF PASS for both: 31 checks, 14 of 14 faults and record 17 of 17 at 75 MHz; 30 checks and record 17 of
       17 at 90 MHz; hand-off check and netlist check passed, and the timed rate switch at 90 MHz
     - release 1.2's STATUS change in the RTL, and a second grade, rate A at 90 MHz, on the same netlist and layout
   * - 2.1
     - a0725d5
     - ed895b6 (run 138's figures), 0423f4b (records of runs 138 and 139), 7cfa2a4 (release runs, hand-off
       checksums and README), and the commit after it that writes these names (tag ``v2.1``)
     - run 138: SIGNOFF PASS for ``signoff/isere_bam.toml`` (75 MHz, 30 checks, 11 of 11 faults) and for
       ``signoff/isere_bam_90.toml`` (90 MHz, 29 checks), lock compared, both power goals met, every own check
       passing at both grades
     - SIGNOFF PASS for both: 31 checks, 14 of 14 faults and record 17 of 17 at 75 MHz; 30 checks and record 17 of
       17 at 90 MHz; hand-off check and netlist check passed, and the timed rate switch at both grades
     - SRAM port clocks gated by their selects: workload power 98.85 mW at 75 MHz and 117.36 mW at 90 MHz, a fifth
       below 2.0, on the same outline, pins, pin order and port behaviour

In its code commit, release 1.2 is built by ``make signoff`` together with release 1.1, its sign-off configuration is
``signoff/isere_bam_eco.toml``, and its views come from ``make eco-handoff`` into ``build/eco/handoff``. Its
patches, plan and configuration left the head once release 2.0 took the change into its RTL. Code commit
25769b4 (run 114) was signed off first, but the release run on its build failed the release fault
``eco_extra_met3``: the fault's copy streamed the changed GDS out again over the planted shape. Commit d63ee01
plants that fault in the changed DEF instead, and d8b469b lets the delay-annotated rate switch run on the changed
layout; neither changes the layout, and run 115 gave the same final DEFs as run 114. Release 1.2 is released from
run 115. The record commit also adds ``scripts/compare_liberty.py``, which compares two releases' Liberty models
for the integration notes and is not part of the build.

Rebuilding a release
--------------------

Each release is rebuilt from its code commit in a worktree of its own, with an empty folder linked as ``build``, by
the commands that the commit's README gives. ``make signoff`` builds every stage to the GDS and runs the sign-off
and the own checks. The release run, the views and the hand-off checks follow on the same build, from the record
commit whose ``runs/signoff.csv`` holds the run's figures. Release 1.2's code commit already holds them, since run
115 gave the same figures as run 114.

Release 1.0::

  git worktree add ../isere_bam-1.0 2901511
  cd ../isere_bam-1.0
  ln -s /path/to/an/empty/folder build
  make signoff
  git checkout --detach e02db89
  signoff run signoff/isere_bam.toml --release
  make handoff
  make check-handoff check-handoff-test

Release 1.1::

  git worktree add ../isere_bam-1.1 d54a26d
  cd ../isere_bam-1.1
  ln -s /path/to/an/empty/folder build
  make signoff
  git checkout --detach 867be4e
  signoff run signoff/isere_bam.toml --release
  make handoff
  make check-handoff check-handoff-test check-netlist check-netlist-test

Release 1.2, whose ``make signoff`` also signs off release 1.1's layout::

  git worktree add ../isere_bam-1.2 d8b469b
  cd ../isere_bam-1.2
  ln -s /path/to/an/empty/folder build
  make signoff
  signoff run signoff/isere_bam_eco.toml --release
  make eco-handoff
  make eco-check CHECK=check-handoff
  make eco-check CHECK=check-netlist

Release 2.0, whose ``make signoff`` signs off both grades::

  git worktree add ../isere_bam-2.0 e5bc864
  cd ../isere_bam-2.0
  ln -s /path/to/an/empty/folder build
  make signoff SIGNOFF_FLAGS=--record
  git checkout --detach 9cd1ad6
  signoff run signoff/isere_bam.toml --release --out build/signoff/release-isere_bam
  signoff run signoff/isere_bam_90.toml --release --out build/signoff/release-isere_bam_90
  make -k rate-switch-timed rate-switch-timed-test GRADE=90
  make handoff
  make check-handoff check-handoff-test check-netlist check-netlist-test

``--record`` rewrites ``runs/signoff.csv`` in the worktree, so undo that change before checking out the record
commit. Release 2.0 was built this way twice, in runs 127 and 128, and the final DEF, the final GDS and the hand-off
GDS came out equal byte for byte.

Release 2.1, built and released the same way::

  git worktree add ../isere_bam-2.1 a0725d5
  cd ../isere_bam-2.1
  ln -s /path/to/an/empty/folder build
  make signoff SIGNOFF_FLAGS=--record
  git checkout runs/signoff.csv
  git checkout --detach ed895b6
  signoff run signoff/isere_bam.toml --release --out build/signoff/release-isere_bam
  signoff run signoff/isere_bam_90.toml --release --out build/signoff/release-isere_bam_90
  make handoff
  make check-handoff check-handoff-test check-netlist check-netlist-test
  make -k rate-switch-timed rate-switch-timed-test GRADE=90
  make -k rate-switch-timed rate-switch-timed-test GRADE=75

Release 2.1 was built twice from a0725d5, in runs 138 and 139, each from a clean checkout with an empty build
folder, and the final DEF, GDS and netlist came out equal byte for byte (GDS SHA-256 ``c6eba132...``). ``make handoff``
gave the same views in both builds apart from the three hand-off SPEFs, whose ``*DATE`` line holds the time of
writing and is the only line that differs.
Its record commits also change ``scripts/power_breakdown.py``, the report that splits the power by class and unit,
which is not part of the build.

Note that ``make -n signoff`` is not a dry run of the sign-off: make runs every recipe line that calls make again,
even with ``-n``, and the sign-off command stands on such a line. The dry runs below had a stub ahead of
``signoff`` on the PATH, which printed its command line and ran nothing.

The cheap steps of each rebuild were tried with the installed tools, each release from a checkout of its code commit
into an empty build folder, at four threads: releases 1.0 to 1.2 once before release 2.0, and all four again while
release 2.1 was built (2026-12-24). Every step tried passed both times. In the first try the netlists and placed
DEFs of 1.0 to 1.2 came out equal byte for byte to those of run 115's build. In the second, no build of those
releases was at hand to compare with: 1.0, 1.1 and 1.2 gave one and the same netlist (SHA-256 ``a87df0fb...``), as
they share their RTL, and release 2.0's netlist (``1d3b2c99...``) and placed DEF (``166edef6...``) came out equal
byte for byte to those of runs 127 and 128. The times are the second try's.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Step
     - 1.0 (2901511)
     - 1.1 (d54a26d)
     - 1.2 (d8b469b)
     - 2.0 (e5bc864)
   * - ``make -n signoff``, sign-off command stubbed (first try only)
     - ran to its end
     - ran to its end
     - ran to its end once ``make eco-sources`` had made the patched copy; before it, the dry run stopped at the
       own checks on the change, whose patched files did not exist yet
     - not tried
   * - ``make synth``
     - 9 s
     - 11 s
     - 8 s
     - 10 s, equal to runs 127 and 128
   * - ``signoff run signoff/isere_bam.toml --only design,bench``
     - PASS: design 14 of 14, bench 18 of 18, throughput 1, latency 8 cycles
     - PASS, the same figures
     - PASS, the same figures
     - PASS, the same figures; ``signoff/isere_bam_90.toml`` too
   * - ``make equivalence``
     - proved
     - proved
     - proved
     - proved
   * - ``make eco-sources eco-synth``, ``make eco-equivalence``
     -
     -
     - patches applied, proved
     -
   * - ``signoff run signoff/isere_bam_eco.toml --only design,bench``
     -
     -
     - PASS: design 14 of 14, bench 18 of 18
     -
   * - ``make place``
     - 23 s
     - 25 s
     - 32 s
     - 36 s, ``8_detail.def`` equal to runs 127 and 128

The rest was not tried for releases 1.0 to 2.0: the stages after placement (clock tree, routing, ECO and stream-out,
about 18 minutes in run 115), the whole ``make signoff`` with the sign-off run, the release run, ``make handoff``
and the hand-off checks. Sign-off's lock check was not run either. It compares the tree with the lock as it stands
at the rebuild, and for release 2.0 that lock holds release 1.2's testbench and model and the 90 MHz grade's limits,
which no release 1.x tree has, so that check is expected to fail on every old commit. The changed layout of release
1.2 was made again by the head's change stage instead, from run 115's base database and the plan of d8b469b, and
came out equal to run 115's changed DEF (:doc:`Isere-BAM verification <verification>`, "After the metal-only
change").

Hand-off checksums
------------------

SHA-256 of each view in ``build/handoff``, as ``make handoff`` writes them to ``build/handoff/SHA256SUMS`` (for
release 1.2, ``build/eco/handoff`` and ``make eco-handoff``). Up to release 1.2 the GDS held the time of its writing
in its library and cell headers, so its sum differed between builds of the same commit: the changed GDS of runs 114
and 115 differ in those date fields alone. From release 2.0 it carries fixed dates and repeats
(:doc:`Isere-BAM integration notes <integration>`, "Release 2.0").

Release 1.0 (run 108's build)::

  45af172d529f75a4aec449ddb3c670d761ac2566065bc54b457f99f3cc80e636  isere_bam.gds
  d3a04f23269687833ec7985c04a913fe50e0710f31d8c3e129da7b85f4c0f12f  isere_bam.lef
  357af745524a0100ef58ea8c2d0c3a23841f69423e6a13ab9ce70b7eff8870ae  isere_bam.pins
  682c706d941ba9562d402e48951d4b0a7a1ca6d2eb2fc2b7041e9081b979e482  isere_bam.v
  d39e7fefce7117603d019f4187fd288d94d168c2d027208d334333b0e89d83e4  isere_bam.pg.v
  e918ea6a4aaa20938b61bf91f8e677966e8fd07276239ae1789029702e330841  spef/isere_bam.ss_100C_1v60.spef
  dfab6e1230e8ff894fbc185bce9f67f0eafa5ded323c1814a09bfcac0a072f08  spef/isere_bam.tt_025C_1v80.spef
  1d2a7e3a74742c7dbcdcc4a2ce913816de1f1f6ef68141c85e2087639fe64833  spef/isere_bam.ff_n40C_1v95.spef
  ad0d54cc7173b996d66474b8591b8b3391a1493106207cb88c8d6f79ccdb0a06  sdc/isere_bam.rate_a.sdc
  a70164775e6bdb0869ccac22ff5f982067f53f326fa5aca175e915916fba705b  sdc/isere_bam.rate_b.sdc
  2271817cc1689c14246168cb829b57db87f5abc901a3453bc63451f55e0d7cda  sdc/isere_bam.scan_shift.sdc
  0f3448cad3e8b67b8795ce93b43d569c8db41dcf1c101fbcb7d18c38b3597b3a  sdc/isere_bam.scan_capture.sdc
  dd8a2df73379b057cf7e5665edf48a463227eddd8fdd32685e1de46c94a3170c  lib/isere_bam.rate_a.ss_100C_1v60.lib
  ba5095d6b96f6395acf3e65729d6d21bb8ad9f22960e99770fcb9e3f5d9c6dcf  lib/isere_bam.rate_b.ss_100C_1v60.lib
  1aef2baa150f80df2a8a84c258faf61b770f7fb4bbd4fb4eee752654ae4d0d3d  lib/isere_bam.rate_a.tt_025C_1v80.lib
  2ead29ff861e89452d4de9737ca90341dc8c45114a136f13c4c86b94a082764c  lib/isere_bam.rate_b.tt_025C_1v80.lib
  09e28b528b0466b7112929799104d4285ece3d8d01c10e57a0d99af969d62966  lib/isere_bam.rate_a.ff_n40C_1v95.lib
  fdc57203a049e0ff8cdac8b205eb202e97db74faddc1f42a75c94f7d30b4d13e  lib/isere_bam.rate_b.ff_n40C_1v95.lib
  03d27d45b26b11b2a42d44c2d7b8dd9fc07d9867cb19018c06b50073f0ecaff1  lib/isere_bam.scan_shift.ss_100C_1v60.lib
  fda04c07232e87b4aa14c1a2d830bf6e875c8c7e95fc79c17548062038422699  lib/isere_bam.scan_shift.ff_n40C_1v95.lib

Release 1.1 (run 111's build)::

  7e4c69c01508219ec3e98687c84385b80fd0c9efd6aaa5a05f5119a93a6c33a1  isere_bam.gds
  dcb35bd618ac8419a0d51aea4599b6548e9ad0274bc7c38830adfb7721f1cbbd  isere_bam.lef
  357af745524a0100ef58ea8c2d0c3a23841f69423e6a13ab9ce70b7eff8870ae  isere_bam.pins
  b9e2874eafb5ee5f7aebf1dfaf86e774b0991f2c440d582efbc8c2c75fcb9feb  isere_bam.v
  ad0908c282c0bc59c1c9394597e580d11728822ef879ed293dc74974a2daeac6  isere_bam.pg.v
  ba61dadb09489a3f806ec6af3ef43f05ab549318bed3d54d5eb2fa9e52e3fe1e  spef/isere_bam.ss_100C_1v60.spef
  4792c21e875e0d0ff682a358d19e80f940564a5d199c67af7edba077a615fc2b  spef/isere_bam.tt_025C_1v80.spef
  1700b32d24b2970686c6bc23643241192c26418f173dbd079e925e2473a45f82  spef/isere_bam.ff_n40C_1v95.spef
  bab979efa0751d0f2fbbfdad68c1278670d4778aa147e7e046149118cdc4f708  sdc/isere_bam.rate_a.sdc
  2af3c508668de4226870c6ee96c649fa6397e819eef55e935528b01e1be999aa  sdc/isere_bam.rate_b.sdc
  31e5cbe9103e1ce551a674e4d723abb85dbd8675a39362e410a9a457b85db241  sdc/isere_bam.scan_shift.sdc
  234867b53cb8c64e3d9d83c19b32f15f70654093e0c1b54dc0ed8708a9852849  sdc/isere_bam.scan_capture.sdc
  c52cd5a77439a2a09ac0eeae0b25a33537e58844c05844d93a0b9aa238b9f611  lib/isere_bam.rate_a.ss_100C_1v60.lib
  9766a42ad913690359052e55715c595d69910cc5d2f992fbe3a53e4b7d5d4b3c  lib/isere_bam.rate_b.ss_100C_1v60.lib
  f44843b6750793ff77ec9d10b0a9a7fce6d660e2cf9f89c951742b1f4431f115  lib/isere_bam.rate_a.tt_025C_1v80.lib
  958051b4f3fdb5725baf3b9e2b440532055e9ce3000566cebbea6f436d539fc8  lib/isere_bam.rate_b.tt_025C_1v80.lib
  66c9378135647365314a7b62805446400727ce82bd5741a6ab6cdd742d9f7c57  lib/isere_bam.rate_a.ff_n40C_1v95.lib
  2d17fdb873f9acca403971943f1649ef74088ebad7b213e2a0052690dba0df5a  lib/isere_bam.rate_b.ff_n40C_1v95.lib
  387015c21a2d497496b6e628930cec45a566105b81e86ae5fa8cae2cfccdac92  lib/isere_bam.scan_shift.ss_100C_1v60.lib
  ab08f7dc27a8f1c9a0444e9e0038eb4068d79670c8240f1d1985e2299c7904ac  lib/isere_bam.scan_shift.ff_n40C_1v95.lib

Release 1.2 (run 115's build)::

  c68651840b71bdcc86992aa21f991031357734efb0a7c21fff74afb1fbcf9670  isere_bam.gds
  dcb35bd618ac8419a0d51aea4599b6548e9ad0274bc7c38830adfb7721f1cbbd  isere_bam.lef
  357af745524a0100ef58ea8c2d0c3a23841f69423e6a13ab9ce70b7eff8870ae  isere_bam.pins
  b5cc5a2999e29564dff1f47a32e11beacf1203fafb7f618e651b715f2668defc  isere_bam.v
  3c4564caf6d4669a76d9413fc000a769de41eb232e525d8a68a66e96aced986a  isere_bam.pg.v
  20e4fb00d0c52e5a144e021fb5b05121e57dda67ff4175ea04c6dbc5ac91176b  spef/isere_bam.ss_100C_1v60.spef
  aafd09af115fdc14e466dcca01eee9815b1b693f9366a19b9751cd56ecf6e099  spef/isere_bam.tt_025C_1v80.spef
  dc84ae136d4eaf5914063b3c9397fcfbddc73c603f820ac711cef4cd0c8c1ed3  spef/isere_bam.ff_n40C_1v95.spef
  5894edb57c80e673445a9335beb958537940232529510fc638b78096322e1fa2  sdc/isere_bam.rate_a.sdc
  a4766c7c50cbe6b6e0e65fbd68895eee66bdd9351dd988d0692212f74b61449a  sdc/isere_bam.rate_b.sdc
  31e5cbe9103e1ce551a674e4d723abb85dbd8675a39362e410a9a457b85db241  sdc/isere_bam.scan_shift.sdc
  234867b53cb8c64e3d9d83c19b32f15f70654093e0c1b54dc0ed8708a9852849  sdc/isere_bam.scan_capture.sdc
  d36866b86ee90f3d6208f366fc1e996e80f3a53904116fb430577bb3beaf600a  lib/isere_bam.rate_a.ss_100C_1v60.lib
  6781ac24be5c5e5237f964762633dc41a2c6db8192e3f0b98adfe8d40948d59e  lib/isere_bam.rate_b.ss_100C_1v60.lib
  b173a6e9947baba9c12dc4e5f6924103b8f094f9c62ee14691fe192dcfefc594  lib/isere_bam.rate_a.tt_025C_1v80.lib
  a45f9dcdf2cd0829c0f3ac4353a5ccb558dff36910d79f7a85cf29e391b343f9  lib/isere_bam.rate_b.tt_025C_1v80.lib
  6b8892e7ebb3693d82310b473c08617c673d26f71ff2513e96926411f35f81f7  lib/isere_bam.rate_a.ff_n40C_1v95.lib
  a0b7811d603657eb9624b6e74e7e6e970b96868e6b173e13a5d88b914b3fade5  lib/isere_bam.rate_b.ff_n40C_1v95.lib
  1e87c601247950dad87991088ea0e0ddce7e18e436526af23bb853c95638b799  lib/isere_bam.scan_shift.ss_100C_1v60.lib
  4dc3d346368817bb3506bce183df9198ff68835c134dcebec551ebfa18fcfc94  lib/isere_bam.scan_shift.ff_n40C_1v95.lib

Release 2.0 (run 128's build)::

  8a911ed5d67a99edbb06f5842c563bdf82af0a612c9f9076dba5afdac106eb7f  isere_bam.gds
  b53d2dafb7d36cad5267c1ca1faee480a37bae53a861626bf0aaee5a246eb146  isere_bam.lef
  357af745524a0100ef58ea8c2d0c3a23841f69423e6a13ab9ce70b7eff8870ae  isere_bam.pins
  51f71ddf31f68cc46452d1b8103d4d9c0872e52e1d41cbb19eec74598ab1e6d9  isere_bam.v
  195e8729e810eb82a4844129e4438d1df278a16fb0890607e07bcad89a04d639  isere_bam.pg.v
  1f3cf22c47e5aab89df36e4c09f91bd738eac34ef9c3496d2889f23e96b99a9a  spef/isere_bam.ss_100C_1v60.spef
  e566bdd47eb7ba4f8e615198a2ef370b21947467db69a8d56abf79e6bd0c70c2  spef/isere_bam.tt_025C_1v80.spef
  f6e19ae448ca00c1369a85eb6a3763bb841f40c1f475889cc5de5b3df37ed2ab  spef/isere_bam.ff_n40C_1v95.spef
  5601fceda6adadcde0ccb720328ddb4e12ba10b189d2879aefe9ea2e9496b25d  sdc/isere_bam.rate_a.sdc
  02b112ab4d9baa035d9481f11726aea32fe7b883f63a65d04c31dece9f653e32  sdc/isere_bam.rate_b.sdc
  e4472704ca2c345f2a570eb160ee305bc11fcb5477e5ff24ea9413f1eb3e3667  sdc/isere_bam.scan_shift.sdc
  7bc623153968d7c7ad6f27cd8d6a9061dc4e2341ea3af964550439f99e825c81  sdc/isere_bam.scan_capture.sdc
  9b3551b535c3ce5b4aeaaae0af4ee37573701ae3aef2805a7ef684d491c9a14f  sdc/isere_bam_90.rate_a.sdc
  8d6e3b0df3f6aa3ed5422ba052e6666571a88f33cc138a058efa8ac54b23ff59  sdc/isere_bam_90.rate_b.sdc
  7b9721fe02d78a1e59a8e6ac4c4b80ee967dd8fbaf6de62a44b4bb544cffaae9  sdc/isere_bam_90.scan_shift.sdc
  804b185de72202edc4b4f9852d5deb78d6715086cf7184bdccb5f27b401812d2  sdc/isere_bam_90.scan_capture.sdc
  82290bca90402eac0d5dea5723fbe828bce5b830443c85ec683046a0b09d1ae5  lib/isere_bam.rate_a.ss_100C_1v60.lib
  088125f8b81543ce945fc0b9527babf119c05f16d000b6deea8b3c7ce3fc1b15  lib/isere_bam.rate_b.ss_100C_1v60.lib
  1b968e9a87a207251828f5c7777b575cfefc344e3ba9d434f4ab9e67e3cde6ab  lib/isere_bam.rate_a.tt_025C_1v80.lib
  cf844ccf19b07a6bbc13cfabd53b4702a1eb65cf415d5ab1cf3d60dad8b8db81  lib/isere_bam.rate_b.tt_025C_1v80.lib
  cf9a8974fed75807402ba8c7efe520c46314dd19a4518195de52bf1cddfb5479  lib/isere_bam.rate_a.ff_n40C_1v95.lib
  37a3b2ca88f01f09706c5116e310eba0f3104e842df9ba9b2f8c02c0610620b2  lib/isere_bam.rate_b.ff_n40C_1v95.lib
  b15e48c845ec40461e604c1c5daa4a9f8bf0a06e30041187d04f8a6706f9944f  lib/isere_bam.scan_shift.ss_100C_1v60.lib
  f81cf609f6988ebd940716fd1a68de0bd780f4e338a64502bfcc4ed058b54d0d  lib/isere_bam.scan_shift.ff_n40C_1v95.lib
  2071f4d6520bf2740a8f1e5c8466af8db830e420bdf4c13e04c7330190c17000  lib/isere_bam_90.rate_a.ss_100C_1v60.lib
  1d04a7d37e779928ff67d35d481412168fa2ab1d5546a108268c22649af0000f  lib/isere_bam_90.rate_b.ss_100C_1v60.lib
  b27d6189a8d8ccf39d668a6c6a169c5db72b0f3798b98afade50a800541637e5  lib/isere_bam_90.rate_a.tt_025C_1v80.lib
  aa0d2f2a745cbf3d807bb5debd278cf860faaa15031659c4b373990d8075beaa  lib/isere_bam_90.rate_b.tt_025C_1v80.lib
  3030eb5bc4e491cdcc46af9a7dd27d39b5b084024ba788820ef6b8fffadc981c  lib/isere_bam_90.rate_a.ff_n40C_1v95.lib
  afc22b0b58835a790dc3053da212898eaca900de2d1bbe824ee1bf43084dbece  lib/isere_bam_90.rate_b.ff_n40C_1v95.lib
  99329d0b543287033272805661472c9d7f6afc942c6e983992f152c1f6be7b3d  lib/isere_bam_90.scan_shift.ss_100C_1v60.lib
  f6ea3a6ac4aafb1e86c0b4677ba4af49828cad6ea8c4e8786ca0066488b718e1  lib/isere_bam_90.scan_shift.ff_n40C_1v95.lib

Release 2.1 (run 138's build)::

  d312412b0bf729ec3089a240593bcdc024069976a1db3e69a8c0c585c17b599a  isere_bam.gds
  6da64cdf6c33caa87695d1138cb1bfaed4f9f01397ba691ba46a304adcdd20d1  isere_bam.lef
  357af745524a0100ef58ea8c2d0c3a23841f69423e6a13ab9ce70b7eff8870ae  isere_bam.pins
  a3466d5911d257a59c608c0037e7ace9deca6f6033306b02b976b302bb8774fd  isere_bam.v
  0870d7b7c5a6e9e8de4007f66a33132d32751a4e2d28db3f500c7d05fdc00f6c  isere_bam.pg.v
  49dd519f81f3e812116eed28c3bfbf670300aeb3f59d6a97c4a63cc2e9d0e19c  spef/isere_bam.ss_100C_1v60.spef
  c1e50f23e4090ad6cbeb8131ee6a4080d1f1ebb6c1f689d4817f81ceee2ee9fd  spef/isere_bam.tt_025C_1v80.spef
  d9c111a15e3a401550065671a31d80bf1104172c91f1ccdce5fe8641d73807b0  spef/isere_bam.ff_n40C_1v95.spef
  d46fb2f9b35faa42f621675606642b525cb5ab308fbda99b1744ce6fc9f8ec01  sdc/isere_bam.rate_a.sdc
  5dfef55e500b085834829807c559482d11301d939004b01e76ff10b16083b986  sdc/isere_bam.rate_b.sdc
  412d2a179d5ce21c05461870af721500800e1c0097060e0f30d95c6f14e300b5  sdc/isere_bam.scan_shift.sdc
  f30890fc03b43e836328b722e08904b9a25c3b183c75294aecfe51ed569d3780  sdc/isere_bam.scan_capture.sdc
  9d27d18cfb541252dd43224a4d4c0de9e68fba689ceb15c4909a746985fc8b0d  sdc/isere_bam_90.rate_a.sdc
  e17256642e96ddbbc218e6f7b158101627219cde94c6e10dc828fa8572b38a4a  sdc/isere_bam_90.rate_b.sdc
  e25d72ea6d506cf101e8a9009af141436b6528e985c51e60aea6369736fb9302  sdc/isere_bam_90.scan_shift.sdc
  2d6653b82f8c176c6b5ae9ad7484f393ac8b02b5a67752ba145c7f281f2de02b  sdc/isere_bam_90.scan_capture.sdc
  f8a174e76e0f3888be56ab0e598ea6ec9d6123f72eff71dab8aec760ee160bf0  lib/isere_bam.rate_a.ss_100C_1v60.lib
  96a87297f25dfecc7f0f1d78e5c8b48d278d824b736fecd74fd1067e9763f5c0  lib/isere_bam.rate_b.ss_100C_1v60.lib
  b61d096bceabc7d40f845aa9b591726b3ea3fdc729d582eae215f1b1a53d3408  lib/isere_bam.rate_a.tt_025C_1v80.lib
  63ef63ed3320c6a1cae7f4807d70672bff952e7464ac3bd151627061be9aecc4  lib/isere_bam.rate_b.tt_025C_1v80.lib
  d16cfeda22480f6db4c254ed71e9fbc2a0263bc9f606d9529ff238568b949a7e  lib/isere_bam.rate_a.ff_n40C_1v95.lib
  eae220af8168719226e4dcec761a5b30654296afa54018990a3c7c232e3b9af9  lib/isere_bam.rate_b.ff_n40C_1v95.lib
  855b7a96d9446ada6a2e0fd4d7fa1b40fef9513054de08132b986e34743ee5b3  lib/isere_bam.scan_shift.ss_100C_1v60.lib
  0f7744a949e89caf9966d4eae345f567d72d8f1e6f8752313dd8cedc65f324de  lib/isere_bam.scan_shift.ff_n40C_1v95.lib
  0c378bf8fe4db62745e4cb1f2ae7ba8105dbbf282a8a86a86935091f521fbaf3  lib/isere_bam_90.rate_a.ss_100C_1v60.lib
  d32054ead2d7714719b419aee0110115f12fcb6d6ad65dff62d15a5ab91680f7  lib/isere_bam_90.rate_b.ss_100C_1v60.lib
  d840f340fb466c1869987cee9f19aa3b00b07e54188705b8bf959399732849c6  lib/isere_bam_90.rate_a.tt_025C_1v80.lib
  8be074685c430a8c6ccb917e39bc9fb3b492f1e214f77670d9fcde1b0543bf26  lib/isere_bam_90.rate_b.tt_025C_1v80.lib
  97467d076779450f1940a828697996ec4ffdf66a520b1c8b4fdb3a3d7238a8d8  lib/isere_bam_90.rate_a.ff_n40C_1v95.lib
  27d78a2bf911bdb1bb3a048277a25a4f16b0275a3f1551aa0bb5dc24140a4f45  lib/isere_bam_90.rate_b.ff_n40C_1v95.lib
  ba82c6d2e0217298341517c50f43958f100ddcb9d7871a805b6f8a5e4d1208c5  lib/isere_bam_90.scan_shift.ss_100C_1v60.lib
  a227695be166efafe81a47abc5fe1b87e2eab1dd00fbaf9eaa5a7b47b81e7a63  lib/isere_bam_90.scan_shift.ff_n40C_1v95.lib
