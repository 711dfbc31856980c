.. ===========================================================================
.. release.rst
.. Releases 1.0 to 1.9: what they are, how they were run, what they leave open
.. ===========================================================================

=========================================
Amiensel-XPI releases 1.0 to 1.9
=========================================

1. Release
==========

Release 1.0 of Amiensel-XPI is commit ``5d85d23`` of this repository
(``5d85d239dd651537a776f710838d9bcdd5114daf``). Its RTL is that frozen at
commit ``d6d3f73`` (specification, section 7.4); the commits after the freeze
changed no RTL file, only the flow, the scripts, the benches and tests, the
records and the views.
Later commits add this note and the release runs' records. Of the files
that a build reads, commit ``ae74df9`` changed only the GDS and SPEF writers'
time fields (section 3), and the commits after it change the clock tree,
global route and ECO stages for release 1.1 (section 7). Release 1.0 is
built from ``5d85d23``, or from ``ae74df9`` with the digests of section 4.

Chip integration receives, for the partition ``xpi_part`` and the top
``xpi_top``, what ``make handoff`` writes to ``build/handoff``: GDS, LEF
abstract, Liberty at the slow, typical and fast corners (each written in an
OpenROAD session of its own corner), the final netlist, SPEF at each corner,
and the SDC of the functional and shift modes at each corner, with a
manifest of each file's size and SHA-256 digest and the commit it was built
from. The LEF, Liberty and SDC views are committed under ``views/`` (``make
handoff-views``), and sign-off's rebuilt check holds them equal to the
rebuilt ones. How to use them is in the integration notes
(``doc/integration.rst``).

2. Release run R1
=================

Run R1 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``5d85d23`` beside the working checkout, with an empty build folder, on
2026-12-23. It built the partition at 8 threads and the top at 12, the counts
of the runs of record, and took 72 minutes. The following table gives its
results.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
``xpi_part`` sign-off, release bars    SIGNOFF PASS, 31 checks (frozen, levels
                                       and faults not applicable); setup
                                       +0.139 ns, hold +0.070 ns, IR 0.40%
``xpi_top`` sign-off, release bars     SIGNOFF PASS, 32 checks (frozen and
                                       faults not applicable); setup +0.230 ns
                                       at slow, hold +0.075 ns at fast, IR 0.82%,
                                       clock pin slew 68.0 ps
Flat timing, func and shift            pass at slow and fast; func slow setup
                                       +0.016 ns, hold +0.076 ns
``clk_smp`` skew across the hierarchy  0.681 ns at slow, 0.301 ns at fast (0.7)
Outline geometry                       partition 54.1% routed (53 +/- 3),
                                       channels 40.32 um, die 5.002:1
Grid current density                   28.5% and 36.0% of the limit (70%)
Clock trunks                           pass, 62 runs over 15 um, none off
Scan flush                             pass, 20 chains, 11,537 flops
Four-state simulation                  pass, RTL and both final netlists
Hand-off and abstract read-back        31 files with their manifest; the top's
                                       abstract placed as a macro, 296 pins
=====================================  ===========================================

The partition of R1 is identical to that of run W4 (equal ``final.def`` and
``final.v``), and its top to that of run W6 (equal ``final.def``), both made
in the working build folder. ``bash .ci/run`` passed its 19 steps on a clean
clone of ``5d85d23`` with an empty HOME. Short excerpts of R1's reports are
in ``runs/reports/``.

3. Rebuilds R2 and R3
=====================

Commit ``ae74df9`` writes each GDS without timestamps (``flow/stream.py``
sets KLayout's ``gds2_write_timestamps`` off, so the library and structure
records carry zero dates) and each SPEF with the fixed line ``*DATE "Thu Jan
01 00:00:00 1970"`` (``flow/extract.tcl`` replaces the extractor's one date
line and stops if there is not exactly one). The manifest's header says so.
R1's GDS and SPEF had carried their write time, so their digests identified
one build and not the release. No other file that a build reads changed
between ``5d85d23`` and ``ae74df9``.

Run R2 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``ae74df9`` with an empty build folder. It read SIGNOFF PASS at both levels
with every figure of R1, passed every own check and ``make handoff``, and
ran the kit's extra DRC rules (section 5). Run R3 built both levels and
``make handoff`` from a second clean clone of the same commit and an empty
build folder, at the same time as R2. Every one of the 30 files of the
manifest came out of R2 and R3 byte for byte equal, and so did the two
manifests. Both netlists equal R1's digests, and each GDS has R1's size.

4. Digests of the large views
=============================

The GDS, netlists and SPEF are not committed. ``make handoff`` builds them,
and the manifests of R2 and R3 (``build/handoff/manifest.tsv``, tree clean)
gave these sizes and digests.

==================================  ============  ================================================================
File                                Bytes         SHA-256
==================================  ============  ================================================================
``xpi_part/xpi_part.gds``           25,734,656    78f5da4b5899f10a26ba1e747207a13a2f75577636bcaa4435a41f843bc4437f
``xpi_part/xpi_part.v``             2,784,128     9429a8643e4c5466cc6213a83e393ffbf252786917875ce57a1b32a8b5ac5c15
``xpi_part/xpi_part_slow.spef``     21,515,342    7d3f0dcb66ca13d7f840c95798c3279b5074fece4435e2c55f41cc15dfc4207a
``xpi_part/xpi_part_typical.spef``  21,515,341    c377bbcc8025e68d681a98f76b82e2c35743ab52ad5d95fbf63bfce1baa4447c
``xpi_part/xpi_part_fast.spef``     21,515,342    e13000cbe75c9c521ff14e9cef49d112a49453a29dd7d9a710187593e583e753
``xpi_top/xpi_top.gds``             72,073,278    826fa5acd8c13279b749bd6e96af9c16f5d5659ceeef6237e07e3c1065f1f439
``xpi_top/xpi_top.v``               4,211,763     6bec7d392393de823383589a96e0db1a7be94912dc43c32d1d3e5115da691ec8
``xpi_top/xpi_top_slow.spef``       33,954,242    5c4b50a99a8c11b051baf24ab521bc5114bef88700c18c68ba1a07630797abdc
``xpi_top/xpi_top_typical.spef``    33,954,241    61db983ffc59599687094a496eb438a2528f17f5dc71e176a7772750ab78518c
``xpi_top/xpi_top_fast.spef``       33,954,242    4be156fb34849ccb61086718c6138a78b4d969f6a8d0c060ff644fc9d0cb61a1
==================================  ============  ================================================================

5. The kit's extra DRC rules
============================

Sign-off's release bars leave the kit's extra rules out for a level of over
10,000 cells, and the top's configuration leaves them out of every run.
``make drc-extra`` runs ``signoff run --only drc`` on each level's final GDS
with the kit's main and extra rules, from a copy of the level's
configuration that differs only in ``extra_rules = true``, and a release run
takes it as a step. The following table gives its runs on R2's GDS files,
the ones in the table of section 4.

==========  ==========================  =======  =========  ===========  =================
Run         GDS                         Rules    Markers    Time         SHA-256 read
==========  ==========================  =======  =========  ===========  =================
D1          ``xpi_part/final.gds``      862      0          598 s        78f5da4b...c4437f
D2          ``xpi_top/final.gds``       862      0          4,184 s      826fa5ac...39f439
==========  ==========================  =======  =========  ===========  =================

6. Open items and weaknesses
============================

Nothing is open in ``signoff/pending``. The following stand, found by the
runs, the tests or by reading, and are not sign-off misses:

- The top's worst data slew at slow is 0.5989 ns against the limit of 0.6 ns,
  on the input of the repair buffer ``place10674``.
- The skew across the hierarchy is 0.681 ns against 0.7 ns at slow, and the
  top's balance is set on the placement estimate at the slow corner only.
- The global router's choice of a riser column west of the margin's supply
  pair was not explained; the flow moves the guide after it instead.
- The top's IR figure holds every TopMetal2 strap at the supply over its
  full length; the drop along the straps to a chip's feed points is not
  computed.
- The design is over the plan's 85,000 placed cells (specification,
  section 6), as the README's table gives for run W4.
- Three of the top's mutants survive the sign-off benches in R1
  (``mutants.csv`` of its sign-off), and the top passes its mutant bars
  (93.3% and 95%). Bit 25 and bit 29 of a counter's increment stuck at 0
  need 2^25 and 2^29 counts, far past a bench run; the counter bench outside
  sign-off (``tb/bench_runs.py counter``, in CI) catches both. The table
  write-enable ``u_arbiter.sram_write[0]`` stuck at 1 cannot be seen: every
  access that is not a write is a read with both bit masks low, which the
  kit's model treats as a write-through that stores nothing (Amiensel-XPI test cases,
  section 7).
- No flow run has built ``LANES`` = 2; the top bench runs it outside
  sign-off.
- The flow's fast-corner hold report uses the slow role's derates, which is
  pessimistic.
- The extra-rule runs D1 and D2 did not run the kit's density rules, since
  the GDS holds no fill; a chip's fill and its density check are left to
  integration.

7. Release 1.1
==============

Release 1.1 of Amiensel-XPI is commit ``63eae91`` of this repository
(``63eae9136d45c9faf189b6921c60cad0da968315``), a power recovery of release 1.0 at
unchanged function, ports, clock periods, port budgets and margins. No RTL
file changed after release 1.0; the locked benches and cases are those of
1.0. The changes are in the flow (power recovery record, sections 6 to 8,
and specification, section 8.2):

- the partition's tree builder takes a root of ``sg13g2_buf_4`` in place of
  ``sg13g2_buf_16`` (``cts_tree_root_buffer``), while its trunk root and
  the top's tree stay as at 1.0 but for the ECO's repairs below;
- the partition's antenna repair may leave global-route overflow to
  detailed routing;
- the ECO repairs an input port's net over its slew limit, a buffer that
  needs more than one drive step and a clock net whose sinks see over
  0.20 ns of slew at slow, keeps a setup margin of 0.04 ns at the top, and
  runs up to four rounds while a round leaves a pin over its limit;
- no table SRAM clock pin may stand ahead of the partitions' window;
- a release run starts each level's extra DRC in the background once its
  GDS is built.

