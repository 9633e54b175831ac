Pass 4: the fifth clock tree routed, and sign-off
=================================================

Pass 4 is a clean build of commit 11dcc94 in a fresh clone with an empty
build folder (``make route``, 8 threads), restarted once from the placement,
then finished at 3a85edc. The sign-off command ran on it with ``--record``
and the project's own scripts with ``make own-checks``. It is not one ``make
signoff``: the ECO stage stopped on this database (below), so fill, the final
report and the GDS (``make -C flow do-finish do-gds``) and the views (``make
views``) ran on the database before the ECO.

Routing
-------

The first global route stopped on a clock net of the third branch level::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_7_0_clk_fab_int_regs_t1_t2
    [ERROR GRT-0183] Net clknet_3_4_0_clk_fab_int_regs_t1: heap underflow during 3D maze routing.

Both nets are two-pin twin nets with the trunk rule. The rule now covers the
roots and the first two levels only (d54a261), and the run was restarted
from the placement. The second global route had no overflow (14.2% usage),
and detailed routing ended with 0 router markers and 0 antenna violations.

.. list-table::
   :header-rows: 1

   * - Stage (flow's own report)
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - placement
     - +0.980 (slow)
     -
   * - tree
     - +0.711 (slow)
     - +0.051 (worst)
   * - global route, after antenna diodes
     - -0.288 / +3.984 / +4.488
     - +0.292 / +0.073 / +0.022
   * - final, flow's extraction
     - +0.666 / +3.912 / +4.395
     - +0.291 / +0.065 / -0.002

At the tree stage the worst clock-pin slew at typ was 120 ps, none over 150.

ECO stage
---------

``make -C flow eco`` on a copy of the routed database stopped in its first
session, before any edit was routed::

    [INFO FLW-1130] Before the func_a repair at func_a_ff_n40C_1v95: setup 4.465 ns, hold 0.008 ns.
    [INFO FLW-1132] 0 delay cells inserted at hold endpoints in 0 rounds.
    [WARNING DPL-0011] Padding check failed (1).
     u_map.u_bank2.u_macro_45
    [ERROR DPL-0033] detailed placement checks failed.

The ECO locks every unchanged cell before legalizing, and the conb padding of
pre_grt.tcl then fails on a tie cell that the router had left as it was. On
the pass-3 database the same stage ran to the end but rerouted far more than
it had changed, and sign-off then read new hold misses of up to -0.054 ns
and a setup loss of 0.33 ns at ss. The stage is committed, but it does not
close yet, and none of pass 4's figures include it.

Sign-off
--------

``signoff run signoff/porrima_svs.toml -j 8 --record`` (signoff 1.6d, 46
minutes)::

    SIGNOFF FAIL porrima_svs (not signed off): 25 passed; failed: slack, clocks, electrical

The lock check was not applicable in the clone, which lies outside the
project's own folder. clocks failed only on pending rows that no longer had
a miss under them (tree, slew), and these rows are removed. drc passed on the
GDS with its fill (0 markers, 46 minutes), and lvs passed in full. Worst
clock-pin slew at typ is 126 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - ss setup / hold (ns)
     - tt setup / hold (ns)
     - ff setup / hold (ns)
   * - func_a
     - +0.320 / +0.281
     - +3.951 / +0.060
     - +4.465 / +0.008
   * - func_b
     - +3.445 / -0.750
     - +5.533 / -0.462
     - +6.040 / -0.383
   * - shift
     - +7.158 / +0.281
     - +9.911 / +0.060
     - +10.825 / +0.008

The ff hold of +0.008 ns in func_a and shift is met, but under the 50 ps
margin that the flow aims at. Power is 121.2 mW, IR drop 0.05% (0.93 mV) on
each rail, cell area 348,534 um2 (50.28% with fill and taps), 1.979 m of
wire.

Closed against pass 3: the clock-pin slew at typ (150 ps bar, 543 pins over
before), the tree check (the mux synchronizers now hang below the port
buffers), the port buffers, the shift hold at ff and the removal at tt. The
func_b hold on the status synchronizer stays, at -0.750 ns, because the flow
still does not see it and the ECO stage did not run. Slew and capacitance at
ss are worse (63 and 9 pins), mostly on nets with antenna diodes added after
the last repair.

Own scripts
-----------

``make own-checks``: 7 passed, 1 failed. The clock-mux checks (enable setup
and hold at both gates, pulse width on the core clock, func_a and func_b at
every corner), the floorplan check (48.02%), scan shift through all eight
chains, the four-state run and the receipt checks of the views (LEF, nine
Liberty models) passed, and every spoiled copy failed as it should. The clock
report failed:

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core insertion / skew (ns)
     - clk_fab insertion / skew (ns)
   * - func_a
     - 3.623 / 0.711
     - 3.405 / 0.935
   * - func_b
     - 3.654 / 0.711
     - 3.405 / 0.935
   * - shift
     - 3.134 / 0.711
     - 3.427 / 0.935

These read the slow corner's extracted SPEF of the views. The same routed
database on placement parasitics reads 3.391 / 0.411 and 2.947 / 0.545 in
func_a, the figures that the tree was judged on at the tree stage. The clock
wire estimate (met3 RC) is therefore too optimistic for the routed leaf and
branch nets, by 0.23 ns on insertion and by up to 0.4 ns on skew. The next
tree round must be judged on a clock-wire estimate calibrated against this
extraction, or on global-route parasitics.

Clock-mux checks at ss, from ``make clock-mux-proof``::

    pass func_a slow  u_gate_a/GATE  setup      10.707 ns  from u_clock_mux.u_sync_a.q$_DFF_PN0_/Q, clock clk_a
    pass func_a slow  u_gate_a/GATE  hold        0.845 ns  from u_clock_mux.u_sync_a.q$_DFF_PN0_/Q, clock clk_a
    pass func_a slow  u_gate_b/GATE  setup      13.782 ns  from u_clock_mux.u_sync_b.q$_DFF_PN0_/Q, clock clk_b
    pass func_a slow  u_gate_b/GATE  hold        0.905 ns  from u_clock_mux.u_sync_b.q$_DFF_PN0_/Q, clock clk_b
    pass func_a slow  pulse width    low/high    4.680 ns  at u_map.u_bank0.u_macro/clk1, worst of 7250 clk_a clock pins
    pass func_b slow  pulse width    low/high    6.280 ns  at u_map.u_bank0.u_macro/clk1, worst of 7250 clk_b clock pins

The smallest enable hold at any corner is 0.224 ns (u_gate_a, ff). The mux
has no inferred gating check at the OR or the scan mux in the functional
modes, because test_mode is held by case analysis there. The bench's A-B-A
run (``+test=mux``) switches the format twice in 18,746 clk_a and 14,996
clk_b cycles (234 us).
