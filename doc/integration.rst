.. ===========================================================================
.. integration.rst
.. Outlines, pins, clock, supply and budgets for a parent
.. ===========================================================================

=================================
Amiensel-XPI integration notes
=================================

1. Design
=========

Amiensel-XPI is hardened as two levels. The partition ``xpi_part`` is hardened
once and placed four times (``u_part0`` to ``u_part3``) in a row along the
north side of the top die ``xpi_top``. The top's own logic and its four
carrier-table SRAMs fill a band along the south side. The die is a 5:1 strip
between the demodulator, which abuts its north edge, and the control processor
on its south edge.

This document gives what a parent of either level must meet. The parent of
the partition is the top, and the parent of the top is the chip. Every figure
below comes from the working-build run W4 unless a table or its
introduction says otherwise. The ports and registers are specified in
``doc/interface.rst``.

2. Outlines
===========

2.1 Levels
----------

The following table gives the outline of each level as built in run W4.

==========  ======================  ======================  ==============
Level       Die (um)                Core (um)               Die area (um2)
==========  ======================  ======================  ==============
xpi_part    1,514.40 x 759.78       1,506.72 x 752.22       1,150,611
xpi_top     6,239.04 x 1,247.40     6,231.36 x 1,239.84     7,782,578
==========  ======================  ======================  ==============

2.2 Partitions in the top
-------------------------

The partitions are placed in R0 with a 10 um placement halo. The following
table gives their origins in the top of run W4.

==========  ==================  ===========
Instance    Origin (um)         Orientation
==========  ==================  ===========
u_part0     30.24, 457.38       R0
u_part1     1,584.96, 457.38    R0
u_part2     3,139.68, 457.38    R0
u_part3     4,694.40, 457.38    R0
==========  ==================  ===========

The channels between partitions and the margins at the west and east edges
are 40.32 um and 30.24 um wide. A strip of 30.24 um separates the partitions
from the north edge. The band below them is 443.60 um high and holds rows
from the core edge up to y = 447.38 um. Above the band, rows stand only in
four stream bays, which hold the stream ports' buffers: 24 rows each from
y = 1,099.98 to 1,190.70 um, in the west margin for ``u_part0`` (x 3.84 to
20.16 um), the channel west of ``u_part1`` (x 1,554.72 to 1,574.88 um), the
channel east of ``u_part2`` (x 4,664.16 to 4,684.32 um) and the east margin
for ``u_part3`` (x 6,218.88 to 6,235.20 um). The rest of the channels and
margins and the north strip hold no cells. These figures are from run W5
(section 11).

3. Pins
=======

3.1 Partition
-------------

Every signal pin of the partition lies in the 80 um gap between the two tap
SRAMs of its row, except the clock, which enters on the west edge at the
height of the logic band's centre line. Signal pins are 0.2 x 0.72 um shapes
at the edge. The following table gives the pins of the routed partition of
run W4 in its own coordinates, read from its abstract
(``xpi_part.lef``).

===============================  =====  =====  =============  =======================
Pins                             Count  Edge   Layer          Position (um)
===============================  =====  =====  =============  =======================
``sym_*`` (stream)               42     north  Metal2         x 737.66 to 777.22
``cfg_step``, ``cfg_adapt``      5      south  Metal2         x 717.50 to 721.54
``exp_*``, ``sym_early``         106    south  Metal2 (78),   x 722.30 to 796.42
                                               Metal4 (28)
``rst_smp_n``, ``scan_en``,      3      south  Metal4         x 757.82 to 768.58
``test_mode``
``scan_in``, ``scan_out``        8      south  Metal4         x 717.50 to 724.42
``clk_smp``                      1      west   Metal5         y 380.22 to 380.82
===============================  =====  =====  =============  =======================

3.2 Top
-------

Each stream enters the top's north edge above the end of its partition
nearest its stream bay (section 2.2): the west end of ``u_part0`` and
``u_part1``, and the east end of ``u_part2`` and ``u_part3``. Each port has
a buffer in the bay, which drives the run along the north strip to the
partition's stream pins at the middle of its north edge. The host port,
alarm, resets, ``clk_host`` and scan ports leave the south edge at the centre
of the die. ``clk_smp`` enters the north edge in the channel between
``u_part1`` and ``u_part2``. The following table gives the pins of the routed
top of run W5, read from its DEF (``final.def``).

===============================  =====  =====  =========  =======================
Pins                             Count  Edge   Layer      Position (um)
===============================  =====  =====  =========  =======================
``sym0_*``                       42     north  Metal2,    x 31.10 to 69.70
                                               Metal4
``sym1_*``                       42     north  Metal2     x 1,585.34 to 1,624.90
``sym2_*``                       42     north  Metal2     x 4,614.14 to 4,653.70
``sym3_*``                       42     north  Metal2     x 6,169.34 to 6,208.90
``clk_smp``                      1      north  TopMetal1  x 3,106.98 to 3,108.62
``host_*``, ``alarm``            80     south  Metal2     x 2,985.02 to 3,150.34
``clk_host``                     1      south  Metal2     x 3,126.14 to 3,126.34
``rst_smp_n``, ``rst_host_n``,   4      south  Metal2     x 3,000.38 to 3,090.82
``scan_en``, ``test_mode``
``scan_in``, ``scan_out``        40     south  Metal2     x 2,969.66 to 3,269.38
===============================  =====  =====  =========  =======================

Signal pins are 0.2 x 0.72 um and the ``clk_smp`` pin is 1.64 x 1.64 um.
The supply pins are described in section 6.

4. Layers and keep-outs
=======================

4.1 Layers
----------

The partition routes signals on Metal2 to Metal5 and carries its supply on
TopMetal1. The top routes signals on Metal2 to TopMetal1, and TopMetal2
carries power only. The following table gives the layers by level.

==========  ====================  ======================  ====================
Level       Signals               Supply pins             Clock trunk
==========  ====================  ======================  ====================
xpi_part    Metal2 to Metal5      TopMetal1 straps        Metal5, double width
xpi_top     Metal2 to TopMetal1   TopMetal2 straps        TopMetal1 vertical,
                                                          Metal5 horizontal,
                                                          double width
==========  ====================  ======================  ====================

4.2 Partition abstract
----------------------

