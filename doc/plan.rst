Malchow-EVM plan
================

Malchow-EVM keeps the entropy values that an Ultra Ethernet NIC uses to
spread a flow's packets over network paths. For each of 1,024 destinations it
holds a pool of ``POOL_DEPTH`` 32-bit records. The transmit scheduler asks
for a value with a select, the receive pipeline reports how a value fared
with a feedback event, and a value that collects too many ECN marks, losses
or timeouts is retired into a blacklist and replaced by a fresh one. The
block runs at 1.1 GHz (909 ps) at the SS corner of ASAP7 (0.63 V, 100 C),
with hold also signed off at FF. The behaviour at the ports is specified in
:doc:`interface`. This page is the implementation plan: how the work is
divided, the pipeline, the sizes and margins and where they come from, the
clocks, the test structures and the floorplan.

Partitioning
------------

The block is one top level, ``evm_top``, and one hardened partition,
``evm_slice``, placed four times as ``u_slice0`` to ``u_slice3``. Slice ``n``
owns the destinations whose two low bits are ``n``, and ``dest[9:2]`` is its
row address. A slice holds four single-port 256x64 SRAMs, and a row across
them is one destination's pool: record ``s`` is in SRAM ``s / 2`` at bit
``32 x (s mod 2)``. The top holds the dispatcher, the generator with its two
2048x39 blacklist banks, the register port and the test controller.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - ``evm_slice_pipe``
     - slice
     - Input queue, SRAM read, forwarding, update, merge and write-back
   * - ``evm_slice_pick``
     - slice
     - Least-recently-good choice over the forwarded row
   * - ``evm_slice_bist``
     - slice
     - March C- over the slice's four SRAMs
   * - ``evm_dispatch``
     - top
     - Port registers, steering, per-slice queues and credits, select tags
       and the reorder buffer, the time base
   * - ``evm_generator``
     - top
     - Hash, blacklist lookup and insert queue, refills, fill and the BIST
       sequence
   * - ``evm_regs``, ``evm_reg_port``
     - top
     - Register file in the core domain, four-phase handshake on
       ``reg_clk``
   * - ``evm_top_bist``
     - top
     - March C- over both blacklist banks
   * - ``evm_test_ctrl``
     - top
     - Five-phase shift ring, the five group clock gates and the test clock
       mux

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper
(``evm_sram_256x64``, ``evm_sram_2048x39``, ``evm_clock_gate``,
``evm_clock_mux``, ``evm_sync``, ``evm_reset_sync``).

Pipeline
--------

Cycle 0 is the cycle in which a port accepts an event. Every crossing between
the top and a slice is one full cycle from a top register to a slice register.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Top
     - Slice
   * - 0
     - Port input register, ``now`` sampled
     -
   * - 1
     - Steer and tag into the spine register, hash of a feedback's
       candidate
     -
   * - 2
     - Blacklist bank read and insert queue search
     - Spine wire into the slice input queue
   * - 3
     - Compare, ``{value, clean}`` into the fresh-value spine register
     - SRAM read (read cycles only)
   * - 4
     -
     - SRAM data into the row register, fresh value joins its event
   * - 5
     -
     - Forward mux, then update and merge, or the pick
   * - 6
     - Response over the spine into the top's response register
     - SRAM write from the write-back register
   * - 7
     - Reorder buffer into the port output register
     -
   * - 8
     - ``sel_resp_valid`` at the port
     -

A slice reads its SRAMs in every other cycle and writes in the cycles
between, so a read and a write-back never meet on the single port. A select
that reaches its slice in a write cycle waits one cycle and answers in 9. The
time base is aligned so that a select accepted at even ``C`` finds a read
cycle.

The next event to the same row reads two cycles after the previous one, one
cycle before that event's write lands, so it takes the row from the
write-back register. An event four or more cycles later reads the SRAM after
the write. Forwarding therefore reaches back exactly one event, and the
forward mux and the update share cycle 5.

