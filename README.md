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

**Release 1.0 is commit db7155f** (`runs/release_1_0.rst`). It gave SIGNOFF
PASS at both levels in every mode, but the design was not signed off: flat
timing at the top missed by 9.9 ps on the core reset into slice 0, which the
slices' timing views read 58 ps early behind a 194 ps edge at their pins.

**Release 1.1 is commit fca8d32** (`runs/release_1_1.rst`). Built from a
clean checkout by `make -j2 signoff`, it gives SIGNOFF PASS at `evm_slice`
(28 checks) and `evm_top` (29 checks) in `func`, `capture` and `shift`,
both shift power runs pass, and every own script passes, flat timing
included: setup +5.0 ps at SS and hold +3.4 ps at FF at worst, timed
flat with the four slices' netlists and parasitics. The hand-off views were
written and read back from that run. Only the cell-count estimates stay
listed (below).

Changes since release 1.0, and why:

- Slice resets. Each slice takes its reset from a register of its own beside
  its `rst_n` pin, fed by the core's synchronizer one cycle ahead of the
  top's reset, so the 550 ps run from the centre of the strip is now a whole
  cycle between two registers of the top. Two hold stages keep the top in
  reset for at least three cycles, so nothing a slice sends while it enters
  reset reaches the top afterwards. The slices still leave reset one cycle
  after the top. `rst_n` must now be low for at least one `clk` cycle, and
  its release takes four `clk` edges. The change was reviewed again
  (`doc/design_review.rst`, rows C1 to C5), and the bench shows that no
  write to a slice is lost after any reset or fill.
- Slice input edges. The plan derives a 60 ps budget at SS, the slice is
  closed for it, its views carry it as `max_transition` on every data input,
  and the top's repairs meet it from placement on and again on the routed
  wires. The top's own views carry a 20 ps limit (`doc/integration.rst`).
  On the release database the views read no slice pin more than 9.8 ps
  (setup) or 18.2 ps (hold) better than flat timing at SS, against 219.0 ps
  at release 1.0 (`runs/reset_and_edges.rst`).
- The slice's placement density follows from its floorplan instead of a
  fixed 0.62, which had packed its logic into the south-west. Its drop went
  from 0.48% to 0.47% (VDD) and from 0.43% to 0.39% (VSS).
- The top's ECO ends with three setup sessions on the routed wires, `func`,
  `capture` and `func` again. The first candidate (df787b0) missed setup
  by 13.1 ps on the reset bypass in `capture` and eight slice input edges,
  both judged on estimated wires; the second (37e90a5) missed by 5.9 ps on
  the retire counter, where pin swaps were judged on old wires. The last
  session therefore swaps no pins, and cells that only change threshold
  keep their wires, so that it sees the routed slack.
- Flat timing reads the hand-off's resolved SDCs, so that a port's budget
  counts from the register that sign-off chose, not from one inside a slice.
- `make test` runs its parts side by side (`make -j4 test`).

Listed misses (`signoff/pending`): only the cell-count estimates (6,083
cells a slice and about 21,000 at the top against estimates of 24,000 and
16,000, at the largest accepted pool depth), which is not a sign-off target.

Not run: sign-off's `lock` check is not applicable in a clone outside the
project's folder; run in the working tree on the same limits it passes.
`antenna` is not applicable (the kit has no antenna rules), and no GDS was
read back beyond sign-off's own DRC and LVS. `signoff run --release` on the
release build passes at both levels.

| Target | Slice | Top | Check |
|---|---|---|---|
| Setup at SS, 909 ps | +63.8 ps | +5.0 ps func and capture, +169.4 ps shift | sign-off `slack` |
| Hold at FF | +10.0 ps | +9.6 ps; every mode passes at SS and FF (+5.1 ps at worst) | sign-off `slack` |
| One select and one feedback a cycle | 1,000 and 1,000 per 1,000 cycles | | bench `workload` |
| Select within 10 cycles | 9 at most, 8 uncontended | | bench `workload`, `latency` |
| Clock-pin slew at TT, 60 ps | 16.7 ps | 52.2 ps | sign-off `clocks` |
| Port-register skew, 45.5 ps | 7.3 ps | 37.8 ps | sign-off `clocks` |
| Skew across the hierarchy, 100 ps | 25.3 ps SS, 17.2 ps FF | 83.4 ps SS, 49.1 ps FF, every mode | `scripts/clock_skew` |
| Flat timing | passes | passes: setup +5.0 ps at SS, hold +3.4 ps at FF at worst | `scripts/flat_timing` |
| Static drop at peak, 0.5% slice, 1.9% top | 0.47% func, 0.21% shift | 1.51% func, 1.50% shift | sign-off `ir`, power runs |
| Slice input edges, 60 ps at SS | | passes | sign-off `electrical` |
| Hold buffers under 8% of cell area | 2.18% | 1.61% | `scripts/cell_mix.tcl` |
| SLVT at most 25% of cells | 0.09% | 1.33% | `scripts/cell_mix.tcl` |
| Slice utilization 53% | 52.8% at the floorplan | | `scripts/check_floorplan.tcl` |
| 4:1 strip, channels at most 12 um | | 4.02:1 (453.2 x 112.9 um), 11.66 um channels, 11.8 um spine | `scripts/check_floorplan.tcl` |
| At most 24 chains, within 10% | 3 of 308 to 309 | 11 of 322 to 323; 23 in all | `scripts/check_floorplan.tcl` |
| 0011 flush through every chain | 3 of 3 | 23 of 23 | `scripts/scan_shift_sim` |
| BIST on the final netlist, faults found | passes | passes, five faulty SRAMs each found | sign-off `gatesim`, bench `bist` |
| Mutants, 85% (control 70%) | 27 of 30, control 17 of 20 | 26 of 30, control 17 of 20; the draw holds two mutants of the new reset logic, both caught | sign-off `mutants` |
| Coverage, 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Layers: slice to M6, top to M7 | M6 | M7 | sign-off `routing` |

Every figure in the table comes from the release run of commit fca8d32:
the sign-off checks and power runs of both levels, `scripts/own_checks` on
its build, and the bench inside sign-off.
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

- `make -j4 test` is the test command: the bench with mutants and coverage at both
  levels, the bench with the design's internal bounds bound in
  (`tests/cases/bound_check`), the slice through global placement with its
  gate, the early sign-off of both levels and the floorplan and scan checks.
  `.ci/run` runs it.
- `make slice`, `make top` build each level to GDS. After the tree, hold is
  repaired in `shift` and `capture` with their own SDCs, and after routing a
  scripted ECO repairs each mode on extracted parasitics (`flow/lib/modes.tcl`,
  `flow/lib/eco.tcl`). At the top it first trims the clock latencies as
  routed (`flow/evm_top/clock_eco.tcl`) and ends with three setup sessions
  that only resize and swap cells, the last of which keeps the wires of
  cells that change threshold only, so that it judges them as routed.
- `make handoff` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  standalone SDCs of each mode and corner (`scripts/resolve_sdc`, checked
  against the originals) and the chain tables to `build/handoff/`.
- `make -j2 signoff` rebuilds both levels from a clean checkout, runs `signoff`
  whole on each, the shift power and drop run of each, `scripts/own_checks`
  (scan flush, four-state simulation, flat timing, skew across the hierarchy,
  cell mix, floorplan and scan targets) and reads the hand-off views back
  (`scripts/handoff_readback`).
- `make pictures` draws both floorplans (`scripts/layout_png.py`).
- `make -f tests/cases/Makefile` runs the bad inputs that each own check must
  reject.
