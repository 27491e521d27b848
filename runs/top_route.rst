Top clock tree and routing
==========================

The first passes of ``evm_top`` from placement to detailed routing
(``make build/evm_top/6_final.gds``, four threads before routing and eight in
it) met four problems before the top routed.

Clock latency from balancing across the gates
---------------------------------------------

The first tree was built by ``clock_tree_synthesis`` on the whole of ``clk``,
through the five group gates. The tool then balanced the gated branches
against the five ring flops on the root::

    [INFO CTS-0033] Balancing latency for clock clk
    1092.4         network latency u_slice0/clk
            3716.9 network latency u_reg_port.wdata_q[29]$_DFF_P_/CLK

It stacked about 200 ``delaybuf`` stages on the root, and the placed top went
from -8.3 ps to -2,836 ps. The clock structure is now built by the flow
itself (``flow/evm_top/clock.tcl``): a root buffer at the pin, trunks of four
stages from the slice gates to the slices' ``clk`` pins, trees only on the
top's own and the register port's nets, and delay stages at the gate outputs
that balance the top's registers against the slices, measured with the
slices' insertion delay from their views.

A trial of that structure with views of the placed, untreed slice showed a
trunk's last stage driving 515 fF, the whole slice clock net, with 750 ps of
slew. With views of the routed slice the pin is a single buffer input, and
the balance came out as below (SS, estimated parasitics, from
``4_cts_balance.rpt``).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Before balancing (ps)
     - After (ps)
   * - top registers
     - 382.3
     - 422.1
   * - slice 0 flops
     - 420.2
     - 420.8
   * - slice 1 flops
     - 373.4
     - 425.5
   * - slice 2 flops
     - 369.2
     - 421.7
   * - slice 3 flops
     - 414.3
     - 414.9

Cells in the channels beside the slices
---------------------------------------

The first global route of the top overflowed (1,506 overflows, mostly on M2
and M4) at y 85 to 93 um over slice 2::

    violation type: Horizontal congestion
        srcs: net:net4876
        comment: capacity:0 usage:1 overflow:1

The placer had put port logic and repair buffers in the channels between the
slices, and their nets could only cross a slice, which leaves no horizontal
track below M7. Soft placement blockages now close those channels to global
placement (a hard blockage failed the tap cells' placement check), and the
global route then had no overflow.

A register-port flop at a chain's end
-------------------------------------

After the tree, the worst path ran from ``scan_in[0]`` into a register-port
flop on ``reg_clk``, a crossing bounded at one core cycle, whose input delay
counts from the mean ``clk`` arrival::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_reg_port.address_q[1]$_DFF_P_
    -139.7   slack (VIOLATED)

Chains now keep the register port's flops away from their ends, so every scan
port meets a flop on ``clk``.

No access to the banks' pins
----------------------------

Detailed routing stopped in pin access::

    [ERROR DRT-0073] No access point for u_bank0.u_ram/rd_out[0] (fakeram7_2048x39).
    [ERROR DRT-0073] No access point for u_bank1.u_ram/rd_out[0] (fakeram7_2048x39).

The banks lie east-west, so their M4 pins stand in a row along the edge that
faces the spine and can only be reached by a via from M5. Pin access was
tried on the floorplan database alone (``pin_access``, one minute a trial):

.. list-table::
   :header-rows: 1

   * - Bank view and placement
     - Result
   * - kit LEF, turned (``R90``, ``R270``, ``MXR90``, ``MYR90``)
     - no access point
   * - kit LEF, ``R0`` and ``MY``
     - every pin reached
   * - pins on the M4 and M5 tracks, vias inside pins allowed
     - no access point
   * - supply bars moved 72 nm off the pin edge
     - no access point
   * - M4 obstruction removed, bars unchanged
     - no access point
   * - bars 120 nm and M4 obstruction 96 nm off the pin edge
     - every pin reached

Taking ``rd_out[0]`` off its net only moved the failure to ``rd_out[1]``. The
via's M4 enclosure sits inside the bank's M4 obstruction and 24 nm from the
ends of the supply bars, and M4's spacing table asks 72 nm from wide metal,
which the obstruction and the 96 nm bars are. Standing, the pins can be left
on M4 in its own direction, which is why ``R0`` routes.

The flow now reads a run-time copy of the bank's LEF
(``flow/views/bank_lef.tcl``) with the M4 obstruction starting 96 nm and the
supply bars 120 nm in from the pin edge, and the floorplan blocks M4 in that
strip again except for 0.4 um around each pin, so no wire can run along the
inside of a bank. Sign-off reads the same copy as the bank's LEF.
