Porrima-SVS interface
=====================

This document gives what is seen at the ports and registers of ``porrima_svs``:
port timing, the sample and servo formats, host packets, registers, status, and
the outcome wherever two requests meet on one address or resource. The
internal structure is in the plan (Porrima-SVS plan).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - smp_data
     - in
     - 48
     - clk_core
     - Eight 6-bit two's complement samples, lane i in bits 6i+5:6i, lane 0 the earliest
   * - smp_valid
     - in
     - 1
     - clk_core
     - smp_data holds a sample word
   * - wr_inhibit
     - out
     - 1
     - clk_core
     - Write inhibit to the write channel, high in test mode
   * - s_axis_tdata, s_axis_tvalid, s_axis_tready, s_axis_tlast
     - in/out
     - 32+3
     - clk_fab
     - Command and configuration stream in (AXI4-Stream, no tkeep or tuser)
   * - m_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tlast
     - out/in
     - 32+3
     - clk_fab
     - Response, map, histogram and rewrite-list stream out
   * - clk_a, clk_b
     - in
     - 1
     - \-
     - Format A clock (80 MHz) and format B clock (64 MHz), asynchronous
   * - clk_fab
     - in
     - 1
     - \-
     - Host stream clock (50 MHz), asynchronous to all others
   * - clk_scan
     - in
     - 1
     - \-
     - Scan shift clock (20 MHz), used when test_mode is high
   * - rst_core_n, rst_fab_n
     - in
     - 1
     - async
     - Core and host-side resets, active low, asserted asynchronously
   * - test_mode, scan_en
     - in
     - 1
     - static
     - Test mode (clocks from clk_scan, resets passed straight through) and scan shift enable
   * - scan_in, scan_out
     - in/out
     - 8
     - clk_scan
     - Eight scan chains; scan_out is low until the chains are stitched

The sample port is sampled on the rising edge of clk_core, which is clk_a in
format A and clk_b in format B. The front end abuts the block and runs from the
same clock, so the format in effect decides which clock the front end must use.
Every output is driven by a register, except that wr_inhibit passes an OR gate
with test_mode and m_axis_tready drives the load enable of the output register.

Normal operation
----------------

The host configures the block over s_axis, writes the zone thresholds and the
expected sync pattern into the thresholds table, selects the format, and sends
START with a wedge count. The scan engine then looks for the first sync mark
in the sample stream, and from then on follows the wedges at the programmed
wedge period. Each wedge gives one wedge record (track, sector, four burst
amplitudes), which is graded. The grade is merged into the map window, the
burst amplitude is counted in the zone's histogram, and runs of bad wedges
become rewrite-list entries. Full rewrite lists are sent out on m_axis without
a request. The host reads the map, the histograms and the status with dump
commands, and may update the map itself with MAP_UPDATE.

Sample stream and servo format
------------------------------

Only words with smp_valid high are samples. Every count of words in this
document counts sample words only, from the first sample word after the scan
starts. The sample stream is ignored while no scan runs.

Front end processing
~~~~~~~~~~~~~~~~~~~~

Samples are numbered in arrival order, sample 8n+i being lane i of word n.
For each sample the front removes the programmed offset and applies a
three-tap matched filter::

    x[m] = s[m] - OFFSET                      (7-bit signed)
    y[m] = x[m-2] + 2*x[m-1] + x[m]           (9-bit signed)

x of samples before the scan start is 0. The filtered stream y is the input of
the correlator, the Gray decoder and the burst demodulator.

Sync mark and correlator
~~~~~~~~~~~~~~~~~~~~~~~~

The expected pattern has SYNC_LEN symbols, bit k of the pattern (k = 0 the
earliest) giving symbol sign c[k] = +1 for 1 and -1 for 0. SYNC_LEN is a
synthesis parameter of 24 to 48 (32 in this release until the first synthesis
sets it). The correlation ending at filtered sample m is::

    C(m) = sum over k = 0 .. SYNC_LEN-1 of c[k] * y[m - SYNC_LEN + 1 + k]

