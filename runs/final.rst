===================================
Full sign-off from a clean checkout
===================================

1. Run
======

Commit ``a1f2acb`` was cloned into an empty folder, its ``build/`` linked to
an empty cache, and ``make signoff`` was run at the default 8 threads (run
final_1). It rebuilt the partition from RTL to GDS and hand-off views, ran
``signoff run`` on it, rebuilt the top on those views, ran ``signoff run`` on
the top, and then the own checks and the four-state simulation of the final
netlists. The whole run took about 65 minutes. The top's figures were then
recorded by a second, identical sign-off run with ``--record`` (final_1r),
because the top had no row in ``runs/signoff.csv`` yet.

2. Partition
============

The partition's run passes every check. Its figures equal those of run
part_route_8, so the flow rebuilt the same layout.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 41 s
   PASS  drc          3 of 3 items passed, 664 s
   SIGNOFF PASS xpi_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

====================================  ==========
Figure                                Value
====================================  ==========
Setup slack, slow (ns)                +0.260
Hold slack, fast (ns)                 +0.013
Clock latency, skew (ns)              2.140, 0.528
IR drop                               0.26%
Placed cells                          24,345
Power (mW)                            75.4
====================================  ==========

3. Top
======

The top's global route had no overflow, and detailed routing finished without
violations after two antenna rounds. The ECO stage repaired 129 pins over
their limits on 47 nets, found no setup path to repair on the extracted
route, and left 13 pins over, most of them clock pins of the lane.

.. code-block:: text

   Metal5          852218        125269           14.70%             0 /  0 /  0
   TopMetal1          70218          1894            2.70%             0 /  0 /  0
   Total          2282850        325533           14.26%             0 /  0 /  0
   [INFO FLW-0093] 129 pins over their limits on 47 nets before repair
   [INFO FLW-0099] 13 pins over their limits after repair

Sign-off passed 26 checks, DRC (709 s, main rules), LVS, IR and routing among
them. The misses follow.

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.18305 ns, u_table2.u_sram/A_DOUT[21] to u_arbiter.g_part[2].capture[21]
   fail hold/func/fast_1p32V_m40C: -0.009394 ns, u_intake.held_valid[0]$_DFF_PN0_/Q to u_table0.u_sram/A_REN
   fail slew/func/slow_1p08V_125C: 2 pins over; worst place11784/A 0.617 ns (at most 0.6)
   fail port_buffers: 168 ports meet logic with no buffer or pad between
   fail slew/func/typ_1p20V_25C: 244.74 ps (at most 150), g_lane[0].u_lane.slot_s8[7]$_DFF_P_/CLK; 24 of 2729 pins over
   error run: runs/signoff.csv has no row for xpi_top: run once with --record, and commit it

The following table compares the top with its first routed run.

=============================  ================  ================
Figure                         top_signoff_1     final_1
=============================  ================  ================
Setup slack, slow (ns)         -0.373            +0.183
Hold slack, fast (ns)          pass              -0.009
Slew pins over, slow           60                2
IR drop                        pass              0.92%
Placed cells                   not recorded      31,167
Die (um)                       6,188.64 x        6,239.04 x
                               1,236.06          1,247.40
=============================  ================  ================

The setup path of top_signoff_1 (``u_sweep.sweep`` into ``u_table0``) is met.
The one hold miss is an SRAM read enable at the fast corner, which the ECO
stage does not repair. The clock slews sit on the lane's gated stage 7 and 8
branches, whose few registers the tree builder spread along the band.

4. Own checks
=============

The own checks ran on the final netlists, with sign-off's parasitics and
currents. ``make own-checks`` stopped at the first failing check, so the
checks after it were run by hand on the same views, and the target now runs
every check before it fails.

.. code-block:: text

   FAIL geometry xpi_part: 57.2% (359082 um2 of cells over 628276 um2), target 53.0 +/- 3.0 points
   PASS geometry xpi_top: partitions in a row with channels of 40.32, 40.32, 40.32 um, tables MX, die 6239.04 x 1247.40 um (5.002:1)
   FAIL current density build/signoff/xpi_top: worst 75.4% of the limit on Metal1; Metal1 above 70%
   PASS trunks xpi_part: 1 net, 9 runs over 15 um, Metal5 at 0.40 um or more
   FAIL trunks xpi_top: 1 of 26 runs off the rule, worst clk_trunk_riser0 302.82 um vertical on Metal5 at 0.40 um (not TopMetal1)
   FAIL flat timing func slow: setup 0.057 ns, hold -0.040 ns, clk_smp skew 0.988 ns over 11499 sinks
   FAIL flat timing func fast: setup 2.904 ns, hold -0.045 ns, clk_smp skew 0.397 ns over 11499 sinks

The scan flush through all 20 chains (11,537 flops), the four-state
simulation of the RTL and of the final netlists, and the partition's grid
current density (30.2%) pass. The flat skew runs from the earliest partition
registers at 3.262 ns to the lane's stage 8 registers at 4.250 ns. Flat hold
inside the partition read -0.013 ns at the fast corner, where the partition's
own run reads +0.013 ns, and this gap was not traced.

5. Not done
===========

The following were not done in this session:

* a hold repair on the extracted route of the top,
* port buffers for the stream inputs in rows along the north strip (tried on
  a branch, where the strip rows, their grid and the buffers were legal, but
  hold repair on the stream nets overflowed the global route above
  ``u_part1``),
* a trim of the top registers' balance on the extracted route.

The kit's extra DRC rules were run afterwards on the top's GDS alone (run
top_drc_2, ``signoff run --only drc`` with ``extra_rules = true`` in a copy of
the configuration) and passed in 3,850 s.