Queues and credits
~~~~~~~~~~~~~~~~~~

A slice must take one event every two cycles. The credit loop is four
cycles: the top launches in cycle ``L``, the event is in the slice queue at
the end of ``L + 1``, the earliest pop is in ``L + 2``, ``credit_return``
is high in ``L + 3`` and the top can launch on that credit again in
``L + 4``. One credit therefore carries 0.25 events a cycle, and two carry
the required 0.5. The read phase costs up to one more cycle per event, so
the slice queue has four entries and the top starts with four credits. The
top keeps its own 4-entry queue per slice, for the cycles in which a select
and a feedback of one cycle go to one slice, and a 16-entry reorder buffer.
A select holds a tag for 8 to 10 cycles, so at one select a cycle at most
10 tags are in use.

Fresh values and the blacklist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A non-ack feedback's candidate is hashed in cycle 1, looked up in cycle 2
and compared in cycle 3, and it reaches the slice two cycles behind its
event. An event's update starts at least three cycles after it enters the
slice queue, so the value is always there in time. The hash and the index
are XOR-and-rotate networks of four to five XOR levels, well inside a
cycle.

A lookup takes one bank in cycle 2 and is never displaced. An insert takes
a bank in any cycle in which no lookup uses it. The bank is ``dest[0]``,
so in the sustained workload lookups alternate between the banks and the
other bank is free in every cycle. The insert queue holds 16 entries. Every
non-ack feedback reserves one at acceptance and frees it when its notice
arrives, about 7 cycles later without contention and up to about 23 with
full queues. At one feedback a cycle this keeps 7 to 10 entries reserved and
leaves 6 or more for pairs waiting to be written. An insert waits at most
one cycle for its bank while lookups alternate, so the queue drains up to
one pair a cycle and one feedback a cycle holds while fewer than one in
three retires, with margin for random destinations. When four or fewer
entries are free, ``fb_ready`` drops in alternate cycles, which guarantees
an insert at least every other cycle, and it drops fully when no entry can
be reserved. No notice is ever dropped.

Core reset
~~~~~~~~~~

``rst_n`` is asserted at once and released through the core's reset
synchronizer ``u_core_reset`` at the centre of the band: two synchronizer
stages and two hold stages, all with an asynchronous clear and clocked by the
top's group clock. The last hold stage drives ``core_rst_n``, which reaches
the top's registers through the buffer tree that the flow builds on it. The
exceptions are the synchronizer stages themselves, the phase ring, the
``reg_clk`` side of the register port (whose own synchronizers take
``rst_n``) and the four slice reset registers below.

The slices do not hang on that tree. The first hold stage, one cycle ahead
of ``core_rst_n``, drives only the four registers ``g_slice_reset``, one
beside each slice's ``rst_n`` pin, and the slice registers its pin once more.
The long run from the centre of the strip to the slices at its ends is
therefore a full cycle between two registers of the top, and the hop into a
slice is a few microns. In the first layout the slices took ``core_rst_n``
itself, and that net, 550 ps of tree at SS, missed flat timing into the
slices by 9.9 ps behind a 194 ps edge at their pins.

Take edge 0 as the first ``clk`` edge at which the top's registers are out
of reset. The slice's reset register at the top rises at edge -1, the
slice's own register at edge 0, and the slice's registers run from edge 1.
Every slice therefore leaves reset one cycle after the top's registers, all
four in the same cycle, as in the first layout, and the generator's copy of
the slices' read and write phase needs no change. The first fill write is
injected in cycle 0, is in the port stage at edge 1 and on the spine at edge
2, and reaches a slice's input queue at edge 3, two cycles after the slice
is out of reset.

