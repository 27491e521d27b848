Slice reset and input edges
===========================

Release 1.0 missed flat timing at the top by 9.9 ps (``func`` at SS), on the
core reset into slice 0's reset flop. The path ran from the synchronizer at
the centre of the strip through about 550 ps of reset tree to the slices at
its ends, and arrived at the slice's ``rst_n`` with a 194 ps edge. The
slice's timing views priced that input at an ideal edge, so sign-off, which
times the top with the views, read the path 58 ps early (+48.3 ps). Three
ECO trials on the routed database (``runs/top_closure.rst``) only added
repeaters and left both causes in place.

Causes and fixes
----------------

The reset structure. ``core_rst_n`` was one net, and the slices hung on the
top's tree. Each slice now takes its reset from a register of its own at the
top (``g_slice_reset``), which the flow holds under the slice's ``rst_n`` pin
through global placement (``flow/lib/global_place.tcl``). The registers take
the synchronizer's first hold stage, one cycle ahead of ``core_rst_n``, so
the slices still leave reset one cycle after the top's registers and the
generator's copy of their phase is unchanged. The review of the change found
that a pulse just before an edge left the top's far registers two reset
edges while a slice could still send, so a second hold stage was added (plan,
"Core reset"; review rows C1 to C5). The bench now shows that no write to a
slice is lost after any kind of reset or fill and that one- and two-cycle
resets in mid-traffic leave the rates and counters exact.

The input edge. The slice was closed with a ``BUFx2`` at every input, its
views had no slew limit, and the routed top delivered over 40 ps at 175 of
the slices' inputs and up to 472 ps. The plan now derives a 60 ps budget at
SS from the spine and its repeaters. The slice's mode constraints put 7 fF of
the top's wire behind the ``BUFx2`` for setup (55 to 66 ps at its inputs at
SS), the views are written for 60 ps and 5 ps and carry ``max_transition :
60`` on every data input, and the top's repairs meet that limit from
placement on. A first version set bare input transitions, which sign-off's
``sdc`` check rejects (it wants the specification's driving cell on every
input), so the outside load stands for the wire instead.

Views against flat timing
-------------------------

``scripts/boundary_slack`` times the routed top twice at each mode and
corner, once with the slices' views as sign-off does and once flat with the
slices' netlists and parasitics, and compares the worst path through every
slice pin. The table gives the largest amount by which the views read a pin
better than flat timing, and the pin with the least flat slack.

