ECO 1: ports closed through a runt reset
========================================

Release 1.1 gated ``sel_ready``, ``fb_ready`` and ``sel_resp_valid`` by the
``rst_n`` pin. A pulse that fell and rose between two ``clk`` edges cleared
the core's reset synchronizer, but no edge had yet reset the registers
behind the three gates, so the outputs came up again with the pin. At the
next edge a select and a feedback were accepted and a stale response was
presented, and the synchronous reset dropped both events at that same edge.
Release 1.1 answered this with a one-cycle minimum width (design review row
C4). ECO 1 makes the block safe for a pulse of any width that its reset
registers can see, as a late change to the routed database of release 1.1.

The released RTL, bench, constraints and flow stay as they are, so ``make``
still builds release 1.1's top. The change is ``eco/eco1_runt_reset.patch``,
which ``make`` applies to a copy under ``build/eco1``, and the scripted stage
``flow/evm_top_eco1/eco1.tcl``, which copies the patched logic into the
routed top. Release 1.1 has no spare cells, so this is an all-layer ECO: it
places new cells in free sites and removes dead ones, and it moves no cell
of the start.

The figures below come from the ECO's sign-off on a build of release 1.1
that equals the release run's (``build/evm_top/6_final.odb`` of commit
fca8d32), commit 583abf8 of the ECO. The release run of 1.2 is recorded in
``runs/release_1_2.rst``.

Review and design
-----------------

The first proposal gated the outputs by both the pin and ``core_rst_n``.
A reader with no part in it worked runt pulses through the requirements, the
plan and the specification and found six faults (``doc/design_review.rst``,
rows E1 to E6). E1 decided the design: with the pin on the gate, a pulse
shorter than the lag of ``core_rst_n`` behind the pin opens the outputs again
in between. The patch therefore gates the three outputs by ``core_rst_n``
alone, the last hold stage of the synchronizer, which the pin clears at once
and which stays low until three edges after the pin rises. In the patched
netlist each output is a ``NOR2`` of its register's ``QN`` and the hold
stage's bypass gate (``OA21``).

The first layout pass tapped ``core_rst_n`` at the leaf of its tree nearest
each gate. That tree has about 420 ps of insertion at SS (1,183 ps arrival at
``wire10285/Y`` against 761 ps at the bypass gate), which would have put
``sel_ready`` about 350 ps past its 400 ps output budget. The ECO stage
therefore reuses no gate that drives a buffer tree, and the bypass gate is
copied beside the hold stage with a branch of its own.

ECO stage
---------

The stage reads the patched netlist, collects the fan-in cone of each
changed output back to registers and ports, and maps it onto the layout: a
gate whose function already exists there on the same input nets (through
buffers) is reused, and each new gate takes the place of the gate that it
replaces, with that gate's drive where the kit has it. Repair then buffers
the new nets only, with every net of the start held. From
``build/evm_top_eco1/reports/eco1.rpt``::

    reused  _22337_          as _22320_ (NAND2x2_ASAP7_75t_R)
    added   _22522_          as eco1_1 (OA21x2_ASAP7_75t_R)
    added   _36526_          as eco1_sel_ready (NOR2x2_ASAP7_75t_R)
    added   _36525_          as eco1_fb_ready (NOR2x2_ASAP7_75t_R)
    added   _36524_          as eco1_sel_resp_valid (NOR2x2_ASAP7_75t_R)
    removed _36528_ (AND2x4_ASAP7_75t_R)
    removed _36523_ (AND2x4_ASAP7_75t_R)
    removed _36521_ (AND2x4_ASAP7_75t_R)
    removed _36520_ (INVx1_ASAP7_75t_R)
    8 cells added, 1 reused, 4 removed
    20 nets routed again

The eight new cells are the four gates and four ``BUFx6f`` on the 120 um run
from the hold stage at x = 83 um to the port gates at x = 199 to 220 um.
The inverter went because the new cone takes ``QN`` straight. Fill is taken
out and placed again after routing. Fill is named by row and site, so
52,554 of the 52,576 fill cells came back with the same name, cell and place,
and 22 around the new cells changed. The stage took 885 s on 8 threads, most
of it in the detailed router's passes over the whole die, and its routing
ended with no violation.

Frozen figures and goals
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - Goal
   * - ``cells_added``
     - 8
     - at most 8
   * - ``cells_removed``
     - 4
     - at most 4
   * - ``cells_resized``
     - 0
     -
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 23
     - at most 20, missed

