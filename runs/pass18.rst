Passes 18 to 20: SRAM reads at 3 ns, and release 1.3
====================================================

Both passes ran on a new machine of the same kind, with the build folders
under /var/cache and started empty.

Pass 18: the read budget on a trial tree
----------------------------------------

Until release 1.2 the SRAM read paths were timed with the kit's Liberty,
whose clock-to-dout is 0.34 to 0.53 ns, where the kit's Verilog model takes 3
ns and the plan budgets 3 ns, derated by 10% (Porrima-SVS plan, Half-cycle
read). From bb21fe4 on, sram_views.py writes the flow's run-time SRAM views
with every read arc moved up so that its lightest load gives 3.000 ns and
heavier loads keep the table's slope (3.000, 3.029 and 3.145 ns for the
256x32, 3.146 ns at the heaviest load for the 512x32), and the sign-off
configuration gives the macros those views at every corner.

Pass 18 built bb21fe4 (release 1.2's RTL with the grade rule folded in, and
the new views) to the clock tree on 8 threads in the main checkout, to see
whether the read paths needed a change to the floorplan or the tree before
the release build. A probe session on 4_cts.odb (func_a SDC, ss cells,
placement parasitics, propagated clocks) read the worst read path of each
macro::

    u_grade.u_histogram.u_macro   dout1   1.490
    u_grade.u_thresholds.u_macro  dout1   1.403
    u_map.u_bank0.u_macro         dout1   1.193
    u_map.u_bank1.u_macro         dout1   1.458
    u_map.u_bank2.u_macro         dout1   1.280
    u_map.u_bank3.u_macro         dout1   1.434
    u_rewrite.u_list0.u_macro     dout1   4.928
    u_rewrite.u_list1.u_macro     dout1   3.242

The worst, bank 0, ran from the falling edge at the macro's clk1 (9.906 ns,
0.5 ns of it the mux's stretched high phase) through a 3.323 ns read to the
register's D at 13.229 ns, against a rising edge at the register of 15.080
ns, less 0.400 ns uncertainty and 0.421 ns setup, plus 0.162 ns of
reconvergence credit. Only port 1 of each macro is read. The estimate that
the read would miss by 0.35 to 0.51 ns rested on pass 5b's clock trees, which
have since been rebuilt, so no change was made to the floorplan or the tree.

The run went on to routing, but the RTL fixes of release 1.3 were committed
in the same checkout while it ran, and the flow's next sub-make took the new
RTL as a changed input and started again from synthesis. It was stopped at
global placement, and its databases were not used. The release build ran in
a clone of its own instead.

Pass 19: release 1.3
--------------------

A fresh clone of c71a508 (the RTL fixes, the SRAM views at 3 ns, and the
grade rule in the RTL), with an empty build folder, ran ``make finish views
NUM_CORES=7`` from 10:24 to 12:00 UTC, beside pass 18's run and the RTL
function checks for part of that time. The flow's stage log sums to 3,956 s,
2,530 s of it in detailed routing. The clone then took 9910723 (the bench
with the new runs, and the own script ``make sram-reads``) and ran ``make
signoff NUM_CORES=12`` from 12:00 to 12:45, which found every stage current
and ran the sign-off command and the own scripts. The first trial of
sram_reads.tcl stopped with a segmentation fault, since a pin query had freed
the path objects it was still reading, so the script in the clone's work tree
was the one committed as 912a55a.

Sign-off: **SIGNOFF PASS porrima_svs: 29 passed**; not applicable: frozen,
rebuilt, levels, faults, record. The macros were timed with the run-time
views, whose read is 3 ns (the sessions' library lists name
build/flow/sram_views). Own scripts: 9 of 10 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (pass 15, base block)
     - Pass 19
   * - setup, func_a at ss (ns)
     - +0.596
     - +0.883
   * - worst SRAM read, func_a at ss (ns)
     - not timed at 3 ns
     - +0.924 (bank 2)
   * - hold, worst (ns)
     - +0.042 (shift, ff)
     - +0.041 (shift, ff)
   * - clk_core insertion / skew, func_a (ns)
     - 3.449 / 0.490
     - 3.459 / 0.502
   * - clk_fab insertion / skew, func_a (ns)
     - 3.214 / 0.529
     - **3.557** / 0.569
   * - static drop, VDD
     - 0.343%
     - 0.345%
   * - synthesized cells
     - 36,025 (release 1.1)
     - 36,218
   * - power, workload (mW)
     - 121.36
     - 123.0

