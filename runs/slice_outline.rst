Slice on the 4:1 outline
========================

The slice was rebuilt at 101.52 x 68.58 um with its four SRAMs in one row
along the north edge (``make slice``, eight threads in routing), so that the
top comes out 4.02:1. Three runs were needed before ``signoff`` passed.

Straps over the SRAM pins
-------------------------

The first floorplan stopped in its own check::

    Error: floorplan.tcl, 104 VDD strap at x 15.832 lies over the pins of u_sram0.u_ram

With SRAMs 1 and 2 back to back at the centre, the four pin edges (16.72,
34.04, 67.48 and 84.8 um) left no M5 offset at the 5.4 um pitch that keeps
every strap pair a micron from them. SRAMs 1 and 2 now stand 1.344 um apart,
which moves their pin edges to 33.37 and 68.15 um, and the offset 2.052 um
clears all four.

Lost router patches and the drop in the gaps
--------------------------------------------

The first routed slice failed ``routing`` and ``drc`` with thousands of
markers, and ``ir`` by a little::

    fail rules/Min_Area/M2: 5921 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 5397 of 'enclosure of V1 by M2 on one side : 5nm'
    fail drop/VDD: 0.51557 % (at most 0.5), 3.61 mV at clkbuf_1_1__f_clk (70.956, 52.38)

The ECO stage, new in this run, extracted the routed wires in the session
that then saved the database, and extraction drops the router's patches. It
now extracts in a session of its own (``flow/lib/extract.tcl``) that saves
only the SPEF. The drop peaked at the first-level clock buffers in the two
SRAM gaps, where many flops are clocked and the M2 rails run up to 2.7 um
to an M5 strap. M3 straps midway between the M5 pairs halved that run.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (87.48 um high)
     - First 4:1 run
     - Signed-off run
   * - Outline (um)
     - 79.488 x 87.48
     - 101.52 x 68.58
     - 101.52 x 68.58
   * - Setup WNS at SS (ps)
     - +71.0
     - +86.3
     - +85.7
   * - Hold WNS at FF (ps)
     - +8.0
     - +10.2
     - +10.7
   * - Drop at peak, VDD / VSS (%)
     - 0.35
     - 0.516 / not reached
     - 0.483 / 0.427
   * - Router and deck markers
     - 0
     - 5,921 and more
     - 0
   * - Power, workload (mW)
     - 29.0
     - 29.2
     - 29.2

The signed-off run (``signoff run signoff/evm_slice.toml --record``) gave
SIGNOFF PASS with 28 checks. Its drop is 0.483% of the slice's 0.5%, the
least margin of any slice figure. The shift power run (random data, judged
in the slice's func configuration) draws 16.3 mW and drops 0.205% on VDD
and 0.206% on VSS. In the ECO stage the shift session added three cells
and the capture session none. The func session's legalizing after slew
repair moved 416 end caps by a site without touching any net, which a first
sign-off read against a stale GDS (``gds/cells`` failed); the GDS was
written again and the run repeated. The flow's own target of 150 ps for the slice's part of the
scan_out paths was missed by 21 ps at placement (170 ps), which sign-off
does not judge, since the slice's budget is half the period.
