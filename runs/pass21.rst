Passes 21 to 24: the host side across rst_core_n, and clk_fab's tree
====================================================================

Release 1.3's build (pass 20) missed clk_fab's skew (0.617 ns against 0.6
ns), and its RTL let the host and the block disagree on a beat when
rst_core_n fell inside the host's input budget before a clk_fab edge (design
review, R4-1 and R4-2). d5ab8f4 changes the host side so that rst_core_n
reaches clk_fab registers only through core_alive's synchronizer, and adds
the clock balance on the routed extraction. ffe8795 adds the bench run
reset_beat. 5c1cd5e split slow clock trunks before the balance after global
routing, which pass 22 showed to be wrong, and its revert and the commit
after it split long third-level branches at the tree instead.

The clock balance on pass 20's routed database
----------------------------------------------

Before any new layout, eco.tcl's new balance was run on pass 20's
5_3_fillcell.odb in that build's folder, in a func_a session on the ECO
stage's extraction, then routed by eco_route.tcl and extracted again. The
extraction read clk_fab as sign-off's SPEF did (3.452 and 2.820 ns against
3.453 and 2.836 ns). With a trigger of 0.45 ns the balance put 172 series
cells before clk_fab leaves (139 of them before command FIFO clock gates,
which the balance after global routing had already delayed) and 7 before
clk_core leaves; the ECO route ended with 0 router markers and 0 antenna
violations::

    Clock balance, func_a, routed, clk_fab: latest 3.452, earliest 2.820, skew 0.632 ns
    Clock balance, survey, clk_fab: latest 3.462, earliest 2.990, skew 0.472 ns (after the ECO route)

The command FIFO's gates came out about 0.2 ns earlier on the extraction
than the global-route estimate had put them, so the gap between the two sits
at both ends of the tree. The committed trigger is 0.50 ns, so that a tree
within that is left alone.

Pass 21: a trial of d5ab8f4
---------------------------

A fresh clone of d5ab8f4 ran ``make finish views NUM_CORES=12`` from 16:37
UTC, to see the new RTL's layout while the bench was written. It was
stopped in its ECO route at about 17:50, once the cause below was found, and
its sign-off was not run.

The balance after global routing, with clk_fab's target now 0.30 ns, read
clk_fab at 0.827 ns before it and 0.370 ns after one round; 16 command FIFO
gates between 0.30 and 0.33 ns early could take no series cell. The ECO
stage's extraction then read::

    Clock balance, func_a, routed, clk_core: latest 3.451, earliest 2.974, skew 0.477 ns
    Clock balance, func_a, routed, clk_fab: latest 3.576, earliest 2.983, skew 0.593 ns

The skew was within target, but clk_fab's insertion was not: three read
registers of the rewrite lists (u_rewrite.u_list0.dout1[25] and [26],
u_list1.dout1[31]) arrived at 3.576 ns and u_list0's clk1 at 3.515 ns,
while the next sinks came at 3.435 ns and below. All four hang below
clkbuf_4_15__f_clk_fab_int_regs_t2, whose input net from
clkbuf_3_7_0_clk_fab_int_regs_t3 is a single wire from (1166, 1250) to
(1630, 1680) um with 0.360 pF of wire. The extraction gave 1.087 ns of slew
at its load, and the buffer took 0.600 ns; the global-route estimate gave
the same net 0.332 pF and 0.656 ns, and the latest clk_fab sink 3.373 ns.
The estimate counts about half the resistance that the routed wire has.

Among the trial's global-route estimates, four clk_fab trunk nets had more
than 0.55 ns of slew at their loads (0.700, 0.656, 0.573 and 0.559 ns), the
two worst on the path to those sinks, and no clk_core trunk more than 0.523
ns. From 5c1cd5e, each such net gets a clkbuf_16 halfway before the balance.
On the trial's global-route database that split exactly those four, and the
estimate then put clk_fab's latest sink at 3.415 ns, later than before, so
whether the split helps rests on the routed resistance.

Pass 22: 5c1cd5e, stopped
-------------------------

A fresh clone of 5c1cd5e with an empty build folder started ``make signoff
NUM_CORES=15`` at 18:04 UTC as the release build. The trunk step split the
same four nets, but the balance after global routing then read clk_fab's
latest sink at 3.699 ns before it acted (3.356 ns in pass 21) and could not
bring the skew under 0.989 ns, so the run was stopped in detailed routing.
On its global-route database, the first half of clknet_3_7_0_clk_fab_int_regs_t3, from
its driver to the new buffer at (1276, 1469) um, still had 0.308 pF of wire
and its guides still ran on to the old load at (1630, 1680) um: the
incremental global route had kept the net's old route, and the new buffer
only added load to it. The split therefore moved to post_cts.tcl, before any
route exists. There it acts on the third-level branch nets that have one load
(none of them carries the wide trunk rule), and a net longer than
CLOCK_BRANCH_LENGTH (850 um, driver to load) gets a clkbuf_16 halfway. In pass 21's tree that covers the
nets of 894 to 963 um, and not the trunks of the first two levels, which
carry the wide rule.

