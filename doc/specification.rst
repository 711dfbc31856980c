.. ===========================================================================
.. specification.rst
.. Amiensel-XPI datasheet and implementation plan
.. ===========================================================================

=====================================
Amiensel-XPI specification
=====================================

1. Design
=========

Amiensel-XPI monitors cross-polar isolation and antenna pointing for four
demodulated uplink streams. Each stream feeds one partition (``xpi_part``),
which runs a 2x2 complex depolarization canceller with sign-error LMS for up to
256 carriers and exports every written-back matrix. The top (``xpi_top``)
holds four partitions (``u_part0`` to ``u_part3``), a report engine that turns
the exports into isolation, co-polar level and pointing-loss flags for all
1,024 carriers, a carrier table, a register file and a host bridge.

The design is implemented on IHP SG13G2 for a 15-year life. It runs at
135 MHz (``clk_smp``, period 7.407 ns) at the slow corner (1.08 V, 125 C) with
an end-of-life derate, and its host port runs on ``clk_host`` (50 MHz,
asynchronous).

The following table lists the fixed names.

================  ===========================================================
Item              Name
================  ===========================================================
Levels            ``xpi_part``, ``xpi_top``
Clocks            ``clk_smp`` (7.407 ns), ``clk_host`` (20 ns)
Modes             ``func``, ``shift`` (both clocks 40 ns, ``scan_en`` = 1,
                  ``test_mode`` = 1)
Resets            ``rst_smp_n``, ``rst_host_n``, active low
Tap SRAM          ``RM_IHPSG13_2P_256x32_c2_bm_bist``, four a partition
Carrier table     ``RM_IHPSG13_1P_256x48_c2_bm_bist``, four at the top
================  ===========================================================

2. Arithmetic
=============

2.1 Samples and taps
--------------------

Samples (``x_co``, ``x_xp``) are complex, with 8-bit two's complement real (I)
and imaginary (Q) parts, taken as integers from -128 to 127.

A tap w_ij is complex. Each component is a 16-bit two's complement number with
14 fraction bits (Q2.14), so 1.0 is 0x4000. The products and the export use
bits 15:4 of each component, a 12-bit number called the short tap (1.0 is
0x400).

2.2 Row outputs
---------------

The two rows are independent and computed exactly, with no rounding:

.. code-block:: text

   y1 = s(w11) * x_co + s(w12) * x_xp
   y2 = s(w21) * x_co + s(w22) * x_xp

where s() is the short tap and * is the complex product. Each row holds four
real products of 12 x 8 bits, 16 in all. A component of y is a signed integer
of at most 22 bits, scaled by 1024 against the sample (a unit sample through a
unit tap gives 1024).

2.3 Slicers
-----------

The decision d has the same scale as y. Let ``A = 65536`` (64 sample units)
and ``B = 92160`` (90 sample units). ``sgn(v)`` is +1 for v >= 0 and -1
otherwise.

For QPSK (``psk8`` = 0): ``d = (sgn(yr) * A, sgn(yi) * A)``.

For 8PSK (``psk8`` = 1), with ``ar = |yr|`` and ``ai = |yi|``:

=================================  ==========================================
Condition (first match)            Decision
=================================  ==========================================
``128 * ai < 53 * ar``             ``(sgn(yr) * B, 0)``
``128 * ar < 53 * ai``             ``(0, sgn(yi) * B)``
otherwise                          ``(sgn(yr) * A, sgn(yi) * A)``
=================================  ==========================================

The ratio 53/128 approximates tan(22.5 degrees).

2.4 Tap update
--------------

The error is ``e_i = d_i - y_i`` and only its signs are used,
``c_i = (sgn(er_i), sgn(ei_i))``. For the taps of row i (j = co, xp):

.. code-block:: text

   g_r = sr * xr_j + si * xi_j           (real part of c_i * conj(x_j))
   g_i = si * xr_j - sr * xi_j           (imaginary part)
   w_ij.re = sat16(w_ij.re + R(g_r, step))
   w_ij.im = sat16(w_ij.im + R(g_i, step))

where (sr, si) = c_i and sat16 clamps to -32768 to 32767. ``R(g, n)``
divides g by 2^n and rounds to the nearest integer, halves away from zero.
It is g for ``n = 0`` and ``sgn(g) * ((|g| + 2^(n-1)) >> n)`` otherwise.
Because ``R(-g, n) = -R(g, n)``, a gradient spread symmetrically about zero
gives an update of zero mean at every step. A floor shift would lower every
update by half an LSB on average, and at steps of 8 and above, where
``|g| <= 256`` leaves only 0 and -1, a tap could only fall. An update moves
a tap only where ``|g| >= 2^(n-1)``, so steps 10 to 15 leave the taps
unchanged. The update uses the full 16-bit taps. ``step`` is ``cfg_step``
(0 to 15), 3 after reset. With ``cfg_adapt`` = 0 the taps are written back
unchanged.

The following table gives the reports at the reset step, computed with the
reference model (``model/tracking.py``) for carriers visited every ninth
cycle. The channels have -26 to -14 dB of cross-polar coupling and -3 to
+1 dB of co-polar gain, with QPSK and 8PSK symbols and a noise of 1.5 sample
units on each component.

==========================================  ==================================
Figure                                      Step 3
==========================================  ==================================
Visits from the identity to convergence     346 (median), 832 (worst)
Isolation, mean of 1,000 reports            within 0.30 dB of the channel's
Level, mean of 1,000 reports                within 0.24 dB of the channel's
Isolation and level, single report          within 1.73 dB and 0.40 dB
Visits to follow a 6 dB drop of both ports  2,256 (level within 0.5 dB of its
                                            final value), first flag at a
                                            3 dB margin after 1,991
Clean identity channel (QPSK at +-64)       isolation 54.1 dB or more, level
                                            within 0.06 dB, every carrier
                                            flagged 840 visits after a 6 dB
                                            drop
==========================================  ==================================

Because a tap stays below 2.0, the level reads at most 6.02 dB below that
of the identity, so a 6 dB drop of a carrier whose gain is already below
0 dB is reported short of its full depth. Smaller steps follow more slowly
(at step 6 a 6 dB drop is flagged after about 6,700 visits).

2.5 Report engine formulas
--------------------------

From the four short taps of an export, the engine forms:

