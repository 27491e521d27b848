Malchow-EVM interface
=====================

Malchow-EVM keeps the entropy values that a NIC uses to spread one flow's
packets over network paths. The transmit scheduler asks for a value with a
select, the receive pipeline reports how a value fared with a feedback event,
and a register port on its own clock sets thresholds and runs the memory
self-test. This page specifies what is seen at the ports and registers of
``evm_top``, exactly enough to build a reference model and a testbench from
it. The hardened partition ``evm_slice`` and its ports are specified at the
end, for integration.

Ports
-----

Every input is sampled and every registered output changes on the rising edge
of its clock. A transfer on a valid/ready port happens in a cycle in which
both valid and ready are high at the rising edge that ends it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Assertion acts at once, release is
       synchronized inside. A pulse of any width from 70 ps up is a full
       reset (see `Reset pulses`_). The core then stays in reset for at
       least three cycles, and its release takes four rising edges of
       ``clk`` after ``rst_n`` rises.
   * - ``sel_valid``
     - in
     - 1
     - ``clk``
     - Select request
   * - ``sel_dest``
     - in
     - 10
     - ``clk``
     - Destination of the select
   * - ``sel_ready``
     - out
     - 1
     - ``clk``
     - Select accepted when high. Registered, independent of ``sel_dest``
       and ``sel_valid``, and forced low while ``rst_n`` is low.
   * - ``sel_resp_valid``
     - out
     - 1
     - ``clk``
     - One cycle per accepted select, in acceptance order, with no
       back-pressure. Forced low while ``rst_n`` is low.
   * - ``sel_resp_value``
     - out
     - 16
     - ``clk``
     - Entropy value of the chosen record
   * - ``sel_resp_slot``
     - out
     - 3
     - ``clk``
     - Slot of the chosen record
   * - ``fb_valid``
     - in
     - 1
     - ``clk``
     - Feedback event
   * - ``fb_dest``
     - in
     - 10
     - ``clk``
     - Destination
   * - ``fb_slot``
     - in
     - 3
     - ``clk``
     - Slot that the value came from
   * - ``fb_kind``
     - in
     - 2
     - ``clk``
     - 0 ack, 1 ECN, 2 loss, 3 timeout
   * - ``fb_ready``
     - out
     - 1
     - ``clk``
     - Feedback accepted when high. Registered, independent of the
       feedback's fields, and forced low while ``rst_n`` is low.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low. A pulse of any width from 80 ps
       up is a full reset of the port (see `Reset pulses`_).
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Four-phase request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Register number
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Four-phase acknowledge, registered
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - Shift enable, only used when ``test_mode`` is 1
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - ``clk``
     - One bit per scan chain
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - ``clk``
     - One bit per scan chain

``SCAN_CHAINS`` and ``POOL_DEPTH`` are constants of the package ``evm_pkg``.
A testbench holds ``test_mode``, ``scan_en`` and ``scan_in`` at 0 in
functional operation.

Records
-------

Every destination has ``POOL_DEPTH`` records, slots 0 to ``POOL_DEPTH`` - 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Entropy value
   * - 18:16
     - ECN count
   * - 21:19
     - Loss count
   * - 24:22
     - Timeout count
   * - 30:25
     - Last-good stamp
   * - 31
     - Valid

Counts saturate at 7. Slots of ``POOL_DEPTH`` and above do not exist. A
feedback that names one is treated as a feedback to an invalid slot.

Time base
---------

The block keeps a cycle count ``C`` of 21 bits that is 0 in the first cycle
in which ``sel_ready`` can be high after a fill (see `Reset and fill`_) and
then advances every ``clk`` cycle, wrapping at 2^21. The current stamp is
``now = (C >> STAMP_SHIFT) mod 64``. Every event takes ``now`` of the cycle
in which it is accepted. Ages are taken modulo 64:
``age = (now - stamp) mod 64``.

Events
------

A select or feedback takes effect, as far as the outputs can tell, in the
order of acceptance. A select and a feedback accepted in the same cycle take
effect feedback first, whether or not they name one destination.

Select
   Changes nothing. Of the valid records of the destination it returns the
   value and slot of the one with the largest age, and the lowest slot among
   equal ages. If no record is valid, it returns the record with the largest
   age among all slots, again the lowest slot on a tie.

Ack (kind 0)
   If the slot is valid, sets its stamp to ``now``. Nothing else changes.

