Slice routing
=============

The first detailed routes of ``evm_slice`` (``make build/evm_slice/6_final.gds``,
eight threads) stopped twice before the slice routed clean.

Pin access on the mirrored SRAMs
--------------------------------

The first route stopped in its opening iteration on nets of the two SRAMs of
the west column, which is mirrored (``MY``)::

    [ERROR DRT-0255] Maze Route cannot find path of net u_sram1.rdata\[1\] in worker of routeBox ( 15960 0 ) ( 19950 3990 ).
    #macroValidPlanarAp    = 0
    #macroValidViaAp       = 278

Every failing net ended on a west-column pin at x 16.72 um. The SRAMs had been
placed by setting their location straight from the floorplan arithmetic, which
put their M4 pins 6 nm off the M4 tracks (the pin centres at y 45.27 um against
tracks at 45.276). A VDD strap on M5 also ran right over that pin edge. The
strap offset was moved (no M5 strap within 1 um of an SRAM pin edge, now
checked in the floorplan), which alone did not help, and then every macro was
snapped so that its pins' centres lie on their layer's tracks, as the tool's
``place_macro`` does for unrotated macros. With that, no path failed.

Abutting SRAMs
--------------

The second route converged to two markers, which stayed through 25 iterations::

    violation type: Metal Spacing
        srcs: inst:u_sram1.u_ram net:u_sram0.rdata\[0\]
        bbox = (16.6960, 45.1680) - (16.7200, 45.2160) on Layer M4

The wire to the lowest pin of each upper SRAM ran along the top edge of the
lower one, whose M4 obstruction covers its whole outline. The two SRAMs of a
column now stand 0.48 um apart, and the third route ended with no violation.
The fill step then stopped on ``DPL-0050 No fillers found for LVTN``, because
the fill list held RVT cells only. Fill now comes in all three flavours, and
the route is saved before the fill, so the fill is redone without routing.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Global route
     - Final
   * - Setup WNS at SS (ps)
     - +110.9
     - +57.8
     - +71.0
   * - Hold WNS at FF (ps)
     - not timed
     - +10.0
     - +8.0
   * - Router violations
     - 
     - 
     - 0

Final figures are from ``6_final_timing.rpt`` and ``6_final_ff_timing.rpt``,
on parasitics extracted by OpenRCX with the kit's rules, and rest on the
SRAMs' typical-only timing views, so they are estimates. The whole sign-off run
of both levels that followed is recorded in :doc:`index`.