.. code-block:: text

   P_ij  = re(s_ij)^2 + im(s_ij)^2                    (tap powers, 24 bits)
   D     = s11 * s22 - s12 * s21                      (26-bit re and im)
   sh    = smallest n >= 0 with both (D.re >>> n) and (D.im >>> n)
           in -2048 to 2047
   Dn    = (D.re >>> sh, D.im >>> sh)
   PD    = Dn.re^2 + Dn.im^2

Logarithms use ``Q(x)``, log2 in units of 1/32 with a linear mantissa. For
x >= 1, with ``e`` the position of the leading one and ``m`` the five bits
below it (zero-filled where x has fewer), ``Q(x) = 32 * e + m``. ``Q(0) = 0``.

.. code-block:: text

   qdet  = Q(PD) + 64 * sh
   iso_a = ((Q(P22) - Q(P12)) * 1541) >>> 10
   iso_b = ((Q(P11) - Q(P21)) * 1541) >>> 10
   level = ((Q(P22) - qdet + 640) * 1541) >>> 10

The factor 1541/1024 converts log2 in 1/32 to decibels in 1/16 dB units
(16 x 10 log10(2) / 32). The offset 640 makes the identity matrix read 0 dB.
``iso_a`` and ``iso_b`` are clamped to 0 to 1023 (0 to 63.9 dB). ``level`` is
clamped to -512 to 511 (-32 to +31.9 dB). A carrier is flagged for pointing
loss when its reference is enabled and ``level < ref_level - margin``, using
the clamped level, the signed 10-bit reference level and the 8-bit unsigned
margin.

Isolation A is port A's isolation, ``|w22|^2 / |w12|^2``, and isolation B is
``|w11|^2 / |w21|^2``. The level is ``|w22|^2 / |det W|^2``, the co-polar gain
of port A in the channel ``H = W^-1``. A pure depolarization leaves it unchanged and a
pure attenuation of both ports lowers it by the attenuation.

3. Partition
============

3.1 Pipeline
------------

The stream ports are registered at the input (edge I). The tap read and the
write-back are eight edges apart, as the following table shows, so a carrier
that returns every ninth slot reads the state written by its previous visit.
The edges are counted from the SRAM read, which is one edge after the input
register.

=====  ====================================================================
Edge   Stage
=====  ====================================================================
I      input registers: samples, slot, ``psk8``, ``cfg_step``, ``cfg_adapt``
0      port A read of the four tap SRAMs; first-visit bit sampled
1      SRAM data captured in flops beside the pins
2      first-visit select (identity), short taps
3      16 products, partial sums in carry-save form
4      y1, y2 resolved
5      decisions and error signs
6      updated taps, saturated
7      write data and address registered for port B
8      port B write; export register loaded
=====  ====================================================================

A symbol captured at edge I = c is exported after edge c + 9 (``exp_valid``
high in the cycle that follows edge c + 9). ``cfg_step`` and ``cfg_adapt``
are captured with the symbol at edge I and travel with it.

3.2 Tap state and hazards
-------------------------

A read at edge r returns the state left by every write at an earlier edge. A
write of the same address at edge r is forwarded instead, and the SRAM read is
not issued. The first-visit vector has 256 flops, cleared by ``rst_smp_n``,
and a bit is set by the write-back of its carrier. It is sampled at edge 0 with
the read, so it describes the same state as the data. Forwarded data carries a
set bit. A cleared bit replaces the SRAM data by the identity matrix (w11 =
w22 = 0x4000, w12 = w21 = 0).

A carrier that returns within 8 slots (distance d = 1 to 8, counted in input
edges between the two symbols) raises ``sym_early`` in the cycle of the later
symbol's export. For d = 1 to 7 the later symbol reads the state before the
earlier symbol's write-back. For d = 8 it receives the earlier symbol's
forwarded write data. In every case the later write-back wins.

3.3 Export
----------

The following table gives the layout of ``exp_taps``, the short taps of the
written-back matrix.

===========  ==========  ===========  ==========
Bits         Field       Bits         Field
===========  ==========  ===========  ==========
95:84        w11 real    47:36        w21 real
83:72        w11 imag    35:24        w21 imag
71:60        w12 real    23:12        w22 real
59:48        w12 imag    11:0         w22 imag
===========  ==========  ===========  ==========

Each tap SRAM holds one tap (real in bits 31:16, imaginary in 15:0) for 256
carriers. SRAMs ``u_tap11``, ``u_tap12``, ``u_tap21``, ``u_tap22`` hold w11,
w12, w21 and w22.

4. Top
======

4.1 Export intake
-----------------

Each partition's export is registered at the intake (edge after the
partition's export register) into ``R_p``, and then held in ``H_p``. The
engine has ``LANES`` lanes. With one lane, partition p is taken at edge t
when ``turn`` = p. Edges are counted from E1, the first rising edge of
``clk_smp`` with ``rst_smp_n`` high, as section 5 defines. The turn counter and
a step counter ``k`` hold 0 until E3, where they take their first step, and at
every edge from E3:

.. code-block:: text

   turn <= (turn + (k == 256 ? 2 : 1)) mod 4
   k    <= (k == 256) ? 0 : k + 1

At an edge t, ``H_p`` is taken if it is valid and ``turn`` = p, and it is
loaded from ``R_p`` if ``R_p`` is valid. A valid ``H_p`` that is neither taken
nor kept (it is overwritten by ``R_p``) counts one export dropped for
partition p. During the sweep nothing is taken, ``H_p`` is cleared and every
valid ``R_p`` counts as dropped.

4.2 Engine and carrier table
----------------------------

The carrier table is one single-port SRAM per partition (``u_table0`` to
``u_table3``), addressed by slot. A word holds the reference half and the
result half, each written under the bit mask, as the following table shows.

=========  ==================  ===========================================
Bits       Field               Written by
=========  ==================  ===========================================
47         reference enable    host
46:42      reserved            host (stored, not used)
41:32      reference level     host, signed, 1/16 dB
31         result valid        engine
30         pointing loss       engine
29:20      level               engine, signed, 1/16 dB
19:10      isolation A         engine, unsigned, 1/16 dB
9:0        isolation B         engine, unsigned, 1/16 dB
=========  ==================  ===========================================

