Routing
=======

Global route on the ci-3 tree
-----------------------------

The ci-3 tree database (commit 6ffc82d) stopped in global route with 18
overflows at under 20% usage on every layer (runs/clock_tree.rst). The
congestion report put every one of them in the row of routing cells just
above an SRAM's top edge, at y = 496.8, 517.5, 1104.0 and 1662.9 um::

    violation type: Vertical congestion
        srcs: net:u_grade.counter_data[10] net:u_grade.u_histogram.macro_dout1[21]
        comment: capacity:1 usage:2 overflow:1
        bbox = (1041.9000, 496.8000) - (1048.8000, 503.7000) on Layer -

Routing cells are 6.9 um square from the die origin. The macro placement
script had put each top edge 0.8 um above a cell boundary, so the macro
entered that row by 0.8 um, and the router took away nearly all of the
row's vertical capacity along the macro's whole width. Nets from the pins on
that edge, and nets passing along it, then had nowhere to go. The bottom
edges, which enter their rows by 1.7 to 3.4 um, showed no overflow.

We tried the settings and the macro position on the tree database in short
global-route sessions (pin access, then ``global_route -allow_congestion
-congestion_iterations 10``, 3 threads each). The macros were moved in the
database for the last four rows only, and the cells were not legalized
again, so these sessions judge the router and nothing else.

.. list-table::
   :header-rows: 1

   * - Session
     - Change
     - Congested routing cells
   * - x0
     - none (layer adjustment 0.2 on met1 to met4)
     - 33
   * - x1, x2, x4
     - ``-grid_origin`` moved by 1.3, 3.8 and 2.3 um
     - 33 each, the same cells (the option did not move the grid)
   * - x3
     - layer adjustments 0.45, 0.35, 0.1, 0.1
     - 39
   * - y3
     - macros 5.9 um up (tops 6.7 um into the row)
     - 187, all above top edges
   * - y1, y2
     - macros 0.8 and 1.2 um down (tops on and 0.4 um below a boundary)
     - stopped with GRT-0183 (heap underflow) on a level-4 clock branch net
   * - y1n
     - as y1, with the trunk rule taken off every clock net
     - 0

A full route of the ci-3 database with ``-allow_congestion`` (run A) ran
repair after the first global route and then stopped in the incremental
route, which does not take that option::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The macro placement script now puts every top edge on a routing-cell
boundary. The trunk rule, which was on every branch level, now stays on the
root nets and the first three levels, where the long wires are. The crash in
y1 was on a level-4 net, and the 18 overflows had nothing to do with the
rule. Both changes need a rebuild from the floorplan (pass 1 below).

Pass 1: first routed block
--------------------------

Pass 1 is a clean build from synthesis to GDS of commit 1d3d069 (``make -C
flow finish``, 8 threads, 83 minutes), with the SRAM tops on routing-cell
boundaries and the second-round tree scripts. Global route had no overflow on
any layer, and detailed route converged from 19,822 violations in its first
iteration to none in the 23rd::

    Total          2054266        292668           14.25%             0 /  0 /  0
    [INFO FLW-1103] 5_1_grt timing (ns): setup slow 0.042, hold slow 0.238, setup fast 4.527, hold fast 0.040
    [INFO FLW-1110] Detailed route: 0 router markers, 0 nets with antenna violations.

Antenna repair after global route inserted 2,746 diodes in five rounds and
left 11 violations, and the repair after detailed route took 174 more. Stage
times: global placement 8 minutes, tree 2, global route with repair 9,
detailed route with two antenna rounds 62, final report 3.

The tree missed its targets on this placement (``make -C flow
clock_report`` on the tree database): clk_core 3.78 / 3.81 / 3.27 ns
(func_a / func_b / shift) with 0.60 ns of skew, and clk_fab 3.35 ns with
0.95 ns of skew. The placement moved with the macros, and the latest sinks
are now the list1 SRAM's clock pins.