For every word n the eight values C(8n+p), p = 0 to 7, are computed. Word n
holds a mark if any of them is at least CORR_THRESHOLD. The mark position M is
then the p with the largest C(8n+p), the lowest p on a tie, and M = 8n+p.

A written symbol k stands on raw sample M - SYNC_LEN + k, since the filter
centres it one sample later. Example: with SYNC_LEN = 32, a mark written on raw
samples 100 to 131 gives M = 132.

Wedge timing and sync window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After START the engine searches: the first word that holds a mark is a match.
After a match in word n_m, the next mark is expected in word
n_e = n_m + WEDGE_WORDS, and the sync window is the words n_e - WINDOW_WORDS
to n_e + WINDOW_WORDS. Marks outside the window are ignored. The first word of
the window that holds a mark is a match, and its word becomes the new n_m. If
the window's last word passes without a mark, the window closed unmatched: an
unmatched wedge record is made, wr_inhibit is set, and the next window is
centred on n_e + WEDGE_WORDS.

WEDGE_WORDS must be at least 40 and WINDOW_WORDS 1 to 4, so every field of a
wedge has passed before the next window opens.

Fields after the mark
~~~~~~~~~~~~~~~~~~~~~

Field sample j is the filtered sample y[M + 1 + j], which centres the raw
sample M + j. The fields are:

.. list-table::
   :header-rows: 1

   * - Field samples j
     - Field
     - Decoding
   * - 0 to 99
     - 25 Gray bits, 4 samples each, track Gray code bits 15 to 0 then sector Gray code bits 8 to 0
     - bit b from samples 4b to 4b+3: d = y0 + y1 - y2 - y3, bit = 1 when d > 0 (a written 1 is +a, +a, -a, -a)
   * - 100 to 103
     - pad (written 0)
     - \-
   * - 104 to 135
     - burst A
     - quadrature sums, below
   * - 136 to 167
     - burst B
     -
   * - 168 to 199
     - burst C
     -
   * - 200 to 231
     - burst D
     -

Track and sector are converted from Gray code to binary (b[i] = XOR of g[i]
and all higher Gray bits). The sector is 0 to 511.

Each burst is written as a square wave of period 4 (+a, +a, -a, -a). For the
32 samples y0 to y31 of a burst::

    I = sum over k = 0..7 of (y[4k] - y[4k+2])
    Q = sum over k = 0..7 of (y[4k+1] - y[4k+3])

The magnitude is found by eight CORDIC vectoring steps on integers, with
arithmetic right shifts (floor)::

    if I < 0 then x = -I, y = -Q else x = I, y = Q
    for i = 0 .. 7:
        if y >= 0: x, y = x + (y >> i), y - (x >> i)
        else:      x, y = x - (y >> i), y + (x >> i)
    amplitude = min(255, x >> 4)

The CORDIC gain (about 1.647) is left in. A burst written with a = 10 gives I
and Q near 320 and an amplitude near 46.

Wedge record and grade
~~~~~~~~~~~~~~~~~~~~~~

A matched wedge gives track T, sector S and amplitudes A, B, C, D. An
unmatched wedge takes T of the last record and S = (last S + 1) mod 512, and
has no amplitudes. The zone is ``min(15, T >> ZONE_SHIFT)``. The zone's
thresholds word (table address = zone) holds AMP_BAD (bits 7:0), AMP_MARG
(15:8), PES_MARG (23:16) and PES_BAD (31:24), all unsigned. With
amin = min(A, B, C, D) and perr = max(abs(A - B), abs(C - D)):

.. list-table::
   :header-rows: 1

   * - Grade
     - Code
     - Condition
   * - good
     - 0
     - none of the others
   * - marginal
     - 1
     - amin <= AMP_MARG or perr >= PES_MARG
   * - bad
     - 2
     - amin <= AMP_BAD or perr >= PES_BAD
   * - no sync
     - 3
     - unmatched wedge

