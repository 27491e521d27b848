Malchow-EVM test structures
===========================

Malchow-EVM is tested in two ways. Its logic is covered by scan, with 23
chains that a tester loads and unloads through the top's scan ports, and its
18 SRAMs are covered by built-in self-test, a march C- that software starts
from the register port in functional mode. The figures below are those of
the routed design.

Scan
----

Every flop is a scan flop except the five flops of the shift ring and the
stages of the synchronizers. The scan flop is ASAP7's ``SDFHx1``, which has
no asynchronous reset and only an inverting output (``QN``). Chains
never leave their group, which is the top's own logic or one slice. The
slice's three chains are stitched inside the slice, so the four copies are
identical and reach the top's ports through their own ``scan_in`` and
``scan_out`` pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``test_mode``
     - in
     - 1
     - High in ``capture`` and ``shift``. Bypasses the reset synchronizers,
       holds every SRAM's chip enable low and clocks the register port from
       the top group's clock.
   * - ``scan_en``
     - in
     - 1
     - High while shifting, low for the capture cycle. It is slow, so
       capture is launch-on-capture at the core clock.
   * - ``scan_in``
     - in
     - 23
     - One bit a chain, chains 0 to 10 at the top and 11 to 22 in the
       slices, three a slice
   * - ``scan_out``
     - out
     - 23
     - Same numbering as ``scan_in``

The modes and their clocks follow from ``test_mode`` and ``scan_en`` as the
Clocks and modes section of the Malchow-EVM plan gives them. Only ``shift``
needs more explanation.

Staggered shift
~~~~~~~~~~~~~~~

To keep the shift current of the whole block from switching on one edge,
each group shifts in its own core cycle. The root of ``clk`` feeds five clock
gates in ``u_test_ctrl``, and in ``shift`` a one-hot ring on the root clock
opens one of them per cycle. The ring is held at the top's phase while
``scan_en`` is low, so the phases are fixed from the rise of ``scan_en``.
Count the first rising edge of ``clk`` with ``scan_en`` high as edge 0. The
group at phase ``p`` then shifts on edges ``p``, ``p + 5``, ``p + 10`` and
so on, once every five core cycles (4,545 ps, 220 MHz).

.. list-table::
   :header-rows: 1

   * - Phase
     - Group
     - Clock gate
     - Clock in the shift SDC
     - Chains
   * - 0
     - top
     - ``u_test_ctrl.u_cg_top``
     - ``shift_top``
     - 0 to 10
   * - 1
     - ``u_slice0``
     - ``u_test_ctrl.u_cg_slice0``
     - ``shift_slice0``
     - 11 to 13
   * - 2
     - ``u_slice1``
     - ``u_test_ctrl.u_cg_slice1``
     - ``shift_slice1``
     - 14 to 16
   * - 3
     - ``u_slice2``
     - ``u_test_ctrl.u_cg_slice2``
     - ``shift_slice2``
     - 17 to 19
   * - 4
     - ``u_slice3``
     - ``u_test_ctrl.u_cg_slice3``
     - ``shift_slice3``
     - 20 to 22

A tester drives a chain's next bit on ``scan_in`` ahead of its group's edge
and reads ``scan_out`` before the group's following edge. For example, chain
14 in slice 1 takes its first bit on edge 2 and its second on edge 7, and
with 308 flops it shows the first bit at ``scan_out[14]`` after its 308th
shift, on edge 1,537. The shift SDC gives the scan ports 40% of the 4,545 ps
group period on each side.

Chains
~~~~~~

Every ``SDFHx1`` inverts, so a bit comes out of a chain inverted once per
flop, and once more for any inverter that repair put on the scan path. A
chain with an odd count delivers at ``scan_out`` the complement of what
entered at ``scan_in``. For example, a 1 shifted into chain 12 (309 flops)
leaves as a 0, while chain 11 (308 flops) returns it unchanged. The table is
traced from the final databases. A slice chain's number inside the slice is
also the bit of the slice's own ``scan_in`` and ``scan_out`` pins that it
uses.

