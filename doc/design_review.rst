Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the requirements alone.
Each row is a case that broke the plan as it then stood, the fix now in the
specification, and the run that covers it. Bench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A select to the same slice as a feedback one cycle earlier waited
       behind the feedback's blacklist check, so it answered in 14 cycles
       and the sustained workload took 11 to 13.
     - serious
     - Selects and feedback both leave the top in cycle 1. The checked
       fresh value follows its event two cycles later on ``ev_fresh_*``.
     - ``workload`` (``select_latency_cycles``), ``latency`` (8 cycles two
       cycles behind a feedback to the same destination)
   * - R2
     - One slice input register gives one credit and a 3 to 4 cycle loop,
       so four slices take at most 1.33 events a cycle against 2.
     - serious
     - A 4-entry slice input queue and 4 credits. The 4-cycle loop is
       derived in the plan.
     - ``workload`` (``select_per_kcycle``, ``feedback_per_kcycle``)
   * - R3
     - With a threshold of 1 at one ECN feedback a cycle, an 8-entry insert
       queue overflows while about ten feedbacks are past the port, and
       notices have no back-pressure.
     - serious
     - A 16-entry queue. Every non-ack feedback reserves an entry at
       acceptance and every such event returns a notice. ``fb_ready``
       drops when no entry is free.
     - ``retire`` (every pair checked through later hits, and
       ``RETIRE_COUNT``)
   * - R4
     - A core reset after ``reg_ack`` rose made the still-high request look
       new, so the write was repeated over the defaults and a stale
       acknowledge followed.
     - serious
     - The four-phase state lives on ``reg_clk``. Requests and completions
       cross as toggles, realigned after either reset by a handshake (see
       R13).
     - ``core_reset``
   * - R5
     - ``reg_req`` synchronized straight into the core could be acted on
       within 2.7 ns while ``reg_wdata`` is still inside its 4 ns budget.
     - serious
     - Every register port input is registered on ``reg_clk`` before it
       crosses.
     - ``func`` timing of the register port, crossings check
   * - R6
     - A registered ready stayed high into the cycle in which ``rst_n``
       fell, so a transfer could complete while the logic reset.
     - minor
     - Both readies, and ``sel_resp_valid``, are forced low by the raw
       reset.
     - ``core_reset``
   * - R7
     - At one non-ack feedback a cycle every lookup slot is taken, so a
       slot written invalid after a blacklist hit was never refilled.
     - minor
     - A pending refill books a lookup slot by dropping ``fb_ready`` for
       one cycle.
     - ``refill``
   * - R8
     - BIST started with selects in flight met responses with no
       back-pressure and queued events on the SRAMs.
     - minor
     - The readies drop and BIST waits until every queue, the reorder
       buffer and the insert queue are empty.
     - ``bist``
   * - R9
     - A record acknowledged 70 ticks ago has age 6 and beats one
       acknowledged 10 ticks ago.
     - minor
     - ``STAMP_SHIFT`` resets to 10, and the wrapped age is specified and
       modelled.
     - ``stamp_wrap``
   * - R10
     - A value that its destination retired a few cycles before a
       candidate's lookup can be issued again.
     - minor
     - The specification bounds the window at 40 cycles. The reference
       model reports a candidate inside it as undecided, and no seed in use
       reaches it.
     - every run (the model's window check)
   * - R11
     - A 35 um band around a 20.33 um bank left gaps over 12 um.
     - minor
     - The band is a bank high plus 12 um of rows, with the banks against
       the spine.
     - floorplan check in CI
   * - R12
     - The cells limits are twice the estimates.
     - minor
     - No change. The limits are ceilings, and the estimates stay the
       planned size against which ``POOL_DEPTH`` is set.
     - first synthesis counts in ``runs/``
   * - R13
     - After a completed write both toggles are 1. A second write flips
       the request toggle to 0, and a core reset clears the core's copies
       to 0 before it sees the request. The register side reads the
       completion toggle falling to 0 as its answer and acknowledges a
       write that was never performed. A reset after the first write
       instead repeats it.
     - serious
     - The register side clears its toggles after either reset and raises
       a flag. The core side acts on requests only after it has seen that
       flag, and the register side sends only after the core has answered
       it. An unacknowledged request is resent once after the realignment.
     - ``core_reset`` (reset during the second of two writes)
   * - R14
     - With two free insert entries, an urgent insert took bank 0 from the
       lookup of a loss feedback already on the spine. The check slipped a
       cycle and the fresh value reached the slice after its update, so a
       retiring slot took a stale value.
     - serious
     - A lookup is never displaced. Inserts use a bank only in cycles
       without a lookup on it, and when few entries are free ``fb_ready``
       drops in alternate cycles, booked one cycle ahead, so that inserts
       get free bank cycles.
     - ``retire`` (one-bank stretch with the insert queue nearly full)
   * - R15
     - A lookup reads one word, so two pairs with one index cannot both be
       found, and the plan did not say which survives. A model of "4,096
       retired entries" would reject both.
     - minor
     - The index function is specified and the blacklist is
       direct-mapped: the later pair replaces the earlier one. Pairs of one
       index come from one slice, so the order is that of acceptance. The
       model holds the same table.
     - ``refill`` (two pairs on one index, each offered again)
   * - R16
     - With the stamp taken in the slice, an ack that waits in a queue
       across a tick boundary gets a later stamp than one that does not,
       so the outcome depends on queueing that the ports cannot see.
     - minor
     - The stamp is taken at acceptance and carried with the event
       (``ev_stamp``). A refill carries its retiring event's stamp.
     - ``stamp_wrap``, ``workload``
   * - R17
     - With one count for feedback and refill candidates, a refill taken
       between feedbacks shifts every later value by a timing that the
       ports cannot see.
     - minor
     - Refill candidates have their own count (hash source bit 1), so the
       feedback sequence depends only on acceptance order.
     - ``refill``

Outline review
--------------

The 4:1 outline (a 101.52 x 68.58 um slice with its SRAMs in one row, a
453.2 x 112.9 um top) changed the plan, so the reshaped plan was reviewed
again before it was built, by a reader with only the requirements and the
plan. The cases that broke it are below. The reader also worked the slice
fit (0.04 um spare across the SRAM row, 88 rows under it, 23.5% of the free
area used at synthesis), the pin access in the 17.3 um gaps (203 pins an
edge on 875 M4 tracks, about 280 nets a gap against 480 M3 tracks), the
slice's 130 signal pins on the south edge, the top outline (4.015:1, 51,145
um2, 11.664 um channels, 11.8 um spine), the spine hops (190 to 210 um to
slices 0 and 3, well inside half the period), the trunks (99 and 212 um),
the bump columns (one VDD and one VSS over every slice) and the drop split,
and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - Read with the top's registers at about 423 ps of insertion, the 400
       ps output budgets of the select and feedback ports leave no time
       for clock-to-output and the wire to the pin, and the inputs miss
       hold by 40 to 80 ps.
     - serious
     - No change to the design. The budgets count from the mean clock
       arrival at the registers, as the constraints write them
       (``-reference_pin``), so the insertion delay is not taken from
       them. The plan did not say so, and now does in its timing budgets.
     - sign-off ``slack`` and ``clocks`` (port budgets and port-register
       skew), every mode
   * - O2
     - The register port's tree hangs on the test clock mux, about 140 um
       from ``u_cg_top``. The balancing rounds measured only the group
       gates, so in capture the register port's flops are late by the
       mux, its wire and their own tree.
     - minor
     - The mux's clock input is taken from the root of the top's tree,
       and delay stages there bring the register port to the mean arrival
       of the top's other registers in test modes (``flow/evm_top/clock.tcl``).
     - sign-off ``clocks`` (port skew in ``capture``), ``scripts/clock_skew``
   * - O3
     - The sizes table printed 52.9% for the slice, where the figures give
       52.83%.
     - minor
     - Printed as 52.8%.
     - ``scripts/check_floorplan.tcl`` (utilization at the floorplan)
   * - O4
     - The plan gave no area for the top's own logic, so the band centre
       (107.87 x 32.2 um) looked 92% full.
     - minor
     - The table now gives the top's logic (about 3,240 um2 placed) and
       the 16,500 um2 free of macros in the centre, band rows and spine.
     - placed top (``3_place``), ``runs/index.rst``
   * - O5
     - The floorplan section gave 12 um for the channels, the spine and
       the band rows, where the table gives 11.664, 11.8 and 11.88 um.
     - minor
     - Each width is given once, in the table.
     - ``scripts/check_floorplan.tcl`` (channels at most 12 um)

