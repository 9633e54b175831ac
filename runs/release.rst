Releases
========

A copy of the repository may carry no tags, so each release is named by its
commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Tag
     - Signed off
   * - 1.3
     - 72a10f5
     - v1.3
     - yes
   * - 1.2
     - bfb8e88
     - v1.2
     - no, one own script misses
   * - 1.1
     - b36c3fa
     - v1.1
     - yes
   * - 1.0
     - b7fee22
     - v1.0
     - no

Release 1.3 (72a10f5, v1.3, signed off)
-----------------------------------------

Release 1.3 is pass 24's build (runs/pass21.rst): one ``make signoff`` on 15
threads from a fresh clone of 72a10f5 with an empty build folder, which gave
SIGNOFF PASS (28 checks) and passed all ten own scripts, with signoff/pending
empty. Its ``--record`` wrote runs/signoff.csv, committed at f81f026 with the
pending list emptied. The tag v1.3 is on the commit that records the release
run below; its RTL, constraints and flow are those of 72a10f5.

``signoff run signoff/porrima_svs.toml --release -j 8 --out
build/signoff/release`` was run in the main checkout at f81f026, with
``build`` linked to pass 24's build folder, from 20:53 to 21:35 UTC, beside
pass 24's own scripts for its first ten minutes. It gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2169 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS porrima_svs: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock compared the locked limits with the specification's copy, and record
compared 17 figures with runs/signoff.csv as pass 24 wrote it. Every other
check passed as in pass 24's own sign-off step. Among its notes: the
equivalence compares with scan_en = 0 and leaves the scan_out ports out, and
crossings inside the SRAM macros are not seen.

An earlier build of release 1.3, pass 20 at 9227c32, missed clk_fab's skew
(0.617 ns) and had no release run; it is recorded in runs/pass18.rst.

Release 1.2 (bfb8e88, not signed off)
-------------------------------------

Release 1.2 is the grade ECO on pass 14's routed database (runs/eco.rst), and
its views are the ECO's, in build/flow/views_eco. Its base block is release
1.1's design with the four fixes of runs/pass11.rst, signed off in pass 14.

``signoff run signoff/porrima_svs_eco.toml --release -j 6 --out
build/signoff/release_eco`` was run in the main checkout at 811021e, with
``build`` linked to pass 14's build folder holding the ECO, from 19:11 to
19:49 UTC (2,294 s), beside the ECO's own sign-off and scripts. It gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 412 s
    PASS  drc          3 of 3 items passed, 1685 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       4 of 4 items passed, 602 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS porrima_svs_eco: 32 passed; not applicable: rebuilt, levels

Lock accepted the ECO's configuration, which includes the same locked limits
file as the base block's. Record compared the ECO's figures with the rows
porrima_svs_eco of runs/signoff.csv, which ``make eco-check`` wrote. Every
other check passed as in that run. Its notes, as printed: lvs treats the
SRAMs as black boxes; the router's checker skips some LEF58_ENCLOSURE rules;
the IR analysis is static with ideal supplies on the 132 and 134 strap-end
squares; equivalence compares with scan_en = 0 and leaves the eight scan_out
ports out; and the two control mutants of release 1.1 survive on the patched
copy too (runs/verification.rst). The commits after bfb8e88 change only
records and documents.

The sign-off command passed, but release 1.2 is not signed off, because one
of the project's own scripts misses: the release-to-release receipt check
finds wr_inhibit's clock-to-output at the slow corner 6.1 ps later than
the base block's, against a tolerance of 5 ps (runs/eco.rst, signoff/pending).

After release 1.2
~~~~~~~~~~~~~~~~~

No release followed 1.2. The receipt miss was traced and three more attempts
were made on it (runs/eco.rst, The receipt miss after release 1.2); none met
it, so release 1.2 and its views stay as recorded above, not signed off. The
flow at the head of the repository is release 1.2's (ab97e72 equals bfb8e88
in flow, RTL, patch and configurations). Passes 15 to 17 (runs/pass15.rst)
built that flow's base block again, signed it off (``make signoff``, SIGNOFF
PASS, 29 checks, and 8 of 8 own scripts), and ran ``make eco-signoff`` as
one target; no ``--release`` run was made on them.

