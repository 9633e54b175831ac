Pass 7 and pass 8: the round-6 tree, and one clean make signoff
================================================================

Pass 7 is ``make signoff`` on 6 threads from a fresh clone of 22b3ece, the
round-6 tree (trunks at minimum spacing). Its ECO route left
clknet_1_0__leaf_clk_fab_int_t2_t3 open, as pass 6's had left a clk_core
net, so it was stopped during its final report. The open-net fix (058e66a)
was pulled into the same clone and ``make signoff`` was run again there; it
went on from the database before the ECO stage (5_3_fillcell.odb), since
only ECO scripts had changed, and ran to its end in 66 minutes.

Pass 8 is ``make signoff`` on 8 threads from a fresh clone of 058e66a with
an empty build folder, run beside pass 7's second half, and is the record of
this commit. It ran to its end in 1 h 58 min of wall clock and exited with
the failure of the clock report. During its views stage the clone was brought to 64d793a by
``git pull``, so that the sign-off command read the pending rows of pass 7's
two misses; no flow file changed. Its flow stages and the ECO stage's
figures equal pass 7's to the picosecond, and so do its sign-off figures
(runs/signoff.csv), although pass 7 ran on 6 threads and pass 8 on 8.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ss (ns)
     - Hold ff (ns)
     - Notes
   * - tree (both formats)
     - +0.762
     - +0.051
     - 66 nets with the trunk rule; clock-pin slew at typ 0.130 ns
   * - global route
     - +0.125
     - +0.052
     - 0 overflow; tt hold +0.131 ns
   * - detailed route
     - \-
     - \-
     - 0 router markers; the fifth stock antenna round left no net over, so no margin round ran
   * - ECO stage, after its route
     - +0.556
     - +0.053
     - func_a 18 nets, shift 4; DRT-1231 once, then one open net routed afresh

The ECO stage's repair found 8 slew and 3 capacitance pins inside its 10%
margins in func_a (3 cells resized, 3 buffers), 1 hold endpoint in func_a and
2 in shift under the 50 ps margin at ff. Its first route stopped on DRT-1231
at u_cmd.record_count[15]'s reset pin, and the retry cleared that net's wire
and routed clean. The slow extraction then showed one open net::

    [INFO FLW-1146] 1 open nets routed afresh: clknet_1_0__leaf_clk_fab_int_t2_t3.
    [INFO FLW-1140] ECO route: 0 router markers, 0 nets with antenna violations after 0 repairs.

and after that route none at ss, tt or ff. The ECO report left one warning
(FLW-1152) for u_grade.u_thresholds.u_macro/din0[24] over its slew limit at
ss, in all three modes.

Sign-off
--------

``signoff run signoff/porrima_svs.toml -j 8 --record``: 27 checks passed,
electrical failed on one pin at ss in every mode, which stands in
signoff/pending, so the verdict of pass 8 is SIGNOFF OPEN (pass 7, read
against the pending file without that row, SIGNOFF FAIL)::

    fail slew/func_a/ss_100C_1v60: 1 pins over; worst u_grade.u_thresholds.u_macro/din0[24] 1.514 ns (at most 1.5)

The pin's net, net4819, runs 570 um from a buf_4 (place4828) and carries 54
antenna diodes beside the macro pin, with 0.201 pF of wire and 0.060 pF of
pins. It was the net that detailed routing's stock antenna rounds kept
repairing (11, 11 and 3 diodes in the last three rounds) until it met its
ratio, so no round with the margin was needed on pass 7 and 8. repair_design in the ECO saw it within its margin and did not change
the net.

Every other check passed: slack (66 items), clocks (tree, clock-pin slew 132
ps at tt, port skews), lvs, parasitics, routing, drc, antenna, ir, power,
crossings, bench, coverage, mutants and the rest.

Flow report against sign-off, worst setup and hold of each mode:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, ECO report / sign-off (ns)
     - Hold, ECO report / sign-off (ns)
   * - func_a ss
     - +0.556 / +0.556, u_grade.pattern[19] to u_sync.tree[7].stage[7].compress.source[0][3]
     - +0.323 / +0.326, smp_data[43] to u_front.sample_data[43]
   * - func_a tt / ff
     - +3.791 / +3.791, +4.388 / +4.388 (u_map.u_bank3.u_macro/dout1[30] to its read register)
     - +0.123 / +0.123, +0.053 / +0.050 (u_response_fifo.u_rd_sync.q[4] to g_entry[6].word[1], scan input)
   * - func_b ss / tt / ff
     - +3.681 / +3.681, +5.373 / +5.373, +5.963 / +5.963
     - +0.320 / +0.324, +0.123 / +0.123, +0.053 / +0.049
   * - shift ss / tt / ff
     - +6.998 / +6.998, +9.798 / +9.798, +10.748 / +10.748 (u_clock_mux.u_sync_a.q to u_cmd.u_mux_sync.meta[0])
     - +0.360 / +0.360, +0.123 / +0.123, +0.053 / +0.053

Setup at ss in func_a fell from pass 6's +0.960 ns to +0.556 ns on the same
endpoint, with the round-6 tree; the path's clock arrivals were not compared.

Own scripts
-----------

Seven of eight passed: the clock-mux checks (least enable hold +0.219 ns at
ff, least pulse-width slack +4.69 ns, 30 items, and the spoiled pulse width
failed as it should), the floorplan check (48.02%), the scan shift of the
routed netlist (1,220 cycles, 0 mismatches), four-state, and the receipt
checks with their five spoiled copies. The clock report on the views' slow
SPEF:

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core latest / earliest / skew (ns)
     - clk_fab latest / earliest / skew (ns)
   * - func_a
     - 3.445 / 2.932 / 0.512
     - 3.193 / 2.515 / 0.678
   * - func_b
     - 3.473 / 2.960 / 0.512
     - 3.193 / 2.515 / 0.678
   * - shift
     - 2.959 / 2.447 / 0.512
     - 3.216 / 2.538 / 0.678

clk_core meets insertion and skew for the first time. clk_fab's skew is
0.078 ns over; runs/clock_tree.rst (Round 6 routed) traces it to a leaf fed
round the list-0 macro.

Layout
------

runs/routed.png was pass 8's routed block until pass 10, which replaced it (runs/pass9.rst).

After the release: the slew pin in the ECO stage
------------------------------------------------

The ECO stage now upsizes the buffer that drives a pin still over the slew
limit less its 10% margin, on the extracted parasitics, up to three rounds
(flow/scripts/eco.tcl), because repair_design in that session judges its
moves on a wire load model (EST-0027) and left net4819 as it was. The stage
was run alone on a copy of pass 8's database before its ECO stage
(5_3_fillcell.odb), on 8 threads, through its route, the open-net route and
its report, in about 17 minutes::

    [INFO FLW-1139] Slew drivers upsized: place4828 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_8; place4639 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_8; place4850 sky130_fd_sc_hd__buf_2 -> sky130_fd_sc_hd__buf_4.

On the result's slow extraction u_grade.u_thresholds.u_macro/din0[24] read
0.870 ns (1.514 ns on pass 8), the report found no slew, capacitance or
fanout pin over in any mode or corner, setup and hold equalled pass 8's
within 1 ps (hold at ff +0.053 ns), and no net was open. The sign-off command
was not run on it, and no ``make signoff`` has been run with this stage, so
release 1.0 and the README's figures do not include it.
