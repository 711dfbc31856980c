.. ===========================================================================
.. stale_mark.rst
.. Version 1.5: the stale mark's repair, runs T1 to T3, R9 and R10
.. ===========================================================================

===========================================
Amiensel-XPI layout of the 1.5 stale mark
===========================================

1. Cause and change
===================

Version 1.4 marked a bridge access as stale when the synchronized request
level was high at edge E3, and a stale write of 1 cleared no bit of
ALARM_STATUS or EARLY_STATUS. A host that raises its next write right after
the ``clk_host`` edge at which ``host_ack`` falls has that write accepted
only once the returned acknowledge of the write before is low, two to four
``clk_host`` edges later. With ``rst_smp_n`` falling just after the raise
and held for two ``clk_smp`` cycles, the request level rose after E3, and
the write was made after the sweep as a fresh one. It cleared the
table-cleared bit that the reset had set.

The sample side now keeps the mark for 31 edges from E3 and checks the
request level first at E34, then until it is seen low
(``xpi_top_bridge_sample``, commit ``c833289``). The interface, section
6.5, derives the window. Only the top's RTL changes, by three flops and
their incrementer, so the top was laid out again on the partition of 1.4.

2. Testbench
============

The top bench's test ``w1c`` (run ``+test=reset_smp +then=w1c``) gained
two blocks. Both were run on the RTL of 1.4 (commit ``0d1abec``) and on the
repaired RTL, with Verilator at ``+period_ns=7.407``.

======================================  ============  =============  ==========
Trials                                  Count         1.4 RTL        1.5 RTL
======================================  ============  =============  ==========
Write raised as ``host_ack`` falls,     6             4 fail         pass
ALARM_STATUS bit 1
Write raised as ``host_ack`` falls,     4             3 fail         pass
EARLY_STATUS bit p
Write 180.7 to 196.5 ns after the       6             6 fail         pass
release, stale side
Write 241.5 to 260.1 ns after the       6             pass           pass
release, fresh side
======================================  ============  =============  ==========

In the first block the reset falls 1.2 ns after the raise, and the start of
the write before is stepped through the ``clk_smp`` cycle so that the reset
lands at six points of it. The trials that pass on the 1.4 RTL are those
where the request level still rose before E3. The run also passes with
``LANES`` = 2 (70,412 cycles). A probe outside the bench moved the raise
over 80 points after the release, at 20 phases: every write raised up to
213.6 ns after the release was stale and every one from 214.5 ns was fresh,
inside the window of the interface, section 6.5. The bench releases the
reset 0.1 period after a falling ``clk_smp`` edge, so the early and late
ends of the range of E32 (229.6 to 237.0 ns after the release) are not
exercised.

3. Layout (run T1)
==================

Run T1 built the top from synthesis in the working build at 8 threads, on
the partition views of 1.4, which are unchanged. No setting of the flow
changed. The following table gives the stages beside release run R8 of
1.4.

=====================================  ==============  ==============
Figure                                 R8 (1.4)        T1
=====================================  ==============  ==============
Synthesized cells (sign-off)           23,068          23,083
Placed setup, slow, ideal clocks       +0.259 ns       +0.195 ns
Global route overflow                  0               0
Top sign-off, setup slow               +0.049 ns       +0.027 ns
Top sign-off, hold (worst corner)      +0.031 ns       +0.026 ns
Cell area                              511,788 um2     525,764 um2
Wire length                            2,656,310 um    2,808,582 um
Design power on the workload           310.62 mW       311.93 mW
Clock pin slew, typical                61.0 ps         76.6 ps
IR drop, top                           1.30%           1.32%
=====================================  ==============  ==============

Three flops moved the top's timing-driven placement, and the layout is
new throughout. Its wire is 5.7% longer and its cells 2.7% larger, the
tree stage moved 25, 6 and 0 tree cells off the spine's row, and the ECO
stage repaired 179 pins on 71 nets in two rounds. The top's abstract is
byte for byte that of 1.4.