At assertion the slices lag. Take edge R0 as the first edge after ``rst_n``
falls and R as the first at which the first stage samples 1 again. Both the
tree and the run to the slice reset registers are timed within a cycle of
``rst_n`` (the SDC's 909 ps from the pin, through the clear pins of the
synchronizer, by ``scripts/reset_arcs``, since sign-off times no arc through
a clear pin), so the top's registers and the slice reset registers are first
reset at R0 or R0 + 1. A slice's registers
follow two edges later, at R0 + 3 at the latest, so a slice can still send
a response, a notice or a credit at edge R0 + 2. The top's registers stay in
reset through edge R + 3, which is never earlier than R0 + 3, so everything
a slice sends then arrives while the top is in reset and is dropped with the
rest, and the top is reset at three edges at least. With only the two
synchronizer stages, a pulse just before an edge would reset the top's far
registers at two edges only, and a stale credit or response from a slice
could arrive in the top's first cycle out of reset.

A pulse on ``rst_n`` clears all four stages at once, whatever its width,
as long as it meets the minimum pulse width of their clear pins, and all of
them hang on one net. The stages then hold the core in reset for at least
three edges after the pin rises, so even a pulse that falls and rises
between two edges resets every register of the core, as a long one does.
The specification gives the width rule at the pins.

``sel_ready``, ``fb_ready`` and ``sel_resp_valid`` are gated by
``core_rst_n``, so they fall with the clear of the hold stages, ahead of
the synchronous reset behind them, and stay low until the stages release.
The gate takes ``core_rst_n`` from the last hold stage over a branch of its
own, a copy of the stage's bypass gate, not from a leaf of the tree, whose
insertion (about 420 ps at SS) would put the outputs past their budget.
Release 1.0 and 1.1 gated the three outputs by the ``rst_n`` pin instead.
That closed them a little sooner, but a pulse that ended between two edges
opened them again before any edge had reset the registers behind them, and
a select, a feedback and a stale response transferred at the next edge.
ECO 1 changed the gate. Gating by both the pin and ``core_rst_n`` would not
serve either, because a pulse shorter than the lag of ``core_rst_n`` behind
the pin would open the outputs in between.

The register port is cleared on both sides by either reset, and the two
sides meet again in a link handshake before any request crosses. Either
reset clears the toggles on its own side and the ``reg_clk`` side raises
``cleared_q``, which it does only at a ``reg_clk`` edge of its own reset,
the same edge that clears its request toggle. The core side takes no
request until ``cleared_q`` has crossed and set ``linked_q``, one cycle
after the crossing, so a request toggle left over from before the reset is
never taken. A runt core reset ends on the core side within about five
``clk`` cycles, long before the ``reg_clk`` side's next edge, and the link
keeps the core side waiting until then. ``reg_ack`` is kept through a core
reset, as the specification's "Resets against an access" requires.

In ``capture`` and ``shift`` the synchronizer is bypassed: ``core_rst_n`` and
the input of the four slice reset registers both follow ``rst_n``, which the
tester holds. The slice reset registers are scan flops on the top's chains
like any other top register. In ``capture`` each takes ``rst_n`` and resets
its slice one cycle later, and in ``shift`` its output follows the chain,
which the slice's own reset register, itself on a slice chain, ignores while
``scan_en`` is high. The four synchronizer stages are not scan flops, since
they have an asynchronous clear. Leaving test mode resets nothing, so a core
reset must follow it. In test modes both resets are the tester's: in
``capture`` they change only in the tester's input window and stay low for
whole cycles, and in ``shift`` both stay high. The phase ring has no reset,
since ``scan_en`` low holds it at the top's phase.

Reset, fill and BIST
~~~~~~~~~~~~~~~~~~~~

After a core reset the generator clears both banks, 2,048 cycles with the
banks in parallel, while it sends one fill write a cycle for every record.
The fill takes 1,024 x ``POOL_DEPTH`` cycles, 8,192 for a depth of 8, plus
the pipeline. BIST is a march C- of 10 operations a word: 2,560 cycles for
the slices' SRAMs and 20,480 for the banks, all in parallel, followed by the
fill. From an idle block both readies stay low for 28,701 cycles (26.1 us):
8 to drain, 20,482 for the march and 8,211 for the fill. After a core reset
the first ``clk`` edge that samples both readies high is the 8,214th rising
edge after ``rst_n`` rises.

