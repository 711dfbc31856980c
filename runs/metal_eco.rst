.. ===========================================================================
.. metal_eco.rst
.. Runs of the top's metal-only change for release 1.3
.. ===========================================================================

==========================================
Metal-only change of the top (runs M1-M5)
==========================================

Release 1.3 holds each partition's adaptation by CONTROL bits 12:9, made in
metal on release 1.2's spares (specification, section 9.7). Every run below
applied the patch table of its commit to the top's base, which is release
1.2's final top database (SHA-256 ``eb8104a1...5a9fd4``), at 8 threads on a
scratch copy of the build. Each took 8 to 12 minutes, about 3 of them in
detailed routing, and timing was read by ``flow/report_timing.tcl`` on the
result.

1. Trunks left alone (M1)
=========================

The first table had a ``sg13g2_nor2_1`` at each partition's pin and for the
read select, and ``sg13g2_buf_2`` cells for the held write data. The stage
rerouted only the touched nets.

The detailed router first stopped at once::

    [ERROR DRT-0415] Net clk_smp already has routes.

The new runs were held below TopMetal1 by the router's layer range, and the
router then tried to drop vias from Metal5 to the ``clk_smp`` port above it.
The stage now gives the global router the held range and the detailed
router the level's own.

The run then routed with no violation and one antenna violation
(``hold_run_0_1`` at the input of ``spare_g36_buf_8_0``, Metal3 cumulative
260.3 against 200). With a spare diode of that group on the run, the next
run was clean of both, and its report read::

    u_part3/cfg_adapt                       0.60    0.75   -0.15 (VIOLATED)
    spare_g23_nor2_1_0/Y                    0.60    1.26   -0.66 (VIOLATED)
    u_intake.g_part[2].intake_taps[62]$_DFF_P_/D   3.66    3.62   -0.03 (VIOLATED)

The slews were the findings R33 and R34 of the plan's review (design
review, section 3). The hold miss came from the trunks: 27 untouched nets
had changed, among them every ``clk_trunk_*`` net, whose double-width Metal5
runs the router had cut into pieces. ``u_part2/clk_smp`` arrived at
1.186 ns in place of 1.342 ns, so the partition's exports reached the
intake 0.156 ns early. The stage now reroutes the trunks afresh, as the
spare stage does.

2. Diodes and a buffer at partition 1 (M2, M3, M4)
===================================================

With the review's fixes in the table and the trunks rerouted, M2 left two
antenna violations: ``net13171`` (partition 1's bit-8 run, now ending at the
pin group's inverter) at ``place13170/A`` and ``hold_run_1_0`` at
``spare_g5_nor2_1_0/B``. M3 added a spare diode on each. ``net13171``
passed, while the hold run still read::

    Layer: Metal4
      Cumulative area ratio:  213.81
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

A diode of the pin's group, on the same net, did not count on the Metal4
piece that reaches the NOR. M4 put the group's ``sg13g2_buf_8`` ahead of the
NOR, so that the run ends on the buffer's larger gate, and routed with no
antenna or routing violation. Its timing at slow was setup +0.042 ns and
hold +0.111 ns (release 1.2: +0.040 and +0.103), with the trunks' latency
back at the base's (``u_part2/clk_smp`` at 1.342 ns), but two pins over
their slew limit::

    u_table0.u_sram/A_DIN[38]               0.60    0.64   -0.05 (VIOLATED)
    u_table1.u_sram/A_DIN[38]               0.60    0.60   -0.00 (VIOLATED)

Their net ``net11061`` was not rerouted. Its capacitance in the slow
parasitics rose from 0.1787 to 0.2043 pF, 38 fF of it coupled to the new
``hold_data_12``, which runs beside it over the table SRAMs. This net gave
release 1.2's worst data slew (0.5949 ns).

3. Clean (M5)
=============

M5 gave the first table SRAM's pin its own buffer, a spare ``sg13g2_buf_8``
next to the net's driver, with two spare diodes at the pin, because the new
620 um net to it broke the antenna rule at Metal3 (549 against 200) without
them. M5 routed with no antenna or routing violation, and every cell stood
as in the base. The flow's report read:

==================  ===========  ===========  ===========
Figure              Release 1.2  M4           M5
==================  ===========  ===========  ===========
Setup, slow (ns)    +0.040       +0.042       +0.042
Hold, slow (ns)     +0.103       +0.111       +0.110
Hold, fast (ns)     +0.051       +0.051       +0.051
Slew violations     0            2            0
Spares used         -            73           76
==================  ===========  ===========  ===========

The new paths at slow had at least 1.77 ns of setup and 2.17 ns of hold
slack at the partition pins, 0.27 ns of setup at the read-back (bit 11,
from the held address), and 0.85 ns of hold at the hold flops.

Sign-off's ``equiv`` and ``rtl`` passed on M5 against the new RTL's netlist
(31 s and 64 s). Its ``frozen`` check kept every item, the base layers,
TopMetal1, TopVia1, TopMetal2 and TopVia2 among them, but failed on its
``except``: 72 of the names there matched no change. Only the four hold
flops change a kept item (the clock tree's sinks), so the except names
those four alone.

4. Sign-off: working run X5 and release run R6
===============================================

X5 (commit ``2aa7e30`` with the four-name except, in the working build) and
R6 (``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
``b1e4b32``, 151 minutes) wrote the same final top database
(``ec12f0d0...de8780a``), and sign-off's ``record`` check held R6's figures
to X5's rows. R6's stage log read::

    [INFO FLW-0202] 171 pin changes read from eco/xpi_top_patch.csv
    [INFO FLW-0207] 76 spares used, 48 nets created, 107 nets touched
    [INFO FLW-0212] 118 nets rerouted, clock trunks among them
    [INFO FLW-0208] 0 antenna violations
    [INFO FLW-0209] 0 routing violations
    [INFO FLW-0215] 189349 cells, every one as in the base

and sign-off's ``frozen`` check against the base::

    frozen: pass
      figure nets_rerouted: 146
      pass  base_layers: 0 changes
      pass  placement: 0 changes
      pass  clock_tree: 0 changes
      pass  layer/TopMetal2: 0 changes
      pass  layer/TopVia2: 0 changes
      pass  listed: 0 frozen.except names that match no change
      note: clock_tree: frozen.except allows 4 changes

Both levels read SIGNOFF PASS, the top at setup +0.042 ns (slow) and hold
+0.042 ns (fast), with shift setup at slow +0.274 ns on the read-back of
bit 11. The release note, section 9, gives R6's full results.