Run R4 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``63eae91`` beside the working checkout, with an empty build folder, on
2026-12-24. It built the partition at 8 threads and the top at 12 and took
114 minutes, the extra DRC of both levels included. The following table
gives its results.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
``xpi_part`` sign-off, release bars    SIGNOFF PASS, 31 checks (frozen, levels
                                       and faults not applicable); setup
                                       +0.145 ns, hold +0.063 ns, IR 0.30%,
                                       power 73.14 mW
``xpi_top`` sign-off, release bars     SIGNOFF PASS, 32 checks (frozen and
                                       faults not applicable); setup +0.252 ns
                                       at slow, hold +0.073 ns at fast, IR 0.81%,
                                       clock pin slew 125.3 ps, worst data slew
                                       0.5936 ns, design power 309.10 mW
Flat timing, func and shift            pass at slow and fast; func slow setup
                                       +0.019 ns, hold +0.100 ns; func fast
                                       hold +0.042 ns
``clk_smp`` skew across the hierarchy  0.616 ns at slow, 0.276 ns at fast (0.7)
Outline geometry                       partition 52.2% routed (53 +/- 3),
                                       channels 40.32 um, die 5.002:1
Grid current density                   27.1% and 36.2% of the limit (70%)
Clock trunks                           pass, 53 runs over 15 um at the top
Scan flush                             pass, 20 chains, 11,537 flops
Four-state simulation                  pass, RTL and the final netlists
Hand-off and abstract read-back        30 files with their manifest; the top's
                                       abstract placed as a macro, 296 pins
Extra DRC rules, both GDS files        0 failed items (table below)
=====================================  ===========================================

Sign-off's ``rebuilt`` check held R4's LEF, Liberty and SDC views of both
levels equal to those committed from run W13, and its ``record`` check held
R4's figures equal to W13's rows of ``runs/signoff.csv``. The top's ECO ran
three rounds from the Makefile (2, 1 and 0 pins over their limits after
each), as W13's had by hand. A probe on R4's views, F2, timed the flat
design at slow with sign-off's cell Liberty: setup +0.231 ns (a partition
path), hold +0.169 ns and skew 0.606 ns, against +0.019 ns, +0.100 ns and
0.616 ns with the flow's.

The kit's extra DRC rules on R4's GDS files:

==========  ==========================  =======  =========  ===========  =================
Run         GDS                         Rules    Markers    Time         SHA-256 read
==========  ==========================  =======  =========  ===========  =================
D3          ``xpi_part/final.gds``      862      0          576 s        1a835fff...5820cc
D4          ``xpi_top/final.gds``       862      0          4,011 s      de184418...f834ac
==========  ==========================  =======  =========  ===========  =================

The manifest of R4 (``build/handoff/manifest.tsv``) gave these sizes and
digests of the views that are not committed:

==================================  ============  ================================================================
File                                Bytes         SHA-256
==================================  ============  ================================================================
``xpi_part/xpi_part.gds``           25,734,272    1a835fff49469ad5f623f527c69372dab937a20d0cd16713c4cf1b5d815820cc
``xpi_part/xpi_part.v``             2,820,060     29dafdb4bee0fea06beb11f3779650475fce3b0e47e25ff5c1eb12d0d35c7c3d
``xpi_part/xpi_part_slow.spef``     21,488,143    e34991e9072c196483072ecfc88ced6910a8b442d5b926a0e89f8df809347fa4
``xpi_part/xpi_part_typical.spef``  21,488,142    bcadf3339dd744ec3b4bafd415b2400303e4fa5e5d64ce55afe52a94a306b5da
``xpi_part/xpi_part_fast.spef``     21,488,143    bf6be7977d839c607c643484657fac6d6e6270b05c2787f01ab1657851121a42
``xpi_top/xpi_top.gds``             72,526,490    de1844186e80957d3057481d025fd2fd66567c16f8cfad1dc80577b822f834ac
``xpi_top/xpi_top.v``               4,313,622     906ce417588ab0e051d279d4d6dfb0dacb2c47807ca8d4de246002a0c81719cf
``xpi_top/xpi_top_slow.spef``       34,391,268    a2d1ca3eba059dcf80e5c655c0b7aa7c473cfac0c32d221f0290f8c4a24c6d8f
``xpi_top/xpi_top_typical.spef``    34,391,267    02db33c02e6d8a2b57d224b3b6ac623681ac1dbb26a550c910abdc13cb9a2c1c
``xpi_top/xpi_top_fast.spef``       34,391,268    462b7b3edf8e5b8a5430d5e498ebee77910f19a4a326685400cb8ccf1cd5c79a
==================================  ============  ================================================================

Power, latency and clock cells beside release 1.0 (sign-off's power check,
test workload, mode func, typical corner; latency from
``scripts/clock_window.tcl`` at slow with sign-off's SPEF; clock cells from
``scripts/power_breakdown.py``):

=====================================  ========================  ========================
Figure                                 1.0 (R1, ``5d85d23``)     1.1 (R4, ``63eae91``)
=====================================  ========================  ========================
Design power on the workload           334.31 mW                 309.10 mW
``xpi_part``, own run                  79.49 mW                  73.14 mW
``xpi_part`` clock group               17.63 mW                  11.30 mW
``xpi_top``'s own logic (clock)        16.36 mW (9.28)           16.55 mW (9.49)
``xpi_part`` sinks at slow             1.831 to 2.063 ns         1.905 to 2.184 ns
``xpi_top`` registers at slow          3.932 to 4.518 ns         4.002 to 4.503 ns
Clock cells, ``xpi_part``              1,309                     1,451
Clock cells, ``xpi_top``'s own         2,640                     2,916
Flat setup, func slow (held)           +0.016 ns                 +0.019 ns
Skew across the hierarchy (held)       0.681 ns                  0.616 ns
Top's worst data slew (held)           0.5989 ns                 0.5936 ns
=====================================  ========================  ========================

Short excerpts of R4's reports and its power breakdown by part are in
``runs/reports/release_1_1/``.

Open items and weaknesses of 1.1 (``signoff/pending`` is empty). Of
section 6, the top's worst data slew and the skew across the hierarchy are
now 0.5936 ns and 0.616 ns (above); every other item there stands for 1.1,
since the flow changes of 1.1 touch none of them (the three surviving
mutants were read again in R4's sign-off, which gives 93.3% and 95% as at
1.0). Besides these:

- Power: 309.10 mW against the bar of 300.0 mW, 7.5% off 1.0's 334.31 mW
  where 10% was asked, after four flow attempts (specification,
  section 8.2). What limits it is the partition's clock group: its two
  levels of tree buffers (``sg13g2_buf_4`` and ``sg13g2_buf_8``, 658 cells,
  7.67 mW) and the flow's 461 leaf delay buffers (2.43 mW), with the SRAMs
  (32.40 mW) and the registers (16.76 mW) fixed by the workload. The
  smaller balance buffer and the smaller top root that would have reached
  300 mW (runs W7 and C7) broke the skew across the hierarchy. The top's
  own logic draws 16.55 mW against 1.0's 16.36 mW: its balance follows the
  partitions' later window with 294 more leaf delay buffers.