The clock report failed on clk_fab's insertion in all three modes::

    func_a fab      888      2     3.557    2.988    0.569  FAIL (latest at u_rewrite.u_list1.u_macro/clk1)
    shift  fab      888      2     3.577    3.008    0.569  FAIL (latest at u_rewrite.u_list1.u_macro/clk1)

The late pin hangs below clkbuf_3_5_0_clk_fab_int_regs_t2_t3, which drives
three twins of a branch buffer spread from x = 1,791 to 2,065 um, 800 um east
of it, over 1,577 um of wire (0.307 pF). In the slow SPEF that net has 0.279
ns of wire delay to the far twin and a 0.604 ns slew at its input, so the
twin takes 0.573 ns. The net carries no trunk rule. The global route's log
names no clock layer (GRT-0020 and GRT-0021 give met1 to met4 only), because
the platform's set_routing_layers -clock runs in the floorplan session alone,
and the route.guide that the global route wrote holds 55 met1 and 30 met2
guides of 113 for the net. The guides stored after the post-route hook, whose
antenna repair and clock balance route some nets again, keep to met3 and
met4 away from the pins (22 met3, 7 met4, and 13 met1 and 10 met2 at pin
access), yet the routed net has 587 um on met1, 54 on met2, 386 on met3 and
549 on met4, with the diode ANTENNA_1037 at the far twin. Which guides the
detailed router followed for it was not traced. The net is not the only one:
in the final DEF 60 of the 1,973 clock nets have more than 100 um on met1 and
met2, the three worst in clk_fab's tree. A probe session on 5_3_fillcell.odb
with the clock layers set destroyed the net's wire inside an incremental
global route, and the router kept the old guides, so an ECO on the routed
block was not tried. Pass 20 sets the clock layers in the global route's
session and builds the block again.

Bench runs of the fixes
-----------------------

Each of the five new tests was run on release 1.2's RTL (with the grade rule,
before the fixes) and failed, then passed on the fixed RTL. Lines from the
failing runs, with ``+keep_going``:

- reset_ready: ``s_axis_tready high at a clk_fab edge 39.4 ns after
  rst_core_n fell`` (62 lines) and ``STATUS taken 39.4 ns after rst_core_n
  fell 0.6 ns into a clk_fab cycle, while it was low`` (16).
- reset_held: ``REG_WRITE 9 after rst_core_n, round 0: STATUS 00000018 ...
  1a082403, expected the reset state with word 7 1a082400``, in 6 of 6
  rounds.
- cut_list: ``rst_core_n 80 ns after the fifth entry: whole REWRITE_LIST
  entry 7 is ff000000, expected 00001207`` in 16 of 56 resets, and 4 lines of
  ``ABORT word with no packet open``.
- lock_after_start: ``STATUS 0 cycles behind START: word 0 00000025`` for
  gaps of 0 to 3 cycles, and ``STOP 0 cycles behind START: word 0 00000024,
  0 records, for a scan without marks``.
- stop_records: 14 of 48 scans, for example ``STOP -1 words from mark 1,
  WEDGE_WORDS 40: 0 records, ... but 1 map entries, 1 map updates and 1
  histogram counts``.

On the old RTL seven of the twelve bench runs fail, six old ones among them,
all on the bench-wide check that s_axis_tready is low at every clk_fab edge
while a reset is low (the first edge after rst_core_n falls is allowed, and a
beat taken there is counted as abandoned). On the fixed RTL all twelve pass,
and no beat was taken at that first edge. The reset_held variant with a
MAP_DUMP and STATUS queued did not reproduce a dump answered after the reset
on the old RTL; that round failed on the registers instead. STOP near the
third mark never gave a third record on either RTL.

Pass 20: pins frozen, clocks no lower than met3
-----------------------------------------------

Pass 19's layout also moved most pins. The outline and the pin sides held,
but the pin placer followed the new netlist, so the positions and the order
on the south edge changed, where the SoC floorplan holds release 1.2's pins.
Two changes went into pass 20:

- Every pin is placed where release 1.2 has it. flow/frozen_pins.tcl is the
  io placement stage's write_pin_placement output of the flow at bfb8e88,
  written by flow/scripts/freeze_pins.sh (140 pins; the four clock pins are
  placed by macro_place.tcl as before). Its ranges equal the pin figures of
  release 1.1's integration notes (samples y = 639.5 to 703.5 um, s_axis x =
  667.2 to 924.8 um, m_axis x = 1484.2 to 1596.4 um, wr_inhibit y = 997.2
  um). The global placement's pre hook moves the pins there, after the io
  placement stage. Two earlier ways failed within seconds: pins placed in
  the floorplan made ORFS skip the first global placement, so scan
  stitching stopped (FLW-1005), and pins placed after it made the io
  placement stage's place_pins stop on an assertion in
  ppl::Netlist::createIOGroup, since the place stage ignores a footprint
  script. The floorplan check now holds every pin to its frozen place
  (pins_frozen), and a copy with one pin moved 10 um fails it.
- The global route keeps clock nets at met3 and above. The platform's
  set_routing_layers -clock runs in the floorplan session only, and the
  global route's own log shows no clock layer. A probe session on pass 19's
  4_cts.odb with the setting in pre_grt.tcl gave clknet_3_5_0's guides 10
  met3, 3 met4, 11 met2 and 13 met1 (pin access) where pass 19's global
  route had given it 55 met1 and 30 met2 guides.

A fresh clone of 61b35b8 ran ``make signoff NUM_CORES=15`` from 12:55 UTC.
It stopped twice within seconds in the place stage (the two failed ways of
placing the pins above); each time the clone took the fix and the run went
on from the stage that changed, with synthesis and the floorplan kept (their
inputs did not change, and the footprint script of the second attempt placed
nothing). From 13:22 the flow ran at 607dc17 to the ECO stage, whose route
then stopped three times on DRT-1231, on u_cmd.unknown_count[5]'s RESET_B and
on dout1[5] and dout1[7] of u_map.u_bank1, pins of nets that the ECO had not
touched. At 9227c32 the ECO route gets six attempts, and after DRT-1231 on an
SRAM pin the wires of that pin's whole bus go; the third attempt then routed
with 0 router markers and 0 antenna violations. The stage log sums to 2,407
s, 1,385 s of it in detailed routing, which ended with 0 violations; the
global route had 0 overflow.

The pins are where release 1.2 has them (pins_frozen passes on the placed
and on the routed database). The clock layers did what was asked of them:
clk_fab's insertion fell from 3.557 to 3.453 ns. Its skew rose to 0.617 ns,
over the 0.6 ns target, because its earliest registers now arrive at 2.836
ns where pass 19's arrived at 2.988::

    func_a core    3624     14     3.436    2.962    0.473  pass (latest at u_grade.table_write_address\[3\]$_DFF_P_/CLK)
    func_a fab      888      2     3.453    2.836    0.617  FAIL (latest at u_rewrite.u_list0.dout1\[13\]$_DFF_P_/CLK)

The clock balance after global routing read clk_fab's skew at 0.414 ns on
global-route parasitics (target 0.40 ns), 0.203 ns below the routed SPEF's,
where passes 7 to 10 showed 0.08 to 0.136 ns between the two. The next step
is a lower CLOCK_BALANCE_TARGET for clk_fab, or a balance on the routed
database.

Sign-off on pass 20 (14:33 to 15:07): **SIGNOFF PASS porrima_svs: 29
passed**; not applicable: frozen, rebuilt, levels, faults, record. The own
scripts ran beside it, in the same clone, once the views were written: 9 of
10 passed, and the clock report failed on clk_fab's skew as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 19
     - Pass 20
   * - pins against release 1.2
     - most moved
     - all at their places
   * - setup, func_a at ss (ns)
     - +0.883
     - +0.868
   * - worst SRAM read, func_a at ss (ns)
     - +0.924 (bank 2)
     - +0.971 (bank 0)
   * - hold, worst (ns)
     - +0.041 (shift, ff)
     - +0.052 (ff)
   * - clk_core insertion / skew, func_a (ns)
     - 3.459 / 0.502
     - 3.436 / 0.473
   * - clk_fab insertion / skew, func_a (ns)
     - **3.557** / 0.569
     - 3.453 / **0.617**
   * - clock-pin slew at tt (ps)
     - 128
     - 130
   * - static drop
     - 0.345%
     - 0.338% (6.08 mV)
   * - power, workload (mW)
     - 123.0
     - 122.1

Not run on pass 20: a ``--release`` run, and a whole ``make test`` (its
steps ran one by one, as the README says).
