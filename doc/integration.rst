Malchow-EVM integration
=======================

Malchow-EVM is the entropy-value manager of the NIC. It sits between the
transmit scheduler to the north, which asks it for values, and the receive
pipeline to the south, which reports how they fared. It is delivered as one
hard macro, ``evm_top``, which contains four copies of a second hard macro,
``evm_slice``, two 2048x39 blacklist banks and the top's own logic. The
behaviour at the ports is specified in the Malchow-EVM interface, and the
Malchow-EVM plan explains the floorplan and clocking in more detail. This
page collects what the chip team needs to place, power, clock, time and test
the block.

Release 1.2 (commit 583abf8) and release 1.3 (commit d246479) changed only
what the next section lists, and their records (``runs/release_1_2.rst``,
``runs/eco2.rst`` and ``runs/release_1_3.rst``) give the same figures
elsewhere. The
figures below come from release 1.1, ``make -j2 signoff`` from a
clean checkout of commit fca8d32, and its sign-off runs; a ``build/`` path
in a ``figure-source`` comment is a file of that run's checkout. Release
1.0's figures are in its run record. The tables marked as generated are
rewritten by ``scripts/integration_tables`` from the hand-off LEFs and the
sign-off reports, and every other figure carries a ``figure-source`` comment
that names where it was taken from.

Changes since release 1.1
-------------------------

Release 1.2 is release 1.1's database with ECO 1 (``runs/eco1.rst``), and
release 1.3 is release 1.2's with ECO 2 (``runs/eco2.rst``). ECO 1 changed
three output gates of the top and added a branch of the core reset to them,
in free sites, without moving a cell. ECO 2 gave 20 gates on the reset paths
the SLVT cell of their own size, in place. For chip integration:

* The outline, the pins and their order, the supplies, the bumps and the
  four slices are those of release 1.1. The slice's views are unchanged.
* ``sel_ready``, ``fb_ready`` and ``sel_resp_valid`` are gated by the core
  reset's last hold stage instead of the ``rst_n`` pin. Their ``clk`` arcs
  in the top's views now also start at that stage. In ``func`` they fall
  through the stage's asynchronous clear, within 0.44 ns of the pin at SS,
  which the views do not model (see Port timing). The views' combinational
  arcs from ``rst_n`` and the new ones from ``test_mode`` are the
  synchronizer's bypass, which serves ``capture`` and ``shift`` only.
* The one-cycle minimum on ``rst_n`` is gone. A low pulse of at least 70 ps
  on ``rst_n`` or 80 ps on ``reg_rst_n`` is a full reset of its domain,
  whatever its phase against the clocks.
* Every other port, budget, chain, test and BIST figure is as in release
  1.1. The top has 4 more cells (24,306 placed), 0.6 um2 more cell area, and
  362 SLVT cells (1.49%) where release 1.1 had 342.

Hand-off views
--------------

