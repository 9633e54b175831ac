Porrima-SVS integration notes
=============================

Porrima-SVS is placed in the SoC as one hard macro, ``porrima_svs``, 2744.12 um
wide and 1836.96 um high, with its eight SRAM macros inside. The samples and
write inhibit from the read-channel front end come in on the west edge, the
two host streams on the north edge, and clocks, resets and scan on the south
edge. The behaviour at the ports is specified in the Porrima-SVS interface
document, and the structure behind them in the Porrima-SVS plan.

Release 1.3 is a new layout of the whole block, and the last section says
what the SoC does to take it. The figures of the other sections come from run
pass 24, the release build recorded in the run record of passes 21 to 24,
except where a figure names another run. Pass 24 ran one ``make signoff`` on
15 threads from a fresh clone of commit 72a10f5 with an empty build folder.
Its pins are those of releases 1.1 and 1.2. The sign-off command gave
SIGNOFF PASS with 28 checks, and all 10 of the block's own scripts passed.

Views
-----

``make views`` writes the views from the routed database into
``build/flow/views``, and ``make signoff`` builds them before it runs the
sign-off command. Every view is written in an OpenROAD session of its own,
with one corner loaded, and a session that fails leaves no view under its
final name.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - porrima_svs.gds
     - layout with metal fill, the SRAM layouts merged in
   * - porrima_svs.lef
     - abstract with the outline, the pins with their antenna areas, the VDD and VSS pins at the strap ends, and an obstruction over the block on every layer up to met5
   * - porrima_svs_<mode>_<corner>.lib
     - timing model of one mode (func_a, func_b or shift) at one corner (slow, typ or fast), nine files
   * - porrima_svs_<corner>.spef
     - parasitics of the routed block, three files
   * - porrima_svs.v
     - routed netlist without fill, decap and tap cells
   * - porrima_svs_<mode>_<corner>_soc.sdc
     - constraints for an SoC session, one file per mode and corner
   * - porrima_svs_<mode>_closure.sdc
     - the block's own constraints as it was closed to, one file per mode

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Extraction rules
     - Checks
   * - slow
     - sky130_fd_sc_hd__ss_100C_1v60
     - rules.openrcx.sky130A.max.calibre
     - setup, hold, slew, capacitance, fanout
   * - typ
     - sky130_fd_sc_hd__tt_025C_1v80
     - rules.openrcx.sky130A.nom.calibre
     - setup, hold, slew, capacitance, fanout, clock-pin slew, power
   * - fast
     - sky130_fd_sc_hd__ff_n40C_1v95
     - rules.openrcx.sky130A.min.calibre
     - setup, hold, slew, capacitance, fanout

The SRAMs have only a typical model (TT, 1.8 V, 25 C), which every corner
uses with a 10% derate each way. The flow's copy of it moves every read arc to
the kit model's 3 ns (Porrima-SVS plan, Half-cycle read). Every figure below
that includes an SRAM path is therefore an estimate.

The Liberty and LEF serve a hierarchical SoC analysis. For flat timing, the
netlist is read with the SPEF of the same corner (``read_spef -path`` with the
instance name) and the SoC SDC of the mode.

Pins
----