The partition's abstract obstructs every layer that it uses, and the parent
may not route across it below TopMetal2. TopMetal2 above a partition is
left to the parent's supply straps. The following table gives the keep-outs
that the parent of a partition must respect, from the abstract of run
W4.

=====================  ==============================  ====================
Keep-out               Area in the partition (um)      Layers
=====================  ==============================  ====================
Abstract obstruction   x 0 to 1,510.56, full height    Metal1 to TopMetal1
Placement halo         10 um beyond the outline        cells
=====================  ==============================  ====================

The obstruction leaves a strip of 3.84 um open along the partition's east
edge. The top closes it on Metal2 to Metal4 with its channel blockage
(section 4.3), because the router otherwise ran clock risers up that strip on
Metal4.

4.3 Top blockages
-----------------

The top's floorplan and clock scripts (``flow/xpi_top_floorplan.tcl`` and
``flow/xpi_top_clock.tcl``) place the blockages below, which any change to
the top must keep. The coordinates are those of run W5.

=====================  ====================================  ===================
Blockage               Area (um)                             Layers
=====================  ====================================  ===================
Rows and placement     y 447.38 to the north edge, full      cells
                       width, except the four stream bays
                       (section 2.2), which are soft
Channels and margins   each channel and edge margin, from    Metal2 to Metal4
                       y 457.38 to the north edge, or to
                       y 1,099.98 where a stream bay
                       stands, reaching 4.84 um into each
                       partition
North strip            over each partition's width, from     TopMetal1
                       y 1,217.16 to the north edge
Macro halos            10 um around partitions and tables    cells
=====================  ====================================  ===================

The channel closure leaves TopMetal1 as the only vertical layer in the
channels, for the clock risers. Above the bays it is open, so that the
stream nets reach the bays' buffers. The north strip is closed on
TopMetal1 to keep the band's supply straps from ending there as loose stubs.

4.4 Top die in a chip
---------------------

The top's layout occupies Metal1 to TopMetal2 over the whole die, with
TopMetal2 holding only its supply straps across the full width. The top's
abstract of run W4 (``xpi_top.lef``, written by ``make handoff``, section
10) obstructs Metal1 to TopMetal2 over the whole die, and a chip must not
route across it on any of them. Its pins are those of sections 3.2 and 6.1.

4.5 Antenna diodes at the pins
------------------------------

Neither level's abstract carries antenna values, so a parent's checker
cannot see the gates behind a pin. Each signal input port of either level,
the trunk's clock port aside, has an ``sg13g2_antennanp`` inside the level
on the free site nearest its pin (``edge_diode_<port>``) where rows lie
within 20 um of the pin, held there from placement and joined by global
routing (``flow/diodes.tcl``). Every other input port has one beside each
gate that it drives instead (``gate_diode_<instance>_<pin>``), on the free
site nearest the gate's pin within 20 um, placed at global routing: at the
top the 168 north stream ports (beside their port buffers in the bays) and
``scan_in[9]``, and at each level the ``clk_smp`` port (beside the trunk's
root buffer).
The partition's north and south pins lie on Metal2 or Metal4. A parent run
on the pin's layer or below reaches the gates behind a Metal2 pin only
together with that diode, and a run below a Metal4 pin joins them only at
Metal4, where the diode is joined too. The partition's stream pins are
protected so, since the top has no rows beside them. The top also holds a
diode beside each input of a partition that has rows near it, and beside
each signal input of a table SRAM (``macro_diode_<instance>_<pin>``), and
places one beside each gate that a partition drives.

The kit's antenna deck counts a diode that only a higher metal joins; the
project's strict check (``make check-antenna``, README) does not, and a
parent that adds long runs to these pins can run it on its own GDS.

A gate that the ECO stage adds on a net that a partition drives, after
global routing has placed these diodes, gets no diode of its own. In
R14b (1.9) the hold buffer ``hold19938``, 49 um south of ``u_part1``'s pin
``exp_slot[1]`` on the top's net ``exp_slot[9]``, reads 248 on Metal2 on
the strict count against the 220 that may stand, since the net's diodes
join its Metal2 only through higher metal; ``signoff/pending`` lists it.
In R13 (1.8) it was ``hold19687`` on ``exp_slot[10]``, at 255.

5. Clocks
=========

5.1 Entry and structure
-----------------------

``clk_smp`` enters the top on TopMetal1 at the north end of the centre
channel. From release 1.9 the pin drives a port buffer,
``clk_trunk_port_buffer`` (``sg13g2_buf_16``), in a clock bay of two rows
at the channel's north end, 55 um below the pin, with a diode beside its
input; a parent's driver sees that buffer's input and the diode alone (in
R14b, 0.1047 ns of slew at slow with ``sg13g2_buf_2`` on the port). The
buffer drives the trunk net ``clk_trunk_port`` down the channel on
TopMetal1 to a root buffer. Up to 1.8 the port's net was that whole run,
and read 0.3815 ns at slow against the clock-path limit of 0.3 ns. A balanced tree of ``sg13g2_buf_16`` runs along the band's top row
(the spine, at y = 442.26 um in runs W4 to R1) on Metal5 to one riser buffer
under each channel (the west margin for ``u_part0``), and each riser climbs on
TopMetal1 to its partition's ``clk_smp`` pin. A tap buffer on the root's output
feeds the top's own tree. The root and tap buffers are placed two and four
rows below the spine. In run final_1 they stood in the spine's row near the
riser buffer of ``u_part2``, and the three loaded that row's Metal1 rail to
75% of its current limit.

