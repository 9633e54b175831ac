Clock-tree rework on the trial placement
========================================

Every run here starts from the same saved placement (run ``final``, commit
5bd4660) and rebuilds only the tree. Insertion and skew come from
``make -C flow clock_report`` in func_a at the slow corner with the SDC's
derates, macro clock pins counted. Runs e1 to e11 skip timing repair. The
last row is the committed flow scripts with repair. All figures rest on
placement parasitics and the typical-only SRAM views, so they are estimates.

Cause
-----

The trial tree put a mux2_4 on 0.24 pF of root wire (1.08 ns), and each
inferred clock gate sat at a leaf with a tree of its own below it. The
largest, ``u_sync._19753_``, clocks 225 history registers spread over
870 um, and its subtree took 1.41 ns after the gate. With the gates' outputs
listed to the builder nothing balanced those branches, so skew was 2.0 ns.

At the slow corner one clkbuf_16 stage costs 0.33 to 0.61 ns, so the number
of stages decides the insertion delay. The free registers' path in e4 reads::

    u_clock_mux.u_scan_mux/X      0.306    0.878 ^
    clk_core_root/X               0.453    1.330 ^   (0.20 pF root wire)
    clkbuf_regs_0_/X              0.353    1.683 ^
    clkbuf_0 .. clkbuf_3 (4)      1.444    3.127 ^
    clkbuf_4_10__f/X              0.611    3.737 ^   (0.31 pF)
    clkbuf_leaf_202/X             0.471    4.208 ^

Fixes
-----