A take at edge t reads the table word of the export's carrier at edge t, and
the result is written at edge t + 10. Each SRAM grants one access an edge, in
the order engine write, engine read, host. With one lane a read never meets a
write, because 10 is 2 modulo 4. A host access waits for an edge at which its
SRAM has no engine access.

A lane computes the result in ten register stages, as the following table
shows. Edges are counted from the take at edge t.

=====  ======================================================================
Edge   Stage
=====  ======================================================================
t      held export selected and table word read; s21 and s22 recoded into
       radix-4 Booth digits
t+1    four tap powers in carry-save form; the two determinant sums reduced
       to four carry-save rows
t+2    last two carry-save levels; powers and determinant resolved; loss
       threshold
t+3    power logarithms; determinant normalized to 12 bits
t+4    normalized determinant power in carry-save form; isolation differences
t+5    determinant power resolved; isolation in 1/16 dB
t+6    determinant logarithm
t+7    level difference
t+8    co-polar level in 1/16 dB
t+9    loss flag; result word
t+10   result written to the table
=====  ======================================================================

The determinant's reduction is split across edges t+1 and t+2 because the
whole tree behind the Booth selection did not fit one period at the slow
corner after placement.

After ``rst_smp_n`` a sweep writes zero to word a of all four SRAMs at edge
E3 + a (a = 0 to 255). Exports are dropped and host accesses wait until it
ends, so the first take and the first host grant can be made at edge E3 + 256.

4.3 Alarm and status
--------------------

``alarm`` is high when the table-cleared bit is set, or when the loss status is
set and not masked. The loss status is set by any written result with the loss
flag. The table-cleared bit is held in the ``clk_smp`` domain, set by
``rst_smp_n`` and cleared only by a host write of 1. ``rst_host_n`` leaves it
alone. Its level, combined with the loss status, crosses into ``clk_host``
through a two-flop synchronizer that drives ``alarm``.

A write of 1 to ALARM_STATUS or EARLY_STATUS that the host raised before it
could see the sets that ``rst_smp_n`` and its sweep made is stale and clears
no bit. The interface, section 6.5, gives the window in which a write is
taken as stale.

5. Clocks, resets and test
==========================

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its domain. With ``rst_smp_n`` released before edge E1, the
logic leaves reset after edge E2 and the first symbol accepted is the one
presented at edge E3. In ``test_mode`` each synchronizer is bypassed by the
reset pin.

Clock gates (``sg13g2_slgcp_1``, test enable on ``scan_en``), synchronizers
and SRAMs are instantiated only through wrapper modules. SRAM pins ``A_DLY``
and ``B_DLY`` are tied to 1 and the BIST inputs are inactive.

6. Size
=======

The cells were counted at the first synthesis of each level (Yosys with ABC,
mapped to the slow-corner Liberty, before scan, clock tree and repair). The
following table gives the counts beside the planned sizes.

==========================  ========  ===========  ======================
Level                       Cells     Area (um2)   Planned
==========================  ========  ===========  ======================
``xpi_part``                13,652    233,872      18,000 after repair
``xpi_top`` own, 1 lane     16,440    272,793      13,000
``xpi_top`` own, 2 lanes    29,009    444,189      13,000
==========================  ========  ===========  ======================

``LANES`` is set to 1. One lane is 12,774 cells, close to the plan's own
estimate of up to 12,000, and the intake, counters, register file and bridge
add the rest. A second lane would exceed the locked ceiling of 26,000 cells.
It would also take few more exports, because with the result written ten edges
after the take a second lane meets its own writes on about half of its takes
(the top workload case takes 5,196 exports with two lanes against 5,123 with
one). The planned size of the top is therefore corrected to about 16,500 cells
of its own before scan and repair. The partition's count leaves room for
scan, the clock tree and repair within its planned 18,000.

The flow's synthesis maps for delay, which the slow corner needs, and this
raises the counts. With the lane's determinant tree split across two stages
(section 4.2), the partition synthesizes to 17,060 cells (247,838 um2) and
the top to 21,634 cells of its own (304,598 um2). After scan, placement and
repair the partition has 22,376 placed cells and the top 28,470 (run records
P1 and T4). The planned partition size is therefore corrected to about
23,000 placed cells before the clock tree, and the whole design to about
118,000, because delay mapping and the buffers that placement adds on the
long product and carry-save paths cost about a quarter more cells than the
plan allowed. After the clock tree, routing and repair (run final_1) the
partition holds 24,345 placed cells and the top 31,167, or 128,547 in all.
The rounded tap update of version 1.4 takes the partition to 17,682 cells
(252,087 um2) and the top to 21,488 cells of its own (304,507 um2) at
synthesis (run Y5). The stale mark of version 1.5 adds three flops and
their incrementer to the top, which synthesizes to 21,540 cells
(304,719 um2, run T1).

7. Floorplan and clock
======================

7.1 Outlines
------------

The partition's width is set by its two rows of tap SRAMs, the 80 um gap
between them and a 10 um halo at each outer edge. Its height follows from 53%
utilization of the routed partition, taken as standard-cell area over the
core less the SRAMs and their halos. The outline is derived at floorplan
from the synthesized netlist: its cell area (248,239 um2 at the first full
synthesis) is grown by the scan flops (31,960 um2) and then by 1.28 for the
clock tree, hold and repair cells, the growth from scan insertion to the
routed partition in run final_1. That needs a core of 1,130,559 um2, or 199
rows. The placed partition is judged at 53% less the growth from placement
to routing (1.11 in run final_1), and the routed one at 53%, each within 3
points. Run W4 measured 47.5% placed and 54.1% routed.

The top's width is four partitions, three channels and an edge margin at each
side, and its height is a fifth of its width in whole rows. The channels are
40.32 um wide and the margins 30.24 um, so that a double-width TopMetal1 riser
fits beside each channel's supply pair (30 um channels left room for one
track a side, and the global router dropped the trunk rule there). The band
below the partitions is 443.60 um high, far more than the top's own cells
need, so the band's ends hold only export-bus repeaters.

The following table gives the outlines.

==========  ======================  =====================  ==============
Level       Die (um)                Core (um)              Aspect
==========  ======================  =====================  ==============
xpi_part    1,514.40 x 759.78       1,506.72 x 752.22      1.99:1
xpi_top     6,239.04 x 1,247.40     6,231.36 x 1,239.84    5.002:1
==========  ======================  =====================  ==============

7.2 Clock trunks
----------------

