Mutant survivors
================

The mutant draws of both levels (``signoff run ... --only bench,mutants``)
were run again after the faulty-SRAM BIST cases went into ``test=bist``.
That run starts BIST from the register port five more times, each with one
fault in the bench's own SRAM models (``tb/fakeram_256x64.sv``,
``tb/fakeram7_2048x39.sv``, faults set from ``tb/evm_fault_pkg.sv``), and
requires exactly the faulty SRAM's pass bit to be clear:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Fault
   * - slice 1, SRAM 2
     - cell stuck at 0
   * - slice 2, SRAM 1
     - cell inverted by every write of 1 to a higher word
   * - slice 0, SRAM 3
     - cell set by a rising write to a higher word
   * - bank 0
     - cell stuck at 1
   * - bank 1
     - cell cleared by a falling write to a lower word

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - ``evm_top``, all
     - 26 of 30
     - 26 of 30
   * - ``evm_top``, control
     - 14 of 20
     - 16 of 20 (97 and 108 caught by ``test=bist``)
   * - ``evm_slice``, all
     - 26 of 30
     - 27 of 30 (28 caught by ``test=bist``)
   * - ``evm_slice``, control
     - 17 of 20
     - 17 of 20

Coverage stayed at 100% of lines and branches at both levels (803 lines and
336 branches at the top, 178 and 81 in the slice).

Survivors
---------

The sign-off bench may not look inside the design, so the assertions below
live in ``tb/evm_bounds.sv`` and are bound into the RTL by
``tests/cases/bound_check``, which runs all twelve bench tests with them
(``make test`` runs it). Each assertion was seen to fire on a deliberately
broken bound.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Mutant
     - Why it survives
     - Assertion
   * - top 2, slice 3 (fresh-value queue of a slice, ``occupied[1]`` or
       ``write_pointer[1]`` stuck)
     - Unreachable. The mutation matters only with four values queued,
       but a value lands two cycles after its event and the slice takes one
       event in two cycles behind four credits, so the queue holds three at
       most.
     - ``u_fresh_bound`` (``evm_never_full`` on every slice's fresh queue)
   * - top 26 (entry 2 of a dispatcher value queue overwritten)
     - Unreachable. Six values would have to wait, but a value waits only
       for an event queued at the top (four at most) or launched in the two
       cycles before it is due. The bench sees two at most.
     - ``u_bound`` (``evm_never_full`` on every ``evm_value_queue``)
   * - top 104 (bank 1 chip enable stuck at 1)
     - Reached without effect at a port. The bank also reads in idle
       cycles, but the generator uses a bank's data only in the cycle after
       it read that bank.
     - ``u_bank_bound`` (``evm_bank_read_used``)
   * - top 14 (bit 23 of the feedback counter)
     - Reachable, not reached: it needs 2^23 feedback events, about 7.6 ms
       of traffic.
     - none
   * - top 20, top 109 (register port link synchronizer and reset view)
     - Reached. From reading the RTL, the register port comes back up to one
       ``reg_clk`` cycle sooner after a reset, which the specification
       allows. Not measured by a run.
     - none
   * - top 106 (FILL while a fill is busy)
     - Reached. The result equals a FILL written one cycle later, which no
       stimulus can tell apart, since a write is performed at some point
       between request and acknowledge. From reading the RTL.
     - none
   * - top 96 (entry 15 of the refill queue)
     - Reachable, not reached. The refill queue reaches 16 entries, but the
       16th always lands in a cycle with a pop. Holding refills back with
       bursts of selects also held back the blacklist hits.
     - none
   * - slice 5, slice 94 (an SRAM written in its neighbours' cycles, a
       forward taken from every update)
     - Reached. The stored row then differs only in the stamp or counts of
       an invalid record, which a select reads only when all eight records
       of a destination are invalid. The bench cannot build that case
       within the model's rules. From reading the RTL.
     - none
   * - slice 11, 104, 105 (response slot and tag loaded outside a select)
     - Reached. The fields change while ``resp_valid`` is low, and the top
       takes them only with ``resp_valid``, so no port of ``evm_top`` sees
       them.
     - none
