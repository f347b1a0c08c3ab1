cts-1: clock trees of both levels
=================================

The first partition tree, built with the stock settings, had 894 ps of skew
after the tree (1.34 ns derated over the routed trial), against a spread of
0.7 ns allowed across both levels. The tree builder spends skew on timing
unless it is bounded, and the partition's 2,600 flops and three SRAMs sit in
one strip, so a bound costs little latency.

================================ ============ ============ ==============
Partition tree                   Skew (nom.)  Skew (der.)  Latency, late
================================ ============ ============ ==============
no bound                         894 ps       1.34 ns      
``-max_skew 0.12``               125 ps       239 ps       1.28 ns
``-max_skew 0.08`` (kept)        109 ps       194 ps       1.34 ns
================================ ============ ============ ==============

The top's tree (``-max_skew 0.12``) is balanced from the band to its own
registers and SRAMs and to the partitions' clock pins, allowing for the
partition's internal delay that its timing views give (1.12 to 1.26 ns at
the slow corner). Both trees use clusters of 8 for the kit's fanout limit.

Figures across both levels at the slow corner with derates, measured on the
routed layouts (``make clock-insertion``):

============ ===================== =================== ==================
Clock        Latest late arrival   Spread              Limits
============ ===================== =================== ==================
``clk``      2.817 ns              0.507 ns            5.1 ns, 0.7 ns
``ring_clk`` 2.277 ns              0.292 ns            5.1 ns, 0.7 ns
============ ===================== =================== ==================

The figures include the port's driving cell into the clock pin (about
0.15 ns), so they err on the safe side.
