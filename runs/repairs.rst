.. ===========================================================================
.. repairs.rst
.. Version 1.4: the repairs' layout, runs Y1 to Y5, R7 and R8
.. ===========================================================================

===========================================
Amiensel-XPI layout of the 1.4 repairs
===========================================

1. Changes that needed a layout
===============================

Version 1.4 repairs the tap update (a shift rounded to the nearest in place
of a floor shift, and a reset step of 3), keeps a write of 1 that was raised
before ``rst_smp_n`` from clearing a status bit, and feeds the top's IR run
at the ends of its TopMetal2 straps only. The first two change the RTL of
both levels (specification, section 7.4), so both are laid out again from
synthesis. The partition's synthesized cell area grew by 1.7% (252,517 um2
without buffers against about 248,200 um2), from the rounding of the eight
gradient candidates.

Runs Y1 to Y5 are in the working build at 8 threads for the partition and
12 for the top, and R7 on a clean clone at the same counts. From R8 on the
top runs at 8 threads too (section 5).

2. The partition's south channel (runs Y1 to Y4)
================================================

Run Y1 built the partition with the flow of release 1.3. Its first global
route ended with 83 overflows, 57 of them on three export nets
(``exp_taps[80]``, ``[85]`` and ``[92]``) that the router sent upright over
the south SRAMs, where Metal2 and Metal4 have no capacity:

.. code-block:: text

   Metal2           66567         35847           53.85%             0 /  1 /  2
   Metal4          164899         28571           17.33%             0 /  1 / 76
   Total           558947        162204           29.02%             2 /  2 / 83

The channel between the south SRAMs (x 716.75 to 797.28 um) held 94 export
registers, 89 port buffers, 91 tie cells for the registers' reset pins and
some 50 buffers, at about 72% of its area. Tie cells and port buffers that
found no site there were legalized up to 170 um above their loads, so that
their nets and every south pin's net crossed the full channel upright.

Run Y2 lowered the Metal2 adjustment inside the channel alone by a region
adjustment. A region adjustment lowers the capacity further rather than
replacing the layer's, and the route ended with 486 overflows. Run Y3 took
the partition's Metal2 adjustment to 0.5 everywhere. Its global route had no
overflow, but the router reached it with detours: after the first round of
the ECO stage three export registers' outputs carried 0.35 pF, with slews
up to 2.96 ns and setup at -0.996 ns.

Run Y4 kept the common adjustments and put a soft placement blockage over
the channel, up to the SRAMs' top edge (``flow/xpi_part_floorplan.tcl``).
The global placer then keeps the export registers and their tie cells in
the band above, and legalization puts the port buffers in the channel
beside their pins. Its global route had no overflow with 11% less demand,
and the extracted route after the ECO stage read setup +0.026 ns and hold
+0.023 ns with no pin over its limit.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Y1          Y2          Y3          Y4
=====================================  ==========  ==========  ==========  ==========
Global route overflow                  83          486         0           0
Global route demand                    162,204     164,797     156,982     144,369
Setup at global route (ns)             stopped     stopped     -0.871      -0.579
Setup after the ECO stage (ns)         stopped     stopped     -0.996      +0.026
Pins over their limits after ECO       stopped     stopped     15          0
=====================================  ==========  ==========  ==========  ==========

3. Slews at sign-off (run Y5)
=============================

Sign-off of Y4's partition failed ``electrical`` on three pins of one
export register's output net, which now runs from the band down to its
port buffer in the channel:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst output9223/A 0.6094 ns
        (at most 0.6), u_writeback.exp_taps[21]$_DFF_P_/SCD 0.6087 ns (at most 0.6)

The ECO stage had left no pin over the limit on its own extraction, which
scales the kit's nominal rules, while sign-off extracts the route itself.
The stage now repairs every pin within 4% of the data slew limit
(``flow/eco.tcl``). In run Y5 it found 6 such pins on 2 nets and put a
buffer beside each driver, and the extracted route read setup +0.039 ns
and hold +0.023 ns.

The top, built from its RTL on Y5's partition in the same run, read
SIGNOFF PASS (32 checks). Of the project's own checks, the
top missed two: the grid current density read 76.3% of the limit on a
Metal1 VDD rail beside the clock trunk's root, and ``clk_trunk_spine``
dropped 15.12 um upright on Metal4 to the tap buffer, which the clock stage
places four rows below the spine's row. An IR run of Y5's top with every pin
shape held at the supply, as in releases 1.0 to 1.3, read the same rail at
77.7% and a VDD drop of 1.40%, so neither comes from the new feed.

4. Release run R7
=================

R7 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``bd20891``. Its partition was Y5's byte for byte (final DEF, GDS and
netlist) and passed sign-off under the release bars. The top's inputs to
placement were Y5's (equal stamps and floorplan, scan and grid databases),
but its timing-driven global placement at 12 threads departed from Y5's at
the 363rd iteration:

.. code-block:: text

   Y5  [INFO GPL-0101]    Iter: 363, overflow: 0.194, keep resizer changes at: 1, HPWL: 2201638527
   R7  [INFO GPL-0101]    Iter: 363, overflow: 0.193, keep resizer changes at: 1, HPWL: 2201689150

Both runs shared the machine with other jobs. R7's top is therefore a layout
of its own, and its sign-off failed ``rebuilt`` on Y5's committed views.
With R7's views committed (``a265bfa``), the top's sign-off was run again on
R7's build (R7b): every check passed but ``electrical``.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table0.u_sram/A_DOUT[7] 64.4 fF (at most 64)