The trunk rule (double width, on Metal5 in the partition and TopMetal1 at the
top) is read as follows. TopMetal1 runs vertically and TopMetal2 carries power
only, so the top's trunk drops from the ``clk_smp`` pin down the channel
between ``u_part1`` and ``u_part2`` on TopMetal1, risers climb each channel
(and the west margin for ``u_part0``) on TopMetal1 to the partition's pin on
its west edge, and the horizontal spine that joins them runs on Metal5. From
release 1.9 the pin drives a port buffer in a clock bay of two rows at the
channel's north end, 55 um below the pin, and the port buffer drives the
drop, so that the port's own net is short. The spine is a balanced tree of
five buffer stages between the port buffer and each partition. The top's
own tree is fed beside the trunk's root, and its registers are centred on the partitions' clock latency window at the slow
corner, which each partition's hand-off views give, first on placement
estimates in the tree stage and again on the extracted route in the ECO
stage. In the partition the
trunk runs on Metal5 from the west-edge pin to the root of its tree.

At the top, each trunk cell stands clear of the band's TopMetal1 stripe
pairs, so that a TopMetal1 track for the rule lies over every trunk pin.
The trunk nets are routed alone at the end of global routing, globally and
in detail, before the other nets are routed around them, and their wires
are fixed for the later stages. A trunk routed among the signal nets lost
its Metal5 tracks along the spine's row, where the lane's buffered nets
crowd it (``runs/trunk_route.rst``). The detailed router keeps the fixed
wires but does not hold other nets to their spacing from them, so after
the ECO stage and after the spare stage the trunk check, in sessions of
its own, moves any cell with a pin under a trunk's Metal1 or Metal2 and
routes again each net that breaks a rule against the trunk
(``runs/layout_1_8.rst``).

7.3 Clock skew budget
---------------------

The skew of ``clk_smp`` across the hierarchy is held to 0.7 ns at each corner,
taken as the spread of late arrivals over every register and SRAM clock pin
of both levels. The spread is budgeted as follows.

==================================  ========  ===================================
Part                                Budget    Means
==================================  ========  ===================================
Partition, all its sinks            0.30 ns   Gates cloned per 300 um, leaves
                                              balanced into 0.25 ns
Spine, the four partition pins      0.05 ns   Balanced spine of five stages
Top registers beyond either edge    0.10 ns   Gates cloned per 200 um, leaves
of the partitions' window                     balanced into 0.30 ns, tap centred
Total, with 0.15 ns left for the    0.55 ns
route
==================================  ========  ===================================

A clock gate is cloned where its registers spread wider than the span, one
copy for each group at the group's centre, so that no gated branch crosses
the band. A leaf whose earliest sink is more than the window ahead of the
latest sink gets a clock buffer in front of it, as long as its latest sink
stays inside the window. At the top a leaf whose registers launch paths with
less than 0.62 ns of setup slack at the placement estimate is left alone,
because the global route reads such paths up to 0.7 ns worse.

7.4 RTL freeze
--------------

The RTL is frozen at commit ``d6d3f73``, the last change to ``rtl/``. After the
freeze an RTL change needs a reason from a report, a review or a failing test.

Releases 1.0 to 1.2 are built from the frozen RTL, and no change was made to
save power. The RTL changes after the freeze are listed below with their
reason.

=======  ===========================================  ==================================================
Release  Change                                       Reason
=======  ===========================================  ==================================================
1.3      CONTROL bits 12:9 hold each partition's      Operators must freeze one stream's matrices while
         adaptation (``xpi_top_registers``: register  the other three adapt, for example during a
         ``adapt_hold``, outputs ``part_adapt``, and  polarization test on one feed. The freeze is lifted
         ``xpi_top``: one ``cfg_adapt`` a partition)  for the top's register file and the ``cfg_adapt``
                                                      outputs alone, and the partition's RTL is unchanged.
1.4      The shifted gradient is rounded to the       The floor shift biased every update downward, so
         nearest, halves away from zero               at the reset step of 8 a clean channel read 32 dB
         (``xpi_part_gradient``), and ``cfg_step``    of isolation and a 6 dB fade was never flagged
         resets to 3 (``xpi_top_registers``)          (section 2.4).
1.4      A write of 1 whose request was up when the   A write raised before ``rst_smp_n`` was made after
         sample side left reset clears no status bit  the sweep and cleared the table-cleared bit that
         (``xpi_top_bridge_sample``: ``stale``,       the reset set, so the host never learned that its
         ``xpi_top_registers``)                       references were gone (section 4.3).
1.5      The stale mark is kept until edge E34 and    The bridge accepts a request only once the
         then until the request level is seen low     previous acknowledge is seen low, up to four
         (``xpi_top_bridge_sample``: ``settled``)     ``clk_host`` edges after ``rst_smp_n`` falls, so a
                                                      write raised just before the reset reached the
                                                      sample side after E3 and still cleared the
                                                      table-cleared bit (section 4.3).
=======  ===========================================  ==================================================

Release 1.3 was a metal-only change on release 1.2's layout (section 9.7),
whose base the flow built from release 1.2's top function, kept in
``rtl/release_1_2``. Version 1.4 changes the partition's RTL as well, so
both levels are laid out again from the current RTL, and the adaptation hold
is synthesized with the rest of the top. The metal-only stage, its patch
table and 1.2's sources stay in the tree outside the build and run at commit
``b1e4b32``. Version 1.5 changes only the top's RTL, so the top is laid out
again on the partition of 1.4.

8. Power
========

8.1 Release 1.0
---------------

Sign-off's power check runs the workload on the final netlist with the
routed parasitics at the typical corner (``typ_1p20V_25C``, mode ``func``),
and the top counts each partition with the power of its own run. Every stream
is valid in every cycle of the workload. The following table gives release
1.0 (run R1) in mW, split by sign-off's own groups. The whole design draws
334.31 mW, four partitions at their own run's figure and the top's own logic.

==========================  ========  =========  ======  ==========  =============
Level                       Total     SRAM       Clock   Sequential  Combinational
==========================  ========  =========  ======  ==========  =============
``xpi_part``, own run       79.49     32.41      17.63   16.81       12.64
``xpi_top``, own logic      16.36     0.23       9.28    2.50        4.36
==========================  ========  =========  ======  ==========  =============

