.. ===========================================================================
.. antenna.rst
.. Release 1.7: antenna diodes at the pins, the clk_host root and the trunk's
.. neighbours, runs A0 to A3
.. ===========================================================================

=====================================================
Amiensel-XPI 1.7: antennas, ``clk_host`` and trunks
=====================================================

1. The faults
=============

Release 1.6 passed sign-off, but its GDS broke the antenna rule where a
long run reaches a gate whose diode or driver only a higher metal joins,
which neither the flow's ``check_antennas`` nor the kit's antenna deck
counts, and the root of ``clk_host`` took 0.53 ns of slew at the slow
corner against the SDC's clock-path limit of 0.3 ns, which sign-off's slew
check does not apply. The customer's statement of the faults named five
nets of the top (four partition stream inputs at ratios 721 to 1,474 on
Metal3, and ``u_table2.u_sram/A_ADDR[5]`` at 236 on Metal4) and three SRAM
inputs of the partition (253, 231 and 223), and let a ratio up to 220
stand on this count.

2. Checks
=========

``make check-antenna LEVEL=...`` (``scripts/antenna_strict.py``) edits the
kit's antenna deck at run time so that a driver or diode counts only from
the layer whose connectivity first joins it to a gate, runs it on the
level's final GDS, and fails on a gate above 220 or an item of any other
rule; gates from 200 to 220 are listed and stand. Flat timing
(``scripts/flat_timing.tcl``) now also counts slew and capacitance misses
against the SDC's limits with sign-off's clock-port drivers.

3. Runs
=======

All runs are ``make`` at 8 threads in a second checkout of the working
tree, with the files of the commit named, unless the table says otherwise.
Sign-off ran without ``--release``.

=====  ============  ====================================================  ==========================================
Run    Commit        What                                                  Result
=====  ============  ====================================================  ==========================================
A0     ``6f06bc3``   the partition from an empty build folder, and the     GDS equal to R11's (76306d8e...);
                     strict check on its GDS (4 threads, 5.4 min)          13 gates over 200, 6 over 220: the
                                                                           three SRAM inputs of the statement
                                                                           (252, 230 and 222 on two gate polygons
                                                                           each)
A1     ``5ca44fe``   both levels from an empty build folder, with the      strict check: partition and top pass,
       less the      diodes held at placement and the ``clk_host`` root    one partition gate at 203 (stands);
       trunk stage   buffer; the partition's tree stage ran twice, the     the ``clk_host`` root buffer took loads
                     second time with the buffer written by odb, and       up to 564.4 um away; top sign-off found
                     gave the same database                                4 Metal5 spacing markers and a Metal2
                                                                           short against fixed trunk wires, which
                                                                           the router had not reported
A2     ``5ca44fe``   A1 from the spare stage, with the trunk check at its  the check moved ``hold19682`` and routed
                     end (``flow/trunk_clash.tcl``); the partition's       2 nets again, 0 left; top sign-off: the
                     final database equal to A1's                          Metal2 short gone, the 4 Metal5 spacing
                                                                           markers still there, and the frozen
                                                                           check failed on the moved cell;
                                                                           partition SIGNOFF PASS, 31 checks
A3     ``a55650d``   A2 from the spare stage, with the trunk check at its  13 markers found, ``hold19682`` moved
                     start, before any route of the session                and 5 nets routed again, 0 left; the
                                                                           stage's own detailed route then stopped
                                                                           with DRT-0218 on the guide of
                                                                           ``clk_trunk_riser3``; ``8addd94`` puts
                                                                           the check back at the end
=====  ============  ====================================================  ==========================================

The router's own checker, run on A1's final top with the trunk's fixed
wires copied as special wiring, found 11 markers against them: the five of
sign-off, a Metal2 spacing of ``exp_taps[223]`` and of ``exp_taps[268]``
beside the trunk jog, and a TopMetal1 spacing between ``clk_smp_top`` and
``clk_trunk_riser2`` that sign-off had not reported. Routing the other
nets again around the copies, with the cell under the jog left in place,
stopped at one stubborn marker after 60 iterations; with the hold buffer
``hold19682`` moved from under the jog's Metal2 (its input pin lay under
it), the five nets routed again in 306 s and left 0 markers.

4. Run A2
=========

A2's partition read SIGNOFF PASS, 31 checks, its record compared: setup
+0.103 ns, hold +0.041 ns, 74.22 mW, cell area 371,960 um2. The top's
sign-off (``--record``, written to ``runs/signoff.csv``) read SIGNOFF FAIL,
28 passed, on three checks:

- routing, ``rules/Metal_Spacing/Metal5``: 4 markers, ``exp_slot[6]`` and
  ``net14018`` against ``clk_trunk_pair_west`` at x 856.8 and 1,411.2 um,
  y 439.48 um, where each net's Metal5 via pad stands 0.12 um below the
  spine;
- drc, ``rule/M5.b``: 2 markers at the same places;
- frozen: ``hold19682`` moved by the trunk check (3,909.12 442.26 to
  3,901.92 381.78 um). The top's configuration names it in the frozen
  exceptions since, and ``signoff run --only frozen`` then read as below.

The Metal2 short of A1 is gone. Setup +0.026 ns at slow, hold +0.028 ns,
314.15 mW, cell area 538,430 um2, electrical 19 of 19 items. The strict
antenna check passed on both GDS files of A2, with the partition's
``hold10185`` input at 203 standing. The own checks on A2's final views
read as in the release note, section 13.
