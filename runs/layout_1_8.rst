.. ===========================================================================
.. layout_1_8.rst
.. Release 1.8: the trunk's neighbours, the clock centre and the gate diodes,
.. trials B1 to B4 and the release runs R12 and R13
.. ===========================================================================

=================================================================
Amiensel-XPI 1.8: trunk neighbours, clock centre and gate diodes
=================================================================

1. The faults
=============

Release 1.7's run A2 mended the antenna and ``clk_host`` faults of 1.6,
but its top read SIGNOFF FAIL on four Metal5 spacing markers of the
routing check and two M5.b markers of DRC, where the Metal5 via pads of
``exp_slot[6]`` and ``net14018`` stood 0.12 um below the spine of
``clk_trunk_pair_west``, and the own flat timing check read the
``clk_smp`` skew across the hierarchy at 0.835 ns against 0.7 ns at slow
(0.652 ns in 1.6). The top's 168 north stream inputs had no diode beside
their pins, since no row lies within 20 um of them, and none beside the
port buffers that they drive either.

2. Causes, as read
==================

- Trunk neighbours. The detailed router keeps a fixed trunk wire but does
  not hold the other nets to their spacing from it, and neither it nor its
  checker, after a route in the same session, reports such a net. 1.7's
  trunk check ran at the end of the spare stage, after the stage's own
  route, where it found nothing. On A2's repaired database read afresh
  (trial B1 below), the router's checker found the 13 violations against
  copies of the trunk's wires, ``exp_slot[6]`` and ``net14018`` among them.
- Skew. A2's flat arrivals at slow, every ``clk_smp`` sink, from a
  session of ``scripts/flat_timing.tcl`` that also wrote each arrival: the
  top's registers spanned 4.386 to 4.910 ns, their middle 4.648 ns, and the
  partitions' sinks 4.075 to 4.557 ns, their middle 4.316 ns. Each side's
  own spread was under 0.53 ns; the two middles stood 0.33 ns apart. The
  tree stage centres the top's registers on the partitions' window on
  placement estimates, with every clock wire taken as Metal5
  (``flow/xpi_top_clock.tcl``), and reported -0.014 ns there; the top's
  register tree (a chain of eight ``clkbuf_1_0_*`` buffers and the tree
  builder's ``delaybuf_*`` chains) routes below Metal5 and came out later.
- Diodes. ``flow/diodes.tcl`` held a diode beside an input port only where
  rows lie within 20 um of its pin, and placed none elsewhere.

3. Changes
==========

- ``flow/clash.tcl``: the trunk check runs in sessions of its own, after
  the ECO stage on the repaired database (the spare stage's and the frozen
  check's start) and after the spare stage on the final one, in rounds
  until one finds nothing to move or route again; a third round that still
  finds some stops the build (``Makefile``, ``CLEAR_TRUNK``). A round that
  changed the layout writes the database, DEF and netlist, and make then
  extracts the parasitics in a session of their own. The spare stage no
  longer runs the check.
- ``flow/eco.tcl``: the top's registers are centred again on the
  partitions' window on the extracted route, with delay cells ahead of
  both pair buffers or ahead of the tap buffer.
- ``flow/diodes.tcl``, ``flow/grt.tcl``: each input port with no diode
  beside its pin gets one beside each gate that it drives, at global route.

4. Trials
=========

Trials ran in second checkouts on run A2's build (``make`` was not used;
the stage scripts were run by hand with the files of the commit named).
Their names B1 to B4 are those of the flow's comments and the commit
messages; ``runs/runs.csv`` holds an older ``top_B3`` of 2026-12-23, a
different run.

=====  ============  ====================================================  ==========================================
Run    Commit        What                                                  Result
=====  ============  ====================================================  ==========================================
B1     ``9407297``   ``flow/clash.tcl`` on A2's repaired top, rounds as    round 1: 13 violations against the
       less the      the Makefile runs them, 8 threads                     copies, ``hold19682`` moved, 5 nets
       access-point                                                        routed again, 0 routing violations, in
       clearing                                                            328 s; round 2 stopped reading the
                                                                           design on ``DRT-1011`` (no access point
                                                                           for the trunk pin
                                                                           ``clk_smp_delay0_cell1_clk_trunk_east_
                                                                           buffer/A``)
B2     ``9407297``   ``flow/eco.tcl`` with the centring on A2's routed     top registers -0.388 ns from the window;
       less the      top, 6 threads                                        a coarse cell pair took it to +0.36 ns
       overshoot                                                           and the tap then took one of its own, 5
       rule                                                                cells, -0.040 ns; estimate of the skew
                                                                           across the hierarchy on the repaired
                                                                           route 0.577 ns (A2's 0.874 ns on the same
                                                                           estimate)
B3     ``9407297``   B1 again with the trunk pins' access points cleared,  repaired: round 1 as B1, round 2 found
                     then ``flow/spare.tcl`` and the final stage's         0 (FLW-0187); the spare stage routed
                     rounds; the extraction alone at ``b6c4624``
                                                                           without ``DRT-0218`` (0 routing
                                                                           violations); final round 1: 4 violations
                                                                           of the spare tie net
                                                                           ``spare_g6_tie_net_6`` under
                                                                           ``clk_trunk_pair_east``'s Metal2 jog,
                                                                           where ``hold19682`` had stood; the spare
                                                                           cell moved and its net routed again,
                                                                           then the round's extraction crashed
                                                                           (heap corruption, signal 6); extraction
                                                                           alone in a new session finished, and
                                                                           round 2 found 0; ``signoff run --only
                                                                           routing,frozen`` on the result: both
                                                                           pass (routing 6 of 6, frozen 6 of 6)
B4     ``9407297``   B2 with the overshoot rule                            -0.388 ns, then two
                                                                           ``sg13g2_dlygate4sd1_1`` pairs ahead of
                                                                           the pair buffers: -0.192 ns, +0.014 ns
=====  ============  ====================================================  ==========================================

The skew estimate reads the top's repaired database at slow with its own
parasitics: the partitions' sinks as their pins' arrivals plus the latency
inside from the partition's views, against every other ``clk_smp``
register and SRAM clock pin of the top. On A2 it read 0.874 ns where flat
timing read 0.835 ns. The estimate is a trial's reading only; flat timing
(``make check-flat-timing``) judges the release.

5. Release runs
===============

Both runs were ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
with an empty build folder, at 8 threads.

=====  ============  ====================================================  ==========================================
Run    Commit        What                                                  Result
=====  ============  ====================================================  ==========================================
R12    ``b6c4624``   the flow of 1.8 with 1.7's views and pending rows;    partition: SIGNOFF FAIL on the rebuilt
                     CI ran beside it for 32 minutes, and the trials'      check alone (1.7's views), 30 passed,
                     last steps at its start                               record compared; top: SIGNOFF FAIL on
                                                                           rebuilt, on the routing and DRC checks'
                                                                           pending rows, under which nothing failed,
                                                                           and on levels (the partition's FAIL); 28
                                                                           passed, record compared; own checks pass
                                                                           but the top's strict antenna count (2
                                                                           gate polygons at 255); extra DRC pass
                                                                           at both levels
