.. ===========================================================================
.. power.rst
.. Power recovery for release 1.1, cause, fix and runs
.. ===========================================================================

=================================
Amiensel-XPI power recovery
=================================

1. Release 1.0 by part
======================

Run R2, a clean-checkout ``make signoff SIGNOFF_FLAGS=--release`` of
commit ``ae74df9``, rebuilt release 1.0 with every figure of R1 (334.31 mW
on the workload, 79.49 mW a partition). ``scripts/power_breakdown.py`` split
its power checks by part (``runs/reports/power_xpi_part.txt`` and
``power_xpi_top.txt``), and every group added up to sign-off's figure.

The clock group was the largest that the layout decides. The tree builder
puts its root buffer at the head of every net that it builds, and the flow
gave it ``sg13g2_buf_16``, the trunk's buffer. Each gated branch of eight
registers therefore began with the strongest buffer, and so did the
builder's delay chains, which balance the free registers' tree against the
gated one.

.. code-block:: text

   clock  tree buffers and inverters, sg13g2_buf_16     405  6.467  2.392  0.0006  8.860
   clock  tree buffers and inverters, sg13g2_buf_8      253  2.218  1.740  0.0002  3.958
   clock  leaf delay buffers (flow's balance)           310  1.290  0.780  0.0001  2.070
   clock  tree delay buffers (tree builder's balance)    75  1.466  0.405  0.0001  1.871

The tap SRAMs (32.41 mW a partition) read and write in 0.994 of the cycles.
Over the partition workload fewer than 1% of the written words equal the
word read, and no carrier returns within eight slots, so the SRAM group
offers nothing on this workload. The registers' clock pins take about
4 uW each at 135 MHz, so most of the sequential group is the clock itself.

2. Runs at the tree
===================

Each run below is the clock tree stage alone on R2's placed database, with
the power of the cells that drive a clock estimated at the typical corner,
placement parasitics and default activity, and the sinks' arrivals at slow.
This estimate read 10.4 mW for the partition's clock cells where sign-off
read 17.6 mW on the routed partition, and 12.4 mW for the top's where
sign-off read 9.3 mW with the workload's gate activity.

========  ==========================================  ==========  ===============  =======
Run       Change                                      Clock (mW)  Sinks at slow    Balance
========  ==========================================  ==========  ===============  =======
R2        xpi_part, release 1.0                       10.4        1.92 to 2.17 ns  310
C2        xpi_part, root ``buf_4``, balance ``buf_1``  6.3         2.03 to 2.28 ns  547
R2        xpi_top, release 1.0                        12.4        3.26 to 3.56 ns  1,120
C3        xpi_top, root ``buf_8``, balance ``buf_1``,  9.1         3.05 to 3.33 ns  1,203
          six rounds
C4        xpi_top, C3 with ``buf_4`` and the band     6.2         4.10 to 4.37 ns  482
          cut into four trees, eight rounds
========  ==========================================  ==========  ===============  =======

In the partition a root of ``sg13g2_buf_8`` read 7.6 mW with the sinks at
1.83 to 2.12 ns, and a leaf cluster buffer of ``sg13g2_buf_4`` saved another
0.3 mW but took the sinks to 2.35 ns with one leaf at 2.53 ns. Neither was
kept. The partition's latest sink in every run is one leaf cluster of
``exp_valid`` and the reset synchronizer at the south edge, which the
builder joined to a branch 820 um away. A repeater on that wire made it
later, not earlier, so it stays as the ceiling of the balance.

At the top, ``sg13g2_buf_4`` as the builder's root made the band's tree
slower, and four rounds left 318 leaves outside the window. C4 cut the band
at the channels' centres, with a tap for each part on the spine's row beside
its partition's riser, hung on the pair net. The band's trees then came out
0.38 ns later than the partitions, so the risers took four delay cells each.
The first of them sits on the pair net, whose slew differs along its length,
and the four partition pins spread over 0.073 ns (2.190 to 2.263 ns) against
the spine's budget of 0.05 ns. Paths across a cut would also share their
clock only up to the node buffer. C4 was not kept, and its code is not in
the flow.

3. Flow run W7
==============

Run W7 was ``make signoff`` of commit ``fa142ae`` in the working build, with
the partition's tree builder root ``sg13g2_buf_4``, the top's ``sg13g2_buf_8``,
``sg13g2_buf_1`` for the balance and six rounds at the top.

==========================  ===========  ===========  ===================
Figure                      R2 (1.0)     W7           Limit or held
==========================  ===========  ===========  ===================
Design power, workload      334.31 mW    301.48 mW    300.0 mW
Partition power             79.49 mW     71.73 mW
Partition clock group       17.63 mW     9.99 mW
Top's own logic             16.36 mW     14.54 mW
Partition sinks, slow       1.831-2.063  1.907-2.232
Partition setup, hold       +0.139 ns    +0.246 ns    >= 0
Top setup, hold             +0.230 ns    +0.153 ns    >= 0
Flat setup, slow            +0.016 ns    -0.014 ns    +0.016 ns
Flat skew, slow             0.681 ns     0.743 ns     0.681 ns
==========================  ===========  ===========  ===================

Both levels passed every sign-off check but ``record`` and ``rebuilt``,
which compare with the committed figures and views of 1.0. The flat timing
missed. The partition's routed sinks spread over 0.33 ns against 0.23 ns in
1.0, because the small root buffers made the routed branches slower than the
estimate by different amounts. At the top the latest sinks are the lane's
stage 9 registers, behind a branch of 25 buffers: it read 3.60 ns at the
tree and 4.24 ns routed, where a tree of strong roots had kept the two close.

.. code-block:: text

   clk_smp late rise arrival (ns) at every sink, earliest and latest
      3.946  u_part0/u_loop.visited[252]$_DFFE_PN0P_/CLK
      4.689  g_lane[0].u_lane.select_s9[1]$_DFF_P_/CLK

The second attempt, run W8 (commit ``03e1374``), kept ``sg13g2_buf_1`` for
the balance and gave the partition's builder ``sg13g2_buf_8`` and the top's
``sg13g2_buf_16`` again, with four rounds. The partition drew 74.14 mW
(clock group 12.40 mW) and passed its slack and clock checks, but its routed
sinks spread over 1.728 to 2.076 ns, 0.35 ns wide. Both attempts had the
small balance buffer in common, and the partition's spread had been 0.23 ns
with ``sg13g2_buf_4`` there, so W8 was stopped before the top. The third
attempt, run W9 (commit ``6a9375b``), changes only the partition's builder
root from 1.0 and keeps the rest of 1.0's tree.

Run W9 (commit ``6a9375b``) kept 1.0's balance and changed only the
partition's builder root to ``sg13g2_buf_4``. Its tree met the window at the
estimate (461 balance buffers, setup +0.136 ns and hold +0.041 ns), but the
global route stage stopped in ``repair_antennas``: after 25 diodes the
router's incremental maze route ran on one core for over 15 minutes with no
log line, and the run was stopped. The stack showed
``GlobalRouter::repairAntennas``, ``updateDirtyRoutes`` and
``FastRouteCore::mazeRouteMSMD``. The cause was not found. The flow's
settings went back to 1.0's values (commit ``70fc0f3``), and the partition's
tree from them was checked equal to R2's (section 5).

4. RTL tried and not kept
=========================

The 256 first-visit flops of each partition are clocked in every cycle and
change about once per carrier (1.5 mW of the partition's sequential group in
R2). A change of ``xpi_part_loop`` gave them sixteen clock gates, each
enabled by the port B write of one of its sixteen carriers, and was run
through sign-off's lock, design, bench, coverage and mutant checks on the
RTL in a scratch checkout (run M1). Every locked bench run passed, with the
same throughput, and the mutant bar passed, but two mutants survived that
release 1.0 does not have: an inverted bit of the vector's update logic and
the write's valid stuck at 1 in a gate's enable. The benches are locked, so
no test could be added for them, and the change was not kept.

5. Flow back at 1.0's tree
==========================

With the settings of commit ``70fc0f3``, the partition was built from RTL
to its tree in a scratch checkout (run V1), and ``synth.v``, ``place.odb``
and ``cts.odb`` came out byte for byte equal to R2's. The top's tree stage,
run on R2's placed top and partition views in the same checkout, wrote a
``cts.odb`` equal to R2's too. The later stages read no changed file, so the
flow on ``main`` rebuilds release 1.0.
