.. ===========================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ===========================================================================

=============================
Amiensel-XPI design review
=============================

1. Findings
===========

The plan was worked through concrete cases before design work, and each fault
that could be shown is listed below with the fix that the design carries and
the test or run that covers it. Severity is high where a requirement is missed
in normal operation, and medium where a corner case or a budget fails.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every stream valid every cycle with slot = cycle mod 256. A turn
       counter that steps by one takes the same quarter of each partition's
       slots in every frame, so 768 of 1,024 carriers never get a result while
       the throughput still reads 1000.
     - high
     - The turn counter steps by two every 257th cycle, so each partition's
       sampling point walks through all four positions in four frames.
     - Top testbench run ``workload``: all 1,024 result valid bits set within
       five frames of 256 cycles (1,280 cycles) of the first take, with one
       lane and every slot in order (the model puts it at 1,105 cycles).
       Over every stream phase, the model's figures are those of the
       integration notes, section 9 (report engine lanes): every take falls
       within the five frames, and its result is written 10 cycles later
       (``model/latency.py``).
   * - R2
     - A first-visit carrier returning at distance 7 reads the SRAM before its
       own write-back, but a first-visit bit read one cycle late is already
       set, so the unwritten word is used and written back.
     - medium
     - The first-visit bit is sampled at the read edge and travels with the
       data. Forwarded data carries a set bit.
     - Partition testbench run ``early`` (distances 1 to 8 after reset and in
       mid-traffic).
   * - R3
     - A co-polar level of ``1/|det W|^2`` reads a 1 dB loss on both ports as
       2 dB, and reads pure rain depolarization as a 2.5 dB fall.
     - medium
     - Level = ``|w22|^2 / |det W|^2``, formed by subtraction in the log domain.
     - Top testbench run ``loss`` (pure depolarization not flagged, pure
       attenuation flagged, one carrier exactly at the margin).
   * - R4
     - A throughput figure counted from valid inputs always reads 4000, even
       for a partition that drops write-backs.
     - medium
     - ``symbols_per_kcycle`` counts exports leaving the partition or
       arriving at the intake, and ``exports_per_kcycle`` counts takes.
     - The ``workload`` runs of both testbenches and the locked goals.
   * - R5
     - A reset of one domain clears the bridge's address or read data in the
       middle of an access, so a write lands at word 0x000 or a read returns 0.
     - medium
     - Only the handshake flops are reset. ``host_rdata`` is 0 while
       ``host_ack`` is low.
     - Top testbench runs ``reset_smp`` and ``reset_host``.
   * - R6
     - A reset of the sample domain alone clears every reference enable, and
       nothing tells the host to reload.
     - medium
     - The sweep leaves a table-cleared bit that raises ``alarm`` regardless
       of the mask until the host clears it.
     - Top testbench runs ``reset_smp`` and ``cleared``.
   * - R7
     - In shift mode the reset synchronizers are bypassed, so a reset crossing
       entry for all modes fails, and 7.407 ns clock entries fail 40 ns
       shift clocks.
     - medium
     - Clock entries carry modes. Reset crossing entries carry
       ``modes = ["func"]`` and shift has an entry of its own.
     - ``signoff run --early`` on both levels in CI.
   * - R8
     - The top's TopMetal2 straps of 2.2 um every 75.6 um drop about 5.8% at
       the die centre when fed from the east and west edges only.
     - high
     - The 3% IR limit is shared as 0.5% in the partition and 2.5% at the
       top, and the TopMetal2 straps are about 10 um wide on a 75.6 um pitch.
     - Sign-off's ir check with the top's straps fed at their east and west
       ends only (``power.sources``): VDD 1.31% and VSS 1.26% at the top,
       0.26% in the partition (release run R10 of version 1.5), 1.57% in all
       against 3%. Releases 1.0 to 1.3 held every pin shape of the top at the
       supply, and the LEF gives each strap whole as a pin, so their top
       figures (0.80% to 0.92%) left out the drop along the straps.
   * - R9
     - One lane with full-size squares of det W reaches about 19,000 top cells
       against the 13,000 estimate.
     - medium
     - det W is normalized before squaring. ``LANES`` is set from the first
       synthesis, and the planned size is corrected, not padded.
     - Cell counts recorded in the specification, section 6.
   * - R10
     - The partition's clock trunk rose on Metal4 and the top's spine was
       planned on Metal5, against a rule that names Metal5 and TopMetal1.
     - medium
     - The partition's clock pin is on its west edge on Metal5. At the top
       the trunk and risers are TopMetal1 and the spine Metal5 at double
       width, as the specification states.
     - Floorplan check (pin side and layer), and the trunk check on the
       routed databases (``make check-trunks``). In the release run R11 of
       1.6 both levels pass, the top with 17 runs over 15 um. The
       release run R10 of 1.5 missed one of the top's 48 runs
       (``clk_trunk_pair_east`` 33.60 um upright on Metal4), which 1.6
       mends (``runs/trunk_route.rst``). In R8 of 1.4 both levels passed.
   * - R11
     - The planned partition outline gives 48% utilization unless the SRAM
       halos count as blocked area.
     - medium
     - Utilization is placed standard-cell area over core area less the SRAMs
       and their 10 um halos.
     - Floorplan check on the placed database in CI.
   * - R12
     - The host loads 1,024 references, ``rst_smp_n`` pulses and the sweep
       sets the table-cleared bit, then ``rst_host_n`` pulses (or is held low
       across the whole sweep) before the host reads it. A bit kept in the
       host domain is lost, and the host never learns that it must reload.
     - high
     - The table-cleared bit is kept in the ``clk_smp`` domain, set by
       ``rst_smp_n`` and cleared only by a host write. Its level crosses into
       ``clk_host`` to drive ``alarm``, and ``rst_host_n`` leaves it alone.
     - Top testbench run ``cleared``.
   * - R13
     - A short ``rst_host_n`` during a read that the sample side has already
       granted. The host side leaves reset while that acknowledge is still
       low and accepts read B, which A's late acknowledge then completes with
       A's data.
     - high
     - After ``rst_host_n`` the host side keeps its request low for 16
       ``clk_host`` cycles, longer than any granted access and both
       synchronizers, and then until the acknowledge is low. The sample side
       discards an ungranted request whose level has fallen.
     - Top testbench run ``reset_host``.
   * - R14
     - One clock gate drives every register of its enable. At the top a lane
       stage's registers spread up to 1.7 mm along the band, so its gated
       branch became the deepest and latest of the tree (the lane's stage 7
       and 8 registers 0.99 ns after the partitions' earliest in run
       final_1), and its leaf nets missed the clock slew limit.
     - high
     - A clock gate whose registers spread wider than 300 um (partition) or
       200 um (top) is cloned, one copy per group at its centre, and early
       leaves get clock buffers until every sink lies in a window of
       0.25 ns (partition) or 0.30 ns (top).
     - Own skew check in the flat timing (``make own-checks``); run record
       ``runs/closure.rst``.
   * - R15
     - The partition's outline was derived with 18% of growth for the tree
       and repair, and the routed partition grew 28% past scan insertion,
       to 57.2% utilization.
     - medium
     - The outline is derived with the routed growth (1.28) at floorplan,
       and the placed partition is judged against 53% less the growth from
       placement to routing.
     - Floorplan check on the placed database in CI, geometry check on the
       routed one.
   * - R16
     - The top's clock root, ``u_part1``'s riser buffer and the tap, three
       ``sg13g2_buf_16`` cells driving the trunk, stood in one row within
       50 um, and their Metal1 rail reached 75.4% of its current limit.
     - medium
     - The root and the tap take rows of their own, two and four rows below
       the spine.
     - Own current density check on sign-off's current files.
   * - R17
     - Centred in the west margin, ``u_part0``'s riser stood 2.2 um from the
       core ring's TopMetal1 pair, short of the trunk rule's double spacing,
       and was routed on Metal5.
     - medium
     - The riser takes the middle of the gap between the ring's pair and the
       partition.
     - Own trunk check on the routed top.
   * - R18
     - Hold on the extracted route at the fast corner missed by 9 ps on an
       SRAM read enable, and the flow repaired hold only up to the global
       route.
     - high
     - The ECO stage repairs hold on the extracted route at the slow role's
       derates, which hold the fast corner stricter than sign-off, and leaves
       out only the stream port nets that no repair may touch.
     - Sign-off's slack check at the fast corner.
   * - R19
     - The plan has no rows near the top's stream ports, so the 168 stream
       ports met the partitions' pins with no port buffer, and the leaf
       balance of the top's tree delayed a table SRAM's clock into a setup
       miss on its read.
     - high
     - Each partition takes its port buffers in a bay of 24 rows at the north
       end of the margin or channel beside it, with its ports above the
       partition's end next to the bay. The SRAM clock pins are left out of
       the leaf balance.
     - Sign-off's electrical and slack checks at the top (run W5).
   * - R20
     - The flow holds the trunk rule from the top's global router, which
       cannot keep it in the channels, so the risers are routed at single
       width. Two risers took upright guides in gcell columns where the
       double-width rule leaves no TopMetal1 track beside a supply strap, and
       were routed on Metal5; a band trunk stepped 25 um on Metal4.
     - medium
     - After each global route, a riser's upright guide moves to the nearest
       column to its driver with a TopMetal1 track for the rule, and a trunk's
       upright guide on a lower layer taller than 15 um goes to TopMetal1.
     - The project's trunk check on the routed top (run W6).
   * - R21
     - A split of the top's band into four trees, with each part's tap at
       its sinks' centroid, hangs the centre parts' taps 1.1 mm beyond the
       west pair's risers and none so far on the east pair, so ``u_part0``
       and ``u_part1`` would see their pins 0.07 to 0.1 ns later than the
       others against the spine's 0.05 ns. The pair was also chosen by a
       running count, which puts two taps on one pair when an end part has
       no sink.
     - medium
     - Taps placed beside their partitions' risers, and the pair chosen by
       the part's number. With that the pins still spread 0.073 ns through
       the risers' delay cells, so the split was not kept.
     - Run C4 (power recovery record, section 2): partition pins at 2.190
       to 2.263 ns.
   * - R22
     - With the band split, the tree builder takes only the nets that it is
       given, so ``clk_host``'s port net would get no tree and drive its
       15 sinks from the port's buffer, over the fanout limit of 8.
     - high
     - ``clk_host``'s port net named with the band's and the gated nets. The
       flow that was kept gives the builder no list, and it finds every
       clock.
     - Run C4's tree log (``clk_host`` tree of 2 and 13 sinks), and
       sign-off's electrical check at the top on the release run.
   * - R23
     - A cut through the centre channel splits the report engine's lane and
       the table SRAMs between two trees that share only the node buffer,
       and more balance rounds add clock path of a leaf's own, both of which
       raise the on-chip variation on the lane's paths against the flat
       setup of +0.016 ns.
     - high
     - No cut in the band. A smaller balance buffer and more rounds were
       run without the cut (run W7) and missed the flat setup and skew, so
       the flow keeps 1.0's tree.
     - The flat timing across the hierarchy at slow in run W7 (setup
       -0.014 ns, skew 0.743 ns).