.. chain table start, written by scripts/chain_table from build/evm_top/6_final.odb and build/evm_slice/6_final.odb

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Phase
     - Flops
     - Scan input
     - Scan output
     - Slice chain
     - Inverting flops
     - Inverters
     - Out against in
   * - 0
     - top
     - 0
     - 322
     - ``scan_in[0]``
     - ``scan_out[0]``
     -
     - 322
     - 0
     - true
   * - 1
     - top
     - 0
     - 322
     - ``scan_in[1]``
     - ``scan_out[1]``
     -
     - 322
     - 0
     - true
   * - 2
     - top
     - 0
     - 323
     - ``scan_in[2]``
     - ``scan_out[2]``
     -
     - 323
     - 0
     - inverted
   * - 3
     - top
     - 0
     - 322
     - ``scan_in[3]``
     - ``scan_out[3]``
     -
     - 322
     - 0
     - true
   * - 4
     - top
     - 0
     - 322
     - ``scan_in[4]``
     - ``scan_out[4]``
     -
     - 322
     - 0
     - true
   * - 5
     - top
     - 0
     - 323
     - ``scan_in[5]``
     - ``scan_out[5]``
     -
     - 323
     - 0
     - inverted
   * - 6
     - top
     - 0
     - 322
     - ``scan_in[6]``
     - ``scan_out[6]``
     -
     - 322
     - 0
     - true
   * - 7
     - top
     - 0
     - 322
     - ``scan_in[7]``
     - ``scan_out[7]``
     -
     - 322
     - 0
     - true
   * - 8
     - top
     - 0
     - 323
     - ``scan_in[8]``
     - ``scan_out[8]``
     -
     - 323
     - 0
     - inverted
   * - 9
     - top
     - 0
     - 322
     - ``scan_in[9]``
     - ``scan_out[9]``
     -
     - 322
     - 0
     - true
   * - 10
     - top
     - 0
     - 323
     - ``scan_in[10]``
     - ``scan_out[10]``
     -
     - 323
     - 0
     - inverted
   * - 11
     - ``u_slice0``
     - 1
     - 308
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 0
     - 308
     - 0
     - true
   * - 12
     - ``u_slice0``
     - 1
     - 309
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1
     - 309
     - 0
     - inverted
   * - 13
     - ``u_slice0``
     - 1
     - 309
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 2
     - 309
     - 0
     - inverted
   * - 14
     - ``u_slice1``
     - 2
     - 308
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 0
     - 308
     - 0
     - true
   * - 15
     - ``u_slice1``
     - 2
     - 309
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 1
     - 309
     - 0
     - inverted
   * - 16
     - ``u_slice1``
     - 2
     - 309
     - ``scan_in[16]``
     - ``scan_out[16]``
     - 2
     - 309
     - 0
     - inverted
   * - 17
     - ``u_slice2``
     - 3
     - 308
     - ``scan_in[17]``
     - ``scan_out[17]``
     - 0
     - 308
     - 0
     - true
   * - 18
     - ``u_slice2``
     - 3
     - 309
     - ``scan_in[18]``
     - ``scan_out[18]``
     - 1
     - 309
     - 0
     - inverted
   * - 19
     - ``u_slice2``
     - 3
     - 309
     - ``scan_in[19]``
     - ``scan_out[19]``
     - 2
     - 309
     - 0
     - inverted
   * - 20
     - ``u_slice3``
     - 4
     - 308
     - ``scan_in[20]``
     - ``scan_out[20]``
     - 0
     - 308
     - 0
     - true
   * - 21
     - ``u_slice3``
     - 4
     - 309
     - ``scan_in[21]``
     - ``scan_out[21]``
     - 1
     - 309
     - 0
     - inverted
   * - 22
     - ``u_slice3``
     - 4
     - 309
     - ``scan_in[22]``
     - ``scan_out[22]``
     - 2
     - 309
     - 0
     - inverted

