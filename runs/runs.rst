Runs
====

One row a run that reached a stage of the flow. Slack figures are func_a at
the slow corner unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-26
     - (this commit)
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 36,180 cells, 0.257 mm2 cells
     - trial_synthesis.rst