Pass 23: b0925e7, replaced
--------------------------

A fresh clone of b0925e7 (5c1cd5e reverted, the branch repeaters in) started
``make signoff NUM_CORES=15`` at 18:38 UTC. The tree step split five clk_fab
branches of 894 to 963 um, and the global-route estimate and the routed
extraction now agreed on clk_fab's latest sink::

    Clock balance, after repair, clk_fab: latest 3.278, earliest 2.958, skew 0.320 ns (global-route parasitics)
    Clock balance, func_a, routed, clk_fab: latest 3.288, earliest 2.756, skew 0.532 ns (routed extraction)
    Clock balance, func_a, routed, clk_core: latest 3.432, earliest 2.960, skew 0.472 ns (routed extraction)

The ECO balance put 7 series cells before clk_fab leaves more than 0.50 ns
early. Detailed routing and the ECO route ended with 0 markers, but the ECO
stage's final report showed 5.7 ns of slew and 0.31 pF on net6154 in every
scene: the func_a repair_design had added a clkbuf_1 (wire6163) in front of
about 1 mm of dump_data[21]'s wire, on a wire-load estimate, and the net was
routed only after it. Since that would fail the sign-off command's electrical
check, 72a10f5 turns every buffer that the ECO's repair_design adds into a
buf_8 at least, and pass 24 was started from it at 19:28. Pass 23's own
sign-off step went on at the lowest priority beside pass 24, as a preview of
the other checks.

Pass 24: 72a10f5, the release build
-----------------------------------

A fresh clone of 72a10f5 with an empty build folder ran ``make signoff
NUM_CORES=15`` from 19:28 to 21:02 UTC without a stop: the flow to GDS, the
views, the sign-off command with ``--record`` (20:30 to 20:53) and the ten
own scripts. Pass 23's own sign-off step shared the machine at the lowest
priority until 19:58. The tree and the balance after global routing came out
as in pass 23, and the ECO stage turned wire6163 into a buf_8::

    Clock balance, func_a, routed, clk_fab: latest 3.288, earliest 2.756, skew 0.532 ns (routed extraction)
    Clock balance, routed: 7 series clock buffers inserted.
    wire6163, added by repair_design as sky130_fd_sc_hd__clkbuf_1, is now sky130_fd_sc_hd__buf_8.
    ECO result at func_a_ss_100C_1v60: setup 0.707 ns ..., 0 max_slew violations, 0 max_capacitance violations

Sign-off: **SIGNOFF PASS porrima_svs: 28 passed**; not applicable: lock,
frozen, rebuilt, levels, faults, record. Lock is not applicable in a clone
outside the project's folder; the release run below ran it. Own scripts: 10
passed, 0 failed. The clock report::

    func_a core    3624     14     3.436    2.969    0.466  pass (latest at u_cmd.record_count\[13\]$_DFFE_PN0P_/CLK)
    func_a fab      886      2     3.310    2.803    0.507  pass (latest at u_host.abort_pending$_DFF_PN0_/CLK)
    shift  fab      886      2     3.334    2.827    0.507  pass (latest at u_host.abort_pending$_DFF_PN0_/CLK)

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 20
     - Pass 24
   * - setup, func_a at ss (ns)
     - +0.868
     - +0.707
   * - worst SRAM read, func_a at ss (ns)
     - +0.971 (bank 0)
     - +1.155 (threshold table)
   * - hold, worst (ns)
     - +0.052 (ff)
     - +0.049 (shift, ff)
   * - clk_core insertion / skew, func_a (ns)
     - 3.436 / 0.473
     - 3.436 / 0.466
   * - clk_fab insertion / skew, func_a (ns)
     - 3.453 / **0.617**
     - 3.310 / 0.507
   * - clock-pin slew at tt (ps)
     - 130
     - 128
   * - static drop
     - 0.338% (6.08 mV)
     - 0.340% (6.12 mV)
   * - synthesized cells
     - 36,218
     - 36,415
   * - power, workload (mW)
     - 122.1
     - 123.7

The worst setup path at ss is now in the sync tree (u_grade.pattern to
u_sync.tree), 0.16 ns less than pass 20's, since the host-side change moved
the placement. Not checked in this run: capture in test mode, and the
fourth clk_fab edge that a rst_core_n falling too close to an edge can add
before s_axis_tready falls, which no timed simulation covers.