``make handoff`` writes one folder per level under ``build/handoff``, and
two reports next to them (``sdc_check.txt`` and ``readback.txt``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The fakeram macros have no layout in the kit, so their cells
       are empty and must be filled from the memory provider's GDS.
   * - ``LEVEL.lef``
     - Abstract with pins, supply pins and obstructions
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT and FF
   * - ``LEVEL.v``
     - Final netlist, without taps, end caps and fill
   * - ``LEVEL.spef``
     - Parasitics of the routed level. The kit has one set of extraction
       rules, so every corner uses the same file.
   * - ``LEVEL.MODE.CORNER.sdc``
     - Standalone constraints of each mode (``func``, ``capture``,
       ``shift``) and corner, written by ``scripts/resolve_sdc``
   * - ``LEVEL.chains.csv``
     - Scan chains, one row a flop, written by ``scripts/chain_table``
   * - ``sdc_check.txt``
     - Worst slack of each original SDC against its standalone copy, in
       every mode and corner
   * - ``readback.txt``
     - The views read back as described under `Read-back`_

The standalone SDCs hold only numbers and object names. They differ between
corners only in their reference pins. Port budgets count from the clock
arrival at one register of the level, the register nearest the mean arrival
at that corner, so a port budget does not include the block's own insertion
delay. The chip's launching or capturing flop is assumed to see the clock at
the same time as that register.

Outline and pins
----------------

Every signal pin of the slice is on its south edge on M5, facing the spine.
At the top, the select port leaves through the north edge down the channel
between slice 1 and slice 2, the feedback port, ``clk`` and ``rst_n`` are at
the south centre, and the register port, the mode pins and the scan ports
are on the west edge.

.. table outline start

.. figure-source: build/handoff/LEVEL/LEVEL.lef

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Area (um2)
     - Aspect
     - Signal pins
   * - ``evm_top``
     - 453.168 x 112.860
     - 51,144.5
     - 4.02
     - 176
   * - ``evm_slice``
     - 101.520 x 68.580
     - 6,962.2
     - 1.48
     - 130

.. table outline end

Pins of ``evm_top`` (generated, positions along the edge in um, x on the
north and south edges and y on the west and east edges):

.. table evm_top pins start

.. figure-source: build/handoff/evm_top/evm_top.lef

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Position (um)
   * - ``sel_valid``
     - input
     - 1
     - north
     - M5
     - 222.060
   * - ``sel_dest``
     - input
     - 10
     - north
     - M5
     - 222.348 to 224.892
   * - ``sel_ready``
     - output
     - 1
     - north
     - M5
     - 225.180
   * - ``sel_resp_valid``
     - output
     - 1
     - north
     - M5
     - 225.468
   * - ``sel_resp_slot``
     - output
     - 3
     - north
     - M5
     - 225.756 to 226.332
   * - ``sel_resp_value``
     - output
     - 16
     - north
     - M5
     - 226.620 to 231.324
   * - ``reg_clk``
     - input
     - 1
     - west
     - M4
     - 1.020
   * - ``reg_rst_n``
     - input
     - 1
     - west
     - M4
     - 1.356
   * - ``reg_req``
     - input
     - 1
     - west
     - M4
     - 1.692
   * - ``reg_write``
     - input
     - 1
     - west
     - M4
     - 2.028
   * - ``reg_addr``
     - input
     - 8
     - west
     - M4
     - 2.364 to 4.764
   * - ``reg_wdata``
     - input
     - 32
     - west
     - M4
     - 5.100 to 15.564
   * - ``reg_ack``
     - output
     - 1
     - west
     - M4
     - 15.900
   * - ``reg_rdata``
     - output
     - 32
     - west
     - M4
     - 16.236 to 26.748
   * - ``test_mode``
     - input
     - 1
     - west
     - M4
     - 27.084
   * - ``scan_en``
     - input
     - 1
     - west
     - M4
     - 27.420
   * - ``scan_in``
     - input
     - 23
     - west
     - M4
     - 27.756 to 35.196
   * - ``scan_out``
     - output
     - 23
     - west
     - M4
     - 35.532 to 42.972
   * - ``fb_valid``
     - input
     - 1
     - south
     - M5
     - 186.588
   * - ``fb_kind``
     - input
     - 2
     - south
     - M5
     - 188.748 to 191.436
   * - ``fb_slot``
     - input
     - 3
     - south
     - M5
     - 193.596 to 198.396
   * - ``fb_dest``
     - input
     - 10
     - south
     - M5
     - 201.084 to 222.540
   * - ``clk``
     - input
     - 1
     - south
     - M5
     - 224.604
   * - ``rst_n``
     - input
     - 1
     - south
     - M5
     - 228.540
   * - ``fb_ready``
     - output
     - 1
     - south
     - M5
     - 232.332

.. table evm_top pins end

Pins of ``evm_slice``:

.. table evm_slice pins start

.. figure-source: build/handoff/evm_slice/evm_slice.lef

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Position (um)
   * - ``test_mode``
     - input
     - 1
     - south
     - M5
     - 2.412
   * - ``scan_en``
     - input
     - 1
     - south
     - M5
     - 3.084
   * - ``scan_in``
     - input
     - 3
     - south
     - M5
     - 3.804 to 5.148
   * - ``cfg_ecn_threshold``
     - input
     - 3
     - south
     - M5
     - 5.868 to 7.260
   * - ``cfg_loss_threshold``
     - input
     - 3
     - south
     - M5
     - 8.364 to 9.756
   * - ``cfg_timeout_threshold``
     - input
     - 3
     - south
     - M5
     - 10.428 to 11.820
   * - ``bist_start``
     - input
     - 1
     - south
     - M5
     - 12.492
   * - ``ev_valid``
     - input
     - 1
     - south
     - M5
     - 13.644
   * - ``ev_kind``
     - input
     - 3
     - south
     - M5
     - 14.364 to 15.756
   * - ``ev_row``
     - input
     - 8
     - south
     - M5
     - 16.428 to 21.660
   * - ``ev_slot``
     - input
     - 3
     - south
     - M5
     - 22.380 to 24.252
   * - ``ev_tag``
     - input
     - 4
     - south
     - M5
     - 24.924 to 26.988
   * - ``ev_stamp``
     - input
     - 6
     - south
     - M5
     - 27.660 to 31.548
   * - ``ev_fresh_valid``
     - input
     - 1
     - south
     - M5
     - 32.268
   * - ``ev_fresh_clean``
     - input
     - 1
     - south
     - M5
     - 32.940
   * - ``ev_fresh_value``
     - input
     - 16
     - south
     - M5
     - 33.612 to 44.892
   * - ``clk``
     - input
     - 1
     - south
     - M5
     - 46.044
   * - ``rst_n``
     - input
     - 1
     - south
     - M5
     - 46.716
   * - ``credit_return``
     - output
     - 1
     - south
     - M5
     - 47.436
   * - ``resp_valid``
     - output
     - 1
     - south
     - M5
     - 48.108
   * - ``resp_tag``
     - output
     - 4
     - south
     - M5
     - 48.828 to 51.324
   * - ``resp_slot``
     - output
     - 3
     - south
     - M5
     - 51.996 to 53.388
   * - ``resp_value``
     - output
     - 16
     - south
     - M5
     - 54.060 to 65.340
   * - ``ret_valid``
     - output
     - 1
     - south
     - M5
     - 66.012
   * - ``ret_retired``
     - output
     - 1
     - south
     - M5
     - 66.684
   * - ``ret_refill``
     - output
     - 1
     - south
     - M5
     - 67.884
   * - ``ret_invalid``
     - output
     - 1
     - south
     - M5
     - 68.556
   * - ``ret_row``
     - output
     - 8
     - south
     - M5
     - 69.228 to 74.508
   * - ``ret_slot``
     - output
     - 3
     - south
     - M5
     - 75.180 to 76.572
   * - ``ret_stamp``
     - output
     - 6
     - south
     - M5
     - 77.244 to 81.180
   * - ``ret_value``
     - output
     - 16
     - south
     - M5
     - 81.900 to 93.132
   * - ``bist_busy``
     - output
     - 1
     - south
     - M5
     - 94.236
   * - ``bist_pass``
     - output
     - 4
     - south
     - M5
     - 94.956 to 97.020
   * - ``scan_out``
     - output
     - 3
     - south
     - M5
     - 97.692 to 99.084

.. table evm_slice pins end

The planned outlines follow from the slice's cells at 53% utilization and a
top of four slices, three 11.664 um channels and two 6.048 um edge margins.

.. figure-source: doc/plan.rst, Sizes and margins

.. list-table::
   :header-rows: 1

   * - Level
     - Planned outline (um)
     - Aspect
   * - ``evm_top``
     - 453.168 x 112.86
     - 4.02
   * - ``evm_slice``
     - 101.52 x 68.58
     - 1.48

Blacklist banks
~~~~~~~~~~~~~~~

The two ``fakeram7_2048x39`` banks lie east-west at the two ends of the band
under the spine, turned so that their pins face it. They are implemented
with a view derived from the kit's LEF, in which the M4 obstruction and the
supply bars are moved off the pin edge, because the kit's view has no pin
access when the bank is turned. The floorplan blocks M4 over that edge again,
except for a window at each pin. The turned orientation and the pin access
must be confirmed against the memory provider's own view of the bank before
tape-out. The slices' ``fakeram_256x64`` SRAMs use the kit's view as it is.

Supplies and bumps
------------------

The block has one supply pair, ``VDD`` and ``VSS``. A slice has M1 and M2
rails and M3, M5 and M6 straps, and the top adds M7 straps over the whole
die, M8 across it and M9 under the bumps. Package bumps stand at 50 um pitch
in nine columns of two, with the columns alternating VDD and VSS from VDD at
x 26.584 um, so each slice has one VDD and one VSS column over it and the
fifth VDD column stands in the channel between slices 1 and 2. Each bump's
16 um pad feeds three 2 um M9 straps, 6 um apart.

.. figure-source: flow/evm_top/bumps.toml, doc/plan.rst, Power grid and IR drop

.. list-table::
   :header-rows: 1

   * - Columns
     - Net
     - x of the column centres (um)
     - y of the bump centres (um)
   * - 1, 3, 5, 7, 9
     - ``VDD``
     - 26.584, 126.584, 226.584, 326.584, 426.584
     - 31.43, 81.43
   * - 2, 4, 6, 8
     - ``VSS``
     - 76.584, 176.584, 276.584, 376.584
     - 31.43, 81.43

The supply pins of the abstracts are listed below as the LEFs give them. In
the release build the slice's pins are its M6 straps, but the top's are
only slivers of M6 and M8 at the east and west edges and 18 nm squares on M1
and M2. The top's M9 straps under the bumps are not pins of its LEF, so the
chip's grid cannot be connected from the abstract alone until the top's
abstract carries them.

.. table evm_top supplies start

.. figure-source: build/handoff/evm_top/evm_top.lef

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Shapes
     - Largest shape (um)
   * - ``VDD``
     - M1
     - 416
     - 0.018 x 0.018
   * - ``VDD``
     - M2
     - 416
     - 0.018 x 0.018
   * - ``VDD``
     - M6
     - 42
     - 0.032 x 0.288
   * - ``VDD``
     - M8
     - 36
     - 0.040 x 2.000
   * - ``VSS``
     - M1
     - 418
     - 0.018 x 0.018
   * - ``VSS``
     - M2
     - 418
     - 0.018 x 0.018
   * - ``VSS``
     - M6
     - 42
     - 0.032 x 0.288
   * - ``VSS``
     - M8
     - 38
     - 0.040 x 2.000

.. table evm_top supplies end

.. table evm_slice supplies start

.. figure-source: build/handoff/evm_slice/evm_slice.lef

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Shapes
     - Largest shape (um)
   * - ``VDD``
     - M1
     - 88
     - 0.018 x 0.018
   * - ``VDD``
     - M2
     - 88
     - 0.018 x 0.018
   * - ``VDD``
     - M6
     - 39
     - 101.520 x 0.288
   * - ``VSS``
     - M1
     - 90
     - 0.018 x 0.018
   * - ``VSS``
     - M2
     - 90
     - 0.018 x 0.018
   * - ``VSS``
     - M6
     - 39
     - 101.520 x 0.288

.. table evm_slice supplies end

The static drop is budgeted at 3% at 1.25 times peak, which is
2.4% at peak, split as 1.9% in the top and 0.5% in a slice, since the two
add. Peak is the sustained workload in ``func`` with retirements, and random
data in ``shift``. The memories count as fixed loads in the drop runs, 3 mW
for a 256x64 SRAM and 5 mW for a bank at one access a cycle, since their
views have no power tables of their own, so every drop figure is an
estimate.

.. table ir start

.. figure-source: build/signoff/evm_top/report.json, build/signoff/evm_top_shift_power/report.json, build/signoff/evm_slice/report.json, build/signoff/evm_slice_shift_power/report.json

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Worst drop (%)
     - Worst drop (mV)
     - Basis
   * - ``evm_top``
     - func, sustained workload
     - 1.51
     - 10.5
     - estimate
   * - ``evm_top``
     - shift, random data
     - 1.50
     - 10.5
     - estimate
   * - ``evm_slice``
     - func, sustained workload
     - 0.47
     - 3.3
     - estimate
   * - ``evm_slice``
     - shift, random data
     - 0.21
     - 1.4
     - estimate

.. table ir end

.. figure-source: build/signoff/evm_top/report.json, build/signoff/evm_top_shift_power/report.json (ir items)

At the top the worst VDD drop is 1.50% in both runs, under slice 3, and the
worst VSS drop 1.43% in ``func`` and 1.42% in ``shift``, under slice 0
(estimates). The top's runs count each slice at its own ``func`` run's
29.2 mW, so its ``shift`` figures are high; the top draws 146.8 mW in
``func`` and 134.5 mW in ``shift`` at TT.

Clocks
------

.. figure-source: doc/interface.rst, Ports, and doc/plan.rst, Clocks and modes

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
     - Reaches
   * - ``clk``
     - ``clk``, south centre
     - 909 ps (1.1 GHz)
     - chip core clock
     - every register through five group gates, and the register port in
       test modes
   * - ``reg_clk``
     - ``reg_clk``, west edge
     - 10 ns (100 MHz)
     - register interface of the chip, asynchronous to ``clk``
     - the register port in ``func``

One ``BUFx12f`` at the ``clk`` pin drives the five group clock gates and the
shift ring. ``u_cg_top`` feeds the top's own registers and the banks, and
``u_cg_slice0`` to ``u_cg_slice3`` each drive a trunk to their slice's
``clk`` pin. The flow balances the top's registers against the slices'
flops, so the chip sees one clock pin with one insertion delay.

.. figure-source: build/signoff/evm_top/report.json and build/signoff/evm_slice/report.json (clocks, port_skew items), and doc/plan.rst, Clock structure

The mean insertion delay from the ``clk`` pin to the top's port registers is
506 ps at SS, 356 ps at TT and 271 ps at FF, and a slice's own tree takes
210 ps at SS, 146 ps at TT and 109 ps at FF from its ``clk`` pin to its port
registers (estimates). In ``capture`` and ``shift``, where the register port runs on the
core clock, the top's port registers, the register port's included, lie
within 38.2 ps of each other at SS.

``clk`` and ``reg_clk`` are asynchronous. Requests and completions cross as
toggles through two-stage synchronizers, with address, data and read data
held steady, so the chip needs no relation between the two clocks. In
``capture`` and ``shift`` the register port runs on the top group's clock
through a test clock mux, and ``reg_clk`` is unused.

Resets
------

.. figure-source: doc/interface.rst, Reset and fill; bench_fill_cycles of the release run (8,213)

Both resets are active low and asynchronous at the pins. Each is asserted at
once and released through a synchronizer of its own clock: two stages for
``reg_rst_n``, and for ``rst_n`` two stages and two hold stages, so the core
stays in reset for at least three cycles and its release takes four rising
edges of ``clk``. A pulse of any width is a full reset, from 70 ps on
``rst_n`` and 80 ps on ``reg_rst_n`` at the pin. That is the kit's minimum
pulse width on the synchronizers' clear pins at SS, for the edges that those
pins see in the layout, with room for the input buffers under the 5% derate
(see "Reset pulses" in the interface). Release 1.1 asked for one ``clk``
cycle on ``rst_n``, and releases 1.2 and 1.3 have no such rule.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted alone
     - Released
   * - ``rst_n``
     - Returns every core register and the register file to its default,
       drops every event in flight and every response owed, and forces
       ``sel_ready``, ``fb_ready`` and ``sel_resp_valid`` low within
       0.44 ns at SS, without a ``clk`` edge. A register request that is
       not yet acknowledged is held.
     - The block clears the blacklist and fills every record, then raises
       both readies. The first ``clk`` edge that samples them high is the
       8,214th rising edge after ``rst_n`` rises. A held register request
       is then performed once and acknowledged.
   * - ``reg_rst_n``
     - Affects only the register port logic on ``reg_clk``. It drops
       ``reg_ack`` and forgets a request in progress, though one that has
       already reached the core is still performed. No request is
       acknowledged until the port is out of reset. Traffic on the select
       and feedback ports carries on.
     - A request raised in the first ``reg_clk`` cycle after release is
       performed normally, and a ``reg_req`` still high then is taken as
       a new request.

In ``capture`` and ``shift`` the synchronizers are bypassed, so the tester
drives both resets straight to the flops and holds them static around the
capture cycle.

Port timing
-----------

Budgets count from the clock arrival at the reference register of the
standalone SDC, with a minimum of 0 on every port, a ``BUFx2`` driving each
input and 10 fF on each output. Setup uncertainty is 30 ps and hold
uncertainty 8 ps.

.. figure-source: constraints/evm_top.*.sdc, signoff/evm_top.toml

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Modes
   * - select port
     - ``clk``
     - 360
     - 400
     - ``func``, ``capture``
   * - feedback port
     - ``clk``
     - 410
     - 400
     - ``func``, ``capture``
   * - register port
     - ``reg_clk``
     - 4,000
     - 4,000
     - ``func``
   * - register port, scan ports
     - ``clk``
     - 363.6
     - 363.6
     - ``capture``, and the scan ports in ``func``
   * - every port but the resets
     - the group clock of the port
     - 1,818
     - 1,818
     - ``shift``

Every input of the top was closed with a ``BUFx2`` driving it, which gives an
edge of at most 16 ps at the port at SS, and every output with a 10 fF load.
The top's timing views are written for input edges of 5 to 20 ps
(``constraints/evm_top.model.sdc``) and carry ``max_transition : 20`` on
every data input, so the chip must drive each input with an edge of 20 ps or
less at SS. The clocks' edges are bounded by the clock slew limit instead.

The resets are bounded to one cycle of their own clock (909 ps and 10 ns) and
have no hold check. The three core outputs fall through the clear of the
core's last hold stage rather than straight from the pin, and sign-off times
no arc through a clear pin, so ``scripts/reset_arcs`` times those arcs
against the same bounds and budgets in every rebuild. At SS the outputs are
low 0.44 ns after a fall of ``rst_n`` (0.27 ns at FF), within the 0.51 ns
that the 909 ps bound leaves after the 400 ps output budget, and every
register of the top is reset within the bound. The first ``clk`` edge after
a fall of ``rst_n`` can still see a ready high. A transfer at that edge is
dropped with the other events in flight, as the interface states, and none
completes at a later edge.

``test_mode`` and ``scan_en`` are static. They change only with the block
idle for many cycles and the flow gives them four core cycles.

Test
----

Test mode and the staggered shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. figure-source: doc/plan.rst, Clocks and modes; doc/test.rst, Staggered shift

``test_mode`` and ``scan_en`` are set by the tester and held static in each
mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 909 ps, ``reg_clk`` 10 ns
   * - ``capture``
     - 1
     - 0
     - ``clk`` 909 ps on every group
   * - ``shift``
     - 1
     - 1
     - ``clk`` to the ring, each group at 4,545 ps (220 MHz)

To enter test mode, the tester raises ``test_mode`` with ``scan_en`` low and
``clk`` running. This holds every SRAM's chip enable low, bypasses the reset
synchronizers and moves the register port onto the top group's clock. It then
raises ``scan_en``. Both pins are slow and are not timed at speed, so the
tester changes them at least four core cycles ahead of the first edge that
should see the new value.

In ``shift`` a one-hot ring opens one group gate per core cycle, in the
order top, slice 0, slice 1, slice 2, slice 3, so only one group switches on
any edge. The ring is held at the top's phase while ``scan_en`` is low.
Counting the first rising ``clk`` edge with ``scan_en`` high as edge 0, the
group at phase ``p`` shifts on edges ``p``, ``p + 5``, ``p + 10`` and so on.
A tester drives a chain's next bit on ``scan_in`` ahead of its group's edge
and reads ``scan_out`` before the group's following edge, within 1,818 ps
(40% of the group period) on each side.

.. list-table::
   :header-rows: 1

   * - Phase
     - Group
     - Chains
     - Flops a chain
   * - 0
     - top
     - 0 to 10
     - 322
   * - 1
     - ``u_slice0``
     - 11 to 13
     - 308, 309, 309
   * - 2
     - ``u_slice1``
     - 14 to 16
     - 308, 309, 309
   * - 3
     - ``u_slice2``
     - 17 to 19
     - 308, 309, 309
   * - 4
     - ``u_slice3``
     - 20 to 22
     - 308, 309, 309

.. figure-source: doc/test.rst, chain table (scripts/chain_table)

A full load therefore takes 322 shifts of the top group, about 322 x 5 =
1,610 core cycles or 1.46 us. Capture is launch-on-capture at 1.1 GHz: with
``scan_en`` low, every group gate is open and two ``clk`` pulses 909 ps
apart launch and capture. ``scan_en`` then rises again for the next load,
and the ring restarts at the top's phase.

Chains
~~~~~~

.. figure-source: doc/test.rst, Chains (chain table of the release build)

There are 23 chains, chains 0 to 10 at the top and three in each slice.
Every scan flop is an ``SDFHx1``, which has only an inverting output, so a
chain inverts once per flop. A chain with an odd number of inversions
delivers at ``scan_out`` the complement of what entered at ``scan_in`` (for
example chain 12, 309 flops). ``evm_top.chains.csv`` lists every chain of
the top with its flops in shift order, the one nearest ``scan_in`` first,
and the count of inversions up to each flop, so that a pattern bit can be
mapped to a flop value. ``evm_slice.chains.csv`` lists the slice's three
chains by its own ``scan_in`` and ``scan_out`` bits, which are top chains
``11 + 3 x n`` to ``13 + 3 x n`` in slice ``n``.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``chain``
     - Chain number, also the bit of ``scan_in`` and ``scan_out``
   * - ``group``, ``phase``
     - ``top`` or ``u_slice0`` to ``u_slice3``, and the shift phase 0 to 4
       (empty in the slice's file)
   * - ``slice_chain``
     - The chain's bit on the slice's own pins
   * - ``length``, ``out_against_in``
     - Flops in the chain, and ``true`` or ``inverted``
   * - ``position``, ``flop``
     - Shift position from ``scan_in``, starting at 0, and the flop instance
   * - ``inversions_before``
     - Inversions between ``scan_in`` and the flop's ``SI`` pin

Memory BIST
~~~~~~~~~~~

All 18 SRAMs are tested by a march C- that software starts from the
register port in ``func``. The run is one register write, then polling.

.. list-table::
   :header-rows: 1

   * - Step
     - Register
     - Address
     - Access
     - Expected
   * - 1
     - ``BIST_CONTROL``
     - 0x08
     - write 0x0000_0001
     - ``sel_ready`` and ``fb_ready`` fall
   * - 2
     - ``BIST_STATUS``
     - 0x09
     - read until bit 31 is set
     - 0x4000_0000 while the run is busy
   * - 3
     - ``BIST_STATUS``
     - 0x09
     - read
     - 0x8003_FFFF, every SRAM passed
   * - 4
     - ``STATUS``
     - 0x02
     - read until 0x0000_0080
     - the fill after the march is over and the readies are up

.. figure-source: doc/test.rst, Running BIST; README.md (bench figures)

From an idle block a run keeps both readies low for 28,701 core cycles
(26.1 us): 8 to drain, 20,482 in the banks' march and 8,211 in the fill
that follows. Pass bit ``4 x n + k`` of ``BIST_STATUS`` is SRAM ``k`` of
slice ``n``, and bits 16 and 17 are the two banks. The Running BIST section of the Malchow-EVM test
structures gives the register values of every step.

Timing
------

.. figure-source: signoff help timing; constraints/*.sdc

Sign-off times each level flat, on its own extracted parasitics, in every
mode at SS, TT and FF, with clocks propagated, 5% derates and 10% on the
SRAMs. The top is timed with the slice's timing model at the same corner. The
SRAMs' Liberty is a typical-only view, used at every corner, and the slice's
model contains its SRAMs' paths, so every timing figure below is an
estimate.

.. table timing start

.. figure-source: build/signoff/evm_top/report.json, build/signoff/evm_slice/report.json

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Basis
   * - ``evm_top``
     - func
     - SS
     - +5.0
     - +6.5
     - estimate
   * - ``evm_top``
     - func
     - TT
     - +127.9
     - +15.4
     - estimate
   * - ``evm_top``
     - func
     - FF
     - +174.5
     - +9.6
     - estimate
   * - ``evm_top``
     - capture
     - SS
     - +5.0
     - +5.1
     - estimate
   * - ``evm_top``
     - capture
     - TT
     - +127.9
     - +15.1
     - estimate
   * - ``evm_top``
     - capture
     - FF
     - +174.5
     - +9.6
     - estimate
   * - ``evm_top``
     - shift
     - SS
     - +169.4
     - +10.7
     - estimate
   * - ``evm_top``
     - shift
     - TT
     - +399.5
     - +12.3
     - estimate
   * - ``evm_top``
     - shift
     - FF
     - +521.8
     - +9.7
     - estimate
   * - ``evm_slice``
     - func
     - SS
     - +63.8
     - +27.2
     - estimate
   * - ``evm_slice``
     - func
     - TT
     - +202.0
     - +16.0
     - estimate
   * - ``evm_slice``
     - func
     - FF
     - +263.9
     - +10.0
     - estimate
   * - ``evm_slice``
     - capture
     - SS
     - +63.8
     - +27.2
     - estimate
   * - ``evm_slice``
     - capture
     - TT
     - +202.0
     - +16.0
     - estimate
   * - ``evm_slice``
     - capture
     - FF
     - +263.9
     - +10.0
     - estimate
   * - ``evm_slice``
     - shift
     - SS
     - +1909.9
     - +27.2
     - estimate
   * - ``evm_slice``
     - shift
     - TT
     - +2020.0
     - +16.0
     - estimate
   * - ``evm_slice``
     - shift
     - FF
     - +2081.9
     - +10.0
     - estimate

.. table timing end

As sign-off times them, both levels meet setup and hold in every mode at
every corner. Timed flat, the top with the netlists and parasitics of its
four slices (``scripts/flat_timing`` in the release run, with the ports
timed from sign-off's reference registers as the hand-off's resolved SDCs
give them) passes too: setup +5.0 ps at SS and hold +3.4 ps at FF at
worst. The reset into the slices, which release 1.0 missed flat by 9.9 ps,
now starts at a register beside each slice's pin and passes. Flat hold at
FF is 6 ps below what the slices' views give (+3.4 against +9.6 ps, at the
top's register behind ``ret_value``), so a chip-level flow that times the
slices by their views should keep that margin. The slices' views carry a
60 ps input slew limit, which the chip-level flow must keep at every slice
input as the top's own flow does.

Note that the kit's ICG view passes no rising clock edge in OpenSTA when
case analysis holds its enable at 1. In ``func`` and ``capture`` every group
gate is held open, so a session that reads the kit's Liberty as it is finds
no timed path through the gates and reports far too optimistic slack. Our
own scripts disconnect the held enables in the session before the SDC is
read, and sign-off uses an edited copy of the view. The chip's timing runs
need one of the two.

Read-back
---------

``scripts/handoff_readback`` reads the hand-off views as the chip team
would and writes ``readback.txt`` next to them. It reads each level's LEF and
its three Liberty models in OpenROAD, checks that the macro is found and
that the pins of the LEF, every model and the netlist agree, and times the
netlist, SPEF and standalone SDC of every mode at SS and FF in OpenSTA. Each
slack must lie within 0.01 ps of the sign-off run's, and the GDS, LEF and
Liberty must be the files that sign-off judged. The top is read back with
the slice's Liberty at the corner, as sign-off times it, and not flat with
the slice's netlist and parasitics. The Liberty models declare ``VDD`` and
``VSS`` as plain input pins rather than supply pins, which the read-back
notes.
