.. ----------------------------------------------------------------------------
.. 17_partition_signoff_parasitics.rst: flow on sign-off's parasitics, partition
.. ----------------------------------------------------------------------------

========================================================
Run 17: flow on sign-off's parasitics, partition rebuilt
========================================================

Run 16 left the flow and sign-off apart in two ways. Sign-off extracts once
with the kit's nominal rules and times the slow corner with 1.12 times the
capacitance and the fast corner with 0.88 times, which its corner check
prints::

   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its
         capacitance times 1.12 and 0.88

The flow read its own extraction unscaled at both corners. Flat timing, with
the same scaling, reproduced sign-off's top setup slack exactly (-1.549 ns on
the run-16 files). Second, the ECO stage found no setup miss at all, because
the resizer's first estimate drops an extraction to wire-load models::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0098] No setup violations found

Global-route estimates were compared with the extraction of the routed top,
net by net. Nets of over 0.3 pF came out of extraction with 1.54 times the
estimated capacitance, nets of 0.1 to 0.3 pF with 1.25 times, and short nets
with 0.76 to 0.91 times.

The flow now reads every extraction scaled as sign-off scales it
(read_corner_spef), the estimates take the same corner factors, and the fast
corner's estimate a further 0.8 for the short nets, so that hold repair does
not count on capacitance that extraction does not find. A level can raise its
slow-corner estimate (the top takes 1.4) and bound the length of a repaired
wire. The ECO stage repairs on estimates, after reporting the extraction.
Repair can leave cells over a partition, far from any row, so every
legalization first moves a cell that stands on no row straight onto the
nearest one (the legalizer's own search for 1,900 such cells had not ended
after 13 minutes in a trial of the top).

The partition was rebuilt with these changes, and the whole sign-off command
was run on it with --record (27 minutes on 5 cores).

.. table:: Partition by stage, flow reports at slow setup and fast hold

   ===========================  ==========  ==========
   stage                        setup WNS   hold WNS
   ===========================  ==========  ==========
   tree, after repair           +0.320 ns   +0.080 ns
   global route                 -0.021 ns   +0.021 ns
   global route, after repair   +0.122 ns   +0.116 ns
   ECO, extracted and scaled    +0.164 ns   +0.098 ns
   final, extracted and scaled  +0.424 ns   +0.098 ns
   ===========================  ==========  ==========

.. table:: Partition sign-off, runs 15 and 17

   =====================  ============  ============
   figure                 run 15        run 17
   =====================  ============  ============
   verdict                SIGNOFF PASS  SIGNOFF PASS
   setup slack, slow      +0.440 ns     +0.424 ns
   hold slack             +0.015 ns     +0.028 ns
   cell area              382,356 um2   384,787 um2
   IR drop, VDD           0.06%         0.05%
   latency budget         1.273 ns      1.304 ns
   power, workload        21.5 mW       21.7 mW
   =====================  ============  ============

Every check passed, DRC with the extra rules included. Seven mutants survive,
within the bars, and are listed in the sign-off report. The partition's
views for the top (LEF, and Liberty at each corner in a session of its own)
are now written from the scaled extraction.