``scripts/power_breakdown.py`` splits each group further on the same
activity, corner and parasitics. Its figures for a rebuild of 1.0 (run R2,
equal to R1 in every group) are given below, in mW, for the parts that
matter.

============================================================  =====  ========  =====
Part                                                          Cells  Level     mW
============================================================  =====  ========  =====
Clock tree buffers ``sg13g2_buf_16``                          405    xpi_part  8.86
Clock tree buffers ``sg13g2_buf_8``                           253    xpi_part  3.96
Leaf delay buffers of the flow's balance (``sg13g2_buf_4``)   310    xpi_part  2.07
Delay buffers of the tree builder (``sg13g2_buf_16``)         75     xpi_part  1.87
Clock gates and their copies                                  109    xpi_part  0.72
Registers, 88% behind a clock gate                            2,202  xpi_part  16.81
Repair buffers of the placement                               1,940  xpi_part  3.96
Hold buffers                                                  315    xpi_part  0.52
Tap SRAMs, 0.994 reads and 0.994 writes a cycle each          4      xpi_part  32.41
Clock tree buffers ``sg13g2_buf_8``                           266    xpi_top   3.46
Delay buffers of the tree builder (``sg13g2_buf_16``)         101    xpi_top   2.74
Clock tree buffers ``sg13g2_buf_16``                          726    xpi_top   1.46
Leaf delay buffers of the flow's balance (``sg13g2_buf_4``)   1,120  xpi_top   0.58
Spine, riser and tap buffers                                  11     xpi_top   0.49
Clock gates and their copies                                  207    xpi_top   0.51
Port buffers                                                  144    xpi_top   1.11
============================================================  =====  ========  =====

The SRAM power is the kit's energy of a read (26.0 pJ) and of a write
(33.4 pJ) at 135 MHz. On this workload nearly every cycle reads and writes
each tap SRAM, fewer than 1% of the written words equal the word read (the
model's count over the partition workload), and no carrier returns within
eight slots, so neither skipped writes nor bypassed reads would save power.
A register's clock pin alone takes about 4 uW at 135 MHz, so most of the
sequential power is the clock reaching 2,084 scan flops.

8.2 Power recovery for release 1.1
----------------------------------

The clock network is the part that the design can change without touching
function, and the breakdown points at three causes.

1. The tree builder puts its root buffer at the head of every net that it
   builds. With ``sg13g2_buf_16`` as that buffer, each gated branch of eight
   registers and each of the builder's delay chains was made of the
   strongest buffer. A smaller root (``cts_tree_root_buffer``) serves them,
   while the partition's trunk root and the top's spine keep
   ``sg13g2_buf_16``.
2. A leaf delay buffer of the flow's balance drives one clock input next to
   it, so a smaller buffer than ``sg13g2_buf_4`` could serve.
3. At the top, one tree from a tap beside the root covers the whole 6.2 mm
   band, and its sinks spread over 1.3 ns before the balance.

At clock tree synthesis, with placement parasitics and default activity, a
root of ``sg13g2_buf_4`` and a balance of ``sg13g2_buf_1`` took the
partition's clock cells from 10.4 to 6.3 mW, and a root of ``sg13g2_buf_8``
with the same balance took the top's from 12.4 to 9.1 mW (runs C2 and C3,
power recovery record, section 2). A split of the band into four trees,
each tapped from the spine beside its partition's riser, reached 6.2 mW at
the top, but left the four partition pins 0.073 ns apart through the
risers' delay cells, against the spine's budget of 0.05 ns, and was not
kept (run C4, design review R21 to R23).

Four flow attempts followed; the fourth is release 1.1.

=====  ===================================  ==========  ===================================
Run    Change from 1.0                      Power       Result
=====  ===================================  ==========  ===================================
W7     Roots ``buf_4`` (partition) and      301.48 mW   Flat setup -0.014 ns and skew
       ``buf_8`` (top), balance ``buf_1``               0.743 ns at slow, both missed
W8     Root ``buf_8``, balance ``buf_1``    74.14 mW a  Partition's routed sinks 0.35 ns
                                            partition   wide, stopped before the top
W9     Partition root ``buf_4`` alone       not         Stopped in the partition's antenna
                                            reached     repair, whose incremental global
                                                        route did not end
W12,   W9, with the antenna repair's        309.09 mW   Every limit of the requirements
E1     reroute allowed to leave overflow,               met; flat setup +0.006 ns and skew
       and three new ECO steps                          0.693 ns at slow, both short of
                                                        1.0's held figures
