Release 1.1 runs
================

The first candidate, commit df787b0 (:doc:`release_1_1_candidate`), missed
setup at the top and the slices' new input slew limit. The flow's fix for
both, a slew pass on the routed wires and a capture setup session at the end
of the ECO, was then run clean at commit 37e90a5, below. That run closed the
slew limit and the capture path, and missed setup by 5.9 ps on the retire
counter. A third setup session followed at commit fca8d32.

Clean run of commit 37e90a5
---------------------------

``make -j2 signoff`` in a fresh clone of commit 37e90a5, with ``build``
linked to an empty folder, on the 15-core build machine, from 02:41 to 06:11
(a second clean run of a later commit shared the machine from 04:16 and was
stopped once this one had shown its result). Up to the end of the ``func``
ECO session every stage log of the top equals the first candidate's, so the
flow repeats exactly at its thread count.

::

    SIGNOFF PASS evm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL evm_top (not signed off): 26 passed; failed: electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

    fail setup/func/SS: -0.005942 ns (at least 0), u_generator.notice_retired[2]$_SDFF_PN0_/QN to u_regs.retire_count_q[30]$_SDFF_PN0_/D; 2 of 7417 endpoints miss, by 0.007466 ns in all
    fail setup/capture/SS: -0.005942 ns (at least 0), u_generator.notice_retired[2]$_SDFF_PN0_/QN to u_regs.retire_count_q[30]$_SDFF_PN0_/D; 2 of 7413 endpoints miss, by 0.007466 ns in all
    fail pending/*: nothing fails under the pending row evm_top:electrical: remove the row
    fail excepted_endpoints: 3350, recorded as 3342 (within 0.02)

The slice passed whole, with the same figures as the first candidate, and
its shift power run passed. At the top, the slew pass found 24 slew misses
on the routed wires and left none, so ``electrical`` failed only because its
pending row had nothing left under it. The capture path through the reset
bypass, -13.1 ps in the first candidate, passes. ``record`` failed on the
number of excepted endpoints, which the four slice reset registers had raised
from 3,342 to 3,350 in the first candidate without being recorded; it was
recorded (commit f826995). What is left is 5.9 ps of setup on the retire
counter, in ``func`` and ``capture`` alike.

Flat timing (``scripts/own_checks``) gives the same two endpoints and
nothing else: setup -5.9 ps at SS in ``func`` and ``capture``, hold +6.6 and
+5.1 ps at SS and +3.4 ps at FF. Every other own check passed.

Retire counter
~~~~~~~~~~~~~~

The path runs from the generator's registered retirement notices through the
notice count and the 32-bit add into ``RETIRE_COUNT``, about 760 ps of logic,
almost all of it on SLVT cells already. The capture session found it at
+1.8 ps, repaired it with three threshold swaps and eight pin swaps, counted
+15.3 ps, and the router then gave -5.9 ps. The stage reports show where the
21 ps went (SS, ``5_eco_before_timing.rpt`` before the session against
``6_final_timing.rpt`` after it)::

    before   2   14.8   57.4   48.0  848.5 v _22829_/Y (MAJx3_ASAP7_75t_SL)
             2    1.9   30.9   81.4  929.9 v _22830_/Y (OR5x1_ASAP7_75t_SL)
    after    2   19.9   71.6   53.2  850.5 v _22829_/Y (MAJx3_ASAP7_75t_SL)
             2    1.9   31.4   87.0  937.5 v _22830_/Y (OR5x1_ASAP7_75t_SL)

A pin swap connects a net to other pins of its cell, but the session still
times the net on its old wires, and only the router shows the new wire. The
swapped nets of the carry chain came back with up to 5 fF more, and the
slower edges ran on through the OR5 chain.

Third setup session
-------------------

``flow/lib/eco.tcl`` gains a last session, ``setup_last`` in ``func``, after
the capture one. It resizes and swaps thresholds but swaps no pins, and a
cell that only changes threshold keeps its wires: the kit's threshold
variants of a cell differ only in the implant layer of their LEF, so the
router sees nothing new and the session's slack is the routed slack. Resized
cells are placed and routed again as before.

It was tried on a copy of this run's routed top (its ``5_eco.odb``, after
the capture session, extracted again), then ``flow/lib/final.tcl`` and
``signoff run --only parasitics,slack,electrical,clocks``::

    mode setup_last: 17 cells swapped threshold in place
    mode setup_last: 6 cells new, moved or resized, 14 nets routed again
    PASS  electrical   19 of 19 items passed, 58 s
    PASS  slack        66 of 66 items passed, 59 s
    PASS  clocks       18 of 18 items passed, 138 s
    figures: period_ns=0.909 setup_slack_ns=0.004975 hold_slack_ns=0.005148

The session counted +4.7 ps and the routed top gave +5.0 ps. Since the flow
repeats exactly, a clean run of the commit with this session reaches the
same database, which the release run below is to show.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 37e90a5
     - Copy with ``setup_last``
   * - Setup at SS, func / capture (ps)
     - -5.9 / -5.9
     - +5.0 / +5.0
   * - Hold at SS / FF (ps)
     - +5.1 / +9.6
     - +5.1 / +9.6
   * - Slice inputs over 60 ps at SS
     - 0
     - 0

Not run on the copy: the rest of sign-off, the own checks and the hand-off.
