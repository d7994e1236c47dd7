.. ----------------------------------------------------------------------------
.. 09_top_tree_route.rst: first clock tree and global route of the top
.. ----------------------------------------------------------------------------

==================================================
Run 09: top placement, clock tree and global route
==================================================

The top was placed on the views of the routed partition, with twelve scan
chains of 256 top flops each, a lockup latch (sg13g2_dllrq_1, RESET_B tied
high) and one partition chain of 723 flops, 979 flops a chain.

Placement
=========

Routability-driven placement read each partition's abstract as fully blocked
(65% of its tiles in overflow) and spread the east logic along the corridor.

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 70412 (65.10%)
   placement, scan free, slow (routability)   setup WNS -34.199 ns  TNS -8695.956 ns
   placement, scan free, slow (without)       setup WNS  -1.325 ns  TNS  -667.413 ns

Routability mode is now a level setting, off at the top.

Clock tree
==========

The tree builder's own tree was used, not the planned trunk along the corridor.
It dropped delay buffers in the 20 um strip above the partitions, which has no
rows, so detailed placement needed a displacement of up to 2,000 um.

.. table:: Top after the clock tree, placement parasitics

   ===========================  =========  ==========  ========  =========
   figure                       slow       fast        limit     result
   ===========================  =========  ==========  ========  =========
   setup WNS, functional        -2.988 ns  +0.707 ns   0         miss
   hold WNS                     +0.102 ns  -1.503 ns   0         miss
   register insertion, mean     4.68 ns    2.48 ns     5.1 ns    met
   register insertion, max      7.09 ns    5.03 ns     5.1 ns    miss
   register spread (skew)       2.90 ns    2.87 ns     0.6 ns    miss
   ===========================  =========  ==========  ========  =========

The remaining setup misses are the rst_n paths. The port's 4.4 ns input delay
counts from the mean register arrival, and set_max_delay -ignore_clock_latency
does not take that latency back out, so the reset bound holds only for a tree
of under about 3.5 ns.

Global route
============

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          214298        111681           52.11%             6 /  1 / 13326
   Metal5          372144        106833           28.71%             6 /  1 / 2705
   TopMetal2        23902          6064           25.37%             2 /  0 / 101
   Total          1049363        342849           32.67%            17 /  7 / 17505

Of 11,220 congestion markers, 9,419 lie over the partitions and 1,801 in the
corridor. The west-to-east nets are pushed onto Metal3 and Metal5 over the
partitions, whose abstracts block those layers, while TopMetal1 and TopMetal2
above them are mostly free. Detailed routing was not started. The next pass
routes the long top nets on TopMetal1 and TopMetal2 over the partitions, builds
the planned trunk, and gives the strip above the partitions rows or a
keep-out.