The riser buffer of ``u_part0`` is placed in the gap between the west margin's
supply pair (the core ring's TopMetal1 pair) and the partition, at
x = 21.71 um, to leave a double-width TopMetal1 riser its spacing to the pair.
Centred on the margin in run final_1, the riser stood 2.2 um from the pair and
was routed on Metal5. The global route sees the risers at single width, since
the trunk rule is held from it, and in runs W4 and W5 it put riser0's upright
guide west of the margin's pair and riser2's over its channel's VSS strap,
where the rule leaves no TopMetal1 track; both were routed upright on Metal5.
The flow now moves such a guide to the nearest gcell column to the riser
buffer with a TopMetal1 track for the rule (closure record, section 5). In
the release run R1 the four risers climb on TopMetal1 at 3.28 um, at
x = 24.60, 1,576.04, 3,130.76 and 4,685.48 um, from the band's top row to
y = 837.90 um, where each turns east on Metal5 into its partition's pin.

From release 1.6 every trunk cell stands clear of the band's TopMetal1
stripe pairs, which lie at the pitch of the spine's nodes, so the cells
stand 2.4 to 15.8 um from the positions above, and a TopMetal1 track for
the rule lies over each trunk pin. The trunk nets are routed alone at the
end of global routing, globally and in detail, the other nets are routed
around them, and their wires are fixed for the later stages
(specification, section 7.2).

The top's registers are centred on the partitions' window (section 5.2) in
two passes, one before and one after the leaf balance. The following table
gives the delay steps of the top's tree, from its ``cts.log`` (slow corner,
placement estimate), for release 1.1 (run W13, whose top the release run R4
rebuilt) and release 1.0 (run W5, whose tree R1 rebuilt). A negative offset
means that the registers are late.

=======================  =======  ==============  =====  ==============
Pass                     Release  Offset before   Steps  Offset after
=======================  =======  ==============  =====  ==============
Before the leaf balance  1.1      -0.123 ns       1      +0.028 ns
After the leaf balance   1.1      -0.162 ns       2      -0.017 ns
Before the leaf balance  1.0      -0.168 ns       2      -0.005 ns
After the leaf balance   1.0      -0.165 ns       1      +0.041 ns
=======================  =======  ==============  =====  ==============

In release 1.1 the delay cells (``clk_smp_delay*`` in the final netlist) are
one ``sg13g2_buf_4`` and one ``sg13g2_dlygate4sd1_1`` ahead of each pair
buffer and one ``sg13g2_buf_4`` after the tap, so every partition pin is five
``sg13g2_buf_16`` stages, one ``sg13g2_buf_4`` and one
``sg13g2_dlygate4sd1_1`` from the port. In release 1.0 they were two
``sg13g2_dlygate4sd1_1`` ahead of each pair buffer and one ``sg13g2_buf_4``
after the tap.
Inside the partition, a double-width Metal5 trunk runs from the west-edge pin
across the logic band to the two roots of its tree (at x = 376.19 um).

Each clock gate whose registers spread wider than a span is cloned before the
tree, one copy for each group of registers at the group's centre. A leaf whose
earliest sink lies too far ahead of the latest gets a clock buffer in front of
it, as long as its latest sink stays inside a window (specification, section
7.3). The following table gives these figures from each level's ``cts.log``
(slow corner, placement estimate): for release 1.1 both levels of run W13,
for release 1.0 the partition of run W4 and the top of run W5, both
unchanged in R1. Release 1.1 builds the partition's tree from a root of
``sg13g2_buf_4`` in place of ``sg13g2_buf_16`` (specification, section 8.2),
which moved the partition's window 0.1 ns later and, with it, the top's.

==========  =======  ==========  ============  =================  ================
Level       Release  Span        Gate clones   Window (ns)        Delay buffers
==========  =======  ==========  ============  =================  ================
xpi_part    1.1      300 um      96            2.041 to 2.291     461
xpi_top     1.1      200 um      169           3.244 to 3.544     1,414
xpi_part    1.0      300 um      96            1.942 to 2.192     310
xpi_top     1.0      200 um      170           3.263 to 3.563     1,120
==========  =======  ==========  ============  =================  ================

``clk_host`` enters the south edge on Metal2 and feeds only the host side of
the bridge and the alarm synchronizer. It is asynchronous to ``clk_smp``.
From release 1.7 the pin drives a root buffer, ``clk_host_port_buffer``
(``sg13g2_buf_16``), on the row beside it, and that buffer drives the tree,
whose sinks stand up to 564 um from the pin (run A1); a parent's driver
sees that buffer's input and the pin's diode alone.

5.2 Latency window
------------------

The partition's timing model folds its internal clock latency into its arcs.
The flow therefore writes that latency beside each model
(``xpi_part_latency_ROLE.tcl``), and the top centres its own registers on the
partitions' window (pin arrival plus internal latency) with delay cells after
its tap buffer, or ahead of both pair buffers when its registers are late.
From release 1.8 the ECO stage measures that centre again on the extracted
route at slow and adds delay cells the same way until it is within
0.05 ns (``flow/eco.tcl``): the tree stage's estimate had left the
registers 0.39 ns late in release 1.7's layout. In R13 the ECO stage read
-0.321 ns and ended at -0.039 ns, with two ``sg13g2_dlygate4sd1_1`` pairs
ahead of the pair buffers and one ``sg13g2_buf_4`` ahead of the tap buffer
(``clk_smp_recentre*`` in the final netlist). In R14b (1.9) its first round
read -0.285 ns and ended at -0.042 ns, with a ``sg13g2_dlygate4sd1_1`` and a
``sg13g2_buf_4`` ahead of each pair buffer, and its second round read
+0.085 ns and ended at -0.040 ns, with a ``sg13g2_buf_4`` ahead of the tap
buffer.

The following table gives the late and early ``clk_smp`` arrival at the four
partition pins, the latency inside a partition, and the late arrival at the
top's own registers and table SRAM clock pins, in ns, for release 1.1. The
top's arrivals were read from the routed top of run W13 (``final.v`` with
sign-off's extracted SPEF of each corner, one corner a session), with the
partitions' timing models, the functional constraints and ``sg13g2_buf_2``
driving the clock port, as sign-off drives it (``scripts/clock_window.tcl``).
The latency inside a partition is that of the partition's views of run W13.
The release run R4 rebuilt both levels of W13 (release note, section 7),
and the same script on R4's routed top and views read every figure of the
table again at all three corners.

=======  ===============  ===============  ===================  ===================  ===============  ===============
Corner   Partition pins,  Partition pins,  Inside a partition   Top registers, late  Table SRAMs,     ``clk_host``
         late             early            (min, mean, max)     (min, mean, max)     late             registers, late
