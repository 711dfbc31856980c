===========================================
T2. Top placement, tree split at three rows
===========================================

The determinant trees were given an output of three carry-save rows, which
the stage 1 register holds, and stage 2 takes the last carry-save level
ahead of the adder. The change was placed from the working tree of commit
1fcf131 and was not committed on its own.

.. code-block:: text

   setup_wns    -0.434
   setup_tns    -7.525
   g_lane[0].u_lane.det_rows_s1[92]$_DFF_P_/D (sg13g2_sdfrbpq_2)    6.84    7.28   -0.43 (VIOLATED)

=====================  ========  ========
Endpoint               T1 (ns)   T2 (ns)
=====================  ========  ========
stage 1 determinant    -0.74     -0.43
det_s2                 +0.53     +0.25
power_sum_s1           +0.86     +0.79
=====================  ========  ========

One level gained 0.31 ns, short of the -0.37 ns bound. Stage 0 still had
2.5 ns, which led to T3.