ECN, loss or timeout (kinds 1, 2, 3)
   If the slot is valid, adds one to the count of that kind. The record is
   then retired if its ECN count is at least ``ECN_THRESHOLD``, its loss
   count at least ``LOSS_THRESHOLD`` or its timeout count at least
   ``TIMEOUT_THRESHOLD``, where a threshold of 0 never retires. Retiring
   inserts the pair (destination, old value) into the blacklist and writes
   the slot with the event's fresh value (see `Fresh values`_), counts 0,
   stamp ``now`` and valid set. If the fresh value was found in the
   blacklist, the slot is written with the fresh value, counts 0, stamp
   ``now`` and valid clear, and a refill follows.

Feedback to an invalid slot
   A feedback of any kind to a slot whose valid bit is clear, or to a slot
   of ``POOL_DEPTH`` or above, changes no record and adds one to
   ``INVALID_COUNT``. A feedback of kind 1 to 3 still draws its candidate,
   which advances the event count and counts in ``HIT_COUNT`` if found.

Fresh values
------------

Every accepted ECN, loss or timeout feedback draws one candidate value,
whether or not the record retires. Candidates come from one hash:

.. code-block:: systemverilog

   function automatic logic [31:0] rotl(logic [31:0] x, int n);
     return (x << n) | (x >> (32 - n));
   endfunction

   function automatic logic [15:0] evm_hash(logic [9:0] dest, logic [31:0] seed,
                                            logic source, logic [20:0] count);
     logic [31:0] a, b, c;
     a = seed ^ {source, count, dest};
     b = a ^ rotl(a, 7) ^ rotl(a, 19);
     c = b ^ rotl(b, 11) ^ rotl(b, 26);
     return c[31:16] ^ c[15:0];
   endfunction

``seed`` is the ``SEED`` register. Two counts of 21 bits are kept, and each
advances by one for every candidate that it numbers.

* The event count (``source`` 0) numbers fill values and feedback
  candidates. A fill sets it to 0 and uses counts 0 to
  1024 x ``POOL_DEPTH`` - 1. After the fill, the n-th ECN, loss or timeout
  feedback accepted (n from 0) uses count 1024 x ``POOL_DEPTH`` + n. Two
  feedbacks are never accepted in one cycle, so the order is that of
  acceptance.
* The refill count (``source`` 1) numbers refill candidates. A fill sets it
  to 0. Each refill draws one candidate per lookup until one is clean.
  Refills of one slice are served in the acceptance order of their retiring
  feedbacks. The order between slices is free.

A candidate is clean when the blacklist does not hold the pair
(destination, candidate).

Blacklist
---------

The blacklist holds 4,096 pairs in two banks of 2,048 words and is
direct-mapped. A pair (``d``, ``v``) lives only at its index:

.. code-block:: systemverilog

   bank      = d[0];
   word[10]  = d[1];
   word[9:0] = v[9:0] ^ {d[5:2], v[15:10]} ^ {6'b0, d[9:6]};

A pair inserted at an index replaces the pair that was there, which can then
be issued again. Pairs of one index always come from one slice, whose
retirements are inserted in the order of their events' acceptance, so the
surviving pair is the last one retired. A candidate is never checked
against the pair that its own event retires, so a slot can be written
again, valid, with the value it retired.

A candidate is checked against the blacklist as it stands when its lookup
reads the bank, including retirements still queued for insertion. A
retirement notice reaches the blacklist a few cycles after its event is
processed, so a pair that was retired by an event accepted less than 40
cycles before the candidate's feedback may or may not be seen. A pair
retired by an event accepted 40 or more cycles earlier is always seen. The
reference model reports a candidate that falls inside this window as
undecided, and the bench treats that as an error of the stimulus, which its
seeds avoid.

Refills
-------

A slot that was written invalid because its fresh value was not clean is
refilled by the block itself: the generator draws refill candidates until one
is clean, then writes the slot with that value, counts 0, valid set, and the
stamp of the retiring event. Between the retirement and the refill the slot
is invalid. A refill lands no earlier than 10 cycles after the acceptance
of the retiring feedback, since its candidate is drawn only once the
retirement notice reaches the top. It lands within 60 cycles of the
acceptance of its retiring feedback, plus 16 cycles for each lookup of the
refills served ahead of it, and 16 more for each further lookup of its own.
A feedback accepted for the slot in between is a feedback to an invalid
slot. A select in between does not see the slot.

Ready and throughput
--------------------

``sel_ready`` and ``fb_ready`` are low during a core reset, during a fill and
during BIST. Both readies fall while the queues of any slice are full, and
``sel_ready`` also while the reorder buffer is full. ``fb_ready`` also
falls for one cycle for each refill lookup, and while the insert queue has
no entry to reserve, and it can fall in alternate cycles while few entries
are free.

With selects and feedback spread evenly over the four slices (select to
slice ``t mod 4`` and feedback to slice ``(t + 2) mod 4`` in cycle ``t``,
slice = ``dest[1:0]``), both ports accept one event per cycle, provided fewer
than one feedback in three retires a record.

Select latency
--------------

``sel_resp_valid`` for a select accepted in cycle ``C = k`` comes in cycle
``k + 8`` when ``k`` is even and ``k + 9`` when it is odd, if the select's
slice has no other event in progress. A select accepted two cycles after a
feedback to the same slice, with ``k`` even, still answers in 8 cycles. In
the sustained workload of the previous section no select waits longer than
10 cycles. Under contention a select waits behind at most four events in
the top's queue for its slice and four in the slice's own queue, and the
slice takes one every two cycles, so ``sel_resp_valid`` comes by cycle
``k + 25``, later only by two cycles for each refill or fill write that
enters the slice ahead of it.

Reset and fill
--------------

A core reset (``rst_n`` low) returns every register to its default, drops
every event in flight and every response still owed, and forces
``sel_ready``, ``fb_ready`` and ``sel_resp_valid`` low at once, without
waiting for a ``clk`` edge. When ``rst_n`` rises, the block clears the
blacklist and fills every record. The
fill writes slot ``s`` of destination ``d`` with value
``evm_hash(d, SEED, 0, 1024 x s + d)``, counts 0, stamp 0 and valid set,
then sets ``C`` to 0 and raises both readies. With ``POOL_DEPTH`` 8, the
first ``clk`` edge that samples both readies high is the 8,214th rising edge
after ``rst_n`` rises.

A fill also follows each BIST run, and a write of 1 to ``CONTROL.FILL``.
Both first drop both readies in the same cycle and wait until no event,
response or notice is in flight. Each fill uses the ``SEED`` value of its
start and restarts both candidate counts.

A register port reset (``reg_rst_n`` low) affects only the register port.
It drops ``reg_ack``, and a request in progress is forgotten by the port.
If the request had already reached the core it is still performed. No
request is acknowledged while the port is in reset, which lasts until the
second ``reg_clk`` edge after ``reg_rst_n`` rises. A ``reg_req`` that is
still high then is taken as a new request, so an access that had reached
the core before the reset is performed once more.

Reset pulses
------------

A low pulse on either reset pin is a full reset of its domain, whatever its
width, from the minimum below up. The pulse needs no ``clk`` or ``reg_clk``
edge: every register with an asynchronous clear on the pin is cleared by the
pulse itself and then holds its domain in reset for the edges that the
synchronous registers need. From the fall of ``rst_n`` no select or feedback
is accepted and no response is presented until the fill that follows has
ended, and from the fall of ``reg_rst_n`` no ``reg_ack`` rises until the
port is out of reset and a request has been raised.

The only width rule is the kit's minimum pulse width on the clear pin of
those registers (``RESETN`` of ``DFFASRHQNx1``), at SS for the edge that
the pins see in the layout, with room for the two input buffers between pin
and clear pins. Their rise and fall delays differ by less than 1 ps, but
with the 5% derate a pulse can lose up to 10 ps on ``rst_n`` (102 ps of
buffers) and 6 ps on ``reg_rst_n`` (54 ps).

.. list-table::
   :header-rows: 1

   * - Pin
     - Registers cleared
     - Edge at the clear pins (SS)
     - Minimum pulse width (SS)
     - Rule
   * - ``rst_n``
     - 10: the core's reset synchronizer, the ``reg_clk`` side's
       synchronizer of ``rst_n``, and the core side's request and link
       synchronizers
     - 48 ps
     - 56 ps
     - at least 70 ps
   * - ``reg_rst_n``
     - 4: the register port's synchronizers on both sides
     - 68 ps
     - 72 ps
     - at least 80 ps

Outputs fall a short time after the pin. ``sel_ready``, ``fb_ready`` and
``sel_resp_valid`` are low at the pins within 0.44 ns of the fall of
``rst_n`` at SS (0.27 ns at FF), inside the 509 ps that the 400 ps output
budget leaves of one ``clk`` cycle, and ``reg_ack`` within 0.36 ns of the
fall of ``reg_rst_n``. A transfer at the first ``clk`` edge after the fall
of ``rst_n`` may therefore still complete, and it is then dropped with the
other events in flight. No transfer completes at any later edge.

In ``capture`` and ``shift`` the synchronizers are bypassed and the resets
act as synchronous inputs. There both pins are the tester's: in ``capture``
they change only in the tester's input window and stay low for whole
cycles, and in ``shift`` both stay high. The rule above is for ``func``.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The requester sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and
holds them until ``reg_ack`` rises. The block raises ``reg_ack`` once the
access is done and, for a read, presents ``reg_rdata`` with it. The
requester then lowers ``reg_req``, the block lowers ``reg_ack``, and the next
request may start once ``reg_ack`` is low. Outside a core reset, ``reg_ack``
rises within 7 ``reg_clk`` edges of the edge that first samples ``reg_req``
high: one edge registers the request, two accept and send it across, the
core answers within one ``reg_clk`` period, and the completion takes two
synchronizer stages, one more edge if it just misses the first, and one edge
to raise ``reg_ack``. It falls within 3 edges of the edge that first samples
``reg_req`` low.

Resets against an access:

* A core reset while a request is outstanding and not yet acknowledged holds
  it. The request is performed exactly once after the core reset and its
  fill have started, and then acknowledged. Its write lands on the default
  registers.
* A core reset after ``reg_ack`` has risen does not repeat the access, and
  ``reg_ack`` stays high until ``reg_req`` falls.
* A new request raised while the core is in reset waits, with no
  acknowledge, until the core reset has ended.
* A request raised in the first ``reg_clk`` cycle after either reset ends is
  performed and acknowledged normally.

In test mode (``test_mode`` 1) the port is clocked from ``clk`` instead of
``reg_clk``, and both resets act on it without synchronizers, so in capture an
access completes as above on ``clk`` edges. In shift the port's clock pulses on
the first ``clk`` edge after ``scan_en`` rises and on every fifth edge after
that, and ``reg_ack`` and ``reg_rdata`` change on no other edge.

Registers
---------

Addresses are register numbers. Unlisted addresses read 0 and ignore writes,
and writes to read-only registers are ignored. Bits outside a listed field
read 0 and ignore writes. The register file is in the core domain, so a core
reset returns it to the defaults below. FILL and BIST change no register,
and the counters keep counting.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4556_4D01
     - Block identifier and version
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``FILL``: write 1 to clear the blacklist and refill every
       record. Reads 0.
   * - 0x02
     - ``STATUS``
     - RO
     - see text
     - Bit 0 fill busy, bit 1 BIST busy, bit 2 waiting for the block to
       drain, bits 7:4 ``POOL_DEPTH``
   * - 0x03
     - ``SEED``
     - RW
     - 0x9E37_79B9
     - Hash seed
   * - 0x04
     - ``ECN_THRESHOLD``
     - RW
     - 4
     - Bits 2:0
   * - 0x05
     - ``LOSS_THRESHOLD``
     - RW
     - 2
     - Bits 2:0
   * - 0x06
     - ``TIMEOUT_THRESHOLD``
     - RW
     - 1
     - Bits 2:0
   * - 0x07
     - ``STAMP_SHIFT``
     - RW
     - 10
     - Bits 3:0
   * - 0x08
     - ``BIST_CONTROL``
     - RW
     - 0
     - Bit 0 ``START``: write 1 to run BIST. Reads 0.
   * - 0x09
     - ``BIST_STATUS``
     - RO
     - 0
     - Bits 17:0 pass, one per SRAM, bit 31 done, bit 30 busy
   * - 0x0A
     - ``SELECT_COUNT``
     - RO
     - 0
     - Selects accepted, wrapping at 2^32
   * - 0x0B
     - ``FEEDBACK_COUNT``
     - RO
     - 0
     - Feedback events accepted
   * - 0x0C
     - ``RETIRE_COUNT``
     - RO
     - 0
     - Records retired
   * - 0x0D
     - ``INVALID_COUNT``
     - RO
     - 0
     - Feedback events to an invalid slot
   * - 0x0E
     - ``HIT_COUNT``
     - RO
     - 0
     - Candidates found in the blacklist
   * - 0x0F
     - ``NOW``
     - RO
     - 0
     - Bits 5:0 the current stamp

``BIST_STATUS`` pass bit ``4 x n + k`` is SRAM ``k`` of slice ``n``
(``k`` = slot / 2), and bits 16 and 17 are blacklist banks 0 and 1. Pass
bits and done are cleared when a run starts and set at its end, and stay
until the next run or a core reset. A write of ``START`` or ``FILL`` while a
fill or BIST is in progress is ignored. While a FILL waits for the drain,
``STATUS`` reads 0x85, and while BIST waits for it, 0x86.

Registers against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``SEED``, a threshold or ``STAMP_SHIFT`` applies to every event
accepted after ``reg_ack`` rises. For events in flight around the write, the
order is free: each sees either the old or the new value. A testbench
changes them with no event in flight. ``STAMP_SHIFT`` changes ``now`` at once, since it
only selects bits of ``C``. The counters count an event once it has taken
effect, so a read during traffic returns a value between the counts of the
events accepted before the request and after the acknowledge.

BIST
~~~~

A write of 1 to ``BIST_CONTROL.START`` drops both readies. Events already
accepted complete normally and every select still gets its response. Once
nothing is in flight, a march C- runs on all 18 SRAMs in parallel, and the
fill follows. From an idle block both readies stay low for 28,701 cycles:
8 to drain, 20,482 for the march and 8,211 for the fill. Status bit 1
and ``BIST_STATUS`` bit 30 are high from the write until the fill has
started.

Hazards and their outcomes
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Select and feedback for one destination accepted in one cycle
     - The feedback takes effect first, and the select sees its result.
   * - Two events to one destination two cycles apart
     - The second sees the first's result. The record is forwarded inside
       the slice from the first event's write-back.
   * - Three events to one destination in a row
     - Each sees the result of all events accepted before it.
   * - Feedback to a slot whose refill is pending
     - Feedback to an invalid slot. The refill then writes the slot.
   * - Refill and a feedback for the same slot at the slice
     - Taken in arrival order at the slice. A feedback accepted after the
       refill's landing counts against the refilled record.
   * - BIST or ``FILL`` started during traffic
     - Accepted events finish, then the fill overwrites every record.
   * - Register write and events in flight
     - Order free, as above.
   * - Core reset during a register access
     - See `Register port`_.
   * - Retirement shortly before a candidate's lookup
     - The pair may or may not be seen, see `Blacklist`_.
   * - Two pairs with one blacklist index
     - The later one replaces the earlier, which can be issued again.
   * - Stamp wrap
     - A record last acknowledged 70 ticks ago has age 6 and loses to one
       acknowledged 10 ticks ago.

Slice partition ports
---------------------

``evm_slice`` is placed four times. Slice ``n`` owns the destinations with
``dest[1:0] = n``, and ``dest[9:2]`` is its row. Every input meets a flip-flop
within two cells, and every output comes from one. All signals are on
``clk`` and cross the spine in one full cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Slice clock from its group clock gate, and the slice's reset
       (active low, synchronous) from its own register at the top. The
       slice registers it once more, so its registers enter reset up to
       three cycles after the top's and leave it one cycle after them,
       every slice in the same cycle.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SLICE_SCAN_CHAINS``
     - The slice's own chains
   * - ``ev_valid``
     - in
     - 1
     - Event, one per cycle at most, only when the top holds a credit
   * - ``ev_kind``
     - in
     - 3
     - 0 select, 1 ack, 2 ECN, 3 loss, 4 timeout, 5 write (fill or refill)
   * - ``ev_row``, ``ev_slot``
     - in
     - 8, 3
     - Row and slot
   * - ``ev_tag``
     - in
     - 4
     - Select tag, returned with the response
   * - ``ev_stamp``
     - in
     - 6
     - ``now`` at acceptance (for a refill, the retiring event's stamp)
   * - ``ev_fresh_valid``
     - in
     - 1
     - Fresh value, exactly two cycles after each event of kind 2 to 5
   * - ``ev_fresh_value``, ``ev_fresh_clean``
     - in
     - 16, 1
     - The value and whether the blacklist lacked it
   * - ``credit_return``
     - out
     - 1
     - One cycle per event taken from the slice's input queue, one cycle
       after it was taken. The top starts with ``SLICE_QUEUE_DEPTH`` credits.
   * - ``resp_valid``, ``resp_tag``, ``resp_value``, ``resp_slot``
     - out
     - 1, 4, 16, 3
     - Select response
   * - ``ret_valid``
     - out
     - 1
     - Notice, one per event of kind 2 to 4
   * - ``ret_retired``, ``ret_refill``
     - out
     - 1, 1
     - The record retired, and the slot was written invalid
   * - ``ret_row``, ``ret_slot``, ``ret_value``, ``ret_stamp``
     - out
     - 8, 3, 16, 6
     - Retired pair, slot and the event's stamp
   * - ``ret_invalid``
     - out
     - 1
     - One cycle per feedback of any kind to an invalid slot
   * - ``cfg_ecn_threshold``, ``cfg_loss_threshold``, ``cfg_timeout_threshold``
     - in
     - 3 each
     - Quasi-static thresholds
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts the slice's march
   * - ``bist_busy``, ``bist_pass``
     - out
     - 1, 4
     - March in progress, and one pass bit per SRAM, held until the next
       start