2. Spare-cell plan
==================

The plan for spare cells (specification, section 9) was reviewed once,
from the requirements and the specification alone and apart from the work
that wrote it, for about ten minutes, for what would stop change (a) or (b)
from being made by metal alone. The evidence was release 1.1's routed layout
(run R4), which has no spares. The following table gives the findings, as
found, with the fix that release 1.2 carries. Where the fix is only a rule
for the change itself, no trial change has been made, and the table says
so.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - The four ``cfg_adapt`` pins can't be cut apart at the start. The
       register's inverter ``_19717_`` feeds two buffer chains, and each
       serves two partitions: ``net13171`` drives ``u_part1``'s pin and
       continues to ``u_part0``, ``net13164`` drives ``u_part2``'s pin and
       continues to ``u_part3``. Cutting at the start needs new nets of
       about 600 and 1,790 um with no repeater planned.
     - high
     - The change gates each run at its partition's pin, where the run
       still carries ``cfg_adapt``: a double group is placed at each
       partition's ``cfg_adapt`` pin, and the hold bit reaches it over a
       new run repeated from the band's groups.
     - The spare inventory of the release run (groups at
       ``u_part0/cfg_adapt`` to ``u_part3/cfg_adapt``). The timing and
       antennas of the hold runs wait for the change itself.
   * - R25
     - CONTROL bit 8 is read back from ``net13171``, partition 1's run.
       Gated at the start, the host would read bit 8 AND NOT bit 10.
     - high
     - Gating at the pins (R24) leaves ``net13171`` and the read term
       ``_23119_`` as they are.
     - Follows from R24. A bench run of the change (write bits 8 and 10,
       read CONTROL) is part of the change's own tests.
   * - R26
     - The pool has no antenna diodes, and a metal change can add none. In
       release 1.1 ordinary nets of 692 um already needed four diodes, and
       change (a) adds about 5 mm of new wire into small gates.
     - high
     - Every group holds unconnected ``sg13g2_antennanp`` diodes: two in a
       standard group, four in a double group and eight in the control
       group. The spare check fails on a spare diode that is on a net.
     - The spare check of the release run counts the diodes as a kind of
       every full group within the pitch.
   * - R27
     - Change (b) in the loop's update has 0.105 ns of setup slack at
       ``u_row1.tap_co_s6[4]``, and the row's group at the centre of all
       its tap registers lay 160 to 180 um from the two strips of stage-6
       registers.
     - high
     - A double group at the centre of each stage-6 strip of each row
       (``u_row1.tap_co_s6*``, ``tap_xp_s6*`` and row 2's). No setup
       margin is held on those endpoints in this release, so a change
       there must be timed against the 0.105 ns.
     - The spare inventory of the release run. The margin is left open.
   * - R28
     - A writeback change that adds registers on an SRAM's port B runs out
       of delay cells: each port B input carries two
       ``sg13g2_dlygate4sd3_1`` (``u_tap11.u_sram/B_DIN[31]`` has 0.750 ns
       of hold slack at slow with both), and a double group holds two.
     - high
     - A port group with four delay cells at the centre of each SRAM's
       ``B_DIN`` pins.
     - The spare inventory of the release run (four port groups).
   * - R29
     - Nets that change (a) joins have little fanout room: the CONTROL
       decode ``_16907_`` (6 loads), the inverted write strobe ``net10460``
       (4) and the scan enable beside CONTROL ``net16662`` (6).
     - medium
     - The control group holds six ``sg13g2_buf_2``, so each of these nets
       can be split in metal.
     - The spare inventory of the release run.
   * - R30
     - The pool has only tie-low cells, while the partition's stage
       registers have no reset and hold ``RESET_B`` on a tie-high cell, so
       a spare flop there would cost an inverter.
     - medium
     - Each partition group holds a spare ``sg13g2_tiehi``.
     - The spare inventory of the release run.
   * - R31
     - The stream bays on the top's west and east margins have no spares
       within reach: the nearest groups are 650 um south.
     - medium
     - Not fixed. The bays' rows (16.32 um) take no flop, and their fill
       is in gaps of a few sites. Their cells are left out of the pitch and
       counted by the spare check.
     - Listed as open in the release note.
   * - R32
     - Four new sinks on the register file's clock leaves add about 130 um
       of leaf wire from the leaf drivers to the control group. Its effect
       on the skew across the hierarchy (held at 0.681 ns) was not
       measured.
     - medium
     - The change takes its flops from the control group's part nearest a
       leaf driver with room (``clknet_4_6_0_clk_smp_regs`` has 5 loads,
       ``clknet_4_4_0_clk_smp_regs`` 6), and the flat skew is judged on the
       change.
     - Left to the change's own flat timing.

3. Metal-only change of release 1.3
===================================

The patch plan of release 1.3 (the patch table ``eco/xpi_top_patch.csv`` and
the stage ``flow/metal_eco.tcl``, specification section 9.7) was reviewed
once before its first full run, from the requirements and the specification
and apart from the work that wrote it. The evidence was release 1.2's top
netlist, placement and spare inventory and the slow Liberty. The review ran
no tool on the layout, so its slews and delays are estimates from the
Liberty tables and the placed distances. The following table gives the
findings, with the fix that the change carries and the run or test that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - Each partition's ``cfg_adapt`` pin was driven by a spare
       ``sg13g2_nor2_1``, which with the pin's 0.0356 pF and its diode
       would rise in 0.57 to 0.69 ns at slow, over the 0.6 ns limit.
     - high
     - A spare ``sg13g2_buf_2`` of the pin's group drives the pin, and the
       NOR drives only the buffer.
     - Run M1 saw 0.73 and 0.75 ns at the pins of partitions 1 and 3
       without the buffers. The limits of the release run.
   * - R34
     - The read select (address 0x801 and not ``read_load``) was a
       ``sg13g2_nor2_1`` driving four gates 311 to 363 um away, 1.0 to
       1.3 ns of slew at slow, with no diode.
     - high
     - A spare ``sg13g2_buf_8`` after the NOR drives the four read-back
       gates, with a spare diode at their end.
     - Run M1 saw 1.26 ns there. The limits of the release run.
   * - R35
     - The inverted decode ``control_select_n`` ran 415 um from a
       ``sg13g2_inv_1``, 0.49 to 0.62 ns of slew.
     - medium
     - The group's ``sg13g2_inv_4`` drives it.
     - The limits of the release run.
   * - R36
     - The four held write-data bits ran 650 to 784 um from
       ``sg13g2_buf_2`` cells to the hold muxes, close to the held 0.5989 ns.
     - medium
     - The bridge groups' ``sg13g2_buf_8`` cells drive them.
     - The limits of the release run.
   * - R37
     - ``_19664_`` (read data bit 10) runs 171 um to its read-back gate,
       and the read-back adds two gates to the read-data paths of bits 12:9.
     - medium
     - Judged on the routed change. The read-data paths are timed by
       sign-off in both modes.
     - Setup of ``u_bridge_sample.read_data[9..12]`` in the release run:
       in R6 ``read_data[11]`` is the worst shift path at slow, +0.274 ns
       under the crossing's 7.407 ns, the read-back gate and inverter
       taking 0.472 ns of it.
   * - R38
     - Five repeater inputs at the end of runs of 547 to 990 um had no
       diode, while section 9.1 plans one at each gate input.
     - medium
     - A spare diode at each: ``hold_run_0_0``, ``hold_run_2_0``,
       ``hold_run_3_0``, ``hold_run_3_1`` and ``hold_run_3_2``.
     - The stage's antenna check (it stops on any violation) and sign-off's
       antenna check.
   * - R39
     - The stage rips up and reroutes every touched net whole, the clock
       leaves and the bit-8 runs among them, so base paths change timing.
     - medium
     - Kept, because the incremental router needs the changed nets
       unrouted. Run M1 showed that the trunks must be rerouted too. Both
       clock leaves are routed on one layer range.
     - Sign-off's timing and the flat skew of the release run. Frozen
       ``clock_tree`` holds the tree's cells, places and sinks.
   * - R40
     - Nothing showed that the rebuilt base equals release 1.2 as made, and
       the stage had no guard of its own against an added or moved cell.
     - medium
     - The base's digest is compared with release 1.2's final top database
       (specification section 9.7). The stage compares every cell's name,
       master, place and orientation with the base and stops on any
       difference.
     - The digest in the release note. The stage's line FLW-0215.
   * - R41
     - The 1.2 bench masks CONTROL reads to bits 8 and 3:0, so it can't see
       bits 12:9.
     - medium
     - New tests in the top's bench read bits 12:9 exactly (the run
       ``+test=regs +then=hold`` with the case ``top_hold``). The 1.2 lines
       stay as they are.
     - The bench at RTL and on the final netlist (sign-off's bench and
       gatesim).
   * - R42
     - Sign-off's equivalence check must pair four spare flops with
       ``u_registers.adapt_hold[0..3]`` by structure alone.
     - low
     - Left to the check. ``points.txt`` of the release run is read.
     - Sign-off's ``equiv`` and ``rtl`` in the release run: in R6 both
       ``points.txt`` files, which list all that is not proved, are empty,
       with 2,733 and 2,761 registers proved.
   * - R43
     - The chain that holds CONTROL grows from 885 to 889 flops, and the
       shift path crosses between two clock leaves. The flop for bit 12 sat
       186 um from its leaf driver.
     - low
     - The chain description is traced on the final database
       (``scripts/scan_chains.tcl``) and feeds the scan flush. The flops
       for bits 10 and 12 swapped leaves, so that each flop is at most
       145 um from its leaf driver.
     - The scan flush and sign-off's shift mode at fast.
   * - R44
     - ``net10460`` and ``clknet_4_4_0_clk_smp_regs`` reach 8 loads, the
       fanout limit.
     - low
     - None. A later change that joins them must split them.
     - Sign-off's fanout check.