- Sign-off's timing reads the installed flow's platform copy of the cell
  Liberty (revision 0.1.3), while the flow, the ECO and the own flat check
  read long-life copies of the kit's own files (revision 0.1.4). The flat
  check is the pessimistic of the two on the paths that set it (probe F1 on
  run E1: +0.200 ns on the lane path with sign-off's library against
  +0.006 ns with the flow's); the difference between the revisions was not
  analysed cell by cell. Release 1.2 closes this item: its sign-off reads
  the flow's files (section 8).
- Flat hold at fast is +0.042 ns against 1.0's +0.049 ns, and the
  partition's hold +0.063 ns against +0.070 ns; both are above 0 and
  neither is a held figure of the job.
- The top's clock pin slew at typical is 125.3 ps against 1.0's 68.0 ps,
  within 150 ps.
- Run W13's third ECO round on the top was run by hand before the rule of
  ``910b5b5`` ran it; R4 ran it from the Makefile.

8. Release 1.2
==============

Release 1.2 of Amiensel-XPI is commit ``c43c42e`` of this repository
(``c43c42e1ff4b724bd3f4cf20e4a9a96af2b40040``). It is release 1.1's layout with two changes and no change
of function. The RTL, the benches and their cases are those of 1.1.

- Sign-off reads, at every corner, the cell and SRAM Liberty that the flow,
  the ECO, the flat check and the partition's views read: the long-life
  copies of the installed kit's files (revision 0.1.4 of the cell library)
  in place of the installed flow's platform copy (revision 0.1.3). Each
  configuration names them by a second ``[[corner]]`` entry for each locked
  corner and a ``lib`` for each SRAM (integration notes, section 12).
- Both levels carry spare cells for metal-only changes, placed by the new
  stage ``spare`` in the fill of the routed and repaired database, with
  their tie nets routed incrementally (specification, section 9). Sign-off's
  ``[frozen]`` check holds placement, clock tree, pins, outline and ports
  against the repaired database, with the spares excepted. The spare check
  (``make check-spares``) and the inventory view
  (``views/LEVEL/LEVEL_spares.csv``) are new.

On the flow's library nothing failed on release 1.1's layout (run L1,
``runs/spares.rst``), so no closure changed: the partition's sign-off
setup at slow reads +0.019 ns there against +0.145 ns on the older library,
and the top's +0.041 ns against +0.252 ns. The partition's flow is 1.1's up
to its ECO, and the top's flow reads the partition's views of its repaired
database, before the spares, so that it too is 1.1's up to its own spare
stage.

Run R5 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``c43c42e`` beside the working checkout, with an empty build folder, on
2026-12-24. It built the partition at 8 threads and the top at 12 and took
156 minutes, the extra DRC of both levels included. The partition's
repaired database came out byte for byte equal to release 1.1's final one
(its DEF and SPEF against R4's), and so did the top's, so the spare stage is
the only change to either layout. The following table gives its results.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
``xpi_part`` sign-off, release bars    SIGNOFF PASS, 32 checks (levels and
                                       faults not applicable), frozen among them;
                                       setup +0.018 ns, hold +0.054 ns, IR 0.27%,
                                       power 73.94 mW
``xpi_top`` sign-off, release bars     SIGNOFF PASS, 33 checks (faults not
                                       applicable), frozen among them; setup
                                       +0.040 ns at slow, hold +0.041 ns at fast,
                                       IR 0.80%, clock pin slew 125.2 ps, worst
                                       data slew 0.5949 ns, design power
                                       312.51 mW
Flat timing, func and shift            pass at slow and fast; func slow setup
                                       +0.018 ns, hold +0.102 ns; func fast
                                       hold +0.041 ns
``clk_smp`` skew across the hierarchy  0.618 ns at slow, 0.277 ns at fast (0.7)
Outline geometry                       partition 53.6% routed with the spares
                                       (53 +/- 3), channels 40.32 um, die 5.002:1
Grid current density                   27.1% and 36.5% of the limit (70%)
Clock trunks                           pass, 52 runs over 15 um at the top
Scan flush                             pass, 20 chains, 11,537 flops
Four-state simulation                  pass, RTL and the final netlists
Spare check and its self-test          pass at both levels; each planted fault
                                       fails
Liberty lists                          every timing and power step read the
                                       long-life copies (integration notes,
                                       section 12)
Hand-off and abstract read-back        32 files with their manifest,
                                       the two spare inventories among them; the
                                       top's abstract placed as a macro, 296 pins
Extra DRC rules, both GDS files        0 failed items (table below)
=====================================  ===========================================

Sign-off's ``rebuilt`` check held R5's views and spare inventories equal to
those committed from run X4, and its ``record`` check held R5's figures to
X4's rows of ``runs/signoff.csv``. R5's final databases, GDS and views
came out equal to X4's. No ``[[allow]]`` entry was needed for the spares:
the structure check passed with their unloaded outputs and tied inputs.

The kit's extra DRC rules on R5's GDS files:

==========  ==========================  =======  =========  ===========  =================
Run         GDS                         Rules    Markers    Time         SHA-256 read
==========  ==========================  =======  =========  ===========  =================
D5          ``xpi_part/final.gds``      862      0          794 s        df1490f5...9cde1ae
D6          ``xpi_top/final.gds``       862      0          4,721 s      42e26525...2a2c6e
==========  ==========================  =======  =========  ===========  =================

The manifest of R5 (``build/handoff/manifest.tsv``) gave these sizes and
digests of the views that are not committed:

==================================  ============  ================================================================
File                                Bytes         SHA-256
==================================  ============  ================================================================
``xpi_part/xpi_part.gds``           26,059,958    df1490f5004a587c1971c5312f9cf1f6424d5cff53a235d94bd2674649cde1ae
``xpi_part/xpi_part.v``             2,882,428     4ba1173cabd1ccc5226931b16d467ff5030e945284837deaed94e114f526681f
``xpi_part/xpi_part_slow.spef``     21,788,658    b430b62f206b5e0f9bea723ec755192ce5da1a26e9e31997472797de2998f388
``xpi_part/xpi_part_typical.spef``  21,788,657    e8ae19c20be3891c118fc509c2989f5712253975083b9da68d09efe6cbba4e09
``xpi_part/xpi_part_fast.spef``     21,788,658    00a56f7d2264b5327c99961f93b249550a8d0c28fc69da0bbd6525d89edd0b7e
``xpi_top/xpi_top.gds``             73,566,886    42e265250d63b1967e496217922dbd66e8bd05e31f6981fa723e81287e2a2c6e
``xpi_top/xpi_top.v``               4,450,569     7af6ba10c1de5253aae92a6144a6b99e8205c4f80dc4b34b6fbf07e19b759c7f
``xpi_top/xpi_top_slow.spef``       35,018,021    d4170ed70cacc82fa0f902d0face977de8aa6ab65d838a1313d14fd381f26048
``xpi_top/xpi_top_typical.spef``    35,018,020    ae1a52e6fe99195af3d06f9f3d49d4842db95cf8ae64b0f7587395c12f6cec68
``xpi_top/xpi_top_fast.spef``       35,018,021    0b5b6d0d617cec76d9a7c9e4819c7eb2cedeb00d5115906eeb6dfc5a6f8e141c
==================================  ============  ================================================================

Short excerpts of R5's reports, its power breakdown by part and the Liberty
lists of R4, L1 and R5 are in ``runs/reports/release_1_2/``.

Open items and weaknesses of 1.2 (``signoff/pending`` is empty). The items
of sections 6 and 7 stand, with the top's worst data slew now 0.5949 ns and
the skew across the hierarchy 0.618 ns, and the library item closed. Besides
these:

- The spares take 3.0% of the partition's own cells and 4.7% of the top's,
  over the plan's 1% to 2%: the 150 um pitch sets the count (specification,
  section 9.6).
- The pitch is not met in the partition's SRAM channels (426 of their 736
  cells lie beyond it, the farthest 239 um) nor in the top's outer stream
  bays (84 port buffers). A group placed in the south channel ahead of
  detailed placement took the partition's global route to 110 overflows
  (run X1), so these rows are left out of the check and counted.
- Of the design review's findings on the plan (section 2), R27 (no setup
  margin on the update's last stage, 0.105 ns), R31 (the outer bays) and
  R32 (the change's effect on the clock leaves) stay open. No trial metal
  change was made, so the timing and antennas of change (a)'s new runs are
  not measured.
- The top is implemented on the partition's views of its repaired database,
  before the spares; sign-off, the top's own views and the flat check read
  the final views, which differ by at most 7 ps (integration notes,
  section 13).
- The power bar of 1.1 (300.0 mW) stays missed: 312.51 mW on the flow's
  library, where 1.1 read 309.10 mW on the older one and 312.44 mW on the
  flow's.

9. Release 1.3
==============

Release 1.3 of Amiensel-XPI is commit ``b1e4b32`` of this repository
(``b1e4b32420a49a1ba736b734e11cb2d1daa3ce0b``). It adds a per-stream adaptation hold: CONTROL bits
12:9 hold each partition's taps while the others adapt (interface, section
4). The change is made on release 1.2's layout in metal and via masks only,
from 1.2's spare cells (specification, section 9.7). The partition is 1.2's
byte for byte, and the top's base layers, placement, fill, pins and
outline are 1.2's.

- The top's RTL changes in its register file and its ``cfg_adapt``
  outputs alone (specification, section 7.4). The top's bench gains the
  hold tests in its ``regs`` run with the case ``top_hold``, and every line
  of 1.2's bench stays as it was.
- The top's flow builds 1.2's base from 1.2's top function
  (``rtl/release_1_2``) through its spare stage, which now writes
  ``build/xpi_top/base.odb``. The new stage ``metal_eco``
  (``flow/metal_eco.tcl``) applies the patch table
  ``eco/xpi_top_patch.csv`` to it and writes the top's final database.
- Sign-off's ``[frozen]`` at the top runs against the base and keeps
  ``base_layers``, ``placement``, ``pins``, ``outline``, ``ports`` and
  ``clock_tree``, with the layers TopMetal1, TopVia1, TopMetal2 and
  TopVia2. Its ``files.synth`` is the netlist of the current RTL
  (``build/xpi_top/patch/synth.v``), so ``equiv`` and ``rtl`` judge the
  patched layout against the new function.
- New hand-off views of the top: the mask list, the scan chain report and
  order (integration notes, section 14). The spare inventory marks the used
  spares.

The masks that 1.3 makes again are those of the layers that differ from
1.2's GDS in the mask list (``views/xpi_top/xpi_top_masks.csv`` at ``b1e4b32``): Metal1 to
Metal5 and Via1 to Via4. Every base layer, and TopVia1, TopMetal1, TopVia2
and TopMetal2, is as in 1.2. The change uses 76 spares (table below). Of the
top's 1,217 spares, 1,141 are left, and 1,125 own cells lost a full group
within 150 um because a group gave up the last cell of a kind; the spare
check lists them.

=====================================  ======  ======================================
Kind                                   Used    Where
=====================================  ======  ======================================
``sg13g2_sdfrbpq_1``                   4       control group and CONTROL bit 8 group
``sg13g2_mux2_1``                      4       control group and CONTROL bit 8 group
``sg13g2_buf_8``                       17      bridge groups, runs, pin group 1, read
                                               select, table write data bit 38
``sg13g2_buf_2``                       5       four pin groups, scan enable
``sg13g2_nor2_1``                      5       four pin groups, read select
``sg13g2_inv_1``, ``sg13g2_inv_4``     8, 1    pin groups, read-back, read select
``sg13g2_a21oi_1``                     4       bridge groups (read-back)
``sg13g2_antennanp``                   28      run ends, pins and repeater inputs
=====================================  ======  ======================================

Run R6 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``b1e4b32`` beside the working checkout, with an empty build folder, on
2026-12-25. It built the partition at 8 threads and the top at 12 and took
151 minutes, the extra DRC of both levels included. Its partition
came out byte for byte as release 1.2's: the final GDS, netlist and SPEF
have R5's digests (table below), and the LEF, timing models, constraints
and spare inventory equal the views committed at ``c43c42e``. The top's
base (``build/xpi_top/base.odb``, SHA-256 ``eb8104a1...5a9fd4``) equals
release 1.2's final top database, and its GDS (``base.gds``,
``42e26525...2a2c6e``) equals R5's final top GDS. The stage ``metal_eco``
read 171 pin changes, used 76 spares, created 48 nets, rerouted 118 nets
with the clock trunks among them, and left 0 antenna and 0 routing
violations, with each of the 189,349 cells as in the base. Its final
database (``ec12f0d0...de8780a``) equals that of the working run X5. The
following table gives its results.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
Patch table and its self-test          the table equals its generator's plan; a
                                       table with one row changed fails
``xpi_part`` sign-off, release bars    SIGNOFF PASS, 32 checks (levels and
                                       faults not applicable), frozen among them;
                                       setup +0.018 ns, hold +0.054 ns, IR 0.27%,
                                       power 73.94 mW
``xpi_top`` sign-off, release bars     SIGNOFF PASS, 33 checks (faults not
                                       applicable); frozen against the base with
                                       0 changes to base layers, placement, pins,
                                       outline, ports, clock tree (4 excepted
                                       flops) and TopMetal1, TopVia1, TopMetal2,
                                       TopVia2, 146 nets rerouted; equiv 2,733
                                       and rtl 2,761 registers proved against the
                                       new RTL; setup +0.042 ns at slow, hold
                                       +0.042 ns at fast, shift setup +0.274 ns
                                       at slow, IR 0.80%, clock pin slew
                                       127.4 ps, worst data slew 0.5959 ns,
                                       design power 312.54 mW
Top's bench, hold tests                ``+test=regs +then=hold`` passes on the RTL
                                       (bench) and on the synthesized and final
                                       netlists (gatesim, 24 of 24)
