Porrima-SVS plan
================

Porrima-SVS reads back the servo wedges that the station has written, eight
6-bit samples a cycle, and keeps a two-bit grade per wedge in a map window of
64 tracks. It finds each wedge's sync mark at any of the eight sample phases,
decodes the Gray-coded track and sector, measures the four position bursts,
grades the wedge against its zone's thresholds, and turns runs of bad wedges
into rewrite and reassign entries that the host drains over a 32-bit stream.
It is one flat sky130hd block, ``porrima_svs``, with eight SRAM macros, closed
at 80 MHz. What is seen at the ports and registers is specified in the
Porrima-SVS interface document; this plan gives the structure behind it.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - sample front
     - svs_front
     - input register, offset removal, three-tap matched filter on eight lanes
   * - sync correlator
     - svs_sync
     - correlation at all eight phases, mark decision, wedge timer and sync window, Gray decode, write inhibit
   * - burst demodulator
     - svs_burst
     - realignment to the mark phase, quadrature sums of bursts A to D, CORDIC magnitude, wedge record
   * - zone classifier
     - svs_grade
     - zone lookup, thresholds, grade, burst-amplitude histograms (thresholds and histogram macros)
   * - defect-map manager
     - svs_map
     - ordered read-merge-write pipeline over the four map banks, clear sweep, dump reads
   * - rewrite scheduler
     - svs_rewrite
     - runs of bad wedges into entries, ping-pong lists (two list macros)
   * - command engine
     - svs_cmd
     - core side of the crossings, command decode, registers, status, scan control
   * - host interface
     - svs_host
     - s_axis skid buffer and parser, output formatter, host side of the crossings, list drain

Wrappers: svs_sram_512x32 and svs_sram_256x32 (macro ``u_macro`` and the
read-data registers of both ports), svs_clock_gate (sdlclkp), svs_sync_cell
(two-stage synchronizer), svs_reset_sync (reset synchronizer with a test-mode
bypass) and svs_clock_mux. One more module, svs_async_fifo, holds the two
crossing FIFOs.

Instance names
~~~~~~~~~~~~~~

The floorplan, the clock scripts and the constraints find objects by these
names.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module or cell
   * - u_front, u_sync, u_burst, u_grade, u_map, u_rewrite, u_cmd, u_host
     - the units
   * - u_map.u_bank0 .. u_map.u_bank3
     - svs_sram_512x32, map banks
   * - u_rewrite.u_list0, u_rewrite.u_list1
     - svs_sram_512x32, rewrite lists
   * - u_grade.u_thresholds, u_grade.u_histogram
     - svs_sram_256x32
   * - u_clock_mux.u_sync_a, u_clock_mux.u_sync_b
     - svs_sync_cell on clk_a and clk_b, the mux enables
   * - u_clock_mux.u_gate_a, u_clock_mux.u_gate_b
     - sky130_fd_sc_hd__sdlclkp_4, SCE tied low
   * - u_clock_mux.u_or
     - sky130_fd_sc_hd__or2_4
   * - u_clock_mux.u_scan_mux
     - sky130_fd_sc_hd__mux2_4, clk_core (A1 = clk_scan, S = test_mode)
   * - u_clock_mux.u_fab_mux
     - sky130_fd_sc_hd__mux2_4, internal clk_fab (A1 = clk_scan, S = test_mode)
   * - u_core_reset, u_fab_reset
     - svs_reset_sync on clk_core and clk_fab

Every SRAM wrapper registers dout0 and dout1 at the rising edge after the read
(register ``dout0_q``, ``dout1_q``), so a read issued with address in cycle t
gives data from cycle t + 1 on. The macro's own clock pins take the wrapper's
clock directly.

Sample path timing
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle after the port
     - Register
   * - 1
     - svs_front input register (smp_data, smp_valid)
   * - 2
     - offset removed (x)
   * - 3
     - filtered (y), svs_front output
   * - 4, 5, 6
     - correlator: partial sums (at most six full-adder levels), final sums, peak and threshold
   * - 7
     - window decision in svs_sync
   * - 8
     - wr_inhibit register, then the OR with test_mode to the port

