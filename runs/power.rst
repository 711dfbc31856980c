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

========  ============================================  ==========  ===============  =======
Run       Change                                        Clock (mW)  Sinks at slow    Balance
========  ============================================  ==========  ===============  =======
R2        xpi_part, release 1.0                         10.4        1.92 to 2.17 ns  310
C2        xpi_part, root ``buf_4``, balance ``buf_1``   6.3         2.03 to 2.28 ns  547
R2        xpi_top, release 1.0                          12.4        3.26 to 3.56 ns  1,120
C3        xpi_top, root ``buf_8``, balance ``buf_1``,   9.1         3.05 to 3.33 ns  1,203
          six rounds
C4        xpi_top, C3 with ``buf_4`` and the band       6.2         4.10 to 4.37 ns  482
          cut into four trees, eight rounds
========  ============================================  ==========  ===============  =======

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

6. Attempt 4: runs W10, W11 and the probes C5 to C7
===================================================

Run W10 repeated W9's global route stage from the same tree (commit
``18a1347`` with the partition's builder root at ``sg13g2_buf_4``, in a
scratch checkout). It stopped at the same place: 28 antenna violations, 16
jumpers, 13 violations, 25 diodes, and then the incremental route after the
diodes ran for over 18 minutes without a line of output, in
``GlobalRouter::updateDirtyRoutes`` and ``FastRouteCore::mazeRouteMSMD``
(read with gdb). The hang is therefore a property of this route, not a
chance. The initial global route of that tree needed 19 extra iterations to
clear its overflow, and the reroute after the diodes tries to clear the
overflow of the nets it touches in the same way. With ``repair_antennas
-allow_congestion`` the same stage ended at once with 0 antenna violations,
and detailed routing then reported 0 routing violations.

Run W11 was attempt 4, a full ``make signoff`` in a scratch checkout with
the partition's builder root ``sg13g2_buf_4``, 1.0's balance
(``sg13g2_buf_4``, four rounds) and the top at 1.0's tree settings. It met
two faults of the flow, each on a net that 1.0's route had not met:

- The top's antenna repair wanted a diode on a stream port's net, which the
  flow holds with dont_touch, and stopped with ODB-0373. The hold is now
  lifted for the antenna repair alone (``repair_antennas_on_held_nets`` in
  ``flow/load.tcl``, 336 nets at the top) and set again after it.
- The ECO on the extracted route found ``scan_in[9]`` of the top 1 ps over
  the slew limit, on a net that the port itself drives, and stopped with
  FLW-0094. Such a net now gets a buffer beside its port. Its second round
  then left ``u_table3.u_sram/A_DIN[3]`` at 0.63 ns, because a buffer that
  drives a violating net took only one drive step a round; it now steps up
  until the net is within its limits (commit ``dc0e1c6``).

W11's top was finished with the first two fixes only, outside make (so that
the partition was not rebuilt), and its own checks were not used, since
that sequence also rewrote the partition's netlist from the ECO stage. The
sign-off figures stand:

==========================  ===========  ===========  ===================
Figure                      R2 (1.0)     W11          Limit or held
==========================  ===========  ===========  ===================
Design power, workload      334.31 mW    308.76 mW    300.0 mW
Partition power             79.49 mW     73.08 mW
Partition clock group       17.63 mW     11.30 mW
Partition sinks, slow       1.831-2.063  1.905-2.183
Partition setup, hold       +0.139,      +0.130,      >= 0
                            +0.070 ns    +0.063 ns
Top setup, hold             +0.230,      +0.162,      >= 0
                            +0.075 ns    +0.067 ns
==========================  ===========  ===========  ===================

Both levels passed every sign-off check but ``record`` and ``rebuilt``,
which compare with the committed figures and views of 1.0, and the top's
``levels``, which reads the partition's verdict.

The partition's clock group fell by 6.34 mW, in these parts (W11 against R2,
``scripts/power_breakdown.py``):

