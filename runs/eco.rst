Grade ECO of release 1.2
========================

Release 1.2 grades a wedge that sits exactly at a limit with the worse grade.
The change was made on pass 14's routed database before fill (the ECO
stage's result, base/5_route.odb), in the flow variant ``eco``, without
touching any cell of the base block.

The run
-------

In pass 14's clone (commit 4eb781e), after its ``make signoff`` of the base
block, ``make eco eco-views`` ran on 6 threads in 19.6 minutes, then ``make
eco-check`` (commit 811021e, which only adds ``--record`` to that target)
ran the sign-off command and the own scripts on the ECO database. ``make
eco-signoff`` chains the same steps after ``make finish views``; it was not
run as one target here, because the base block had been signed off by the
time the ECO scripts were final.

The gate-level change
---------------------

The old comparisons stay. An equality term for each limit is ORed onto them
in front of the two grade registers, which the netlist names cls_grade after
the port they drive. With m = rec_m_matched, the old D inputs are
D1 = !m | bad and D0 = !m | (!bad & marginal), and the new ones are

- D1' = D1 | (amin == AMP_BAD) | (perr == PES_BAD)
- D0' = (D0 | (amin == AMP_MARG) | (perr == PES_MARG)) & !(D1' & m)

Each equality is eight xnor2 and two and4, and each a221o takes the two and4
halves of two equalities and the old D net. That is 44 cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - 32 xnor2_1
     - one limit bit against one amin or perr bit
   * - 8 and4_1
     - the halves of the four equalities
   * - 2 a221o_1
     - D1' and the marginal term
   * - nand2_1, and2_1
     - D0'

The block has no spare cells, so every one of them is a new base-layer cell,
and no metal-only change was possible. Each was placed in the free run of
filler sites nearest to the cells it connects, 0.9 to 7.4 um from that point.
78 filler cells were taken out for them, and the route stage filled what was
left of their sites with 94 smaller ones. No other cell moved. The 95 nets of
the patch (44 new, 51 with new pins: the 16 amin and perr bits, the 32 limit
bits from u_grade.u_thresholds.dout1, rec_m_matched and the two old D nets)
lost their wires and were routed again. The route also routed _24596_ whole,
since the router's checker flagged its li1 pin before the route, as in every
ECO route since pass 11. The cell-by-cell and net-by-net list is
runs/eco_listing.rst, written by flow/scripts/eco_listing.py from the base
block's 5_route.odb and the ECO's 6_final.odb.

The ECO stage then ran in the variant with every cell of the base block held.
Its three mode sessions changed nothing (0 cells added, 0 nets to route
again), its extraction found no open net, and its reports showed no slew,
capacitance or fanout violation in any mode at any corner.

.. image:: eco.png
   :width: 640

The ECO cells in red on the whole block (left) and in a window 30 um
beyond them (right), with the wires of the patch's nets in blue. The picture
is written by flow/scripts/eco_picture.py from the ECO's 6_final.odb.

What failed on the way
----------------------

Four tries went before the run above, and each changed the flow:

- On pass 11's database (release 1.1 rebuilt) the edit gave a Verilog netlist
  with a cell and a wire both named eco_grade_high, which Yosys refused in the
  frozen check. The nets got names of their own.
- On the same database the ECO stage's repair resized and moved one unrelated
  cell (u_cmd._454_, o22ai_1 to o22ai_2, 7.8 um) on a wire-load estimate. The
  block's cells are now held (ECO_KEEP_CELLS), and remove_fillers then
  stopped on held fillers (ODB-0362), so fillers are not held.
- On pass 13's database, repair_timing stopped on a hold endpoint at a held
  input port (RSZ-3009), and on pass 13's and pass 14's databases
  repair_design stopped on a buffer in front of a held SRAM pin (RSZ-3006).
  A held block now gets no repair in the ECO stage, only its reports, and
  sign-off judges the result.

Frozen check
------------

The sign-off command's frozen check compared the ECO's final database with the
base block's 5_route.odb, keeping ports, pins, pin_order, outline,
clock_tree and placement, and passed on all six with no change. Its figures
against the goals that signoff/porrima_svs_eco.toml set from the patch:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO
   * - cells_added
     - at most 44
     - 44
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 130
     - 119

The 119 rerouted nets are the patch's 95, _24596_, and 23 neighbours whose
wires the detailed router moved aside (21 in the trial on pass 11's
database).

Timing against the base block
-----------------------------