So wr_inhibit rises 8 cycles after the port cycle of the last sample of a
window that closes unmatched, against the 10 allowed. It falls 8 cycles after
the port cycle of the word that holds the matching mark. A stage added on this
path is charged here.

Interfaces between units
~~~~~~~~~~~~~~~~~~~~~~~~

All are on clk_core unless named otherwise, active high, and reset by the core
reset. A pulse lasts one cycle.

svs_front to svs_sync and svs_burst: ``filt_data[71:0]`` (lane i in bits
9i+8:9i, signed) and ``filt_valid``. svs_front clears its filter history on
``scan_start``.

svs_sync to svs_burst: ``align_data[71:0]`` and ``align_valid`` (the filtered
stream, delayed so that the word holding the mark is on it in the cycle of
``mark``), ``mark`` (pulse) and ``mark_phase[2:0]``; ``rec_valid`` (pulse),
``rec_matched``, ``rec_track[15:0]`` and ``rec_sector[8:0]`` (binary) once the
Gray field is decoded, or at the close of an unmatched window.

svs_burst to svs_grade: the wedge record, ``wedge_valid`` (pulse),
``wedge_matched``, ``wedge_track[15:0]``, ``wedge_sector[8:0]``,
``wedge_amp[31:0]`` (A in 7:0, B 15:8, C 23:16, D 31:24; 0 when unmatched).
Records leave in the order of their marks.

svs_grade to svs_map: ``cls_valid``, ``cls_track_index[5:0]``,
``cls_sector[8:0]``, ``cls_grade[1:0]`` (merge). svs_map takes it in every
cycle.

svs_grade to svs_rewrite: ``rw_valid``, ``rw_track[15:0]``,
``rw_sector[8:0]``, ``rw_grade[1:0]``, for every record. svs_grade to svs_cmd:
``graded`` (pulse per record), ``outside`` (pulse for a record outside the map
window), ``unmatched`` (pulse).

svs_cmd to svs_map: host updates ``host_valid``, ``host_ready``,
``host_track_index[5:0]``, ``host_sector[8:0]``, ``host_grade[1:0]``,
``host_set``; dump reads ``dump_valid``, ``dump_ready``, ``dump_word[10:0]``
(track index 5:0 in bits 10:5, word in 4:0) returning ``dump_data[31:0]`` with
``dump_data_valid`` in request order; ``clear_start`` (pulse) and
``clear_busy``; ``taken`` (pulse per map update, for status).

svs_cmd to svs_grade: table writes ``table_write``, ``table_address[7:0]``,
``table_data[31:0]`` (only while the scan is idle); ``pattern_load`` (pulse at
START) and ``pattern_ready``, with ``pattern[47:0]`` held to svs_sync;
histogram dump reads ``hist_valid``, ``hist_ready``, ``hist_address[7:0]``
returning ``hist_data[31:0]`` and ``hist_data_valid``; ``hist_clear_start``
and ``hist_clear_busy``; ``map_base[15:0]``, ``zone_shift[3:0]``.

svs_cmd to the scan units: ``scan_start`` (pulse), ``scan_active`` (level,
low ends the scan at once), ``offset``, ``corr_threshold``, ``wedge_words``,
``window_words``, ``wedge_count[15:0]``; from svs_sync ``lock`` and
``wr_inhibit``. The scan only ends when its last record has been graded, a few
cycles after svs_sync made it. svs_sync therefore counts the records it makes
and takes no mark and closes no window once it has made ``wedge_count`` of
them, so a window that closes unmatched right behind the last wedge adds no
record.

svs_cmd and svs_rewrite: ``scan_end`` (pulse, after the last record of the
scan is graded or at STOP, flushes the run and hands over a list),
``reassign_len[6:0]``, ``rw_dropped`` (pulse per dropped entry), and
``idle`` from svs_rewrite. svs_rewrite hands lists to svs_host: per list a
toggle ``hand_toggle[1:0]`` (core) and ``return_toggle[1:0]`` (fab), the count
``list_count0[9:0]``, ``list_count1[9:0]`` (held while the list is out, read
on clk_fab only after the toggle is seen), and the read ports of the list
macros on clk_fab (``list_read[1:0]``, ``list_address[8:0]``,
``list_data0[31:0]``, ``list_data1[31:0]``).

