Pass 9 and pass 10: the slew pin, then the clock balance
=========================================================

Pass 9 is one ``make signoff`` on 8 threads from a fresh clone of 1b42784
with an empty build folder: pass 8's flow with the ECO stage's driver
upsizing (21d61c9) and the three slew rows taken out of signoff/pending. It
ran from 04:24 to 06:45 UTC (2 h 21 min of wall clock, slower than pass 8's
1 h 58 min because pass 10 ran beside it from 05:11 on 7 threads) and exited
with the failure of the clock report.

Pass 10 is one ``make signoff`` on 7 threads from a fresh clone of 1f70c52
with an empty build folder: pass 9's flow with the clock balance after global
routing (runs/clock_tree.rst, round 7).

Pass 9
------

Every stage up to the ECO stage gave pass 8's figures, since no input of
those stages changed (global route: setup ss +0.125 ns, hold ff +0.052 ns;
detailed route: 0 router markers, 0 nets with antenna violations). The ECO
stage in func_a upsized the driver of the slow SRAM input and two more::

    [INFO FLW-1139] Slew drivers upsized: place4828 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_8; place4639 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_8; place4850 sky130_fd_sc_hd__buf_2 -> sky130_fd_sc_hd__buf_4.
    [INFO FLW-1134] func_a repair: 4 cells added, 24 nets to route again.
    [INFO FLW-1146] 1 open nets routed afresh: clknet_1_0__leaf_clk_fab_int_t2_t3.
    [INFO FLW-1140] ECO route: 0 router markers, 0 nets with antenna violations after 0 repairs.

The sign-off command (its run inside ``make signoff``) gave::

    PASS  electrical   28 of 28 items passed, 934 s
    SIGNOFF PASS porrima_svs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures (runs/signoff.csv as pass 9 wrote it, equal to pass 8's but for
cell area 350,758 um2, worst hold +0.049152 ns and power 121.123 mW):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss / tt / ff (ns)
     - Hold ss / tt / ff (ns)
   * - func_a
     - +0.556 / +3.792 / +4.388
     - +0.326 / +0.123 / +0.050
   * - func_b
     - +3.681 / +5.373 / +5.963
     - +0.324 / +0.123 / +0.049
   * - shift
     - +6.998 / +9.798 / +10.748
     - +0.360 / +0.123 / +0.053

Worst paths: setup in func_a at ss from u_grade.pattern[19] to
u_sync.tree[7].stage[7].compress.source[0][3]; hold in func_b at ff from
smp_data[43] to u_front.sample_data[43]. Clock-pin slew at tt 132.47 ps at
u_host.list_total[8]; clk_fab port skew 0.326 ns at ss (at most 0.6).

Own scripts: 7 of 8 passed. The clock report failed on clk_fab's skew, as in
pass 8, since the tree is the same::

    func_a fab      869      2     3.193    2.515    0.678  FAIL (latest at u_rewrite.u_list1.dout1\[10\]$_DFF_P_/CLK)
    func_b fab      869      2     3.193    2.515    0.678  FAIL (latest at u_rewrite.u_list1.dout1\[10\]$_DFF_P_/CLK)
    shift  fab      869      2     3.216    2.538    0.678  FAIL (latest at u_rewrite.u_list1.dout1\[10\]$_DFF_P_/CLK)

clk_core met its targets (3.445 / 3.473 / 2.959 ns, skew 0.510 ns). The
clock-mux proof, its spoiled run, the floorplan check, the scan shift
(1,220 cycles, 0 mismatches), the four-state run and the receipt checks with
their spoiled runs passed with pass 8's figures.

So pass 9 closes the slew miss: the sign-off command gives SIGNOFF PASS. It
does not sign the design off, because the clock report is one of the
project's own scripts and it fails.

Pass 10
-------

Pass 10 ran from 05:11 to 07:28 UTC (2 h 17 min of wall clock, on 7 threads, beside pass 9 until 06:45) and exited with 0. Synthesis, placement and the tree gave
pass 8's figures. The global-route stage's clock balance did as it had on
the copy of pass 8's tree (runs/clock_tree.rst, round 7), to the picosecond::

    [INFO FLW-1160] Clock balance, before, clk_fab: latest 3.167, earliest 2.563, skew 0.604 ns (slow corner, global-route parasitics)
    [INFO FLW-1160] Clock balance, after round 2, clk_fab: latest 3.167, earliest 2.749, skew 0.418 ns (slow corner, global-route parasitics)
    [INFO FLW-1164] Clock balance: 151 series clock buffers inserted.
    [INFO FLW-1103] 5_1_grt timing (ns): setup slow 0.125, hold slow 0.338, setup typ 3.794, hold typ 0.131, setup fast 4.387, hold fast 0.052

Detailed routing ended with 0 router markers and 0 nets with antenna
violations. The ECO stage upsized the slow SRAM input's driver again
(place4828 buf_4 to buf_8, and place4639), added 5 cells in func_a and 3 in
shift, found one open clock net in its extraction and routed it afresh::

    [INFO FLW-1146] 1 open nets routed afresh: clknet_2_3_0_clk_fab_int_regs_t3.
    [INFO FLW-1140] ECO route: 0 router markers, 0 nets with antenna violations after 0 repairs.

