Bench, mutants and coverage
===========================

``signoff run signoff/porrima_svs.toml --only lock,design,bench,mutants`` at
commit 5e0a999 and again in CI at a506d10, and ``--only coverage`` at
5e0a999.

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
     - 28 of 30
   * - mutants, control logic
     - 14 of 20
     - 18 of 20
   * - lines / branches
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
caught four more. Four mutants survive:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no test catches it
   * - svs_cmd.sv line 618
     - bit 14 of the dropped-entry count inverted
     - it needs 16,384 dropped entries, about 650,000 sample words, far past
       the bench's time budget
   * - svs_cmd.sv line 499
     - pattern_ready inverted in the START condition
     - read from the RTL, not shown by simulation: the scan starts a few cycles
       early while the pattern loads, and the first sample word reaches the
       correlator after the new pattern is in place, so no port differs
   * - svs_grade.sv line 109
     - issue_high_word inverted in the pattern load
     - the extra reads of word 17 only feed pattern bits 47:32, which
       SYNC_LEN 26 does not use
   * - svs_map.sv line 45
     - clear_busy term of dump_ready stuck at 1
     - svs_cmd already holds every dump while a sweep runs, so the term is
       redundant; a dump right behind CLEAR reads zeros with the mutant too

The uncovered lines are the amplitude clamp at 255, a TABLE_WRITE over 256
words, three rewrite-list start cases in svs_host and the test-mode reset
bypass. Gate-level simulation was not run.
