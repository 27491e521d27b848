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

@STATUS@

| Target | Slice | Top | Run |
|---|---|---|---|
@TABLE@

@NOTES@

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
  `flow/lib/eco.tcl`).
- `make handoff` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  standalone SDCs of each mode and corner (`scripts/resolve_sdc`, checked
  against the originals) and the chain tables to `build/handoff/`.
- `make signoff` rebuilds both levels from a clean checkout, runs `signoff`
  whole on each, the shift power and drop run of each, `scripts/own_checks`
  (scan flush, four-state simulation, flat timing, skew across the hierarchy,
  cell mix, floorplan and scan targets) and reads the hand-off views back
  (`scripts/handoff_readback`).
- `make pictures` draws both floorplans (`scripts/layout_png.py`).
- `make -f tests/cases/Makefile` runs the bad inputs that each own check must
  reject.
