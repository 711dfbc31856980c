=====================================
Closure after run final_1
=====================================

1. Cause and fix
================

Run final_1 left the top with hold, electrical and clock-slew misses, and
the own checks with skew, partition utilization, Metal1 current density and
one riser's layer. Most of them came from the clock tree, so the tree was
worked on first, at the placement estimate after the tree (slow corner, clock
wires as Metal5 at the top), before any route.

The latest sinks of final_1 were the lane's gated stage 7 and 8 registers.
Each stage has one clock gate, and its registers spread up to 1.7 mm along
the band, so the builder gave each gated branch repeaters of its own and it
ended deepest and latest, with leaf nets that missed the clock slew limit. In
the partition the gated groups spread up to 1.2 mm over the core. Each clock
gate whose registers spread wider than a span is now cloned before the tree,
one copy for each group of registers at the group's centre (the sign-off
equivalence check takes cloned gates). After the tree and the trunk, each
leaf whose earliest sink lies more than a window ahead of the latest sink
gets a clock buffer in front of it, one a round.

The partition's outline had been derived with 18% of growth for the tree and
repair at placement, and the routed partition grew 28% past scan insertion.
It is now derived from that routed growth, 199 rows high, and the placed
partition is judged against 53% less the growth from placement to routing.

2. Runs at the tree
===================

The following table gives the ``clk_smp`` arrivals at every register and SRAM
clock pin after the tree (slow, placement estimate). Partition pins are left
out of the top's figures.

========  ===========================================  ===============  ==============
Run       Change                                       Sinks, p1 to     Worst slack,
                                                       latest (ns)      setup / hold
========  ===========================================  ===============  ==============
final_1   partition as signed off                      1.992 to 2.402   0.119 / 0.097
P1, P3    partition, gates cloned per 300 um           1.665 to 2.010   0.117 / 0.043
P2        partition, leaves balanced, no clones        runaway          669 buffers, stopped
P4        partition, clones per 200 um, latest leaves  1.651 to 2.042   0.128 / 0.110
          upsized, balance 0.25 ns
W         partition, clones per 300 um, balance on     1.923 to 2.171   0.105 / 0.120
          the legalized tree (kept)
final_1   top as signed off                            2.555 to 3.470   0.170 / 0.103
T2        top, gates cloned per 300 um                 2.604 to 3.476   0.255 / 0.063
T5        top, clones per 200 um, balance 0.30 ns      2.788 to 3.384   0.162 / 0.090
          before the trunk
T8        T5 and a second balance after the trunk      3.121 to 3.427   0.157 / 0.036
========  ===========================================  ===============  ==============

Upsizing the latest leaves (P4) made them later, since their larger inputs
slowed the level above, so it was dropped. Balancing the partition without
clones (P2) ran away: a delayed leaf became the latest and moved the ceiling.
The ceiling is now fixed from the first round, and a leaf is delayed only
while its latest sink stays under it.

At the global route the top's worst setup path moved from -0.040 ns (final_1)
to -0.32 ns (T7, the T5 tree) and -0.44 ns (run B, the T8 tree), from ``digits_s0`` into
``det_rows_s1`` of the lane, whose launch leaf ended 0.49 ns after its capture
leaf. Leaving alone the leaves whose registers launch paths with less than
1.0 ns of slack at placement (T11) gave -0.47 ns at the global route with
1.67 ns of total negative slack against 2.83. The ECO's setup repair on the
extracted route brought both trees to +0.001 ns in the flow's own slow report
(runs B and B3), and the guarded tree kept a spread of 0.66 ns among the
top's registers, so the guard was taken out again.

Run B3 routed the top with that tree. Its registers ended about 0.42 ns late
on the partitions' window at slow, because the tap was centred before the
leaves were delayed, and seven clock pins of the lane's stage 7 still reached
199 ps of slew at typical: a gate group of 8 to 15 registers is not split,
and one such group spanned 900 um. The registers are now centred again after
the leaves are delayed, and the top's gate groups are split down to two
registers (run W).

3. Partition routing
====================

With gates cloned per 200 um, the incremental route after repair on the
global route stopped on GRT-0232: one gcell in the gap between the north
SRAMs held 13 of 12 tracks, shared by the stream inputs and the clones' clock
nets. Clones per 300 um routed without overflow.

A hold budget of -0.15 ns on the partition's stream inputs, meant to keep
their padding out of the top's strip, put a ``dlygate4sd3_1`` and a
``buf_1`` at each north pin and took the global-route setup from -0.428 to
-1.165 ns. It was taken out again.

4. North strip
==============

