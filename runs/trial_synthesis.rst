Trial synthesis and SYNC_LEN
============================

The first synthesis of the whole design, every macro in, was run with the
flow's own synthesis script (``make -C flow synth``, commit of this record's
parent RTL, Yosys 0.69, hierarchical with ``-noabc`` and ABC area mapping) at
SYNC_LEN 32, 26 and 24. Cells are standard cells of ``1_2_yosys.v``, buffers
and ties included, macros not counted.

.. list-table::
   :header-rows: 1

   * - Unit
     - SYNC_LEN 32
     - SYNC_LEN 26
   * - svs_sync
     - 24,727
     - 20,729
   * - svs_burst
     - 3,535
     - 3,535
   * - svs_cmd
     - 2,241
     - 2,224
   * - svs_grade
     - 2,142
     - 2,100
   * - svs_front
     - 1,885
     - 1,878
   * - crossing FIFOs (two)
     - 3,019
     - 3,018
   * - svs_map
     - 1,128
     - 1,165
   * - svs_host
     - 856
     - 856
   * - svs_rewrite
     - 676
     - 646
   * - clock mux, reset synchronizers
     - 24
     - 24
   * - total
     - 40,238
     - 36,180

SYNC_LEN 24 gave 34,852 cells. The correlator costs about 660 cells a symbol,
so 26 comes nearest the planned 36,000 (180 over, against 672 under at 25 by
interpolation and 1,148 under at 24). SYNC_LEN is now 26 in the top and in the
reference model, and the cases were regenerated. Cell area at 26 is
256,900 um2 of standard cells beside 2.089 mm2 of macros (Yosys chip area
2,345,873 um2 with the macros).

The counts move with synthesis settings. Note that svs_sync's share (57%)
is above the plan's estimate (43%) and the host side's FIFOs are larger than
expected, because their storage is flip-flops with one clock gate a word.