Sizes and margins
-----------------

The sizes below follow from the first synthesis (``make synth``) and the
floorplan reports of the same run, ``2_floorplan.rpt`` at each level.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Slice cells
     - synthesized, scan flops swapped in, at ``POOL_DEPTH`` 8
     - 6,088 cells, 840 um2
   * - Slice SRAMs
     - four ``fakeram_256x64`` of 16.72 x 42.0 um
     - 2,809 um2
   * - Slice core
     - (840 + 2,809) / 0.53
     - 6,885 um2
   * - Slice height
     - chosen so that the top comes out 4:1 (below), 254 rows of 0.27 um
       with the SRAM row flush with the core's north edge
     - 68.58 um
   * - Slice width
     - 6,885 um2 over the 68.04 um core height, rounded up to 0.432 um
     - 101.52 um
   * - Slice outline
     - 101.52 x 68.58 um, standard cells and SRAMs at 52.8% of the core
     - 6,962 um2
   * - Channels
     - the largest multiple of 0.432 um (site and M5 track) under 12 um
     - 11.664 um
   * - Top width
     - four slices, three channels, two 6.048 um edge margins
     - 453.168 um
   * - Top height
     - 11.88 um of rows, a bank's depth (20.33 um), the 11.8 um spine, a
       slice and its edge row
     - 112.86 um
   * - Top aspect
     - 453.168 / 112.86
     - 4.02
   * - Band centre
     - 453.168 - 2 x 6.048 - 2 x 166.6 (bank length)
     - 107.87 um
   * - Top logic
     - 3,540 flops and their logic, about 3,240 um2 as placed in the first
       layout, in the band centre, the band rows and the spine
     - 16,500 um2 free of macros, about 20% used

The slice's area is fixed by its cells and utilization, but its aspect is
free, and the top's aspect follows from it. With the margins above, the top
is 4 x slice width + 47.088 um wide and slice height + 44.28 um high, so a
4:1 top needs a slice width of about its height + 32.5 um. Together with
the slice core of 6,885 um2 this gives a slice core about 68 um high, and we
take 68.04 um (252 rows) plus a free row at each edge. The top then comes out
at 453.2 x 112.9 um, 4.02:1, or 51,145 um2. A height of 68.58 um still holds
a 42 um SRAM row with about 24 um of logic rows below it.

The chain plan starts from the flop counts of the same run: 926 scan flops a
slice and 3,540 at the top, 7,244 in all, which at most 24 chains spread at
302 a chain. A slice's chains must stay inside it, so each slice takes three
chains of 308 or 309 flops. The top's 3,540 flops in 11 chains give 321 or
322, and the longest chain is 4.5% above the shortest, inside the 10%
balance. That uses 23 chains and leaves one spare port.

Clocks and modes
----------------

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
     - ``clk`` 909 ps on every group, launch-on-capture
   * - ``shift``
     - 1
     - 1
     - ``clk`` 909 ps to the ring, each group at 4,545 ps

The root of ``clk`` feeds five clock gates at the centre of the band,
``u_cg_top`` for the top's registers and ``u_cg_slice0`` to ``u_cg_slice3``
for the slices. In ``func`` and ``capture`` all five are open. In ``shift``
the ring opens one gate per core cycle in the order top, slice 0 to slice 3,
so each group shifts at 220 MHz and only one group switches at a time. The
ring is held at the top's phase while ``scan_en`` is low. The shift SDC puts
the generated clocks ``shift_top`` and ``shift_slice0`` to ``shift_slice3``
on the gate outputs. In test modes the ``reg_clk`` domain takes the top
group's clock through a test clock mux.

