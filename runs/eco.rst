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
the clock tree did not change. The move stands in signoff/pending as the
project's own row, and release 1.2 is not signed off while it does. The
largest capacitance change is 0.5 fF on scan_out[2], equal to the tolerance.
The cause was traced after the release, and three more attempts followed
(next section).

The receipt miss after release 1.2: cause and attempts
-------------------------------------------------------

Four attempts have been made on the release-to-release receipt, and none met
it. The flow at the head of the repository is release 1.2's again (ab97e72,
whose flow, RTL, patch and configurations equal bfb8e88's), and the three
later attempts stay in its history. Passes 15 and 16 (runs/pass15.rst) each
built the base block again from an empty build folder on 7 threads. Attempt 2
ran on pass 15's build, attempts 3 and 4 on pass 16's, and release 1.2's own
flow ran on both once more (passes 16 and 17), with the same receipt as
release 1.2 to the digit.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - What it changed
     - Receipt against the base block
   * - 1, release 1.2, on pass 14's database
     - bfb8e88
     - the plain ECO route
     - 2 arcs over: wr_inhibit clock-to-output at slow +6.12 ps (func_a), +6.13 ps (func_b)
   * - 1 again, on pass 16's base
     - ab97e72
     - none: release 1.2's flow
     - the same 2 arcs over, to the digit: +6.12 ps and +6.13 ps
   * - 2, guard strips (pass 15)
     - a3db529
     - obstructions on the tracks beside the wires of the port-arc and clock nets near the nets to route, taken away before fill
     - 8 arcs over: scan_out[6] capacitance -0.70 fF at slow in all three modes and -0.60 fF at typ in all three; scan_in[6] shift setup at slow -6.37 ps, hold +6.35 ps; wr_inhibit now +3.73 ps
   * - 3, held nets (main checkout)
     - 95b834e
     - the port-arc nets and their neighbours held as special nets for the route
     - none: the router kept 11 to 13 markers and then aborted
   * - 4, kept wires (main checkout)
     - 898a5b3
     - the 49 nets that only gain a pin keep their wires
     - none: the router left the 49 new pins unwired, which sign-off's routing check found

Attempt 1: the cause
~~~~~~~~~~~~~~~~~~~~

Read with OpenSTA from pass 14's base and ECO parasitics: the new net
eco_grade_pes_bad_half1 ran 12.9 um of met1 two tracks from sync_wr_inhibit,
the output net of u_sync.wr_inhibit$_DFFE_PN1P_, at y = 958.97 um from x =
807 to 836 um. That flop is an sdfstp_1 which at the slow corner drives 51
fF with a 0.73 ns slew, where each fF costs it about 10 ps, and the 0.66 fF of
coupling made its clock-to-output 4.8 ps slower. sync_wr_inhibit's own wire
did not change.

Attempt 2: guard strips
~~~~~~~~~~~~~~~~~~~~~~~

flow/scripts/grade_guard.py (at a3db529) walked from every port to the first
register or macro and from the last one to every port, which found 1,574
port-path nets, and added the 1,738 clock nets. Within 10 um of the pins of
each of the 95 nets to route, it laid 11,999 obstructions (81.9 mm of track)
on the three tracks each side of the wires of 274 of those nets, on met1 to
met4, each clear of every existing shape by twice the spacing. Two rounds of
the router's checker (grade_guard_check.tcl) took away 88 strips that met
patch rectangles the script does not read. The route then ended with 0
markers, the strips went before fill, and wr_inhibit's arc moved only +3.73
ps.

But the strips also kept the rerouted patch nets away from the port nets
that they had run beside in the base block. In the slow extraction,
u_grade.thresholds[6] had given the scan_out[6] net 1.78 fF of coupling and
now gave 0.35 fF, and net106, the scan_in[6] input net, lost 1.06 fF in all,
to the limit bits u_grade.thresholds[18] (0.75 fF) and [8] (0.29 fF), to the
amin bit u_grade.rec_m_amin[1] (0.22 fF) and to others. That moved
scan_out[6]'s capacitance by -0.70 fF, and scan_in[6]'s shift setup and hold
at slow by about 6.4 ps. The router also rerouted 30 nets that the patch does not
touch: _24596_, which every ECO route routes whole, and 29 that it moved
aside, two port-path scan-enable nets (net5264, net5268) among them.

Pass 15 ran this attempt as one ``make eco-signoff`` (runs/pass15.rst). A first
version of the script, whose walk back from the outputs stopped at the nets
that the walk from the inputs had found, left sync_wr_inhibit unguarded; its
run, which moved wr_inhibit's arc by +20.71 ps, is not counted.

Attempt 3: held nets
~~~~~~~~~~~~~~~~~~~~

