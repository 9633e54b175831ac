Passes 11 to 14: release 1.1 rebuilt, supply pins, SRAM antenna area and the ECO route's open net
=================================================================================================

Release 1.1 was taken apart again before the grade ECO, which starts from
its routed database. Four things had to change in the base flow first, and
the four passes below made and checked them. Every pass ran on 7 threads in
a fresh clone with an empty HOME, beside other runs.

Pass 11: release 1.1 rebuilt
----------------------------

``make signoff`` from a fresh clone of 88eb11d (release 1.1's flow) ran
through the ECO stage, fill, GDS and the views. Its sign-off step was stopped,
since release 1.1's sign-off stands in runs/pass9.rst. Its databases served
the diagnosis below, its views are the release 1.1 views that the
release-to-release receipt check was first tried on, and the grade ECO was
first tried on its routed database.

The ECO route's open clock net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ECO route since pass 6 had left one clock net open, without a router
marker. In pass 11 it was clknet_2_3_0_clk_fab_int_regs_t3, a trunk of the
clk_fab tree with the clock_trunk rule (0.6 um on met3 and met4). Its wire
before and after the ECO route, decoded from the databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Rule
     - Wire length
     - Path points
   * - 5_3_fillcell (routed)
     - clock_trunk
     - 328.59 um
     - 121
   * - after the three repair sessions (rule taken off)
     - none
     - 328.59 um
     - 121
   * - after the ECO route
     - none
     - 320.36 um
     - 109

The router had rebuilt one stretch between x = 1338.8 and 1436.6 um, where
the trunk ran on met3 in small steps, as met1, met2 and met3 ending on a via
at (1436.58, 1231.14) um. The met4 wire that went on from there to the via at
y = 1239.30 um was missing, so the net was in two pieces. The repair sessions
had changed nothing near it.

The same route on the unchanged routed database (no ECO change at all, rule
on) opened the same net. ``drt::check_drc`` on that database, in a session of
its own, gave::

    violation type: Metal Spacing
        srcs: net:clknet_2_3_0_clk_fab_int_regs_t3
        bbox = (1364.9000, 1232.1200) - (1365.1200, 1232.3500) on Layer met3
    ... three more on the same net at x = 1364.7 to 1365.2 um
    violation type: NS Metal
        srcs: net:_24596_
        bbox = (398.9650, 679.4040) - (399.0550, 679.4060) on Layer li1

So the detailed-route stage leaves spacing markers between two 0.6 um jogs
of a trunk, 0.23 um apart, which only a fresh session sees. The ECO route
clears them by tearing up that stretch alone, and the part of the net beyond
the cut is lost when the net is written back. Putting the rule back on before
the route did not help: the net came back open too.

First fix (cb485b5). The ECO route first ran the checker on its input, took
the wires off every net in a marker and routed those nets whole, with the
trunk rule put back on all 68 trunk nets for the route. On a copy of pass
11's repaired database this left no open net, and the trunk came back with
exactly its original wire (328.59 um, 121 path points, the same rule
segments). Pass 13 below showed that putting the rule back was wrong, and
the final fix (588da6c) keeps the trunks without their rule through the
route, as passes 6 to 12 did, and routes only the flagged nets whole. The
li1 marker on _24596_ stays after the net is routed whole and is left to
sign-off, whose routing check has never counted it. The open-net finder on
the extraction stays behind the fix as a guard.

Pass 12: supply pins, SRAM antenna area, final report
-----------------------------------------------------

``make signoff`` from a fresh clone of 901ccab, with three changes to the
base flow:

- The VDD and VSS pins hold only the end squares of the met5 straps (132 and
  134 shapes). pdngen had put every strap into the pin over its whole
  2,744 um, so every IR figure up to release 1.1 was fed along every strap.
- Each SRAM input carries ANTENNAGATEAREA 0.222 um2, the smallest gate area
  that any input reaches in the kit's SPICE netlist, in place of 0.06 (plan,
  Antenna gate area of the SRAM inputs).
