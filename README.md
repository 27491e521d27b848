# Malchow-EVM

Malchow-EVM is the entropy-value manager of an Ultra Ethernet NIC: for 1,024
destinations it keeps pools of eight 32-bit records, answers selects with the
least-recently-good value, counts ECN, loss and timeout feedback, retires
values into a 4,096-entry blacklist and refills them from a hash. It is built
in ASAP7 at 1.1 GHz as one top level (`evm_top`) and one hardened partition
(`evm_slice`) placed four times, with 18 SRAMs and staggered-shift scan.

The specification is `doc/interface.rst`, the plan with its floorplan and
clocking is `doc/plan.rst`, and the review table is `doc/design_review.rst`.

## Status

Both levels are placed on the designed floorplan. Clock trees, routing, GDS
and the whole sign-off are not done yet, so nothing is signed off. The misses
stand in `signoff/pending`. No layout picture is committed yet, since no level
is routed.

| Target | Measured | Run |
|---|---|---|
| One select and one feedback a cycle | 1,000 and 1,000 per 1,000 cycles | bench `workload` |
| Select within 10 cycles | 9 at most, 8 uncontended at even C | bench `workload`, `latency` |
| 1.1 GHz at SS | placed, ideal clocks: slice +110.9 ps, top -8.3 ps (estimate) | `runs/index.rst` |
| Slice utilization 53% | 52.8% | flow floorplan report |
| Top channels at most 12 um | 12 um between slices, spine 11.8 um | `scripts/check_floorplan.tcl` |
| 4:1 strip | 2.8:1 (365.0 x 131.8 um), listed as a miss | `runs/index.rst` |
| At most 24 chains, balanced within 10% | 23 chains of 308 to 322 flops | flow scan report |
| Cells, 24,000 a slice and 16,000 at the top | 6,088 and 21,794 | first synthesis |
| Hold, IR drop, skew, SLVT and hold-buffer shares | not measured yet | |

Figures come from the flow's placed reports and the sign-off bench run at
commit of this README.

## Use

Tools needed: `signoff` (the project's sign-off command), Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog, with the ASAP7 platform
in `$FLOW_HOME/platforms/asap7`.

- `make test` is the test command: the bench with mutants, the slice through
  global placement with its gate, the early sign-off of both levels and the
  floorplan and scan checks. `.ci/run` runs it.
- `make slice`, `make top` run the flow through placement.
- `scripts/` holds the project's own checks (scan shift simulation, four-state
  simulation, cell mix, flat timing and skew). They run only on a routed
  design, which does not exist yet.
