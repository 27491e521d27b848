ECO 2: the reset paths through the clear pins
=============================================

ECO 1 gates ``sel_ready``, ``fb_ready`` and ``sel_resp_valid`` by the core
reset's last hold stage, so a fall of ``rst_n`` reaches them through that
stage's asynchronous clear. The ``func`` constraints bound ``rst_n`` to
909 ps and give the three outputs a 400 ps budget, so they must be low at the
pins 509 ps after the fall, which is what limits a transfer to the first
``clk`` edge after it. Sign-off times no arc through a clear pin, so that
bound never reached these paths, and on release 1.2's top they took up to
528 ps at SS. A fall of ``rst_n`` less than about 20 ps before an edge could
then let a select or a feedback transfer at the second edge, which the
specification rules out.

ECO 2 is a timing change to release 1.2's routed top. It changes no logic,
moves no cell and routes no net: 20 gates on the reset paths take the SLVT
cell of their own size. ``make`` still builds release 1.1's top, applies
ECO 1 and then runs ``flow/evm_top_eco2/eco2.tcl``.

The figures below come from the ECO's stage and checks on a build of commit
e090050 in the working tree, whose release 1.1 top and ECO 1 were rebuilt
from scratch on this machine.

Timing the clear arcs
---------------------

``scripts/reset_arcs`` times every path from ``rst_n`` and ``reg_rst_n``
with the clear arcs on, in each mode at SS, against the mode's own bounds
and port budgets, flat across the four slices. It names the endpoints that
must be reached: the three outputs, the four slice reset registers and
``reg_ack``, and it fails on any negative slack, on a named endpoint with no
path, on a ``func`` session in which no path runs through a clear pin, and
on drivers without parasitics. ``scripts/own_checks`` runs it on the top,
and ``make signoff`` runs the case ``late_reset`` of ``tests/cases/Makefile``
on release 1.2's top, where it must fail. On release 1.2's top, in ``func``::

    FAIL rst_n func SS: worst slack -19.2 ps at sel_resp_valid, 756 endpoints, 755 through a clear pin
    FAIL rst_n to sel_ready func SS: arrival 521.2 ps, required 509.0 ps, slack -12.2 ps
    PASS rst_n to fb_ready func SS: arrival 490.3 ps, required 509.0 ps, slack 18.7 ps
    FAIL rst_n to sel_resp_valid func SS: arrival 528.2 ps, required 509.0 ps, slack -19.2 ps
    PASS reg_rst_n to reg_ack func SS: arrival 359.2 ps, required 6000.0 ps, slack 5640.8 ps

The same check found a miss that the plan's Core reset section had ruled
out: on release 1.1's top, the core reset's tree reached
``u_generator.u_refill_queue.occupied[2]`` 29.5 ps after the 909 ps that
``rst_n`` is given, so those registers could be reset one edge later than
the plan counts. ECO 1 took the ``fb_ready`` gate's branch off the clear
pins' buffer, and on release 1.2's top the registers had +35.6 ps. Every
register of the top is now one of the check's endpoints.

Cause
-----

The ``rst_n`` pin lies on the south edge at x = 228.5 um, and the reset
synchronizer with its clear pins at x = 80 um, y = 38 um. The
branch that ECO 1 added runs back from the hold stage to the port gates at
x = 199 to 220 um. From ``build/evm_top_eco2/reports/eco2_before.rpt``, the
path to ``sel_ready`` at SS::

    Fanout    Cap   Slew  Delay   Time   Description
         1    1.2   13.4    4.0    4.0 v rst_n (in)
         1   15.5   35.1   33.0   37.1 v input5398/Y (BUFx6f_ASAP7_75t_R)
        11   14.1   30.0   59.2   96.3 v gain8861/Y (BUFx6f_ASAP7_75t_SL)
         3    2.1   52.1  131.8  228.1 ^ u_core_reset.g_hold.hold_q[1]$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         1    2.5   27.3   50.1  278.2 ^ eco1_1/Y (OA21x2_ASAP7_75t_R)
         1   16.0   40.2   32.4  310.6 ^ wire10381/Y (BUFx6f_ASAP7_75t_L)
         2   16.7   42.8   44.4  355.0 ^ wire10380/Y (BUFx6f_ASAP7_75t_L)
         1   12.0   89.9   66.3  421.3 v eco1_sel_ready/Y (NOR2x2_ASAP7_75t_R)
         1    5.7   19.1   52.5  473.8 v wire10378/Y (BUFx6f_ASAP7_75t_L)
         1   10.0   25.8   46.7  520.5 v output5492/Y (BUFx6f_ASAP7_75t_R)
                   25.9    0.7  521.2 v sel_ready (out)