=======  ===============  ===============  ===================  ===================  ===============  ===============
slow     1.945 to 2.022   1.673 to 1.741   1.905, 2.027, 2.184  4.002, 4.285, 4.503  3.919 to 4.032   0.947 to 1.015
typical  1.197 to 1.261   1.054 to 1.111   1.150, 1.225, 1.321  2.409, 2.581, 2.702  2.354 to 2.418   0.589 to 0.639
fast     0.794 to 0.852   0.695 to 0.746   0.781, 0.825, 0.886  1.604, 1.720, 1.849  1.573 to 1.609   0.406 to 0.432
=======  ===============  ===============  ===================  ===================  ===============  ===============

Release 1.0 (run W6 with the partition's views of W4) read, at slow, pins
2.017 to 2.092 ns late, 1.831 to 2.063 ns inside a partition, top registers
3.932 to 4.518 ns and table SRAMs 3.837 to 4.087 ns. Release 1.1's
partition tree is 0.07 to 0.12 ns longer inside and its pins 0.07 ns
earlier.

A stronger driver on the port moves every arrival by the same amount and
leaves the window unchanged. At the slow corner the mean of the top's
registers lies about 0.27 ns after the middle of the pins' late range plus
the mean latency inside a partition, at the typical corner about 0.13 ns,
and at the fast corner about 0.07 ns (0.17, 0.04 and 0.00 ns in release
1.0). At the placement estimate the second centring pass had brought the
middle of the registers' range to within 17 ps of the window's middle
(section 5.1). The table SRAMs' clock pins, which the leaf balance leaves
out, are held by the ECO stage from leading the partitions' window at the
slow corner: in W13 it put two ``sg13g2_buf_4`` ahead of
``u_table3.u_sram``. The earliest ``clk_smp`` sinks of the whole design at
the slow corner are now partition registers.

5.3 Skew
--------

The following table gives the ``clk_smp`` skew across the hierarchy, measured
by the project's flat timing check over all 11,499 sinks, and the skew of the
registers on port paths against their mean, measured by sign-off.

=====================================  ========  ==========  ==========  ==========
Figure                                 Run       Slow        Fast        Limit
=====================================  ========  ==========  ==========  ==========
``clk_smp`` skew across the hierarchy  W13       0.616 ns    0.276 ns    0.7 ns
Partition port registers to mean       W13       0.148 ns    0.058 ns    0.5 ns
Top port registers, ``clk_smp``        W13       0.129 ns    0.049 ns    0.5 ns
Top port registers, ``clk_host``       W13       0.036 ns    0.010 ns    0.6 ns
``clk_smp`` skew across the hierarchy  W6 (1.0)  0.681 ns    0.301 ns    0.7 ns
``clk_smp`` skew across the hierarchy  R13       0.575 ns    0.228 ns    0.7 ns
``clk_smp`` skew across the hierarchy  R14b      0.604 ns    0.250 ns    0.7 ns
=====================================  ========  ==========  ==========  ==========

In R13 (1.8) the earliest sink at slow is the top register
``g_lane[0].u_lane.slot_s0[4]`` and the latest ``u_part2/u_loop.visited[219]``.
In R14b (1.9) the earliest sink at slow is the partition register
``u_part0/u_row2.tap_co_s5[12]`` and the latest
``u_part3/u_loop.visited[219]``.

In run W13 the skew across the hierarchy passes at both corners. At the slow
corner the earliest sink is ``u_part0/u_loop.visited[252]`` at 3.887 ns, and
the latest is the lane's stage 7 register ``g_lane[0].u_lane.slot_s7[7]`` at
4.503 ns, 84 ps inside the limit. In release 1.0 (run W6) the earliest sink
was the clock pin of ``u_table3.u_sram`` at 3.837 ns and the latest the
lane's stage 5 enable register at 4.518 ns, 19 ps inside the limit.

6. Supply
=========

6.1 Grids and pins
------------------

Supplies are ``VDD`` and ``VSS``. The partition's grid is Metal1 rails,
Metal5 straps over each tap SRAM to reach its Metal4 supply pins, and
TopMetal1 straps, which are its supply pins. The top adds TopMetal1 pairs in
the band and channels, and TopMetal2 straps across the whole die, which are
its supply pins. Where a TopMetal2 strap crosses a partition it joins the
partition's TopMetal1 pins by TopVia2 alone. The following table gives the
supply pins of run W4.

========  ====  =========  ==========  ==========  =====  ==================
Level     Net   Layer      Direction   Width (um)  Count  Centres (um)
========  ====  =========  ==========  ==========  =====  ==================
xpi_part  VDD   TopMetal1  vertical    2.2         20     x 55.24 + 75.6 n
xpi_part  VSS   TopMetal1  vertical    2.2         20     x 17.44 + 75.6 n
xpi_top   VDD   TopMetal2  horizontal  10.0        16     y 61.58 + 75.6 n
xpi_top   VSS   TopMetal2  horizontal  10.0        17     y 23.78 + 75.6 n
========  ====  =========  ==========  ==========  =====  ==================

The partition's straps span nearly its full height (y 3.15 to 756.63 um). The
top's straps run the full width of the die. Its TopMetal1 pairs are 2.2 um
wide and 4 um apart on a 64.78 um pitch, which divides the partition pitch,
and a pair runs up every channel.

6.2 Power, current and IR drop
------------------------------

The 3% static IR limit is shared as 0.5% inside the partition and 2.5% at the
top. The top's run draws each partition's power at its TopMetal1 pins, so the
partition's own drop adds to the top's. The top's run feeds each TopMetal2
strap at its two ends only, in a 10 um square at the east and west die
edges (``power.sources`` of ``signoff/xpi_top.toml``), because the chip's
grid joins the straps there. The following table gives sign-off's power on
the testbench's workload run at the typical corner, the current per rail at
1.2 V, and the worst static drop of each rail.

==========  ==========  ==========  ============  ================  ================  ======
Level       Run         Power (mW)  Current (mA)  Drop, VDD         Drop, VSS         Limit
==========  ==========  ==========  ============  ================  ================  ======
xpi_part    R8 (1.4)    73.6        61.3          1.45 mV (0.12%)   3.09 mV (0.26%)   0.5%
xpi_top     R8 (1.4)    310.6       258.9         15.6 mV (1.30%)   15.1 mV (1.25%)   2.5%
xpi_top     R10 (1.5)   311.9       259.9         15.7 mV (1.31%)   15.1 mV (1.26%)   2.5%
xpi_top     R11 (1.6)   311.9       259.9         16.7 mV (1.39%)   15.1 mV (1.26%)   2.5%
xpi_part    R13 (1.8)   74.2        61.9          1.58 mV (0.13%)   2.16 mV (0.18%)   0.5%
xpi_top     R13 (1.8)   314.2       261.8         15.7 mV (1.31%)   15.2 mV (1.27%)   2.5%
xpi_part    R14b (1.9)  74.2        61.9          1.58 mV (0.13%)   2.16 mV (0.18%)   0.5%
xpi_top     R14b (1.9)  314.5       262.1         15.8 mV (1.32%)   15.2 mV (1.27%)   2.5%
==========  ==========  ==========  ============  ================  ================  ======

In R8 the top's worst drops were over the partitions, 2.3 mm or more from
the nearer feed: VDD at ``u_part1`` (x 2,358 um, y 837 um) and VSS at
``u_part2``. In R10 the worst VDD drop is at ``clk_trunk_east_buffer`` on
the spine's row (x 3,897 um) and the worst VSS drop over ``u_part2``; in
R11 the worst VDD drop is again at ``clk_trunk_east_buffer``, now clear of
the stripe pair at x 3,911 um. With the partition's 0.26% the design reads
1.65% of the 3% limit in R11 (1.57% in R10). In R13 (1.8) the top's
worst drops are over ``u_part1`` (VDD) and ``u_part2`` (VSS), and with the
partition's 0.18% the design reads 1.49%. In R14b (1.9) the top's worst
VDD drop is at ``clk_trunk_port_buffer`` in the clock bay (x 3,115 um,
y 1,187 um) and the worst VSS drop over ``u_part2``; the design reads
1.50%. Releases 1.0 to 1.3 held every pin shape of the top at the supply,
and the LEF gives each strap whole as a pin, so their top figures (0.80% to
0.82%) left out the drop along the straps.

The band's TopMetal1 stripes end 1.46 um short of the partitions' edge, so
the upper Metal1 rail of the band's top row, the clock spine's row, meets
the grid only in the channels and margins, 1,555 um apart; every other rail
has a via stack every 64.8 um. Current drawn from that rail runs along it
to the channels. The top's tree stage keeps the tree builder's cells off
that row (``flow/xpi_top_clock.tcl``), where only the trunk's buffers and
logic cells stand. Cells of high current on that row draw it along the
rail: in the working run Y5 of 1.4 a chain of 21 delay buffers there took
the rail to 76% of its current limit and the VDD drop to 2.01%.

The project's current density script reads the worst grid segment at
18.7% of the technology LEF's limit in the partition and 41.0% in the top
(runs R10 and R11; 40.9% in R8), and 17.4% and 41.3% in R13 (1.8) and R14b (1.9),
against a limit of 70%. The top's worst segment is
on a TopMetal1 VSS stripe beside the west feed, at (47.68, 837.27) um, and
its worst Metal1 segment reads 25.9% in R11, at (1495.28, 434.7) um
(27.3% in R10, on the spine row's lower rail). TopMetal2 carries up to 16.5% of its limit,
fed at its ends.

7. Port budgets
===============

7.1 Reference and drive
-----------------------

Every port budget counts from the mean clock arrival at the registers of the
level that owns the port, and therefore contains that level's clock latency.
The constraints drive every input with ``sg13g2_buf_2`` and load every
output with 10 fF. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps. The long-life transition limits (0.6 ns on data, 0.3 ns on
clocks) hold on every net. ``scan_en`` and ``test_mode`` must be held at 0 in
the functional mode and at 1 in shift.

7.2 Top
-------

The following table gives the top's budgets, in ns, from
``constraints/xpi_top/``. For an input the maximum is the time after the
clock edge that the outside takes to deliver its data, and for an output it is
the time before the next edge that the outside needs. A minimum of 0 means
that an input is held until the clock edge and that an output needs no hold
beyond it.

======================================  ==========  ===============  ===============
Ports                                   Clock       Functional       Shift (40 ns)
                                                    (max, min)       (max, min)
======================================  ==========  ===============  ===============
``sym*`` in                             clk_smp     3.3, 0.0         10.0, 0.0
``host_req``, ``host_we``,              clk_host    8.0, 0.0         10.0, 0.0
``host_addr``, ``host_wdata`` in
``host_ack``, ``host_rdata``,           clk_host    8.0, 0.0         10.0, 0.0
``alarm`` out
``scan_in``, ``scan_out``, chains       clk_smp     2.0, 0.0         10.0, 0.0
0 to 2 and 4 to 19
``scan_in[3]``, ``scan_out[3]``         clk_host    2.0, 0.0         10.0, 0.0
``rst_smp_n``, ``rst_host_n``           own domain  max delay        10.0, 0.0
                                                    7.407, no hold
======================================  ==========  ===============  ===============

7.3 Partition
-------------

The following table gives the partition's own budgets, in ns, from
``constraints/xpi_part/``. The top's wiring must fit in what the budgets
leave. The stream inputs keep 0.2 ns of the top's 3.3 ns for the top's wire,
and the export outputs leave 5.0 ns of the period for the top's run to the
intake. A reset budget bounds the path from the pin to the synchronizer,
clock latency aside.

======================================  ===============  ===============
Ports                                   Functional       Shift (40 ns)
                                        (max, min)       (max, min)
======================================  ===============  ===============
``sym_*`` in                            3.5, 0.0         10.0, 0.0
``cfg_step``, ``cfg_adapt`` in          5.0, 0.0         10.0, 0.0
``exp_*``, ``sym_early`` out            5.0, 0.0         10.0, 0.0
``scan_in`` in, ``scan_out`` out        5.0, 0.0         10.0, 0.0
``rst_smp_n`` in                        max delay        10.0, 0.0
                                        7.407, no hold
======================================  ===============  ===============

7.4 Neighbours
--------------

The demodulator on the north edge drives the four streams from ``clk_smp``,
one symbol a cycle while ``symN_valid`` is high, with no back-pressure. Its
clock-to-output, its own clock skew against this block's mean register
arrival and the wire to the top's pins must fit in 3.3 ns, and its outputs
must not change before that mean arrival. Each stream pin drives one
``sg13g2_buf_4`` in its partition's stream bay (section 2.2), about 50 um
away, so the demodulator's drivers see that short net and one buffer input.
The port nets and the buffers' nets to the partitions are held from repair,
and the ECO stage leaves them out of its hold repair; sign-off times them.

The control processor on the south edge runs the host port on ``clk_host``
(50 MHz, asynchronous to ``clk_smp``). Its request, write flag, address and
data must reach the pins within 8 ns of its clock edge and hold past it, and
it has 8 ns of the period for its own wire and setup on ``host_ack``,
``host_rdata`` and ``alarm``. It must follow the four-phase handshake of
``doc/interface.rst``, section 3. ``alarm`` is a level from a ``clk_host``
register. A slower ``clk_host`` is allowed down to 18 MHz, the lowest at
which a write raised just before ``rst_smp_n`` falls is still taken as
stale. The stale window after ``rst_smp_n`` rises is bounded in time, so it
spans fewer ``clk_host`` cycles at a slower clock (the interface, section
6.5).

8. Resets and test
==================

8.1 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in each domain. The top and each partition have their
own synchronizer for ``rst_smp_n``. The following table gives the resets.

==============  ==========  ====================================================
Reset           Domain      Synchronizers
==============  ==========  ====================================================
``rst_smp_n``   clk_smp     ``u_reset_smp`` in the top, ``u_reset_sync`` in each
                            partition
``rst_host_n``  clk_host    ``u_reset_host`` in the top
==============  ==========  ====================================================

``rst_smp_n`` should be released synchronously to ``clk_smp``, so that all
five synchronizers release at the same edge. A release that misses recovery
at one of them is harmless, and its outcome is given in
``doc/interface.rst``, section 6.5. In ``test_mode`` each synchronizer is
bypassed and the pin drives its domain's flops directly.

8.2 Scan
--------

Full scan uses 20 chains, four in each partition and four at the top, and no
chain crosses a boundary or changes clock. After global placement the flow
splits each clock's scan flops into equal shares in x order and gives them to
the scan inputs in x order (``flow/stitch.tcl``). Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. The following table gives the chains of
runs W4 (partition) and W6 (top).

=========  ==========  ==========  ====================
Chains     Level       Clock       Flops per chain
=========  ==========  ==========  ====================
0 to 2     top         clk_smp     885, 885, 885
3          top         clk_host    74
4 to 7     u_part0     clk_smp     550, 551, 550, 551
8 to 11    u_part1     clk_smp     550, 551, 550, 551
12 to 15   u_part2     clk_smp     550, 551, 550, 551
16 to 19   u_part3     clk_smp     550, 551, 550, 551
=========  ==========  ==========  ====================

Chain c of partition p is bit 4 + 4p + c of the top's scan ports. To shift,
the tester sets ``scan_en`` and ``test_mode`` to 1, holds both resets high,
and runs ``clk_smp`` and ``clk_host`` at 40 ns (25 MHz) with the budgets of
section 7. ``scan_en`` also opens every clock gate through its test enable.
The longest chain needs 885 shift cycles. Only the functional and shift
modes are constrained, and capture with ``test_mode`` at 1 is not timed as a
mode of its own. The project's scan flush simulation passes through all 20
chains (11,537 flops) on the final netlists of run W6.

9. Report engine lanes
======================

The top's parameter ``LANES`` sets the number of report engine lanes. It is
1 in the RTL, and every flow and sign-off run uses 1. The following table
gives what changes with 2.

==========================  ==================================  ==================================
Item                        ``LANES`` = 1                       ``LANES`` = 2
==========================  ==================================  ==================================
Partitions served           partition p when the turn is p      lane 0 serves partitions 0 and 1,
                                                                lane 1 partitions 2 and 3, by
                                                                bit 0 of the turn
Table SRAM order            engine write, engine read, host     engine write, host, engine read
Engine read meeting a       never happens                       read not made, export dropped
write or a waiting host                                         and counted
First result of a carrier,  1,035 to 1,289 cycles after the     3,046 to 3,321 cycles after the
every slot in order         first take, up to 3 carriers later  first take, up to 404 carriers
                            than 1,280                          later than 1,280
First result of the later   25 to 28 cycles after its first     up to 63,255 cycles after its
of two carriers 10 slots    symbol                              first symbol, refused until the
apart on a stream                                               turn's extra step falls between
                                                                the two takes
Top cells, ports, pins      as built                            ports, pins and registers
and floorplan                                                   unchanged, cells over the
                                                                locked ceiling
Reference model and cases   ``expect.hex`` of each top case     ``expect_two_lanes.hex``, read by
                                                                the bench with ``+lanes=2``
==========================  ==================================  ==================================

The latency rows come from the reference model (``model/latency.py``),
with the streams started at every offset from 0 to 256 after the end of the
sweep, which covers the turn's 257-cycle step. With two lanes, a lane's take
and its result write ten edges later fall on the same partition's turn, so a
take that meets the write of the export ten slots ahead on its stream is
refused in every frame until the extra step moves them apart; how long that
takes depends on the stream's offset against the turn. With one lane, the
extra step costs the later carrier up to 3 cycles at some offsets.

The cell counts of both choices are given in the specification, section 6.
Every run of the top bench is repeated with two lanes outside sign-off
(``tb/bench_runs.py lanes``). The flow reads the RTL default, so two lanes
would need the parameter given to synthesis (``read_slang -G LANES=2`` in
``flow/synth.tcl``), and the top's size limit would need to follow. No flow
run has built two lanes.

10. Rebuilding the views
========================

Every view is rebuilt from the checkout by ``make``, and a stage reruns only
when the content of its inputs changes. ``THREADS`` sets the tools' thread
count. The following table gives the targets.

==========================================  ================================================
Target                                      Result
==========================================  ================================================
``make route-part gds-part views-part``     routed partition and the views that the top
                                            reads (GDS, abstract, Liberty and SPEF for each
                                            corner, netlist, SDC and clock latency files)
                                            in ``build/xpi_part/views/``
``make route-top gds-top``                  routed top and its GDS in ``build/xpi_top/``
``make handoff``                            GDS, LEF, Liberty for each corner, netlist,
                                            SPEF for each corner and SDC for each mode
                                            and corner of both levels, with a manifest
                                            of the files
``make signoff``                            both levels from RTL to GDS, sign-off of each
                                            and the project's own checks
==========================================  ================================================

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, with the tap and table SRAMs at ``fast_1p32V_m55C`` in
the fast corner. Each partition timing model is written in a session of its
own corner. The partition's SDC view is written once, from the functional
mode at the slow corner. The constraint files of both levels source the
long-life set (``build/longlife/longlife.tcl``) and the sign-off command's
``sdc.tcl``, and a parent that reads them needs both.

11. Open items at the boundary
==============================

Release 1.9 lays out the top again, with a port buffer for ``clk_smp`` in a
clock bay at the north end of the centre channel (section 5.1); the
partition's layout is 1.8's, byte for byte. Release 1.8 laid out both
levels again, on the RTL of 1.5, with the antenna diodes and the
``clk_host`` root buffer of 1.7, the trunk check after the ECO and spare
stages, the ECO stage's clock centring and a diode beside each gate that an
input without one at its pin drives. The LEF abstracts of both levels are
those of release 1.3, so a parent's floorplan, pins and supply connections
stay as they were, while the top's timing models, netlist, SPEF, GDS and
spare inventory are new. In its release run R14b, from a clean clone, both
levels read SIGNOFF PASS under the release bars, with setup slack
+0.015 ns at the slow corner and hold slack +0.055 ns at the top. Flat
timing of the final netlists passes at both corners (setup +0.015 ns and
hold +0.086 ns at slow, hold +0.045 ns at fast, skew 0.604 ns against 0.7,
and no clock-network pin over the clock-path limit of 0.3 ns), and the trunk
check passes at both levels. The design draws 314.51 mW on the workload.
The strict antenna check fails at the top on one hold buffer's input (248
against 220, section 4.5), which ``signoff/pending`` lists: the design is
not signed off.

The following table lists what a parent should know is near its limit,
with R14b's figures.

==================================  ================================================
Item                                State
==================================  ================================================
Setup at the top, slow              +0.015 ns
Skew across the hierarchy, slow     0.604 ns against 0.7 ns
Data slew at the top, slow          0.5741 ns against 0.6 ns
Clock slew inside a partition,      0.2826 ns against 0.3 ns
slow (flat)                         (``clkbuf_3_1_3_clk_smp_span1/A``)
SRAM output load at the top, slow   58.0 fF against 64 fF
IR drop, straps fed at their ends   1.32% at the top and 0.18% in the partition,
                                    1.50% against 3% (section 6.2)
Strict antenna count at the top     ``hold19938``'s input on ``exp_slot[9]``
                                    at 248 on Metal2 against 220 (section 4.5)
Spine row's upper rail              meets the grid only in the channels
                                    (section 6.2)
Stale window around ``rst_smp_n``   holds for ``clk_host`` from 18 MHz; after
                                    the release it is bounded in time, 10
                                    ``clk_host`` cycles at 50 MHz and 3 at
                                    18 MHz (interface, section 6.5)
Spares out of the pitch             the partition's SRAM channels and the top's
                                    outer stream bays, section 13
==================================  ================================================

The stream ports' nets are held from repair, and the ECO stage leaves them
out of its hold repair; sign-off times them at every corner.

12. Cell libraries read by sign-off
===================================

From release 1.2 sign-off reads, at each of the three corners, the same cell
and SRAM Liberty as the flow, the ECO, the flat timing check and the
partition's timing views: the long-life copies that ``flow/longlife.py``
writes into ``build/longlife/`` from the installed kit. Each level's
configuration names them for each locked corner (a second ``[[corner]]``
entry of the corner's name with its ``lib``) and for each SRAM
(``[[macro]]`` with ``lib`` by role). Releases 1.0 and 1.1 were signed off
on sign-off's default for the kit, the installed flow's platform copy of the
cell Liberty (revision 0.1.3) and the kit's own SRAM files.

``scripts/signoff_libraries.py`` lists, from a sign-off run's own folder,
the Liberty list of every timing and power step and each file's revision
line. The following table gives what it read for the release run
R5's timing steps (``timing/MODE/CORNER/sta.tcl``) and power steps
(``power/*.tcl``).

===============  ===================================================  ===================
Steps            Files (``build/`` of the run)                        Revision line
===============  ===================================================  ===================
Timing, slow     ``longlife/sg13g2_stdcell_slow_1p08V_125C.lib``      0.1.4, 2025-11-04
                 ``longlife/RM_IHPSG13_2P_256x32_c2_bm_bist_``        1.0.0, 2025-08-27
                 ``slow_1p08V_125C.lib``
                 ``longlife/RM_IHPSG13_1P_256x48_c2_bm_bist_``        1.0.4, 2023-11-17
                 ``slow_1p08V_125C.lib`` (top)
                 ``xpi_part/views/xpi_part_slow.lib`` (top)           flow's model
Timing, typical  the same files at ``typ_1p20V_25C``, and             as above
                 ``xpi_part_typical.lib`` (top)
Timing, fast     the cell file at ``fast_1p32V_m40C``, the SRAM       as above
                 files at ``fast_1p32V_m55C``, ``xpi_part_fast.lib``
Power            the typical cell file; sign-off's own power          0.1.4; SRAM models
                 models of the SRAMs and the partition, written       carry their copies'
                 from the typical files above                         lines
===============  ===================================================  ===================

Every long-life copy starts with the line ``Generated by flow/longlife.py
from $PDK_ROOT/...`` and keeps the kit file's revision and date lines. A
release run writes the listing of each level to
``build/own/libraries_LEVEL.txt``, and those of runs R4, L1 and R5 are in
``runs/reports/release_1_2/``. Release 1.1's
sign-off read ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_*.lib``
(revision 0.1.3, 2025-06-13) and the kit's SRAM files in
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib``.

The following table gives sign-off's figures on release 1.1's layout (run
R4) with the library it was signed off on, the same layout with the flow's
library (run L1, ``signoff run --only timing,power,ir`` on R4's databases),
and release 1.2. The worst data slew is electrical's worst pin at slow.

====================================  ===============  ===============  ===============
Figure                                R4, 0.1.3        L1, 0.1.4        1.2, 0.1.4
====================================  ===============  ===============  ===============
Partition setup, func slow            +0.145 ns        +0.019 ns        +0.018 ns
Partition setup, func typical, fast   +1.034, +1.431   +0.998, +1.404   +0.994, +1.401
Partition setup, shift slow, fast     +24.01, +27.03   +23.95, +27.00   +23.96, +27.00
Partition hold, func slow, typ, fast  +0.173, +0.146,  +0.153, +0.122,  +0.158, +0.122,
                                      +0.063           +0.051           +0.054
Partition hold, shift slow, fast      +0.174, +0.063   +0.153, +0.052   +0.158, +0.054
Partition worst slew, slow            0.5819 ns        0.5835 ns        0.5842 ns
Partition worst capacitance, slow     35.23 fF         35.46 fF         35.47 fF
Partition power, own run              73.14 mW         73.93 mW         73.94 mW
Top setup, func slow                  +0.252 ns        +0.041 ns        +0.040 ns
Top setup, func typical, fast         +2.288, +2.861   +2.243, +2.827   +2.240, +2.821
Top setup, shift slow, fast           +0.837, +5.072   +0.755, +5.018   +0.743, +5.016
Top hold, func slow, typ, fast        +0.169, +0.142,  +0.100, +0.103,  +0.102, +0.103,
                                      +0.073           +0.042           +0.041
Top hold, shift slow, fast            +0.169, +0.073   +0.100, +0.042   +0.103, +0.041
Top worst slew, slow                  0.5936 ns        0.5948 ns        0.5949 ns
Top worst capacitance, slow           59.76 fF         59.98 fF         59.98 fF
Top clock pin slew, typical           125.3 ps         126.5 ps         125.2 ps
Design power                          309.10 mW        312.44 mW        312.51 mW
====================================  ===============  ===============  ===============

The partition's worst slew is at ``u_tap12.u_sram/B_ADDR[2]`` (limit
0.5952 ns), the top's at ``place12270/A`` (limit 0.6 ns). L1's top run
counted each partition with R4's 73.14 mW, so its design power is the top's
own logic on the new library (16.73 mW) with four partitions at L1's
73.93 mW. Nothing failed on the flow's library, so no fix was needed; the
partition's setup at slow is now read at +0.018 ns, the figure that the flow
and the flat check had shown since release 1.1.

13. Spare cells
===============

Each level carries groups of spare cells for metal-only changes
(specification, section 9). ``views/LEVEL/LEVEL_spares.csv`` is the
inventory of each level, written by ``scripts/check_spares.tcl`` from the
routed database and rebuilt by ``make handoff``: one row for each spare and
tie cell, with its instance, cell, lower-left corner in um, group and the
tie net of each input. ``doc/images/LEVEL_spares.png`` shows the groups
(highlighted) over each level's cells. The following table gives the
groups by level and recipe in the release run R10 of version 1.5, whose
counts equal those of the release run R8 of 1.4 at both levels.

============  ================================  ======  ======  =========
Level         Groups                            Spares  Ties    Area (um2)
============  ================================  ======  ======  =========
``xpi_part``  6 double, 4 port, 23 standard     636     150     10,767
``xpi_top``   1 control, 7 double, 63 standard  1,202   312     21,154
============  ================================  ======  ======  =========

A metal-only change uses them as follows:

1. Pick the cells from the inventory: a group within 150 um of the logic
   that changes (the spare check holds every own cell, the partition's SRAM
   channels and the top's outer stream bays aside, within that distance of
   each kind).
2. In the change's database, cut each input that the change uses from its
   ``spare_g<group>_tie_net_<n>`` and connect it to its new net, connect the
   outputs, and clear ``dont_touch`` on the cells that change. A tie net
   keeps its other inputs. A spare flop's clock pin joins a clock leaf net
   that has fewer than 8 sinks, and its reset pin the reset net of the
   registers it joins.
3. Route only the changed nets (``global_route -start_incremental``, the
   edits, ``global_route -end_incremental``, ``detailed_route``), connect a
   spare diode to any new run that breaks the antenna rule, and check that
   the GDS differs from the base in metal and via layers only
   (``scripts/mask_list.py``). At the top, reroute the clock trunks with the
   changed nets, as ``flow/metal_eco.tcl`` does: left alone, the detailed
   router cuts their double-width runs and moves a partition's clock.
4. Sign off the change with the level's configuration and a ``[frozen]``
   table with ``base_layers`` kept against this release's database.

The partition's spares change nothing at its boundary: its pins and LEF are
the same, and its timing models differ from those of its repaired database,
before the spares, as ``scripts/compare_views.py`` reports in the
following table. The top is implemented on the repaired partition's views;
its own views, its GDS and sign-off take the final partition's.

=========  ==============  ===============  ===========================
Corner     Values changed  Largest change   Largest pin capacitance change
=========  ==============  ===============  ===========================
slow       1,979 of 6,557  26.5 ps          0.0014 pF (``clk_smp``)
typical    1,920 of 6,557  15.3 ps          0.0012 pF (``clk_smp``)
fast       1,890 of 6,557  9.4 ps           0.0011 pF (``clk_smp``)
=========  ==============  ===============  ===========================

The figures are those of runs Y5, R7 and R8, whose partitions are equal. Which of
the spare stage's cells and reroutes makes the largest change was not traced.
The top's timing at sign-off, which reads the final views, passes with them.

14. Scan description
====================

The hand-off gives the top's scan chains as traced on its final database
(``scripts/scan_chains.tcl``). The following table gives the views.

==================================  ==============================================================
View                                Content
==================================  ==============================================================
``xpi_top_scan_chains.rpt``         Length, clock, first and last flop of each top chain
``xpi_top_scan_order.csv``          Every flop of each top chain in shift order
==================================  ==============================================================

In version 1.5 the top's chains hold 888, 888, 889 and 74 flops (chain 3 on
``clk_host``), and the partition's 551, 552, 551 and 552, 11,563 flops in
all (run R10). Version 1.4 had 887, 887 and 888 in the top's first three. Release 1.3 also handed off the mask list of its metal-only
change against 1.2 (``xpi_top_masks.csv``), which a layout built from the
RTL has no use for. A tester program written for 1.3 must take the new
lengths and order. The address map's only change in 1.4 is CONTROL's reset
value, 0x103 (interface, section 4). Version 1.5 changes no address, register or port.