The top's sign-off with ``--record`` on T1's build (T1b, commit
``36351b9``) read SIGNOFF PASS, 32 checks, and wrote the record of commit
``ad21833``.

4. Own checks on T1 (run R9)
============================

Run R9 was ``make signoff SIGNOFF_FLAGS=--release`` in the working checkout
at ``ad21833``, on T1's build with the partition of 1.4. Both levels read
SIGNOFF PASS under the release bars (partition 32 checks, top 33). Two of
the project's own checks failed:

- Flat timing at slow: ``clk_smp skew 0.713 ns over 11525 sinks
  (u_part0/u_row2.tap_co_s5[12]$_DFF_P_/CLK to
  g_lane[0].u_lane.select_s8[0]$_DFF_P_/CLK), target 0.7 ns``. The late end
  was one register alone behind the clock gate copy
  ``clone_1_g_lane[0].u_lane.g_stage[8].u_gate.u_cell_clone2``, which four
  of the tree builder's delay buffers (``delaybuf_64_clk_smp`` to
  ``delaybuf_67_clk_smp``) fed. On the extracted route of the ECO stage it
  came 0.046 ns after every other leaf, and 0.749 ns after the partitions'
  window. Without it the flat skew read 0.667 ns.
- Clock trunks: ``2 of 49 runs off the rule``. ``clk_trunk_pair_east`` ran
  33.60 um upright on Metal4 at x 3,895.68 um, and the port's net
  ``clk_smp`` 17.22 um on Metal4 at x 3,110.88 um into the root buffer.

Every other own check passed, among them the grid current density (41.0%,
TopMetal1), the scan flush (20 chains, 11,563 flops) and the spare check.
The route stage's database showed both trunk runs already, so the ECO
stage's reroute did not make them.

5. Closure by ECO (runs T2 and T3)
==================================

The skew's cause lies in the tree: the builder balances on placement
estimates, and a single-sink branch overshot once routed. The ECO stage,
which works on the extracted route, now ranks the top's clock leaves by
their latest sink. A leaf that comes over 0.03 ns after every other leaf,
and over 0.7 ns after the partitions' window, loses the delay buffer
nearest to it on a chain that feeds it alone (commit ``cfdaf41``). On T1's
route it removed ``delaybuf_67_clk_smp``. Run T2 took T1's route through
that stage: its partition came out byte for byte as before, and the top's
sign-off T2b read SIGNOFF PASS with setup +0.018 ns.

The trunk runs were traced on T1's guides. The global router took
``clk_trunk_pair_east`` a gcell row south of the spine between x 3,276 and
3,895 um and climbed back on TopMetal1 at x 3,895.2 um, in a column where
a VSS stripe (x 3,891.58 to 3,893.78 um) and a VDD stripe (x 3,897.78 to
3,899.98 um) leave no track for the double-width rule, so the detailed
router took Metal4. The port's net came down the channel on TopMetal1 to
y 457 um, and the router joined it on Metal4 to the root buffer's input,
which lies under the VSS stripe at x 3,114.22 um. The port's net is held
from its rule in global routing, so the ECO stage had never rerouted it.
Four changes to the ECO stage were tried on T1's route, one round each.

=========================================  =====================================
Trial on T1's route                        Trunk check on the result
=========================================  =====================================
E9a: each upright trunk guide over 15 um   unchanged: the same two runs, since
moved to the nearest TopMetal1 column      the router kept Metal4 in the old
with a track for the rule                  column and the port's net was kept
E9b: spine nets guided on Metal5 along     14 of 83 runs off the rule: Metal3
the row of their highest pin               up to 78.72 um where Metal5 was full
E9c: the port's net rerouted, guided down  1 run off: the port's net on the
its column on TopMetal1 (kept,             rule (4.32 um of Metal4), the
``15c7988``)                               pair's 33.60 um Metal4 run left
E9d: as E9c, and trunk buffers whose       1 run off: the pair now 30.72 um on
output column has no track moved to one    Metal3 beside
                                           ``clk_trunk_riser_buffer2``