W13,   W12 and E1, with an ECO setup        309.10 mW   Every limit met, every held figure
R4     margin of 0.04 ns at the top, no                 of 1.0 met (flat setup +0.019 ns,
       table SRAM clock ahead of the                    skew 0.616 ns, data slew
       partitions' window, and up to four               0.5936 ns); release 1.1
       ECO rounds
=====  ===================================  ==========  ===================================

The small balance buffer widened the routed partition's sinks from 0.23 ns
to 0.33 and 0.35 ns, because its delay on the routed wires departs from the
placement estimate by different amounts. At the top the branches of 25
buffers behind a ``sg13g2_buf_8`` root routed 0.64 ns later than estimated.
Both took the skew across the hierarchy past its 0.7 ns. W9's hang was
repeated exactly in run W10, and ``repair_antennas -allow_congestion``
ended it. Attempt 4 therefore changes only the root buffer of the
partition's tree builder from 1.0 and keeps 1.0's balance and the top's
tree. Its new routes met faults of the flow that 1.0's had not: a diode
wanted on a net held with dont_touch, an input port's net over the slew
limit, a buffer that needed more than one drive step, a tree buffer far
from its registers (171 ps of clock slew at typical) and a table SRAM clock
0.21 ns ahead of the partitions' window. The flow now repairs each of them
(power recovery record, sections 6 and 7). A root of ``sg13g2_buf_8`` at the
top on that partition (probe C7) spread the routed sinks of both levels
over 0.715 ns and was not kept.

The following table sets 1.0 (run R1) beside attempt 4 (the partition of
run W12, the top of run E1) and release 1.1 (run R4, the release run of
commit ``63eae91``, which rebuilt run W13), in mW, by sign-off's groups.

==========================  ========  ========  =========  ======  ==========  =============
Level                       Run       Total     SRAM       Clock   Sequential  Combinational
==========================  ========  ========  =========  ======  ==========  =============
``xpi_part``, own run       R1        79.49     32.41      17.63   16.81       12.64
``xpi_part``, own run       W12       73.14     32.40      11.30   16.76       12.67
``xpi_part``, own run       R4        73.14     32.40      11.30   16.76       12.67
``xpi_top``, own logic      R1        16.36     0.23       9.28    2.50        4.36
``xpi_top``, own logic      E1        16.55     0.23       9.49    2.50        4.34
``xpi_top``, own logic      R4        16.55     0.23       9.49    2.50        4.34
Design                      R1        334.31
Design                      E1        309.09
Design                      R4        309.10
==========================  ========  ========  =========  ======  ==========  =============

Release 1.1 takes 7.5% off, short of the 10% asked. What limits it is the partition's clock group:
its two levels of tree buffers (``sg13g2_buf_4`` and ``sg13g2_buf_8``, 658
cells, 7.67 mW) and the flow's 461 leaf delay buffers (2.43 mW), with the
SRAMs (32.40 mW) and the registers' clock pins (16.76 mW) fixed by the
workload. The smaller balance buffer and the smaller top root that would
have reached 300 mW (runs W7 and C7) broke the skew across the hierarchy.
Release 1.1 is therefore made at 309.10 mW, the best figure that passes
every other target, and the miss is listed in the README and the release
note.

Latency of ``clk_smp`` at slow, from the earliest to the latest sink, and
the clock cells of each level, before (1.0, runs R1 and W6) and after
(1.1, run W13, which R4 rebuilt):

=====================================  ====================  ====================
Figure                                 1.0                   1.1
=====================================  ====================  ====================
``xpi_part`` sinks                     1.831 to 2.063 ns     1.905 to 2.184 ns
``xpi_top`` registers                  3.932 to 4.518 ns     4.002 to 4.503 ns
``xpi_top`` table SRAM clock pins      3.837 to 4.087 ns     3.919 to 4.032 ns
Clock cells, ``xpi_part``              1,309                 1,451
Clock cells, ``xpi_top``'s own         2,640                 2,916
=====================================  ====================  ====================

No RTL change is made for power, so the list of RTL changes after the
freeze (section 7.4) stays empty. The SRAM enables, read bypass and write
skipping save nothing on the workload (section 8.1). Gating the 256
first-visit flops of each partition in sixteen groups saved their clock but
left two mutants that the locked benches cannot kill (power recovery
record, section 4).

9. Spare cells for metal-only changes
=====================================

From release 1.2 each level carries spare cells, so that a fix after the
base layers are made needs new metal and via masks only. This section is the
plan that the flow builds. Section 9.6 gives what was built, and the design
review (section 2) the faults that a review of the plan found.

9.1 Changes that the pool must serve
------------------------------------

(a) **Per-stream adaptation hold, at the top.** CONTROL bits 12:9 become
read/write, reset 0, one bit a partition. Bit 9+p holds partition p's taps:
its ``cfg_adapt`` pin takes CONTROL bit 8 AND NOT bit 9+p, and the four bits
read back in CONTROL. In metal this takes:

- four registers of the CONTROL register's kind, ``sg13g2_sdfrbpq_1``, the
  scan flop with active-low reset that holds CONTROL. CONTROL has no clock
  gate: its bits are loaded through a feedback path on the inverted write
  strobe (``net10460`` in release 1.1's netlist), so each new bit takes a
  ``sg13g2_mux2_1`` ahead of its D pin, between its own Q and the bridge's
  held write data bit ``held_data[9+p]``, which the bridge already
  registers for the table words. Their clock pins join the register tree's
  leaves beside the register file (``clknet_4_6_0_clk_smp_regs`` holds 5
  sinks, ``clknet_4_4_0_clk_smp_regs`` 6), and their reset pins the net
  that resets CONTROL bit 8 (3 loads);
- a gate on each partition's ``cfg_adapt`` run, at the partition's pin. The
  base drives the four pins from one register through two buffer chains
  that each pass one partition's pin on the way to the next, so a run is cut
  at its pin only. There the run still carries bit 8, and the pin takes
  NOR2(INV(run), hold bit p). The hold bit reaches the pin on a new run
  from the register file, repeated by the ``sg13g2_buf_8`` of the groups
  along the way, with a spare diode at each gate input;
- the read-back: each of read data bits 12:9 takes the hold bit when the
  address is CONTROL's, by one ``sg13g2_a21oi_1`` and one inverter into the
  read multiplexer's output for that bit. Bit 8's read term stays on the
  ungated run;
- the four new flops joined to the top's scan chain that holds CONTROL's
  bits: each one's SCD takes the chain's net ahead of it and its Q drives
  the next flop's SCD, and its SCE joins the register's ``scan_en`` net.
  The CONTROL decode, the write strobe and the scan-enable net are split by
  spare buffers where their fanout would pass 8.

(b) **In a partition, a change of up to a dozen gates and two registers**
in the loop's update, the slicer or the writeback.

(c) **On any net of either level, a repair:** a buffer, an inverter pair or
a delay cell for setup, slew or hold.

9.2 Mix and count
-----------------

Every group holds each kind of the mix, and the groups of a region hold
more. The following table gives the recipes.

=====================  ==============================  ========  ======  ====  =======
Kind                   Cell                            Standard  Double  Port  Control
=====================  ==============================  ========  ======  ====  =======
Scan flop with reset   ``sg13g2_sdfrbpq_1``            1         2       1     4
Clock gate             ``sg13g2_slgcp_1``              1         2       1     1
NAND2                  ``sg13g2_nand2_1``              1         2       1     2
NOR2                   ``sg13g2_nor2_1``               1         2       1     4
AOI21                  ``sg13g2_a21oi_1``              1         2       1     4
OAI21                  ``sg13g2_o21ai_1``              1         2       1     2
MUX2                   ``sg13g2_mux2_1``               1         2       1     4
XOR2                   ``sg13g2_xor2_1``               1         2       1     1
Inverters              ``sg13g2_inv_1``, ``inv_4``     1, 1      2, 2    1, 1  4, 1
Buffers                ``sg13g2_buf_2``, ``buf_8``     1, 1      2, 2    1, 1  6, 4
Delay cell             ``sg13g2_dlygate4sd3_1``        1         2       4     2
Antenna diode          ``sg13g2_antennanp``            2         4       2     8
Tie-high, partition    ``sg13g2_tiehi``                1         2       1     -
Tie-low, inputs        ``sg13g2_tielo``                4         7       4     10
=====================  ==============================  ========  ======  ====  =======

One tie-low cell serves up to eight inputs, the cells' fanout limit. The
regions are:

- ``xpi_part``: a double group at the centre of the loop (``u_loop``), of
  the writeback (``u_writeback``) and of each strip of the update's last
  stage (``u_row1.tap_co_s6``, ``u_row1.tap_xp_s6`` and row 2's), and a
  port group at the centre of each SRAM's ``B_DIN`` pins. Change (b) takes
  its dozen gates and two registers from one double group, or from one and
  its neighbours.
- ``xpi_top``: the control group at the centre of the register file
  (``u_registers``), and a double group at the CONTROL bit 8 register (the
  start of the ``cfg_adapt`` runs), at each side of the host bridge
  (``u_bridge_host``, ``u_bridge_sample``) and at each partition's
  ``cfg_adapt`` pin.

Standard groups then cover the rest of each level's own logic at the pitch
of section 9.3: the stage places one at a time, each where it covers the
most own cells not yet covered, until none is left. The count follows from
the pitch. The top's own logic runs in a strip along the partitions' south
edges (the intake's registers beside each partition's export pins) and in
the band, so the top needs more groups for its cells than the 1% to 2% that
a compact level would.

9.3 Pitch
---------

Every cell of a level's own logic (its standard cells, with fill, antenna
diodes and the spares themselves aside) lies within 150 um of a cell of each
kind of one full group, measured between the cells' outlines. Two places
can't take a group, and their cells are left out of the pitch and counted:

- the partition's channels between its SRAM pairs, south and north (rows
  ``ROW_*_2``). They hold the pins' logic and the export registers with 4%
  of their sites free in gaps of one or two sites, and their far ends lie
  more than 150 um from fill that holds a group. A group placed in the south
  channel ahead of detailed placement took the partition's global route
  from no overflow to 110 (run X1), at the channel.
- the top's stream bays on the die's west and east margins
  (``STREAM_BAY_0_*`` and ``STREAM_BAY_3_*``). Their rows are 16.32 um
  wide, narrower than the spare flop (16.8 um), they hold only the stream
  ports' buffers, and the nearest other rows lie 650 um south.

9.4 How a spare sits in the base
--------------------------------

- Every input of a spare goes to a tie-low cell (``sg13g2_tielo``) of its
  own group, up to eight inputs a tie, so that a metal change cuts one
  input free without touching another group. Flops' clock pins, and the
  clock gate's, are tied low, so no spare loads a clock net and the tree
  and its balance are as built. A spare flop's reset pin is tied low too:
  it holds 0 until the change connects it.
- Outputs are left unconnected, and so are the spare diodes.
- Spares are ``dont_touch`` and out of the scan chains: they are added after
  the chains are stitched, and the spare check fails on a spare whose SCD
  or SCE is on a chain's net or whose Q has a load.
- Every instance name starts with ``spare_`` (``spare_g<group>_<cell>_<n>``,
  ties ``spare_g<group>_tie_<n>``, tie nets ``spare_g<group>_tie_net_<n>``).
  Fill placed after the spares is named ``FILLER_SPARE_*``.
- The partition's pins and LEF do not change, and its timing views change
  only by the spares' coupling: the spares are inside the partition, load
  no net and add no arc.

The stage ``spare`` (``flow/spare.tcl``) runs on each level's routed and
repaired database (``repaired.odb``), ahead of its GDS and views. It removes
the fill where a spare goes, places each spare on free sites with every
other cell where it was, routes the tie nets incrementally and fills again.
Sign-off's frozen check compares the final database with ``repaired.odb``.
The top is implemented on the partition's views from ``repaired.odb``, so
that its flow is release 1.1's, and its own views, its GDS and sign-off
take the final partition's.

9.5 Checks
----------

``make check-spares LEVEL=...`` (``scripts/check_spares.tcl``) fails when a
spare has an input that is not on a tie cell of its group, an output with a
load, a place in a scan chain, a spare diode on a net, or when an own cell
lies further than the pitch from a kind of every full group. ``make
check-spares-selftest LEVEL=...`` plants each fault in a copy of the routed
database and shows the check failing on it. The hand-off's spare inventory
(``views/LEVEL/LEVEL_spares.csv``) is written by the same script: instance,
cell, place, group and the tie net of each input. Where a metal change uses
spares (the top of release 1.3), the check reads the change's patch table:
it judges the unused pool as above, fails on a connected spare that the
table does not list and on a listed pin that is not on the net the table
gives, and lists and counts the own cells that lose their full group within
the pitch because the change took a group's last cell of a kind. The
inventory then gives each used spare's gate and the nets it drives.

9.6 What was built
------------------

The spare stage of run X4, repeated by the release run R5, placed the
following groups. Cells are spares and their tie-low cells, the share is of
the level's own standard cells without fill and antenna diodes (24,393 in
the partition, 32,597 at the top), and the area is the cells' own.

