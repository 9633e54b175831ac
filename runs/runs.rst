Runs
====

One row a run that reached a stage of the flow. Slack figures are func_a at
the slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-26
     - 5eb2554
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36,180 cells, 0.257 mm2 cells
     - trial_synthesis.rst
   * - final (placement)
     - 5bd4660
     - detailed placement
     - +0.404
     - 0.000
     - \-
     - \-
     - \-
     - 48.1% at the floorplan, core 2724 x 1817 um
     - placement_trial.rst
   * - final (tree trial)
     - 5bd4660
     - clock tree, global route
     - +0.208
     - 0.000
     - +0.051 (fast)
     - 437
     - \-
     - \-
     - placement_trial.rst
   * - tree rework (committed scripts)
     - dfeabb2
     - clock tree on the final placement
     - +0.014
     - 0.000
     - +0.050 (fast)
     - \-
     - \-
     - 333 clock gate copies added
     - clock_tree.rst
   * - ci-2 (clean rebuild)
     - dfeabb2
     - clock tree
     - +0.153
     - 0.000
     - +0.051 (fast)
     - \-
     - \-
     - 48.3% placed, 8 scan chains
     - clock_tree.rst
   * - ci-3 (tree only, on ci-2)
     - 6ffc82d
     - clock tree
     - +0.196
     - 0.000
     - +0.050 (fast)
     - \-
     - \-
     - clk_core 3.69 ns / 0.52 ns, clk_fab 2.99 / 0.58
     - clock_tree.rst
   * - ci-3 global route
     - 6ffc82d
     - global route (failed on overflow)
     - \-
     - \-
     - \-
     - 18
     - \-
     - 14.7% routing usage
     - clock_tree.rst
   * - run A (ci-3 with congestion allowed)
     - 12915c6
     - global route (stopped in the incremental route, GRT-0232)
     - \-
     - \-
     - \-
     - 18
     - \-
     - \-
     - routing.rst
   * - pass 1
     - 1d3d069
     - GDS and full sign-off (FAIL: rtl, drc, lvs, slack, clocks, electrical, record)
     - +0.602 (sign-off, ss)
     - 0.000
     - -0.901 (func_b, ss)
     - 0
     - 0 router markers
     - 49.98% with fill and taps, 333,671 um2 of cells
     - routing.rst
   * - pass 3
     - ed96c37
     - GDS and full sign-off (FAIL: drc, lvs, slack, clocks, electrical)
     - +0.630 (sign-off, ss)
     - 0.000
     - -0.962 (func_b, ss); func_a -0.007 (removal, tt)
     - 0
     - 0 router markers
     - 49.88% with fill and taps, 328,905 um2 of cells
     - routing.rst
   * - pass 4
     - 11dcc94, finished at 3a85edc
     - GDS and full sign-off, no ECO (FAIL: slack, clocks on stale pending rows, electrical)
     - +0.320 (sign-off, ss)
     - 0.000
     - -0.750 (func_b, ss)
     - 0
     - 0 router markers, drc 0
     - 50.28% with fill and taps, 348,534 um2 of cells
     - pass4.rst
   * - pass 5
     - b218fa0, finished at 9b060df
     - GDS with the ECO stage, views, full sign-off by ``make signoff`` (FAIL: routing, drc, lvs, parasitics on 43 clock nets that the ECO route opened; slack)
     - +0.966 (sign-off, ss)
     - 0.000
     - -0.034 (ff, every mode)
     - 0
     - 0 router markers, drc 115 minimum-area markers
     - 50.35% with fill and taps, 352,065 um2 of cells
     - pass5.rst
   * - pass 5b
     - 9b060df
     - pass 5's database before the ECO stage, to GDS, views and full sign-off (FAIL: antenna, one net; stale pending rows)
     - +0.950 (sign-off, ss)
     - 0.000
     - +0.011 (ff, every mode)
     - 0
     - 0 router markers, drc 0
     - 50.35% with fill and taps, 351,933 um2 of cells
     - pass5.rst
   * - pass 6
     - d55b799 (pending from eb217aa)
     - GDS with the ECO stage, views, full sign-off by ``make signoff`` (FAIL: routing, drc, lvs, parasitics on one clock net that the ECO route left open)
     - +0.960 (sign-off, ss)
     - 0.000
     - +0.054 (func_b, ff)
     - 0
     - 0 router markers before the ECO; drc 4 minimum-area markers on the open net
     - 50.36% with fill and taps, 352,370 um2 of cells
     - pass6.rst
   * - round 6, variants A to C
     - d55b799 with each change
     - global route on pass 6's placement, 3 threads each
     - +0.125 to +0.265 (global route)
     - \-
     - -0.004 to +0.052 (ff, global route)
     - 0
     - \-
     - \-
     - clock_tree.rst
   * - pass 7
     - 22b3ece, ECO stage and after at 058e66a
     - GDS with the ECO stage, views, full sign-off by ``make signoff``, restarted once from the ECO stage (FAIL: electrical, one SRAM input 1% over its slew limit at ss)
     - +0.556 (sign-off, ss)
     - 0.000
     - +0.049 (func_b, ff)
     - 0
     - 0 router markers, drc 0
     - 50.32% with fill and taps, 350,740 um2 of cells
     - pass7.rst
   * - pass 8
     - 058e66a (pending from 64d793a)
     - one ``make signoff`` from a fresh clone: GDS with the ECO stage, views, full sign-off, own scripts (OPEN: the slew pin and clk_fab skew are pending)
     - +0.556 (sign-off, ss)
     - 0.000
     - +0.049 (func_b, ff)
     - 0
     - 0 router markers, drc 0
     - 50.32% with fill and taps, 350,740 um2 of cells
     - pass7.rst
   * - round 7, two versions
     - 1b42784 with the clock balance (target 0.45, then 0.40 as committed in 1f70c52)
     - global route on pass 8's tree, 6 threads each
     - +0.125 (global route)
     - \-
     - -0.007, then +0.052 (ff, global route)
     - 0
     - \-
     - \-
     - clock_tree.rst
   * - pass 9
     - 1b42784
     - one ``make signoff`` from a fresh clone on 8 threads: GDS with the ECO stage, views, full sign-off (PASS), own scripts (clock report FAIL on clk_fab skew 0.678 ns)
     - +0.556 (sign-off, ss)
     - 0.000
     - +0.049 (func_b, ff)
     - 0
     - 0 router markers, drc 0
     - 50.32% with fill and taps, 350,758 um2 of cells
     - pass9.rst
   * - pass 10
     - 1f70c52
     - one ``make signoff`` from a fresh clone on 7 threads: GDS with the clock balance and the ECO stage, views, full sign-off (PASS), own scripts (8 of 8 pass)
     - +0.534 (sign-off, ss)
     - 0.000
     - +0.051 (func_b, ff)
     - 0
     - 0 router markers, drc 0
     - 50.34% with fill and taps, 351,391 um2 of cells
     - pass9.rst
   * - pass 11
     - 88eb11d
     - ``make signoff`` from a fresh clone on 7 threads (release 1.1 rebuilt): GDS, views; its sign-off step stopped
     - +0.534 (ECO stage report, ss)
     - 0.000
     - \-
     - 0
     - one clock net open after the ECO route, routed again
     - \-
     - pass11.rst
   * - pass 12
     - 901ccab
     - one ``make signoff`` from a fresh clone on 7 threads: strap-end supply pins, SRAM antenna area 0.222 um2; full sign-off (PASS), own scripts (8 of 8 pass)
     - +0.597 (sign-off, ss)
     - 0.000
     - +0.042 (shift, ff)
     - 0
     - 0 router markers, drc 0
     - 50.30% with fill and taps, 349,715 um2 of cells
     - pass11.rst
   * - pass 13
     - cb485b5
     - pass 12's build to routing, ``make signoff`` from the ECO stage on 7 threads, trunk rule put back for the ECO route; sign-off FAIL on routing and drc
     - +0.604 (sign-off, ss)
     - 0.000
     - +0.051 (ff)
     - 0
     - 14 router markers, 11 m3.2 in drc
     - 50.30%, 349,715 um2 of cells
     - pass11.rst
   * - pass 14
     - 588da6c, 4eb781e
     - pass 12's build to routing, ``make signoff`` from the ECO stage on 8 threads (59 min): full sign-off (PASS, 28), own scripts (8 of 8 pass)
     - +0.597 (sign-off, ss)
     - 0.000
     - +0.042 (shift, ff)
     - 0
     - 0 router markers, drc 0, no open net
     - 50.30% with fill and taps, 349,715 um2 of cells
     - pass11.rst
   * - grade ECO (release 1.2)
     - 4eb781e, 811021e
     - ``make eco eco-views`` (19.6 min on 6 threads) and ``make eco-check`` on pass 14's routed database: ECO sign-off (PASS, 30), own scripts
     - +0.597 (sign-off, ss)
     - 0.000
     - +0.042 (shift, ff)
     - 0
     - 0 router markers, drc 0, no open net
     - 50.31%, 350,096 um2 of cells, 44 cells added
     - eco.rst
   * - pass 15
     - a3db529
     - one ``make eco-signoff`` from a fresh clone on 7 threads (2 h 48 min), guard strips (attempt 2): ECO sign-off (PASS, 31), own scripts 9 of 10, receipt 8 arcs over; then ``make signoff`` of the base block in the same clone (PASS, 29; own scripts 8 of 8; IR 0.343%)
     - +0.597 (base), +0.596 (ECO)
     - 0.000
     - +0.042 (shift, ff)
     - 0
     - 0 router markers, drc 0, no open net
     - 3.4972e+05 um2 of cells (base), 44 cells added
     - pass15.rst
   * - pass 16
     - a3db529, ab97e72
     - main checkout, base from an empty folder on 7 threads; attempts 3 and 4 (no routed database); release 1.2's ECO again with ``make eco eco-views``: receipt 2 arcs over, as release 1.2
     - \-
     - \-
     - \-
     - 0
     - 0 router markers in the ECO route
     - 44 cells added
     - pass15.rst
   * - pass 17
     - ab97e72
     - ``make eco-signoff`` in pass 15's clone, base up to date, release 1.2's ECO (1 h 15 min): ECO sign-off (PASS, 31), own scripts 9 of 10, receipt 2 arcs over as release 1.2
     - +0.597 (sign-off, ss)
     - 0.000
     - +0.042 (shift, ff)
     - 0
     - 0 router markers, drc 0, no open net
     - 44 cells added
     - pass15.rst
   * - pass 18
     - bb21fe4
     - clock tree on 8 threads, SRAM views at 3 ns; read paths probed at the tree (worst +1.193 ns, func_a, ss, placement parasitics); restarted from synthesis by a mid-run commit and stopped
     - +0.42 (flow, tree stage)
     - 0.00
     - +0.05 (flow, tree stage)
     - \-
     - \-
     - \-
     - pass18.rst
   * - pass 19
     - c71a508, then 9910723
     - ``make finish views`` on 7 threads from a fresh clone, then ``make signoff``: SIGNOFF PASS (29), own scripts 9 of 10 (clk_fab insertion 3.557 ns)
     - +0.883 (sign-off, ss)
     - 0.000
     - +0.041 (shift, ff)
     - 0
     - 0 router markers, drc 0
     - 36,218 cells synthesized, 0.352 mm2 cells
     - pass18.rst
   * - pass 20
     - 61b35b8, then 607dc17 and 9227c32
     - ``make signoff`` on 15 threads from a fresh clone, pins frozen, clocks at met3 and above, ECO route on its third attempt: SIGNOFF PASS (29), own scripts 9 of 10 (clk_fab skew 0.617 ns)
     - +0.868 (sign-off, ss)
     - 0.000
     - +0.052 (ff)
     - 0
     - 0 router markers, drc 0
     - 36,218 cells synthesized, 0.351 mm2 cells
     - pass18.rst
   * - pass 21
     - d5ab8f4
     - ``make finish views`` on 12 threads from a fresh clone, stopped in the ECO route: clk_fab 3.576 / 2.983 ns on the routed extraction (insertion over 3.5 ns)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - pass21.rst
   * - pass 22
     - 5c1cd5e
     - ``make signoff`` on 15 threads from a fresh clone, stopped in detailed routing: the trunk split after global routing left old routes, clk_fab 0.989 ns of skew on the estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - pass21.rst
   * - pass 23
     - b0925e7
     - ``make signoff`` on 15 threads from a fresh clone, replaced by pass 24: SIGNOFF FAIL on electrical only (a clkbuf_1 that the ECO's repair_design added, 5.7 ns of slew); clock report pass (clk_fab 3.310 / 0.507 ns)
     - +0.707 (sign-off, ss)
     - 0.000
     - \-
     - 0
     - 0 router markers, drc 0
     - \-
     - pass21.rst
   * - pass 24
     - 72a10f5
     - one ``make signoff`` on 15 threads from a fresh clone with an empty build folder: SIGNOFF PASS (28), own scripts 10 of 10
     - +0.707 (sign-off, ss)
     - 0.000
     - +0.049 (shift, ff)
     - 0
     - 0 router markers, drc 0
     - 36,415 cells synthesized, 0.354 mm2 cells
     - pass21.rst