.. code-block:: text

   part                                          R2 cells    mW   W11 cells    mW
   tree buffers, sg13g2_buf_16 (R2) / buf_4 (W11)     405  8.860        405  3.864
   tree buffers, sg13g2_buf_8                          253  3.958        253  3.804
   leaf delay buffers (flow's balance)                 310  2.070        461  2.426
   tree delay buffers (tree builder's balance)          75  1.871         66  0.570

The smaller root made the builder's tree less even, so the flow's balance
added 151 more delay buffers, and the partition's window moved 0.07 to
0.12 ns later.

Three probes judged further changes before they were put into a run:

- C5: the partition's builder root ``sg13g2_buf_8`` (with 1.0's balance),
  taken to global route. Setup read -0.948 ns there, against -0.428 ns for
  1.0 and -0.543 ns for W11's tree, so it was not taken further.
- C6: the partition's tree of ``sg13g2_buf_4`` alone, root and levels. The
  clock cells' estimate at the tree fell only from 6.86 to 6.74 mW, with
  807 balance buffers and the sinks at 2.37 to 2.63 ns, so it was not
  taken further.
- C7: the top's builder root ``sg13g2_buf_8`` on W11's partition, routed
  and repaired by the ECO. The clock cells' estimate at the tree fell from
  12.0 to 9.3 mW, but on the routed top (the flow's extracted SPEF at slow)
  the ``clk_smp`` sinks of both levels spread over 0.715 ns, against
  0.621 ns for W11's top read the same way and the limit of 0.7 ns. The
  partition pins arrived earlier and the top's latest registers did not, so
  it was not kept.

The spread in C7 and W11 was read by a probe script that is not in the
repository: the routed top with the partitions' views and the latency file
of their views, each sink's late arrival at slow, and the earliest and
latest over the top's registers and SRAMs and the pins plus the partition's
own latency window. On R2 it read 0.681 ns, equal to the own flat timing
check of R1.

7. Runs W12 and E1
==================

Run W12 was ``make signoff SIGNOFF_FLAGS=--record`` of commit ``dc0e1c6``
in the working checkout with an empty build folder (8 threads for the
partition, 12 for the top). Its partition drew 73.135 mW (clock group
11.303 mW in 1,451 cells) with setup +0.145 ns and hold +0.063 ns, and
passed every check but ``rebuilt``. Its top drew 309.10 mW in all and
failed ``clocks`` besides the checks that compare with 1.0: four registers
on one net of the tree builder, ``clknet_4_13_0_clk_smp_regs``, had 171 ps
of clock slew at typical against sign-off's 150 ps, because the builder's
``sg13g2_buf_8`` stood 330 to 630 um from them. The own flat timing read
``clk_smp`` skew of 0.890 ns at slow, from ``u_table3.u_sram/A_CLK`` at
3.677 ns, 0.21 ns ahead of the partitions' earliest register, to
``u_arbiter.read_issued[3]`` at 4.567 ns, and setup 0.000 ns. Every other
own check passed, among them the routed partition's utilization of 52.2%.

The ECO took two steps more (commit ``535def5``): a clock net with a sink
over 0.20 ns at slow has its buffer stepped up (slow reads about 1.42 times
typical on this tree), and at the top an SRAM clock pin more than 0.05 ns
ahead of the partitions' window gets a buffer beside it, one at a time.
Run E1 applied that ECO to W12's routed top in a scratch checkout, at 8
threads, and then ran the top's reports, GDS, hand-off views, sign-off and
the own checks on W12's partition:

- ECO: ``clknet_4_13_0_clk_smp_regs`` to ``sg13g2_buf_16`` (worst sink
  0.184 ns at slow), one buffer ahead of ``u_table3.u_sram/A_CLK``, and 0
  pins over their limits after the second round.
- Sign-off of the top: every check passes but ``rebuilt`` and ``levels``,
  which compare with 1.0's views and read the partition's verdict; clocks,
  electrical, slack (setup +0.200 ns, hold +0.073 ns), DRC, LVS and IR
  among them. Power 309.09 mW.
- Own checks: all pass. Flat func slow setup +0.006 ns and hold +0.100 ns;
  ``clk_smp`` skew 0.693 ns at slow and 0.314 ns at fast; grid current
  density 27.1% and 36.2% of the limit; scan flush, geometry, trunks and
  four-state simulation pass.
- The kit's main and extra DRC rules on E1's top GDS (``make
  drc-extra-top``, SHA-256 ``c5e13064...82ba3d``): no failed item, in
  3,641 s; density not checked, since the GDS has no fill.

E1 therefore meets every limit of the requirements, and misses three bars
of release 1.1:

==========================  ===========  ===========  ===================
Figure                      R2 (1.0)     E1           Bar of release 1.1
==========================  ===========  ===========  ===================
Design power, workload      334.31 mW    309.09 mW    300.0 mW
Flat setup, func slow       +0.016 ns    +0.006 ns    +0.016 ns (held)
Flat skew, slow             0.681 ns     0.693 ns     0.681 ns (held)
==========================  ===========  ===========  ===================

The flat setup path is inside the top, ``g_lane[0].u_lane.taps_s0[56]`` to
``det_rows_s1[113]``, which the top's own sign-off reads at +0.200 ns. Set
side by side, the flat session reads the launch clock 0.041 ns later
(4.361 against 4.320 ns), the data path 0.136 ns slower (arrival 10.621
against 10.444 ns) and the capture clock 0.038 ns earlier, and credits
0.022 ns more reconvergence. The data path's difference, 2% of its delay,
was not explained (delay calculation and libraries of the two sessions were
not compared); 1.0 had the same kind of gap (+0.016 flat against +0.230 at
the top).
The skew runs from ``u_table3.u_sram/A_CLK`` to
the lane's stage 7 registers; the SRAM stays 0.05 ns ahead of the window by
the ECO's lead.

Latency of ``clk_smp`` at slow (E1's routed top with sign-off's SPEF,
``scripts/clock_window.tcl``; the partition from its views of W12), against
1.0 (run W6 and the partition of W4), in ns, and the clock cells of each
level from ``scripts/power_breakdown.py``:

=====================================  ====================  ====================
Figure                                 1.0                   E1 (W12 partition)
=====================================  ====================  ====================
Partition sinks, earliest to latest    1.831 to 2.063        1.905 to 2.184
Partition pins, late                   2.017 to 2.092        1.945 to 2.022
Top registers (min, mean, max)         3.932, 4.145, 4.518   4.003, 4.285, 4.503
Table SRAM clock pins                  3.837 to 4.087        3.810 to 4.032
Clock cells, partition                 1,309                 1,451
Clock cells, top's own                 2,640                 2,915
Top's own power (clock group)          16.36 mW (9.28)       16.55 mW (9.49)
=====================================  ====================  ====================

The top's own power did not fall: its balance added 294 leaf delay buffers
to follow the partitions' later window. Run E1's ECO was run at 8 threads
and the flow's top runs at 12, so a rebuild of the top from commit
``535def5`` has not been shown equal to E1.

After E1, the flow on ``main`` built W12's design with E1's ECO, and
``views/`` and ``runs/signoff.csv`` stayed those of release 1.0. The steps
that E1 pointed at were a clock window repair that also takes the table
SRAMs to the window's start (by reasoning: a lead of 0 would have taken
E1's skew to about 0.65 ns), an explanation of the 0.136 ns by which the
flat session read the lane's data path slower than the top's sign-off, and
then a release run. Section 8 takes them.

8. Release 1.1: runs F1, W13 and R4
===================================

Probe F1 ran ``scripts/flat_timing.tcl`` on E1's netlists and SPEF with one
change, the cell Liberty read from sign-off's copy of the kit's library
(the installed flow's platform files, revision 0.1.3 in their headers) in
place of the flow's long-life copies of the kit's own files (revision
0.1.4). The lane path ``taps_s0[56]`` to ``det_rows_s1[113]`` then read
+0.200 ns, which is the top's sign-off figure, the partition path +0.231 ns,
and the skew 0.680 ns. The flat gap is therefore the difference between the
two revisions of the cell library: the flow, the ECO and the own flat check
time against the later one, which is slower on these paths, and sign-off
against the earlier one. The own checks keep the flow's library, which is
the pessimistic side here; the gap is listed as a weakness in the release
note.

Commit ``8eadb4b`` gave the ECO's setup repair on the top a margin of
0.04 ns (``eco_setup_margin`` in ``flow/settings_xpi_top.tcl``; 0 at the
partition), so that the flow's own timing, and with it the flat check, keeps
the lane paths above 1.0's +0.016 ns, and set the table SRAMs' clock lead to
0 (``sram_clock_lead``), so that no SRAM clock pin stands ahead of the
partitions' window. Run W13 was ``make signoff SIGNOFF_FLAGS=--record`` of
that commit in the working checkout with an empty build folder. Its
partition's ``final.v`` came out equal to W12's. Its top's two ECO rounds
left ``u_table2.u_sram/A_DIN[46]`` at 0.599 ns of slew against the SRAM
pin's limit of 0.5952 ns; a third round, run by hand as ``ECO_ROUND=3``,
cleared it, and commit ``910b5b5`` makes the ECO rule run up to four rounds
while a round leaves a pin over its limit. The top's stages after the ECO,
its sign-off with ``--record`` and the own checks followed, and commit
``63eae91`` took W13's hand-off views and sign-off record.

=====================================  ===========  ===========  ===================
Figure                                 R2 (1.0)     W13          Bar of release 1.1
=====================================  ===========  ===========  ===================
Design power, workload                 334.31 mW    309.10 mW    300.0 mW
Flat setup, func slow                  +0.016 ns    +0.019 ns    +0.016 ns (held)
Flat hold, func fast                   +0.049 ns    +0.042 ns    >= 0
Flat skew, slow                        0.681 ns     0.616 ns     0.681 ns (held)
Top's worst data slew, slow            0.5989 ns    0.5936 ns    0.5989 ns (held)
Top setup slow, hold fast (sign-off)   +0.230,      +0.252,      >= 0
                                       +0.075 ns    +0.073 ns
Partition setup, hold (sign-off)       +0.139,      +0.145,      >= 0
                                       +0.070 ns    +0.063 ns
Routed partition utilization           54.1%        52.2%        53% +/- 3
IR drop, partition and top (worst)     0.40%,       0.30%,       0.5%, 2.5%
                                       0.82%        0.81%
Grid current density, part and top     28.5%,       27.1%,       <= 70%
                                       36.0%        36.2%
=====================================  ===========  ===========  ===================

The flat setup path of W13 is a partition path,
``u_delay.codes_s2[3]`` to ``u_row1.sum_re_s3[8]``; the skew runs from
``u_part0/u_loop.visited[252]`` at 3.887 ns to
``g_lane[0].u_lane.slot_s7[7]`` at 4.503 ns. Every held figure of 1.0 is
met, and the power bar is missed by 9.10 mW. Latency of ``clk_smp`` at slow
(``scripts/clock_window.tcl`` on W13 with sign-off's SPEF) and the clock
cells of each level (``scripts/power_breakdown.py``):

=====================================  ====================  ====================
Figure                                 1.0                   W13 (1.1)
=====================================  ====================  ====================
Partition sinks, earliest to latest    1.831 to 2.063        1.905 to 2.184
Partition pins, late                   2.017 to 2.092        1.945 to 2.022
Top registers (min, mean, max)         3.932, 4.145, 4.518   4.002, 4.285, 4.503
Table SRAM clock pins                  3.837 to 4.087        3.919 to 4.032
Clock cells, partition                 1,309                 1,451
Clock cells, top's own                 2,640                 2,916
Top's own power (clock group)          16.36 mW (9.28)       16.55 mW (9.49)
=====================================  ====================  ====================

Run R4, the release run of 1.1, was ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of ``63eae91`` beside the working checkout with an empty
build folder; the release note (section 7) gives its results.
Both levels read SIGNOFF PASS under the release bars with every figure of
W13 (sign-off's ``record`` check against W13's rows of
``runs/signoff.csv``, and its ``rebuilt`` check against W13's committed
views); the top's ECO ran its three rounds from the Makefile; every own
check passed with W13's figures; and the kit's extra DRC rules found no
failed item on either GDS. Probe F2 repeated F1's swap of the cell Liberty
on R4's views: setup +0.231 ns, hold +0.169 ns and skew 0.606 ns at slow,
against +0.019 ns, +0.100 ns and 0.616 ns with the flow's library.
