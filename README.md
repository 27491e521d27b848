# Malchow-EVM

Malchow-EVM is the entropy-value manager of an Ultra Ethernet NIC. For 1,024
destinations it keeps pools of eight 32-bit records, answers selects with the
least-recently-good value, counts ECN, loss and timeout feedback, retires
values into a 4,096-entry blacklist and refills them from a hash. It is built
in ASAP7 at 1.1 GHz as one top level (`evm_top`, a 453.2 x 112.9 um strip) and
one hardened partition (`evm_slice`, 101.52 x 68.58 um) placed four times,
with 18 SRAMs and staggered-shift scan.

![Floorplan of evm_top: four slices on the north edge, the spine, the two blacklist banks and the top's logic between them](runs/pictures/evm_top.png)

The specification is `doc/interface.rst`, the plan with its floorplan and
clocking is `doc/plan.rst`, the review table is `doc/design_review.rst`, the
chains and BIST are described in `doc/test.rst`, and `doc/integration.rst`
holds the notes for chip integration.

## Status

**Release 1.3 is commit d246479** (`runs/release_1_3.rst`): release 1.2's
database with ECO 2 (`runs/eco2.rst`). Since ECO 1 the three core outputs
fall through the clear pin of the core reset's last hold stage, a path that
sign-off does not time. On release 1.2 it took 528 ps at SS against the 509
ps that the `rst_n` bound leaves after the 400 ps output budget, so a
transfer could complete at the second `clk` edge after a fall of `rst_n`.
ECO 2 gives 20 gates on the reset paths the SLVT cell of their own size, in
place, with no cell added or moved and no net routed, and the outputs are
low 433 ps after the fall. `scripts/reset_arcs` times every path through the
clear pins in each rebuild and stands in for sign-off there
(`signoff/pending`, a `tool:` row). Built from a clean checkout by `make -j2
signoff`, it gives SIGNOFF PASS at `evm_slice` (29 checks) and at
`evm_top-eco2` (32 checks, `frozen`, `goals`, `lock` and `record`
included) in `func`, `capture` and `shift`. Both shift power runs, the runt
round, the clear-arc round (which rejects release 1.2's top), every own
script and the hand-off read-back pass. The commit before it, e090050, built
the same layout and failed only `record` (`runs/release_1_3_candidate.rst`).

**Release 1.2 is commit 583abf8** (`runs/release_1_2.rst`): release 1.1's
database with ECO 1 (`runs/eco1.rst`). ECO 1 keeps `sel_ready`, `fb_ready`
and `sel_resp_valid` low through a reset pulse of any width down to the
clear pins' minimum (70 ps on `rst_n`, 80 ps on `reg_rst_n`), where release
1.1 asked for one `clk` cycle. The released RTL, bench, constraints and flow
are unchanged: `make` builds release 1.1's top, applies
`eco/eco1_runt_reset.patch` to a copy under `build/eco1`, and the scripted
stage `flow/evm_top_eco1/eco1.tcl` copies the patched cones into the routed
top, an all-layer ECO that adds 8 cells, removes 4 and moves none. Built from
a clean checkout by `make -j2 signoff`, it gave SIGNOFF PASS at `evm_slice` (29 checks) and SIGNOFF OPEN at
`evm_top-eco1` in `func`, `capture` and `shift`: 31 checks passed, `frozen`
and `lock` included, and only the ECO's own `nets_rerouted` goal was open, so
the ECO'd top was not fully signed off. Both shift power runs passed. Every own script
passed on the ECO'd top, flat timing included (setup +3.9 ps at SS, hold
+3.4 ps at FF), the runt round fails on release 1.1's RTL and passes on the
patched copy, and the hand-off views were written and read back.

Listed misses (`signoff/pending`): the clear arcs that sign-off cannot time
(`scripts/reset_arcs` stands in), the cell-count estimates (6,083 cells a
slice and about 21,000 at the top against estimates of 24,000 and 16,000, at
the largest accepted pool depth), which is not a sign-off target, and ECO 1's
`nets_rerouted` goal (23 against 20, three clock trunk nets that the router
moved beside the new routes), which binds only release 1.2's configuration
(`signoff/evm_top_eco1.toml`).

**Release 1.1 is commit fca8d32** (`runs/release_1_1.rst`): SIGNOFF PASS at
`evm_slice` and `evm_top` in every mode, flat timing included. Its changes
since release 1.0 (slice reset registers, slice input edges, the top's last
setup sessions) are described there.

**Release 1.0 is commit db7155f** (`runs/release_1_0.rst`). It gave SIGNOFF
PASS at both levels in every mode, but the design was not signed off: flat
timing at the top missed by 9.9 ps on the core reset into slice 0.

`signoff run --release` on the release build passes at both levels.
Not run: `antenna` is not applicable (the kit has no antenna rules), and no
GDS was read back beyond sign-off's own DRC and LVS. The runt round runs in
RTL without delays, so the lag of the core reset behind the pin rests on the
netlist's structure, and no run applies a reset pulse in `capture`.

| Target | Slice | Top | Check |
|---|---|---|---|
| Setup at SS, 909 ps | +63.8 ps | +3.9 ps func and capture, +169.2 ps shift | sign-off `slack` |
| Hold at FF | +10.0 ps | +9.7 ps; every mode passes at SS and FF (+5.3 ps at worst) | sign-off `slack` |
| One select and one feedback a cycle | 1,000 and 1,000 per 1,000 cycles | | bench `workload` |
| Ports closed through any reset pulse | | no transfer at any edge after a runt pulse until the fill ends; fails on release 1.1 | `tests/cases/runt_round`, sign-off `mutants` |
| Core outputs low 509 ps after `rst_n` falls, at SS | | 433 ps (267.7 ps at FF); every register within 909 ps; fails on release 1.2 | `scripts/reset_arcs` |
| Select within 10 cycles | 9 at most, 8 uncontended | | bench `workload`, `latency` |
| Select by k + 25 under contention, `reg_ack` within 7 and 3 `reg_clk` edges | | 20 cycles at worst; 5 and 1 edges | `tests/cases/port_bounds` |
| Clock-pin slew at TT, 60 ps | 16.7 ps | 52.2 ps | sign-off `clocks` |
| Port-register skew, 45.5 ps | 7.3 ps | 38.0 ps | sign-off `clocks` |
| Skew across the hierarchy, 100 ps | 25.3 ps SS, 17.2 ps FF | 83.6 ps SS, 49.2 ps FF, every mode | `scripts/clock_skew` |
| Flat timing | passes | passes: setup +3.9 ps at SS, hold +3.4 ps at FF at worst | `scripts/flat_timing` |
| Static drop at peak, 0.5% slice, 1.9% top | 0.47% func, 0.21% shift | 1.51% func, 1.50% shift | sign-off `ir`, power runs |
| Slice input edges, 60 ps at SS | | passes | sign-off `electrical` |
| Hold buffers under 8% of cell area | 2.18% | 1.61% | `scripts/cell_mix.tcl` |
| SLVT at most 25% of cells | 0.09% | 1.49% | `scripts/cell_mix.tcl` |
| Slice utilization 53% | 52.8% at the floorplan | | `scripts/check_floorplan.tcl` |
| 4:1 strip, channels at most 12 um | | 4.02:1 (453.2 x 112.9 um), 11.66 um channels, 11.8 um spine | `scripts/check_floorplan.tcl` |
| At most 24 chains, within 10% | 3 of 308 to 309 | 11 of 322 to 323; 23 in all | `scripts/check_floorplan.tcl` |
| 0011 flush through every chain | 3 of 3 | 23 of 23 | `scripts/scan_shift_sim` |
| BIST on the final netlist, faults found | passes | passes, five faulty SRAMs each found | sign-off `gatesim`, bench `bist` |
| Mutants, 85% (control 70%) | 27 of 30, control 17 of 20 | 26 of 30, control 17 of 20, with the runt round | sign-off `mutants` |
| Coverage, 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Layers: slice to M6, top to M7 | M6 | M7 | sign-off `routing` |

Every figure in the table comes from the clean run of commit d246479: the
sign-off checks and power runs of `evm_slice` and `evm_top-eco2`,
`scripts/own_checks` on its build, and the bench inside sign-off. The port
bounds row comes from `tests/cases/port_bounds`, added after the release, in
`.ci/run` on commit a0bb6d6.
Outlines: the slice is 101.52 x 68.58 um and the top 453.168 x 112.86 um.
Timing and power that rest on the SRAMs' typical-only views are estimates.
The top's drop counts each slice at its own run's 29.3 mW.

The banks' LEF is a run-time copy of the kit's (`flow/views/bank_lef.tcl`):
turned east-west, the kit's view gives the banks' pins no access point, so the
copy moves the M4 obstruction and the supply bars off the pin edge, and the
floorplan blocks M4 there again but for a window at each pin.
`runs/top_route.rst` gives the trials. The turned orientation must be
confirmed against the memory provider's own view.

## Use

Tools needed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, KLayout, Verilator and Icarus Verilog, with the ASAP7
platform in `$FLOW_HOME/platforms/asap7`.

- `make -j5 test` is the test command: the bench with mutants and coverage at both
  levels and on ECO 1's patched copy, the bench with the design's internal bounds bound in
  (`tests/cases/bound_check`), the select latency and `reg_ack` bounds at the
  top's ports (`tests/cases/port_bounds`, which must fail once each bound is set
  one below the worst figure it reaches), the slice through global placement with its
  gate, the early sign-off of both levels on the databases that it places
  (the slice's globally placed, the top's placed), and the floorplan and scan
  checks. `.ci/run` runs it.
