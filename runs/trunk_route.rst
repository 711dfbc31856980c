.. ===========================================================================
.. trunk_route.rst
.. Release 1.6: the top's clock trunk back on its rule, runs U1 to U5 and R11
.. ===========================================================================

==============================================
Amiensel-XPI layout of the 1.6 clock trunk
==============================================

1. The miss
===========

Release 1.5 (run R10) missed the trunk rule (specification, section 7.2)
at one run of the top: ``clk_trunk_pair_east`` ran 33.60 um upright on
Metal4 at x 3,895.68 um, y 410.34 to 443.94 um, beside
``clk_trunk_east_buffer``. The trunk check on 1.5's final database (run T3)
was run again in this work and read, as in R10::

   FAIL trunks xpi_top: 1 of 48 runs off the rule, worst clk_trunk_pair_east
        33.60 um vertical on Metal4 at 0.20 um (not TopMetal1, under
        0.40 um), x 3895.68, y 410.34 to 443.94

Release 1.4 (run R8) had met the rule with 0 of 28 runs off it. The RTL
and the partition stay as they are in this work; only the top's layout
changes.

2. Runs
=======

All runs are at 8 threads unless the table says otherwise. U1 and the U4
trials ran stages by hand in a scratch copy of the checkout, on databases of
the runs named; U2, U3 and U5 are ``make`` in the working checkout with
its build folder emptied before U2.

=====  =========== ==================================================  ==========================================
Run    Commit      What                                                Trunk check on the route
=====  =========== ==================================================  ==========================================
U1     ``9f97b7c`` T1's tree through global and detailed routing at    2 of 49 off: ``clk_trunk_pair_east``
                   6 threads, the upright trunk guide in a column      33.60 um on Metal4 in the old column
                   without a TopMetal1 track for the rule moved to     beside its driver, which stands under
                   the nearest column with one (x 3,902.4 um)          the stripe pair; ``clk_smp`` 17.22 um
U2     ``9f97b7c`` ``make`` from an empty build folder; stopped in     as U1, byte for byte (partition equal to
                   the ECO stage                                       R8's, top netlist and tree equal to T1's)
U3     ``38d29c3`` trunk cells moved clear of the stripe pairs; the    2 of 43 off: ``clk_trunk_east`` 72.00
                   top from the tree stage; stopped in the ECO stage   and 56.64 um on Metal3 along the spine's
                                                                       row, x 3,441.6 to 3,571.2 um
U4a    --          on U3's global route, the trunk nets routed alone   1 of 36 off: ``clk_trunk_east`` 108.00 um
                   in detail (the other nets marked special)           on Metal3, where its guide lay on Metal3
U4b    --          U4a with level trunk guides over 15 um put on       1 of 38 off: ``clk_trunk_east`` 19.32 um
                   Metal5 (trial code)                                 upright on Metal4 beside a TopMetal1 guide
U4c    --          trunk routed alone globally and in detail, then     alone: 17 runs, all on the rule; after
                   the full detailed route from its wires              the full route 6 of 36 off, on Metal3
U4d    --          U4c with the trunk nets held as special nets with   the router ended with 0 violations and
                   a copy of their wires in the full route             then crashed writing access points
U4e    --          U3's tree with six tenths of the spine row's        1 of 34 off: ``clk_trunk_spine`` 49.92 um
                   Metal5 held back in global routing (trial code,     on Metal3 in the row above the spine's
                   6 threads)
U4f    --          U4c, with the other nets routed globally again      4 of 22 off, on Metal3 beside the
                   around a special copy of the trunk's wires          repeaters and riser buffers
U4g    ``7699a8b`` U4f with the trunk's wires marked fixed             17 runs, all on the rule; 0 routing
                   (6 threads)                                         violations, 0 antenna violations
U5     ``7699a8b`` ``make``: the top from global routing to its        see section 4
                   views
=====  =========== ==================================================  ==========================================

The trials' scripts were changes to the stage scripts in the scratch copy;
those of U4b, U4d and U4e were not kept.

3. Cause and change
===================

The band's TopMetal1 stripes stand in VSS and VDD pairs at the pitch of the
spine's nodes, so every trunk cell stood under a pair. A trunk net that met
such a cell from below found no TopMetal1 track for its rule beside the pin,
and the detailed router, which does not cost a route that leaves its guides,
climbed on Metal4 beside the pin even with the guide moved (U1). With the
cells clear of the pairs that climb went away, but the spine's nets then
lost their Metal5 tracks where the lane's long buffered nets crowd the
spine's row, and ran on Metal3 (U3). At x = 3,500 um the row's Metal5
carried 25 wires in 16 um, every track but one. The global router took the
trunk round such stretches, and the detailed router ripped up a trunk
routed ahead of the others wherever the other nets' guides crossed it
(U4c, U4f).

The flow now does three things:

- The tree stage moves each trunk cell along its row to the nearest place
  where every TopMetal1 track over it keeps the rule clear of the stripes
  (``flow/xpi_top_clock.tcl``, commit ``38d29c3``).
- Global routing steers any upright trunk guide taller than 15 um to
  TopMetal1 in a column with a track for the rule (``flow/load.tcl``,
  commit ``9f97b7c``).
- At the end of global routing the trunk nets are routed alone, globally
  and in detail, the other nets are routed globally again around a copy of
  the trunk's wires, and the trunk's wires are marked fixed, so that the
  detailed route and the ECO and spare stages keep them
  (``flow/trunk_route.tcl``, commit ``7699a8b``).

4. Run U5 and its checks
========================