Both sessions read the hand-off's resolved SDC of the mode and corner, so
that a port's budget counts from the register that sign-off chose on the top
alone. Before, on a rebuild of release 1.0 (commit db7155f) from a clean
checkout (``make top``, whose flat figure at the reset pin equals the release
run's -9.9 ps), with that build's resolved SDCs::

    mode     corner check   pins  worst views-flat at                                    views     flat   least flat slack at                   views     flat
    capture  FF     setup    496             126.1 u_slice0/rst_n                        435.6    309.5   u_slice3/scan_out[2]                  157.0    153.8
    capture  FF     hold     492               7.9 u_slice3/bist_busy                    180.6    172.7   u_slice2/resp_tag[1]                   31.5     24.2
    capture  SS     setup    496             219.0 u_slice0/rst_n                        246.7     27.7   u_slice3/rst_n                        233.3     27.1
    capture  SS     hold     492              16.4 u_slice1/ev_row[0]                    108.8     92.4   u_slice0/ret_value[3]                  63.4     49.8
    func     FF     setup    496              55.5 u_slice3/ev_fresh_value[11]           577.3    521.8   u_slice3/scan_out[2]                  157.4    154.2
    func     FF     hold     496               7.9 u_slice3/bist_busy                    180.6    172.7   u_slice2/resp_tag[1]                   31.5     24.2
    func     SS     setup    496              93.1 u_slice3/cfg_loss_threshold[2]        387.1    294.0   u_slice0/rst_n                         48.3     -9.9
    func     SS     hold     496              16.4 u_slice1/ev_row[0]                    108.8     92.4   u_slice0/ret_value[3]                  63.4     49.8
    shift    FF     setup    508             126.1 u_slice0/rst_n                       4071.6   3945.5   u_slice0/bist_start                   556.7    516.6
    shift    FF     hold     504               7.9 u_slice3/bist_busy                   3816.6   3808.7   u_slice0/scan_in[0]                    30.9     23.2
    shift    SS     setup    508             219.0 u_slice0/rst_n                       3882.7   3663.7   u_slice0/bist_start                   295.0    238.3
    shift    SS     hold     504              16.4 u_slice1/ev_row[0]                   2835.8   2819.4   u_slice3/scan_in[0]                    67.9     84.0

After, on the release 1.1 candidate (commit df787b0), from the same script::

    mode     corner check   pins  worst views-flat at                                    views     flat   least flat slack at                   views     flat
    capture  FF     setup    496               6.5 u_slice1/bist_start                   566.7    560.2   u_slice3/scan_out[1]                  181.9    178.5
    capture  FF     hold     496               9.2 u_slice2/cfg_ecn_threshold[1]         151.4    142.2   u_slice0/ret_value[3]                   9.5      3.2
    capture  SS     setup    496              24.3 u_slice2/cfg_ecn_threshold[0]         336.3    312.0   u_slice3/scan_out[1]                   73.2     65.9
    capture  SS     hold     496              18.2 u_slice2/cfg_ecn_threshold[1]         286.3    268.1   u_slice0/ret_value[3]                  30.1     16.4
    func     FF     setup    496               6.5 u_slice1/bist_start                   566.7    560.2   u_slice3/scan_out[1]                  182.4    179.0
    func     FF     hold     496               9.2 u_slice2/cfg_ecn_threshold[1]         151.4    142.2   u_slice0/ret_value[3]                   9.5      3.2
    func     SS     setup    496              24.3 u_slice2/cfg_ecn_threshold[0]         336.3    312.0   u_slice3/scan_out[1]                   74.9     67.6
    func     SS     hold     496              18.2 u_slice2/cfg_ecn_threshold[1]         286.3    268.1   u_slice0/ret_value[3]                  30.1     16.4
    shift    FF     setup    508               6.5 u_slice1/bist_start                  1475.7   1469.2   u_slice3/bist_busy                    523.1    521.0
    shift    FF     hold     508               9.4 u_slice0/scan_in[0]                    32.9     23.5   u_slice3/scan_in[0]                    20.8     16.1
    shift    SS     setup    508              24.3 u_slice2/cfg_ecn_threshold[0]        2154.3   2130.0   u_slice0/bist_start                   170.3    160.2
    shift    SS     hold     508              18.2 u_slice2/cfg_ecn_threshold[1]        2104.3   2086.1   u_slice3/scan_in[0]                    22.1     13.4

In every mode the views now read no slice pin more than 24.3 ps better than
flat timing at SS, against 93.1 ps (``func``) and 219.0 ps (``capture``,
``shift``) before, and the pin with the least flat slack is no longer a
reset input. The largest gaps left are at the eight ``cfg_*`` inputs whose
routed edges exceed the slices' 60 ps limit (``runs/release_1_1_candidate.rst``),
which sign-off now reports as slew misses instead of hiding them. At FF the
gap is 9.4 ps at most.

A first version of both tables read the mode's own SDC in each session. In
``shift`` it showed the views reading the slices' scan ports up to 195 ps
(setup) and 168 ps (hold) better than flat timing, at both releases. That
came from the port reference, not the slices: ``at_mean_arrival`` picks the
register nearest the mean arrival of the port's clock, and a slice's group
clock (``shift_slice0`` to ``shift_slice3``) reaches only that slice. With
the views the register is the slice's ``clk`` pin, flat it is a flop behind
the slice's own tree, about 190 ps later at SS, and every scan port's budget
moved with it. With the resolved SDCs the scan ports differ by less than
10 ps.

With the flow's routed slew pass and its last setup session, on a copy of
the top of the clean run of commit 37e90a5 taken through the new session
(:doc:`release_1_1`), whose netlist and parasitics equal release 1.1's byte
for byte, the ``cfg_*`` inputs are under their limit and the
largest gap at SS falls to 9.8 ps for setup and 18.2 ps for hold, the hold
figure at a quasi-static ``cfg_*`` input whose flat hold slack is 267.6 ps::

    mode     corner check   pins  worst views-flat at                                    views     flat   least flat slack at                   views     flat
    capture  FF     setup    496               3.4 u_slice3/scan_out[1]                  181.8    178.4   u_slice3/scan_out[1]                  181.8    178.4
    capture  FF     hold     496               9.2 u_slice2/cfg_ecn_threshold[1]         151.2    142.0   u_slice0/ret_value[3]                   9.6      3.4
    capture  SS     setup    496               9.8 u_slice0/bist_start                   169.4    159.6   u_slice3/scan_out[1]                   73.5     66.2
    capture  SS     hold     496              18.2 u_slice2/cfg_ecn_threshold[1]         285.8    267.6   u_slice0/ret_value[3]                  30.4     16.7
    func     FF     setup    496               3.5 u_slice3/scan_out[1]                  182.7    179.2   u_slice3/scan_out[1]                  182.7    179.2
    func     FF     hold     496               9.2 u_slice2/cfg_ecn_threshold[1]         151.2    142.0   u_slice0/ret_value[3]                   9.6      3.4
    func     SS     setup    496               9.8 u_slice0/bist_start                   169.4    159.6   u_slice3/scan_out[1]                   74.6     67.3
    func     SS     hold     496              18.2 u_slice2/cfg_ecn_threshold[1]         285.8    267.6   u_slice0/ret_value[3]                  30.4     16.7
    shift    FF     setup    508               3.5 u_slice3/scan_out[1]                 2113.2   2109.7   u_slice3/bist_busy                    521.8    519.8
    shift    FF     hold     508               9.4 u_slice0/scan_in[0]                    32.9     23.5   u_slice3/scan_in[0]                    21.2     16.8
    shift    SS     setup    508               9.8 u_slice0/bist_start                   169.4    159.6   u_slice0/bist_start                   169.4    159.6
    shift    SS     hold     508              18.2 u_slice2/cfg_ecn_threshold[1]        2103.8   2085.6   u_slice3/scan_in[0]                    23.0     15.0