The two functional clocks are asynchronous. Every register port input is
registered on ``reg_clk`` before it crosses, requests and completions cross
as toggles through two-stage synchronizers, and address, data and read data
cross as held values qualified by those toggles.

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters at the south centre, right under the five group gates and the
phase ring, and one ``BUFx12f`` at the pin drives all ten. From there each
gate starts its own branch, and no tree is built across the gates, because
the tool's own balancing across them stacked about 200 delay buffers on the
root (3 ns of latency) in a trial run.

* ``u_cg_top`` feeds the tree of the top's own registers and the two banks,
  built by the tool on that net alone.
* The register port's tree hangs on the test clock mux, whose ``reg_clk``
  input serves ``func``. Its clock input for the test modes is taken from a
  strong buffer at the output of ``u_cg_top``, ahead of the top's tree, so
  that the long wire to the west end stays off the tree's root.
* ``u_cg_slice0`` to ``u_cg_slice3`` each drive a trunk of four ``BUFx12f``
  stages, evenly spaced along a path that runs north through the band centre,
  along the middle of the spine and up to the slice's ``clk`` pin. Each slice
  builds its own tree from that pin.

A slice's flops see their trunk's arrival at the ``clk`` pin plus the
slice's insertion delay, which the slice's timing view gives (about 183 ps at
SS on the 4:1 outline). After the trees are built, the flow measures both
sides and adds ``BUFx4f`` delay stages at the output of whichever gate is
early, in two rounds. It then measures the register port's flops through the
test clock mux against the mean of the top's other registers, and adds delay
stages on the mux's test input until they match. ``4_cts_balance.rpt`` gives
the arrivals of each build, and the skew across the hierarchy is measured
flat on both levels' netlists and parasitics by ``scripts/clock_skew``.

That balance rests on estimated wires. Once routed, the long trunk and branch
wires came out faster than their estimate and the leaf nets slower, so the
slices arrived 10 to 40 ps and the register port 50 ps ahead of the top's
registers, and the tool's own small tree for the banks left bank 0 100 ps
early. The first session of the top's ECO (``flow/evm_top/clock_eco.tcl``)
therefore measures every group again on the extracted wires and adds delay
where a group is early: at a slice gate's output, at the test clock mux, and
at the input of the buffer that drives a bank's clock pin, so that the long
wire to the pin keeps its route. A bank's clock is set where the worst setup
slack into it and out of it are equal. Stages are counted one at a time on
estimated wires, because a stage at a gate also takes the gate's long output
wire off the gate, and ``5_eco_clock_trim.rpt`` gives the figures.

Timing budgets
~~~~~~~~~~~~~~

Every spine hop is one cycle between a top register and a slice register,
split as half the period on each side of the slice boundary. The slice
budgets 50% of the period on its ports, which leaves the top's side of the
hop the other half for its register's clock-to-output, the spine wire and
its repeaters. Port budgets at the top are the specification's (select 360
ps in and 400 out, feedback 410 in and 400 out, register port 4 ns, scan 40%
of the shift period), and they count from the mean clock arrival at the
registers, so the top's insertion delay does not come out of them, with setup uncertainty of 30 ps, hold uncertainty of
8 ps and 5% derates, 10% on the SRAMs, whose Liberty is a typical-only view.
Figures that rest on the SRAMs' timing are therefore estimates.

Input edges at the slice boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice is closed and timed for a given edge at each input, and the top
must deliver no slower one, or the top's sign-off, which reads the slice
through its timing views, does not show what the slice would do. Release 1.0
closed the slice with a ``BUFx2`` at every input (edges of 29 ps at most),
while its views priced every input at an ideal edge with no limit, and the
routed top delivered over 40 ps at 175 of the slices' inputs and up to
472 ps.