Flat timing, func and shift            pass at slow and fast; func slow setup
                                       +0.018 ns, hold +0.110 ns; func fast
                                       hold +0.042 ns; shift slow setup
                                       +0.274 ns
``clk_smp`` skew across the hierarchy  0.613 ns at slow, 0.277 ns at fast (0.7),
                                       over 11,503 sinks (1.2: 11,499)
Outline geometry                       partition 53.6% (53 +/- 3), channels
                                       40.32 um, die 5.002:1
Grid current density                   27.1% and 36.5% of the limit (70%)
Clock trunks                           pass, 52 runs over 15 um at the top
Scan flush                             pass, 20 chains, 11,541 flops (1.2:
                                       11,537); the top's chain 0 holds 889
Four-state simulation                  pass, RTL and the final netlists
Spare check and its self-test          pass at both levels; each planted fault
                                       fails; at the top 171 table rows, 76
                                       spares used, 1,125 own cells listed as
                                       losing their full group
Mask list and its self-test            Metal1 to Metal5 and Via1 to Via4 differ
                                       from 1.2's GDS, no base layer; a planted
                                       Activ rectangle, a moved cell and a
                                       missing GDS fail, a planted Metal3
                                       rectangle lists Metal3 alone
Scan chain tracer and its self-test    pass at both levels; a moved SCD pin
                                       (a stopped and a branched chain) and a
                                       missing database fail
Liberty lists                          every timing and power step read the
                                       long-life copies, the same files as R5
Hand-off and abstract read-back        35 files with their manifest, the spare
                                       inventories, the mask list and the scan
                                       chain report and order among them; the
                                       top's abstract placed as a macro, 296 pins
Extra DRC rules, both GDS files        0 failed items (table below)
=====================================  ===========================================

Sign-off's ``rebuilt`` check held R6's views, spare inventories, mask list
and scan views equal to those committed from run X5, and its ``record``
check held R6's figures to X5's rows of ``runs/signoff.csv``. The slowest
path in shift mode at slow is the read-back of CONTROL bit 11: from
``u_bridge_host.held_address[9]`` to ``u_bridge_sample.read_data[11]``
under the crossing's 7.407 ns maximum delay, +0.274 ns with the read-back
gate and inverter taking 0.472 ns of it (1.2: +0.743 ns on this mode's
worst path). In func mode the crossing's paths are not the worst.

The kit's extra DRC rules on R6's GDS files:

==========  ==========================  =======  =========  ===========  =================
Run         GDS                         Rules    Markers    Time         SHA-256 read
==========  ==========================  =======  =========  ===========  =================
D7          ``xpi_part/final.gds``      862      0          719 s        df1490f5...9cde1ae
D8          ``xpi_top/final.gds``       862      0          4,221 s      fb425259...e5e7cc7
==========  ==========================  =======  =========  ===========  =================

The manifest of R6 (``build/handoff/manifest.tsv``) gave these sizes and
digests of the views that are not committed. The partition's are R5's.

==================================  ============  ================================================================
File                                Bytes         SHA-256
==================================  ============  ================================================================
``xpi_part/xpi_part.gds``           26,059,958    df1490f5004a587c1971c5312f9cf1f6424d5cff53a235d94bd2674649cde1ae
``xpi_part/xpi_part.v``             2,882,428     4ba1173cabd1ccc5226931b16d467ff5030e945284837deaed94e114f526681f
``xpi_part/xpi_part_slow.spef``     21,788,658    b430b62f206b5e0f9bea723ec755192ce5da1a26e9e31997472797de2998f388
``xpi_part/xpi_part_typical.spef``  21,788,657    e8ae19c20be3891c118fc509c2989f5712253975083b9da68d09efe6cbba4e09
``xpi_part/xpi_part_fast.spef``     21,788,658    00a56f7d2264b5327c99961f93b249550a8d0c28fc69da0bbd6525d89edd0b7e
``xpi_top/xpi_top.gds``             73,628,658    fb4252594d0b86f2ead004388c155644f3aa0dbab642e8a04406cfe9ec5e7cc7
``xpi_top/xpi_top.v``               4,452,506     37d14ebcbd3e04397a8857e5c84ac232df3ac385d8606dfc8a00ba5703d7644b
``xpi_top/xpi_top_slow.spef``       35,108,723    776b398acb152907017e428e3aec0c14157c90a700c3cd23505b702e8d5886f0
``xpi_top/xpi_top_typical.spef``    35,108,722    2db7160c311aed92554cccaf08458256e07b8c55ad251e3cdd9df8b419768d4b
``xpi_top/xpi_top_fast.spef``       35,108,723    0458613e0dfcb943286be041b83c9dce5da11943599304f8712723d809304382
==================================  ============  ================================================================

Short excerpts of R6's reports, its power breakdown by part and its
Liberty lists are in ``runs/reports/release_1_3/``. ``bash .ci/run`` on a
clean clone of ``b1e4b32`` with an empty HOME passed 22 steps.

What 1.3 did not do, and its weaknesses (``signoff/pending`` is empty). The
items of sections 6 to 8 stand, with the figures above. Besides these:

- The pool after the change: of the top's 1,217 spares, 1,141 are left,
  but 1,125 own cells lost a full group within 150 um of every kind. A
  group that gave up its last cell of a kind is no longer full, and the
  check then counts none of its cells. Of the 1,125, the farthest kind is
  now the scan flop ``sg13g2_sdfrbpq_1`` for 713, the clock gate
  ``sg13g2_slgcp_1`` for 175 and ``sg13g2_nand2_1`` for 74 (R6's spare
  check log). A second change near CONTROL must take its cells from groups
  further off. The spare check lists the cells.