The 23 chains hold 7,250 scan flops, 308 to 323 a chain, so the longest is
4.9% above the shortest.

.. chain table end

Shift check
~~~~~~~~~~~

The chains are checked by a shift simulation of the final netlists of both
levels (``scripts/scan_shift_sim``). It traces every chain from its
``scan_in`` bit to its ``scan_out`` bit through buffers and inverters, and
passes a 0011 pattern of the chain's length plus four bits through it, as in
"CPU Design Project: Test Generation", section 2.2. Every scan flop then
holds both values and makes both transitions, and the last four bits show
that the chain's length and inversion count are as traced. At the top the
testbench drives each chain only on its group's edges and drives X on
``scan_in`` in every other core cycle, so a group that shifts out of its
phase, or a ring in the wrong order, takes in an X and fails. A chain passes
when every one of its length plus four bits arrives as expected, and the
level passes when every chain does and no scan flop is left off the chains.

Memory BIST
-----------

Five march C- engines test the SRAMs. One ``evm_slice_bist`` in every slice
(instance ``u_bist``) tests the slice's four 256x64 SRAMs in parallel, and
one ``evm_top_bist`` (``u_top_bist``) tests both 2048x39 blacklist banks in
parallel. All five start in the same
core cycle from one pulse of the generator, which reaches the slices over the
spine like every other slice input. While an engine runs, it owns its SRAMs'
ports through the mux in front of them.

The march has six elements of ten operations a word in all. Every word is
written all-0 or all-1, and the descending elements address the words in
reverse order.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 0
     - ascending
     - write 0
   * - 1
     - ascending
     - read 0, write 1
   * - 2
     - ascending
     - read 1, write 0
   * - 3
     - descending
     - read 0, write 1
   * - 4
     - descending
     - read 1, write 0
   * - 5
     - ascending
     - read 0

Read data is compared in the cycle after the read, when the macro's output
is valid. A mismatch on any read clears the SRAM's pass bit for the rest of
the run. The slice engine compares the last read in one extra cycle. The top
engine registers each bank's compare to meet timing, so it needs two.

.. list-table::
   :header-rows: 1

   * - Engine
     - SRAMs
     - Words
     - Operations
     - Busy (cycles)
   * - ``evm_slice_bist``
     - ``u_sram0`` to ``u_sram3``, ``fakeram_256x64``
     - 256
     - 2,560
     - 2,561
   * - ``evm_top_bist``
     - ``u_bank0``, ``u_bank1``, ``fakeram7_2048x39``
     - 2,048
     - 20,480
     - 20,482

The run is started and read through the register port. The registers are
described in full in the Registers section of the Malchow-EVM interface.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits used by BIST
   * - 0x02
     - ``STATUS``
     - Bit 1 BIST busy, bit 2 waiting for the block to drain
   * - 0x08
     - ``BIST_CONTROL``
     - Bit 0 ``START``, write 1 to run. Reads 0, and is ignored while a
       fill or BIST is in progress.
   * - 0x09
     - ``BIST_STATUS``
     - Bits 17:0 pass, bit 30 busy, bit 31 done

Pass bit ``4 x n + k`` is SRAM ``u_sram<k>`` of slice ``n`` (``k`` is the
slot divided by two), and bits 16 and 17 are banks 0 and 1. A run that finds
no fault reads ``BIST_STATUS`` = 0x8003_FFFF.

The bench's ``bist`` run checks that the march finds faults as well as
passing good SRAMs. After a fault-free run it starts BIST five more times,
each with one fault in the bench's SRAM models, and requires exactly that
SRAM's pass bit to be clear. The faults are a cell stuck at 0 (slice 1,
SRAM 2), a cell inverted by a write of 1 to a higher word (slice 2, SRAM 1),
a cell set by a rising write to a higher word (slice 0, SRAM 3), a cell stuck
at 1 (bank 0) and a cell cleared by a falling write to a lower word
(bank 1). For example, the stuck-at-0 case reads ``BIST_STATUS`` =
0x8003_FFBF, with bit 6 clear.

