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

Before, on a rebuild of release 1.0 (commit db7155f) from a clean checkout
(``make top``, whose flat figure at the reset pin equals the release run's
-9.9 ps)::

    mode     corner check   pins  worst views-flat at                                    views     flat   least flat slack at                   views     flat
    capture  FF     setup    496             126.1 u_slice0/rst_n                        435.6    309.5   u_slice3/scan_out[2]                  156.9    153.9
    capture  FF     hold     492               7.9 u_slice3/bist_busy                    180.6    172.7   u_slice2/resp_tag[1]                   31.5     24.2
    capture  SS     setup    496             219.0 u_slice0/rst_n                        246.7     27.7   u_slice3/rst_n                        233.3     27.1
    capture  SS     hold     492              16.4 u_slice1/ev_row[0]                    108.8     92.4   u_slice0/ret_value[3]                  63.4     49.8
    func     FF     setup    496              55.5 u_slice3/ev_fresh_value[11]           577.3    521.8   u_slice3/scan_out[2]                  157.2    153.8
    func     FF     hold     496               7.9 u_slice3/bist_busy                    180.6    172.7   u_slice2/resp_tag[1]                   31.5     24.2
    func     SS     setup    496              93.1 u_slice3/cfg_loss_threshold[2]        387.1    294.0   u_slice0/rst_n                         48.3     -9.9
    func     SS     hold     496              16.4 u_slice1/ev_row[0]                    108.8     92.4   u_slice0/ret_value[3]                  63.4     49.8
    shift    FF     setup    508             131.4 u_slice3/scan_in[0]                  2439.3   2307.9   u_slice0/bist_start                   556.7    516.6
    shift    FF     hold     504              92.4 u_slice2/scan_out[2]                  336.3    243.9   u_slice0/scan_out[1]                  171.3     80.8
    shift    SS     setup    508             242.2 u_slice2/scan_in[1]                  2144.2   1902.0   u_slice0/bist_start                   295.0    238.3
    shift    SS     hold     504             167.2 u_slice2/scan_out[2]                  527.7    360.5   u_slice0/scan_out[1]                  306.7    142.0

After, on the release 1.1 candidate (commit df787b0), from the same script::

    mode     corner check   pins  worst views-flat at                                    views     flat   least flat slack at                   views     flat
    capture  FF     setup    496               6.6 u_slice3/scan_out[1]                  181.5    174.9   u_slice3/scan_out[1]                  181.5    174.9
    capture  FF     hold     496               9.2 u_slice2/cfg_ecn_threshold[1]         151.4    142.2   u_slice0/ret_value[3]                   9.5      3.2
    capture  SS     setup    496              24.3 u_slice2/cfg_ecn_threshold[0]         336.3    312.0   u_slice3/scan_out[1]                   73.3     52.8
    capture  SS     hold     496              18.2 u_slice2/cfg_ecn_threshold[1]         286.3    268.1   u_slice0/ret_value[3]                  30.1     16.4
    func     FF     setup    496               7.2 u_slice3/scan_out[1]                  182.0    174.8   u_slice3/scan_out[1]                  182.0    174.8
    func     FF     hold     496               9.2 u_slice2/cfg_ecn_threshold[1]         151.4    142.2   u_slice0/ret_value[3]                   9.5      3.2
    func     SS     setup    496              24.3 u_slice2/cfg_ecn_threshold[0]         336.3    312.0   u_slice3/scan_out[1]                   74.5     52.8
    func     SS     hold     496              18.2 u_slice2/cfg_ecn_threshold[1]         286.3    268.1   u_slice0/ret_value[3]                  30.1     16.4
    shift    FF     setup    508             101.6 u_slice3/scan_in[1]                  2405.2   2303.6   u_slice3/bist_busy                    523.1    521.0
    shift    FF     hold     508              91.8 u_slice3/scan_out[0]                  326.1    234.3   u_slice0/scan_out[1]                  177.1     86.1
    shift    SS     setup    508             194.8 u_slice3/scan_in[1]                  2142.0   1947.2   u_slice0/bist_start                   170.3    160.2
    shift    SS     hold     508             168.4 u_slice3/scan_out[0]                  519.9    351.5   u_slice0/scan_out[1]                  306.2    139.5

In ``func`` and ``capture`` the views now read no slice pin more than 24.3 ps
better than flat timing, against 93.1 and 219.0 ps before, and the pin with
the least flat slack in each mode is no longer a reset input. The largest
gaps left are at the eight ``cfg_*`` inputs whose routed edges exceed the
slices' 60 ps limit (``runs/release_1_1.rst``), which sign-off now reports as
slew misses instead of hiding them. At FF the gap is 9.2 ps at most.

Shift is unchanged: the views read the slices' scan ports up to 195 ps
(setup) and 168 ps (hold) better than flat timing, at both releases. Flat
slack there is still large (the least is +139.5 ps hold at SS), so nothing
misses, but the cause was not found in this run. The slice's views are
written on its ``func`` clock alone, while in ``shift`` each slice runs on
its own group clock, which may be the reason.

Not checked here: the views-against-flat comparison was not run on a build
with the flow's fix for the routed slews, so the ``cfg_*`` gap after that fix
is not known.