- The stage reroutes each touched net whole, since the incremental router
  needs a changed net unrouted, and the clock trunks afresh: 146 nets of
  the base are rerouted in all (sign-off's ``nets_rerouted``), not only the
  new runs. Those masks carry more change than the runs alone; which of
  Metal2 to Metal5 the new runs alone would have changed was not
  measured. The trunks came back on TopMetal1, which is unchanged.
- The four hold registers' ``clk_smp`` pins sit on two leaves of the
  register tree (``clknet_4_4_0`` and ``clknet_4_6_0``), which now drive 8
  loads, the fanout limit (finding R44): no further sink can join them in
  metal.
- Sign-off's ``excepted_endpoints`` rose from 1,108 to 1,124 with the same
  18 exceptions, and no exception was added. The 16 endpoints were not
  listed one by one. By the constraints' scope, the four new flops' reset
  pins fall under the reset's maximum delay and their data inputs, fed
  from the held write data, under the host crossing's, which would give
  16 over the two modes; this is reasoning, not a reading.
- The inventory's ``tie_nets`` column of a used spare shows the nets it now
  drives, and its original tie nets are read from release 1.2's inventory
  at ``c43c42e`` by the table's generator, which so needs the repository's
  history (not a shallow clone).
- The power bar of 1.1 (300.0 mW) stays missed: 312.54 mW, 0.03 mW over
  release 1.2's 312.51 mW.
- The findings R27 and R31 of the plan's review (design review, section 2)
  stay open, and the pitch stays unmet on the exempt rows (section 8).

10. Release 1.4
===============

Release 1.4 of Amiensel-XPI repairs three faults of release 1.3 and lays
out both levels again from their RTL. Both levels read SIGNOFF PASS under
the release bars, and the project's own checks pass. It is commit
``5b29b31``: the build inputs of ``6bfa06e``, the top's views of the release
run R8 (``1cae135``) and the record of R8b.

- The tap update's shifted gradient is rounded to the nearest, halves away
  from zero (``xpi_part_gradient``), and CONTROL resets to 0x103, step 3
  (``xpi_top_registers``). The floor shift of 1.0 to 1.3 biased every
  update downward, so that at the old reset step of 8 a clean channel read
  32.4 dB of isolation after 4,000 visits and a 6 dB fade was never flagged
  (specification, section 2.4). The test cases are written again by the
  reference model, and the top bench's run ``alarm`` is followed by the new
  test ``track``, the input of the fault's report.
- A write of 1 to ALARM_STATUS or EARLY_STATUS whose request was up when the
  sample side left reset clears nothing (``xpi_top_bridge_sample``,
  ``xpi_top_registers``; interface, section 6.5). Before, it was made after
  the sweep and cleared the table-cleared bit that the reset set. The top
  bench's run ``reset_smp`` is followed by the new test ``w1c``.
- The top's IR run feeds each TopMetal2 strap at its east and west ends
  only (``power.sources`` of ``signoff/xpi_top.toml``), where the chip's
  grid joins the straps. Releases 1.0 to 1.3 held every pin shape at the
  supply, and the LEF gives each strap whole as a pin, so their top figure
  left out the drop along the straps.

The partition's layout changes in its south channel, which a soft
placement blockage now keeps free of the global placer's cells, and the ECO
stage repairs every pin within 4% of the slew limit and holds each SRAM's
output load 4% under its limit. The top is built from its RTL again, with
the adaptation hold of 1.3 synthesized; its tree stage keeps the tree
builder's cells off the clock spine's row, whose upper rail meets the grid
only in the channels (integration notes, section 6.2), its register tap
stands three rows below the spine, and it runs at 8 threads, at which its
placement repeats (``runs/repairs.rst``, sections 2 to 5). The metal-only
stage of 1.3, its patch table and generator, release 1.2's top sources and
the mask list stay in the tree outside the build and CI, and run at commit
``b1e4b32``. The LEF abstracts of both levels, and so their ports, pins and
outlines, are those of release 1.3.

Run R8 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit ``6bfa06e`` beside the working checkout, with an empty build folder,
on 2026-12-25, at 8 threads for both levels. It took 133 minutes, the
extra DRC of both levels included, and one of its steps failed: the top's
sign-off, on ``rebuilt`` (the committed views were R7's) and on
``electrical``'s pending row for an SRAM's load, under which nothing failed
any more. Its partition came out byte for byte as those of the working run
Y5 and the release run R7 (final DEF, GDS and netlist). Commit ``1cae135``
carries R8's top views and an empty pending list. The top's sign-off was
run again on R8's build at that commit with ``--record`` (R8b, SIGNOFF
PASS), whose record is commit ``5b29b31``, and under the release bars at
``5b29b31`` (R8c). The following table gives the results.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
``xpi_part`` sign-off, release bars    SIGNOFF PASS, 31 checks (lock, levels and
                                       faults not applicable); setup +0.029 ns,
                                       hold +0.036 ns, IR 0.26%, power 73.59 mW
``xpi_top`` sign-off, release bars     SIGNOFF PASS, 32 checks (lock and faults
(R8c)                                  not applicable); setup +0.049 ns at slow,
                                       hold +0.041 ns at fast, shift setup
                                       +0.691 ns, IR 1.30% (VDD) and 1.25%
                                       (VSS) fed at the straps' ends, clock
                                       pin slew 61.0 ps, worst data slew
                                       0.5755 ns, worst SRAM output load
                                       61.5 fF (64), design power 310.62 mW
Flat timing, func and shift            pass at slow and fast; func slow setup
                                       +0.029 ns, hold +0.010 ns; func fast
                                       hold +0.027 ns; shift slow setup
                                       +0.691 ns
``clk_smp`` skew across the hierarchy  0.696 ns at slow, 0.258 ns at fast (0.7),
                                       over 11,522 sinks
Outline geometry                       partition 54.2% (53 +/- 3), channels
                                       40.32 um, die 5.002:1
Grid current density                   18.7% in the partition, 40.9% at the top
                                       (TopMetal1; Metal1 25.4%), against 70%
Clock trunks                           pass at both levels; at the top 11 nets,
                                       28 runs over 15 um on their layers
Scan flush                             pass, 20 chains, 11,560 flops
Four-state simulation                  pass, RTL and the final netlists
Spare check                            pass at both levels; at the top 1,202
                                       spares and 312 ties in 71 groups
Self-tests of the spare check and      pass at both levels; each planted fault
the scan chain tracer                  fails
Liberty lists                          every timing and power step read the
                                       long-life copies
Hand-off and abstract read-back        34 files with their manifest; the top's
                                       abstract placed as a macro, 296 pins
Extra DRC rules, both GDS files        0 failed items (table below)
=====================================  ===========================================

R7, the release run of ``bd20891`` before it, had failed the top's
electrical check (``u_table0.u_sram/A_DOUT[7]`` at 64.4 fF), missed the
grid current density (73.0%) and the trunk rule (``clk_trunk_west`` on
Metal3), and its top had not repeated the working run Y5's layout at 12
threads; ``runs/repairs.rst``, sections 4 and 5, gives those runs.

The kit's extra DRC rules on R8's GDS files:

==========  ==========================  =======  =========  ===========  =================
Run         GDS                         Rules    Markers    Time         SHA-256 read
==========  ==========================  =======  =========  ===========  =================
D11         ``xpi_part/final.gds``      862      0          690 s        76306d8e...0bdc84e0
D12         ``xpi_top/final.gds``       862      0          4,406 s      f219e469...d58810e7
==========  ==========================  =======  =========  ===========  =================

The manifest of R8 (``build/handoff/manifest.tsv``) gave these sizes and
digests of the views that are not committed.

==================================  ============  ================================================================
File                                Bytes         SHA-256
==================================  ============  ================================================================
``xpi_part/xpi_part.gds``           26,397,796    76306d8e32d56312e36b06c62ba4964c13a99471200c277e94c942760bdc84e0
``xpi_part/xpi_part.v``             2,923,838     9fc902c8ceadbb599d2cda43b99e3c1ec2d67692d7966aaf5213487b8f41746d
``xpi_part/xpi_part_slow.spef``     22,134,107    8414c7b874dfe2efb8142c446564a6ed50b2868da6a90050b94fb20ccd1122f6
``xpi_part/xpi_part_typical.spef``  22,134,106    5ba1cd1ae33410867c1b420c57ff5f68879b08eb6bd72cdd6606ed873f79808d
``xpi_part/xpi_part_fast.spef``     22,134,107    3488ced1c402bf1c754b361ff8370b1f007ecc7134d7ec06b8f59919081e7ab8
``xpi_top/xpi_top.gds``             73,086,144    f219e46983c8e1a7ed4a291d70feb3e976d21d71d92475191ec2cdd5458810e7
``xpi_top/xpi_top.v``               4,142,261     ce60138917a125c4daf55c1320bb05ba6693a221d57ff175202b308f9c0c8067
``xpi_top/xpi_top_slow.spef``       34,256,476    58aac4bedc2ae8411258f9b6d205f29913b2f281fabe53c6a6928eb1ffd15170
``xpi_top/xpi_top_typical.spef``    34,256,475    cf838a28bbc1dabfc7b0efe5ecc176cb25a63a904b3462942813e24ccfb8e54d
``xpi_top/xpi_top_fast.spef``       34,256,476    b60c6a20d10e69435cd1dd80dee70b15546ec09c3fb5d1631202feaa133ddfba
==================================  ============  ================================================================

Short excerpts of R8's reports (the top's sign-off from R8c), its power
breakdown by part and its Liberty lists are in
``runs/reports/release_1_4/``.

What 1.4 leaves open, and its weaknesses. The items of sections 6 to 9
stand where this section does not replace them. Nothing stands in
``signoff/pending``.

- The skew across the hierarchy reads 0.696 ns against 0.7 ns at slow, and
  flat hold at slow +0.010 ns, on the input port ``scan_in[1]`` under its
  port budget.
- The partition's placed setup reads -0.459 ns with ideal clocks against
  its target of -0.37 ns, on row 1's sign-error update; the tree and the
  repairs close it (+0.029 ns at sign-off).
- With one lane and every slot in order, up to 3 carriers' first results
  come up to 9 cycles after five frames of the first take at some stream
  phases, since a result is written 10 cycles after its take
  (``model/latency.py``). With two lanes, the later of two carriers ten
  slots apart on a stream can wait for tens of thousands of cycles; the
  figures are in the integration notes, section 9.
- The rounded update moves a tap only where the gradient reaches half an
  LSB of the step, so steps 10 to 15 leave the taps unchanged, and at step
  8 noisy QPSK at +-64 settles the diagonal taps up to 225 LSB low, a level
  0.19 dB high (``model/tracking.py``). The reset step of 3 is clear of
  both. The taps saturate just under 2.0, so the level reads at most
  6.02 dB below the identity's.
- The stale mark of a bridge access is taken at edge E3, where the
  synchronizer first samples the request, so a write of 1 raised in the
  first cycles after ``rst_smp_n`` rises is also stale and clears nothing.
- The power bar of 1.1 (300.0 mW) stays missed: 310.62 mW.
- The upper rail of the top's spine row meets the grid only in the
  channels (integration notes, section 6.2). The tree stage keeps the tree
  builder's cells off that row; other cells of high current there would
  draw their current along the rail.
- The top's timing-driven global placement repeats at 1, 4 and 8 threads
  but did not at 12, so a rebuild must keep the thread count of 8.

11. Release 1.5
===============

Release 1.5 of Amiensel-XPI repairs the stale mark of the host bridge and
lays out the top again. Both levels read SIGNOFF PASS under the release
bars. The project's own checks pass except the trunk rule, which one run
of ``clk_trunk_pair_east`` misses (below). It is commit ``f5e8bb7``: the
build inputs of ``15c7988``, the top's views of run T3 (``35b9b1a``) and
the record of T3b.

- A write of 1 to ALARM_STATUS or EARLY_STATUS that the host raised in the
  stale window around ``rst_smp_n`` clears no bit
  (``xpi_top_bridge_sample``; interface, section 6.5). Release 1.4
  took the mark from the request level at E3, which a write raised just as
  the previous ``host_ack`` fell reached only after E3, because the bridge
  accepts it once the returned acknowledge is low. The mark is now kept
  until edge E34. The top bench's test ``w1c`` gained ten trials of that
  write and twelve trials on both sides of the window after the release.
- The top's ECO stage removes the delay buffer nearest to a clock leaf
  that the tree builder's delay chain took over 0.03 ns past every other
  leaf and over 0.7 ns past the partitions' window, and routes the clock
  port's net afresh down its column on TopMetal1 (``runs/stale_mark.rst``,
  section 5).

The partition is that of 1.4, byte for byte (final DEF, GDS and netlist).
The top was built from synthesis in run T1 and taken through the new ECO
stage in run T3, both in the working build at 8 threads. Its abstract is
that of 1.4, so a parent's floorplan, pins and supply connections stay as
they were, while its timing models, netlist, SPEF, GDS and spare inventory
are new.

Run R10 was ``make signoff SIGNOFF_FLAGS=--release`` in the working
checkout at ``f5e8bb7``, on 2026-12-26, at 8 threads, in 81 minutes, on the build of runs
T1 and T3, whose stages all found their inputs unchanged. Unlike R8 it did
not start from a clean clone with an empty build folder. One of its steps
failed: the own checks, on the trunk rule alone. The following table gives
the results.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
``xpi_part`` sign-off, release bars    SIGNOFF PASS, 32 checks; setup +0.029 ns,
                                       hold +0.036 ns, IR 0.26%, power 73.59 mW
``xpi_top`` sign-off, release bars     SIGNOFF PASS, 33 checks (record compared);
                                       setup +0.016 ns at slow, hold +0.026 ns
                                       (shift, fast), shift setup +0.853 ns, IR
                                       1.31% (VDD) and 1.26% (VSS), clock pin
                                       slew 78.0 ps, worst data slew 0.5741 ns,
                                       worst SRAM output load 59.0 fF (64),
                                       design power 311.91 mW
Flat timing, func and shift            pass at slow and fast; func slow setup
                                       +0.016 ns, hold +0.059 ns; func fast
                                       hold +0.036 ns; shift slow setup
                                       +0.853 ns
``clk_smp`` skew across the hierarchy  0.670 ns at slow, 0.325 ns at fast (0.7),
                                       over 11,525 sinks
Outline geometry                       partition 54.2% (53 +/- 3), channels
                                       40.32 um, die 5.002:1
Grid current density                   18.7% in the partition, 41.0% at the top
                                       (TopMetal1; Metal1 27.3%), against 70%
Clock trunks                           partition pass; top FAIL, 1 of 48 runs
                                       over 15 um off the rule
Scan flush                             pass, 20 chains, 11,563 flops
Four-state simulation                  pass, RTL and the final netlists
Spare check                            pass at both levels; at the top 1,202
                                       spares and 312 ties in 71 groups
Self-tests of the spare check and      pass at both levels; each planted fault
the scan chain tracer                  fails
Liberty lists                          every timing and power step read the
                                       long-life copies
