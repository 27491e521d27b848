Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first synthesis and placement
     - ``evm_slice``
     - placed
     - +110.9
     - 0
     - +19.3
     - not routed
     - not run
     - 6,954 (79.5 x 87.5)
   * - first synthesis and placement
     - ``evm_top``
     - placed
     - -8.3
     - -8.3
     - +18.7
     - not routed
     - not run
     - 48,097 (365.0 x 131.8)

Placed timing is at SS with ideal clocks, scan flops, clock gates, 5% derates
and the specification's uncertainty, from the flow's report
``3_place_timing.rpt``. The top is timed with the slice's Liberty view, which
rests on the SRAMs' typical-only models, so its figures are estimates.

First synthesis
---------------

The slice synthesizes to 6,088 cells (5,506 logic cells, 926 flops) and the
top to 21,794 (19,479 logic, 3,215 flops in that run), against estimates of
24,000 and 16,000. ``POOL_DEPTH`` stays at 8, the largest accepted value and
so the nearest to the estimate. The slice outline follows from 53%
utilization at 79.5 x 87.5 um, and the top from the slices at 365.0 x 131.8
um, an aspect of 2.8:1 rather than 4:1, since the channels are held at 12 um.

A first top placement missed by 188 ps on a path from the blacklist compare
into the refill queue's entry select. Registering the hit count and the refill
outcome, and deciding inserts a cycle ahead, brought the placed top to -8.3 ps.

Chains were first 4 per slice (231 flops) and 8 at the top (414), which broke
the 10% balance. They are now 3 per slice and 11 at the top, 308 to 309 and
321 to 322 flops, 23 in all (placed run).

Mutants
-------

The last full mutation run caught 23 of 30 mutants over all modules and passed
the control-logic draw. Survivors: a fresh-value queue entry that only a burst
of three queued values reaches, the insert-queue search for a pair still
waiting to be written, the refill queue with several refills pending, bit 23
of the feedback counter, the register port's reset bypass in test mode, a lost
reset on a synchronizer stage, and the shift ring's hold value, which the RTL's
untied scan outputs cannot show. Directed checks for the reachable ones are
being added to the bench.
