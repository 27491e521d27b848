Release 1.1 runs
================

The first candidate, commit df787b0 (:doc:`release_1_1_candidate`), missed
setup at the top and the slices' new input slew limit. The flow's fix for
both, a slew pass on the routed wires and a capture setup session at the end
of the ECO, was then run clean at commit 37e90a5, below. That run closed the
slew limit and the capture path, and missed setup by 5.9 ps on the retire
counter. A third setup session followed, and the clean run of commit
fca8d32 with it is release 1.1: SIGNOFF PASS at both levels, both shift
power runs and every own check, flat timing included.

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
same database, as the release run below shows.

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

Release run, commit fca8d32
---------------------------

``make -j2 signoff`` in a fresh clone of commit fca8d32, with ``build``
linked to an empty folder, on the 15-core build machine, from 06:20 to 09:38
(9,780 s of stage time, of which the top's ECO sessions took most). The
top's final netlist and parasitics equal the copy's above byte for byte, so
the stage logs, the trial's figures and the views-against-flat table of
:doc:`reset_and_edges` hold for the release database.

::

    SIGNOFF PASS evm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS evm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both shift power runs passed ``power`` and ``ir``, and ``record`` passed at
both levels against ``runs/signoff.csv`` as committed. From
``build/checks/summary.txt``::

    PASS scan_shift_sim evm_slice: 3 of 3 chains flushed with 0011, 308 to 309 flops a chain, 0 scan flops on no chain
    PASS four_state_sim evm_slice: 5 of 5 control outputs known in every one of 300 cycles after reset
    PASS flat_timing evm_slice: worst setup slack (ps) func SS 63.8, ... shift FF 2081.9; worst hold slack (ps) ... FF 10.0
    PASS clock_skew evm_slice: skew (ps, limit 100) func SS 25.3, ... func FF 17.2, ...
    PASS cell_mix evm_slice: hold buffers 2.18% of cell area (under 8%), SLVT 0.09% of cells (at most 25%)
    PASS check_floorplan evm_slice: 0 misses, 3 chains traced, 308 to 309 flops
    PASS scan_shift_sim evm_top: 23 of 23 chains flushed with 0011, 308 to 323 flops a chain, 0 scan flops on no chain
    PASS four_state_sim evm_top: 4 of 4 control outputs known in every one of 300 cycles after reset
    PASS flat_timing evm_top: worst setup slack (ps) func SS 5.0, capture SS 5.0, shift SS 159.6, func FF 174.5,
         capture FF 174.5, shift FF 519.8; worst hold slack (ps) func SS 6.5, capture SS 5.1, shift SS 10.7,
         func FF 3.4, capture FF 3.4, shift FF 9.7; 0 drivers without parasitics
    PASS clock_skew evm_top: skew (ps, limit 100) func SS 83.4, capture SS 83.4, shift SS 83.4, func FF 49.1, ...
    PASS cell_mix evm_top: hold buffers 1.61% of cell area (under 8%), SLVT 1.41% of cells (at most 25%)
    PASS check_floorplan evm_top: 0 misses, 11 chains traced, 322 to 323 flops

The flat margins are +5.0 ps setup at SS (the retire counter, as in
sign-off) and +3.4 ps hold at FF (``u_generator.notice_value``), against
+5.0 and +9.6 ps in sign-off with the slices' views; the flat hold figure at
FF is 6 ps below sign-off's, which the slices' views do not show.
``scripts/handoff_readback`` passed: every view of both levels was found,
and the slack of each mode at SS and FF from the hand-off netlist, SPEF and
resolved SDC equals sign-off's (12 of 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``evm_slice``
     - ``evm_top``
   * - Setup at SS, func / capture / shift (ps)
     - +63.8 / +63.8 / +1,909.9
     - +5.0 / +5.0 / +169.4
   * - Hold, worst over modes and corners (ps)
     - +10.0 (FF)
     - +5.1 (capture, SS); +9.6 at FF
   * - Clock-pin slew at TT (ps, limit 60)
     - 16.7
     - 52.2
   * - Port-register skew, core clock (ps, limit 45.5)
     - 7.3
     - 37.8
   * - Static drop, func / shift (limit 0.5% slice, 1.9% top)
     - 0.47% / 0.21%
     - 1.51% / 1.50%
   * - Power at TT, func / shift (mW)
     - 29.3 / 16.3
     - 147.2 / 134.9
   * - Mutants caught, control
     - 90%, 85%
     - 86.7%, 85%
   * - DRC, LVS
     - clean
     - clean

Timing and drop rest on the SRAMs' typical-only views and are estimates.

After the run, ``signoff run signoff/LEVEL.toml --release`` on the same
checkout and build (each with its own ``--out``) passed at both levels::

    SIGNOFF PASS evm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS evm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