The full sign-off run on this block (``signoff run
signoff/porrima_svs.toml``, 42 minutes) passed 23 checks and failed seven:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - rtl
     - 18 of 4,556 registers differ from the RTL
     - synthesis merged the eight correlation registers of svs_sync into two memory words, whose bits took other names; fixed in the RTL
   * - drc, lvs
     - gds/wires: met2 to met5 fill missing from the GDS
     - the platform's stream map has no fill layers; fixed with a run-time copy of the map. The kit's deck found no marker, and opens, shorts, ports and devices passed.
   * - slack
     - hold -0.900 ns in func_b at ss, -0.118 ns in func_a and shift at tt
     - func_b: u_clock_mux.u_sync_b.q to u_cmd.u_mux_sync.meta[1], clocked at the port and at the end of the tree, a path that the flow's constraints (format A) do not time for hold; func_a and shift: a scan path between two list1 read registers, worst at the typical corner, which the flow does not repair
   * - clocks
     - the mux synchronizers hang on the clock ports with no tree; clock-pin slew at tt up to 322 ps (541 of 4,480 pins over 150 ps)
     - the tree's leaf and branch loads are sized for the slow corner's 1.5 ns limit, not for the typical 150 ps
   * - electrical
     - slew at ss on 226 pins (worst 1.89 ns on u_burst._1574_), capacitance on 20, three SRAM dout1 pins over 27.6 fF at tt, clk_a, clk_b and clk_scan with no input buffer
     - repair ran on the flow's estimates before the antenna diodes were added; the SRAM pins and clock ports are outside the flow's repair
   * - record
     - no row in runs/signoff.csv
     - the run was not made with ``--record``

Setup passed everywhere, worst +0.602 ns in func_a at ss. Static IR drop was
0.05% (0.93 mV) with the met5 pins as sources, power 113 mW of which the
SRAMs take 79 mW. The bench, gate-level simulation of both netlists, coverage
(99.5% of lines, 98.9% of branches), mutants, crossings, equivalence,
structure, placement, routing, antenna, grid, macros, corners, parasitics,
constraints, exceptions and SDC checks passed.