The highest code whose condition holds is the grade. Every wedge record is one
wedge of the scan's wedge count.

From release 1.2 the four limits are failing values, so a wedge exactly at a
limit takes the worse grade. Release 1.1 compared strictly (amin < AMP_BAD,
perr > PES_BAD, and likewise for the marginal limits) and passed such a wedge.
With an amplitude limit of 0 a wedge whose weakest burst measures 0 takes that
limit's grade, and with a position limit of 0 every matched wedge does. A
position limit of 255 grades a wedge with perr = 255, which no sample stream
can give, because the front end's filter keeps every burst amplitude at or
below 156.

Map window
~~~~~~~~~~

The map holds a 2-bit grade for each of 64 tracks x 512 sectors. A wedge with
MAP_BASE <= T <= MAP_BASE + 63 updates map entry (T - MAP_BASE, S). Other
wedges update no map entry and are counted in status. A classifier update
merges: the entry becomes the larger of its old grade and the new one. An
unmatched wedge inside the window updates its entry with grade 3.

The map is dumped as 32 words a track. Word w of a track holds sectors 16w to
16w + 15, sector 16w + i in bits 2i+1:2i.

Histograms
~~~~~~~~~~

Each matched wedge, inside the map window or not, adds one to histogram counter 16 x zone + bin, with
bin = min(15, mean >> 4) and mean = (A + B + C + D) >> 2. Counters are 32
bits and stop at 2^32 - 1.

Rewrite lists
~~~~~~~~~~~~~

A run is a sequence of wedge records, in scan order, with grade 2 or 3, on one
track, with consecutive sectors (sector 511 is followed by 0). A run ends at a
record that breaks any of these, as soon as it reaches 64 wedges, or at the
end of the scan, and then becomes one entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - kind: 0 rewrite, 1 reassign (run length > REASSIGN_LEN)
   * - 30:25
     - run length - 1
   * - 24:9
     - track
   * - 8:0
     - first sector

Entries go into the list being filled. A list is handed to the host side when
it holds 512 entries, and at the end of a scan if it holds any. The handed
list is sent out as a REWRITE_LIST packet and then returns to the scheduler.
Lists are handed out alternately, list 0 first after either reset.
The scheduler fills the other list while one is out. If no list is free, new
entries are dropped and counted in status. The sample path never stalls.

Host packets in
---------------

Every packet starts with a header word, opcode in bits 31:24. The packet ends
with the beat that has s_axis_tlast high.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Header arguments
     - Payload
     - Waits for
   * - 0x01
     - REG_WRITE
     - bits 7:0 register address
     - exactly one data word
     - scan idle
   * - 0x02
     - TABLE_WRITE
     - bits 7:0 first table address
     - 1 to 256 words, written to consecutive addresses (wrapping at 255)
     - scan idle
   * - 0x03
     - FORMAT
     - bit 0: 0 format A, 1 format B
     - none
     - scan idle
   * - 0x04
     - START
     - bits 15:0 wedge count, 1 to 65535
     - none
     - scan idle, clear done
   * - 0x05
     - STOP
     - none
     - none
     - \-
   * - 0x06
     - MAP_UPDATE
     - bits 1:0 grade, bit 8 set (1) or merge (0)
     - 1 or more words of two updates each
     - clear done
   * - 0x07
     - MAP_DUMP
     - bits 5:0 first track, bits 13:8 track count - 1 (track indices wrap from 63 to 0)
     - none
     - clear done
   * - 0x08
     - HIST_DUMP
     - none
     - none
     - clear done
   * - 0x09
     - STATUS
     - none
     - none
     - \-
   * - 0x0A
     - CLEAR
     - bit 0 map, bit 1 histograms
     - none
     - scan idle, clear done

Header bits outside the opcode and its arguments are ignored.

A MAP_UPDATE word holds two updates, bits 15:0 first. An update half is
valid (bit 15), track index in the window (bits 14:9) and sector (bits 8:0);
a half with bit 15 low is skipped. Merge keeps the larger grade, set writes the
header's grade.

