Pass 5: both formats in the flow, and the ECO stage
===================================================

Pass 5 is a build of the round-5 clock tree from a fresh clone with an empty
build folder, by ``make signoff`` on 8 threads. It was started at b218fa0 and
stopped once at global routing (below). The fix was pulled into the same
clone at 79d4b07, and ``make signoff`` was run again there. It went on from
the tree database, since only hook scripts that no earlier stage reads had
changed, and ran through the ECO stage, fill, GDS, views, the sign-off
command and the project's own scripts. Nothing was run by hand between the
two.

Hold in format B
----------------

On pass 4 the only hold miss was in func_b, from the B-side enable
u_clock_mux.u_sync_b.q into the status synchronizer u_cmd.u_mux_sync.meta[1]
(-0.750 ns at ss). In format B both ends run on clk_b, but the flow's
constraints described format A only, where the path crosses from clk_b to
clk_a and its hold is cut, so no repair saw it.

The flow SDC now times both formats once the tree is built. post_cts.tcl
reads it a second time with ``::clock_tree_built`` set, and it then takes back
format A's constant and cut arc on the B-side gate, so that clk_b reaches the
core through its own gate next to clk_a, cuts every path between clk_a and
clk_b with false paths, and drops the hold cut on the status synchronizer.
Before the tree the SDC stays in format A, because two clocks on the core
root would stop the tree builder. On pass 4's tree database the new view shows
the path at once::

    slow syncb min u_cmd.u_mux_sync.meta[1]$_DFF_PN0_/D slack -0.792781  clk_b
    typ syncb min u_cmd.u_mux_sync.meta[1]$_DFF_PN0_/D slack -0.598603  clk_b
    fast syncb min u_cmd.u_mux_sync.meta[1]$_DFF_PN0_/D slack -0.453472  clk_b

The first attempt separated the two clocks with a physically exclusive clock
group instead of false paths. In a fresh session that worked, but in the
tree stage, where the SDC is read for the second time, the group did not
stop the paths between clk_a and clk_b, and repair started from 3,754
violating endpoints::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -15.238 |    -7906.9 |   -13671.9 |   3754 | u_sync._19460__part3/GATE

The worst of them were timed over the 3.125 ns between a clk_a and a clk_b
edge. In the same session the two false paths brought the worst slack back to
-5.720 ns, the figure that format A alone had given before repair on pass 4.
That first clean build was stopped at this point and started again at
b218fa0.

Repair after the antenna diodes
-------------------------------

Pass 4's slew and capacitance misses at ss sat mostly on nets that the
antenna repair had given diodes after the stage's own repair_design. Two
changes were made. Every repair_design now keeps 20% from the slew and
capacitance limits (SLEW_MARGIN and CAP_MARGIN), and post_grt.tcl ran
repair_design again after repair_antennas. The second one stopped the stage,
with the repair before or after ``global_route -start_incremental``::

    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state

It was taken out again (79d4b07), and the nets with diodes are left to the
ECO stage, which repairs on extracted parasitics.

ECO stage
---------

On pass 4 the ECO stopped with DPL-0033, because the tie cells' padding is
checked on locked cells too. The new and resized cells now carry the padding
and the tie cells none while they are legalized. Run again on a copy of pass
4's routed database, the stage got through its three mode sessions::

    [INFO FLW-1134] func_a repair: 49 cells added, 188 nets to route again.
    [INFO FLW-1135] After the func_b repair at func_b_ss_100C_1v60: setup 3.994 ns, hold 0.338 ns (unrouted nets without wire).

Its detailed route then ended with 0 router markers and one net over an
antenna ratio after three repair rounds (net3638, a met2 side-area ratio of
1,312 against 400), which stopped the stage. Such a net is now named and left
to sign-off's antenna check. The same copy showed that the retry after a
DRT-1231 error was taken after every failure, because the stage's own log
line names that error. It now matches only the router's error.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage (flow's own report, both formats)
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - tree
     - +0.762 (slow)
     - +0.051 (worst)
   * - global route, after antenna diodes
     - +0.265 / +3.795 / +4.386
     - +0.128 / +0.028 / -0.004
   * - ECO stage, before its edits (per mode, extracted)
     - +0.950 / +3.767 / +4.374 (func_a)
     - +0.242 / +0.064 / +0.011 (func_a); func_b +0.308 / +0.125 / +0.052
   * - ECO stage, after its route
     - +0.966 / +3.805 / +4.403 (func_a)
     - +0.108 / -0.016 / -0.034 (every mode)

Global routing had no overflow (14.1% usage), and detailed routing ended with
0 router markers and one net over an antenna ratio, which the ECO's route
then repaired. Before its edits the ECO stage found 7 slew and 2 capacitance
misses at ss in func_a, against 63 and 9 on pass 4, so the 20% margins did
most of that work. It added 10 cells and rerouted 26 nets::

    [INFO FLW-1134] func_a repair: 10 cells added, 26 nets to route again.
    [INFO FLW-1140] ECO route: 0 router markers, 0 nets with antenna violations after 2 repairs.
    [WARNING FLW-1152] ECO result misses in func_a: hold at func_a_tt_025C_1v80; hold at func_a_ff_n40C_1v95.

Sign-off of pass 5
------------------