Run U5 took the top from the global route stage of ``7699a8b`` to its
views; the partition's stages whose scripts had changed ran again and
wrote its final DEF, GDS and netlist byte for byte as R8's (GDS
``76306d8e...0bdc84e0``). The global route stage routed the 11 trunk nets
alone (17 runs over 15 um, all on the rule) and the 32,960 other nets
again around them, with no overflow. The detailed route ended with 0
violations; the ECO stage took two rounds, removed ``delaybuf_67_clk_smp``
as in T3, and ended with 0 pins over their limits; the spare stage
rerouted no trunk net. On U5's build:

- U5b: the partition's sign-off read SIGNOFF PASS, 32 checks, its record
  compared, and the top's with ``--record`` SIGNOFF PASS, 32 checks (record
  of ``de414a9``). A first top run started beside the partition's stopped
  on five checks that read the partition's report before it existed, and
  was run again after it.
- U5c: ``make own-checks`` on the final netlists and U5b's parasitics and
  currents passed every check.
- The self-tests of the spare check and the scan tracer, ``make handoff``
  with the abstract read-back (296 pins), the four-state simulation of the
  final netlists and the Liberty lists passed on the same build.
- D17: the kit's main and extra DRC rules on U5's top GDS (``make
  drc-extra-top``) found 0 failed items of 862 rules, in about 80 minutes.
- After the ECO stage's port-net code moved to ``eco/port_net_guide.tcl``
  (commit ``be0c5d3``), the ECO stage ran again on U5's build and wrote both
  levels' repaired databases byte for byte as before, so the later stages
  did not run again and U5's results stand for that commit.

Lines from U5's logs:

.. code-block:: text

   SIGNOFF PASS xpi_part: 32 passed; not applicable: levels, faults
   SIGNOFF PASS xpi_top: 32 passed; not applicable: faults, record
   PASS flat timing func slow: setup 0.029 ns, hold 0.048 ns, clk_smp skew
        0.652 ns over 11525 sinks (u_part0/u_row2.tap_co_s5[12]$_DFF_P_/CLK
        to g_lane[0].u_lane.taps_s0[62]$_DFF_P_/CLK), target 0.7 ns
   PASS trunks xpi_part: 1 net, 5 runs over 15 um, Metal5 at 0.40 um or more
   PASS trunks xpi_top: 11 nets, 17 runs over 15 um, Metal5 at 0.40 um or
        more, TopMetal1 at 3.28 um or more

=====================================  ==============  ==============
Figure                                 R10 (T3)        U5
=====================================  ==============  ==============
Top setup slow, hold (sign-off)        +0.016, +0.026  +0.033, +0.048
Flat setup and hold, func slow         +0.016, +0.059  +0.029, +0.048
Flat hold, func fast                   +0.036          +0.036
Skew across the hierarchy, slow        0.670           0.652
Trunk runs off the rule                1 of 48         0 of 17
Top worst data slew, slow              0.5741          0.5743
Top SRAM output load, slow             59.0 fF         62.4 fF
IR drop, top (VDD)                     1.31%           1.39%
Grid current density, top              41.0%           41.0%
Design power on the workload           311.91 mW       311.93 mW
=====================================  ==============  ==============

The worst VDD drop is again at ``clk_trunk_east_buffer``, now at
x 3,911 um. The power split counts 128 of the tree builder's delay buffers
(3.49 mW). Short excerpts of U5's reports, the trunk check's lines, the
power split and the Liberty lists are in ``runs/reports/version_1_6/``.

5. Release run R11
==================

R11 was ``make signoff SIGNOFF_FLAGS=--release`` (``scripts/signoff_all.sh``)
on a clean clone of ``4b5f843`` with an empty build folder, on 2026-12-26,
at 8 threads (``THREADS=8``), in 134 minutes. It reported 0 failed
steps. The partition's build took 13 minutes and the top's 47.

- Every final database, DEF, GDS, netlist and SPEF of both levels is byte
  for byte that of U5 (GDS ``76306d8e...0bdc84e0`` and
  ``c855a7e8...0dcbddc8``), and so are the top's global route and repaired
  databases.
- Sign-off under the release bars::

     SIGNOFF PASS xpi_part: 31 passed; not applicable: lock, levels, faults
     SIGNOFF PASS xpi_top: 32 passed; not applicable: lock, faults

  Each record check passed. Sign-off found no locked limits beside the
  clone and marked its lock check not applicable; ``signoff run --only
  lock`` in the working checkout at ``4b5f843`` passed at both levels.
- The own checks passed, with U5c's figures; the trunk check read::

     PASS trunks xpi_part: 1 net, 5 runs over 15 um, Metal5 at 0.40 um or more
     PASS trunks xpi_top: 11 nets, 17 runs over 15 um, Metal5 at 0.40 um or
          more, TopMetal1 at 3.28 um or more

- The Liberty lists, the self-tests of the spare check and the scan chain
  tracer, the hand-off (34 files, tree clean) with the abstract read-back
  and the four-state simulation of the final netlists passed.
- The kit's extra DRC rules found 0 failed items on both GDS files: D18 on
  the partition's in 11 minutes, D19 on the top's in 69 minutes.

Excerpts of R11's reports are in ``runs/reports/release_1_6/``; the power
split and the trunk lines equal U5's line for line.

6. Misses and what was not checked
==================================

- The trials U4a to U4g changed the stage scripts in a scratch copy and
  ran stages by hand; their figures come from the trunk check alone.
- The top's setup slack is +0.033 ns and its worst SRAM output load
  62.4 fF against 64 fF.
