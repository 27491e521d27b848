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

Both levels are routed to GDS on the 4:1 outline, and `signoff` has run whole
on both. The slice is signed off (SIGNOFF PASS, 28 checks, on the databases
of commit cdf987b's flow, and again in a run from a clean checkout of commit
de1266f). The top passes every check of `signoff` on databases built stage
by stage in the working tree with the flow of this commit: SIGNOFF PASS with
30 checks, setup +1.4 ps at SS, and its shift power run passes too (see
`runs/top_closure.rst`). Of the project's own
checks the top passes all but flat timing, which misses by 9.9 ps on one
reset path into slice 0 (listed in `signoff/pending` with its cause). The
release run, `make -j2 signoff` from a clean checkout, has not been made, so
there is no release yet and the design is not yet signed off by that run.

| Target | Slice | Top | Run |
|---|---|---|---|
| Setup at SS, 909 ps | +85.7 ps | +1.4 ps func and capture, shift +248.3 ps | sign-off `slack` |
| Hold at FF | +10.7 ps | +10.1 ps; every mode passes at SS and FF | sign-off `slack` |
| One select and one feedback a cycle | 1,000 and 1,000 per 1,000 cycles | | bench `workload` |
| Select within 10 cycles | 9 at most, 8 uncontended | | bench `workload`, `latency` |
| Clock-pin slew at TT, 60 ps | 15.7 ps | 52.0 ps | sign-off `clocks` |
| Port-register skew, 45.5 ps | 10.4 ps | 36.5 ps | sign-off `clocks` |
| Skew across the hierarchy, 100 ps | 24.2 ps | 89.7 ps SS, 59.9 ps FF, every mode | `scripts/clock_skew` |
| Flat timing | passes | setup -9.9 ps func SS (one reset path), capture +1.4 ps; hold +10.1 ps | `scripts/flat_timing` |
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

Outlines: the slice is 101.52 x 68.58 um (6,962 um2) and the top 453.168 x
112.86 um (51,145 um2). The top's figures come from `signoff run
signoff/evm_top.toml --record` on the build of this commit's flow (in
`runs/signoff.csv`) and `scripts/own_checks evm_top` on the same build, and
the slice's from its recorded run at commit cdf987b, which the clean-checkout
run of de1266f matched. Timing and power that rest on the SRAMs'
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

- `make test` is the test command: the bench with mutants and coverage at both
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