=========================================  =====================================

Run T3 took T1's route through the stage of ``15c7988`` (the leaf trim and
E9c) in three rounds, at 8 threads. Its partition is again 1.4's byte for
byte. The top's sign-off with ``--record`` on T3's build (T3b, commit
``35b9b1a``) read SIGNOFF PASS, 32 checks, and wrote the record of commit
``f5e8bb7``.

6. Release run R10
==================

Run R10 was ``make signoff SIGNOFF_FLAGS=--release`` in the working
checkout at ``f5e8bb7`` on T3's build. Both levels read SIGNOFF PASS under
the release bars (partition 32 checks, top 33 with the record compared).
The following table gives the figures of R9 (on T1) and R10 (on T3).

=====================================  ==============  ==============
Figure                                 R9 (T1)         R10 (T3)
=====================================  ==============  ==============
Top setup slow, hold (worst corner)    +0.027, +0.026  +0.016, +0.026
Flat setup and hold, func slow         +0.027, +0.062  +0.016, +0.059
Flat hold, func fast                   +0.036          +0.036
Skew across the hierarchy, slow        0.713 (FAIL)    0.670
Trunk runs off the rule                2 of 49 (FAIL)  1 of 48 (FAIL)
Grid current density, top              41.0%           41.0%
Design power on the workload           311.93 mW       311.91 mW
IR drop, top (VDD)                     1.32%           1.31%
=====================================  ==============  ==============

The skew's late end is now ``g_lane[0].u_lane.margin_s1[0]``, with the
earliest sink still in ``u_part0``. The worst VDD drop moved to
``clk_trunk_east_buffer`` on the spine's row (15.7 mV), within 2.5%.

Lines from R10's log:

.. code-block:: text

   SIGNOFF PASS xpi_part: 32 passed; not applicable: levels, faults
   SIGNOFF PASS xpi_top: 33 passed; not applicable: faults
   PASS flat timing func slow: setup 0.016 ns, hold 0.059 ns, clk_smp skew
        0.670 ns over 11525 sinks (u_part0/u_row2.tap_co_s5[12]$_DFF_P_/CLK
        to g_lane[0].u_lane.margin_s1[0]$_DFF_P_/CLK), target 0.7 ns
   FAIL trunks xpi_top: 1 of 48 runs off the rule, worst clk_trunk_pair_east
        33.60 um vertical on Metal4 at 0.20 um (not TopMetal1, under
        0.40 um), x 3895.68, y 410.34 to 443.94

The power split counts 128 of the tree builder's delay buffers (3.47 mW)
against 101 (2.73 mW) in R8. The difference comes from T1's tree, of which
the ECO stage removed one. Short excerpts of R10's reports, its power
split and its Liberty lists are in ``runs/reports/release_1_5/``.

7. Misses and what was not checked
==================================

- The trunk rule is missed by one run: ``clk_trunk_pair_east`` 33.60 um
  upright on Metal4 at 0.20 um, x 3,895.68 um, y 410.34 to 443.94 um,
  beside ``clk_trunk_east_buffer``. The cause is the global router's detour
  south of a crowded spine row into a column that the supply stripes close
  to the rule. A fix at the tree stage, which places that buffer, was not
  tried, since it lays out the top again.
- The top's setup slack at slow is +0.016 ns, on the lane's determinant
  rows (``g_lane[0].u_lane.taps_s0[13]`` to ``det_rows_s1[147]``).
- The bench releases ``rst_smp_n`` 0.1 period after a falling ``clk_smp``
  edge, so the ends of the range of E32 after the release (229.6 to
  237.0 ns) are not exercised, and the window trials write ALARM_STATUS
  only.