Rows for the stream port buffers above the partitions were tried again on
this outline. Every variant failed the grid: PDN-0179 (a TopMetal1 channel
over the strip left unrepaired) or, once the main TopMetal2 straps were moved
4 um up, PSM-0069 (the strip's VDD rails and straps unconnected). The debug
trace of the channel repair shows why: the main TopMetal2 strap that crosses
the strip is VSS, so the strip's TopMetal1 VDD straps have nothing above them,
and the single VDD strap added below the main strap never reached the
database. The variants were four rows, the lower or upper two rows, the
TopMetal1 keep-outs beside the rows on or off, the partition grid's halo open
or closed, the strip pair on or off, rows over the whole partition width, and
the added strap at 4.8 or 2.9 um wide, 5 or 6 um from the main strap. The
stream ports stayed unbuffered in run W4, and the electrical check failed
on them.

Run W5 puts the buffers beside the partitions instead of above them. Each
partition has a bay of 24 rows at the north end of the margin or channel
beside it, from y = 1,099.98 to 1,190.70 um: the west margin for ``u_part0``,
the channel west of ``u_part1``, the channel east of ``u_part2`` and the east
margin for ``u_part3``. The channel between ``u_part1`` and ``u_part2`` keeps the
``clk_smp`` drop alone. A bay is crossed by its channel's TopMetal1 pair,
which runs the channel's full height and meets both TopMetal2 nets, so its
rails take vias to both supplies (the pdn stage connected 12 VDD and 12 VSS
rails in each bay). The bay ends below the last TopMetal2 VDD strap that the
pair reaches. Each stream's ports stand above its partition's end next to
its bay. The placement stage walks each stream port's buffer chain, keeps
the first buffer at ``sg13g2_buf_4`` in the bay, takes out any buffer that
timing-driven placement had added (run X1 first stopped there, FLW-0047),
holds the two nets from repair and fixes the buffer after legalization. The
channel closure on Metal2 to Metal4 ends at the bay's foot.

The margins are 30 um wide against the channels' 40 um, and each carries
its bay's 84 stream nets between the bay and the north strip. With the
common adjustments their upright capacity was about 72 tracks, and global
route overflowed there (run X1, 1,187 overflows together with the riser
closure of section 5); adjustments of 0.45 and 0.05 on Metal2 and Metal4 left
12 gcells over (run X2). The top's global route now keeps 0.3 on Metal2 and
none on Metal4, which are 14% and 3% used, and routes without overflow. Setup
at global route read -0.297 ns, against -0.486 ns in run W4, and every
stream path kept over 2.7 ns of setup slack there.

5. Risers and trunk uprights
============================

The riser's buffer stands in the gap east of the margin's supply pair,
but the routed top of run W4 still ran ``clk_trunk_riser0`` 338.5 um upright
on Metal5 at x 1.64 um, at the die edge. Closing Metal5 west of the pair
left the riser no horizontal capacity at the die edge (GRT-0116 in run W3),
and a TopMetal1 closure from the die edge to one spacing east of the pair
(run X1) sent the riser over ``u_part0`` with overflow, so both closures were
taken out again. Run W5 routed the risers as W4 did. The trunk check of W5
found three runs off the rule, not only riser0's:

- ``clk_trunk_riser0``: 338.52 um upright on Metal5 at 0.40 um, x 1.64 um;
- ``clk_trunk_riser2``: 335.16 um upright on Metal5 at 0.40 um, x 3,111.08 um,
  in the channel west of ``u_part2``;
- ``clk_trunk_west``: 25.20 um upright on Metal4 at 0.20 um, x 1,526.88 um, in
  the band.

The cause was read from the global route's guides. The trunk rule (double
width and spacing) is held from the global router at the top (GRT-0273), so
the risers are routed globally at single width. At single width the die's
first gcell column, x 0 to 7.2 um, has a TopMetal1 track at x 1.64 um,
2.32 um from the margin's VSS strap: more than the single spacing of 1.64 um,
less than the rule's 3.28 um. The global router put riser0's upright guide
there; the detailed router, with the rule set again, found no TopMetal1
track in the guide and ran the riser upright on Metal5. Riser2's guide stood
in the column x 3,110.4 to 3,117.6 um, which holds its channel's VSS strap
(3,114.22 to 3,116.42 um), and went the same way. The guide of
``clk_trunk_west`` was on Metal4 for 28.8 um, four gcells, where it steps from
the band's top row down to its horizontal run. Why the global router left
the free columns east of the margin's pair is not known: a region
adjustment of 1.0 on TopMetal1 over the first column left its resources and
the guide unchanged (a global route alone from W5's tree database, not kept).

The fix is in the guides (``steer_trunk_guides``, after the global route and
after the ECO's incremental route, before the rules are set again). A
riser's upright guide in a column with no TopMetal1 track that keeps the
net's rule clear of the supply straps and the blocks moves to the nearest
such column to its driver, and the guides that meet it stretch to it; a
trunk net's upright guide on a lower layer, taller than the trunk check's
15 um, goes on TopMetal1 where its column has a track for the rule. In run
W6 the grt stage moved the guides of riser0 (to x 21.6 to 28.8 um), riser2
and riser3 (riser3 had been routed one column east of its guide already) and
lifted the Metal4 guide of ``clk_trunk_west``. The routed top of W6 runs
riser0 384.30 um and riser2 397.32 um on TopMetal1 at 3.28 um, and
``clk_trunk_west`` keeps 2.10 um of Metal4; the trunk check passes, with 62
runs over 15 um and none off the rule, and the detailed route and the ECO
ended with no violation.

6. Figures
==========

Run W4 was made in the working build folder, from committed files: the
partition of run W (unchanged by the later commits, whose partition stages
were checked equal and marked done), and the top rebuilt from the tree on.

Run W5 (commit ``e4a4cbc``) rebuilt the top from synthesis on the
partition of W4, in the working build folder at 12 threads.

Run C1 was the first clean-checkout ``make signoff`` after final_1: commit
``ea45a36`` (W5's design and flow, with the top's thread count pinned at 12)
cloned beside the working checkout, with an empty build folder, so that the
lock was compared. The partition's ``final.def`` and ``final.v`` came out
identical to W4's, and every sign-off figure of the top equal to W5's
(setup +0.20881 ns, wire length 2,650,800 um). Both levels read SIGNOFF PASS,
with 31 and 32 checks, and every own check passed but the trunk check, which
found the three runs of section 5.

Run W6 (commit ``c3b0ca1``) rebuilt the top from the global route on, in the
working build folder at 12 threads, on the same partition. The following
table compares the runs; the partition figures of W5, C1 and W6 are those of
W4.

====================================  ===============  ===============  ===============  ===============
Figure                                final_1          W4               W5 and C1        W6
====================================  ===============  ===============  ===============  ===============
Partition sign-off                    PASS, 29         PASS, 31         PASS, 31         PASS, 31
Partition setup, hold (ns)            +0.260, +0.013   +0.139, +0.070   +0.139, +0.070   +0.139, +0.070
Partition clk_smp window, slow (ns)   1.763 to 2.322   1.831 to 2.063   1.831 to 2.063   1.831 to 2.063
Partition utilization, routed         57.2%            54.1%            54.1%            54.1%
Top sign-off                          FAIL, 26         OPEN, 30         PASS, 31 and 32  PASS, 32
Top setup, slow (ns)                  +0.183           -0.067           +0.209           +0.230
Top hold, fast (ns)                   -0.009           +0.072           +0.076           +0.075
Top clock pin slew, typical           244.7 ps         73.0 ps          68.0 ps          68.0 ps
Top pins over slew or load            2                0                0                0
Top stream ports without a buffer     168              168              0                0
Top IR drop                           0.92%            1.26%            0.83%            0.82%
Flat skew, slow (ns)                  0.988            0.695            0.691            0.681
Flat hold, slow and fast (ns)         -0.040, -0.045   +0.021, +0.030   +0.075, +0.049   +0.076, +0.049
Flat setup, slow (ns)                 +0.057           -0.117           +0.012           +0.016
Top Metal1 current density            75.4%            36.0%            36.0%            36.0%
Trunk runs off the rule               1                3                3                0
====================================  ===============  ===============  ===============  ===============

C1 and W6 each passed 32 checks at the top against W5's 31; which check W5
had not applicable was not kept in its record. In W4 the one setup
miss at the top, and in the flat check, was the read of ``u_table3.u_sram``
into ``u_arbiter.g_part[3].capture[46]``: the balance had put three buffers
ahead of that SRAM's clock leaf, so its 5.94 ns read launched late. In W5 the
balance leaves SRAM clock pins out, and the top's worst setup path at slow is
``g_lane[0].u_lane.digits_s0[39]`` into ``det_rows_s1[7]`` at +0.209 ns; in
W6 it is ``digits_s0[33]`` into ``det_rows_s1[42]`` at +0.230 ns. The top's
worst data slew at slow is 0.5989 ns against 0.6 ns in W6, on the input of
the repair buffer ``place10674``, which leaves almost no margin.

7. Release run R1
=================

Run R1 was ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit ``5d85d23`` (the flow of W6 with W6's hand-off views and an empty
``signoff/pending``), beside the working checkout, with an empty build
folder. It took 72 minutes. The partition came out identical to W4's and the
top to W6's (equal ``final.def``), both levels read SIGNOFF PASS under the
release bars (31 and 32 checks), every own check passed, and ``make handoff``
wrote its 31 files and read the top's abstract back. Release 1.0 is that
commit (``doc/release.rst``).

8. Not done
===========

The flow's hold repair still times the fast corner with the slow role's
derates, which is pessimistic by the difference of the late clock derates on
the uncommon clock path. Why the global router leaves the free TopMetal1
columns east of the west margin's pair was not found (section 5); the guides
are steered after it instead.