The signal travels about 300 um, from the pin to the synchronizer and back,
through RVT and LVT gates, and the clear arc of the hold stage, a flop that
the kit has in one size only, takes 132 ps of it. Moving the synchronizer
would have moved clock sinks and the root of the core reset's tree, so the
ECO speeds the gates in place instead.

ECO stage
---------

The stage reads release 1.2's top with its extracted parasitics and the
``func`` constraints, and times the clear arcs. It collects the gates on the
worst path from ``rst_n`` to each of the three outputs and to the worst
register, and gives each the SLVT cell of its own size. The kit's threshold
variants share one layout but for the implant, so no cell moves and every
wire stays. A swap that leaves any path through the gate under the flow's
10 ps hold margin is taken back (none was). Only if the swaps had left a
path under a 20 ps margin would repair have buffered those paths' nets and
the router run. From ``build/evm_top_eco2/reports/eco2.rpt``::

    before   rst_n to sel_ready        521.2 ps, slack  -12.2 ps
    before   rst_n to fb_ready         490.3 ps, slack   18.7 ps
    before   rst_n to sel_resp_valid   528.2 ps, slack  -19.2 ps
    swapped  rst_n to sel_ready        432.9 ps, slack   76.1 ps
    swapped  rst_n to fb_ready         407.1 ps, slack  101.9 ps
    swapped  rst_n to sel_resp_valid   433.2 ps, slack   75.8 ps
    20 cells swapped to SLVT, 0 added, 0 nets without wires

The 20 gates are the pin's buffer (the clear pins' buffer was SLVT already),
the 11 gates of ECO 1's branch from the bypass gate's copy to the three port
buffers, and the 8 gates of the core reset's tree from the bypass gate to
the worst register. The stage took 53 s.

The first version of the stage ran the router's incremental mode from the
start. The swaps and the session's freeing and joining again of the held
clock gates' enables marked 33 nets as changed, the router took their wires,
and since no net was on the stage's own list the detailed router was
skipped. Extraction then had no parasitics on those nets, and the reset paths
read 278 ps. The clear-arc check at that time did not count unannotated
drivers, so it passed that database. The stage now enters incremental routing
only when it buffers, stops when a signal net has no wires, and the check
fails a session with unannotated drivers. The release run of that first
version was stopped before it reached the ECO.

Frozen figures and goals
------------------------

The goals were set before the stage's first run, from the paths that it may
touch. Sign-off's ``frozen`` and ``goals`` on this build
(``signoff run signoff/evm_top_eco2.toml --only
frozen,routing,parasitics,slack,clocks,electrical,corners,goals``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2
     - Goal
   * - ``cells_added``
     - 0
     - at most 4
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - 20
     - at most 20
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 0
     - at most 12
   * - setup slack at SS
     - +3.852 ps
     - at least +2.9 ps
   * - hold slack, worst
     - +5.307 ps
     - at least +4.3 ps

``frozen`` passes with ports, pins, pin order, outline, clock tree, placement
and logic kept, with no exception. The setup and hold figures are release
1.2's, since no path of either worst case runs through a swapped gate.

After
-----

``scripts/reset_arcs`` on the top after ECO 2:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2, SS
     - ECO 2, SS
     - Release 1.2, FF
     - ECO 2, FF
   * - ``rst_n`` to ``sel_ready``
     - 521.2 ps
     - 432.9 ps
     - 298.4 ps
     - 267.7 ps
   * - ``rst_n`` to ``fb_ready``
     - 490.3 ps
     - 407.1 ps
     - 276.6 ps
     - 249.1 ps
   * - ``rst_n`` to ``sel_resp_valid``
     - 528.2 ps
     - 433.2 ps
     - 296.7 ps
     - 265.3 ps
   * - ``reg_rst_n`` to ``reg_ack``
     - 359.2 ps
     - 359.2 ps
     - 190.2 ps
     - 190.2 ps
   * - worst register from ``rst_n``, slack against 909 ps
     - +35.6 ps
     - +75.8 ps or more
     -
     -

In ``capture`` and ``shift`` every path from either reset passes, at
+163.8 ps and +2,381.8 ps at worst.

Open and unchecked
------------------

- The hold guard of the stage judges ``func`` at SS and FF only. Sign-off's
  ``slack`` then passed in every mode.
- The clear-arc check times assertion only, as the constraints bound it.
  Release through the synchronizers is timed by sign-off as ordinary paths.
- The 20 swaps raise the top's SLVT count by 20 cells.
