==========================================
T4. Top placement, tree split at four rows
==========================================

With the Booth digits registered at stage 0, the determinant trees now stop
at four carry-save rows, and stage 2 takes the last two levels ahead of the
adder. This is the RTL of commit d6d3f73.

.. code-block:: text

   setup_wns    0.559
   setup_tns    0.000
   hold_wns     -0.438
   g_lane[0].u_lane.det_rows_s1[119]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.79    6.23    0.56 (MET)

=====================  ========  ========  ========  ========
Endpoint               T1 (ns)   T2 (ns)   T3 (ns)   T4 (ns)
=====================  ========  ========  ========  ========
stage 1 determinant    -0.74     -0.43     -0.23     +0.56
det_s2                 +0.53     +0.25     +0.84     +1.14
power_sum_s1           +0.86     +0.79     +0.87     +0.91
table SRAM inputs      (n/r)     (n/r)     +0.49     +0.64
=====================  ========  ========  ========  ========

Worst setup slack at the slow corner is now positive at both levels. The top
has 21,634 synthesized cells (304,598 um2) and 28,470 placed cells
(408,870 um2), against 20,816 before the change.

Left open by this run: nine slew violations at the slow corner, three of
them on the top ports ``scan_out[4]``, ``scan_out[18]`` and ``scan_out[19]``,
which the partitions drive directly over the band (0.62 to 0.68 ns against
0.6 ns), and the rest on high-fanout buffers at the limit. Hold is repaired
after the clock tree.