Hand-off and abstract read-back        34 files with their manifest; the top's
                                       abstract placed as a macro, 296 pins
Extra DRC rules, both GDS files        0 failed items (table below)
=====================================  ===========================================

The manifest of R10 (``build/handoff/manifest.tsv``) gave these sizes and
digests of the top's views that are not committed. The partition's are
those of R8 (section 10).

==================================  ============  ================================================================
File                                Bytes         SHA-256
==================================  ============  ================================================================
``xpi_top/xpi_top.gds``             74,129,088    3378d398c6ef407a4c1906863e582bedae255656db7717df4ba4d28eac176ce5
``xpi_top/xpi_top.v``               4,280,394     d1ac295200507a8d08141702b2a1f6df44673dfa5a9b9d4c7e710f9ebc7ec116
``xpi_top/xpi_top_slow.spef``       35,497,030    69f94f1319142dc4edb884f4286648903153cd0e34ce45ff9b12294976490adb
``xpi_top/xpi_top_typical.spef``    35,497,029    c1968ad8760f207014ec15c1bc912f5f9eb1c7f1db90363cab712e9bc2eb2a29
``xpi_top/xpi_top_fast.spef``       35,497,030    66a7916e9c85f26a3cd97b142d5248a85a600ef0413d8f652cdd4714c22d48e2
==================================  ============  ================================================================

The kit's extra DRC rules on R10's GDS files (times from the log, to the
minute):

==========  ==========================  =======  =========  ===========  =================
Run         GDS                         Rules    Markers    Time         SHA-256 read
==========  ==========================  =======  =========  ===========  =================
D15         ``xpi_part/final.gds``      862      0          12 min       76306d8e...0bdc84e0
D16         ``xpi_top/final.gds``       862      0          73 min       3378d398...ac176ce5
==========  ==========================  =======  =========  ===========  =================

Short excerpts of R10's reports, the trunk check's lines, its power split
by part and its Liberty lists are in ``runs/reports/release_1_5/``.

R9, the same command at ``ad21833`` on T1's build, had passed both
sign-offs and missed the skew (0.713 ns) and the trunk rule (2 runs).
``runs/stale_mark.rst`` gives runs T1 to T3, R9 and R10 and the trials
on the trunk runs.

What 1.5 leaves open, and its weaknesses. The items of sections 6 to 10
stand where this section does not replace them. Nothing stands in
``signoff/pending``.

- The trunk rule is missed by one run of ``clk_trunk_pair_east``,
  33.60 um upright on Metal4 at x 3,895.68 um beside
  ``clk_trunk_east_buffer``. The global router runs the pair south of the
  crowded spine row and climbs back in a column where a VSS and a VDD
  stripe leave no TopMetal1 track for the double-width rule. Moving the
  buffer in the ECO stage traded the run for one on Metal3, and a fix at
  the tree stage, which places the buffer, was not tried.
- The top's setup slack at slow is +0.016 ns, and its hold +0.026 ns on a
  shift path at fast.
- The stale window holds for ``clk_host`` from 18 MHz with ``clk_smp`` at
  135 MHz, and after the release it is bounded in time (interface, section
  6.5). A write of 1 raised early in that window is taken as stale and
  clears nothing, and one raised near its end may go either way. The bench
  releases the reset at one phase of ``clk_smp`` only, with ``clk_host`` at
  50 MHz.
- The ECO stage's leaf trim acts on one leaf a round, and only on a delay
  buffer that feeds that leaf alone; a late leaf without one stops the
  stage.
- The power bar of 1.1 (300.0 mW) stays missed: 311.91 mW. The tree
  builder's 128 delay buffers, each a copy of its root buffer, take
  3.47 mW of it (101 and 2.73 mW in R8).
- The items of release 1.4 on the one-lane latency, the rounding dead
  zone, the spine row's upper rail and the thread count stand.

12. Release 1.6
===============

Release 1.6 of Amiensel-XPI lays out the top again so that its clock trunk
keeps the trunk rule, which release 1.5 missed at one run. It is commit
``4b5f843``; the commits after it hold its records only. The RTL is that of
1.5, the partition that of 1.4 byte for byte (final DEF, GDS and netlist),
and the top's abstract that of 1.3, so a parent's floorplan, pins and
supply connections stay as they were, while the top's timing models,
netlist, SPEF, GDS and spare inventory are new.

- The top's tree stage moves each trunk cell along its row to the nearest
  place where every TopMetal1 track over it keeps the trunk rule clear of
  the band's stripe pairs, which stand at the pitch of the spine's nodes.
- Global routing steers an upright trunk guide taller than 15 um to
  TopMetal1 in a column with a track for the rule.
- At the end of global routing the top's trunk nets are routed alone,
  globally and in detail, the other nets are routed globally again around
  a copy of the trunk's wires, and the trunk's wires are marked fixed, so
  that the detailed route and the ECO and spare stages keep them
  (``flow/trunk_route.tcl``). The ECO and spare stages reroute only trunk
  nets whose wires are not fixed. The ECO stage's code that routed the
  top's clock port net afresh down its column each round, which 1.6 no
  longer needs, is ``eco/port_net_guide.tcl``, outside the build and CI; it
  runs at ``f5e8bb7``, inside ``flow/eco.tcl``.

Run R11 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``4b5f843`` with an empty build folder, on 2026-12-26, at 8 threads, in
134 minutes. It reported 0 failed steps. Its partition is R8's byte
for byte, and its top U5's (final databases, DEF, GDS, netlists and SPEF),
the run that first built this layout in the working checkout at
``7699a8b``. In the clone, sign-off found no locked limits beside the
checkout and marked its lock check not applicable, as in R8; ``signoff run
--only lock`` in the working checkout at ``4b5f843`` compared both levels'
limits and passed. The following table gives the results.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
``xpi_part`` sign-off, release bars    SIGNOFF PASS, 31 checks (record compared);
                                       setup +0.029 ns, hold +0.036 ns, IR 0.26%,
                                       73.60 mW
``xpi_top`` sign-off, release bars     SIGNOFF PASS, 32 checks (record compared);
                                       setup +0.033 ns at slow, hold +0.048 ns
                                       (func, slow), shift setup +0.824 ns, IR
                                       1.39% (VDD) and 1.26% (VSS), clock pin
                                       slew 78.1 ps, worst data slew 0.5743 ns,
                                       worst SRAM output load 62.4 fF (64),
                                       design power 311.93 mW
Flat timing, func and shift            pass at slow and fast; func slow setup
                                       +0.029 ns, hold +0.048 ns; func fast
                                       hold +0.036 ns; shift slow setup
                                       +0.824 ns
``clk_smp`` skew across the hierarchy  0.652 ns at slow, 0.245 ns at fast (0.7),
                                       over 11,525 sinks
Outline geometry                       partition 54.2% (53 +/- 3), channels
                                       40.32 um, die 5.002:1
Grid current density                   18.7% in the partition, 41.0% at the top
                                       (TopMetal1), against 70%
Clock trunks                           pass at both levels; at the top 17 runs
                                       over 15 um, in the partition 5, all on
                                       the rule
Scan flush                             pass, 20 chains, 11,563 flops
Four-state simulation                  pass, RTL and the final netlists
Spare check                            pass at both levels; at the top 1,202
                                       spares and 312 ties in 71 groups
Self-tests of the spare check and      pass at both levels; each planted fault
the scan chain tracer                  fails
Liberty lists                          every timing and power step read the
                                       long-life copies
Hand-off and abstract read-back        34 files with their manifest (tree
                                       clean); the top's abstract placed as a
                                       macro, 296 pins
Extra DRC rules, both GDS files        0 failed items (table below)
=====================================  ===========================================

The manifest of R11 (``build/handoff/manifest.tsv``) gave these sizes and
digests of the top's views that are not committed. The partition's are
those of R8 (section 10).

==================================  ============  ================================================================
File                                Bytes         SHA-256
==================================  ============  ================================================================
``xpi_top/xpi_top.gds``             74,163,026    c855a7e8ea38e4a373dcac2b95327296b34a85c75e5a404b2d770e6d0dcbddc8
``xpi_top/xpi_top.v``               4,292,236     dfa7f2d4d4d5623d8006f35ba5adc2829904bb32c78cfd75e868b106374e973f
``xpi_top/xpi_top_slow.spef``       35,016,314    6615fad22fd243817ed88007da0cac79a5c429f3a54490bc6eb9ff44feb5de75
``xpi_top/xpi_top_typical.spef``    35,016,313    83ef43209ede4b8268efc6154d6270a4a9e027b5d5361bcedebcfc0eca48ad31
``xpi_top/xpi_top_fast.spef``       35,016,314    0f6cbffecc92105674457c37ff3ebeb9977a508ec2a9b2df8de2507c143209db
==================================  ============  ================================================================

The kit's extra DRC rules on R11's GDS files (times from the logs, to the
minute):

==========  ==========================  =======  =========  ===========  =================
Run         GDS                         Rules    Markers    Time         SHA-256 read
==========  ==========================  =======  =========  ===========  =================
D18         ``xpi_part/final.gds``      862      0          11 min       76306d8e...0bdc84e0
D19         ``xpi_top/final.gds``       862      0          69 min       c855a7e8...0dcbddc8
==========  ==========================  =======  =========  ===========  =================

Short excerpts of R11's reports, the trunk check's lines, its power split
by part and its Liberty lists are in ``runs/reports/release_1_6/``; those
of U5 in ``runs/reports/version_1_6/``. ``runs/trunk_route.rst`` gives runs
U1 to U5, the trials between them, and R11.

What 1.6 leaves open, and its weaknesses. The items of sections 6 to 11
stand where this section does not replace them. Nothing stands in
``signoff/pending``.

- ``flow/trunk_route.tcl`` gives a trunk net's guides back with the same
  lines as the riser guide steering in ``flow/load.tcl``; sharing them
  would change ``flow/load.tcl`` and rebuild every stage of both levels.
- ``flow/trunk_route.tcl`` reads the patch rectangles of a trunk wire from
  the wire's raw stream to mark it fixed, since the Tcl decoder does not
  return them.
- A trunk routed alone is fixed before the signal nets are routed, so the
  detailed router must route every other net around it. In U5 and R11 it
  did, with 0 violations at each stage; the route stages report their
  violations, and sign-off's routing and DRC checks judge them.
- The top's setup slack at slow is +0.033 ns, and the SRAM output load
  62.4 fF against 64 fF.
