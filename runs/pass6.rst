Pass 6: antenna rounds with margin, and the ECO stage without the trunk rule
============================================================================

Pass 6 is ``make signoff`` on 8 threads from a fresh clone of d55b799 with
an empty build folder, on a new machine of the same kind (every earlier build
was gone). It ran to its end in 2 h 05 min of wall clock: synthesis 40 s,
global placement 6 min, tree 2.4 min, global route 5 min, detailed route
51.5 min with its antenna rounds, then the ECO stage, fill, GDS, views, the
sign-off command and the project's own scripts. Its tree is round 5's, so
its flow stages up to global routing read the same figures as pass 5's to
the picosecond (tree: setup +0.762 ns, hold +0.051 ns; global route: setup
+0.265 ns at ss, hold -0.004 ns at ff). During its views stage the clone was
brought to eb217aa by ``git pull``, so that the sign-off command read the
new signoff/pending. The stages that ran after that (views, sign-off, own
scripts) read none of the flow files that changed.

Antennas in detailed routing
----------------------------

post_drt.tcl now repairs with the global-route stage's 30% ratio margin, in
the detailed-route session, once the stock rounds are over. The stock rounds
went 43, 7, 3, 1, 1 and 1 nets over, with 11 diodes on the last net each
round; the first round with the margin found 62 nets under the margin, added
129 diodes, and left none::

    [INFO GRT-0015] Inserted 129 diodes.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-1112] 1 antenna rounds with a 30% margin after the stock rounds.
    [INFO FLW-1110] Detailed route: 0 router markers, 0 nets with antenna violations.

Sign-off's antenna check passed. The pending row for the histogram macro's
din0[10] net was removed.

ECO stage
---------

eco.tcl takes the trunk rule off every net before its incremental routes
(68 nets), and flow/Makefile skips the route when no mode changes a net.
func_a found 7 slew and 2 capacitance pins inside the ECO's 10% margins and 6
hold endpoints under the 50 ps margin at ff, and changed 26 nets; func_b and
shift changed none. The route then ended with 0 router markers and no
antenna violation after one repair round, and every mode met its timing and
limits on the new extraction.

The flow's report and the sign-off command agree on every mode and corner,
setup to the picosecond and hold within 3 ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, ECO report / sign-off (ns)
     - Hold, ECO report / sign-off (ns)
     - Worst hold endpoint
   * - func_a ss / tt / ff
     - +0.960 / +0.960, +3.769 / +3.769, +4.375 / +4.375
     - +0.295 / +0.295, +0.124 / +0.124, +0.052 / +0.055
     - u_host.skid_tail[3] (ss, tt), u_front.sample_data[43] (ff)
   * - func_b ss / tt / ff
     - +3.939 / +3.939, +5.351 / +5.351, +5.950 / +5.950
     - +0.295 / +0.295, +0.124 / +0.124, +0.052 / +0.054
     - the same
   * - shift ss / tt / ff
     - +7.012 / +7.012, +9.814 / +9.814, +10.761 / +10.761
     - +0.295 / +0.295, +0.124 / +0.124, +0.057 / +0.057
     - u_host.skid_tail[3] (ss, tt), u_rewrite.u_list1.dout1[10] scan input (ff)

Sign-off
--------

``signoff run signoff/porrima_svs.toml -j 8 --record`` gave SIGNOFF FAIL
with 24 checks passed. slack, electrical, antenna, clocks, ir, power and the
rest passed; routing, drc, lvs and parasitics failed, all on one net::

    fail opens: 1 of 39995 signal nets open: clknet_2_3_0_clk_core (clkbuf_3_6_0_clk_core_t1/A on li1 at 1071.122 1119.595 um does not reach clkbuf_3_6_0_clk_core/A)
    fail rule/m3.6: 2 of 'm3.6 : min. m3 area : 0.240um²' at (1063.98, 1120.30) in porrima_svs, (1071.11, 1120.30) in porrima_svs
    fail rule/m4.4a: 2 of 'm4.4a : min. m4 area : 0.240um²' at (1063.98, 1159.74) in porrima_svs, (975.66, 1145.46) in porrima_svs
    fail ss_100C_1v60: 1 of 39739 loaded nets have no or partial parasitics (unrouted or open?): clknet_2_3_0_clk_core

The net is a level-2 branch of clk_core that carried the trunk rule and that
the ECO did not touch. The slow extraction of the database before the ECO
has it whole, and that of the ECO route's result has it in four pieces of
five pins, without a router marker. So the ECO route still breaks a former
trunk net now and then, one of 68 where pass 5 had 43 open.

The own scripts passed seven of eight. The clock report on the slow SPEF,
with the open net, read clk_core 3.603 / 3.634 / 3.120 ns in func_a / func_b
/ shift with 0.715 ns of skew, and clk_fab 3.310 / 3.332 ns with 0.832 ns.

Fix: open nets routed afresh
----------------------------

flow/scripts/spef_opens.py joins each net's pins through its resistors in a
SPEF and names the nets that stay in more than one piece. On pass 6 it named
clknet_2_3_0_clk_core in the ECO result's slow extraction and nothing in the
database before the ECO; on a SPEF cut inside its name map it stops with "no
net" (exit 2). The ECO stage now runs it after the route's extraction,
destroys the wires of every net it names, routes again with eco_route.tcl,
extracts again, and fails if a net is still open after two such routes
(058e66a). tests/spef_opens/run.sh, in CI, checks it on a whole, an open and
a cut SPEF. On a copy of pass 6's ECO result the extra route took 7 minutes
on 3 threads, with 0 router markers and no antenna violation, and the three
corners' extractions then had no open net::

    [INFO FLW-1146] 1 open nets routed afresh: clknet_2_3_0_clk_core.
    [INFO FLW-1140] ECO route: 0 router markers, 0 nets with antenna violations after 0 repairs.
    .../ss_100C_1v60.spef: 0 of 39739 nets open
