.. ===========================================================================
.. release.rst
.. Release 1.0: what it is, how it was run, what it leaves open
.. ===========================================================================

=========================
Amiensel-XPI release 1.0
=========================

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
global route and ECO stages on the way to a release 1.1, which is not made
(README, status). Release 1.0 is built from ``5d85d23``, or from
``ae74df9`` with the digests of section 4.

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
