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

**Release 1.0 is commit db7155f.** Its run, `make -j2 signoff` from a clean
checkout of that commit (`runs/release_1_0.rst`), built both levels from RTL
to GDS and gave:

- `evm_slice`: SIGNOFF PASS, 28 checks, in `func`, `capture` and `shift`;
  its shift power run passes; every own check passes.
- `evm_top`: SIGNOFF PASS, 29 checks, in every mode; its shift power run
  passes; every own check passes but flat timing.
- The hand-off views of both levels were written and read back: the slack of
  every mode at SS and FF from the hand-off netlist, SPEF and standalone SDCs
  equals sign-off's.

The release contains the RTL, the constraints of each mode, the flow that
builds both levels and their hand-off views (`make handoff`), the benches and
checks, and the integration notes (`doc/integration.rst`).

Listed misses (`signoff/pending`), where the design is not signed off:

- Flat timing at the top: timed flat with its four slices, setup in `func` at
  SS misses by 9.9 ps on the reset from the core's synchronizer into slice
  0's reset flop (5.4 ps into slice 3). The slice's timing model gives its
  `rst_n` input one setup value written for an ideal edge, while the top
  delivers a 194 ps edge there, so sign-off, which times the top with that
  model, reads the path 58 ps early. Capture, shift and hold pass flat. Three
  trials in the ECO, two slew limits at the slices' inputs and a strong
  repeater at each slice's reset pin, left the worst reset path at -21.3,
  -21.5 and -14.3 ps and were not kept (`runs/top_closure.rst`): the path is
  about 550 ps of buffers and wire from the synchronizer at the strip's
  centre to the slices at its ends, and closing it needs a change to the
  reset's structure in the RTL.
- Cell-count estimates: 6,083 cells a slice and about 21,000 at the top
  against estimates of 24,000 and 16,000, at the largest accepted pool depth.

Not run: sign-off's `lock` check is not applicable in a clone outside the
project's folder; run in the working tree on the same limits it passes.
`antenna` is not applicable (the kit has no antenna rules), and no GDS was
read back beyond sign-off's own DRC and LVS. After the release run,
`signoff run --release` on its build gave SIGNOFF PASS at both levels too
(`runs/release_1_0.rst`).

| Target | Slice | Top | Check |
|---|---|---|---|
| Setup at SS, 909 ps | +85.7 ps | +1.4 ps func and capture, shift +248.3 ps | sign-off `slack` |
| Hold at FF | +10.7 ps | +10.1 ps; every mode passes at SS and FF | sign-off `slack` |
| One select and one feedback a cycle | 1,000 and 1,000 per 1,000 cycles | | bench `workload` |
| Select within 10 cycles | 9 at most, 8 uncontended | | bench `workload`, `latency` |
| Clock-pin slew at TT, 60 ps | 15.7 ps | 52.0 ps | sign-off `clocks` |
| Port-register skew, 45.5 ps | 10.4 ps | 36.5 ps | sign-off `clocks` |
| Skew across the hierarchy, 100 ps | 24.2 ps | 89.7 ps SS, 59.9 ps FF, every mode | `scripts/clock_skew` |
| Flat timing | passes | **misses**: setup -9.9 ps func SS (reset into slice 0), capture +1.4 ps; hold +10.1 ps | `scripts/flat_timing` |
| Static drop at peak, 0.5% slice, 1.9% top | 0.48% func, 0.21% shift | 1.50% VDD, 1.43% VSS in func; 1.50%, 1.42% in shift | sign-off `ir`, power runs |
| Hold buffers under 8% of cell area | 2.60% | 2.24% | `scripts/cell_mix.tcl` |
| SLVT at most 25% of cells | 0.11% | 1.54% | `scripts/cell_mix.tcl` |
| Slice utilization 53% | 52.8% at the floorplan | | `scripts/check_floorplan.tcl` |
| 4:1 strip, channels at most 12 um | | 4.02:1 (453.2 x 112.9 um), 11.66 um channels, 11.8 um spine | `scripts/check_floorplan.tcl` |
| At most 24 chains, within 10% | 3 of 308 to 309 | 11 of 322; 23 in all | `scripts/check_floorplan.tcl` |
| 0011 flush through every chain | 3 of 3 | 23 of 23 | `scripts/scan_shift_sim` |
| BIST on the final netlist, faults found | passes | passes, five faulty SRAMs each found | sign-off `gatesim`, bench `bist` |
| Mutants, 85% (control 70%) | 27 of 30, control 17 of 20 | 26 of 30, control 16 of 20 | sign-off `mutants` |
| Coverage, 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Layers: slice to M6, top to M7 | M6 | M7 | sign-off `routing` |

Every figure in the table comes from the release run of commit db7155f:
the sign-off checks and power runs of both levels, `scripts/own_checks` on
its build, and the bench inside sign-off. The figures equal those in
`runs/signoff.csv` (sign-off's `record` check passed at both levels).
Outlines: the slice is 101.52 x 68.58 um (6,962 um2) and the top 453.168 x
112.86 um (51,145 um2). Timing and power that rest on the SRAMs'
typical-only views are estimates. The top's drop counts each slice at its own
run's 29.2 mW.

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
  routed (`flow/evm_top/clock_eco.tcl`) and ends with a setup session that
  only resizes and swaps cells.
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
