Release 1.3 run
===============

Release 1.3 is release 1.2's database with ECO 2 (:doc:`eco2`), commit
d246479, which holds ECO 2's recorded rows. It was built by ``make -j2
signoff`` in a fresh clone of that commit, with ``build`` linked to an empty
folder and the lock beside the clone, on the 15-core build machine, from
11:01 to 15:01 (4 h 0 min). For its first 90 minutes two low-priority ``.ci/run`` runs
and a sign-off of the working tree's top shared the machine. The run built release 1.1's slice and top
with the locked flow, applied ECO 1 and ECO 2, signed off ``evm_slice`` and
``evm_top-eco2``, ran both shift power runs, the runt round, the clear-arc
round, the own checks and the hand-off read-back. It exited 0.

::

    SIGNOFF PASS evm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS evm_top-eco2: 32 passed; not applicable: antenna, rebuilt

    runt round on build/eco1/rtl: 2 passed, 0 failed
    runt round on rtl: 1 passed, 1 failed
    FAIL rst_n to sel_resp_valid func SS: arrival 528.2 ps, required 509.0 ps, slack -19.2 ps
    late_reset: rejected
    unreadable_reset_arcs: stopped
    PASS reset_arcs evm_top_eco2: worst slack (ps) from rst_n func 75.8, capture 163.8, shift 2381.8,
      from reg_rst_n func 5640.8, capture 258.2, shift 2439.8; the three ports low 433.2 ps after
      rst_n falls (func SS, at most 509)
    PASS hand-off read-back

This is the candidate of :doc:`release_1_3_candidate` with the record rows in
place, and it built the same layout: the slice's final database, the top's
routed database before the ECOs and ECO 2's database, netlist and DEF equal
those of the candidate's build byte for byte, and its parasitics but for the
date line. ``record`` passed on all 54 figures of the top and 53 of the
slice.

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

Timing and drop rest on the SRAMs' typical-only views and are estimates.
The hand-off holds the slice and the top after ECO 2 under the name
``evm_top``, and its standalone SDCs were resolved on that database, each
equal in slack to its original in every mode and corner.

The clear arcs stay a ``tool:`` row of ``signoff/pending``. With signoff
1.6d, ``--only slack`` on release 1.2's top, whose outputs fall 528.2 ps
after ``rst_n``, still passes (66 of 66 items, setup +3.9 ps), so sign-off
does not time these paths and ``scripts/reset_arcs`` stands in.

After the run, ``signoff run signoff/LEVEL.toml --release`` on the same
checkout and build, each with its own ``--out``, passed at both levels::

    SIGNOFF PASS evm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS evm_top-eco2: 32 passed; not applicable: antenna, rebuilt

The runt round ran in RTL without delays.
