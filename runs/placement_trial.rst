Trial placement and clock-tree trial
====================================

Run ``final`` of the flow, on the RTL, flow and constraints of commit 5bd4660
(SYNC_LEN 26), on 8 threads. Figures come
from placement parasitics (the calibre max rules per layer) and the
typical-only SRAM views, so they are estimates until the routed sign-off run.

Floorplan and placement
-----------------------

::

    [INFO FLW-0920] Outline: cells 286026 um2 + macros 2088656 um2 at 48% gives 4947253 um2, core 2724.12 x 1816.96 um
    [INFO IFP-0104] Effective utilization:                0.481
    [INFO FLW-0952] 8 macros legal.
    [INFO FLW-0954] Placed timing: 0.404 ns WNS, 0.000 ns TNS

The cell area includes the scan flops, which synthesis swaps in so that the
SDC exceptions keep their instance names. At 0.286 mm2 of cells the core is
narrower than the plan's 2.82 mm, so the west region came out 717.7 um wide
instead of about 770, with the centre and east channels at their 40 um
minimum. The fence that keeps the west logic below y = 1.1 mm is used in
global placement only: repair buffers inside it could not be legalized.

Placed timing in func_a at the slow corner, with scan flops, clock gates, 5%
derates (10% on the SRAMs) and 0.40 ns of uncertainty, has +0.404 ns of slack
against the target of -0.625 ns. The worst path is the correlator's first
stage (DR-8): from ``u_grade.pattern[4]`` to
``u_sync.tree[4].stage[7].compress.source[0][8]``. About 2.6 ns of it is the
pattern register's clock-to-Q and two repeaters carrying the pattern from the
centre column to the west, so a local copy of the pattern in svs_sync would
recover most of that if the routed run needs it.

Clock-tree trial
----------------

The tree was built on that placement with ORFS's tree builder and measured by
``make -C flow clock_report`` (flow/scripts/clock_report.tcl), from the clock
ports, macro clock pins counted, at the slow corner with the SDC's derates.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS (ns)
     - Setup / hold after the tree (ns)
     - clk_core insertion / skew (ns)
   * - 1
     - first real RTL, mux left to the placer
     - +0.60
     - +0.033 / +0.050
     - 7.47 / 1.88
   * - 2
     - mux cells fixed beside the clock pins
     - +0.92
     - +0.550 / +0.052
     - 6.25 / 1.37
   * - 4
     - clock nets listed to the tree builder (no delay buffers)
     - +0.92
     - +0.319 / +0.048
     - 5.47 / 1.96
   * - final
     - clean rebuild with the above
     - +0.404
     - +0.208 / +0.051
     - 5.78 / 2.00

Run 1 showed the mux about 500 um inside the core, and port to mux output
took 3.03 ns, so the mux cells are now placed beside the south clock pins
(run 2, 1.72 ns). In run 2 the builder added 85 delay buffers to balance
branches, about 2.5 ns on the path to bank 3, and listing the nets removed
them at the cost of skew. A third try, ``-delay_buffer_derate 0``, gave an
identical database.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core insertion
     - clk_core skew
     - clk_fab insertion
     - clk_fab skew
   * - func_a
     - 5.78
     - 2.00
     - 4.71
     - 1.47
   * - func_b
     - 5.80
     - 2.00
     - 4.71
     - 1.47
   * - shift
     - 5.26
     - 2.00
     - 4.72
     - 1.47

Both trees miss the 3.5 ns and 0.6 ns targets. The expanded clock path to the
latest sink (``u_sync.history``) reads: port 0.07, u_gate_a 0.31, u_or 0.20,
u_scan_mux 1.08 (a mux2_4 driving 0.24 pF of root wire at 1.06 ns slew), three
tree levels of 0.73, 0.87 and 0.72 ns (one drives 0.55 pF), an inferred clock
gate at the leaf level (0.40) and its own three-level subtree (1.41). So the
misses come from the root wire on the mux, overloaded trunk levels, and clock
gates that sit at the leaves with subtrees of their own, not from the distance
to the far sinks. The next trial adds a root buffer at the mux output, a
met3/met4 trunk with a non-default rule and shorter buffer spacing, and moves
the inferred gates up the tree.

A global route on the trial tree gave 437 overflow (met3 166, met4 247), all
just above the SRAM top edges at y of about 497, 1104 and 1663 um.

Not run here: detailed routing, extraction, and any sign-off timing check.