Reset structure
---------------

The slices' own reset registers and the synchronizer's hold stages (plan,
"Core reset") changed the architecture after release 1.0, so that change was
reviewed again in the same way, by a reader who had only the requirements,
the plan and the specification. The reader worked each reset alone, in
mid-traffic and in both test modes, cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - With one hold stage, ``rst_n`` low from 300 to 200 ps before an edge
       clears the stages but reaches the top's far registers after that
       edge, so they are reset at two edges only, while a slice's last
       credit, response or notice arrives in the top's first cycle out of
       reset.
     - serious
     - A second hold stage drives ``core_rst_n`` and the first feeds the
       slice reset registers. The top stays in reset through edge R + 3,
       after everything a slice can send at assertion.
     - ``core_reset`` (pulses under one cycle, one and two cycles in
       mid-traffic, every response checked after the fill),
       ``scripts/reset_arcs`` (909 ps from ``rst_n`` through the clear pins
       to every register of the top)
   * - C2
     - The plan described the register port as plain toggles, which would
       repeat or lose an access across a core reset after an odd number of
       accesses.
     - minor
     - No change to the design: both sides of the port are cleared together
       by either reset, as the specification's "Resets against an access"
       requires. The plan now points to that.
     - ``core_reset`` and ``reg_reset`` (each handshake phase, an access
       in the first cycle after each reset)
   * - C3
     - The plan did not say how ``sel_ready``, ``fb_ready`` and
       ``sel_resp_valid`` fall at once behind a synchronous reset.
     - minor
     - No change to the design then: each was gated by the ``rst_n`` pin at
       the port, and the plan said so. Since ECO 1 each is gated by the core
       reset instead (E1 below).
     - ``core_reset`` (no transfer in the cycle in which ``rst_n`` falls)
   * - C4
     - A pulse on ``rst_n`` shorter than the clear of every stage may clear
       some stages and not others. A bench round with a 0.25 ns pulse
       between two rising edges also showed ``sel_ready``, ``fb_ready`` and
       ``sel_resp_valid`` high again as ``rst_n`` rose, since no edge had
       reset the registers behind their gates, so a select, a feedback and
       a stale response transferred at the next edge.
     - serious
     - Release 1.1 required ``rst_n`` low for at least one ``clk`` cycle
       and left the design as it was. ECO 1 (release 1.2) gates the three
       outputs by the core reset instead of the pin (E1 below), and the only
       width rule left is the clear pin's minimum pulse width.
     - ``runt_reset`` (ECO 1's bench)
   * - C5
     - "``core_rst_n`` reaches every register" also named the slice reset
       registers, which would put the slices a cycle later and invert the
       generator's copy of their phase.
     - minor
     - The plan lists the registers that do not take ``core_rst_n``.
     - ``latency`` (8 cycles for a select in an even cycle)

Reset pulses shorter than a cycle
---------------------------------

ECO 1 lets a reset pulse of any width that the reset registers can see, in
place of the one-cycle rule of release 1.1. Before the patch was written, the
proposed change was given to a reader with no part in it, together with the
requirements, the plan and the specification. The proposal gated the three
outputs by both the pin and ``core_rst_n``. The reader worked runt pulses on
each reset at several phases of ``clk`` and ``reg_clk``, idle, in
mid-traffic, during a fill, during each phase of a register access and in
both test modes. The runs named below are those of ECO 1's bench
(``signoff/evm_top_eco1.toml``).

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - With the pin and ``core_rst_n`` both on the gate, a pulse shorter
       than the lag from the pin to ``core_rst_n`` at the gate leaves the
       outputs high again between the pin's rise and the arrival of
       ``core_rst_n``. An edge in that window accepts a select and a
       feedback that the reset then drops, and presents an owed response.
       Taken from a leaf of the reset tree, the lag is up to a cycle.
     - serious
     - The outputs are gated by the core reset alone, with no pin term,
       so nothing opens them before the hold stages release. The gate
       takes it from the last hold stage over a branch of its own, a copy
       of the stage's bypass gate, since the tree adds about 420 ps at SS.
     - ``runt_reset`` (pulses of 0.1 to 0.9 cycle at four phases, idle and
       in traffic, a second pulse during the fill), the netlist's
       structure (``equiv`` with the patched RTL)
   * - E2
     - After a runt core reset the core side of the register port leaves
       reset within about 4.5 ns, while the ``reg_clk`` side is reset only
       at its next edge. A core side that saw the old request toggle would
       perform the last access again, after an odd number of accesses.
     - serious as read, holds in the design
     - No change to the design. The core side takes no request until the
       link flag comes back from the ``reg_clk`` side, which is raised
       only by that side's own reset, at the edge that also clears its
       toggles. The plan now describes that link.
     - ``runt_reset`` (a write in the first ``reg_clk`` cycle after each
       pulse, one outstanding across a pulse during the fill, and every
       read-write register read back against the model after each fill)
   * - E3
     - The width rule was given at the clear pins, for an edge that
       nothing states, and named only the core's synchronizer. A pulse that
       meets it at the port may clear some stages and not others.
     - minor
     - The specification gives one figure for each reset port, from the
       edges that the clear pins see in the layout, and lists every
       register with an asynchronous clear on each net. All clear pins of
       one reset hang on one net, within 1 ps of each other.
     - own timing of the clear nets (``runs/eco1.rst``)
   * - E4
     - In ``capture`` and ``shift`` the synchronizers are bypassed, so a
       runt pulse resets no register or only the ones whose tree delay
       puts the pulse across their edge.
     - minor
     - No change to the design. In ``capture`` both resets are tester
       inputs that change only in the tester's input window and stay low
       for whole cycles, and in ``shift`` both stay high. The phase ring
       has no reset: ``scan_en`` low holds it at the top's phase.
     - not covered: no run applies a reset pulse in ``capture``. The shift
       simulation holds both resets high.
   * - E5
     - "From the fall of ``rst_n``" needs a window at the edge: the outputs
       fall some time after the pin, so an edge just after the fall can
       still take a transfer.
     - minor
     - The specification gives the window: the outputs fall within
       0.44 ns of ``rst_n`` at SS, inside the 509 ps that the output budget
       leaves of a cycle, so a transfer at the first ``clk`` edge after the
       fall may still complete, and it is dropped with the other events in
       flight. ``reg_ack`` falls within 0.36 ns of ``reg_rst_n``.
     - ``runt_reset`` (every edge after the fall, in RTL without delays),
       ``scripts/reset_arcs`` (the paths through the clear pins against
       909 ps and the 400 ps budget, in every rebuild; ``runs/eco2.rst``)
   * - E6
     - The plan said that either reset clears both sides of the register
       port, while the specification kept ``reg_ack`` through a core reset.
       Neither said what a ``reg_req`` still high across a ``reg_rst_n``
       pulse does.
     - minor
     - The specification and the plan give one rule: a core reset clears
       the toggles on both sides but keeps ``reg_ack``, and ``reg_rst_n``
       clears the ``reg_clk`` side and the core side's link. A request
       still raised when ``reg_rst_n`` ends is taken as a new one.
     - ``runt_reg_reset`` (pulses of 0.1 to 0.9 ``reg_clk`` cycle at four
       phases in six stages of an access, with a requester that shares the
       port's reset). Not covered: a request held across the pulse.