svs_cmd and svs_host: the command FIFO (host to core, 33 bits: tlast and
data) and the response FIFO (core to host, 33 bits) in svs_async_fifo, 16
words each with Gray pointers; ``core_alive`` and ``fab_alive`` flags.

Clocks and crossings
--------------------

Each crossing uses two synchronizer stages. Every crossing pointer or toggle
has one more register after its synchronizer, and the other side's alive flag
has none, so a reset of one side is always seen by the other before any
pointer or toggle that the reset moved.

``core_alive`` is a core register, cleared by the core reset and set when it
ends. ``fab_alive`` is the same on clk_fab. Each side holds its end of every
crossing cleared, synchronously on its own clock, while its own alive flag or
the synchronized flag of the other side is low. A reset of one side therefore
never clears a crossing end of the running side asynchronously, and the
running side stops its crossing accesses on its own clock before it clears its
end.

On the host side the same link flag also clears the port register, the skid
buffer and the formatter's source, synchronously, and s_axis_tready follows
it one edge later. rst_core_n thus reaches every clk_fab register, and every
output of the host's streams, only at clk_fab edges, so the host and the block
always agree on which beats moved. The price is that s_axis_tready can still be
high at the first three clk_fab edges after rst_core_n falls (two synchronizer
stages and the ready register), or four where the fall comes too close before
an edge for the first stage. Beats taken there are abandoned with the
command FIFO, and the packet position at s_axis, which follows every
handshake at the port, tells the parser whether to discard the rest of a
packet. A list header that the formatter starts in those cycles goes out and
is closed with ABORT (Interface, Packets out). The minimum reset length of 320 ns covers a
format switch of the clock mux (about 6 cycles of clk_a and clk_b with
clk_core stopped), three clk_core cycles to see the flag, and the reset
synchronizers.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - clk_a
     - port, SoC PLL A
     - 12.5 ns
     - clock mux, format A
   * - clk_b
     - port, SoC PLL B
     - 15.625 ns
     - clock mux, format B
   * - clk_core
     - glitch-free mux of clk_a and clk_b, then the scan mux
     - as selected
     - every core register, every SRAM port but the rewrite-list read ports
   * - clk_fab
     - port, SoC fabric, then its own scan mux
     - 20 ns
     - svs_host, the host ends of the crossings, rewrite-list read ports
   * - clk_scan
     - port, tester
     - 50 ns
     - every register in shift, through the two scan muxes

The glitch-free mux has one synchronizer and one sdlclkp gate per side. A side
enables only once the other side's enable is off, so clk_core stops for a few
cycles during a switch and never carries a short pulse. The gated clocks are
ORed and pass the scan mux. The format register sits in svs_cmd and only the
core reset clears it, so a host reset never moves the clock. A FORMAT command
waits for the scan to end, changes the register, and waits until the new side
reports its enable before the next command.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks timed
     - Case analysis
   * - func_a (main)
     - clk_a, clk_fab; clk_b on the mux's B side only
     - test_mode 0, scan_en 0, u_clock_mux.u_gate_b/GCLK 0
   * - func_b
     - clk_b, clk_fab; clk_a on the mux's A side only
     - test_mode 0, scan_en 0, u_clock_mux.u_gate_a/GCLK 0
   * - shift
     - clk_scan; clk_a and clk_b on the mux sides only
     - test_mode 1, scan_en 1

The case analysis sits after each gate, so the gates' own clock-gating checks
are timed in both functional modes. The flow repairs with one SDC that times
func_a with scan_en and test_mode left free, so shift paths get hold repair
too.

Resets
~~~~~~

Both resets are active low and asserted asynchronously, and each passes a
reset synchronizer (u_core_reset, u_fab_reset) that releases on its own clock.
rst_core_n also clears the mux's enable synchronizers, so clk_core stops and
restarts in format A two clk_a cycles after the reset ends. The crossing ends
are cleared synchronously by the alive flags described under Clocks and
crossings, never by the other side's reset directly (review case R2-1).