The ECO stage's own report after its route agreed with the sign-off command
on the worst setup and hold of every mode and corner within 5 ps (func_a ss
setup 0.534 against 0.5338 ns, func_b ff hold 0.052 against 0.0508 ns, shift
ss hold 0.374 against 0.369 ns). The stock final report (FLW-1103 at
6_final) read hold at ff as +0.005 ns, because it times the flow's SDC, with
both formats and test_mode free, in one session with all three corners; it
is not a sign-off figure and is not used.

The sign-off command (its run inside ``make signoff``) gave::

    PASS  electrical   28 of 28 items passed
    PASS  clocks       21 of 21 items passed, 1188 s
    SIGNOFF PASS porrima_svs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss / tt / ff (ns)
     - Hold ss / tt / ff (ns)
   * - func_a
     - +0.534 / +3.791 / +4.388
     - +0.332 / +0.110 / +0.051
   * - func_b
     - +3.659 / +5.372 / +5.963
     - +0.329 / +0.110 / +0.051
   * - shift
     - +6.998 / +9.802 / +10.752
     - +0.369 / +0.110 / +0.052

Worst paths, from the sign-off command's report:

- func_a setup at ss: u_grade.pattern[19] to
  u_sync.tree[7].stage[7].compress.source[0][3], +0.534 ns; hold at ff:
  smp_data[43] to u_front.sample_data[43], +0.051 ns.
- func_b setup at ss: the same path, +3.659 ns; hold at ff: smp_data[43] to
  u_front.sample_data[43], +0.0508 ns (the design's worst hold).
- shift setup at ss: u_clock_mux.u_sync_a.q to u_cmd.u_mux_sync.meta[0],
  +6.998 ns; hold at ff: u_rewrite.u_list0.dout1[23] to
  u_rewrite.u_list0.dout1[24] (scan), +0.052 ns.

Other figures: clock-pin slew at tt 133.09 ps at u_host.list_total[8];
worst data slew at ss 1.286 ns at u_rewrite.u_list1.u_macro/addr1[4] (the
former din0[24] miss is no longer the worst); clk_fab port skew 0.198 ns at
ss; power 121.3 mW in func_a on the workload (SRAMs 79.0 mW); static IR drop
0.052% (0.933 mV) on each rail; cell area 351,391 um2 (pass 9: 350,758),
42,358 placed cells, utilization 50.34%; drc, lvs, routing, parasitics and
antenna pass.

Own scripts: 8 of 8 passed, and ``make signoff`` exited with 0. The clock
report on the views' slow SPEF::

    func_a core    3623     14     3.423    2.961    0.462  pass (latest at u_cmd.update_low\[4\]$_DFFE_PN0P_/CLK)
    func_a fab      869      2     3.237    2.683    0.554  pass (latest at u_rewrite.u_list0.dout1\[25\]$_DFF_P_/CLK)
    func_b core    3623     14     3.448    2.985    0.462  pass (latest at u_cmd.update_low\[4\]$_DFFE_PN0P_/CLK)
    func_b fab      869      2     3.237    2.683    0.554  pass (latest at u_rewrite.u_list0.dout1\[25\]$_DFF_P_/CLK)
    shift  core    3623     14     2.936    2.474    0.462  pass (latest at u_cmd.update_low\[4\]$_DFFE_PN0P_/CLK)
    shift  fab      869      2     3.260    2.706    0.554  pass (latest at u_rewrite.u_list0.dout1\[25\]$_DFF_P_/CLK)

clk_fab's skew fell from 0.678 to 0.554 ns; it read 0.418 ns on the
global-route estimate, 0.136 ns less, more than the 0.08 ns that passes 7
and 8 showed, so the balance target's margin was needed. The latest fab
sink moved from the list-1 to the list-0 read registers (3.193 to 3.237 ns),
behind the level-2 net that the ECO route left open and the next route
rebuilt. clk_core's skew fell from 0.510 to 0.462 ns, since the balance also
delayed some early core leaves.

The clock-mux proof on the views' SPEF passed at every corner in func_a and
func_b: least enable hold +0.218 ns (u_gate_b at ff), least pulse-width
slack +4.71 ns (clk_a at ss, at u_map.u_bank2.u_macro/clk0), and its spoiled
run failed as it should. The floorplan check (48.02%, 8 macros, 4,476 scan
flops in 8 chains), the scan shift of the routed netlist (1,220 cycles,
0 mismatches), the four-state run and the receipt checks of the views with
their spoiled copies passed.

Pass 10 is the first run in which the sign-off command gives SIGNOFF PASS
and every own script passes. Its record is runs/signoff.csv and the routed
picture runs/routed.png.

runs/routed.png is pass 10's routed block (6_final.odb), drawn by
flow/scripts/routed_picture.tcl with ``QT_QPA_PLATFORM=offscreen`` and
``WIDTH=1280``.