A packet whose length does not fit its opcode is malformed: it is counted in
status and has no effect, except that the words of a MAP_UPDATE or TABLE_WRITE
before the error have taken effect. A header with an unknown opcode is counted
and its packet discarded up to tlast. Fixed-length commands act only when the
beat that completes them carries tlast. A FORMAT, START, STOP, MAP_DUMP,
HIST_DUMP, STATUS or CLEAR with payload words, and a MAP_UPDATE or
TABLE_WRITE with none, is malformed.

Commands act in stream order. A command that waits holds every command behind
it in the command FIFO, and s_axis_tready falls when that FIFO is full. So a
FORMAT, TABLE_WRITE, REG_WRITE or START sent behind a START acts after that
scan ends, and a MAP_UPDATE, dump or STATUS behind a START acts during the scan.
STOP ends the scan as if its wedge count were reached. No record is made
after it acts, and the records already made are still graded, which takes a
few cycles, so a STATUS sent right behind STOP can still show the scan
running. A record is made 18 core cycles after the port cycle of the word that
holds the wedge's last burst sample (raw sample M + 232, cycles counted as in
Porrima-SVS plan, Sample path timing), when its last burst magnitude is done. STOP drops a
wedge whose record is not yet made.

Packets out
-----------

Every output packet starts with a header word: type in bits 31:24 and the
payload length in words in bits 15:0, the other bits zero. m_axis_tlast marks its last word.

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Payload
   * - 0x81
     - STATUS
     - the eight status words
   * - 0x82
     - MAP_DUMP
     - 32 words a track, from the first track up
   * - 0x83
     - HIST_DUMP
     - 256 counters, address order
   * - 0x84
     - REWRITE_LIST
     - the list's entries in order (1 to 512)
   * - 0xFF
     - ABORT
     - none: the word 0xFF000000 that closes a packet cut by a reset (below)

A packet cut by a reset ends with 0xFF000000 and tlast in the place of its next
word. Where that place is the packet's last word, 0xFF000000 goes there without
tlast and a second 0xFF000000 follows with tlast. So tlast closes a cut packet
on a word other than the one that its header's length gives, and a host tells a
cut packet by that alone, since 0xFF000000 is also a legal payload word. A whole
packet is never followed by 0xFF000000.

Packets are never interleaved. At a packet boundary a waiting rewrite list
goes first. m_axis_tvalid stays high until its beat is taken, except in
rst_fab_n.

Registers
---------

Written by REG_WRITE. OFFSET, WINDOW_WORDS, ZONE_SHIFT and REASSIGN_LEN are read
back in STATUS. Reset values apply after rst_core_n.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - OFFSET
     - 5:0 signed
     - 0
     - DC offset removed from every sample
   * - 0x01
     - CORR_THRESHOLD
     - 15:0 unsigned
     - 0x0400
     - Minimum correlation of a mark
   * - 0x02
     - WEDGE_WORDS
     - 9:0
     - 64
     - Wedge period in sample words, 40 to 1023
   * - 0x03
     - WINDOW_WORDS
     - 2:0
     - 2
     - Half-width of the sync window, 1 to 4
   * - 0x04
     - MAP_BASE
     - 15:0
     - 0
     - First track of the map window
   * - 0x05
     - ZONE_SHIFT
     - 3:0
     - 2
     - Zone = min(15, track >> ZONE_SHIFT)
   * - 0x06
     - REASSIGN_LEN
     - 6:0
     - 8
     - Runs longer than this are reassign entries

A REG_WRITE to another address is counted as malformed.

Thresholds table
~~~~~~~~~~~~~~~~

The table is the 256-word thresholds macro. Words 0 to 15 are the zone
thresholds. Words 16 and 17 hold the expected sync pattern, bit k of the
pattern in bit k of word 16 (k < 32) or bit k - 32 of word 17. The pattern
is copied into registers when a scan starts. The table is valid once a
TABLE_WRITE with at least one data word has completed after rst_core_n. A
START while it is not valid, or with a wedge count of 0, is rejected (not
held) and counted in status word 6, and changes nothing else: the lock bit and
words 1 to 3 keep their values.