The minimum low time of both resets is 320 ns, 16 clk_fab cycles. The worst
case is a reset of the host side that falls while the mux is switching: clk_core
stops for up to three cycles of each functional clock (37.5 ns and 46.9 ns),
the core then needs up to three cycles (46.9 ns in format B) to see the
synchronized fab_alive fall, and fab_alive only rises two clk_fab cycles
(40 ns) after the reset ends. That adds to 171 ns, and 320 ns leaves room for
the reset synchronizers. A core reset of the same length gives the host side
more than three clk_fab cycles to see core_alive fall.

The SRAM contents are not kept through rst_core_n. The assertion is
asynchronous to the macros' clocks, so an access in flight can write a wrong
word (review case R2-2). The map and histograms are cleared by the sweep that
starts when the reset ends, and START is refused until the table is written
again. Commands that touch the map or the histograms wait for that sweep
(review case R2-5).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Use
     - Port 0 (RW)
     - Port 1 (R)
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - u_map.u_bank0 .. 3
     - map window, 16 sectors a word
     - merge write, clk_core
     - update and dump read, clk_core
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - u_rewrite.u_list0, 1
     - rewrite lists
     - scheduler write, clk_core
     - host drain, clk_fab
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - u_grade.u_thresholds
     - zone thresholds and sync pattern
     - host write, clk_core
     - classifier and pattern load, clk_core
   * - sky130_sram_1kbyte_1rw1r_32x256_8
     - u_grade.u_histogram
     - burst-amplitude histograms
     - merge write, clk_core
     - update and dump read, clk_core

Map entry (track index t, sector s) is in bank t[1:0], word {t[5:2], s[8:4]},
bits 2 s[3:0] + 1 and 2 s[3:0]. The four banks are accessed together only by
the clear sweep.

Half-cycle read
~~~~~~~~~~~~~~~

The kit model returns read data 3 ns after the falling edge, and the wrapper
registers it at the next rising edge. In format A that leaves half a period,
6.25 ns. We budget the read at the model's 3 ns, not the typical Liberty's 0.4
ns. The flow's run-time SRAM views carry that read (3.000 ns at the lightest
load, with the table's own slope above it), and the sign-off command and the
flow time the macros with those views, derated by 10% like any typical-only
view.

The falling edge arrives late because the mux cells stretch the high phase
(at ss, 1.76 ns falling against 1.07 ns rising from the clk_a pin through the
port buffer, sdlclkp, OR and scan mux). On the routed block of release 1.3
(pass 24), the worst read at ss in format A is the threshold table's
(u_grade.u_thresholds), with a read of 3.33 ns derated and +1.16 ns of slack
to its dout1 register. The other macros read with +1.25 ns (map bank 2) to
+5.2 ns (rewrite list 0), and every read in format B has +2.7 ns or more.
Figures that rest on the typical-only SRAM view are estimates.

Map update loop
~~~~~~~~~~~~~~~

An update reads its word on port 1 in cycle 0, the wrapper registers it at
edge 1, the merge stage selects and merges in cycle 1, the merged word is
registered at edge 2 and written on port 0 with edge 3. The kit model writes at
the falling edge after edge 3, which is the same instant at which an update
read at edge 3 samples the array. So an update must take the word from the
pipeline, not the array, when any of the three updates before it hit the same
word: those three are in the merged register and two write-behind registers.
The address compares are made in cycle 0, one cycle ahead, so the merge stage
holds a 4:1 select (about 1.2 ns), the 16:1 field select (2.4 ns), the 2-bit
maximum (0.5 ns) and the field insert (0.6 ns). With clock-to-Q, setup,
uncertainty and 5% derate the loop takes about 7 ns of the 12.5 ns, so one
update a cycle is kept, including back-to-back updates to one word. The
histogram counters use the same pipeline with a 32-bit saturating increment
in place of the maximum.