The project's own scripts on this block: scan shift through all eight chains
and the four-state run passed. The clock report stopped on the antenna diodes
of the routed clock nets, and the floorplan check on a call that the routed
wires do not support. Both scripts are mended (diodes are loads; routed
layers are left to the sign-off command's routing check).

Pass 3: RTL fix and the new tree scripts
----------------------------------------

Pass 3 is a clean build of commit ed96c37 (``make -C flow finish``, 8
threads, 100 minutes): the correlation sums registered in their trees, the
tree scripts of commit 031cbd6 (clk_core trunk driven by its first branch
buffers, two gate roots, twins on branches over 0.15 pF) and the fill map.
Pass 2, the same tree scripts on the pass-1 placement, was stopped in
detailed route once pass 3 had started; its global route had no overflow and
setup 0.000 ns at ss.

::

    [INFO FLW-0954] Placed timing: 1.051 ns WNS, 0.000 ns TNS
    [INFO FLW-0990] 32 heavily loaded branch buffers got a twin.
    [INFO FLW-0981] After the tree: setup 0.796 ns WNS, 0.000 ns TNS, hold 0.050 ns
    Total          2054417        273708           13.32%             0 /  0 /  0
    [INFO FLW-1103] 5_1_grt timing (ns): setup slow 0.113, hold slow 0.189, setup fast 4.431, hold fast 0.023
    [INFO FLW-1110] Detailed route: 0 router markers, 0 nets with antenna violations.

Clock report on the routed block (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core insertion / skew (ns)
     - clk_fab insertion / skew (ns)
   * - func_a
     - 3.51 / 0.56 (insertion missed by 0.01)
     - 2.94 / 0.61 (skew missed by 0.01)
   * - func_b
     - 3.55 / 0.56 (insertion missed by 0.05)
     - 2.94 / 0.61
   * - shift
     - 3.00 / 0.56
     - 2.95 / 0.61

Against pass 1 the new tree scripts took 0.27 ns off clk_core and 0.35 ns off
clk_fab's skew. The latest clk_core sink is a bank 1 read register, and the
latest clk_fab sink the host's hand-toggle synchronizer.

The full sign-off run on pass 3 (``signoff run signoff/porrima_svs.toml
--record``, 12 jobs, 35 minutes) ended in SIGNOFF FAIL with 24 checks passed.
The rtl check now passes, and so do bench, gatesim, coverage, mutants,
equivalence, structure, crossings, placement, macros, grid, routing,
antenna, power, IR, corners, parasitics, constraints, exceptions and SDC.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs
     - gds/wires: the GDS lacks the met2 to met5 fill. The platform's config
       set KLAYOUT_TECH_FILE after ours, so the run-time map was not used. The
       kit's deck found no marker, and opens, shorts, ports and devices passed.
   * - slack
     - hold -0.962 ns (func_b, ss), -0.617 ns (tt) and -0.467 ns (ff) on
       u_clock_mux.u_sync_b.q to u_cmd.u_mux_sync.meta[1]; hold -0.013 ns in
       shift at ff on u_rewrite.hand_toggle[1] to u_host.u_hand_sync.meta[1];
       removal -0.007 ns at tt on two u_cmd.taken_count resets
   * - clocks
     - u_sync_a and u_sync_b clocked from the ports with no tree; clock-pin
       slew at tt 399 ps on u_host.hand_seen[0] (543 of 4,480 pins over
       150 ps)
   * - electrical
     - slew at ss on 30 pins (worst u_grade.u_thresholds.u_macro/din0[2],
       2.17 ns), capacitance at ss on 10, SRAM dout1 at tt on 2 (30.1 fF for
       27.6 fF), no input buffer on clk_a, clk_b and clk_scan

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Pass 1
     - Pass 3
   * - setup slack, worst (func_a, ss)
     - +0.602 ns
     - +0.630 ns
   * - hold slack, worst (func_b, ss)
     - -0.901 ns
     - -0.962 ns
   * - hold slack, func_a at ss / tt / ff
     - -0.027 / -0.118 / -0.059 ns
     - +0.019 / -0.007 / +0.001 ns
   * - clock-pin slew at tt
     - 322 ps
     - 399 ps
   * - slew / capacitance misses at ss
     - 226 / 20 pins
     - 30 / 10 pins
   * - wire length, vias
     - 2.033 m, 288,249
     - 1.903 m, 280,646
   * - power, IR drop
     - 113.2 mW, 0.05%
     - 113.2 mW, 0.05%

The GDS was then streamed again from the pass-3 DEF with the map passed on
ORFS's command line, and holds 287,031 / 299,373 / 336,430 / 79,328 fill
shapes on 41/28, 34/28, 51/28 and 59/28. On that GDS ``signoff run --only
drc,lvs`` passed every lvs item in 21 minutes. Its only failure was the
pending row itself, with no miss left under it, and the row is removed.
Its drc run had not ended when that session stopped, so ``signoff run
--only drc`` was run again on the same GDS (4 threads, 31 minutes). The
kit's deck ran its 236 rules with no marker, gds/wires and gds/cells passed,
and the only failure was again the pending row, which is removed::

    gds/wires   pass   0 shapes of the database are missing from the GDS
    gds/cells   pass   0 cells differ between the GDS and the database
    deck        pass   ran 236 KLayout rules
    drc_violations = 0

The SRAM macros are black boxes to the deck, and density was not checked.

The project's own scripts on pass 3: the floorplan check (48.02% at the
floorplan), scan shift through all eight chains and the four-state run pass.
The clock report fails as in the table above. No ECO has been made.