- `make slice`, `make top` build each level to GDS. After the tree, hold is
  repaired in `shift` and `capture` with their own SDCs, and after routing a
  scripted ECO repairs each mode on extracted parasitics (`flow/lib/modes.tcl`,
  `flow/lib/eco.tcl`). At the top it first trims the clock latencies as
  routed (`flow/evm_top/clock_eco.tcl`) and ends with three setup sessions
  that only resize and swap cells, the last of which keeps the wires of
  cells that change threshold only, so that it judges them as routed.
- `make eco1` applies ECO 1 to release 1.1's routed top. It makes the patched
  copy of RTL and bench in `build/eco1` (`make eco1_copy` alone), synthesizes
  it with the locked script, and `flow/evm_top_eco1/eco1.tcl` writes the
  ECO'd top to `build/evm_top_eco1`. `make eco1_runt` runs the runt round on the patched
  copy and on release 1.1's RTL, where it must fail.
- `make eco2` applies ECO 2 to the top after ECO 1: `flow/evm_top_eco2/eco2.tcl`
  gives the gates on the reset paths through the clear pins the SLVT cell of
  their own size and writes the top to `build/evm_top_eco2`.
  `scripts/reset_arcs` times those paths, which sign-off leaves untimed, and
  `make reset_arcs_round` shows it failing on release 1.2's top.
- `make handoff` writes, for the slice and the top after ECO 2, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  standalone SDCs of each mode and corner (`scripts/resolve_sdc`, checked
  against the originals) and the chain tables to `build/handoff/`.
- `make -j2 signoff` rebuilds both levels, ECO 1 and ECO 2 from a clean checkout, runs
  `signoff` whole on `evm_slice` and on `evm_top-eco2`
  (`signoff/evm_top_eco2.toml`), the shift power and drop run of each, the
  runt round, the clear-arc round, `scripts/own_checks`
  (scan flush, four-state simulation, flat timing, reset timing through the
  clear pins, skew across the hierarchy, cell mix, floorplan and scan
  targets) and reads the hand-off views back (`scripts/handoff_readback`).
  Release 1.1's top and the top after ECO 1 are built as the ECOs' starts,
  and `make signoff_release_top` and `make signoff_eco1` sign them off again.
- `make pictures` draws both floorplans (`scripts/layout_png.py`).
- `make -f tests/cases/Makefile` runs the bad inputs that each own check must
  reject.
