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
   * - first route (:doc:`slice_route`)
     - ``evm_slice``
     - routed, whole sign-off
     - +71.0
     - 0
     - +8.0
     - 0
     - 0
     - 6,954 (79.5 x 87.5)
   * - first route (:doc:`top_route`)
     - ``evm_top``
     - routed, whole sign-off
     - -10.8 (func), -23.4 (capture)
     - -10.8 (func), -107.7 (capture)
     - -15.0 (func, FF), -146.9 (shift, FF)
     - 0
     - 0
     - 48,097 (365.0 x 131.8)
   * - 4:1 slice, first route (:doc:`slice_outline`)
     - ``evm_slice``
     - routed, whole sign-off (routing, drc, ir failed)
     - +86.3
     - 0
     - +10.2
     - 0
     - 5,921 Min_Area markers (lost patches)
     - 6,962 (101.5 x 68.6)
   * - 4:1 slice, signed off (:doc:`slice_outline`)
     - ``evm_slice``
     - routed, SIGNOFF PASS
     - +85.7
     - 0
     - +10.7
     - 0
     - 0
     - 6,962 (101.5 x 68.6)
   * - 4:1 top, eight bump columns (:doc:`top_closure`)
     - ``evm_top``
     - routed, probe of slack, clocks and ir
     - -14.0
     - -121
     - -131.4 (shift, SS)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - 4:1 top, closing run (:doc:`top_closure`)
     - ``evm_top``
     - routed, whole sign-off (FAIL, 22 passed)
     - -17.5
     - -17.5
     - -14.0 (shift, SS)
     - 0
     - 0 router; 256 M4.W.3 in the deck
     - 51,145 (453.2 x 112.9)
   * - 4:1 top, clock trim and VSS rail, commit a9bd221 (:doc:`top_closure`)
     - ``evm_top``
     - routed, whole sign-off (FAIL, 22 passed)
     - -57.2 (capture), -17.1 (func)
     - -117.5 (capture)
     - +22.3 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - 4:1 top, ECO with capture setup, flow of commit de1266f (:doc:`top_closure`)
     - ``evm_top``
     - routed, whole sign-off, recorded (FAIL, 28 passed, slack failed)
     - -32.9 (func), -29.0 (capture)
     - -56.1 (func), -50.3 (capture)
     - +10.0 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - 4:1 top, ECO ending with a setup session (:doc:`top_closure`)
     - ``evm_top``
     - routed, whole sign-off (SIGNOFF PASS, 30 passed; figures recorded)
     - +1.4
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - clean checkout of commit de1266f, ``make -j2 signoff`` (:doc:`top_closure`)
     - ``evm_slice``
     - SIGNOFF PASS and shift power run; stopped during the top's routing
     - +85.7
     - 0
     - +10.7
     - 0
     - 0
     - 6,962 (101.5 x 68.6)
   * - trial: 60 ps slew limit at the slices' inputs in the func ECO, on a copy of the build above (:doc:`top_closure`); not kept
     - ``evm_top``
     - routed, flow report and flat timing only
     - -11.2 (flow), -21.3 (flat)
     - -19.6 (flow)
     - +28.7 (flow, SS)
     - 0
     - not run
     - 51,145 (453.2 x 112.9)
   * - trial: 60 ps slew limit at the slices' ``rst_n`` inputs only, same copy (:doc:`top_closure`); not kept
     - ``evm_top``
     - routed, flow report and flat timing (func SS) only
     - +0.5 (flow), -21.5 (flat)
     - 0 (flow)
     - +29.9 (flow, SS)
     - 0
     - not run
     - 51,145 (453.2 x 112.9)
   * - trial: one BUFx12f at each slice's ``rst_n`` in a reset session after the setup session, on a copy of the release build (:doc:`top_closure`); not kept
     - ``evm_top``
     - routed, flow report and flat timing (func SS) only
     - +1.3 (flow), -14.3 (flat)
     - 0 (flow)
     - +30.0 (flow, SS)
     - 0
     - not run
     - 51,145 (453.2 x 112.9)
   * - release 1.0: clean checkout of commit db7155f, ``make -j2 signoff`` (:doc:`release_1_0`)
     - ``evm_slice``
     - routed, whole sign-off (SIGNOFF PASS, 28 passed), shift power run, own checks pass
     - +85.7
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 6,962 (101.5 x 68.6)
   * - release 1.0: clean checkout of commit db7155f, ``make -j2 signoff`` (:doc:`release_1_0`)
     - ``evm_top``
     - routed, whole sign-off (SIGNOFF PASS, 29 passed), shift power run, own checks but flat timing (-9.9 ps)
     - +1.4
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - release 1.0 rebuilt: clean checkout of commit db7155f, ``make top``, for the views-against-flat table (:doc:`reset_and_edges`)
     - ``evm_top``
     - routed, no sign-off; ``scripts/boundary_slack`` only
     - views +48.3, flat -9.9 (func SS, ``u_slice0/rst_n``)
     - not read
     - not read
     - not read
     - not read
     - 51,145 (453.2 x 112.9)
   * - release 1.1 candidate: clean checkout of commit df787b0, ``make -j2 signoff`` (:doc:`release_1_1_candidate`)
     - ``evm_slice``
     - routed, whole sign-off (only ``record`` failed; SIGNOFF PASS, 28 passed, after recording, at commit 7e65cb1), shift power run
     - +63.8
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 6,962 (101.5 x 68.6)
   * - release 1.1 candidate: clean checkout of commit df787b0, ``make -j2 signoff`` (:doc:`release_1_1_candidate`)
     - ``evm_top``
     - routed, whole sign-off (SIGNOFF FAIL: ``slack``, ``electrical``, ``record``), shift power run
     - -13.1 (capture), -0.05 (func)
     - -43.9 (capture), -0.05 (func)
     - +5.5 (capture, SS), +9.5 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - trial: slew pass on routed wires and a capture setup session after the ECO, on a copy of the candidate's routed top (:doc:`release_1_1_candidate`); the flow's fix, awaiting a clean run
     - ``evm_top``
     - routed, sign-off ``slack`` and ``electrical`` only (pass), flat timing (pass)
     - +6.4
     - 0
     - +5.3 (capture, SS), +9.6 (FF)
     - 0
     - not run
     - 51,145 (453.2 x 112.9)
   * - release 1.1, second candidate: clean checkout of commit 37e90a5, ``make -j2 signoff`` (:doc:`release_1_1`)
     - ``evm_slice``
     - routed, whole sign-off (SIGNOFF PASS, 28 passed), shift power run, own checks pass
     - +63.8
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 6,962 (101.5 x 68.6)
   * - release 1.1, second candidate: clean checkout of commit 37e90a5, ``make -j2 signoff`` (:doc:`release_1_1`)
     - ``evm_top``
     - routed, whole sign-off (SIGNOFF FAIL: ``record``, and ``electrical`` only on its emptied pending row; ``slack`` open), shift power run, own checks but flat timing (-5.9 ps)
     - -5.9 (func, capture)
     - -7.5
     - +5.1 (capture, SS), +9.6 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - trial: third setup session (``setup_last``) on a copy of the second candidate's routed top (:doc:`release_1_1`)
     - ``evm_top``
     - routed, sign-off ``parasitics``, ``slack``, ``electrical`` and ``clocks`` only (pass)
     - +5.0
     - 0
     - +5.1 (capture, SS), +9.6 (FF)
     - 0
     - not run
     - 51,145 (453.2 x 112.9)
   * - release 1.1: clean checkout of commit fca8d32, ``make -j2 signoff`` (:doc:`release_1_1`)
     - ``evm_slice``
     - routed, whole sign-off (SIGNOFF PASS, 28 passed), shift power run, own checks pass
     - +63.8
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 6,962 (101.5 x 68.6)
   * - release 1.1: clean checkout of commit fca8d32, ``make -j2 signoff`` (:doc:`release_1_1`)
     - ``evm_top``
     - routed, whole sign-off (SIGNOFF PASS, 29 passed), shift power run, own checks pass, flat timing included
     - +5.0
     - 0
     - +5.1 (capture, SS), +9.6 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - ECO 1 on a copy of release 1.1's build, the working tree just before commit 583abf8 (:doc:`eco1`)
     - ``evm_top`` (``evm_top-eco1``)
     - ECO stage on the routed top, whole sign-off (SIGNOFF FAIL: ``goals``, with ``nets_rerouted`` 23 against 20 and the first ``cells_removed`` goal of 3, and ``faults``, judged then on ``bench``; figures recorded), own checks pass
     - +3.9
     - 0
     - +5.3 (capture, SS), +9.7 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - release 1.2: clean checkout of commit 583abf8, ``make -j2 signoff`` (:doc:`release_1_2`)
     - ``evm_slice``
     - routed, whole sign-off (SIGNOFF PASS, 29 passed), shift power run, own checks pass
     - +63.8
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 6,962 (101.5 x 68.6)
   * - release 1.2: clean checkout of commit 583abf8, ``make -j2 signoff`` (:doc:`release_1_2`)
     - ``evm_top`` (``evm_top-eco1``)
     - release 1.1's top, ECO 1, whole sign-off (SIGNOFF OPEN, 31 passed, open on the ECO's ``nets_rerouted`` goal), shift power run, runt round, own checks pass, hand-off read back
     - +3.9
     - 0
     - +5.3 (capture, SS), +9.7 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - ECO 2 on a build of commit e090050 in the working tree (:doc:`eco2`)
     - ``evm_top`` (``evm_top-eco2``)
     - ECO stage on release 1.2's top (20 gates to SLVT in place, no net routed), sign-off ``frozen``, ``routing``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``corners`` and ``goals`` (goals on bench and area figures not measured in that subset); clear-arc check passes, and fails on release 1.2's top
     - +3.9
     - 0
     - +5.3 (capture, SS)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - release 1.3 candidate: clean checkout of commit e090050, ``make -j2 signoff`` (:doc:`release_1_3_candidate`)
     - ``evm_slice``
     - routed, whole sign-off (SIGNOFF PASS, 29 passed), shift power run, own checks pass
     - +63.8
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 6,962 (101.5 x 68.6)
   * - release 1.3 candidate: clean checkout of commit e090050, ``make -j2 signoff`` (:doc:`release_1_3_candidate`)
     - ``evm_top`` (``evm_top-eco2``)
     - release 1.2's top, ECO 2, whole sign-off (SIGNOFF FAIL on ``record`` alone, 31 passed; SIGNOFF PASS on the same build once recorded), shift power run, runt and clear-arc rounds, own checks pass, hand-off read back
     - +3.9
     - 0
     - +5.3 (capture, SS), +9.7 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)
   * - release 1.3: clean checkout of commit d246479, ``make -j2 signoff`` (:doc:`release_1_3`)
     - ``evm_slice``
     - routed, whole sign-off (SIGNOFF PASS, 29 passed), shift power run, own checks pass
     - +63.8
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 6,962 (101.5 x 68.6)
   * - release 1.3: clean checkout of commit d246479, ``make -j2 signoff`` (:doc:`release_1_3`)
     - ``evm_top`` (``evm_top-eco2``)
     - release 1.2's top, ECO 2, whole sign-off (SIGNOFF PASS, 32 passed), shift power run, runt and clear-arc rounds, own checks pass, hand-off read back
     - +3.9
     - 0
     - +5.3 (capture, SS), +9.7 (FF)
     - 0
     - 0
     - 51,145 (453.2 x 112.9)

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

