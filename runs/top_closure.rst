Top closure on the 4:1 outline
==============================

The top was rebuilt on the 453.2 x 112.9 um outline with the reshaped
slice (``make top``, four threads, eight in routing), class by class against
the misses of the first routed top. Each section gives the tool's lines, the
cause and the fix. The figures after are those of the closing sign-off run
at the end of this record.

Shift hold at the slices' scan ports
------------------------------------

First routed top, shift at FF::

    fail hold/shift/FF: -0.14692 ns (at least 0), scan_in[13] to u_slice0/scan_in[2]; 91 of 7432 endpoints miss

The flow timed every group on ``clk`` and never saw the group clocks of the
shift SDC. A slice group's flops are inside the slice's timing view, so the
budget of its scan ports counts from the group clock at the gate output, and
the slice's ``scan_in`` needs about 330 ps of data delay at SS. Hold is now
repaired per mode after the tree (``flow/lib/modes.tcl``: shift, then
capture, each with its own SDC, then setup again on the flow's SDC) and again
on the routed database (``flow/lib/eco.tcl``, one session per mode on
extracted parasitics).

That delay then broke the same ports in ``func`` and ``capture``, where the
scan ports keep 40% of the core period::

    5_eco_capture_before: setup wns -199.2 ps
    5_eco_before:         setup wns -193.3 ps   (u_slice3/scan_in[2])

With ``scan_en`` at 0 a ``scan_in`` port drives only the SI pin of its
chain's first flop, which the chain trace of ``scripts/check_floorplan.tcl``
shows in both levels, so those ports are false paths in ``func``,
``capture`` and the flow's own SDC, with that reason written beside them.
They keep their budgets and are timed in ``shift``.

Register port clock in test modes
---------------------------------

::

    fail port_skew/capture/SS/clk: 0.097458 ns (at most 0.04545), u_reg_port.address_q[6]$_DFF_P_/CLK

The register port's tree hung on the test clock mux, whose test input was a
leaf of the top's tree. ``flow/evm_top/clock.tcl`` now feeds that input from
a ``BUFx12f`` at the top gate's output, ahead of the balancing stages, and
adds delay stages until the register port's flops meet the mean of the top's
other registers. The first try took the branch from the tree's root net, and
the 140 um wire to the west end on that net made every top register 70 ps
late. ``4_cts_balance.rpt`` of the closing run::

    register port in test modes 468.0 ps
    top registers 449.5 ps

Clock-pin slew and signal slew
------------------------------

The first top's leaf clusters of 20 sinks over 50 um gave 76.7 ps at TT on
26 pins against 60 ps. Clusters of 12 sinks within 30 um fixed it. The 14
signal slew misses (up to 358.9 ps on placement repair buffers) were left by
repair on estimated parasitics. Routing now repairs with a 15 ps slew margin,
and the ECO's ``func`` session repairs slew on the extracted wires.

Placement of the wide top
-------------------------

Two failures came from the width. Timing-driven global placement left a chain
of about 90 repair buffers on ``scan_en`` (3.8 ns to slice 3), which the
tree-wise rebuffering in ``flow/lib/place.tcl`` replaced with a 0.7 ns tree.
Repeaters that routing's repair put over a slice stopped hold repair's own
legalizing (``DPL-0036``), so they are legalized first.

IR drop
-------

::

    first layout, 7 columns:       fail drop/VSS: 2.9737 % (at most 1.9)
    4:1, 8 columns, routed:        fail drop/VDD: 3.79 %, drop/VSS: 8.959 %

Eight alternating columns gave both nets equal counts but left each end
slice 95 um from its far net's nearest column, and the 1.6 um M8 pairs every
10 um and two 1.6 um M9 straps a pad could not spread 210 mA per net at 2.9
W/mm2. The grid now has nine columns (one of each net over every slice),
2 um M8 straps alternating every 3 um, three 2 um M9 straps under each pad
with sources across the pad, and M7 every 5.4 um.

Closing run
-----------

``signoff run signoff/evm_top.toml --record`` on the rebuilt top gave SIGNOFF
FAIL with 22 checks passed. Before is the first routed top on the old
outline, after is this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS, func (ps)
     - -10.8
     - -17.5 (1 endpoint, lookup address into bank 0)
   * - Hold WNS, capture (ps)
     - -102.8
     - passes
   * - Hold WNS, shift (ps)
     - -233.5 SS, -146.9 FF
     - -14.0 SS (1 endpoint), passes at FF
   * - Clock-pin slew at TT (ps)
     - 76.7 on 26 pins
     - passes
   * - Register-port skew in capture (ps)
     - 97.5
     - 56.1
   * - Slew misses
     - 14
     - 0
   * - Drop at peak, VDD / VSS (%)
     - passes / 2.97
     - passes / 6.40
   * - Flat skew at SS (ps)
     - 186.1
     - 139.1
   * - Hold buffers, SLVT
     - 0.61%, 0.82%
     - 2.16%, 1.42%

Still open, each in ``signoff/pending``. The register port now sits early in
capture: the flow balances it against the top's own registers (468 ps),
while sign-off's mean takes in the slices' flops too (491 ps). The VSS peak
sits under the densest rows of the spine below slice 1 (the picture shows
the cluster), where VDD passes, so it is local to that region's lower grid
rather than to the bumps. The false path on ``scan_in`` needs its own
``[[crossing]]`` entry, and the slice cell in the top's GDS does not match the
slice's GDS (``gds/cells``), which stops LVS; both were seen only in this
run. The flat skew of 139.1 ps at SS comes from the same balance target.

Second pass
-----------

Three classes of the closing run had one cause each, and the run of commit
a9bd221 took them out.

**The slice cell in the top's GDS.** An XOR of the slice cell in the top's
GDS against the slice's own GDS differed only on M4, in 244 shapes of 0.096 x
0.288 um. Both DEFs define a pdngen via named ``VIA45_5_1_58_58``, the top's
with a 0.096 um M4 enclosure and the slice's with 0.046 um, and KLayout makes
one cell of each name, so the merge drew both enclosures into the slice's via
cell. That is also where the 256 ``M4.W.3`` markers sat ("M4 vertical width
may not be an even integer multiple of its minimum width"). The top now
streams from a copy of its DEF with its own vias renamed
(``flow/views/def_vias.tcl``). Restreamed that way, the closing run's layout
passed drc and lvs (a probe with ``--only``), and LVS was traced for the
first time on the 4:1 top.

**VSS drop in the spine.** The drop map showed one bad rail only::

    VSS, x 150 to 190 um: rail at y 42.93 um  36 to 45 mV; every rail below it 5 mV at most
    VDD, same window:     every rail 6 mV at most

The slices' grid halo of 1.08 um cut the core's M5 straps exactly at that
rail, which tops the last row under each slice, so it was fed only along M1
and M2 from the channels. The halo's south side is now one row shorter, and
the rail has 54 vias to M5 under slice 1.

**Clock balance as routed.** The balance of the tree stage rests on estimated
wires. Measured again on the extracted parasitics of the closing run (SS,
mid of early and late):

.. list-table::
   :header-rows: 1

   * - Group
     - After the tree, estimated (ps)
     - Routed (ps)
   * - Top registers
     - 476.0
     - 493.1
   * - Slices (clk pin plus view insertion)
     - 445.9 to 461.4
     - 450.1 to 480.7
   * - Register port, capture
     - 485.7
     - 444.4
   * - Bank 0, bank 1 clock pins
     - 448.2, 454.4
     - 392.2, 463.3

The long trunk and branch wires are faster than their estimate and the leaf
nets slower, and the tool's small tree for the banks ends in a 134 um wire to
bank 0's pin. Global-route parasitics were no better (top 510.1, bank 1 531.3).
The ECO now opens with a clock session (``flow/evm_top/clock_eco.tcl``) that
measures each group on the routed wires, brings the slices to the top's
registers, sets the register port 25 ps ahead of them and each bank's clock
where its worst setup slack in and out are equal, and counts the stages one
at a time on estimated wires. On the closing run's database the estimated
gains of the slices and the register port came within 3 ps of the routed
ones, but a stage on a bank's long pin wire did not (33 ps estimated, 106 ps
routed), so banks take their stages at the input of the buffer that drives
that wire, which keeps its route. After the session of a9bd221, routed: top
493.9 ps, slices 491.1 to 502.3 ps, bank 0 438.0 ps, bank 1 478.2 ps.

**The run of a9bd221.** It passed crossings (with the ``scan_in`` entry),
clocks, ir (VDD 1.50%, VSS 1.43%), drc and lvs, and missed::

    fail setup/func/SS: -0.017091 ns (at least 0), fb_dest[0] to u_dispatch.fb_ready_q$_SDFF_PN0_/D; 6 of 7407 endpoints miss
    fail setup/capture/SS: -0.057177 ns (at least 0), u_reg_port.held_address_q[4]$_DFFE_PP_/QN to u_regs.rsp_rdata_q[1]$_SDFFE_PN0P_/D; 8 of 7403 endpoints miss
    fail slew/func/SS: 1 pins over; worst u_generator.notice_value[4]$_DFF_P_/D 0.3384 ns (at most 0.32)

Its shift session had kept 30 ps of hold margin on every shift path, to cover
the 14 ps miss of the closing run, and put 2,060 hold buffers on nets that
functional paths share (two on ``fb_dest[0]``, one after
``notice_retired[2]``). The margin is the common 10 ps again, and only the
slices' scan inputs get 20 ps more, by a smaller minimum input delay in that
session. The capture miss is the register port's read path into the core,
which is timed at speed only in capture, where the ECO repaired hold alone.
The ECO now repairs setup in capture too, and at the top keeps 15 ps of setup
margin and 20 ps of slew margin, since the router's patches moved setup by up
to 22 ps and slew by 18 ps. The register port is trimmed to sit 25 ps ahead
of the top, which gives that path back most of the clock it had.

The first capture session with setup repair stopped on its first move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'gain5118/Y' and net 'net5107' at grid (224295, 22515): found route to 1 pins, expected 10

It stopped the same way with a full global route ahead of it, with the
guides cleared, and with placement estimates as the source, each tried on
the same database. It came from the buffer removal move alone: with
``-skip_buffer_removal`` the repair took capture setup from -12.7 to +16.1 ps
(estimated) with 19 threshold swaps and 7 pin swaps, so the top's ECO sizes
and swaps only.

**The run of the rebuilt ECO (486d44c flow, with setup repair in capture
without buffer removal).** ``signoff run signoff/evm_top.toml --record``
gave SIGNOFF FAIL with 28 checks passed: every check but ``slack`` passes,
electrical and clocks included (register-port skew 36.4 ps in capture, the
worst port register 36.4 ps from the mean; clock-pin slew 52.0 ps at TT).
Both misses are one path, the core reset's synchronous tree::

    fail setup/func/SS: -0.032852 ns (at least 0), u_core_reset.u_sync.stage2_q$_DFF_PN0_/QN to u_dispatch.u_reorder_buffer.head[4]$_SDFF_PN0_/D; 4 of 7407 endpoints miss
    fail setup/capture/SS: -0.029027 ns (at least 0), rst_n to u_dispatch.u_reorder_buffer.head[4]$_SDFF_PN0_/D; 4 of 7403 endpoints miss

The func session's slew repair (20 ps margin) had put ``wire9683``, a
``BUFx2`` in low Vt, on that tree. Estimated, the session ended at +16.1 ps;
routed, the buffer drives 36 fF at 241 ps of slew and takes 101 ps, and the
AND behind it 142 ps. A second func session on the wires that the first
one patched was tried by hand on that database. Its slew repair put a second
``BUFx2`` in low Vt (``wire9729``, 22.8 fF at 152 ps of slew) behind the
first, its setup repair again ended at +15.9 ps estimated, and the routed
result was worse (flow report at SS: -43.3 ps against -32.9 ps), so it was
not kept in the flow.

``scripts/clock_skew`` on that database (the clock trim of the ECO, and a
second func session that changed five data cells and no clock cell) passes
in every mode: 94.2 ps at SS, from bank 0's clock pin (467.1 ps) to a flop of
the insert queue (561.3 ps), and 62.5 ps at FF, against 139.1 ps and 76.9 ps
in the closing run.

The buffer stands far from its three loads, and each repair judged the new
nets on estimated wires. The top's ECO now ends with a setup session on the
extracted wires of the func session, which only resizes cells, swaps them to
a faster threshold or swaps pins, so that no new net is judged on an
estimate (``MODE=setup`` in ``flow/lib/eco.tcl``). On the same database it
resized 7 cells (one up, six to a faster threshold) and swapped one pin, and
the flow report at SS went from -32.9 to +1.4 ps.

**Closing run.** On that database (every stage of this flow, run stage by
stage in the working tree), ``signoff run signoff/evm_top.toml --record``
failed only on the stale pending row for ``slack``, and once the row was
removed, the whole run gave::

    SIGNOFF PASS evm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing run of the first pass
     - This run
   * - Setup WNS at SS, func and capture (ps)
     - -17.5
     - +1.4
   * - Hold WNS (ps)
     - -14.0 (shift, SS)
     - +10.1 (FF)
   * - Register-port skew (ps, limit 45.5)
     - 56.1
     - 36.5
   * - Drop at peak, VDD / VSS, func (%)
     - passes / 6.40
     - 1.50 / 1.43
   * - Drop at peak, VDD / VSS, shift (%)
     - not run
     - 1.50 / 1.42
   * - Skew across the hierarchy, SS / FF (ps)
     - 139.1 / 76.9
     - 89.7 / 59.9
   * - Flat setup, func SS (ps)
     - -28.8
     - -9.9
   * - Hold buffers, SLVT
     - 2.16%, 1.42%
     - 2.24%, 1.54%
   * - DRC, LVS
     - 256 M4.W.3, not traced
     - pass, pass

``scripts/own_checks evm_top`` on the same database passes the scan flush
(23 of 23), the four-state simulation, skew, cell mix and the floorplan and
scan check, and misses flat timing::

    FAIL setup func SS: worst slack -9.9 ps at u_slice0/slice_rst_n$_DFF_P_/D

That path runs from the core reset synchronizer, through the eight buffers
of the reset tree, into slice 0's reset flop behind the four buffers at the
slice's ``rst_n`` input. Read with the slices' views on the same database
(OpenROAD at SS on ``6_final.spef``), the same path has +48.3 ps: the views'
setup constraint on ``rst_n`` is a single value (-39.5 ps), written with an
ideal edge at the input (``constraints/evm_slice.model.sdc``), while the
routed top delivers a 194 ps edge there, after 64 ps of wire. Behind that
edge the slice's first buffer takes 134 ps in the flat netlist. The views
thus read this input 58 ps early. It stays in ``signoff/pending``.

Slew at the slices' inputs (tried, not kept)
--------------------------------------------

The same views carry no slew limit at the slices' inputs, so no repair ever
buffered the wires to them. On the routed top, 175 of the 244 slice inputs
had edges over 40 ps at SS, and up to 472 ps (configuration thresholds into
slice 3); the slice itself was closed with a BUFx2 at each input and edges of
at most 29 ps at its first cells (its func build at SS, read with the same
session). A trial on a copy of this build gave the func ECO session run-time
copies of the slices' views with a 60 ps ``max_transition`` on every input
but the clock, and reran the func and setup sessions from the capture
session's database:

- the slew repair put 238 buffers on 158 nets; hold and setup repair then
  added 6 hold buffers and resized one cell;
- slice 0's reset path went from -9.9 to +12.6 ps (flat, func SS): two
  repeaters (BUFx6f, BUFx12f) cut the slice's first buffer from 134 to 38 ps;
- slice 3's went from -5.4 to -21.3 ps: its one repeater was a BUFx2 in LVT
  (57.5 ps), and its first buffer fell only from 97 to 49 ps;
- the router's patches moved the register block's retire counter (a top path
  that the views do not touch) from +1.4 to -11.2 ps in the flow report at SS,
  and the setup session, which only resizes, could not win it back.

A second trial, on the same copy, held only the slices' ``rst_n`` inputs
to 60 ps. The slew repair then chose weak repeaters for delay it did not
judge: a BUFx3 in LVT and a BUFx4f ahead of slice 0 (46.0 and 56.8 ps), a
BUFx2 in LVT ahead of slice 3 (57.4 ps). Flat, slice 0's reset path fell to
-21.5 ps and slice 3's to -11.4 ps, while the flow report at SS read +0.5 ps,
since the views still gave both paths their ideal-edge setup value.

A third trial, on a copy of the release build, added a reset session after
the setup session: one BUFx12f in SLVT just south of each slice's ``rst_n``
pin, driving it over a short wire, placed by script so that repair could not
choose a weaker one. The slices' first buffers then took 31 ps, but the long
wire from the last buffer of the core's tree now ended at the repeater, which
took 93.7 ps at slice 0 and 75.5 ps at slice 3 with it. Flat, slice 0's reset
path went from -9.9 to +0.1 ps and slice 3's from -5.4 to -14.3 ps; the flow
report at SS stayed at +1.3 ps. The repeater at the pin moves the wire's delay,
it does not remove it.

None of the three trials was kept, and the release was built without them. Repair picks
a repeater for slew, and the setup sessions cannot weigh it, since the views
price the slice's input the same at every edge. The cause
stands: the reset tree of the core is about 550 ps of buffers long at SS,
and its end at each slice meets the slice's input buffers, which only flat
timing sees. The three trials show that the path is long, not only slow at its end:
about 550 ps of buffers and wire from the synchronizer at the centre of the
strip to the slices at its ends. Closing it at its cause means changing the
reset's structure: one more register on the reset into each slice, placed by
the slice, or a reset synchronizer of its own for each slice, fed from the
``rst_n`` pin. Either is an RTL change that needs its reason, its bench run
and a build and sign-off of its own. A slice view whose input constraints
follow the edge would let the flow see the miss, but not close it.


A run started at commit de1266f signed the slice off (SIGNOFF PASS, 28
checks, and its shift power run) and was stopped during the top's routing,
once the same flow's build in the working tree had shown the reset-tree miss.
The release run of commit db7155f, with this flow, is in :doc:`release_1_0`:
it gave the figures above to the last digit.
