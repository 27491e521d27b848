Release 1.2 run
===============

Release 1.2 is release 1.1's database with ECO 1 (:doc:`eco1`). It was built
by ``make -j2 signoff`` in a fresh clone of commit 583abf8, with ``build``
linked to an empty folder and the lock beside the clone, on the 15-core
build machine, from 16:24 to 20:03 (3 h 39 min, 1,216 CPU minutes). For
the first hour a low-priority ``.ci/run`` of the same commit shared the
machine. The run built release 1.1's slice and top with the locked flow,
applied the patch to ``build/eco1``, ran the ECO stage on the routed top,
signed off ``evm_slice`` and ``evm_top-eco1``, ran both shift power runs,
the runt round, the own checks and the hand-off read-back. It exited 0.

::

    SIGNOFF PASS evm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN evm_top-eco1 (not signed off): 31 passed; open: goals; not applicable: antenna, rebuilt

    fail nets_rerouted: 23 (at most 20)  [pending]
    runt round on build/eco1/rtl: 2 passed, 0 failed
    runt round on rtl: 1 passed, 1 failed
    PASS hand-off read-back

The top's routed database before the ECO equals release 1.1's
(``5_route.odb`` byte for byte, and the same stage reports), and the ECO'd
netlist and parasitics equal those of the ECO's trial on a copy of release
1.1's build, but for the date line of the SPEF. The figures of
:doc:`eco1` therefore hold for this database.

The top is open on one goal of the ECO's own: ``nets_rerouted`` is 23 against
the 20 nets of the patched cones, because the detailed router also moved the
wires of three clock trunk nets beside the new routes. ``frozen`` passes,
with the clock tree's cells, places and sinks unchanged. Every other check
passes, ``lock`` included, and so do the shift power runs and every own
check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``evm_slice``
     - ``evm_top-eco1``
   * - Setup at SS (ps)
     - +63.8
     - +3.9 func and capture, +169.2 shift
   * - Hold, worst at SS / at FF (ps)
     - +27.2 / +10.0
     - +5.3 (capture) / +9.7
   * - Clock-pin slew at TT, port skew (ps)
     - 16.7, 7.3
     - 52.2, 38.0
   * - Static drop, func / shift
     - 0.47% / 0.21%
     - 1.51% / 1.50%
   * - Power, func / shift (mW)
     - 29.3 / 16.3
     - 147.2 / 134.9
   * - Mutants, control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Frozen figures
     -
     - 8 cells added, 4 removed, 0 resized, 0 moved, 23 nets routed again
   * - Flat timing, worst setup at SS / hold at FF (ps)
     - +63.8 / +10.0
     - +3.9 / +3.4
   * - Skew across the hierarchy, SS / FF (ps)
     - 25.3 / 17.2
     - 83.6 / 49.2
   * - Hold buffers (of cell area), SLVT (of cells)
     - 2.18%, 0.09%
     - 1.61%, 1.41%
   * - Scan flush, four-state simulation
     - 3 of 3 chains, 5 of 5 outputs
     - 23 of 23 chains (308 to 323 flops), 4 of 4 outputs
   * - Floorplan and scan targets
     - 0 misses
     - 0 misses

Flat hold at FF, the thinnest margin of the design, is +3.4 ps as in
release 1.1, at ``u_generator.notice_value`` behind slice 0's
``ret_value[3]``. The hand-off holds the slice and the ECO'd top under the
name ``evm_top``, and its standalone SDCs were resolved on the ECO'd
database, each equal in slack to its original in every mode and corner.

Not run: ``signoff run --release`` on ``evm_top-eco1``, whose bars admit no
open item. The runt round ran in RTL without delays.