Antenna gate area of the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's LEF of the two macros has no antenna data, so OpenROAD would see no
gate behind an SRAM input and never repair the net into it. The flow
therefore reads a copy of each LEF in which every input pin carries an
ANTENNAGATEAREA, and the figure comes from the SPICE netlist that the SRAM
kit ships with each macro. From each input port of the macro's top
subcircuit the net is followed down through every subcircuit instance on it,
and W x L times m of every transistor whose gate is on the net is added up.
The netlists give W and L in microns. No input net reaches a source or drain
inside the macro, so no pin has a diode of its own.

Every input except the clocks ends at the D input of one OpenRAM flip-flop,
which drives an nfet of 1 x 0.15 um and a pfet of 3 x 0.15 um. csb0, csb1
and web0 also pass such a flip-flop first, in the control logic. Each clock
ends at the first inverter of the control logic's clock driver, a pfet of
1.12 x 0.15 um and an nfet of 0.36 x 0.15 um. Both macros give the same
figures:

.. list-table::
   :header-rows: 1

   * - Pins
     - Gates reached
     - Gate area
   * - din0, addr0, addr1, wmask0, csb0, csb1, web0
     - one flip-flop's D
     - 0.600 um2
   * - clk0, clk1
     - one inverter
     - 0.222 um2

Every input pin of a macro gets the smallest of these figures, 0.222 um2,
because a smaller gate area gives a larger antenna ratio and so errs on the
safe side. A magic extraction of the kit's GDS of both macros, traced in the
same way, gave the same gate area and the same two transistors on every input
pin. The metal inside the macro between the pin and these gates is not stated
in the LEF and is not counted. The flat 0.06 um2 used up to release 1.1 had
no source and was about a quarter of the figure used now, so antenna repair
puts fewer diodes on the nets into the macros.

Correlator stage depth
~~~~~~~~~~~~~~~~~~~~~~

Each phase sums SYNC_LEN conditionally negated 9-bit terms. A carry-save tree
of 3:2 compressors reduces n rows to two in the number of levels at which the
sequence 2, 3, 4, 6, 9, 13, 19, 28, 42, 63 first reaches n, so 32 rows take
eight levels and 48 take nine. A stage that carries the sample fan-out costs::

    0.69 (clock-to-Q) + 0.33 (fan-out buffer) + 0.26 (negation)
      + 6 x 1.24 (full adders) + 0.46 (setup) = 9.18 ns, x 1.05 = 9.64 ns

plus 0.40 ns of uncertainty, so six levels fit and eight (12.22 ns, design
review DR-8) do not. The first stage takes six levels, leaving four rows at
SYNC_LEN = 32 and six at 48. The second stage takes the remaining two or three
levels and a prefix final adder, and the third compares the eight sums with the
threshold and finds the largest. That holds for every SYNC_LEN from 24 to 48.

Floorplan
---------

The outline is a 3:2 rectangle at 48% starting utilization, standard-cell
area of the synthesized netlist plus macro area over core area, as OpenROAD
computes it. The macros take 4 x 284,540 + 2 x 284,540 + 2 x 190,713 um2,
2.089 mm2. With the planned 0.45 mm2 of cells::

    core area = (2.089 + 0.45) / 0.48 = 5.29 mm2
    width = sqrt(1.5 x 5.29) = 2.82 mm, height = 1.88 mm

The trial synthesis gave 0.286 mm2 of cells with the scan flops, so at 48%
the core is (2.089 + 0.286) / 0.48 = 4.947 mm2, or 2724.1 x 1817.0 um at 3:2.
The outline was fixed at RTL freeze with those figures. The die is 2744.12 x
1836.96 um, and the core starts 10 um inside it, which leaves 2723.7 x
1814.2 um of rows (48.06% at the floorplan). The flow takes the outline as
given and stops if the synthesized area moves the starting utilization by
more than half a point.