==============  ================================  ======  ======  ==========  =========
Level           Groups                            Spares  Ties    Share       Area (um2)
==============  ================================  ======  ======  ==========  =========
``xpi_part``    6 double, 4 port, 20 standard     588     138     3.0%        9,950
``xpi_top``     1 control, 7 double, 64 standard  1,217   316     4.7%        21,419
==============  ================================  ======  ======  ==========  =========

The layout of version 1.4, built again from the RTL (release run R8),
carries 6 double, 4 port and 23 standard groups in the partition (636
spares, 150 ties, 10,767 um2) and 1 control, 7 double and 63 standard
groups at the top (1,202 spares, 312 ties, 21,154 um2), and every own cell
outside the exempt rows lies within the pitch. The top of version 1.5
(release run R10) carries the same groups and counts. The figures below are release 1.2's.

The count is over the plan's 1% to 2% at both levels, because the pitch
sets it: the standard groups go where the pitch needs one, and the review's
findings R26 to R30 added diodes, a tie-high cell, the stage-6 and port
groups and the groups at the partitions' pins. At the top the intake's
registers stretch over 5.6 mm along the partitions' south edges, and 64
standard groups cover them and the band. Every own cell outside the
exempt rows lies within 150 um of each kind of a full group. Of the 736
cells in the partition's channels, 426 lie beyond that distance (the
farthest 239 um), and of the 84 port buffers in the top's outer bays every
one does (over 190 um).