The first full mutation run caught 23 of 30 mutants of the top's draw. Directed
steps since then (a deep refill queue, register reads through shift, and
selects and feedback to a record left invalid after a blacklist hit) bring
both draws to 26 of 30, with 14 of 20 in the top's control logic and 17 of 20
in the slice's. The survivors left need a full slice input queue, which the
credit loop never allows, a 24-bit counter run to its top, a register
port link one ``reg_clk`` cycle earlier, or a faulty SRAM for BIST to find.
Coverage is 100% of lines and branches at both levels.

Whole sign-off
--------------

Both levels were signed off whole on the routed databases of the same build
(``signoff run signoff/evm_slice.toml --record``, then the top's). The slice
gives SIGNOFF PASS with 27 checks. The top gives SIGNOFF OPEN with 25 checks
passed and four open, each with its figures in ``signoff/pending``:

.. code-block:: text

    fail setup/func/SS: -0.010796 ns (at least 0), u_bank1.u_ram/rd_out[1] to u_top_bist.mismatch[1]$_SDFF_PN0_/D
    fail hold/capture/FF: -0.090004 ns (at least 0), reg_addr[2] to u_reg_port.address_q[2]$_DFF_P_/D; 79 of 7422 endpoints miss
    fail hold/shift/FF: -0.14692 ns (at least 0), scan_in[13] to u_slice0/scan_in[2]; 91 of 7432 endpoints miss
    fail slew/func/TT: 76.746 ps (at most 60), u_dispatch.ev_kind[3]$_DFFE_PP_/CLK; 26 of 3563 pins over
    fail port_skew/capture/SS/clk: 0.097458 ns (at most 0.04545), u_reg_port.address_q[6]$_DFF_P_/CLK
    fail drop/VSS: 2.9737 % (at most 1.9), 20.8 mV at u_slice0 (45.792, 87.993)

The misses have three causes that the next pass takes on. The register port's
tree hangs on the test clock mux after the top's tree, so in capture and shift
its flops are clocked about 100 ps late; it needs its own balanced branch. The
flow times every shift group on one clock, so it never repairs hold at the
slices' scan ports against the group clocks; the flow needs the shift SDC's
group clocks for hold repair. The VSS drop sits under slice 0, where the
nearest VSS bump column is 37 um away, and three VSS columns face four VDD
ones.

The second power and drop run takes the bench's random shift data
(``make signoff`` runs it with ``-D power_test=shift``). The slice draws 16.2
mW in it against 29.0 mW in the sustained workload, with 0.21% drop against
0.35%; it is judged in its func configuration, because it sees one clk pulse
in five through its group gate while the bench's clk runs at 909 ps. The top
draws 132.4 mW against 143.4 mW and drops 2.93% on VSS against 2.97%. Note
that the top counts each slice at its own func run's 28.95 mW in both runs,
so its shift figures are high. ``runs/signoff.csv`` holds the main figures of both runs, written by
``signoff --record``.

The project's own checks (``scripts/own_checks``) pass on the slice. On the top
the scan flush, the four-state simulation, the cell mix and the floorplan and
scan check pass, and flat timing and skew across the hierarchy miss, for the
same register-port branch and the same func paths.

Clean checkout
--------------

``.ci/run`` on a fresh clone of commit 0b49936 passed in 16 minutes (68 CPU
minutes) and rebuilt the slice's final database, its timing views and the
top's placed database bit for bit equal to those signed off above.

``.ci/run`` on a fresh clone of commit 3f4e3df, with the 4:1 flow, the ECO
stage and the bound check, passed in 24 minutes (94 CPU minutes), above the
20 minutes aimed at, since the slice now runs its mode and ECO sessions in
CI too.

``.ci/run`` on a fresh clone of commit 97744ad, with the top's new grid halo
in its floorplan and placement, passed in 27 minutes, beside a routing run
of the top on the same machine. On commit 7304b6c, with the ECO's setup
session, it passed in 21 minutes. On commit fc66efa, after release 1.0's
records, it passed in 27 minutes (1,642 s).

What grew is the flow part. Since commit 3f4e3df the floorplan and scan
check reads the top's placed database, which needs the slice's routed views,
so CI builds the slice to its final database (about 19 minutes of stage
time) before the top's placement, and it ran only after the bench, mutant and
coverage checks of both levels and the bound check. ``make test`` now runs
those four parts side by side (``make -j4 test`` in ``.ci/run``), so the
slice's build overlaps the mutants and no check is dropped. On commit
df787b0 ``.ci/run`` passed in 1,403 s (23 minutes), on a machine that was
also building and signing off the release candidate. On commit 054ebb0, with
nothing else running, it passed in 1,224 s (20 minutes).

``.ci/run`` on a fresh clone of commit 583abf8, which adds ECO 1's bench with
its mutants and coverage as a fifth part (``make -j5 test``), passed in
1,850 s (31 minutes), at low priority beside the release 1.2 run on the same
machine.

Since commit 30954c6 the top's early sign-off in CI reads the placed top
(``build/evm_top/3_place.odb``) that the floorplan and scan check already
builds, where it read the synthesized netlist. On the netlist it judged no
taps and timed 11,915 endpoints, since the scan flops were not yet on
chains. On the placed top it judges the taps of all 22,862 placed cells,
times 22,564 endpoints with the chains stitched, and matches the exceptions
against the scan paths; it passes with nothing to fix. ``.ci/run`` on a
fresh clone of commit e090050 passed in 1,495 s (25 minutes), at low
priority beside the release 1.3 candidate's run.

On commit d246479 ``.ci/run`` passed in 2,276 s (38 minutes), at low
priority beside the release 1.3 run.
Commit a0bb6d6 adds the port bounds (``tests/cases/port_bounds`` and its
tightened case, about a minute beside the bound check), and ``.ci/run`` on
it passed in 1,862 s (31 minutes), again beside the release 1.3 run.
