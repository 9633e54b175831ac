Design review
=============

The plan was reviewed twice against the requirements by working concrete
cases through it. The first review gave DR-1 to DR-18 and the second R2-1 to
R2-5. The review of release 1.1 gave R3-1 to R3-5, and the review of release
1.3's changes to the host side, the status words and the SRAM read budget gave
R4-1 to R4-3. R4-4 was found by reasoning on the host side's rework that
fixed R4-1 and R4-2. Each row gives the failing case, its severity, the fix now in the plan
and the test or run that covers it. "Planned" marks a covering test or run that
has not been run on the design yet. Bench results are from pass 24's sign-off
of commit 72a10f5 (twelve runs, all passing).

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
     - bench runs mux (A-B-A, FORMAT B behind START) and reset_scan (rst_fab_n alone in a format B scan), maps equal to the model: pass
   * - DR-2
     - rst_core_n alone during a dump withdrew m_axis_tvalid and left a packet without tlast; alone in a MAP_UPDATE the parser read payload as headers.
     - serious
     - Only rst_fab_n drops tvalid early; a cut output packet ends with one or two ABORT words, so that its tlast falls on a word other than its header's length; the parser discards to the next tlast.
     - bench run reset_packets, each reset alone in mid-dump and mid-MAP_UPDATE, and run cut_list, rst_core_n in 5 ns steps across a REWRITE_LIST, stream assertions in every run: pass (pass 19)
   * - DR-3
     - List ownership toggles reset by one side only were read as a new hand-over, so a list was drained twice.
     - serious
     - Either reset clears both toggle ends, indices and drain pointer; lists not drained are counted lost.
     - bench run reset_lists, each reset alone with one list out and one filling: pass
   * - DR-4
     - rst_core_n cleared wr_inhibit, so the write channel ran unguarded through the reset and the map clear.
     - serious
     - rst_core_n sets wr_inhibit; it falls at the first mark of a later scan.
     - bench run reset_scan (wr_inhibit high from rst_core_n to the first mark) and make four-state: pass
   * - DR-5
     - Reset synchronizers inside the chains reset whole domains during shift.
     - serious
     - Reset synchronizers pass the reset port through in test mode.
     - make scan-shift through all eight chains of the stitched placement: pass
   * - DR-6
     - A registered m_axis_tready made the output register repeat or drop beats.
     - serious
     - m_axis_tready loads the output register directly; s_axis has a skid buffer behind a registered tready.
     - bench run backpressure, random m_axis_tready: pass
   * - DR-7
     - The insertion budget summed to exactly 3.5 ns and the far sinks lay 2.5 to 3.1 mm from the mux.
     - serious
     - Clock pins and mux at x = 1.3 mm south, west logic kept low, budget with the gate and 0.2 ns margin, tree trial on the first placement.
     - clock-tree trial with make -C flow clock_report in three modes: 5.78 ns and 2.0 ns skew at first; 3.69 ns and 0.52 ns after two rounds, insertion still open in func_a and func_b (runs/clock_tree.rst); on pass 10's routed SPEF, clk_core 3.448 ns latest and 0.462 ns skew, clk_fab 3.260 ns and 0.554 ns, all met (runs/pass9.rst)
   * - DR-8
     - Eight full-adder levels in one correlator stage took 12.22 ns.
     - serious
     - At most six levels a stage, tree, final adder and peak search in three stages for every SYNC_LEN.
     - placed func_a timing at the slow corner, worst path is the correlator's first stage at +0.404 ns (runs/placement_trial.rst)
   * - DR-9
     - Port-1 pins were assumed on the north and east edges only.
     - minor
     - Pin sides taken from the LEF by query.
     - macros placed and oriented by query in the floorplan hook; make -C flow check_floorplan holds pin sides and orientations
   * - DR-10
     - Shift mode left the clock-mux registers unclocked.
     - minor
     - clk_a and clk_b defined on the mux sides in shift.
     - shift.sdc defines clk_a and clk_b on the mux sides; signoff run --early on the placed database in CI
   * - DR-11
     - A 940 um west region left too little width for the centre macro column.
     - minor
     - West region about 770 um.
     - west region 717.7 um at the synthesized area; macro legality and keep-outs in check_floorplan in CI
   * - DR-12
     - One SRAM port was counted off clk_core where two are.
     - minor
     - Both list read ports on clk_fab.
     - plan clock table
   * - DR-13
     - The thresholds macro's port 1 had two users during a scan.
     - minor
     - Sync pattern copied into registers at START.
     - bench run table (tables rewritten between scans, pattern changed between scans): pass
   * - DR-14
     - Holding wr_inhibit in test mode needs an OR after its register.
     - minor
     - Stated as an exception, about 6.9 ns left of the 5.6 ns budget.
     - sign-off run of pass 1 (runs/routing.rst): setup met on every endpoint, wr_inhibit included, in func_a and func_b at ss, tt and ff, worst +0.602 ns
   * - DR-15
     - Dump reads could stall the ordered map pipeline while tready was low.
     - minor
     - A dump read is issued only against reserved response FIFO space.
     - bench run backpressure, dumps under a 3,000-cycle tready hold during a scan: pass
   * - DR-16
     - Forwarding must reach three updates back because the model writes on the falling edge after the write's rising edge.
     - minor
     - Three-deep forwarding.
     - bench run workload, repeats at distances 1, 2 and 3, 0.999 updates a cycle: pass
   * - DR-17
     - The mux's duty distortion costs the half-cycle read about 0.5 ns.
     - minor
     - In the read budget.
     - SRAM read paths timed with the kit model's 3 ns read (3.3 ns derated) in passes 19, 20 and 24, in sign-off and in ``make sram-reads`` at ss, tt and ff: worst +1.16 ns in pass 24 (func_a, ss, threshold table), with the distortion measured at 0.70 ns at ss in pass 20; estimates, because the SRAM views are typical only
   * - DR-18
     - The unit estimates add to 35,000 cells.
     - minor
     - None: SYNC_LEN is set after the first synthesis.
     - trial synthesis: 36,180 cells at SYNC_LEN 26 (runs/trial_synthesis.rst)
   * - R2-1
     - Each reset asynchronously cleared the running domain's end of the crossings, so the command engine could act on a torn pointer or word, and s_axis_tready fell at any point of the clk_fab cycle.
     - serious
     - Alive flags synchronized into the other domain; each side stops and clears its end on its own clock; pointers pass one more register than the flag.
     - bench runs reset_crossing (reset edge stepped through every cycle of a crossing transfer) and reset_random at 320 ns: pass
   * - R2-2
     - An asynchronous rst_core_n during an SRAM access could corrupt stored thresholds, patterns or histograms, and the next scan used them silently.
     - serious
     - Table, pattern and histograms are lost on rst_core_n; histograms cleared with the map; START refused until the table is written again.
     - bench run reset_packets, START after rst_core_n without a table is rejected: pass
   * - R2-3
     - Discarding to the next tlast after every reset dropped the first good packet after a reset between packets.
     - serious
     - Packet-open flags on the host side kept through rst_core_n; discard or abort only when set; after rst_fab_n both streams start at a boundary.
     - bench run reset_scan, FORMAT B then START after rst_fab_n alone: pass
   * - R2-4
     - A thresholds write queued behind START ran during the scan and could meet a classifier read on the same word.
     - serious
     - TABLE_WRITE and REG_WRITE wait for scan idle, as FORMAT does.
     - bench run table, TABLE_WRITE behind START waits for the scan: pass
   * - R2-5
     - A map update accepted right after rst_core_n was overwritten by the clear sweep, and a dump then returned old grades.
     - serious
     - Every map and histogram command, and START, waits for the clear sweep.
     - bench run reset_packets, MAP_UPDATE and MAP_DUMP right after rst_core_n: pass
   * - R3-1
     - The database's VDD and VSS pins held every met5 strap over its whole length as well as its end squares, so the IR analysis had a supply along every strap and the 0.05% of release 1.1 left out the met5 drop.
     - serious
     - The floorplan keeps only the end squares in the pins (post_pdn.tcl); the plan and the integration notes give the new figure.
     - pass 12, pass 14 and pass 15 sign-off, ir fed over 132 and 134 end squares: 0.34% (6.2 mV) against 3%, pass
   * - R3-2
     - The SRAM LEF copies gave every input ANTENNAGATEAREA 0.06 with no source.
     - minor
     - The gate area each input reaches in the kit's SPICE netlist, traced by sram_gate_area.py; the smallest, 0.222 um2, on every input.
     - tests/sram_gate_area in CI (kit netlists and six spoiled copies), pass 12, pass 14 and pass 15 sign-off antenna: pass
   * - R3-3
     - The ECO route left one clock net open in every run since pass 6, and routing it afresh moved clk_fab's latest sink.
     - serious
     - The ECO route routes the nets that a fresh router check flags, whole and at the default rule, before anything else.
     - pass 14 and pass 15, no open net in the ECO stage's extraction; clock report on the routed SPEF
   * - R3-4
     - The README and the release record named releases by tags, which a copy of the repository does not carry.
     - minor
     - Each release is named by its commit hash too.
     - README and runs/release.rst
   * - R3-5
     - The stock final report read ff hold at +0.005 ns against sign-off's +0.051 ns.
     - minor
     - The final report no longer times the block; the ECO stage's report, one session a mode, is the flow's last timing.
     - pass 12, pass 14 and pass 15: no timing report in 6_final
   * - R4-1
     - s_axis_tready fell asynchronously with rst_core_n. If rst_core_n fell within the host's input budget before a clk_fab edge (about 9 ns of each 20 ns), the host could see tready high at that edge while the block's packet position at s_axis saw it low. A MAP_UPDATE header taken only in the host's view left no discard, so its payload was parsed as a header (0x03000001 acted as FORMAT B). A closing beat taken only in the host's view left a discard that dropped the host's next packet uncounted.
     - serious
     - Fixed. rst_core_n reaches the clk_fab side only through core_alive's synchronizer. The port register, the skid count and the formatter's source clear synchronously while the link is down, and s_axis_tready follows the link one edge later, so it changes only at clk_fab edges and can be high at the first three edges after the fall. Beats taken there are abandoned and counted in the packet position at s_axis (interface, Resets).
     - bench run reset_beat: a host that sees tready through 8 ns, rst_core_n falling 0.5 to 7.5 ns before the edge, a MAP_UPDATE header and a REG_WRITE's last beat at that edge; fails on release 1.3's RTL; tready assertion at every clk_fab edge
   * - R4-2
     - rst_core_n cleared the formatter's source asynchronously, so the m_axis register, which only rst_fab_n clears, could take a mix of old and new next-word bits at the edge where it fell (for example tvalid with a header of type 0x04), and m_axis_tvalid could go metastable at the port.
     - serious
     - Fixed with R4-1. The source and the list length clear synchronously while the link is down, so every input of the m_axis register changes only at clk_fab edges.
     - by reasoning on the RTL; no asynchronous reset in svs_host other than rst_fab_n's; bench runs cut_list and reset_lists
   * - R4-3
     - A START with a wedge count of 0, or without a valid table, is rejected, so it clears neither the lock bit nor words 1 to 3, where the interface said that START clears them and that START waits for a valid table.
     - minor
     - The interface now says that a rejected START changes nothing but its count, and that START is rejected, not held, without a valid table.
     - interface text; bench run reset_packets checks that a START without a table is rejected and counted; a START with a count of 0 is not driven by the bench
   * - R4-4
     - The rewrite scheduler's list counts in u_rewrite are cleared asynchronously by rst_core_n, and the formatter copies a handed-over list's count into list_total on clk_fab. If rst_core_n falls in the two clk_fab cycles before the link falls, just as a list is started, list_total can sample a count that is changing.
     - minor
     - None. list_total then has a whole clk_fab cycle (20 ns) to settle before the m_axis register takes the header built from it, as a synchronizer's second stage would. Whatever length that header carries, the link falls within two edges and ABORT closes the packet, counted from the header as sent (interface, Packets out). Counts kept through the reset would need clk_core, which the clock mux stops during rst_core_n.
     - by reasoning on the RTL; bench run cut_list sweeps rst_core_n across the hand-over in 5 ns steps (without metastability)