The cost, from sign-off's figures of run X4 against release 1.1's layout
on the same library (run L1):

=====================================  ====================  ====================
Figure                                 ``xpi_part``          ``xpi_top``
=====================================  ====================  ====================
Cell area                              354,399 to            503,647 to
                                       364,350 um2           525,066 um2
Routed partition utilization           52.2% to 53.6%        -
Power of the spares and ties           under 0.001 mW        under 0.001 mW
                                       (leakage)             (leakage)
Level power on the workload            73.93 to 73.94 mW     312.44 to 312.51 mW
                                                             (design)
Setup at slow, sign-off                +0.019 to +0.018 ns   +0.041 to +0.040 ns
=====================================  ====================  ====================

The spares' power is the power breakdown's part "spare cells and their
ties" (``make power-breakdown``): their inputs are constant and their
outputs unloaded, so only leakage is left. The rest of the change in level
power comes from the routes that the tie nets and the rerouted trunks moved.

9.7 Release 1.3: the adaptation hold in metal
---------------------------------------------

Release 1.3 made change (a) on release 1.2's layout with new metal and via
masks only. This section records how, at commit ``b1e4b32``, where the
stage and its table run. From version 1.4 the change is part of the top's
RTL and is synthesized with it (section 7.4), so no layout carries the
patch any more.

The committed patch table ``eco/xpi_top_patch.csv`` lists every
pin that the change moves: the gate it belongs to, the instance (a spare of
1.2's inventory, or an own cell whose pin is cut from its net), the pin,
the net it leaves (a spare input's tie net) and the net it joins. The stage
``metal_eco`` (``flow/metal_eco.tcl``) starts from the top's base
(``build/xpi_top/base.odb``), which the spare stage writes and which is
byte for byte release 1.2's final top database, applies the table, reroutes
the nets that it touches and writes the final database, GDS and views. It
adds, removes, moves and resizes no cell, and it stops if any cell differs
from the base or if an antenna or routing violation is left.

The table is written by ``eco/xpi_top_patch.py`` from the plan below and
release 1.2's spare inventory at commit ``c43c42e`` (the tie nets that the
inputs leave), and its first line says so; the stage and the spare check
skip lines that start with ``#``. ``python3 eco/xpi_top_patch.py --check``
compares the committed table with the plan, and the full sign-off script
runs it with a self-test that changes one row and expects the comparison
to fail.

The change uses 76 spares. The following table gives them by function.

========================================  ==========================================  =====
Function                                  Cells                                       Count
========================================  ==========================================  =====
Hold registers, bits 12:9                 ``sg13g2_sdfrbpq_1``                        4
Load on a CONTROL write                   ``sg13g2_mux2_1``                           4
Held write data bits 12:9 to the muxes    ``sg13g2_buf_8``                            4
Scan enable of the four flops             ``sg13g2_buf_2``                            1
Hold runs to the pins                     ``sg13g2_buf_8``                            11
Gate at each pin                          ``sg13g2_inv_1``, ``sg13g2_nor2_1``,        4, 4, 4
                                          ``sg13g2_buf_2``
Read select (0x801, not ``read_load``)    ``sg13g2_inv_4``, ``sg13g2_nor2_1``,        1, 1, 1
                                          ``sg13g2_buf_8``
Read-back of bits 12:9                    ``sg13g2_a21oi_1``, ``sg13g2_inv_1``        4, 4
Table write data bit 38 (repair)          ``sg13g2_buf_8``                            1
Antenna diodes                            ``sg13g2_antennanp``                        28
========================================  ==========================================  =====

The function is built from nets of the base as follows.

- Hold flop p loads ``held_data[9+p]`` through its mux when the inverted
  CONTROL write strobe ``net10460`` is low, and holds its Q otherwise. It is
  reset by ``net13086``, the net that resets CONTROL bit 8, and clocked by
  ``clknet_4_6_0_clk_smp_regs`` (bits 9 and 12) or
  ``clknet_4_4_0_clk_smp_regs`` (bits 10 and 11).
- Partition p's pin is cut from its bit-8 run and takes
  NOR(NOT run, hold run p) through a buffer. The hold bit reaches the pin
  over a run repeated by ``sg13g2_buf_8`` cells about every 0.5 to 1 mm
  (about 2.0, 0.5, 1.6 and 3.2 mm to partitions 0 to 3).
- Read data bit 9+p of the host bridge takes its base term OR (hold bit p
  AND the read select), by an AOI21 and an inverter at the register's D
  pin. The read select is ``_16907_`` (address 0x801) AND NOT ``read_load``,
  so a table read is never touched. Bit 8 still reads from the ungated run.
- The four flops join the chain that holds CONTROL, right after the
  CONTROL bit 8 register, in the order of bits 9 to 12. That chain grows
  from 885 to 889 flops. Their SCE takes a buffered copy of ``net16662``.
- The write data bit 38 of the first table SRAM gets its own buffer,
  because the held data run of bit 12 couples 38 fF onto its net
  (``net11061``), which took the pin's slew to 0.64 ns (run M4).

The stage reroutes the touched nets whole, since the incremental router
needs a changed net unrouted, and it reroutes the clock trunks as the spare
stage does: left alone, the detailed router cut the trunks' double-width
runs and took partition 2's clock pin 0.156 ns early (run M1). The mask list
(``views/xpi_top/xpi_top_masks.csv`` at ``b1e4b32``) gave the layers that differ from
release 1.2's GDS, and so the masks that the change makes again: Metal1 to
Metal5 and Via1 to Via4. The rerouted trunks came out on TopMetal1 as
before, so TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and so
is every base layer.

With the four new sinks on two leaves of the register tree, the skew
across the hierarchy is 0.613 ns at slow against 0.618 ns at release 1.2
(flat check of the working run X5 and of the release run R6, over 11,503
sinks against 11,499), between two sinks that the change does not touch
(``u_part0/u_loop.visited[252]`` and ``g_lane[0].u_lane.slot_s7[7]``). The
change's costs in the sign-off of runs X5 and R6 are 0.03 mW of design
power on the workload (312.54 against 312.51 mW) and 1 ps on the top's worst
data slew (0.5959 against 0.5949 ns).