The budget comes from the top's floorplan. Every signal pin of a slice is on
its south edge, right above the 11.8 um spine channel, so the top can put the
last repeater of every slice input in the spine under its pin, with at most
about 25 um of wire to the pin (the channel's height and as much again along
it). With the wire at 0.19 fF/um and the slice's input pin at 0.6 fF, the
kit's Liberty gives these edges at SS (FF in parentheses):

.. list-table::
   :header-rows: 1

   * - Driver
     - 12 um
     - 25 um
     - 50 um
     - 100 um
   * - ``BUFx2``
     - 27 ps (12)
     - 43 ps (19)
     - 76 ps (33)
     - 143 ps (61)
   * - ``BUFx4``
     - 21 ps (10)
     - 30 ps (14)
     - 46 ps (21)
     - 78 ps (35)
   * - ``BUFx8``
     - 16 ps (8)
     - 20 ps (10)
     - 29 ps (14)
     - 45 ps (21)

The budget is 60 ps at SS, twice the edge of a ``BUFx4`` over the 25 um, so
the top can meet it from anywhere within about 75 um of the pin with a
``BUFx4`` and 35 um with a ``BUFx2``. At FF the same repeaters give less than
half, about 27 ps at that distance, so the limit binds at SS alone. For hold
the fastest edge counts, a strong repeater right at the pin, about 5 ps at FF.

The slice's mode constraints keep the specification's ``BUFx2`` as the
driver of every input and add 7 fF of load outside the pin for setup, which
stands for about 35 um of the top's wire. That gives 55 to 66 ps at the
slice's inputs at SS (28 ps at FF), and for hold, with no outside load, 10
ps at SS and 5 ps at FF, so the slice's internal paths and its hold are
closed for both ends of the budget. Its views are written with edges of 60
ps for setup and 5 ps for hold
(``constraints/evm_slice.model.sdc``) and carry ``max_transition : 60`` on
every data input, which ``flow/lib/abstract.tcl`` adds, since the tool's
model writer gives none. The top's repairs read that limit from the views in
placement, after the tree, after global routing and in the ECO, so repeaters
are chosen with timing. The slices' clocks are held by the clock slew limit
instead.

Test
----

Every flop except the five ring flops and the synchronizer stages is a scan
flop with a synchronous reset, since ASAP7 scan flops have no asynchronous
reset. Chains never leave their group (the top or one slice), and slice
chains are stitched inside the slice. In test mode the reset synchronizers
are bypassed, and the SRAM wrappers hold chip enable low. Capture is
launch-on-capture at the core clock with a slow scan enable. The shift
simulation passes a 0011 pattern of chain length plus four through every
chain, as in "CPU Design Project: Test Generation", section 2.2, so every
scan flop sees both values and both transitions.

The BIST of every SRAM runs in functional mode from the register port and
reports one pass bit per SRAM.

Floorplan
---------

The top is a 4:1 strip between the transmit scheduler to the north and the
receive pipeline to the south. The four slices stand in a row along the
north edge, one channel apart. Below them runs the spine channel, which
carries every slice's event, fresh-value, response, notice and credit wires.
Below the spine lies the band: a blacklist bank high (the 2048x39 lying
east-west) plus a channel's width of rows. The widths are those of the
table in the sizes and margins. Both banks lie at the band's
two ends against the spine, with their pins facing it. The dispatcher, the
generator and the clock gates sit between them at the centre, and the
register port logic at the west end.

.. code-block:: text

    north: select port, down the channel between slice 1 and slice 2
    +--------+  +--------+  +--------+  +--------+
    | slice0 |  | slice1 |  | slice2 |  | slice3 |
    +--------+  +--------+  +--------+  +--------+
    ============================ spine ============================
    west: reg port  [ bank 0 ]  dispatch/generator  [ bank 1 ]
    and scan        south: feedback port, clk and rst_n at the centre

