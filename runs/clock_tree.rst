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
