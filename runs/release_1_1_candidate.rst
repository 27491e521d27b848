Release 1.1 candidate run
=========================

The candidate for release 1.1 is commit df787b0, with the new slice reset
structure, the slices' input edge budget and the slice's density from its
floorplan (:doc:`reset_and_edges`). Its run is ``make -j2 signoff`` in a
fresh clone of that commit, with ``build`` linked to an empty folder, on the
15-core build machine, started at 22:26. Stage times: the slice 1,029 s, the
top 7,188 s, of them 2,202 s in routing and 4,255 s in its five ECO sessions
(clock 919 s, shift 877 s, capture 815 s, func 902 s, setup 742 s). The
candidate is not released: the top misses setup and the slices' input slew
limit, below.

Verdicts
--------

::

    SIGNOFF FAIL evm_slice (not signed off): 27 passed; failed: record
    SIGNOFF FAIL evm_top (not signed off): 26 passed; failed: slack, electrical, record

``record`` failed at both levels because the figures had moved from release
1.0 as expected (slice setup +63.8 against +85.7 ps, wire length +9.5%, four
new bench figures; top wire length -2.2%, 3,350 excepted endpoints against
3,342). The moved figures were recorded from this build (``signoff run
--only ... --record``) into ``runs/signoff.csv`` at commit 7e65cb1, whose
build inputs equal df787b0's, and the slice's whole sign-off run again from
that commit on the same build gave::

    SIGNOFF PASS evm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its shift power run passed ``power`` and ``ir``. The top was not run again,
since its misses below stand.

Top misses
----------

::

    fail setup/func/SS: -5.4e-05 ns (at least 0), u_generator.notice_retired[0]$_SDFF_PN0_/QN to u_regs.retire_count_q[30]$_SDFF_PN0_/D; 1 of 7417 endpoints miss
    fail setup/capture/SS: -0.013085 ns (at least 0), rst_n to u_dispatch.u_reorder_buffer.answer_valid[2]$_SDFF_PN0_/D; 7 of 7413 endpoints miss, by 0.04393 ns in all
    fail slew/func/SS: 8 pins over; worst u_slice2/cfg_ecn_threshold[0] 0.1211 ns (at most 0.06), u_slice1/cfg_ecn_threshold[2] 0.1165 ns (at most 0.06)

- The capture miss is the reset bypass in test mode: ``rst_n`` through the
  synchronizer's test mux and the whole core reset tree to the top's
  registers, bounded to 909 ps. In release 1.0 it passed by 1.4 ps. The ECO's
  last session, which only resizes, times ``func`` alone, so a tree buffer
  that the ``func`` session added after the capture session's setup repair
  (a ``BUFx2`` driving 37 fF with a 212 ps edge) was never judged in capture.
- The ``func`` miss is 0.05 ps on the retire counter.
- The slew misses are the new 60 ps limit at the slices' ``cfg_*`` inputs,
  which are quasi-static. The ``func`` session repaired 76 slew misses on
  estimated wires with 10% margin, and eight of its new nets came out of the
  router at 116 to 121 ps at SS. Nothing checks slew again on the routed
  wires.

Trial of the flow's fix
-----------------------

``flow/lib/eco.tcl`` now repairs slew again on the routed wires at the start
of the setup session, and a second resize-only setup session follows in
``capture`` (``Makefile``). Both were tried on a copy of the candidate's
routed top (its ``5_eco.odb``, after the old setup session): extraction,
the new setup session (24 slew misses found, 19 buffers added, one cell
resized), extraction, the capture session (two threshold swaps), and
``flow/lib/final.tcl``. ``signoff run --only parasitics,slack,electrical``
on that copy then gave every item of ``slack`` and ``electrical`` passing
(it failed only on the two pending rows, which had nothing left under them):

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate
     - Trial
   * - Setup, func / capture at SS (ps)
     - -0.05 / -13.1
     - +6.4 / +6.4
   * - Setup, shift at SS (ps)
     - +170.3
     - +170.8
   * - Hold at SS / FF (ps)
     - +5.5 / +9.5
     - +5.3 / +9.6
   * - Slice inputs over 60 ps at SS
     - 8 (up to 121 ps)
     - 0

The trial ran the new sessions after the old setup session, which a clean
run of the flow does not, and the rest of sign-off, the own checks and a
clean rebuild were not run on it. Flat timing on the copy, with the hand-off's resolved SDCs as
``scripts/flat_timing`` now reads them, passes in every mode at SS and FF:
setup +6.4 ps (``func``, ``capture``) and +161.4 ps (``shift``) at SS, hold
+5.3 ps at SS and +3.4 ps at FF at worst. With the mode's own SDC, as the
script read it before, hold missed by 1.1 and 1.9 ps at the select port
(below).

Flat timing
-----------

