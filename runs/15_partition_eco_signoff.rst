.. ----------------------------------------------------------------------------
.. 15_partition_eco_signoff.rst: partition with the routed-database ECO, signed off
.. ----------------------------------------------------------------------------

===================================================
Run 15: partition with the timing ECO, SIGNOFF PASS
===================================================

Run 12 missed hold by 0.022 ns at the fast corner on three SRAM address pins,
which the flow's nominal extraction had met by 0.005 ns. The flow now has an
ECO stage between routing and the final database (flow/eco.tcl, make target
eco). It extracts the routed database in a session of its own, then repairs
slew and load, setup in functional mode and hold with 0.06 ns to spare on
those parasitics, with every unchanged cell locked during legalization, and
routes only the touched nets again. In a first trial the extraction and the
detailed route ran in one session, and the router stopped on the rewritten
patches.

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(320.64, 1149.25) end=(321.6, 1134.84),
                    layer Metal2 on net net5392

The partition was rebuilt from synthesis with this stage (the protocol
assertions of the accumulator pipeline had changed, record 16) and judged by
the whole sign-off command (signoff run signoff/correlator.toml -j 5
--record). The ECO added four cells.

.. code-block:: text

   ECO: 4 cells added, 4 nets to route again
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 3441 s
   PASS  lvs          10 of 10 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS correlator: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. table:: Partition sign-off, runs 12 and 15

   ================================  ===============  ===============
   figure                            run 12           run 15
   ================================  ===============  ===============
   setup WNS, slow                   +0.392 ns        +0.440 ns
   hold WNS, fast                    -0.022 ns        +0.015 ns
   utilization                       52.9%            52.7%
   cell area                         384,232 um2      382,622 um2
   register clock latency, slow      1.53 ns          1.41 ns
   register skew                     0.32 ns          0.26 ns
   IR drop                           0.05%            0.06%
   power at the workload             21.8 mW          21.5 mW
   mutants caught                    93%, 75%         93%, 75%
   ================================  ===============  ===============

The clock latency budget that the views give the top is 1.273 ns in this
build, within 0.09 ns of the 1.36 ns fixed in the specification. The register
skew of 0.26 ns is still over the 0.20 ns share that the plan gives the
partition, while the whole domain's 0.6 ns is the target. The hold margin of
0.015 ns is thin.
