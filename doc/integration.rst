Porrima-SVS integration notes
=============================

Porrima-SVS is placed in the SoC as one hard macro, ``porrima_svs``, 2744.12 um
wide and 1836.96 um high, with its eight SRAM macros inside. The samples and
write inhibit from the read-channel front end come in on the west edge, the
two host streams on the north edge, and clocks, resets and scan on the south
edge. The behaviour at the ports is specified in the Porrima-SVS interface
document, and the structure behind them in the Porrima-SVS plan.

Views
-----

``make views`` writes the views from the routed database into
``build/flow/views``. Every view is written in an OpenROAD session of its own,
and a session that fails leaves no view under its final name.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - porrima_svs.gds
     - layout, with the SRAM layouts merged in
   * - porrima_svs.lef
     - abstract with the outline, the pins and an obstruction over the whole block on every layer up to met5
   * - porrima_svs_<mode>_<corner>.lib
     - timing model of one mode (func_a, func_b or shift) at one corner (slow or fast), six files
   * - porrima_svs_<corner>.spef
     - parasitics of the routed block, two files
   * - porrima_svs.v
     - routed netlist without fill, decap and tap cells
   * - porrima_svs_<mode>.sdc
     - the block's own constraints, one file per mode

The Liberty and LEF serve a hierarchical SoC analysis. For flat timing, the
netlist is read with the SPEF of the same corner (``read_spef -path`` with the
instance name).

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Extraction rules
     - Checks
   * - slow
     - sky130_fd_sc_hd__ss_100C_1v60
     - rules.openrcx.sky130A.max.calibre
     - setup and hold
   * - fast
     - sky130_fd_sc_hd__ff_n40C_1v95
     - rules.openrcx.sky130A.min.calibre
     - hold

The SRAMs have only a typical model (TT, 1.8 V, 25 C), which both corners
use. Figures that depend on it are estimates.

Pins
----

Positions are pin centres from the lower left corner of the block, read from
the placed database. The LEF is the reference.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position
   * - west
     - met3
     - smp_data[47:0], smp_valid, in bit order from the bottom
     - y = 639.5 to 704.8 um
   * - west
     - met3
     - wr_inhibit
     - y = 991.8 um
   * - north
     - met2
     - s_axis_tdata[31:0], s_axis_tvalid, s_axis_tready, s_axis_tlast
     - x = 664.5 to 929.4 um
   * - north
     - met2
     - m_axis_tdata[31:0], m_axis_tvalid, m_axis_tready, m_axis_tlast
     - x = 1499.8 to 1602.9 um
   * - south
     - met2
     - clk_a, clk_b, clk_scan, clk_fab, side by side
     - x = 1264.8 to 1270.3 um
   * - south
     - met2
     - test_mode, rst_core_n, rst_fab_n
     - x = 1254.2 to 1275.3 um
   * - south
     - met2
     - scan_en, scan_in[7:0], scan_out[7:0]
     - x = 171.3 to 2210.1 um
   * - west and east
     - met5
     - VDD, VSS
     - every strap end, see below

The clock pins are 0.28 x 2.0 um, the other met2 pins 0.14 x 0.485 um and the
met3 pins 0.8 x 0.3 um. Signals inside use met1 to met4, and met5 carries only
the grid. The SoC cannot route across the block on any layer.

Power
-----

The block has one supply pair, VDD at 1.8 V and VSS, and the SRAMs' vccd1 and
vssd1 are joined to them inside. Both nets are met5 straps, 1.6 um wide, that
run east to west across the whole block at a pitch of 27.2 um per net. The
first VSS strap is centred at y = 24.48 um and the first VDD strap at
y = 38.08 um, giving 67 VSS and 66 VDD straps. The LEF pins are the straps
with a 1.6 um square at each end.

The SoC must connect every strap at both ends, on the west and the east edge.
Those ends are the sources of our IR analysis, in which each SRAM draws 6 mW.
The static drop limit of 3% per rail covers the SoC grid and the block
together, because their drops add. The block's own share is the drop it
measures from the strap ends at sign-off.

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
time. A glitch-free mux inside the block picks one of them as the core clock
(clk_core) on a FORMAT command, and the other then reaches only its own
synchronizer and clock gate next to the pin. When test_mode is high, clk_scan
drives the core and host trees through two scan muxes.

Each mode has one SDC and one Liberty model per corner.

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

