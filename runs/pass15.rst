Passes 15 and 16: the grade ECO as one make target, and the receipt attempts
============================================================================

Both passes ran on 7 threads, beside each other, on a machine of the same
kind as the earlier passes, with the build folder under /var/cache and
started empty. runs/eco.rst tells what each attempt on the release-to-release
receipt changed and why.

Pass 15: ``make eco-signoff`` from a fresh clone
------------------------------------------------

A fresh clone of a3db529 (the guard strips of attempt 2 in the grade ECO;
the base flow is release 1.2's), with an empty build folder and an empty
HOME, ran ``make eco-signoff NUM_CORES=7`` from 21:50:46 to 00:39:15 UTC (2 h
48 min). The base block reached its routed database after its ECO stage at
23:09 and its views at about 23:21; the grade ECO's final database was
written at 23:39, and the ECO's sign-off ended at 00:29. The target exited
with status 2, as it must when one of its checks fails:

- ``signoff run signoff/porrima_svs_eco.toml -j 7 --record --out
  build/signoff/porrima_svs_eco``: **SIGNOFF PASS porrima_svs_eco: 31
  passed**; not applicable: rebuilt, levels, record. Lock passed, since the
  clone had the locked files beside it. frozen passed on all six items with 0
  changes; goals: cells_added 44, removed 0, resized 0, moved 0,
  nets_rerouted 126 (at most 130).
- Own scripts on the ECO database and views: 9 of 10 passed. The clock
  report read clk_core 3.449 / 3.474 / 2.963 ns with 0.490 ns skew and
  clk_fab 3.214 / 3.214 / 3.238 ns with 0.529 ns skew (func_a / func_b /
  shift); every scan chain shifted with 0 mismatches.
- **The release-to-release receipt failed on 8 arcs**: scan_out[6]
  capacitance -0.70 fF at slow in func_a, func_b and shift and -0.60 fF at
  typ in all three (tolerance 0.5 fF); scan_in[6] in shift at slow, setup
  -6.37 ps and hold +6.35 ps (tolerance 5 ps). The LEF equalled the base
  block's in the outline and all 146 pins, and wr_inhibit's arc moved +3.73
  ps.

The ECO's worst paths in the sign-off reports were those of pass 14's ECO
within 1 ps: func_a setup +0.596 ns at ss (u_grade.pattern[19] to
u_sync.tree[7].stage[7].compress.source[0][3]), func_b setup +3.721 ns, shift
setup +6.997 ns; hold +0.047 ns at ff in func_a and func_b
(u_rewrite.u_list0.dout1[21] to dout1[22]/SCD) and +0.042 ns in shift
(u_rewrite.hand_toggle[0] to u_host.u_hand_sync.meta[0]). The static drop was
0.343% on VDD (6.18 mV at u_grade.u_histogram.u_macro) and 0.342% on VSS
(6.15 mV at u_map.u_bank0.u_macro), fed at the 132 and 134 strap-end pin
shapes, and power 121.36 mW.

``make signoff`` of the base block in the same clone
----------------------------------------------------

After the ECO's run, ``make signoff NUM_CORES=7`` in the same clone, at the
same commit, found the base block built and ran the sign-off command and the
own scripts on it, from 00:42:31 to 01:18:55 UTC:

- ``signoff run signoff/porrima_svs.toml -j 7 --record``: **SIGNOFF PASS
  porrima_svs: 29 passed**, lock among them; not applicable: frozen,
  rebuilt, levels, faults, record.
- Own scripts: 8 of 8 passed.
- Static IR drop, fed at the strap ends only (132 VDD and 134 VSS pin shapes
  on met5): **0.343% (6.18 mV) on VDD**, worst at u_grade.u_histogram.u_macro
  (1007.69, 298.05 um), and 0.342% (6.15 mV) on VSS, worst at
  u_map.u_bank0.u_macro (1629.13, 309.23 um), against 3%; the same as pass
  14's.
- Setup +0.597 ns (func_a, ss, u_grade.pattern[19] to
  u_sync.tree[7].stage[7].compress.source[0][3]); hold +0.042 ns (shift, ff,
  u_rewrite.hand_toggle[0] to u_host.u_hand_sync.meta[0]); power 121.36 mW;
  clock-pin slew 131.9 ps at tt; 36,025 cells after synthesis and 3.4972e+05
  um2 of cells.
- Clock report on the slow SPEF: clk_core 3.449 / 3.474 / 2.963 ns with
  0.490 ns skew, clk_fab 3.214 / 3.214 / 3.238 ns with 0.529 ns skew.

Pass 14's base read setup +0.597 ns and hold +0.042 ns too.

Pass 16: the main checkout
--------------------------

The main checkout built the base block from an empty build folder at a3db529
(``make finish views``, 21:51 to 23:22), beside pass 15. Attempts 3 and 4
ran on its routed database and gave no result (runs/eco.rst). At ab97e72,
whose flow is release 1.2's again, a first ``make eco-signoff NUM_CORES=7``
(00:56 to 01:42) took attempt 4's stale ECO database as current (runs/eco.rst,
A stale stage after a revert); its sign-off found the 49 open nets and it was
stopped. With the ECO variant's folders deleted, ``make eco eco-views
NUM_CORES=7`` ran release 1.2's ECO from 01:42 to 02:08: 44 cells, 95 nets
touched, _24596_ routed whole as before, 0 router markers. Its views against
the base block's, compared by flow/scripts/receipt_release.py with the
Makefile's tolerances, failed on the same two arcs as release 1.2, to the
digit: wr_inhibit's clock-to-output at slow +6.12 ps (func_a) and +6.13 ps
(func_b); the largest capacitance change was 0.50 fF on scan_out[2], equal
to the tolerance. The ECO's sign-off was left to pass 17.

