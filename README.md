# Malchow-EVM

Malchow-EVM is the entropy-value manager of an Ultra Ethernet NIC: for 1,024
destinations it keeps pools of eight 32-bit records, answers selects with the
least-recently-good value, counts ECN, loss and timeout feedback, retires
values into a 4,096-entry blacklist and refills them from a hash. It is built
in ASAP7 at 1.1 GHz as one top level (`evm_top`) and one hardened partition
(`evm_slice`) placed four times, with 18 SRAMs and staggered-shift scan.

![Routed evm_top, signal metal M2 to M7](runs/pictures/evm_top.png)

The specification is `doc/interface.rst`, the plan with its floorplan and
clocking is `doc/plan.rst`, the review table is `doc/design_review.rst`, and
the chains and BIST are described in `doc/test.rst`.

## Status

Both levels are routed to GDS, and `signoff` has run whole on both. The slice
is signed off (SIGNOFF PASS). The top is not: its first routed pass misses a
few timing paths, clock-pin slew, port skew in capture, 14 slew limits and
the VSS drop, and the project's own flat timing and skew checks. Every miss
stands in `signoff/pending` with its figure, and `runs/` records the runs.

RTL freeze is declared at commit 6e510ae: the RTL has not changed since, and
a later RTL change needs a reason from a report, a review or a failing test.

| Target | Slice | Top | Run |
|---|---|---|---|
| Setup at SS, 909 ps | +71.0 ps | -10.8 ps func, -23.4 ps capture | sign-off `slack` |
| Hold at FF | +8.0 ps | -15.0 ps func, -90.0 ps capture, -146.9 ps shift | sign-off `slack` |
| One select and one feedback a cycle | 1,000 and 1,000 per 1,000 cycles | | bench `workload` |
| Select within 10 cycles | 9 at most, 8 uncontended at even C | | bench `workload`, `latency` |
| Skew across the hierarchy, 100 ps | 27.4 ps | 102.6 ps func, 186.1 ps capture (SS) | `scripts/clock_skew` |
| Static drop at peak, 0.5% slice, 1.9% top | 0.35% func, 0.21% shift | 2.97% func, 2.93% shift on VSS; VDD passes | sign-off `ir`, both power runs |
| Hold buffers under 8% of cell area | 2.09% | 0.61% | `scripts/cell_mix.tcl` |
| SLVT at most 25% of cells | 0.00% | 0.82% | `scripts/cell_mix.tcl` |
| Slice utilization 53% | 53.9% (cells, taps and SRAMs) | | sign-off `placement` |
| Top channels at most 12 um | | 11.66 um between slices, spine 11.8 um | `scripts/check_floorplan.tcl` |
| 4:1 strip | | 2.8:1 (365.0 x 131.8 um), a listed miss | `signoff/pending` |
| At most 24 chains, within 10% | 3 of 308 to 309 | 11 of 322; 23 in all | `scripts/scan_shift_sim` |
| 0011 flush through every chain | 3 of 3 | 23 of 23 | `scripts/scan_shift_sim` |
| BIST on the final netlist | passes | passes | sign-off `gatesim` |
| Mutants, 26 of 30 | 26 of 30 | 26 of 30, control 14 of 20 | sign-off `mutants` |
| Coverage, 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Layers: slice to M6, top to M7 | M6 | M7 | sign-off `routing` |

Outlines: the slice is 79.488 x 87.48 um (6,953.6 um2) and the top 365.04 x
131.76 um (48,097.7 um2). The slice has 6,083 cells from synthesis and the top
21,073 of its own. Figures come from the sign-off runs and `scripts/own_checks`
on the databases that the flow of commit 0bc47af builds; timing and power that rest on the
SRAMs' typical-only views are estimates.

The banks' LEF is a run-time copy of the kit's (`flow/views/bank_lef.tcl`):
turned east-west, the kit's view gives the banks' pins no access point, so the
copy moves the M4 obstruction and the supply bars off the pin edge, and the
floorplan blocks M4 there again but for a window at each pin.
`runs/top_route.rst` gives the trials.

## Use

Tools needed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, KLayout, Verilator and Icarus Verilog, with the ASAP7
platform in `$FLOW_HOME/platforms/asap7`.

- `make test` is the test command: the bench with mutants and coverage at both
  levels, the slice through global placement with its gate, the early
  sign-off of both levels and the floorplan and scan checks. `.ci/run` runs it.
- `make slice`, `make top` build each level to GDS; `make handoff` writes
  GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode to
  `build/handoff/`.
- `make signoff` rebuilds both levels from a clean checkout, runs `signoff`
  whole on each, the shift power and drop run of each, and
  `scripts/own_checks` (scan flush, four-state simulation, flat timing, skew
  across the hierarchy, cell mix, floorplan and scan targets).