All six models contain the same cell, so only one mode's model may be loaded
in an analysis. OpenSTA reports mismatched arcs (warning 1111) when func_a and
func_b are read into one session. The models were written without the SDC's
driving cell, because write_timing_model would add the buffer's delay to every
arc and the SoC brings its own driver. Setup, hold and clock tree paths are
single values taken at an input transition of 0.10 ns (slow) or 0.04 ns
(fast), and clock-to-output arcs are tables over the output load.

The models contain the corner's delays only. write_timing_model leaves out the
SDC's clock uncertainty (0.40 ns setup, 0.05 ns hold) and its 5% OCV derate,
so the SoC applies its own uncertainty and derate to the model as to any cell.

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

Note that every budget counts from the clock's mean arrival at the block's
registers, not from the clock pin. The SDCs set this with ``-reference_pin``
on the register nearest that mean. In func_a, for example, smp_data may change
up to 5.0 ns after the clk_a edge reaches the block's average register, which
is 3.29 ns after the edge at the clk_a pin on the test database below. The
front end's launching registers should be clocked about that late, or the
difference comes out of the budget. Every port has a register at the block
edge except two. m_axis_tready drives the load enable of the m_axis output
register directly, and wr_inhibit passes one OR gate with test_mode after its
register.

Clock insertion
---------------

The SoC should balance its registers on the same clock against the mean
register arrival below. These figures were measured on the clock tree database
of run ci-3 (``4_cts.odb``, before routing, with placement estimates of the
parasitics), in the sessions that wrote its Liberty models. The routed
figures replace them at hand-off.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Slow mean (ns)
     - Slow latest (ns)
     - Fast mean (ns)
     - Fast latest (ns)
   * - func_a
     - clk_a
     - 3.288
     - 3.451
     - 1.188
     - 1.265
   * - func_b
     - clk_b
     - 3.307
     - 3.470
     - 1.192
     - 1.269
   * - func_a, func_b
     - clk_fab
     - 2.529
     - 2.836
     - 0.916
     - 1.043
   * - shift
     - clk_scan
     - 2.773
     - 2.993
     - 1.020
     - 1.121

The mean is taken over the active edge of every register, midway between
early and late arrival, without the SRAMs. The latest is the model's
max_clock_tree_path (rising). Neither includes the OCV derate.

The model's min_clock_tree_path for clk_a and clk_b is below 1 ps in every
mode, because the mux's synchronizers sit right at the pins. A tool that takes
the midpoint of the min and max paths as the block's insertion delay would be
about 1.6 ns short of the mean at the slow corner, so use the mean from this
table.

Reset and test pins
-------------------

Both resets are active low and may be asserted at any time. The block
releases them through its own reset synchronizers, so the SoC needs no timing
on the release, and the SDCs check no removal. Each reset must stay low for at
least 320 ns with clk_fab and the selected core clock running. rst_core_n
returns the mux to format A, so clk_a must run when rst_core_n is released,
even at a format B station. While either reset is low, s_axis_tready is low,
and wr_inhibit is high from rst_core_n until the first scan finds a sync mark.

test_mode and scan_en are static in mission mode and must be tied or held
low there. In test mode the resets act directly on every register, clk_scan
clocks both trees, and wr_inhibit is forced high, so the write channel stays
off during test. The tester holds both resets high during shift, and clk_a and
clk_b keep clocking the mux's synchronizers, which are outside the chains.
Chains 0 to 5 hold the core registers and chains 6 and 7 the host side. Their
lengths are in the Porrima-SVS plan, section Scan.

What the views do not cover
---------------------------

- Timing exceptions. The models keep no false path, so the functional models
  show clock-to-output arcs on scan_out, which the SoC must declare false in
  those modes as our SDCs do. The reset ports carry setup arcs only.
- Scan capture and any at-speed test. Only shift is timed.
- Power. The models have no leakage or switching power, and VDD and VSS
  appear in them as plain pins without arcs.
- Antenna. The LEF pins have no antenna values, so an antenna check on the
  SoC's routing does not see the gates behind them. The SoC should give the
  input pins a gate area in its own copy of the LEF, or check antennas on the
  flat GDS.
- LVS. The netlist has no supply pins and leaves out fill, decap and tap
  cells, so it serves timing and simulation. It keeps the antenna diodes,
  whose pins the SPEF names.
- The SDCs as SoC constraints. They source the sign-off kit's ``sdc.tcl`` for
  ``at_mean_arrival`` and time the ports against the block's own registers,
  so they record what the block was closed to, not how the SoC should be
  constrained.
- The internal clock crossings and the SRAM read timing, which were signed off
  in the block with the typical-only SRAM model.