Worst setup and hold path of each mode over the three corners, from the
sign-off reports of pass 14 (base) and of the ECO (written by
flow/scripts/slack_compare.py):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - Base block
     - ECO
   * - func_a, hold
     - +0.047 ns at ff: u_rewrite.u_list0.dout1[21]$_DFF_P_/Q to u_rewrite.u_list0.dout1[22]$_DFF_P_/SCD
     - +0.047 ns at ff: u_rewrite.u_list0.dout1[21]$_DFF_P_/Q to u_rewrite.u_list0.dout1[22]$_DFF_P_/SCD
   * - func_a, setup
     - +0.597 ns at ss: u_grade.pattern[19]$_DFFE_PN0P_/Q to u_sync.tree[7].stage[7].compress.source[0][3]$_DFF_P_/D
     - +0.597 ns at ss: u_grade.pattern[19]$_DFFE_PN0P_/Q to u_sync.tree[7].stage[7].compress.source[0][3]$_DFF_P_/D
   * - func_b, hold
     - +0.047 ns at ff: u_rewrite.u_list0.dout1[21]$_DFF_P_/Q to u_rewrite.u_list0.dout1[22]$_DFF_P_/SCD
     - +0.047 ns at ff: u_rewrite.u_list0.dout1[21]$_DFF_P_/Q to u_rewrite.u_list0.dout1[22]$_DFF_P_/SCD
   * - func_b, setup
     - +3.722 ns at ss: u_grade.pattern[19]$_DFFE_PN0P_/Q to u_sync.tree[7].stage[7].compress.source[0][3]$_DFF_P_/D
     - +3.722 ns at ss: u_grade.pattern[19]$_DFFE_PN0P_/Q to u_sync.tree[7].stage[7].compress.source[0][3]$_DFF_P_/D
   * - shift, hold
     - +0.042 ns at ff: u_rewrite.hand_toggle[0]$_DFFE_PN0P_/Q to u_host.u_hand_sync.meta[0]$_DFF_PN0_/D
     - +0.042 ns at ff: u_rewrite.hand_toggle[0]$_DFFE_PN0P_/Q to u_host.u_hand_sync.meta[0]$_DFF_PN0_/D
   * - shift, setup
     - +6.997 ns at ss: u_clock_mux.u_sync_a.q$_DFF_PN0_/Q to u_cmd.u_mux_sync.meta[0]$_DFF_PN0_/D
     - +6.997 ns at ss: u_clock_mux.u_sync_a.q$_DFF_PN0_/Q to u_cmd.u_mux_sync.meta[0]$_DFF_PN0_/D

No worst path of any mode moved: the new paths, from registers through at
most five cells to the grade registers, have slack to spare in every mode at
every corner, and the wires that the route moved aside changed no worst path
by 1 ps. The ECO stage's own report agreed: func_a setup +0.597 ns at ss,
hold +0.047 ns at ff, shift hold +0.042 ns at ff.

Sign-off
--------

``make eco-check`` ran ``signoff run signoff/porrima_svs_eco.toml -j 7
--record`` in pass 14's clone::

    PASS  frozen       6 of 6 items passed, 613 s
    PASS  equiv        6 of 6 items passed, 290 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 577 s
    SIGNOFF PASS porrima_svs_eco: 30 passed; not applicable: lock, rebuilt, levels, record

Lock is not applicable in a clone outside the project folder, and record
wrote the ECO's 15 figures (rows porrima_svs_eco in runs/signoff.csv). The
equivalence check compared the ECO's netlist with the patched RTL as the
flow synthesized it in the variant. The bench, coverage (99.5% of lines,
98.9% of branches), mutants (30 of 30, 18 of 20) and the four fault patches,
each of which turns one limit back to a strict comparison and each of which
made the bench fail, ran on the patched copy. Slew, capacitance and fanout
are met at every corner (worst load 27.5 fF of 27.56 on
u_rewrite.u_list1.u_macro/dout1[5] at ss, as in the base block). The static
drop is 0.34% and power 121.37 mW, as in pass 14.

The project's own scripts ran on the ECO database and views with ``make
own-checks`` and the arguments that ``make eco-check`` passes, on 8 threads.
The first try inside ``make eco-check`` gave the flow's scripts a relative
path to the ECO results, so three of them could not read the database; the
path was made absolute (bfb8e88) and all ten ran again. Nine passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report on the ECO's slow SPEF
     - pass; clk_core 3.449 / 3.475 / 2.964 ns, skew 0.491 ns; clk_fab 3.214 / 3.214 / 3.238 ns, skew 0.529 ns
   * - clock-mux checks, and their spoiled run
     - pass, and the spoiled pulse width fails as it should
   * - floorplan check, scan shift, four-state
     - pass; every chain shifts with 0 mismatches
   * - receipt checks of the views, and their spoiled copies
     - pass
   * - release-to-release receipt, spoiled copies
     - pass
   * - release-to-release receipt against pass 14's views
     - **fail**: LEF equal (146 pins, outline), every arc within 5 ps except wr_inhibit's clock-to-output at the slow corner, +6.12 ps in func_a and +6.13 ps in func_b

The wr_inhibit output net is not among the nets that the ECO rerouted, and
the clock tree did not change, so the move comes from the wires that the
route moved nearby. It was not traced further. It stands in signoff/pending
as the project's own row, and release 1.2 is not signed off while it does.
The largest capacitance change is 0.5 fF on scan_out[2], equal to the
tolerance.