Pass 17: ``make eco-signoff`` at ab97e72 in pass 15's clone
-----------------------------------------------------------

Pass 15's clone was moved to ab97e72. A first ``make eco-signoff`` there
(01:19 to 01:42) took attempt 2's ECO databases as current, for the same
reason, and was stopped. With the ECO variant's folders deleted, ``make
eco-signoff NUM_CORES=7`` ran again from 01:42 UTC with an empty HOME. The
base block was up to date, apart from its GDS merge and views, which ran
again.

It ended at 02:57:31 UTC (1 h 15 min) with exit status 2:

- ``signoff run signoff/porrima_svs_eco.toml -j 7 --record --out
  build/signoff/porrima_svs_eco``: **SIGNOFF PASS porrima_svs_eco: 31
  passed**; frozen 6 of 6 with 0 changes; goals: cells_added 44, removed 0,
  resized 0, moved 0, nets_rerouted 119 (at most 130); routing: 0 of 40,099
  signal nets open, 0 shorts, 0 violations.
- Its figures equal release 1.2's rows of runs/signoff.csv in every digit
  (setup +0.59679 ns, hold +0.042097 ns, power 121.37 mW, wire length
  1.9578e+06 um), so the record file did not change. Worst paths: func_a
  setup +0.597 ns at ss, func_b +3.722 ns, shift +6.997 ns; hold +0.047 ns
  (func_a, func_b, ff) and +0.042 ns (shift, ff), as in runs/eco.rst. Static
  drop 0.343% (6.18 mV) on VDD and 0.342% (6.15 mV) on VSS.
- Own scripts: 9 of 10 passed. Clock report: clk_core 3.449 / 3.475 / 2.964
  ns with 0.491 ns skew, clk_fab 3.214 / 3.214 / 3.238 ns with 0.529 ns skew.
  **The release-to-release receipt failed** on wr_inhibit's clock-to-output
  at slow: +6.12 ps (func_a) and +6.13 ps (func_b), as in release 1.2.