Flat with its four slices (``scripts/flat_timing`` on this build, run apart
from the target's own checks), the slices' reset paths no longer appear: the
worst setup paths are the two above, top-internal, at -0.1 ps in ``func`` and
-13.1 ps in ``capture`` at SS. Flat hold at SS misses by 0.6 ps (``func``)
and 1.4 ps (``capture``) at the select port's input register
``u_dispatch.select_dest[0]``, which sign-off, timed with the slices' views,
passes at +6.2 and +5.5 ps. The cause is the port reference, not the
design: the SDC's ``at_mean_arrival`` picks the register nearest the mean
clock arrival of every register in the session, and in the flat session that
includes the slices' 3,700 flops, so the input delay of ``sel_dest`` counts
from 455.9 ps (on the copy) where sign-off counts from 505.8 ps. Since then
``scripts/flat_timing`` reads the hand-off's resolved SDC of each corner,
whose reference pins are sign-off's. Run so on the same build in ``func``
and ``capture`` at SS, flat hold is +6.2 and +5.5 ps, and setup is
unchanged::

    FAIL setup func SS: worst slack -0.1 ps at u_regs.retire_count_q[30]$_SDFF_PN0_/D
    PASS hold func SS: worst slack 6.2 ps at u_dispatch.select_dest[0]$_DFF_P_/D
    FAIL setup capture SS: worst slack -13.1 ps at u_dispatch.u_reorder_buffer.answer_valid[2]$_SDFF_PN0_/D
    PASS hold capture SS: worst slack 5.5 ps at u_dispatch.select_dest[0]$_DFF_P_/D

The slice, run the same way, gives the figures of its sign-off in every mode
and corner. Shift and every mode
at FF pass flat.

::

    FAIL setup func SS: worst slack -0.1 ps at u_regs.retire_count_q[30]$_SDFF_PN0_/D
    FAIL hold func SS: worst slack -0.6 ps at u_dispatch.select_dest[0]$_DFF_P_/D
    FAIL setup capture SS: worst slack -13.1 ps at u_dispatch.u_reorder_buffer.answer_valid[2]$_SDFF_PN0_/D
    FAIL hold capture SS: worst slack -1.4 ps at u_dispatch.select_dest[0]$_DFF_P_/D
    PASS setup shift SS: worst slack 160.2 ps at u_slice0/u_bist.pass[2]$_SDFFE_PP0P_/D
    PASS hold func FF: worst slack 3.2 ps at u_generator.notice_value[3]$_DFF_P_/D

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``evm_slice``
     - ``evm_top``
   * - Setup at SS, func / capture / shift (ps)
     - +63.8 / +63.8 / +1,909.9
     - -0.05 / -13.1 / +170.3
   * - Hold, worst over modes and corners (ps)
     - +10.0 (FF)
     - +5.5 (capture, SS); +9.5 at FF
   * - Clock-pin slew at TT (ps, limit 60)
     - 16.7
     - 52.2
   * - Port-register skew, core clock (ps, limit 45.5)
     - 7.3
     - 38.2 (shift), 37.6 (capture), 20.2 (func)
   * - Static drop, func (limit 0.5% slice, 1.9% top)
     - 0.47% VDD, 0.39% VSS
     - 1.51% VDD, 1.44% VSS
   * - Static drop, shift
     - 0.21%
     - 1.50% VDD, 1.42% VSS
   * - Power at TT, func / shift (mW)
     - 29.3 / 16.3
     - 147.2 / 134.9
   * - Cells (synthesis / placed)
     - 6,083 / 6,450
     - 21,092 / 24,282
   * - Mutants caught, control
     - 90%, 85%
     - 86.7%, 85%
   * - DRC, LVS
     - clean
     - clean

Timing and drop rest on the SRAMs' typical-only views and are estimates.

Own checks and read-back
------------------------

``make`` ended with status 2 after 10,212 s. From ``build/checks/summary.txt``::

    PASS scan_shift_sim evm_slice: 3 of 3 chains flushed with 0011, 308 to 309 flops a chain, 0 scan flops on no chain
    PASS four_state_sim evm_slice: 5 of 5 control outputs known in every one of 300 cycles after reset
    PASS flat_timing evm_slice: worst setup slack (ps) func SS 63.8 ...; worst hold slack (ps) ... FF 10.0
    PASS clock_skew evm_slice: skew (ps, limit 100) func SS 25.3, ... func FF 17.2 ...
    PASS cell_mix evm_slice: hold buffers 2.18% of cell area (under 8%), SLVT 0.09% of cells (at most 25%)
    PASS check_floorplan evm_slice: 0 misses, 3 chains traced, 308 to 309 flops
    PASS scan_shift_sim evm_top: 23 of 23 chains flushed with 0011, 308 to 323 flops a chain, 0 scan flops on no chain
    PASS four_state_sim evm_top: 4 of 4 control outputs known in every one of 300 cycles after reset
    FAIL flat_timing evm_top: worst setup slack (ps) func SS -0.1, capture SS -13.1, shift SS 160.2, func FF 173.5,
         capture FF 173.5, shift FF 521.0; worst hold slack (ps) func SS -0.6, capture SS -1.4, shift SS 10.6,
         func FF 3.2, capture FF 3.2, shift FF 9.7
    PASS clock_skew evm_top: skew (ps, limit 100) func SS 83.8, ... func FF 49.2 ...
    PASS cell_mix evm_top: hold buffers 1.61% of cell area (under 8%), SLVT 1.35% of cells (at most 25%)
    PASS check_floorplan evm_top: 0 misses, 11 chains traced, 322 to 323 flops

The four slice reset registers joined the top's chains, which now hold 322
or 323 flops. ``scripts/handoff_readback`` passed: every view was found and
the slack of each mode at SS and FF from the hand-off netlist, SPEF and
resolved SDC equals sign-off's within 0.01 ps (12 of 12). The top's hand-off
Liberty carries ``max_transition : 20`` on its 96 data input pins.

Not run: ``signoff run --release``.
