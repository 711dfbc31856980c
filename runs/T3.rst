=======================================
T3. Top placement, Booth recoding early
=======================================

The determinant's four multipliers (s21 and s22, real and imaginary) are now
recoded into Booth digits from the selected held export, ahead of the stage
0 register (``digits_s0``, 72 flops), so that stage 1 starts at the digit
multiplexers. The trees still stop at three rows. Placed from the working
tree of commit 1fcf131.

.. code-block:: text

   setup_wns    -0.232
   setup_tns    -0.339
   g_lane[0].u_lane.det_rows_s1[41]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.66    6.90   -0.23 (VIOLATED)

=====================  ========  ========
Endpoint               T2 (ns)   T3 (ns)
=====================  ========  ========
taps_s0                +2.57     +2.38
digits_s0              (none)    +2.04
stage 1 determinant    -0.43     -0.23
det_s2                 +0.25     +0.84
=====================  ========  ========

The worst path now starts at a multiplicand bit of ``taps_s0``, which fans
out to twelve partial-product positions through 1.5 ns of buffers, and ends
on a nand2 driving a long wire (0.55 ns slew at the register). Stage 2 had
0.84 ns spare, so T4 moves one more carry-save level into it.