Every macro has pins on all four edges, so none is placed against the core
edge or another macro. Port 0 pins are on the south and west edges, port 1 on
the north and east, but two addr1 bits of the 512x32 and four addr1 bits and
clk0 of the 256x32 are on the south edge. Channels that carry a data bus are
at least 60 um wide and the others at least 40 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west, about 770 um wide, lower two thirds
     - sample input registers at the west pins, svs_front, svs_sync, svs_burst, wr_inhibit at the west edge, kept below about y = 1.1 mm
   * - centre column, about 560 um wide
     - svs_grade between the thresholds macro (north) and the histogram macro (south)
   * - east, lower two thirds
     - map banks in a 2x2 cluster around an east-west channel, upper row flipped (MX) so all dout1 edges face the channel with the read registers and the update pipeline
   * - east, upper third
     - the two list macros, dout1 facing north toward the host logic, svs_rewrite below them
   * - north edge
     - svs_host and the host ends of the crossings
   * - south edge, about x = 1.3 mm
     - clock pins and the clock mux

Signals use met1 to met4. Met5 carries only the grid.

Clock trees
-----------

There is one tree for clk_core and one for clk_fab. The insertion-delay limit
of 3.5 ns from the clock port through the mux, at the slow corner with OCV, is
the tightest clock target. With the clock pins and the mux at x = 1.3 mm on
the south edge and the west logic kept low, the farthest core sinks (the
rewrite scheduler and the east end of the map cluster) are 2.2 to 2.4 mm away.
A buffered met3 trunk with OCV takes about 0.78 ns a millimetre, so:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - port to mux
     - 0.30 ns
   * - mux cells (sdlclkp, OR, scan mux), rising
     - 1.06 ns
   * - tree with one functional clock gate
     - 1.90 ns
   * - margin
     - 0.20 ns
   * - total
     - 3.46 ns

The tree is tried on the first placement, and the floorplan is changed if it
misses. The trunk runs on met3 and met4 with a non-default rule, and each
SRAM's read registers hang on the same branch as the SRAM. Skew must stay
within 0.6 ns per domain in every mode, macro clock pins counted. Insertion
and skew are measured from the clock ports by our own script, because the
sign-off command counts registers only.

Power grid
----------

Met4 straps run over the rows and met5 straps across the whole block. The
macros join the grid through their met4 supply pins. The SoC feeds the block
at the met5 strap ends on the west and east edges, and those points are the
sources of the IR analysis. Each SRAM is taken as 6 mW. The static drop limit
is 3% on each rail.

The block's VDD and VSS pins are therefore the 1.6 um squares at the strap
ends and nothing else, because the sign-off analysis feeds a net at every
shape of its pins. pdngen puts each whole strap into the pin as well, so the
floorplan takes those boxes out again. Up to release 1.1 it did not, and the
drop of 0.05% (0.93 mV) reported for release 1.1 had a supply along the whole
of every strap. Fed at the ends only, met5 adds its own drop. Each strap
carries about 1 mA and has about 49 ohm from end to end, which gives some
6 mV with both ends fed. Pass 12 measured 6.18 mV (0.34%) on VDD.

Scan
----

Full scan covers every register behind the two scan muxes, in eight chains on
scan_in[7:0] and scan_out[7:0]. Each chain stays within one functional domain
and is stitched by location. No chain ends on the first stage of a
synchronizer. The mux's enable synchronizers on clk_a and clk_b stay out of
the chains, because they are clocked ahead of the scan mux. Functional clock
gates are sdlclkp cells with SCE on scan_en. In test mode the reset
synchronizers pass their reset ports straight through, so their stages can
sit in the chains (DR-5), and the tester holds both resets high in shift.

The chains are stitched right after the first global placement. Each flop is
put in the core or fab domain by tracing its clock back to u_scan_mux or
u_fab_mux, the flops of each domain are split by location into groups of
equal length, and each group is ordered by nearest neighbour. The number of
chains per domain is chosen to make the longest chain as short as possible.
At the trial placement that gives six core chains of 601 or 602 flops on
scan_in[5:0] and two fab chains of 434 and 433 on scan_in[7:6], so a full load
takes 602 clk_scan cycles (30.1 us). Every synchronizer first stage is
stitched directly ahead of its own second stage, so its output feeds only that
flop and no chain ends on it.