The findings of section 2 that this change was to close stand as follows.

- R24 is closed: each run is gated at its partition's pin from the group
  placed there, and the hold bits reach the pins over runs repeated by spare
  buffers. Covered by release run R6: sign-off's ``electrical`` check passes
  at every corner with no pin over its slew, capacitance or fanout limit
  (worst data slew 0.5959 ns at slow), its ``slack`` check in both modes,
  and ``equiv`` and ``rtl`` prove the gated pins against the new RTL.
- R25 is closed: bit 8 reads back from the ungated run. The test with bits 8
  and 10 set (``+test=regs +then=hold``) reads bit 8 as written; it passes
  on the RTL (sign-off's ``bench``) and on the synthesized and final
  netlists (``gatesim``) in R6.
- R29 is closed: the scan-enable net gets its own spare buffer for the four
  new flops, and the other nets stay at 8 loads or fewer (R44). Covered by
  sign-off's fanout check in R6 (worst 8 of 8) and by the scan flush of
  11,541 flops.
- R32 is closed: in R6's flat check the skew across the hierarchy is
  0.613 ns at slow and 0.277 ns at fast over 11,503 sinks, the four new
  ones among them (release 1.2: 0.618 ns over 11,499), against the held
  0.681 ns. Its extremes at both corners are sinks that the change does
  not touch, so the new sinks lie inside the spread; the top's own clock
  check reads 2,741 clock pins (1.2: 2,737) with a pin slew of 127.4 ps.