The ECO stage repairs slew within 4% of its limit but load only over it,
and on its own extraction that pin was under 64 fF. The following table
gives the top of both runs.

=====================================  ==============  ==============
Figure                                 Y5              R7, R7b
=====================================  ==============  ==============
Sign-off                               PASS            FAIL, electrical
Setup slow, hold fast (ns)             +0.030, +0.030  +0.044, +0.041
Worst load on an SRAM output (fF)      59.5            64.4
IR drop, VDD and VSS                   2.01%, 1.25%    1.89%, 1.25%
Design power (mW)                      310.79          310.57
Flat skew at slow (ns)                 0.697           0.692
Grid current density, top              76.3%           73.0%
Trunk runs off the rule                1 of 40         1 of 29
=====================================  ==============  ==============

R7's trunk miss is ``clk_trunk_west``, which runs 333.12 um horizontal on
Metal3 at minimum width where the rule asks for Metal5 at double width.
The three misses stood in ``signoff/pending`` until R8 (section 5).

5. Closure of the top (tests P8a, C8a and E8a, release run R8)
==============================================================

Each of R7's misses was traced on Y5's databases, and the flow was changed
at its cause (commit ``6bfa06e``):

- Load. The ECO stage repaired load only over the Liberty limit, and its
  extraction read ``u_table0.u_sram/A_DOUT[7]`` under 64 fF where sign-off
  read 64.4 fF. A design-wide limit would bind every standard cell, and
  OpenSTA applies no limit set on a pin of a cell, so the stage now sets one
  on each SRAM cell, 4% under the lowest ``max_capacitance`` of its slow
  Liberty view (61.4 fF). Test E8a ran the ECO stage with it on Y5's routed
  top: the same 105 pins on 37 nets were over before repair as in Y5, none
  after one round, and the slack was Y5's (+0.031 ns, hold +0.030 ns).
- Current density. The rail at y 446.04 um is the upper rail of the
  spine's row, directly below the partitions. The band's TopMetal1 stripes
  end at y 444.58 um, short of the partitions' edge, so that rail has via
  stacks only in the channels and margins (x 11, 1,566, 3,120 um and so
  on, 1,555 um apart), where the rail below it (y 442.26 um) has one every
  64.8 um. The tree builder's latency balance inserted 100 delay buffers in
  Y5 (96 on ``clk_smp``), each a copy of its root buffer, ``sg13g2_buf_16``
  (23 uW each at the workload), and 21 of them in one chain
  (``delaybuf_75`` to ``delaybuf_95``) stood on the spine's row. Sign-off's
  IR currents on that rail grow by about 20 uA at each of them, from
  0.141 mA at x 2,914 um to 0.336 mA at x 3,115 um beside the stack at
  3,120.8 um. The tree stage now follows each of its three legalizations
  with one that keeps the tree's cells off that row: they move to the row
  below, the cells already on the row are held, and the row is closed by a
  placement blockage while the legalizer runs. The trunk's cells stay.
- Trunk. The tap buffer stands three rows below the spine's row in place
  of four, so the spine's drop to it is 11.34 um and counts as pin access.
- Repeat. The top's place stage alone, from Y5's grid database, wrote six
  equal databases at 1, 4 and 8 threads, two runs each (test P8a), where
  Y5 and R7 at 12 threads had differed. The top now runs at 8 threads.

Test C8a ran the tree stage at 6 threads on P8a's placement: the three legalizations
moved 19, 2 and 0 tree cells off the spine's row and left none, at the
slack of the stage before the change (+0.066 ns, hold +0.041 ns).

Run R8 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``6bfa06e``, with an empty build folder, at 8 threads for both levels. It
took 133 minutes, and one step failed, the top's sign-off. Its
partition was Y5's and R7's byte for byte (final DEF and GDS) and read
SIGNOFF PASS under the release bars. The top's grid, placement and tree
databases came out byte for byte as those of P8a and C8a (C8a ran at 6
threads). Its sign-off failed only ``rebuilt``, on R7's committed views, and
``electrical`` on the pending row for the load, under which nothing failed
any more. With R8's views committed and the pending list emptied
(``1cae135``), the top's sign-off was run again on R8's build, once with
``--record`` (R8b) and once under the release bars (R8c).

=====================================  ==============  ==============
Figure                                 R7, R7b         R8, R8c
=====================================  ==============  ==============
Top sign-off, release bars             FAIL,           PASS,
                                       electrical      32 checks
Setup slow, hold fast (ns)             +0.044, +0.041  +0.049, +0.041
Worst load on an SRAM output (fF)      64.4            61.5
IR drop, VDD and VSS                   1.89%, 1.25%    1.30%, 1.25%
Design power (mW)                      310.57          310.62
Flat skew at slow (ns)                 0.692           0.696
Flat hold, func slow and fast (ns)     +0.053, +0.036  +0.010, +0.027
Grid current density, top              73.0%           40.9%
                                       (Metal1)        (TopMetal1)
Trunk runs off the rule                1 of 29         0 of 28
=====================================  ==============  ==============

The VDD drop fell with the chain: in Y5 and R7 its worst point lay on the
spine's row (at ``clk_trunk_node_buffer`` in Y5, 24.2 mV), and in R8 it is
over ``u_part1`` (15.6 mV). The top's worst Metal1 segment reads 25.4%. The
flat hold at slow, +0.010 ns, is on the input port ``scan_in[1]`` under its
port budget to ``u_bridge_sample.read_data[24]``.