A write of ``START`` drops ``sel_ready`` and ``fb_ready``. Events already
accepted complete, and once nothing has been in flight for eight cycles the
generator starts the engines. When the last engine (the banks') is idle,
done and the pass bits are loaded, and the fill follows, 8,192 record writes
with the bank clear in parallel. BIST runs in ``func`` only, since
``test_mode`` holds every chip enable low.

Running BIST
~~~~~~~~~~~~

Software runs BIST with one write and then polls. Every access is a
four-phase handshake on ``reg_clk``, bounded as the Register port section
of the Malchow-EVM interface gives. The values below assume ``POOL_DEPTH``
8, which ``STATUS`` shows in bits 7:4.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Address
     - Value
     - Expected
   * - 1
     - read ``STATUS``
     - 0x02
     -
     - 0x0000_0080, the block idle. A fill or a run in progress is
       shown by bits 0 to 2 and would make the write below be ignored.
   * - 2
     - write ``BIST_CONTROL``
     - 0x08
     - 0x0000_0001
     - Acknowledged. ``sel_ready`` and ``fb_ready`` fall.
   * - 3
     - read ``BIST_STATUS`` until bit 31 is set
     - 0x09
     -
     - 0x4000_0000 while the block drains and the march runs
   * - 4
     - read ``BIST_STATUS``
     - 0x09
     -
     - 0x8003_FFFF when every SRAM passed
   * - 5
     - read ``STATUS`` until it reads 0x0000_0080
     - 0x02
     -
     - 0x0000_0081 during the fill that follows, after which both
       readies rise

While the block drains, ``STATUS`` reads 0x0000_0086, and while the march
runs 0x0000_0082. The result stays in ``BIST_STATUS`` until the next
``START`` or a core reset. A write of ``FILL`` or ``START`` during the run
is ignored.

The run is timed in core cycles from the write's arrival in the core domain.

.. list-table::
   :header-rows: 1

   * - Phase
     - Core cycles
     - Set by
   * - Drain
     - 8 from an idle block, more under traffic
     - the generator's eight quiet cycles
   * - March
     - 20,482
     - the bank engine, the longer of the two kinds
   * - Fill
     - 8,211
     - 8,192 record writes and the pipeline
   * - In all
     - 28,701 (26.1 us at 909 ps), with both readies low throughout
     -

The bench measures a run started under traffic: done is read back within
21,611 cycles of the write (``BIST_STATUS`` is polled every 1,500 cycles)
and the readies are up again after 28,749 cycles. The bench fails a run
whose done comes before 18,000 cycles or whose fill ends after 40,000.

.. list-table::
   :header-rows: 1

   * - ``BIST_STATUS`` bits
     - SRAM
     - Instance in the netlist
     - Passing value
   * - 3:0
     - slice 0, SRAMs 0 to 3
     - ``u_slice0``, then ``u_sram0.u_ram`` to ``u_sram3.u_ram``
     - 0xF
   * - 7:4
     - slice 1, SRAMs 0 to 3
     - ``u_slice1``, as above
     - 0xF
   * - 11:8
     - slice 2, SRAMs 0 to 3
     - ``u_slice2``, as above
     - 0xF
   * - 15:12
     - slice 3, SRAMs 0 to 3
     - ``u_slice3``, as above
     - 0xF
   * - 16
     - blacklist bank 0
     - ``u_bank0.u_ram``
     - 1
   * - 17
     - blacklist bank 1
     - ``u_bank1.u_ram``
     - 1
   * - 29:18
     -
     -
     - 0
   * - 30
     - busy
     -
     - 0 once done
   * - 31
     - done
     -
     - 1