Positions are pin centres from the lower left corner of the block. Every pin
is where releases 1.1 and 1.2 have it (pass 10's LEF, pin shapes equal to pass
8's), since release 1.3 places them from that placement. Pass 24's LEF has
the 140 frozen pins within 0.01 um of release 1.2's placement and the four
clock pins where the floorplan script places them, and every range below
holds. The LEF is the
reference.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position
   * - west
     - met3
     - smp_data[47:0], in bit order from the bottom, and smp_valid
     - y = 639.5 to 704.8 um
   * - west
     - met3
     - wr_inhibit
     - y = 997.2 um
   * - north
     - met2
     - s_axis_tdata[31:0], s_axis_tlast, s_axis_tready, s_axis_tvalid
     - x = 667.2 to 924.8 um
   * - north
     - met2
     - m_axis_tdata[31:0], m_axis_tready, m_axis_tvalid, m_axis_tlast
     - x = 1484.2 to 1596.4 um
   * - south
     - met2
     - clk_a, clk_b, test_mode, rst_core_n, clk_scan, clk_fab, rst_fab_n, from west to east
     - x = 1264.8 to 1270.8 um
   * - south
     - met2
     - scan_en
     - x = 186.1 um
   * - south
     - met2
     - scan_in[7:0]
     - x = 517.3 to 1523.8 um
   * - south
     - met2
     - scan_out[7:0]
     - x = 629.5 to 2430.9 um
   * - west and east
     - met5
     - VDD, VSS
     - every strap end, see Power

The clock pins are 0.28 x 2.0 um, the other met2 pins 0.14 x 0.485 um and the
met3 pins 0.8 x 0.3 um. Every signal pin carries its antenna gate area
(inputs) or diffusion area (outputs) from the routed database. Signals
inside use met1 to met4, and met5 carries only the grid. The SoC cannot route
across the block on any layer.

Power
-----

The block has one supply pair, VDD at 1.8 V and VSS, and the SRAMs' vccd1 and
vssd1 are joined to them inside. Both nets are met5 straps, 1.6 um wide, that
run east to west across the whole block at a pitch of 27.2 um per net. The
first VSS strap is centred at y = 24.48 um and the first VDD strap at
y = 38.08 um, giving 67 VSS and 66 VDD straps. The LEF's VDD and VSS pins are
the straps, each with a 1.6 um square at its west and east end.

The SoC must connect every strap at both ends. Those ends are the sources of
our IR analysis. In release 1.1 they were not: the database's pins held every
strap whole, so its figure of 0.05% (0.93 mV) had a supply along every strap
and left out the drop along met5. From pass 12 on, the pins hold only the end
squares, which the LEF always drew. Fed there, with the workload's activity
and 6 mW for each SRAM, the static drop in pass 24 is at most 6.12 mV on
either rail (0.34%). The drop limit of 3% per rail covers the SoC grid and the block
together, because their drops add.

Power from the workload is 123.7 mW in func_a at the typical corner. It is
the sign-off command's figure in pass 24, from the switching activity of the
bench's sustained scan. The SRAMs' share, 79.0 mW,
rests on their typical-only views and the 6 mW each that the block's limits
give them, so it is an estimate. No workload was run in func_b. Its core
clock is 20% slower, so its switching power will be lower by about that share.
Shift was not analysed.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - clk_a
     - 12.5 ns (80 MHz)
     - core clock in format A
   * - clk_b
     - 15.625 ns (64 MHz)
     - core clock in format B
   * - clk_fab
     - 20 ns (50 MHz)
     - host streams
   * - clk_scan
     - 50 ns (20 MHz)
     - scan shift, both trees

All four are asynchronous to each other. clk_a and clk_b may run at the same
time, and the unselected one may stop. Both must run during a FORMAT switch,
and clk_a when rst_core_n is released. A glitch-free mux inside the block picks one of them as the core clock
(clk_core) on a FORMAT command, and the other then reaches only its own
synchronizer and clock gate next to the pin. When test_mode is high, clk_scan
drives the core and host trees through two scan muxes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks with arcs in the model
     - Pins held
   * - func_a
     - clk_a (samples, wr_inhibit), clk_fab (host streams)
     - test_mode = 0, scan_en = 0
   * - func_b
     - clk_b in place of clk_a
     - test_mode = 0, scan_en = 0
   * - shift
     - clk_scan on every data port except wr_inhibit, which is held high
     - test_mode = 1, scan_en = 1, both resets high

All nine models contain the same cell, so only one mode's model may be
loaded in an analysis. The models were written without the SDC's driving
cell, because write_timing_model would add the buffer's delay to every arc
and the SoC brings its own driver. Setup, hold and clock tree paths are
single values taken at an input transition of 0.10 ns (slow), 0.06 ns (typ)
or 0.04 ns (fast), and clock-to-output arcs are tables over the output load.

Note that the models contain the corner's delays without any on-chip
variation. write_timing_model leaves out the SDC's 5% derate and its clock
uncertainty (0.40 ns setup, 0.05 ns hold). At the slow corner the derate on a
3.6 ns clock path and a 1 ns data path is worth up to about 0.25 ns, so a
model's setup and hold figures are that much optimistic against the block's
own sign-off. The SoC must apply its own uncertainty and derate to the model
as to any cell.

Port timing
-----------

The block was closed to these budgets. Each is the external delay outside the
block, with a minimum of 0 ns in every case, 0.020 pF on every output, and a
limit of 1.5 ns on every transition.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func_a
     - func_b
     - shift (clk_scan)
   * - smp_data, smp_valid (in)
     - clk_core
     - 5.0 ns
     - 6.2 ns
     - 20.0 ns
   * - wr_inhibit (out)
     - clk_core
     - 5.6 ns
     - 7.0 ns
     - 20.0 ns
   * - s_axis_tdata, s_axis_tvalid, s_axis_tlast, m_axis_tready (in)
     - clk_fab
     - 9.0 ns
     - 9.0 ns
     - 20.0 ns
   * - m_axis_tdata, m_axis_tvalid, m_axis_tlast, s_axis_tready (out)
     - clk_fab
     - 9.0 ns
     - 9.0 ns
     - 20.0 ns
   * - scan_in, scan_out
     - clk_scan
     - false path
     - false path
     - 20.0 ns

Every budget counts from the clock's mean arrival at the block's registers,
not from the clock pin. The SoC SDCs write that arrival as a number for their
corner, with a comment naming where it was measured. In func_a at the slow
corner, for example, smp_data may change up to 5.0 ns after the clk_a edge
reaches the block's average register, which the slow SoC SDC puts 3.08 ns
after the edge at the clk_a pin. The front end's launching registers should be
clocked about that late, or the difference comes out of the budget. Every port
has a register at the block edge except two. m_axis_tready drives the load
enable of the m_axis output register directly, and wr_inhibit passes one OR
gate with test_mode after its register.

Clock insertion
---------------

The SoC should balance its registers on the same clock against the mean
register arrival below. The mean is taken over the active edge of every
register, midway between early and late arrival, without the SRAMs, in the
session that wrote each Liberty model. The latest is the model's
max_clock_tree_path (rising). Neither includes the OCV derate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Slow mean / latest (ns)
     - Typ mean / latest (ns)
     - Fast mean / latest (ns)
   * - func_a
     - clk_a
     - 3.092 / 3.268
     - 1.694 / 1.806
     - 1.121 / 1.197
   * - func_b
     - clk_b
     - 3.113 / 3.290
     - 1.702 / 1.814
     - 1.126 / 1.202
   * - func_a, func_b
     - clk_fab
     - 2.837 / 3.136
     - 1.568 / 1.778
     - 1.033 / 1.175
   * - shift
     - clk_scan
     - 2.662 / 3.158
     - 1.482 / 1.790
     - 0.983 / 1.182

The model's min_clock_tree_path for clk_a and clk_b is the arrival at the
mux's synchronizers, which sit right at the pins. A tool that takes the
midpoint of the min and max paths as the block's insertion delay would be
about 1.3 ns short of the mean at the slow corner, so use the mean from this
table.

The block's own clock report on the slow corner's SPEF, with the SDC's
derate, gives the spread behind these figures. Both trees meet the block's
targets of 3.5 ns of insertion and 0.6 ns of skew in every mode: clk_core
with 0.466 ns of skew, clk_fab with 0.507 ns. clk_fab's latest sink is the
register u_host.abort_pending. Its tree was balanced on global-route
parasitics and again on the routed extraction. The sign-off command's setup
and hold checks passed with these trees in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core latest / earliest (ns)
     - clk_fab latest / earliest (ns)
   * - func_a
     - 3.436 / 2.969
     - 3.310 / 2.803
   * - func_b
     - 3.464 / 2.998
     - 3.310 / 2.803
   * - shift
     - 2.945 / 2.478
     - 3.334 / 2.827

Reset and test pins
-------------------

Both resets are active low and may be asserted at any time. The block
releases them through its own reset synchronizers, so the SoC needs no timing
on the release, and the SDCs check no removal. Each reset must stay low for at
least 320 ns with clk_fab and the selected core clock running. rst_core_n
returns the mux to format A, so clk_a must run when rst_core_n is released,
even at a format B station. wr_inhibit is high from rst_core_n until the first
scan finds a sync mark.

rst_fab_n clears s_axis_tready and m_axis_tvalid at once, so the host's own
stream logic must be reset with it. After rst_core_n falls s_axis_tready changes
only at clk_fab edges, because the core reset reaches the clk_fab side through
a two-stage synchronizer. It can still be high at the first three clk_fab
edges after the fall, or four where the fall comes too close before an edge
for the synchronizer, and is low from then on until the crossing is back.
Beats taken at those edges are abandoned, and the block discards the rest of a
packet left open by them up to its tlast, so the host should finish that
packet as it stands. A host that samples s_axis_tready within its 9.0 ns input
budget therefore always agrees with the block on which beats moved.

test_mode and scan_en are static in mission mode and must be tied or held
low there. In test mode the resets act directly on every register, clk_scan
clocks both trees, and wr_inhibit is forced high, so the write channel stays
off during test.

Scan
----

The block has eight chains of scan flops, stitched by location.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree
     - Flops per chain
   * - 0 to 5
     - clk_core
     - 602, 602, 601, 602, 602, 601
   * - 6 and 7
     - clk_fab
     - 442, 442

To shift, the tester holds rst_core_n and rst_fab_n high, sets test_mode and
scan_en to 1, and clocks clk_scan at up to 20 MHz. scan_in is sampled and
scan_out changes on the rising edge of clk_scan, with the 20.0 ns budgets
above. clk_a and clk_b keep clocking the mux's synchronizers, which are
outside the chains. The scan shift simulation of pass 24's routed netlist ran
1,220 cycles through all eight chains with no mismatch. Capture is not timed.

What the views do not cover
---------------------------

- On-chip variation and clock uncertainty, as described under Clocks and
  modes.
- Timing exceptions in the models. They keep no false path, so the functional
  models show clock-to-output arcs on scan_out, which the SoC must declare
  false in those modes, as the SoC SDCs do. The reset ports carry setup arcs
  only.
- Scan capture and any at-speed test. Only shift is timed.
- Power in the models. They have no leakage or switching power, and VDD and
  VSS appear in them as plain pins without arcs.
- LVS of the netlist. It has no supply pins and leaves out fill, decap and tap
  cells, so it serves timing and simulation. It keeps the antenna diodes,
  whose pins the SPEF names. LVS of the block was run on its GDS.
- The internal clock crossings and the SRAM read timing, which were checked in
  the block. The reads were timed at the kit model's 3 ns (3.3 ns derated) on
  the typical-only SRAM model, so their worst slack of +0.971 ns (func_a, slow,
  u_map.u_bank0) is an estimate.

Taking release 1.3
------------------

Release 1.3 is a new layout of the whole block, with the grade rule of release
1.2 and the host-side fixes in its RTL (Porrima-SVS interface, Packets out and
Resets). The outline and every pin are those of releases 1.1 and 1.2: the flow
places each pin from release 1.2's placement, and the floorplan check holds
it there. Every other view is new: the SoC takes the Liberty models, netlist,
SPEF, GDS and SDCs from ``build/flow/views`` of the release build, and
repeats any flat SoC timing run. Two port rules changed: after rst_core_n
falls, s_axis_tready can stay high for up to three clk_fab edges, and the
beats taken there are abandoned (Reset and test pins), and a cut output
packet ends with one or two ABORT words so that its tlast falls on a word
other than its header's length.