- The power bar of 1.1 (300.0 mW) stays missed: 311.93 mW.

13. Release 1.7
===============

Release 1.7 of Amiensel-XPI mends faults of 1.6's layout that sign-off
does not show: antenna ratios above the limit in both GDS files, where a
long run reaches a gate whose diode or driver only a higher metal joins,
and the slew at the root of ``clk_host``, over the SDC's clock-path limit.
Its code is commit ``8addd94``, with its views in ``f02f409``; the RTL,
both levels' outlines, pins and LEF abstracts are those of 1.6. The layouts
of both levels are new.

- Placement holds an ``sg13g2_antennanp`` on the free site nearest each
  signal input port and each signal input of an SRAM, and at the top of a
  partition, tie and clock pins aside, fixed ahead of legalization; global
  routing joins each to its pin's net (``flow/diodes.tcl``). In 1.6 the
  partition's port diodes were placed at global routing and legalized up
  to 130 um from their pins.
- The tree stage puts a root buffer, ``clk_host_port_buffer``, by the
  ``clk_host`` pin; the tree builder had put the root at its sinks'
  centre, 564 um away, where sign-off's ``sg13g2_buf_2`` on the port gave
  it 0.53 ns of slew at slow against 0.3 ns.
- The spare stage moves a cell with a pin under a fixed trunk wire's
  Metal1 or Metal2 and routes again the other nets that the router's
  checker finds against a copy of the trunk's wires
  (``flow/trunk_clash.tcl``): in run A1 the router had left a short and
  four spacing markers against the fixed trunk and reported none.
- Own checks: the strict antenna check on both final GDS files (``make
  check-antenna``), and slew and load against the SDC's limits in flat
  timing (README, own checks).

Run A2 was ``make`` at 8 threads in a second checkout with the files of
``5ca44fe`` (whose flow ``8addd94`` has again, after trial A3), on the build
of run A1 from the spare stage on (``runs/antenna.rst``); the partition's
final database, GDS and netlist are A1's byte for byte. Sign-off ran there
without ``--release``, the partition's first and then the top's with
``--record``; the lock check is not applicable in that checkout, and
``signoff run --only lock`` in the working checkout at ``d04a444`` compared
both levels' limits and passed. No release
run on a clean clone was made for 1.7. **The top is not signed off:** its
sign-off reads SIGNOFF FAIL on four Metal5 spacing markers of the routing
check and two M5.b markers of DRC, at the same two places beside the
spine. The following table gives the results.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
``xpi_part`` sign-off                  SIGNOFF PASS, 31 checks (record compared);
                                       setup +0.103 ns, hold +0.041 ns, 74.22 mW
``xpi_top`` sign-off                   SIGNOFF FAIL, 28 passed; failed: routing
                                       (``xpi_top:routing:rules/Metal_Spacing/
                                       Metal5``, 4 markers: ``exp_slot[6]`` and
                                       ``net14018`` against
                                       ``clk_trunk_pair_west`` at x 856.8 and
                                       1,411.2 um, y 439.48 um), drc
                                       (``xpi_top:drc:rule/M5.b``, 2 markers at
                                       the same places), frozen (``hold19682``
                                       moved; the exception is named since, and
                                       ``signoff run --only frozen`` then
                                       passed); setup +0.026 ns, hold
                                       +0.028 ns, 314.15 mW, electrical 19 of 19
Strict antenna check                   pass at both levels: no gate over 220;
                                       the partition's ``hold10185`` input at
                                       203 on Metal3 stands (in the partition
                                       and in ``u_part0``)
``clk_host`` root                      ``clk_host_port_buffer`` by the pin, its
                                       loads up to 564.4 um away
Flat timing (own check)                FAIL at slow: ``clk_smp`` skew across
                                       the hierarchy 0.835 ns against 0.7 ns
                                       (func and shift; earliest
                                       ``u_part3/u_row1.tap_xp_s5[31]``, latest
                                       ``g_lane[0].u_lane.margin_s0[6]``); pass
                                       at fast (0.335 ns); func slow setup
                                       +0.026 ns, hold +0.101 ns; 0 slew and 0
                                       capacitance misses at either corner and
                                       mode
Other own checks                       pass: four-state RTL, scan flush (20
                                       chains, 11,563 flops), geometry (54.7%),
                                       current density (17.4% and 41.3%),
                                       trunks (top 15 runs, partition 5, all on
                                       the rule), spares at both levels
=====================================  ===========================================

What 1.7 leaves open, and its weaknesses. The items of sections 6 to 12
stand where this section does not replace them. Nothing stands in
``signoff/pending``.

- Known issues, by their sign-off names: ``xpi_top:routing:rules/
  Metal_Spacing/Metal5`` (4 markers) and ``xpi_top:drc:rule/M5.b`` (2),
  where the Metal5 via pads of ``exp_slot[6]`` and ``net14018`` stand
  0.12 um below the spine of ``clk_trunk_pair_west`` (x 856.8 and
  1,411.2 um, y 439.48 um). The trunk check of the spare stage, run on A1's
  final database read afresh, found them and cleared them (0 left in
  306 s), and so it did at the start of the stage in A3, whose later route
  then stopped (DRT-0218); at the end of the stage, where 1.7 runs it, the
  router's checker did not report them.
- The own flat timing check misses its skew target at slow: ``clk_smp``
  skew across the hierarchy 0.835 ns against 0.7 ns (0.652 ns in 1.6).
  Setup and hold pass there. The top's new placement moved its registers'
  clock arrivals; the balance was not redone for 1.7.

- One gate inside the partition, the input of ``hold10185`` on
  ``u_tap21.write_data[27]``, reads 203 on Metal3 on the strict count, in
  the partition's GDS and in ``u_part0`` of the top's; a ratio up to 220
  stands on that count, and the check lists it. The flow's
  ``check_antennas`` and the kit's deck pass it: its driver is joined only
  above Metal3.
- The strict antenna check runs only in ``make signoff`` (over half an hour
  for the top); CI runs its self-test alone.
- Flat timing's slew and load count runs at the slow and fast corners; the
  typical corner is not run.
- ``flow/trunk_clash.tcl`` moves a cell whose pin lies under a fixed trunk
  wire in the spare stage, whose frozen check then names that cell
  (``hold19682`` in A2 and A3) in its exceptions; a different layout may
  move a different cell, which the frozen check then fails until it is
  named. The move belongs in the ECO stage, before the frozen check's
  starting database; that was not done for 1.7.
- The trunk check copies the trunk's wires without their rule, so a clock
  net beside a trunk is held to a wide wire's spacing; clock nets are left
  out of its reroute, and a marker on one is only counted.
- The detailed router does not report a spacing miss against a fixed trunk
  wire, and its checker did not report it either after a route in the same
  session (run A2); the stage's trunk check therefore runs first, and
  sign-off's routing check judges the result.
- ``flow/diodes.tcl`` has its own box-overlap procedure, of the same shape
  as the one in ``flow/xpi_top_clock.tcl``; sharing it would change a file
  that every stage reads.
- The top's setup slack at slow and the SRAM output load are in the table
  above; the power bar of 1.1 (300.0 mW) stays missed.
- No release run on a clean clone was made for 1.7; A3 ran in a second
  checkout on the build of A1 and A2.


14. Release 1.8
===============

Release 1.8 of Amiensel-XPI mends what release 1.7 left open on its
layout: the top's Metal5 spacing and M5.b markers beside the clock spine,
the ``clk_smp`` skew across the hierarchy over its 0.7 ns target, and the
top's north stream inputs without a diode. Its code is commit ``b6c4624``,
with its views in ``2b6e1cd``; the RTL, both levels' outlines, pins and
LEF abstracts are those of 1.7, and 1.7's antenna and ``clk_host`` mends
stay. The layouts of both levels are new. The faults' causes and the trials
that led here are in ``runs/layout_1_8.rst``.

- The trunk check (``flow/clash.tcl``, ``flow/trunk_clash.tcl``) runs after
  the ECO stage, on the repaired database that the spare stage and the
  frozen check start from, and after the spare stage, on the final one, in
  sessions of its own, round after round until one finds nothing to move
  or route again; a third round that still finds some stops the build.
  The router's checker reports a net against a fixed trunk wire only in a
  session that reads the database afresh. A round that changed the layout
  writes the database, DEF and netlist, and the parasitics are extracted
  again in a session of their own. The spare stage no longer runs the
  check, and the top's frozen exceptions name the spare cells alone.
- The ECO stage measures the top registers' centre against the partitions'
  window again on the extracted route and adds delay cells ahead of both
  pair buffers or the tap buffer until the gap is within 0.05 ns
  (``flow/eco.tcl``); the tree stage's centring on placement estimates
  left the registers 0.39 ns late on A2's route.
- Each input port with no diode beside its pin gets one beside each gate
  that it drives, at global routing (``flow/diodes.tcl``): at the top the
  168 north stream inputs, beside their port buffers, and ``clk_smp`` at
  both levels, beside the trunk's root buffer.

Run R12 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``b6c4624`` with an empty build folder, at 8 threads. It held 1.7's views
and pending rows, so its sign-offs failed the rebuilt check at both levels
and, at the top, the routing and DRC checks on those rows alone, under
which nothing failed; every other check passed, and so did every own
check but the top's strict antenna count. Commit ``2b6e1cd`` took R12's
views and emptied the pending list, and run R13 was the same command on a
clean clone of it. R13 rebuilt R12's databases, GDS, netlists and SPEF
byte for byte. Its build, sign-offs, own checks, hand-off and strict
antenna checks ended within 150 minutes; its top's extra DRC step was
still running when this section was written, and R12 had run it on the
same GDS with no marker. ``signoff run --only lock`` in the working
checkout at ``2b6e1cd`` compared both levels' limits and passed. The
following table gives R13's results.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
``xpi_part`` sign-off                  SIGNOFF PASS, 31 checks under the release
                                       bars (record compared); setup +0.098 ns,
                                       hold +0.045 ns, 74.23 mW, IR 0.18%
``xpi_top`` sign-off                   SIGNOFF PASS, 32 checks under the release
                                       bars (record compared); routing and DRC
                                       with no marker; setup +0.036 ns, hold
                                       +0.040 ns, 314.22 mW, IR 1.31%, SRAM load
                                       61.0 fF, data slew 0.5743 ns