Status
------

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - bit 0 scan running, bit 1 format in effect (0 A, 1 B), bit 2 table valid, bit 3 clear sweep running, bit 4 wr_inhibit, bit 5 lock (a mark found since START)
   * - 1
     - wedge records of the last or current scan
   * - 2
     - unmatched windows of the last or current scan
   * - 3
     - wedges outside the map window of the last or current scan
   * - 4
     - map updates taken since rst_core_n (classifier and host)
   * - 5
     - rewrite entries dropped (bits 15:0) and rewrite lists lost by rst_fab_n (bits 31:16), since rst_core_n, each saturating
   * - 6
     - malformed packets (bits 15:0), unknown opcodes (bits 23:16), rejected starts (bits 31:24), since rst_core_n, each saturating
   * - 7
     - register values: OFFSET (5:0), WINDOW_WORDS (10:8), ZONE_SHIFT (15:12), REASSIGN_LEN (22:16), SYNC_LEN (29:24)

Words 1 to 3 and the lock bit are cleared by a START that is not rejected. The words are read one at
a time as the packet is formed, so in a running scan each of words 1 to 4 may
show a later point than the word before it.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back updates to one map word, at any distance
     - Each update sees every earlier one. The result is as if they were applied one at a time in pipeline order.
   * - Classifier and host update in the same cycle
     - The classifier's goes first. Between different entries the order is free.
   * - Map update against a map dump
     - A dump word shows every update that reached the map before its read, in pipeline order. Updates during a dump may or may not show in words not yet read. A MAP_DUMP shows every update of the MAP_UPDATEs ahead of it in the stream.
   * - Any map or histogram command against the clear sweep
     - The command waits until the sweep ends.
   * - TABLE_WRITE or REG_WRITE during a scan
     - Waits until the scan ends; the scan runs with the old table and registers.
   * - FORMAT directly behind START
     - Acts after that scan ends.
   * - Both rewrite lists full
     - New entries are dropped and counted; the lists out are not changed.
   * - HIST_DUMP during a scan
     - Each counter shows every wedge counted before its read.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - rst_core_n
     - 320 ns
     - clock mux (clk_core restarts in format A), core logic, registers, table valid, both ends of every crossing, beats taken at s_axis and not yet parsed, rewrite lists not yet sent
     - packet position at s_axis, output packet in progress
   * - rst_fab_n
     - 320 ns
     - host parser and formatter, both ends of every crossing, rewrite lists not yet sent, the one being filled included (counted as lost); entries made until the crossing is back are dropped and counted
     - format, registers, status counters, table, map, histograms

Either reset abandons the command packet in progress, the whole commands still
waiting in the command FIFO, and the output packet in progress. s_axis_tready
is low while rst_fab_n is low, and falls with it. rst_core_n reaches the
clk_fab side through a two-stage synchronizer, so s_axis_tready changes only at
clk_fab edges then. It may still be high at the first three clk_fab edges after
rst_core_n falls, and is low at every later edge until the crossing is back.
Where rst_core_n falls too close before an edge for the synchronizer to take it
there, the count starts at the next edge. Beats taken at those edges are
abandoned with those before them, and count in the packet position at s_axis
as both sides saw them. After rst_core_n alone, the parser discards input, uncounted,
up to the next tlast if a packet was open at s_axis, and an output packet
already started is closed as a cut packet (Packets out). After rst_fab_n both
streams start at a packet boundary. Only rst_fab_n drops m_axis_tvalid before
its handshake.

The SRAM contents are not kept through rst_core_n. After rst_core_n ends the
map is cleared by a sweep of 512 cycles and the histograms by one of 256, and START is
rejected until a new TABLE_WRITE. wr_inhibit is set by rst_core_n and stays high until a
scan finds a mark. In test mode the reset ports act directly on every register.