``frozen`` passes with ports, pins, pin order, outline, clock tree and
placement kept, the four removed cells excepted. Two goals were set before
the first sign-off run and then met a fact. ``cells_removed`` was first 3,
counted from the first proposal's cone, whose new gates were ``AND3`` on the
old inverters. The patch as written removes the inverter too, which the ECO
stage's report gives before any routing, so the goal is 4. ``nets_rerouted``
stays at the cone's 20 and is missed: the detailed router also moved the
wires of three clock trunk nets beside the new routes (``clknet_0_clk_top``,
``clknet_0_clk_top_regs``, ``clknet_1_0_0_clk_top_regs``). Their cells,
places and sinks are unchanged, and the launch and capture latencies of the
worst path moved by 0.2 ps and 0.1 ps. The miss stands in ``signoff/pending``.

Bench round
-----------

The patch adds two runs to the bench, ``runt_reset`` and ``runt_reg_reset``.
The design's bench already has the twelve runs that sign-off allows, so they
form a second bench of the same top in ``signoff/evm_top_eco1.toml``, which
sign-off runs inside ``coverage`` and ``mutants``. ``tests/cases/runt_round``
builds and runs them by themselves, and ``make eco1_runt`` runs it on the
patched RTL and on release 1.1's::

    test=runt_reset: pass
    test=runt_reg_reset: pass
    runt round on build/eco1/rtl: 2 passed, 0 failed
    test=runt_reset: FAIL
    BENCH FAIL cycle 9043: sel_ready 1 fb_ready 1 sel_resp_valid 0 as rst_n rose at 8228.796 ns,
      0.091 ns after it fell, with no clk edge since (in rst_n low for 0.10 cycle just after an edge idle, at 8229 ns)
    test=runt_reg_reset: pass
    runt round on rtl: 1 passed, 1 failed

``runt_reset`` applies pulses of 0.1, 0.25, 0.5 and 0.9 cycles at four phases
(just after an edge, in mid-cycle, ending just before an edge, across an
edge), each idle and in traffic, 32 rounds with a full fill after each, and
a second pulse during half of the fills. Every edge from the fall until the
ports open must see no transfer, no response and both readies low; then the
fill, the first cycle after it, every read-write register and random traffic
are checked against the model. ``runt_reg_reset`` applies the same widths in
``reg_clk`` cycles at six stages of a register access. The register run
passes on both RTLs, since ``reg_ack`` was already gated by the port's reset
state. The sign-off fault ``eco1_release_gates`` plants release 1.1's gates
in the patched copy and sees the round fail. Every existing run passes
unchanged on the patched copy (sign-off ``bench``, 16 of 16 items).

Sign-off before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``evm_top``)
     - ECO 1 (``evm_top-eco1``)
   * - Setup at SS, func and capture
     - +5.0 ps
     - +3.9 ps
   * - Setup at SS, shift
     - +169.4 ps
     - +169.2 ps
   * - Hold at SS, worst (capture)
     - +5.1 ps
     - +5.3 ps
   * - Hold at FF, worst
     - +9.6 ps
     - +9.7 ps
   * - Flat timing, setup at SS
     - +5.0 ps
     - +3.9 ps
   * - Flat timing, hold at FF
     - +3.4 ps
     - +3.4 ps
   * - Clock-pin slew at TT, port skew
     - 52.2 ps, 37.8 ps
     - 52.2 ps, 38.0 ps
   * - Static drop, func and shift
     - 1.51%, 1.50%
     - 1.51%, 1.50%
   * - Power, func and shift
     - 147.2 mW, 134.9 mW
     - 147.2 mW, 134.9 mW
   * - Cells placed, cell area
     - 24,302, 3,805.4 um2
     - 24,306, 3,806.0 um2
   * - Mutants, control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The worst setup path is release 1.1's, the retire counter from
``u_generator.notice_retired[0]`` to ``u_regs.retire_count_q[30]``. It lost
1.2 ps, 0.9 ps of it in one ``OR5x1`` whose input net, which was not routed
again, came out of extraction with 0.28 fF more (19.88 to 20.16 fF) beside
the new wires. Both goals on the top's slack pass (setup at least +3.0 ps,
hold at least +3.1 ps). Flat hold at FF, the thinnest margin of the design,
is +3.4 ps before and after, at ``u_generator.notice_value`` behind slice 0's
``ret_value[3]``.

Open and unchecked
------------------

- ``nets_rerouted`` misses its goal by three clock trunk nets (above).
- Sign-off times no arc through a clear pin. The project's own timing with
  clear arcs on gives 0.53 ns from the fall of ``rst_n`` to ``sel_resp_valid``
  at SS (0.30 ns at FF), against the 0.51 ns that the SDC's 909 ps bound
  leaves after the 400 ps output budget. The specification therefore lets a
  transfer at the first ``clk`` edge after the fall complete, to be dropped
  with the events in flight.
- RTL and gate-level runs have no delays, so the lag of ``core_rst_n`` behind
  the pin (E1) rests on the netlist's structure, which ``equiv`` proves equal
  to the patched RTL, and not on a timed simulation.
- No run applies a reset pulse in ``capture`` (E4), and no run holds
  ``reg_req`` high across a ``reg_rst_n`` pulse (E6).