- The stock final report no longer times the block, because with every
  corner in one session it read ff hold 46 ps low.

It ran 2 h 04 min and exited 0: SIGNOFF PASS (28 checks) and 8 of 8 own
scripts. Its ECO stage was still the old one, so its open clock net was
found in the extraction and routed afresh, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 10 (release 1.1)
     - Pass 12
   * - static IR drop, worst rail
     - 0.05% (0.93 mV), fed along every strap
     - 0.343% (6.18 mV) on VDD, fed at the strap ends
   * - worst IR instance
     - not recorded
     - u_grade.u_histogram.u_macro/vccd1 at (1007.7, 298.1) um; VSS 6.15 mV at u_map.u_bank0.u_macro/vssd1
   * - antenna diodes, all / on SRAM input nets
     - 2,555 / 1,068 (pass 11)
     - 1,896 / 379
   * - setup, worst (func_a ss)
     - +0.534 ns
     - +0.597 ns
   * - hold, worst (shift ff)
     - +0.051 ns (func_b ff)
     - +0.042 ns
   * - clk_core / clk_fab skew, clock report
     - 0.462 / 0.554 ns
     - 0.490 / 0.529 ns
   * - power
     - 121.3 mW
     - 121.4 mW

The drop is the hand estimate's size: about 1 mA on each strap, about
49 ohm of met5 end to end, fed at both ends. It stays far inside the 3%
limit.

Pass 13: the trunk rule put back for the ECO route
--------------------------------------------------

Pass 12's build folder was copied into a fresh clone of cb485b5, so that
only the ECO stage and what follows it ran again (``make signoff``; the flow
reused synthesis to routing because their inputs had not changed). The ECO
route flagged _24596_ and clknet_1_0__leaf_clk_fab_int_t1_t3 before it
started, routed them whole, and left no open net. But sign-off failed::

    FAIL  drc          3 of 4 items passed
            fail rule/m3.2: 11 of 'm3.2 : min. m3 spacing : 0.3um' at (1387.59, 1242.29) ...
    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/met3: 14 ..., clk_fab_register_trunk5861_t1 and net3720 at 1300.460 1122.075 um ...
    SIGNOFF FAIL porrima_svs (not signed off): 26 passed; failed: routing, drc

Every marker lies between a trunk and a signal net beside it. We did not
trace how the router placed those wires; the markers came with the rule
restore, which passes 6 to 12 did not have, and sign-off passed routing and
drc in all of those. A fresh check of the routed
leaf also showed its own met3 marker at (722.1, 1345.9) um again, so routing
a net whole with its rule does not clear such a marker either. The fix of
588da6c drops the rule restore. The grade ECO was also tried on pass 13's
database, to check the variant's stages.

Pass 14: the ECO stage as fixed
-------------------------------

Pass 12's build folder was copied again into a fresh clone of 588da6c, and
``make signoff`` ran the ECO stage and what follows it on 8 threads.

The ECO route flagged _24596_ and clknet_1_0__leaf_clk_fab_int_t1_t3 before
it started and routed both whole at the default rule, and the extraction
found no open net. A fresh check of the result flagged only the li1 marker
on _24596_. It exited 0 after 59 minutes: SIGNOFF PASS (28 checks, routing
and drc among them) and 8 of 8 own scripts. Every figure equals pass 12's to
the picosecond except what the ECO route moved: setup +0.597 ns (func_a
ss), hold +0.042 ns (shift ff), IR 0.34% (6.18 mV), clock report 3.449 /
3.474 / 2.963 ns and 0.490 ns on clk_core, 3.214 / 3.214 / 3.238 ns and
0.529 ns on clk_fab, power 121.36 mW. The final report wrote no timing.

Pass 14's clone took in two later changes to eco.tcl while and after its
ECO stage ran (f421ae9, 4eb781e). Both act only for a block whose cells are
held (ECO_KEEP_CELLS), which the base block's stage never is.