Release 1.1 (b36c3fa, v1.1, signed off)
---------------------------------------

Release 1.1 is commit b36c3fa, tagged v1.1. Its RTL, constraints and flow equal
those of 1f70c52, from which pass 10 built the block by one ``make signoff``
on a fresh clone with an empty build folder (runs/pass9.rst), and its views
are pass 10's. In pass 10 the sign-off command gave SIGNOFF PASS and all
eight of the project's own scripts passed; signoff/pending is empty. The two
misses of release 1.0 are closed: the SRAM input's slew by the ECO stage's
driver upsizing (pass 9 and pass 10), and clk_fab's skew by the clock balance
after global routing (0.554 ns in pass 10, against 0.6 ns).

``signoff run signoff/porrima_svs.toml --release -j 8 --out
build/signoff/release`` was run in the main checkout at e3fd17a, with
``build`` linked to pass 10's build folder, from 07:25 to 07:50 UTC. It gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1483 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS porrima_svs: 30 passed; not applicable: frozen, rebuilt, levels, faults

Lock compared the locked limits with the specification's copy, and record
compared 17 figures with runs/signoff.csv as pass 10 wrote it. Every other
check passed as in pass 10's own sign-off step. Its notes, as printed: lvs
treats the SRAMs as black boxes (the kit's cells); the router's checker
skips some LEF58_ENCLOSURE rules; the IR analysis is static with ideal
supplies on the met5 pin shapes; the RTL equivalence compares with
scan_en = 0, leaves the eight scan_out ports out, and rests 5 of 14,022
compare points on 20,000 random cycles; and two control mutants survive
(rtl/svs_grade.sv line 109 and rtl/svs_map.sv line 45, runs/verification.rst).

Release 1.0 (b7fee22, v1.0, not signed off)
--------------------------------------------

Release 1.0 is commit b7fee22, tagged v1.0. Its RTL, constraints and flow equal
those of 058e66a, from which pass 8 built the block by one ``make signoff``
on a fresh clone (runs/pass7.rst), and its views are pass 8's.

**The design is not signed off.** Two misses stand, each in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Miss
     - Best figure
     - Limit
     - Cause
   * - slew at ss, u_grade.u_thresholds.u_macro/din0[24], every mode
     - 1.514 ns (pass 8)
     - 1.5 ns
     - 54 antenna diodes and 570 um of wire on one buf_4; the ECO did not change the net
   * - clk_fab skew (the project's clock report on the slow SPEF)
     - 0.678 ns (pass 8; 0.821 ns on pass 5b)
     - 0.6 ns
     - the latest leaf is fed round the rewrite list-0 macro

Release 1.0's release run
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/porrima_svs.toml --release -j 5 --out
build/signoff/release`` was run in the main checkout with ``build`` linked to
pass 8's build folder, and with the pending rows of 64d793a, which pass 8's
own sign-off step read too. It gave::

    SIGNOFF FAIL porrima_svs (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

With ``--release`` nothing may be open, so the pending slew row does not
turn its failure into an open item as in pass 8's run (SIGNOFF OPEN, 27
passed). The release run also passed lock (the locked limits equal the
specification's copy) and record (17 figures equal runs/signoff.csv), which
pass 8's own run marked not applicable: its clone had no reference copy of
the locked files beside it, and it wrote runs/signoff.csv with ``--record``
instead of comparing. Every other check passed as in pass 8:
slack, clocks, lvs, drc, routing, parasitics, antenna, ir, power, crossings,
bench, coverage, mutants, gatesim and the rest.

The project's own scripts on pass 8 passed seven of eight; the clock report
failed on clk_fab's skew, as above. clk_core met its targets (3.445 / 3.473 /
2.959 ns insertion in func_a / func_b / shift, 0.512 ns skew).