R13    ``2b6e1cd``   R12's views, nothing pending; started as R12's top    databases, GDS, netlists and SPEF byte
                     sign-off began                                        for byte as R12's; partition SIGNOFF
                                                                           PASS, 31 checks, top SIGNOFF PASS, 32
                                                                           checks, under the release bars, records
                                                                           compared; own checks as R12's: all pass
                                                                           but the top's strict antenna count;
                                                                           partition extra DRC pass; the top's
                                                                           extra DRC still running when this record
                                                                           was written
=====  ============  ====================================================  ==========================================

The trunk check at the top in R12 (and R13): on the repaired database,
round 1 found 10 violations against the trunk's copies, moved one cell and
routed 4 nets again, and round 2 found none; on the final database, round
1 found 5 (the spare tie net ``spare_g6_tie_net_6`` under
``clk_trunk_pair_east``'s Metal2 jog, and ``exp_taps[225]``), moved the
spare cell and routed 2 nets again, and round 2 found none. The partition
has no fixed trunk wire, and its rounds found nothing. The ECO stage's
clock centring read -0.321 ns and ended at -0.039 ns with 5 delay cells;
the skew estimate of section 4 read 0.529 ns on R12's repaired top, and
flat timing 0.575 ns on its final netlists.

The strict antenna count at the top fails on ``hold19687``'s input, on
``exp_slot[10]``: the ECO stage's hold repair put the buffer 52 um south
of ``u_part1``'s pin ``exp_slot[2]`` and ahead of the register
``u_intake.g_part[1].intake_slot[2]``, after global routing had put
``part_diode_114`` beside that register; the net's diodes
(``part_diode_114``, 57 um further south, and the repair diode
``ANTENNA_59``) join the buffer's Metal2 only through higher metal. It is
listed in ``signoff/pending``.