A slice holds its four SRAMs in one row along its north edge. The fakeram
pins are all on one 42 um edge of the macro, so the SRAMs stand in two
facing pairs: SRAM 0 is mirrored at the west edge and SRAM 1 faces it across
a 17.3 um gap, and SRAMs 2 and 3 repeat the pair to the east, with SRAMs 1
and 2 back to back at the centre. Each gap holds the read data, write data
and address logic of the two SRAMs whose pins face it, and the rest of the
pipeline, the pick and the BIST fill the 24 um of rows below the SRAMs. Every
signal pin is on the south edge on M5, facing the spine. Signals reach M6 in
a slice and M7 at the top.

.. code-block:: text

    +-------+------+-------+-------+------+-------+
    | SRAM0 | gap  | SRAM1 | SRAM2 | gap  | SRAM3 |  42.0 um
    |  (MY) |17.3um|  (R0) |  (MY) |17.3um|  (R0) |
    +-------+------+-------+-------+------+-------+
    |   queue, forward and update, pick, BIST     |  24 um of rows
    +---------------------------------------------+
     south: every signal pin on M5

The wider band leaves 108 um between the banks at the top, and the top's own
logic is placed there from its data flow. The dispatcher takes the select
port from the north, down the channel between slices 1 and 2, and the
feedback port from the south centre, and it drives all four slices over the
spine, so it sits at the centre of the band under the spine. The generator
reads both banks, whose read data ends face the centre, and hands its
checked value to the spine register, so it sits between the banks on either
side of the dispatcher. The blacklist BIST compares both banks' read data and
sits with the generator. The clock gates and the phase ring are at the
south centre, next to ``clk``, and the register port and register file are
at the west end under bank 0, next to their pins on the west edge. The flow
places all of them by connectivity, and the register port's pins on the
west edge hold it at the west end.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

A slice has M1 and M2 rails, M3, M5 and M6 straps, and its power pins are
the M6 straps. The top adds M7 straps over the whole die, then M8 across and
M9 under the bumps. Package bumps stand at 50 um pitch in two rows of nine
columns, and the columns alternate VDD and VSS, starting with VDD at x 26.6
um. Each slice has one VDD and one VSS column over it (slice 0 at x 26.6 and
76.6 um, slice 3 at 376.6 and 426.6 um), and the fifth VDD column stands in
the channel between slices 1 and 2. With eight columns the counts were equal,
but each end slice was 95 um from its far net's nearest column, and the
drop of the routed top was 3.8% on VDD and 9.0% on VSS.

M8 and M9 carry only the supply, so both use the widest straps that the deck
allows, 2 um at 1 um spacing. M8 alternates VDD and VSS every 3 um and carries
the current across to the columns, and three M9 straps under each 16 um pad
carry it along the column to the bump. M7 pairs every 5.4 um join M8 to the
top's own grid and to the slices' M6 pins.

The top's M5 and M6 straps stop at a halo around each slice. Its south side
is one row shorter than the 1.08 um keep-out of the rows, so that the straps
still reach the rail on top of the last row under a slice. With the full
halo that rail, a VSS rail, was fed only along M1 and M2 from the channels,
and it dropped 45 mV (6.4%) under slice 1 while VDD passed.

The limit of 3% static drop at 1.25 times peak is 2.4% at peak, split as
1.9% at the top and 0.5% in a slice, since the two drops add. Peak is the
sustained workload in ``func`` with retirements, and random data in
``shift``. For the drop, a 256x64 SRAM counts 3 mW and a 2048x39 bank 5 mW
at one access a cycle.

RTL freeze
----------

The RTL is frozen at commit 6e510ae, after the first routed pass of both
levels. Its last change registered the blacklist BIST compare, which the
placed top had missed by 8.3 ps. During closure an RTL change needs a reason
from a report, a review or a failing test. It goes into ``rtl/`` with that
reason in its commit and in the run record. Patches in ``eco/`` are only for
a change asked for as an ECO on a released design, which ``make`` applies to
a copy of the frozen sources.
