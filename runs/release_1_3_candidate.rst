Release 1.3 candidate run
=========================

The candidate is release 1.2's database with ECO 2 (:doc:`eco2`), commit
e090050. It was built by ``make -j2 signoff`` in a fresh clone of that
commit, with ``build`` linked to an empty folder and the lock beside the
clone, on the 15-core build machine, from 06:37 to 10:25 (3 h 48 min). A low-priority
``.ci/run`` of the same commit shared the machine for its first 25 minutes.
The run built release 1.1's slice and top with the locked flow, applied ECO 1
and ECO 2, signed off ``evm_slice`` and ``evm_top-eco2``, ran both shift
power runs, the runt round, the clear-arc round, the own checks and the
hand-off read-back.

::

    SIGNOFF PASS evm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL evm_top-eco2 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

    error run: runs/signoff.csv has no row for evm_top-eco2: run once with --record, and commit it

The top failed on ``record`` alone. That check holds a run's main figures to
the rows of ``runs/signoff.csv``, and a new configuration needs its rows
recorded once and committed. ECO 1's configuration had them, and ECO 2's
was committed without. Every other check of the top passed, ``frozen``,
``goals``, ``equiv``, ``lock`` and ``faults`` included, so the candidate is
not signed off, and release 1.3 waits for a clean run of a commit that holds
the rows. They were recorded on this run's build by ``signoff run
signoff/evm_top_eco2.toml --record`` and committed with this record.

The top's routed database before ECO 2 equals release 1.2's, and ECO 2's
report, netlist, DEF and parasitics equal those of the ECO's run in the
working tree (:doc:`eco2`) but for the date line of the SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``evm_slice``
     - ``evm_top-eco2``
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
   * - Frozen figures against release 1.2's top
     -
     - 0 cells added, 0 removed, 20 resized, 0 moved, 0 nets routed again
   * - ``rst_n`` to the three outputs at SS (``scripts/reset_arcs``)
     -
     - 433.2 ps at worst (509 allowed); release 1.2 528.2 ps
   * - Flat timing, worst setup at SS / hold at FF (ps)
     - +63.8 / +10.0
     - +3.9 / +3.4
   * - Skew across the hierarchy, SS / FF (ps)
     - 25.3 / 17.2
     - 83.6 / 49.2
   * - Hold buffers (of cell area), SLVT (of cells)
     - 2.18%, 0.09%
     - 1.61%, 1.49%
   * - Scan flush, four-state simulation
     - 3 of 3 chains, 5 of 5 outputs
     - 23 of 23 chains (308 to 323 flops), 4 of 4 outputs
   * - Floorplan and scan targets
     - 0 misses
     - 0 misses

The runt round failed on release 1.1's RTL and passed on the patched copy,
and the clear-arc round rejected release 1.2's top (``late_reset``) and
stopped on a missing input::

    runt round on build/eco1/rtl: 2 passed, 0 failed
    runt round on rtl: 1 passed, 1 failed
    FAIL rst_n to sel_resp_valid func SS: arrival 528.2 ps, required 509.0 ps, slack -19.2 ps
    late_reset: rejected
    unreadable_reset_arcs: stopped

The hand-off views were written and read back (``PASS hand-off read-back``),
with the standalone SDCs resolved on the top after ECO 2. ``make`` exited 2,
since the top's sign-off had failed; every later step of ``make signoff``
ran and passed.

After the run, ``signoff run signoff/evm_top_eco2.toml --record`` on the same
build, with a folder of its own, wrote the 52 rows and gave::

    SIGNOFF PASS evm_top-eco2: 31 passed; not applicable: antenna, rebuilt, record

That is the same build signed off with the rows in place, not a clean run of
a commit that holds them.

Not run: ``signoff run --release`` on ``evm_top-eco2``.
