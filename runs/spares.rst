.. ===========================================================================
.. spares.rst
.. Release 1.2: library at sign-off and spare cells, runs
.. ===========================================================================

==========================================
Amiensel-XPI sign-off library and spares
==========================================

1. Release 1.1 on the flow's library (run L1)
=============================================

Sign-off of releases 1.0 and 1.1 read the installed flow's platform copy of
the cell Liberty (revision 0.1.3) and the kit's SRAM files, while the flow,
the ECO and the flat check read the long-life copies of the kit's own files
(revision 0.1.4). Run L1 named the long-life copies for every corner and SRAM
in both configurations and ran ``signoff run --only timing,power,ir`` on
release 1.1's databases (run R4). Both levels passed, with setup at slow
close to what the flow had closed on.

=====================================  ==============  ==============
Figure                                 R4, 0.1.3       L1, 0.1.4
=====================================  ==============  ==============
Partition setup slow, hold fast        +0.145, +0.063  +0.019, +0.052
Top setup slow, hold fast              +0.252, +0.073  +0.041, +0.042
Top clock pin slew, typical            125.3 ps        126.5 ps
Top worst data slew, slow              0.5936 ns       0.5948 ns
Partition power, own run               73.14 mW        73.93 mW
Design power                           309.10 mW       312.44 mW
=====================================  ==============  ==============

L1's top run counted each partition at 73.14 mW, its figure in R4's report,
so its own figure of 309.27 mW holds the top's logic on the new library
(16.73 mW) with the old partition. The design power on the flow's library
at both levels is 16.73 + 4 x 73.93 = 312.44 mW.

2. A group in the partition's channel (run X1)
==============================================

A plan-only pass of the spare stage on R4's databases left 18 bins of the
partition uncovered, all in the two channels between the SRAM pairs
(x 725 to 800 um, y 0 to 75 and 700 to 775 um), and 12 bins of the top, in
the west and east stream bays. The channels' rows are 60 um wide and full:
4% of their sites are free, in gaps of one or two sites. Run X1 placed a
standard group in each channel ahead of detailed placement and built the
partition again. Global routing then ended with 110 overflows, 60 of them in
the south channel and its mouth:

.. code-block:: text

   Metal2           66567         34920           52.46%             0 /  1 / 31
   Metal4          164899         27907           16.92%             0 /  3 / 65
   Total           558947        155355           27.79%             2 /  4 / 110

The groups were taken out again, and the channels' rows (``ROW_*_2``) and
the top's outer bays are left out of the pitch. Without an earlier group
both levels stay release 1.1's layouts up to the spare stage.

3. Spares in the routed fill (runs X2 to X4)
============================================

Run X2 placed the groups in the fill of R4's repaired databases and routed
only the tie nets. Its partition timing model gave ``clk_smp`` a capacitance
of 0.017 pF against 0.058 pF before: the detailed router had kept the
trunk's wire but dropped its segment into the port, as it had once in the
ECO. The spare stage now reroutes the trunk nets, as the ECO does. Run X3
then passed every check but grid and IR: 1,452 supply pins of spares were on
no net, since ``global_connect`` passes over ``dont_touch`` cells, so the
stage connects them itself. Run X4 passed sign-off at both levels and every
own check.

=====================================  ==============  ==============
Figure                                 L1 (no spares)  X4 (spares)
=====================================  ==============  ==============
Partition setup slow, hold fast        +0.019, +0.052  +0.018, +0.054
Top setup slow, hold fast              +0.041, +0.042  +0.040, +0.041
Flat setup, func slow                  +0.019 ns       +0.018 ns
``clk_smp`` skew across the hierarchy  0.616 ns        0.618 ns
Top worst data slew, slow              0.5948 ns       0.5949 ns
Partition power, own run               73.93 mW        73.94 mW
Design power                           312.44 mW       312.51 mW
Routed partition utilization           52.2%           53.6%
=====================================  ==============  ==============

The flat figures of L1 are those of R4, whose own check read the flow's
library already. The spare check of X4 passed at both levels. The
partition's timing models moved by at most 7 ps in any value and 0.004 pF
on any pin (``scripts/compare_views.py``), and its LEF did not change.
