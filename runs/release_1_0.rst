Release 1.0 run
===============

Release 1.0 is commit db7155f. Its run is ``make -j2 signoff`` in a fresh
clone of that commit, with ``build`` linked to an empty folder, on the
15-core build machine. It started at 12:35 and ended at 14:57 (9,292 s), with
the slice signed off while the top was built.

What ran
--------

- Both levels from RTL to GDS, their timing views and the hand-off views.
  Stage times (``build/*/logs/times.txt``): the slice 826 s, of them 267 s in
  routing and 377 s in its ECO sessions; the top 6,610 s, of them 1,876 s in
  routing and 3,917 s in its five ECO sessions (clock 825 s, shift 821 s,
  capture 801 s, func 772 s, setup 698 s).
- ``signoff run`` whole on each level, and the shift power and drop run of
  each. The checks took 2,413 s of check time at the slice and 3,760 s at the
  top, some of it side by side.
- ``scripts/own_checks`` on both levels and ``scripts/handoff_readback``.
- Afterwards, on the same build: ``signoff run --release`` at both levels
  (results below), ``scripts/integration_tables`` into the integration notes,
  and the two layout pictures (``scripts/layout_png.py``).

``make`` exited with status 2, because flat timing at the top fails (see
below); every other step passed.

Verdicts
--------

::

    SIGNOFF PASS evm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS evm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project's working folder,
since the locked limits are not beside it. Run in the working tree on the
same limits files (``signoff run ... --only lock``), it passed at both levels
(2 of 2 items each). The ``record`` check passed at both levels (49 and 50
items): every main figure lies within 2% of ``runs/signoff.csv``, whose top
figures come from the working-tree build of the same flow. The flow is
repeatable: the release run gave those figures to the last digit.

The shift power runs (``--only power,ir``) passed both checks at each level.

``signoff run --release``, which runs every check with the release bars, was
then run on the same build at both levels, each into a folder of its own::

    SIGNOFF PASS evm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS evm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``evm_slice``
     - ``evm_top``
   * - Setup at SS, func / capture / shift (ps)
     - +85.7 / +85.7 / +1,965.3
     - +1.4 / +1.4 / +248.3
   * - Hold at FF, every mode (ps)
     - +10.7
     - +10.1
   * - Clock-pin slew at TT (ps, limit 60)
     - 15.7
     - 52.0
   * - Port-register skew, core clock (ps, limit 45.5)
     - 10.4
     - 36.5 (shift), 35.9 (capture), 21.8 (func)
   * - Static drop, func (limit 0.5% slice, 1.9% top)
     - 0.48% VDD, 0.43% VSS
     - 1.50% VDD, 1.43% VSS
   * - Static drop, shift
     - 0.21%
     - 1.50% VDD, 1.42% VSS
   * - Power at TT, func / shift (mW)
     - 29.2 / 16.3
     - 146.8 / 134.5
   * - Cells (synthesis / placed)
     - 6,083 / 6,424
     - 21,073 / 24,339
   * - Outline (um)
     - 101.52 x 68.58
     - 453.168 x 112.86
   * - Mutants caught, control
     - 27 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%
   * - DRC, LVS
     - clean
     - clean

Timing and drop rest on the SRAMs' typical-only views and are estimates. The
top's drop counts each slice at its own func run's 29.2 mW.

Own checks
----------

From ``build/checks/summary.txt``::

    PASS scan_shift_sim evm_slice: 3 of 3 chains flushed with 0011, 308 to 309 flops a chain
    PASS four_state_sim evm_slice: 5 of 5 control outputs known in every one of 300 cycles after reset
    PASS flat_timing evm_slice: worst setup slack (ps) func SS 85.7 ...; worst hold slack (ps) ... FF 10.7
    PASS clock_skew evm_slice: skew (ps, limit 100) SS 24.2, FF 20.6 in every mode
    PASS cell_mix evm_slice: hold buffers 2.60% of cell area (under 8%), SLVT 0.11% of cells (at most 25%)
    PASS check_floorplan evm_slice: 0 misses, 3 chains traced, 308 to 309 flops
    PASS scan_shift_sim evm_top: 23 of 23 chains flushed with 0011, 308 to 322 flops a chain
    PASS four_state_sim evm_top: 4 of 4 control outputs known in every one of 300 cycles after reset
    FAIL flat_timing evm_top: worst setup slack (ps) func SS -9.9, capture SS 1.4, shift SS 238.3,
         func FF 153.8, capture FF 153.9, shift FF 516.6; worst hold slack (ps) func SS 23.2,
         capture SS 14.3, shift SS 14.3, func FF 10.1, capture FF 10.1, shift FF 10.1
    PASS clock_skew evm_top: skew (ps, limit 100) SS 89.7, FF 59.9 in every mode
    PASS cell_mix evm_top: hold buffers 2.24% of cell area (under 8%), SLVT 1.54% of cells (at most 25%)
    PASS check_floorplan evm_top: 0 misses, 11 chains traced, 322 to 322 flops

The flat miss is on the reset from the core's synchronizer into slice 0's
reset flop (-9.9 ps) and slice 3's (-5.4 ps), in ``func`` at SS; the cause
and the three trials made on it are in :doc:`top_closure`. It is listed in
``signoff/pending`` and in the README's release note.

Hand-off read-back
------------------

``scripts/handoff_readback`` passed: the 17 views of each level were found,
the GDS, the slice's LEF and Liberty and the resolved SDCs are the files that
sign-off judged, the LEF, Liberty and netlist of each level agree pin for pin
(132 slice pins with supplies, 178 at the top), and the setup and hold slack
of each mode at SS and FF, read from the hand-off netlist, SPEF and resolved
SDC, equal sign-off's within 0.01 ps (12 of 12). The top's own LEF and
Liberty are not sign-off inputs, so they were compared by pins only. Not
read back: the GDS itself, timing at TT and the chain files.