* A clkbuf_16 is placed one row above each scan mux after the tree is built
  (the builder skips a net whose driver is already a clock buffer, CTS-0105,
  so it can't go in before). The mux then takes 0.31 ns rising.
* Each gate is cloned per group of at most 24 registers within 120 um and
  placed at the group's centre, and only the two mux outputs are listed to
  the builder. A gate then drives its registers directly, at the leaf level.
  This added 333 gates to the 84.
* The builder's separate register root buffer (``clkbuf_regs_*``) is
  removed, which takes 0.35 ns off every free register.
* Trunk nets (root and H-tree levels, 92 nets) get a rule of double width
  and spacing on met3 and met4.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core insertion / skew (ns)
     - clk_fab insertion / skew (ns)
   * - final
     - trial tree
     - 5.78 / 2.00
     - 4.71 / 1.47
   * - e1
     - root buffers at the muxes
     - 5.26 / 2.00
     - 3.82 / 1.47
   * - e2
     - e1 without listed nets (builder balances)
     - 6.16 / 1.39
     - 4.01 / 0.62
   * - e3
     - e1, buffer distance 100 um, clusters of 16 in 60 um
     - 6.91 / 2.94
     - 4.84 / 1.52
   * - e4
     - e1, gates cloned and moved, only mux outputs listed
     - 4.41 / 0.96
     - 3.82 / 1.10
   * - e7
     - e4 with groups of 32 in 200 um
     - 4.52 / 1.41
     - 3.78 / 1.11
   * - e8
     - e4, macro clusters of 8 in 400 um
     - 4.49 / 1.31
     - 3.80 / 0.91
   * - e9
     - e4 with -balance_levels
     - 4.41 / 0.96
     - 3.82 / 1.10
   * - e11
     - e4 without clkbuf_regs
     - 4.41 / 0.96
     - 3.82 / 1.10
   * - committed
     - e11 with the trunk rule and repair
     - 4.41 / 1.14
     - 3.82 / 1.12

func_b reads 0.02 ns later and shift 0.52 ns earlier on clk_core in every
run. In the committed run, free core registers arrive between 3.64 and
4.00 ns, gated ones between 3.81 and 4.41 ns, and the SRAM pins between 3.45
and 4.19 ns. Removing ``clkbuf_regs`` moved the free registers but not the
worst sink, which is a gated register below the builder's macro tree: the
gates and SRAM pins are clustered in fours up to 1,366 um apart, and one
leaf buffer there drives 0.38 pF (0.80 ns).

After repair, setup in func_a at the slow corner is +0.014 ns (was +0.208)
and hold +0.050 ns. Repair started at -2.885 ns on the clock-gating check of
``u_sync._19753__part43``, because the enable now fans out to 44 copies.

Not met and not run
-------------------

Both trees still miss the 3.5 ns and 0.6 ns targets, and setup lost 0.19 ns.
The next step is the macro tree: gate copies and SRAM pins on the register
tree, or a level fewer by larger leaf groups. The from-scratch rebuild with
these scripts and the global-route overflow above the SRAMs were not finished
when this record was written.

Clean rebuild (run ``ci-2``)
----------------------------

The committed flow was rebuilt from an empty build folder at commit dfeabb2
(scan stitching now in the flow), through placement, the tree and the clock
report, on 8 threads::

    Scan chains: 4476 flops, lengths 602 602 601 601 602 601 434 433
    [INFO FLW-0954] Placed timing: 0.309 ns WNS, 0.000 ns TNS
    [INFO FLW-0986] 84 clock gates moved to their registers, 329 copies added.
    [INFO FLW-0987] Trunk rule on 104 clock nets.
    [INFO FLW-0981] After the tree: setup 0.153 ns WNS, 0.000 ns TNS, hold 0.051 ns

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core insertion / skew (ns)
     - clk_fab insertion / skew (ns)
   * - func_a
     - 4.77 / 1.54
     - 3.82 / 1.31
   * - func_b
     - 4.80 / 1.54
     - 3.82 / 1.31
   * - shift
     - 4.25 / 1.54
     - 3.83 / 1.31

The new placement (with chains) gives a slightly worse tree than the saved
one (4.41 / 1.14 ns). The latest core sink is now ``u_burst.sum_burst[0]``.
Both trees still miss their targets.

Second round: macro tree, branch depth and root buffers
--------------------------------------------------------

These runs start from the same saved placement, with the committed scripts as
the baseline. Figures are func_a unless a mode is named, from
``make -C flow clock_report``, on placement parasitics and the typical-only
SRAM views, so they are estimates. Runs a to g skip timing repair, and run h
is the proposed scripts with repair.

In the baseline the core spread came from three places. The builder's macro
tree clustered the 264 gate copies and 14 SRAM pins in fours up to 1,366 um
wide. SRAM clock pins arrived up to 0.54 ns after their own read registers
(histogram clk1 at 4.20 ns, its dout1 registers at 3.65 to 3.69 ns). Where an
H-tree region held few clusters, the builder hung registers straight on a
branch buffer, one stage early, as in run d::

    clkbuf_3_1_0_clk_core_regs/X      0.353    2.576 ^
    clkbuf_5_7_0_clk_core_regs/X      0.419    2.995 ^   (register, no leaf buffer)

    clkbuf_3_0_0_clk_core_regs/X      0.403    2.627 ^
    clkbuf_5_0_0_clk_core_regs/X      0.573    3.200 ^
    clkbuf_leaf_47_clk_core_regs/X    0.443    3.643 ^

The changes that were kept:

* The macro tree gets clusters of 20 within 100 um
  (``CTS_MACRO_CLUSTER_SIZE`` and ``CTS_MACRO_CLUSTER_DIAMETER``).
* Each SRAM clock pin is moved to a stand-in flop at the pin before the tree
  is built, so it is clustered with the registers beside it. It is moved back
  after the build. Every SRAM clk1 now lies within the spread of its own
  dout1 registers, for example bank 1 at 3.73 ns with its registers at 3.50
  to 3.76 ns.
* The H-tree start buffers (``clkbuf_0_*``) are removed with
  ``clkbuf_regs_*``.
* Sinks left on a branch net get a leaf buffer (51 of them), and each SRAM pin
  gets one of its own.
* Each tree below a mux gets its own root buffer, because one root for both
  trunks drove 0.36 pF at 0.60 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core insertion / skew (ns)
     - clk_fab insertion / skew (ns)
   * - base
     - committed scripts, with repair
     - 4.41 / 1.14
     - 3.82 / 1.12
   * - a
     - gates and SRAM pins as stand-in flops, gates moved one level up
     - 4.44 / 1.20
     - 4.06 / 1.60
   * - b
     - as a, gates left at the leaves
     - 4.38 / 1.17
     - 3.71 / 1.25
   * - c
     - macro clusters of 20 within 100 um
     - 4.17 / 1.25
     - 3.50 / 1.13
   * - d
     - c without ``clkbuf_0_*``
     - 3.96 / 1.25
     - 3.28 / 1.13
   * - e
     - d with leaf buffers for sinks on branch nets
     - 3.87 / 0.84
     - 3.27 / 0.70
   * - f
     - e with SRAM pins as stand-in flops
     - 3.92 / 0.67
     - 3.17 / 0.50
   * - g
     - f with a root buffer per tree
     - 3.76 / 0.50
     - 3.05 / 0.57
   * - h
     - g from the proposed scripts, with repair
     - 3.76 / 0.50
     - 3.05 / 0.57

Tried and dropped, each on top of g unless noted: macro clusters of 10 within
60 um (4.06 / 0.85 on e), of 30 within 150 um (4.30 / 1.64 on d) and of 20
within 150 um (3.90 / 0.62). Register clusters of 30 within 80 um gave
3.86 / 0.59. Without the first branch buffers of the core trees, core read
3.67 / 0.64. With fab's removed too (on d), fab went to 4.18 / 1.79. A root
buffer per first branch gave 3.81 / 0.57 on core and 2.95 / 0.42 on fab.
``set_max_fanout`` does not change the builder's limit of 15 sinks per
H-tree region. Moving each gate one level up (run a) put up to 111 gates on
one branch buffer (0.89 pF, 1.18 ns).

Run h in every mode, after repair:

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core insertion / skew (ns)
     - clk_fab insertion / skew (ns)
   * - func_a
     - 3.76 / 0.50
     - 3.05 / 0.57
   * - func_b
     - 3.78 / 0.50
     - 3.05 / 0.57
   * - shift
     - 3.24 / 0.50
     - 3.06 / 0.57

Setup after repair in func_a at the slow corner is +0.083 ns (baseline
+0.014), and hold is +0.051 ns with 105 hold buffers (baseline 115). The
latest core sink is a map read register::

    u_clock_mux.u_scan_mux/X               0.348    0.919 ^
    clk_core_register_root/X               0.497    1.416 ^   (0.23 pF trunk)
    clkbuf_1_1_0_clk_core_regs/X           0.499    1.915 ^
    clkbuf_2_3_0_clk_core_regs/X           0.375    2.290 ^
    clkbuf_3_7_0_clk_core_regs/X           0.405    2.696 ^
    clkbuf_5_29_0_clk_core_regs/X          0.626    3.322 ^   (0.30 pF)
    clkbuf_leaf_209_clk_core_regs/X        0.438    3.760 ^

Skew now meets 0.6 ns on both trees in every mode, and clk_fab meets its
insertion limit. clk_core still misses 3.5 ns by 0.26 ns in func_a and
0.28 ns in func_b.

Mux cells
---------

At these loads the mux cells are slower in their larger drives. On run g
with ``replace_cell`` in a timing session (not in the RTL), the latest core
sink moved as follows:

.. list-table::
   :header-rows: 1

   * - Cells
     - Mux output (ns)
     - Latest core sink, func_a / func_b (ns)
   * - sdlclkp_4, or2_4, mux2_4 (RTL)
     - 0.919
     - 3.761 / 3.784
   * - sdlclkp_4, or2_4, mux2_8
     - 0.829
     - 3.654 / 3.649
   * - sdlclkp_1, or2_1, mux2_4
     - 0.780
     - 3.622 / 3.618
   * - sdlclkp_1, or2_1, mux2_8
     - 0.770
     - 3.596 / 3.592

None of these alone reaches 3.5 ns. The RTL was not changed, and the
clock-gating checks, minimum pulse width and duty-cycle distortion of the
smaller cells were not checked.

Not run
-------

No global or detailed routing was run on the new tree, so the trunk rule on
the added root and leaf buffers is untested in routing. The fast corner and
the sign-off command were not run.

Second-round scripts on the stitched placement (run ``ci-3``)
--------------------------------------------------------------

The second-round scripts, as committed with this record, rebuilt only the tree
on the placement of run ``ci-2`` (build folder kept, ``make -C flow
do-4_1_cts``, 6 threads)::

    [INFO FLW-0988] 16 SRAM clock pins stand in as flops for the tree build.
    [INFO FLW-0989] 53 leaf buffers added below branch buffers.
    [INFO FLW-0981] After the tree: setup 0.196 ns WNS, 0.000 ns TNS, hold 0.050 ns

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core insertion / skew (ns)
     - clk_fab insertion / skew (ns)
   * - func_a
     - 3.69 / 0.52 (insertion missed)
     - 2.99 / 0.58
   * - func_b
     - 3.72 / 0.52 (insertion missed)
     - 2.99 / 0.58
   * - shift
     - 3.17 / 0.52
     - 3.01 / 0.58

clk_fab meets both targets in every mode and clk_core meets skew in every
mode, but clk_core insertion is 0.19 to 0.22 ns over 3.5 ns in the functional
modes. The latest sink is a correlator register in the west region. The mux
cell table above gives about 0.11 ns for a mux2_8, which is not enough alone;
moving the clock pins and the mux toward the register tree's centre, at about
(0.95, 0.85) mm, is the next floorplan step.

Clock pins moved west (run ``pins-950``, not kept)
--------------------------------------------------

To test whether the run from the mux to the tree's root costs the last
0.2 ns, the clock pins and the mux were moved to x = 0.95 mm on the south
edge, under the histogram macro, near the register tree's centre, and the flow
was rebuilt from synthesis with the second-round scripts. That needed a
scratch copy of ``macro_place.tcl``, because the pins are placed in the
channel east of the histogram macro and ``CLOCK_PIN_X`` is read only by the
floorplan check::

    [INFO FLW-0954] Placed timing: 1.417 ns WNS, 0.000 ns TNS
    [INFO FLW-0981] After the tree: setup 0.645 ns WNS, 0.000 ns TNS, hold 0.050 ns
    func_a core    3623     14     3.744    3.054    0.690  FAIL (latest at u_map.w1_word\[2\]$_DFF_P_/CLK)
    func_a fab      869      2     3.051    2.382    0.669  FAIL (latest at u_host.list_word\[16\]$_DFFE_PN0P_/CLK)

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins at x = 1.265 mm (ci-3)
     - Pins at x = 0.95 mm
   * - clk_core insertion / skew, func_a
     - 3.69 / 0.52
     - 3.74 / 0.69
   * - clk_fab insertion / skew
     - 2.99 / 0.58
     - 3.05 / 0.67

The latest sink moved from the west correlator to the east end of the map
cluster, and the time still goes in the same deep branch buffer and its leaf
(``clkbuf_5_29``, 0.34 pF and 0.65 ns, then 0.50 ns), which do not depend on
where the pins are. The pins stay where they were. The change in placed WNS
shows that part of the difference is placement noise, and this was a single
run. The remaining insertion is in the deep levels of the register tree, so
the next step is the tree itself (a lighter level above the leaves, or our own
trunk with fewer, more heavily loaded levels), not the floorplan.

Global route on the ci-3 tree
-----------------------------

A global route with the stock settings (``make -C flow do-5_1_grt``, 8
threads) on the ci-3 tree ran its 30 extra iterations and stopped with
overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            710205        113529           15.99%             0 /  1 /  1
    met2            598735        113427           18.94%             0 /  1 /  3
    met3            453324         44825            9.89%             1 /  1 /  3
    met4            281360         27931            9.93%             0 /  1 / 11
    Total          2043624        299712           14.67%             1 /  4 / 18
    [ERROR GRT-0116] Global routing finished with congestion.

That is 18 against the trial tree's 437, at under 20% usage on every layer, so
the overflow is local. Where it lies was not read in this run; on the trial it
sat just above the SRAM top edges. Detailed routing was not started.

Fifth round: the 150 ps clock-pin slew bar
------------------------------------------

Sign-off on pass 3 read clock-pin slew at the typical corner up to 399 ps,
with 543 of 4,480 pins over the 150 ps bar. The pins were read on the routed
block with sign-off's typical SPEF and grouped by their driver::

    520 pins  sky130_fd_sc_hd__sdlclkp_4 (gate copies with 16 to 18 registers, 50 to 69 fF)
     63 pins  sky130_fd_sc_hd__clkbuf_16 (leaf buffers of branch sinks up to 628 x 476 um,
              and two clk_fab leaves at 136 fF)
    u_host.hand_seen[0]/CLK  0.399 ns  clkbuf_sink_465608 (16 sinks, 271 fF)

The tree had been sized against the design's 1.5 ns transition. An sdlclkp_4
reaches 150 ps at about 48 fF at typ, and a clkbuf_16 at about 130 fF. The
placement estimate matched the extraction on average (ratio 1.01 over 4,729
pins), but read 1.6 times too low on the long leaf nets.

Every run here rebuilds only the tree on the pass-3 placement (``make -C flow
do-4_1_cts``, 4 threads, about 5 minutes) and is judged by the clock report
in func_a on placement parasitics, with the new typical-corner slew check at
the end of the tree stage. Runs a to k have no port buffers, because those go
in at the floorplan. Their effect was measured by inserting them into the
run-k database in a scratch session (last rows).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - clk_core insertion / skew (ns)
     - clk_fab insertion / skew (ns)
   * - pass 3
     - tree of pass 3 on the same placement
     - 3.51 / 0.56
     - 2.93 / 0.60
   * - a
     - clusters of 12 in 40 um, gate groups of 12 in 70 um, branch sinks in
       groups of 12 within 80 um, typ slew split at 125 ps
     - 3.56 / 0.58
     - 2.97 / 0.64
   * - b
     - a, twins for every clock buffer over 0.08 pF, three rounds
     - 4.36 / 0.62
     - 3.37 / 0.78
   * - c
     - b, buffers at the muxes left alone
     - 3.52 / 0.60
     - 2.93 / 0.61
   * - d
     - c, SRAM pin buffers halfway to the branch buffer
     - stopped by the slew check, 260 ps at an SRAM pin
     -
   * - e
     - c, SRAM pin buffers 70% of the way to the pin
     - 3.50 / 0.54
     - 3.29 / 0.80
   * - f
     - e, twins halfway toward their loads, one twin for buffers at a mux
     - 3.39 / 0.54
     - 3.20 / 0.87
   * - g
     - f, twins at a mux while the mux drives under 0.05 pF
     - 3.39 / 0.54
     - 3.29 / 0.82
   * - h
     - g, twins on levels 1 to 3 beside the buffer in both trees
     - 3.50 / 0.57
     - 2.98 / 0.68
   * - j
     - g for clk_core, h for clk_fab, early leaves on smaller buffers
     - 3.39 / 0.54
     - 2.98 / 0.66
   * - k
     - j, early leaves on clock delay buffers
     - 3.39 / 0.54
     - 2.98 / 0.55
   * - k + port buffers
     - clkbuf_8 at each clock port
     - 3.57 / 0.54
     - 3.19 / 0.55
   * - k + port buffers, mux2_8
     - scan muxes as mux2_8
     - 3.42 / 0.54
     - 3.03 / 0.55

In run b every buffer at the core mux got twins of twins, and the mux drove 28
loads, 0.23 pF, in 1.00 ns. Runs e to g show the cost of moving twins on the
upper levels of clk_fab: a level-2 net grew from 0.06 to 0.24 pF and the
u_rewrite list macro moved 0.3 ns later. The same moves on clk_core took
0.11 ns off its latest sink, so the two trees are treated differently. Making
an early leaf smaller added only 0.02 ns at 5 fF, and a clkdlybuf4s18_2 adds
0.13 ns there. The clock port buffers cost 0.18 ns, and the mux2_8 gave back
0.16 ns, so the RTL's mux2_4 cells are sized up by the flow. Sign-off's
equivalence check passed on the pass-3 database with that change (56 s). A
smaller gate and OR (sdlclkp_1, or2_1) would give 0.03 ns more but change the
falling edge that the SRAM reads depend on, so they were left as they are.

Run k's path to a late core register (u_map.u_bank1.dout1[11], 3.35 ns), at
the slow corner, before the port buffers and mux2_8::

    u_clock_mux.u_scan_mux/X                0.072 pF  0.492   13.503 ^
    clkbuf_1_1_0_clk_core_regs_t1/X         0.193 pF  0.505   14.008 ^
    clkbuf_2_3_0_clk_core_regs_t1_t3/X      0.129 pF  0.439   14.448 ^
    clkbuf_3_7_0_clk_core_regs_t2_t3/X      0.123 pF  0.391   14.839 ^
    clkbuf_5_31_0_clk_core_regs_t1/X        0.076 pF  0.339   15.178 ^
    clkbuf_leaf_272_clk_core_regs/X         0.030 pF  0.257   15.435 ^

After the tree stage the worst clock-pin slew at typ is 130 ps (at
u_map.u_bank3's clk1), with none over 150 ps, and setup after repair is
+0.73 ns. The tree now has 685 gate copies (329 before) and 226 twins. The
routed figures of this tree are in the pass-4 record.

Round 5 on extracted parasitics
-------------------------------

The fifth tree read 3.39 ns insertion and 0.41 ns skew on clk_core at the
tree stage, and 3.62 / 0.71 ns on pass 4's slow SPEF (clk_fab 2.95 / 0.55
against 3.41 / 0.94). To find out why, the routed pass-4 database was timed
at ss in func_a twice, once on the flow's placement estimate and once on the
slow SPEF, and every clock net was compared stage by stage. No flow stage was
run for this. Our own script reproduced the clock report's figures exactly on
both.

The gap sits in a few long nets, not in the per-micron values. The root nets
from the mux outputs to the first branch buffers (1.2 to 2.8 mm, each driven
by one clkbuf_16 beside the mux) are routed 1.25 (clk_core) to 1.56 (clk_fab)
times their Steiner length on average, because they go round the SRAM
macros. On clk_fab a few level-3 twin nets, whose twins had been moved
halfway towards loads behind the list0 macro, are routed 2.0 to 2.5 times
their Steiner length. The longer wire raises the far-end slew, and the buffer
below pays most of the delay. The latest core sink shows it:

.. list-table::
   :header-rows: 1

   * - Stage to u_cmd.taken_count[14]
     - Estimate (ps)
     - SPEF (ps)
     - Slew estimate / SPEF (ps)
   * - root buffer clk_core_gate_1_root5733_t1
     - 590
     - 629
     - 434 / 571
   * - root wire (2,202 um routed, 1,411 um Steiner)
     - 31
     - 123
     - 437 / 611
   * - level-2 buffer clkbuf_2_3_0_clk_core
     - 416
     - 498
     - 87 / 97

Together these take 212 of the 232 ps by which that sink is later on the
SPEF. The early end moves the other way. The register trunks are not
detoured, and their extracted capacitance is 0.86 times the estimate,
because the trunk rule's double spacing cuts the coupling, so the earliest
sinks arrive 45 ps sooner. The skew gap is the sum of both. On clk_fab, six of
the eight root nets are routed 2.3 to 2.8 mm, and the latest sink is 607 ps
later on the SPEF than on the estimate.

The per-micron values are close, apart from one error. Capacitance per routed
micron is 0.15 to 0.18 fF/um against the estimate's 0.177. layer_rc.tcl reads
met3 and met4 resistance from the rules' OVER 0 table (0.116 ohm/um). A fit
of the SPEF's resistors over 1,574 clock nets gives 0.18 to 0.23 ohm/um,
which matches the rules' RESOVER table, twice the value read. That error
alone is worth about 20 ps of insertion. Leaf and gate nets are routed 65 to
95% on met1 and met2, although MIN_CLK_ROUTING_LAYER is met3, but they are
short and cost a few ps.

No single clock wire RC reproduces the SPEF. Raising R and C together moves
early and late sinks alike, so insertion can be matched while skew stays 0.13
to 0.21 ns short, and the two trees need different values. With 0.232 ohm/um
and 0.165 fF/um, and each long clock net estimated at its routed length, the
estimate came within 52 ps of the SPEF (3.623 / 0.659 ns on clk_core, 3.440 /
0.945 ns on clk_fab). The routed lengths come from this database's own
routing, though, so this is a diagnosis and not yet an estimate that the tree
stage can use.

For the next round:

- Route the root trunks through a channel that the router takes, with a
  buffer at its mouth. Every root buffer sits beside the mux under the 40 um
  channel at x = 1248 to 1288 um, and none of the trunks uses that channel.
  They run along the south edge to the channel at x = 1994 um or west of the
  histogram macro. Why the router avoids the 40 um channels was not measured.
- Keep a twin beside its buffer when the line to its loads crosses a macro.
- Take resistance from the RESOVER table in layer_rc.tcl.
- Judge the tree on global-route parasitics before detailed routing.
  Lowering CLOCK_SKEW_TARGET will not help while the detours remain, because
  the estimate picks the wrong latest sink on clk_core.

None of these was tried. Pass 5 was built with the round-5 tree as it stands.

Round 6 on global-route parasitics
----------------------------------

Each variant below rebuilt the tree and ran global routing with repair
(``make -C flow do-4_1_cts do-4_cts do-5_1_grt``, 3 threads) on pass 6's
placement (commit d55b799, whose tree is round 5's). The clock report then
timed the global-route database on the routes' own parasitics
(``make -C flow clock_report CLOCK_GLOBAL_ROUTE=1``, new in this round), in
func_a at the slow corner, with layer_rc.tcl as committed. On pass 6's own
global route that read 3.787 / 0.738 ns for clk_core and 3.401 / 0.836 ns for
clk_fab, against 3.632 / 0.755 and 3.289 / 0.821 ns on pass 5b's slow SPEF
(the same tree and placement). So the global-route figures run about 0.15 ns
late on insertion and agree with the SPEF on skew to about 20 ps, where the
placement estimate had read 0.3 ns too little skew.

Cause, read on pass 6's global routes. The gate trunks leave the muxes at
(1271, 18) um, and the 40 um channel between the histogram macro and map
bank 0 (x = 1248 to 1288 um) runs straight north from there. Its met4 gcells
held two or three nets each at y = 300 um, most of them clock trunks at the
rule's double width and double spacing. The router sent the rest round the
macros: clk_fab's gate trunk ran along the south edge to x = 690 um, north
along the west side of the histogram macro to y = 1760 um and back east,
3.0 mm of wire (wire capacitance over 0.177 fF/um) for a half-perimeter of
1.76 mm, and clk_core's second gate trunk took 2.3 mm for 1.36 mm. Those two
trunks end at the latest sinks of their trees.

.. list-table::
   :header-rows: 1

   * - Variant
     - clk_core insertion / skew (ns)
     - clk_fab insertion / skew (ns)
     - Global route, setup ss / hold ff (ns)
   * - round 5 tree (pass 6)
     - 3.787 / 0.738
     - 3.401 / 0.836
     - +0.265 / -0.004
   * - A: resistance from the RESOVER table in layer_rc.tcl
     - 3.731 / 0.679
     - 3.496 / 0.912
     - +0.126 / +0.005
   * - B: no trunk rule on the root and level-1 nets (34 nets keep it)
     - 3.508 / 0.454
     - 3.180 / 0.604
     - +0.223 / +0.051
   * - C: trunk rule at the layers' minimum spacing (0.3 um)
     - 3.498 / 0.448
     - 3.167 / 0.599
     - +0.125 / +0.052

Variant A was timed with the committed layer_rc.tcl, like the others. It
changes the tree builder's and the twin steps' view of the wire, not the
routes, and it made clk_fab worse, so it was not taken. Variants B and C both
let the trunks through the channel: in C, clk_core's second gate trunk fell
from 2.3 to 1.4 mm and clk_fab's two gate trunks from 3.0 and 3.3 to 1.9 and
1.8 mm. C keeps the wider wire on every trunk and is committed (22b3ece).
A fourth variant, C with CLOCK_SKEW_TARGET at 0.45 ns, turned no more leaf
buffers into delay buffers than C (one), because on the placement estimate
clk_fab's spread is already 0.52 ns, and was stopped at global routing.

In C the latest clk_fab sink is the clk1 pin of the rewrite list-1 macro at
3.167 ns, through a leaf buffer at (2256, 1669) um that drives the pin at the
macro's south-west corner (2011, 1246) round the macro, and the earliest are
the response FIFO's registers behind their gate at 2.568 ns. With the skew
0.001 ns inside its limit on this estimate, clk_fab's skew is the item to
watch on the routed SPEF.

Round 6 routed
--------------

Pass 7 built variant C (22b3ece) through detailed routing and the ECO stage
(runs/pass7.rst). On the ECO result's slow extraction the clock report read:

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core latest / earliest / skew (ns)
     - clk_fab latest / earliest / skew (ns)
   * - func_a
     - 3.447 / 2.933 / 0.514
     - 3.195 / 2.517 / 0.678
   * - func_b
     - 3.474 / 2.961 / 0.514
     - 3.195 / 2.517 / 0.678
   * - shift
     - 2.961 / 2.447 / 0.514
     - 3.218 / 2.540 / 0.678

clk_core now meets both targets, insertion by 26 ps in func_b (pass 6, with
round 5's tree: 3.603 / 0.715 ns). clk_fab's insertion fell from pass 6's
3.310 ns to 3.195 ns, but its skew is 0.078 ns over (pass 6: 0.832 ns), and 0.079 ns more
than the global-route estimate read. The latest fab sinks are the twelve
dout1 registers of the rewrite list-1 macro at (1850 to 1862, 1670) um, and
their path shows where the time goes::

    u_clock_mux.u_fab_mux/X                 mux2_8     (1281,   18)  0.662
    clk_fab_register_root5870_t1/X          clkbuf_16  (1287,   29)  1.218
    clkbuf_2_3_0_clk_fab_int_regs_t3/X      clkbuf_16  (1483, 1239)  1.799
    clkbuf_3_7_0_clk_fab_int_regs/X         clkbuf_16  (1282, 1301)  2.167
    clkbuf_4_15__f_clk_fab_int_regs/X       clkbuf_16  (1590, 1242)  2.629  (2.792 at the next input)
    clkbuf_sink_1005866/X                   clkbuf_16  (1887, 1682)  3.193

The level-4 buffer sits at the south edge of the rewrite list-0 macro and
its leaf buffer at the macro's north edge, so their net goes round the
macro, and its wire alone takes 0.163 ns; the leaf then drives its registers
in 0.40 ns from that slow edge. The level-3 buffer also runs back west of its
parent. The earliest sinks are the response FIFO's registers behind their
gate, whose leaf was already turned into a clkdlybuf4s18_2 by the tree
stage's early-leaf step. So clk_fab's spread comes from leaf buffers fed
across a macro, which round 5 listed (keep a twin beside its buffer when the
line to its loads crosses a macro) and which is still not built. The next
round should put a leaf buffer on the same side of a macro as its driver, or
give such a leaf a driver of its own on its side, and judge on the routed
SPEF, since the global-route estimate read this path 0.1 ns early.

Round 7: balance on global routes
---------------------------------

Cause, read on pass 8's routed block (func_a, slow corner, the views' slow
SPEF, every clk_fab sink timed and sorted): the 869 clk_fab sinks spread from
2.515 to 3.193 ns, 18 of them below 2.55 ns and 47 above 3.0 ns. The late end
is the list-0 and list-1 read registers and the host's registers north of the
rewrite list macros, whose level-4 buffers put out 2.63 to 2.88 ns, against
2.30 ns for the response FIFO's branch near the root; the early end is the
response FIFO's registers (2.515 to 2.548 ns) and the command FIFO's gated
registers (2.568 ns on). The tree stage's early-leaf step could not see this,
because it times on placement parasitics, which put clk_fab's spread at
0.52 ns, and it turned one leaf into a delay buffer.

Fix (commit 1f70c52): a balance step at the start of the global-route stage's
hook (flow/scripts/clock_balance.tcl). Once the stock global route and its
repair are done, each tree is timed at the slow corner on global-route
parasitics with test_mode held at 0. Every leaf unit (a leaf buffer, or a
clock gate, which is a unit of its own) whose sinks all arrive more than
CLOCK_BALANCE_TARGET (0.40 ns) before the tree's latest sink gets a clock
buffer in series at its input (clkbuf_1, 0.28 ns at ss, or a clkdlybuf4s15,
25 or 50), aimed at the middle of the window below the latest sink. The unit
keeps its sinks, so their clock-pin slew does not change. Two rounds, each
routed incrementally, then setup and hold repair with the flow's margins and
an incremental route. The target is 0.40 ns because the global-route estimate
read clk_fab's skew 0.08 ns below the SPEF in passes 7 and 8, and one unit's
sinks spread by up to 0.05 ns.

Judged at global route on pass 8's tree: ``make -C flow do-5_1_grt`` on
6 threads from a copy of pass 8's 4_cts.odb (the same tree as at 1b42784),
then ``make -C flow clock_report CLOCK_GLOBAL_ROUTE=1`` and the stage's own
timing line (FLW-1103).

.. list-table::
   :header-rows: 1

   * - Global route of pass 8's tree
     - clk_core latest / earliest / skew (ns)
     - clk_fab latest / earliest / skew (ns)
     - Series buffers
     - Setup ss / hold ff (ns)
   * - without the step (the step's own survey)
     - 3.518 / 3.066 / 0.453
     - 3.167 / 2.563 / 0.604
     - 0
     - +0.125 / +0.052 (pass 8's 5_1_grt)
   * - first version: target 0.45, a gate counted with the buffer above it
     - 3.518 / 3.066 / 0.453
     - 3.167 / 2.600 / 0.567
     - 19
     - +0.125 / -0.007
   * - committed: target 0.40, each gate a unit of its own
     - 3.518 / 3.104 / 0.414
     - 3.167 / 2.749 / 0.418
     - 151 (139 clkbuf_1, 12 clkdlybuf4s15_1)
     - +0.125 / +0.052

In the first version one leaf buffer fed command FIFO gates whose registers
arrived from 2.600 to over 2.70 ns, so the buffer's latest sink was inside the
window and its early gates kept 2.600 ns; the clock report on that database
read the same 0.568 ns. Counting each gate as a unit of its own fixed that.
The survey's figures equal the clock report's for clk_fab within 1 ps; for
clk_core the survey reads 20 ps later, because the flow's SDC times clk_a and
clk_b through the mux together. Whether the routed SPEF agrees is decided by
pass 10, one make signoff at 1f70c52.

Round 7 routed
--------------

Pass 10 (runs/pass9.rst) built round 7 from a fresh clone of 1f70c52 through
detailed routing, the ECO stage and the views. On the views' slow SPEF the
clock report read:

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core latest / earliest / skew (ns)
     - clk_fab latest / earliest / skew (ns)
   * - func_a
     - 3.423 / 2.961 / 0.462
     - 3.237 / 2.683 / 0.554
   * - func_b
     - 3.448 / 2.985 / 0.462
     - 3.237 / 2.683 / 0.554
   * - shift
     - 2.936 / 2.474 / 0.462
     - 3.260 / 2.706 / 0.554

Both trees now meet 3.5 ns of insertion and 0.6 ns of skew in every mode,
clk_fab's skew by 0.046 ns. The earliest fab sink went from 2.515 to
2.683 ns. The latest went from 3.193 to 3.237 ns, now on the list-0 read
registers, behind a level-2 net that the ECO route left open and its next
route rebuilt. The global-route estimate read clk_fab's skew 0.136 ns below
this SPEF (0.418 against 0.554 ns), against 0.08 ns in passes 7 and 8, so
the 0.40 ns target's margin was needed, and a change that moves the tree can
need a smaller one. Before the ECO stage, on the detailed route's own
extraction, clk_fab read 3.203 / 2.670 / 0.533 ns in func_a.
