Bench, mutants and coverage
===========================

The bench and mutant figures are from ``signoff run signoff/porrima_svs.toml
--only lock,design,bench,mutants --out build/signoff/mutants-new -j 3``, run
from the uncommitted working tree at commit a054500 with the cases
pattern_load and drop_count added. The coverage figures are from ``--only
coverage`` at 5e0a999 and were not rerun with the new cases.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - bench
     - every run passes
     - 12 of 12 runs, 18 of 18 items
   * - map_updates_per_cycle (workload)
     - at least 0.99
     - 0.999
   * - inhibit_latency_cycles (workload)
     - at most 10
     - 8
   * - mutants, all modules
     - 26 of 30
     - 30 of 30
   * - mutants, control logic
     - 14 of 20
     - 18 of 20
   * - lines / branches (5e0a999)
     - 90% / 90%
     - 99.5% (1,315 of 1,321) / 98.9% (544 of 550)

Three faults were found on the way. A window closing unmatched right behind a
scan's last wedge made one record too many, graded 3, which was merged into
the map and opened a rewrite run that never closed, so the engine never went
idle (runs workload, mux and errors failed). svs_sync now counts its records.
The same hazard after STOP was closed by draining the classifier before the
scan ends. Then the design as Yosys reads it failed every run, because a
part-select with a register in its offset became a negative shift that
Verilator evaluates wrongly. svs_burst now writes through constant slices.

The first mutant draw caught 25 of 30. Random gaps in smp_valid, marks near
the correlation threshold, a pattern change between scans and a STOP run
caught four more. The same command at -j 2, run before the two new cases on
the tree at b4bc738 (same output folder, since overwritten), still left four
survivors, 28 of 30 and 18 of 20, the ones listed in the earlier version of
this record. The commit between the two touches no input of these checks.

Surviving mutants
-----------------

The mutant at svs_cmd.sv line 618 inverts bit 14 of ``dropped_count + 1`` on
its way back into the register, so every dropped entry flips bit 14 as well as
adding one. It does not need 16,384 drops, as we had written. After an odd
number of drops the count reads 0x4000 too high, and after an even number the
flips cancel. errors_lists drops 16, which is why it missed. The new case
drop_count is errors_lists with 1,041 wedges, so 17 entries are dropped, and
the errors run plays it after errors_lists::

    BENCH FAIL: case drop_count: STATUS packet 0 word 6 is 00004011, expected 00000011 (at 1286851.1 ns)

The mutant at svs_cmd.sv line 499 starts a scan in the third cycle after START
acts instead of the eighth, while the pattern is still loading. Its first
sample word does meet the new pattern bits, as we had written, but the
negation count in svs_sync is registered from the pattern one cycle later, so
that word is summed with the old pattern's count. In pattern_load a second
START waits behind a scan that ends by its count, with a new pattern written
between them, and the words after the first scan's last record are 64 copies
of one word. From a cleared history that word correlates 2 to 6 below the
threshold with the new pattern, and 8 higher with the old pattern's count,
which negates eight more terms. The model checks that the expected beats are
the same whichever of the first 57 copies the second scan starts on. A probe in
a scratch copy of the bench (not committed) showed the RTL starting it on copy
33, counting from 0, so the mutant starts on copy 28. The table run drives this case without sample
gaps, so the first cycle of the scan always carries a word::

    BENCH FAIL: case pattern_load: REWRITE_LIST packet 1 word 0 is 84000001, expected 84000003 (at 226911.1 ns)

Neither case needs a run of its own, and the bench already has the twelve runs
that sign-off allows, so design.json is unchanged. The run of about 650,000
sample words planned for the first mutant was not written. At the errors run's
speed it would have added about 13 s to every pass of the bench.

Two mutants survive. Both were read again in the RTL.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no test catches it
   * - svs_grade.sv line 109
     - issue_high_word inverted in the pattern load
     - load_step stays on the high-word step until the scan's first wedge
       record, so word 17 is read in every cycle without a record. The reads
       rewrite pattern bits 47:32 with the same word, and SYNC_LEN 26 does not
       use them. After a scan that STOP ends before its first record the reads
       go on until the next START, and they set pattern_ready four cycles
       early, so that scan starts four cycles early (seen with the probe above).
       Its first word still meets the new pattern and count. Such a START acts
       at a time that the crossing of the STOP sets and the ports do not fix,
       so no port test can tell the earlier start apart. After a scan with a
       record the mutant changes nothing at the ports.
   * - svs_map.sv line 45
     - clear_busy term of dump_ready stuck at 1
     - dump_valid rises only in CMD_DUMP, which a MAP_DUMP enters only while
       clear_running is low. clear_running is high from the cycle after a
       CLEAR acts, and from rst_core_n, until the cycle after clear_busy falls,
       and a CLEAR waits behind a dump until its last read has returned. So
       dump_valid is never high while the sweep runs and the term is
       redundant. The proof did not decide it within its time.

The new cases add little to CI, which runs bench and mutants. Simulated times
are exact, and wall times vary with the load on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (simulated, wall)
     - After (simulated, wall)
   * - test=errors
     - 669 us, 1.04 s
     - 1,297 us, 2.15 s
   * - test=table,gaps=20
     - 206 us, 0.48 s
     - 247 us, 0.39 s
   * - all 12 runs (rtl_simulation_s)
     - 6.98 s
     - 6.63 s

The bench check took 769 s before and 704 s after, nearly all of it the
Verilator build. The mutants check took 1,160 s at -j 2 before and 948 s at
-j 3 after, so those two figures are not comparable.

The uncovered lines are the amplitude clamp at 255, a TABLE_WRITE over 256
words, three rewrite-list start cases in svs_host and the test-mode reset
bypass. Gate-level simulation was not run.
