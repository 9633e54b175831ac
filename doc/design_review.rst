Design review
=============

The plan was reviewed twice against the requirements by working concrete
cases through it. The first review gave DR-1 to DR-18 and the second R2-1 to
R2-5. Each row gives the failing case, its severity, the fix now in the plan
and the test or run that covers it. "Planned" marks a covering test or run that
has not been run on the design yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The format lived on the host side, so rst_fab_n alone in a format B scan switched clk_core mid-scan, and a FORMAT right behind START passed the lagging idle check.
     - serious
     - Format register in the core, cleared only by rst_core_n, changed by an in-order command that waits for scan idle.
     - bench runs mux and fab_reset_scan_b (planned)
   * - DR-2
     - rst_core_n alone during a dump withdrew m_axis_tvalid and left a packet without tlast; alone in a MAP_UPDATE the parser read payload as headers.
     - serious
     - Only rst_fab_n drops tvalid early; a cut output packet ends with the ABORT word; the parser discards to the next tlast.
     - bench reset runs in mid-dump and mid-MAP_UPDATE, stream assertions (planned)
   * - DR-3
     - List ownership toggles reset by one side only were read as a new hand-over, so a list was drained twice.
     - serious
     - Either reset clears both toggle ends, indices and drain pointer; lists not drained are counted lost.
     - bench reset runs with one list out and one filling (planned)
   * - DR-4
     - rst_core_n cleared wr_inhibit, so the write channel ran unguarded through the reset and the map clear.
     - serious
     - rst_core_n sets wr_inhibit; it falls at the first mark of a later scan.
     - bench reset run, four-state simulation after reset (planned)
   * - DR-5
     - Reset synchronizers inside the chains reset whole domains during shift.
     - serious
     - Reset synchronizers pass the reset port through in test mode.
     - scan shift simulation through every chain (planned)
   * - DR-6
     - A registered m_axis_tready made the output register repeat or drop beats.
     - serious
     - m_axis_tready loads the output register directly; s_axis has a skid buffer behind a registered tready.
     - bench run backpressure with random tready (planned)
   * - DR-7
     - The insertion budget summed to exactly 3.5 ns and the far sinks lay 2.5 to 3.1 mm from the mux.
     - serious
     - Clock pins and mux at x = 1.3 mm south, west logic kept low, budget with the gate and 0.2 ns margin, tree trial on the first placement.
     - clock-tree trial and insertion script, three modes (planned)
   * - DR-8
     - Eight full-adder levels in one correlator stage took 12.22 ns.
     - serious
     - At most six levels a stage, tree, final adder and peak search in three stages for every SYNC_LEN.
     - placed timing at the slow corner, worst correlator path in runs/ (planned)
   * - DR-9
     - Port-1 pins were assumed on the north and east edges only.
     - minor
     - Pin sides taken from the LEF by query.
     - floorplan script pin-side check (planned)
   * - DR-10
     - Shift mode left the clock-mux registers unclocked.
     - minor
     - clk_a and clk_b defined on the mux sides in shift.
     - signoff run --early in CI (planned)
   * - DR-11
     - A 940 um west region left too little width for the centre macro column.
     - minor
     - West region about 770 um.
     - floorplan script, macro legality in CI (planned)
   * - DR-12
     - One SRAM port was counted off clk_core where two are.
     - minor
     - Both list read ports on clk_fab.
     - plan clock table
   * - DR-13
     - The thresholds macro's port 1 had two users during a scan.
     - minor
     - Sync pattern copied into registers at START.
     - bench run table (planned)
   * - DR-14
     - Holding wr_inhibit in test mode needs an OR after its register.
     - minor
     - Stated as an exception, about 6.9 ns left of the 5.6 ns budget.
     - output timing of wr_inhibit in func_a and func_b (planned)
   * - DR-15
     - Dump reads could stall the ordered map pipeline while tready was low.
     - minor
     - A dump read is issued only against reserved response FIFO space.
     - bench run backpressure, dump under held-off tready during a scan (planned)
   * - DR-16
     - Forwarding must reach three updates back because the model writes on the falling edge after the write's rising edge.
     - minor
     - Three-deep forwarding.
     - bench run workload, repeats at distances 1, 2 and 3 (planned)
   * - DR-17
     - The mux's duty distortion costs the half-cycle read about 0.5 ns.
     - minor
     - In the read budget.
     - SRAM read paths at the slow corner (planned)
   * - DR-18
     - The unit estimates add to 35,000 cells.
     - minor
     - None: SYNC_LEN is set after the first synthesis.
     - trial synthesis cell count in runs/ (planned)
   * - R2-1
     - Each reset asynchronously cleared the running domain's end of the crossings, so the command engine could act on a torn pointer or word, and s_axis_tready fell at any point of the clk_fab cycle.
     - serious
     - Alive flags synchronized into the other domain; each side stops and clears its end on its own clock; pointers pass one more register than the flag.
     - bench resets at minimum length in each cycle of a transfer (planned)
   * - R2-2
     - An asynchronous rst_core_n during an SRAM access could corrupt stored thresholds, patterns or histograms, and the next scan used them silently.
     - serious
     - Table, pattern and histograms are lost on rst_core_n; histograms cleared with the map; START refused until the table is written again.
     - bench review run, START after reset without a table (planned)
   * - R2-3
     - Discarding to the next tlast after every reset dropped the first good packet after a reset between packets.
     - serious
     - Packet-open flags on the host side kept through rst_core_n; discard or abort only when set; after rst_fab_n both streams start at a boundary.
     - bench review run, FORMAT B then START after rst_fab_n (planned)
   * - R2-4
     - A thresholds write queued behind START ran during the scan and could meet a classifier read on the same word.
     - serious
     - TABLE_WRITE and REG_WRITE wait for scan idle, as FORMAT does.
     - bench run table (planned)
   * - R2-5
     - A map update accepted right after rst_core_n was overwritten by the clear sweep, and a dump then returned old grades.
     - serious
     - Every map and histogram command, and START, waits for the clear sweep.
     - bench review run, update and dump right after reset (planned)
