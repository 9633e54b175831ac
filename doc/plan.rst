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
window that closes unmatched, against the 10 allowed. A stage added on this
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
``window_words``; from svs_sync ``lock`` and ``wr_inhibit``.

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
the synchronized flag of the other side is low. s_axis_tready is low then.
A reset of one side therefore never clears logic of the running side
asynchronously, and the running side stops its crossing accesses on its own
clock before it clears its end. The minimum reset length of 320 ns covers a
format switch of the clock mux (about 6 cycles of clk_a and clk_b with
clk_core stopped), three clk_core cycles to see the flag, and the reset
synchronizers.