Trunk check                            repaired top: 10 violations against the
                                       fixed trunk in round 1 (1 cell moved, 4
                                       nets routed again), none in round 2; final
                                       top: 5 in round 1 (a spare cell under
                                       ``clk_trunk_pair_east``'s jog and
                                       ``exp_taps[225]``), none in round 2; the
                                       partition has no fixed trunk wire
Clock centre, ECO stage                top registers -0.321 ns from the
                                       partitions' window; two
                                       ``sg13g2_dlygate4sd1_1`` pairs ahead of
                                       the pair buffers took it to +0.084 ns,
                                       and one ``sg13g2_buf_4`` ahead of the tap
                                       buffer to -0.039 ns
Flat timing (own check)                pass: ``clk_smp`` skew 0.575 ns at slow
                                       and 0.228 ns at fast over 11,525 sinks;
                                       func slow setup +0.036 ns, hold
                                       +0.063 ns; 0 slew and 0 capacitance
                                       misses
Strict antenna check (own check)       partition pass (4 gate polygons from 200
                                       to 220 stand); **top FAIL**: the input of
                                       ``hold19687`` on ``exp_slot[10]`` at 255
                                       on Metal2 (2 polygons); 6 from 200 to 220
                                       stand
Gate diodes                            169 at the top (168 stream inputs and
                                       ``clk_smp``), 1 in the partition
                                       (``clk_smp``)
Other own checks                       pass: four-state RTL and netlists, scan
                                       flush (20 chains, 11,563 flops),
                                       geometry, current density (17.4% and
                                       41.3%), trunks (top 16 runs, partition 5,
                                       all on the rule), spares, Liberty lists,
                                       self-tests, hand-off (34 files); the
                                       kit's extra DRC rules on the partition's
                                       GDS (0 failed items), and on the top's in
                                       R12 (862 rules, no marker)
=====================================  ===========================================

What 1.8 leaves open, and its weaknesses. The items of sections 6 to 13
stand where this section does not replace them.

- **The design is not signed off**: the strict antenna check fails at the
  top, and ``signoff/pending`` lists it. The ECO stage's hold repair put
  ``hold19687`` on ``exp_slot[10]``, which ``u_part1`` drives, 52 um from
  the pin and ahead of the register, after global routing had put a diode
  beside each gate that a partition drives (``flow/xpi_top_grt.tcl``):
  that diode stayed beside the register, 57 um further on, and the net's
  diodes join the buffer's Metal2 only through higher metal. A gate that
  the ECO stage adds on a net that a partition drives gets no diode of its
  own; the ECO stage should give it one, which needs a new layout.
- The trunk check relies on the router's checker in a session that reads
  the database afresh; in the same session it did not report such nets.
  It clears the trunk pins' stored access points whenever it runs, and the
  next route computes them again.
- At the final stage a spare cell landed under a trunk's Metal2 jog (in
  R12 and in trial B3) and the check moved it; the spare stage does not
  keep its groups off the trunk.
- The ECO stage centres the top's registers at the slow corner alone, on
  the views' latency inside a partition; flat timing judges the result at
  slow and fast.
- A round of the trunk check that routes does not extract: in trial B3 an
  extraction crashed in such a session (heap corruption), so make extracts
  in a session of its own.
- ``flow/diodes.tcl`` keeps its own box-overlap procedure (section 13).
- The top's setup slack at slow and the SRAM output load are in the table
  above; the power bar of 1.1 (300.0 mW) stays missed.
- Known issues of 1.8 outside sign-off's own report, by their names in the
  customer's sign-off report on ``b7c6cf0``:
  ``xpi_top:electrical:slew/func/slow_1p08V_125C`` and
  ``xpi_top:electrical:slew/shift/slow_1p08V_125C``. With
  ``sg13g2_buf_2`` on the ``clk_smp`` port, the port and
  ``clk_trunk_root_buffer/A`` read 0.3815 ns at slow in both modes,
  against the SDC's clock-path limit of 0.3 ns, because the port's net is
  the trunk down the centre channel. The installed sign-off command judges
  the 0.6 ns limit there, and 1.8's flat timing held the clock-path limit
  at register clock pins only, so neither reported them.

15. Release 1.9
===============

Release 1.9 of Amiensel-XPI mends the known issues of 1.8 named
``xpi_top:electrical:slew/func/slow_1p08V_125C`` and
``xpi_top:electrical:slew/shift/slow_1p08V_125C`` in the customer's
sign-off report on ``b7c6cf0``: the ``clk_smp`` port and
``clk_trunk_root_buffer/A`` at 0.3815 ns at slow against the SDC's
clock-path limit of 0.3 ns. Its code is commit ``ec6816f``, with the top's
views in ``b4b15b4``. The RTL, both levels' outlines, pins and LEF abstracts
are those of 1.8, and so is the partition's layout, byte for byte; the
top's layout is new.

- The top's floorplan has a clock bay of two rows (``CLOCK_BAY_*``) at the
  north end of the centre channel, west of ``u_part2``, under a soft
  blockage (``flow/xpi_top_floorplan.tcl``). The tree stage puts
  ``clk_trunk_port_buffer`` (``sg13g2_buf_16``, fixed) on the bay's top
  row, 55 um below the ``clk_smp`` pin; it takes the port's net and drives
  the trunk net ``clk_trunk_port`` down the channel to the root buffer
  (``flow/xpi_top_clock.tcl``). The bay's rows are left out of the spare
  pitch, as the outer stream bays are: no group fits there, and the nearest
  other rows lie 650 um south.
- Flat timing (``scripts/flat_timing.tcl``) holds every pin of each clock
  network, from its port through buffers and clock gates to the register
  clock pins, to the clock-path limit of the long-life constraints, and
  fails on fewer than 1,000 such pins.
- At a level with setup repair in its ECO stage (the top), each net that the
  stage's own buffers made before the repair (fanout splits, slew and load
  repair, clock delay cells) gets a wire load from its instances' half
  perimeter, since it has no extracted parasitics (FLW-0220); each round
  ends with the worst setup slack on its extracted route, and another
  round, up to four in all, follows while that is negative (FLW-0221,
  ``flow/eco.tcl``, Makefile). Working run K1, built without them, missed
  setup at slow by 0.087 ns; working run L1, with them, met it by
  0.015 ns (``runs/runs.csv``).

Run R14a was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``ec6816f`` with an empty build folder, at 8 threads. It rebuilt the
partition byte for byte as the committed views and the top's routed and
repaired databases as L1's; its top sign-off failed the rebuilt check on
1.8's committed top views alone, and every other check passed. Commit
``b4b15b4`` took R14a's top views, and run R14b was the same command on a
clean clone of it, at 8 threads. R14b rebuilt R14a's final databases, GDS,
netlists and SPEF byte for byte, and both its sign-offs passed. ``signoff
run --only lock`` in the working checkout compared both levels' limits and
passed. R14b's build, sign-offs and own checks ended within 100 minutes,
and its top's extra DRC step within 140; it reported 1 failed step, the
top's strict antenna check. The following table gives R14b's results.

=====================================  ===========================================
Step                                   Result
=====================================  ===========================================
``xpi_part`` sign-off                  SIGNOFF PASS, 31 checks under the release
                                       bars (record compared); setup +0.098 ns,
                                       hold +0.045 ns, 74.23 mW, IR 0.18%
``xpi_top`` sign-off                   SIGNOFF PASS, 32 checks under the release
                                       bars (record compared); routing and DRC
                                       with no marker, electrical 19 of 19;
                                       setup +0.015 ns at slow, hold +0.055 ns,
                                       314.51 mW, IR 1.32%, SRAM load 58.0 fF,
                                       data slew 0.5741 ns (R14a: the same
                                       figures, and rebuilt FAIL on 1.8's
                                       committed top views alone)
``clk_smp`` port at slow               0.1047 ns at the port and
                                       ``clk_trunk_port_buffer/A``, 0.0688 ns at
                                       ``clk_trunk_root_buffer/A``, with
                                       ``sg13g2_buf_2`` on the port
                                       (``constraints/clock_driver.sdc``) and the
                                       routed slow parasitics, read by OpenSTA
                                       on R14a's final database, which R14b's
                                       equals (1.8: 0.3815 ns)
Flat timing (own check)                pass in all four runs: func slow setup
                                       +0.015 ns, hold +0.086 ns; func fast hold
                                       +0.045 ns; ``clk_smp`` skew 0.604 ns at
                                       slow and 0.250 ns at fast over 11,525
                                       sinks; 0 of 28,435 clock-network pins
                                       over 0.3 ns (slowest
                                       ``clkbuf_3_1_3_clk_smp_span1/A``, inside a
                                       partition, 0.2826 ns at slow); 0 slew and
                                       0 capacitance misses
Strict antenna check (own check)       partition pass (4 gate polygons from 200
                                       to 220 stand); **top FAIL**: the input of
                                       ``hold19938`` on ``exp_slot[9]`` at 248 on
                                       Metal2 (2 polygons); 6 from 200 to 220
                                       stand
Other own checks                       pass: four-state RTL and netlists, scan
                                       flush (20 chains, 11,563 flops),
                                       geometry, current density (17.4% and
                                       41.3%), trunks (top 19 runs, partition 5,
                                       all on the rule), spares, Liberty lists,
                                       self-tests, hand-off (34 files), the
                                       kit's extra DRC rules on both GDS files
                                       (0 failed items)
=====================================  ===========================================

What 1.9 leaves open, and its weaknesses. The items of sections 6 to 14
stand where this section does not replace them.

- **The design is not signed off**: the strict antenna check fails at the
  top, and ``signoff/pending`` lists it. As in 1.8, the ECO stage's hold
  repair put a hold buffer, ``hold19938``, on a net that a partition drives
  (``exp_slot[9]``, from ``u_part1``'s pin ``exp_slot[1]``), ahead of the
  register whose gate has the diode that global routing put there, and the
  net's diodes join the buffer's Metal2 only through higher metal. The ECO
  stage gives such a gate no diode of its own.
- The end-of-round figures of an ECO round read each net given a wire load
  at that estimate, over its extraction, since OpenSTA has no command to
  drop a net's load; the next round and the final report read the
  extraction alone.
- The flat timing self-test's clock-network case, run on the placed views
  that CI builds, fails on the clean input too, so on CI it shows only
  that the check can fail.
- The slowest clock-network pin, inside a partition, has 0.0174 ns left at
  slow.