To keep existing wires where they were, the port-arc nets with wires near the
regions and every net with a wire on their guarded tracks, 2,506 nets in all
(230 port-arc nets and 2,276 neighbours), were made special nets for the
route, so that the router would take their wires as fixed shapes. 268 more
were left regular, since their wires hold patch rectangles that OpenDB's
Python binding cannot read. Three things were learnt on the way, each with a
run of the router's checker on the ECO's database:

- the router reads no regular wire of a special net, so each held net got a
  copy of its wire as special wire, and a test wire across a held net was
  reported as a short only with the copy in place;
- the router reads a special box as a segment along its longer side and
  extends it by half its width at both ends, which gave 1,735 false spacing
  markers until the copy was drawn shorter and given its direction; then
  only the marker on _24596_ that every database carries was left;
- the router reads the guides of a special net too and stops on them
  (DRT-0218), so the guides were stashed in a property and put back after.

The route then kept 11 markers from its 4th iteration to its 28th, when it
was stopped. Its markers were shorts on met1 between the pin access of patch
nets and held nets (u_grade.load_low_stage[2], net5598, net5608, net3888,
u_cmd.unmatched_count[8], u_cmd.record_count[0]). A second run, with the
route ended after 20 iterations so that the held nets at its markers could be
freed for another, ended with 13 markers and aborted while writing the access
points back (dbITerm::setAccessPoint, in
drt::io::Writer::updateDbAccessPoints). No routed database came of it.

Attempt 4: kept wires
~~~~~~~~~~~~~~~~~~~~~

The cause of attempt 2's misses is that the 49 nets which only gain a pin (the
16 amin and perr bits, the 32 limit bits and rec_m_matched) lose their wires
and are routed again. In attempt 4 they kept them. The incremental global
route destroys the wire of every net whose pins changed, so the wires were
detached from their nets over it and attached again after it, and all 49 came
through whole. The detailed router then took those nets as routed: it
finished with 0 markers and drew nothing to the 49 new pins. The flow's
open-net check (flow/scripts/spef_opens.py) found 0 of 39,843 nets open,
because the extraction lists no pin that no wire reaches in the net's *CONN
section. That is a weakness of the check, listed in the README. The run was
stopped before the views. A later ``make eco-signoff`` in the same build
folder, at ab97e72, took this database up as its own (next section), and the
sign-off command's routing check failed it: "49 of 40099 signal nets open:
u_grade.rec_m_perr[6] (eco_grade_pes_marg_xnor6/A on li1 at 829.278 896.425
um does not reach u_grade._1178_/A), ..." That run was stopped, and no figure
of it is used.

A stale stage after a revert
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/scripts/input_dates.py gives every input whose content equals the
manifest of the last complete build that build's date, so that a fresh
checkout reuses the stages it can. After attempts 2 and 4 had rebuilt the
ECO's stages from changed scripts, the revert to release 1.2's scripts made
their content equal the manifest again, their dates went back to before the
ECO's databases, and make took those databases as up to date: ``make
eco-signoff`` at ab97e72 reused attempt 4's route in the main checkout and
attempt 2's in pass 15's clone. Both runs were stopped, the ECO variant's
folders were deleted, and they ran again. The README lists this as open.

Release 1.2's flow on a new base build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In pass 16 the main checkout ran ``make eco eco-views NUM_CORES=7`` at
ab97e72, after the ECO variant's folders had been deleted, on its own build of
the base block (from an empty folder at a3db529, whose base flow equals
ab97e72's). The route ended with 0 markers, and the release-to-release
receipt, run on its views against the base block's (flow/scripts/receipt_release.py
with the Makefile's tolerances), gave release 1.2's result to the digit:
wr_inhibit's clock-to-output at slow +6.12 ps in func_a and +6.13 ps in
func_b, and 0.50 fF on scan_out[2], equal to the tolerance. In the slow
extraction, sync_wr_inhibit again gained 0.66 fF of coupling to the new net
at eco_grade_high's B2 pin (eco_grade_pes_bad_half1). So the miss does not
come from pass 14's database: release 1.2's flow gives it from an empty
build folder too.

What would be needed
~~~~~~~~~~~~~~~~~~~~

The receipt asks that no arc move more than 5 ps and no capacitance more than
0.5 fF, while the ECO reroutes 51 nets beside the port paths of the grade
unit, and wr_inhibit's output net, driven by a weak flop, gains about 10 ps a
fF. A route that adds only the branch from a kept wire to a new pin, with the
new nets kept off the port-path wires, would meet it, and neither the router
nor the flow's scripts can do that now. Short of it, the SoC times the block
again with 1.2's models, as doc/integration.rst (Taking release 1.2) says.