``make signoff`` ran ``signoff run signoff/porrima_svs.toml -j 8 --record``
(signoff 1.6d, 40 minutes)::

    SIGNOFF FAIL porrima_svs (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, slack, electrical

electrical failed only on the two pending rows that had no miss under them
any more (slew and capacitance, now removed). The other five failures have
one cause. The ECO stage's detailed route left 43 clock nets open, every one
of them a trunk or branch net with the double-width rule, and reported no
marker for them::

    fail opens: 43 of 39995 signal nets open: clk_core_gate_0_trunk5859_t1 (clkbuf_2_1_0_clk_core/A on li1 at 396.762 724.565 um does not reach clkbuf_2_1_0_clk_core_t1/A), ...
    fail rule/m3.6: 52 of 'm3.6 : min. m3 area : 0.240um²' at (1546.98, 1728.22) in porrima_svs, ...

lvs, routing and parasitics read the same 43 nets, and drc the wire stubs
left on them. The database before the ECO has none of this (pass 5b, below).
The ECO did not touch these nets. For the three nets that we read, the cells
and their places are the same before the ECO and in each mode's result, and
each net keeps its wire and its guides, so the detailed route in the ECO's
last session cut them. Our guess, not yet tested,
is that the router rerouted the nets with the trunk rule, which it checks at
the LEF's spacing, and the fix to try first is to take the rule off those
nets (setNonDefaultRule NULL) before the ECO's route. A second ECO round on a copy of
the result stopped in detailed routing with "pin not visited" on the same
nets. The hold misses at tt and ff come from the ECO's route too. Its hold
buffers were placed on nets without wires (EST-0027), and the routed nets
took the margin back:

.. list-table::
   :header-rows: 1

   * - Mode
     - ss setup / hold (ns)
     - tt setup / hold (ns)
     - ff setup / hold (ns)
   * - func_a
     - +0.966 / +0.108
     - +3.805 / -0.016
     - +4.403 / -0.034
   * - func_b
     - +3.981 / +0.108
     - +5.387 / -0.016
     - +5.978 / -0.034
   * - shift
     - +7.014 / +0.108
     - +9.817 / -0.016
     - +10.763 / -0.033

These were timed with the 43 open clock nets partly without parasitics, so
they are not reliable figures for the block, and the clock report of this
run is left out for the same reason.

Pass 5b: the database before the ECO stage
------------------------------------------

To see what the flow gives without the ECO, pass 5's routed database before
the ECO stage (5_3_fillcell.odb) was copied into a clone of 9b060df, then
fill, the final report, the GDS and the views were made there (``make -C flow
do-finish do-gds``, ``make views``), and the sign-off command ran on it
without ``--record``, followed by ``make own-checks``::

    SIGNOFF FAIL porrima_svs (not signed off): 25 passed; failed: antenna, slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

slack and electrical failed only on pending rows with no miss under them
(func_b hold, slew and capacitance), and record because runs/signoff.csv in
that clone still held pass 4's hold and setup. drc, lvs, routing and
parasitics passed. The one real miss is an antenna ratio::

    fail nets: 1 nets break an antenna rule: net6013 on met4 at u_grade.u_histogram.u_macro/din0[10] (ratio 12136.13, at most 11850.20)

Detailed routing's five antenna rounds had left exactly one net (11 diodes a
round), and the ECO's route is what repaired it on pass 5.

.. list-table::
   :header-rows: 1

   * - Mode
     - ss setup / hold (ns)
     - tt setup / hold (ns)
     - ff setup / hold (ns)
   * - func_a
     - +0.950 / +0.242
     - +3.767 / +0.064
     - +4.374 / +0.011
   * - func_b
     - +3.936 / +0.242
     - +5.349 / +0.064
     - +5.949 / +0.011
   * - shift
     - +7.015 / +0.242
     - +9.815 / +0.064
     - +10.762 / +0.011

The worst paths of each mode, from the sign-off report:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup (ss)
     - Worst hold (ff)
   * - func_a
     - u_grade.pattern[19] to u_sync.tree[7].stage[7].compress.source[0][3]
     - u_command_fifo.u_rd_sync.q[0] to u_command_fifo.g_entry[0].word[10] (SCD)
   * - func_b
     - u_map.u_bank3.u_macro/dout1[30] to u_map.u_bank3.dout1[30]
     - the same as func_a
   * - shift
     - u_clock_mux.u_sync_a.q to u_cmd.u_mux_sync.meta[0]
     - the same as func_a

The func_b hold on the status synchronizer, -0.750 ns at ss on pass 4, is
met in every corner. The worst hold in every mode at ff is
u_command_fifo.u_rd_sync.q[0], +0.011 ns, under the 50 ps margin that the
flow aims at but met. Against pass 4, setup at ss gained 0.63 ns and every
slew and capacitance limit is met at every corner, so the 20% margins were
enough without a repair on the routed database. Clock-pin slew at tt is
128 ps, IR drop 0.05% (0.93 mV), power 121.2 mW, cell area 351,933 um2
(50.35% with fill and taps), 1.973 m of wire.

Own scripts: 7 passed and the clock report failed, as on pass 5. The
clock-mux checks passed at every corner (least enable hold +0.217 ns at ff,
least pulse-width slack +4.67 ns), the floorplan check gave 48.02%, the scan
shift ran 1,220 cycles through all eight chains with no mismatch, and the
four-state run, the receipt checks of the views and every spoiled copy
behaved as they should. The clock report on the slow SPEF:

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core insertion / skew (ns)
     - clk_fab insertion / skew (ns)
   * - func_a
     - 3.632 / 0.755
     - 3.289 / 0.821
   * - func_b
     - 3.663 / 0.755
     - 3.289 / 0.821
   * - shift
     - 3.150 / 0.755
     - 3.311 / 0.821

signoff/pending now holds pass 5b's two misses, the antenna net and the
clock report, because pass 5b is the best routed database and the release
and the hand-off views come from it.
