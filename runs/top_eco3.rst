.. ===========================================================================
.. top_eco3.rst : runs T7 to T10, the top's ECO on the DEF's extraction
.. ===========================================================================

======================================================
Runs T7 to T10: the top's ECO on the DEF's extraction
======================================================

1. Result
=========

Run T9 is the top built at commit 526da68 with eight threads. Its stages up
to the clock tree are those of run T6, and every later stage changed. The
figures below come from ``make final-top`` (``report.tcl``, one corner a
session on ``final.spef``), which is now the extraction of the final DEF
that sign-off also makes. Run T10 (commit 95f0a46) is run T9 with one port
buffer more (section 3.4). Section 4 gives the sign-off runs.

The results before and after are given in the table below. The T6 column
gives the sign-off command's figures, which the new extraction reproduces.

===============================  ====================  ====================  ====================  ====================
figure                           run T6, sign-off      run T7                run T8                run T9
===============================  ====================  ====================  ====================  ====================
setup WNS, SS                    -6.3 ps (4 ends)      -4.45 ps (2 ends)     -17.88 ps (20 ends)   0.00 ps (latches)
setup TNS, SS                    -20.7 ps              -5.9 ps               -178.0 ps             0 ps
hold WNS, FF                     +4.9 ps               +6.1 ps               +4.9 ps (stage)       +4.4 ps
slew over 320 ps                 4 (to 330.9 ps)       1 (363.9 ps)          n/a                   0
cells after the last repair      100,671               99,668                101,252               99,737
router violations                0                     0                     0                     0
===============================  ====================  ====================  ====================  ====================

The 0.00 ps of run T9 is the slack of scan lockup latches that borrow in
the functional mode. No register or gate end lies below it.

2. Cause
========

Run T6's layout read 16 ps better setup in the router's own report than in
sign-off's. Reading sign-off's own SPEF into the router's timer gave the
sign-off figures exactly (-6.3 ps at ``u_bi_crossbar.buffers[4]`` gate
``entries[2]``, 330.9 ps at ``south_out16360/A``), so the difference lay
in the extraction and not in the constraints. The two SPEFs of the net
``net16360`` (``u_slice_4/bisnp_data[26]``, 178 um of M7 over slice 5) are
given below.

==========================  ==================  ==================
figure                      router's SPEF       sign-off's SPEF
==========================  ==================  ==================
total capacitance           46.9 fF             49.2 fF
resistors                   52, each 49 ohm     8, one of 2,116 ohm
coupling at the far node    spread along        40 fF to 2 neighbours
slew at the band buffer     240.5 ps            330.9 ps
==========================  ==================  ==================

Sign-off extracts the final DEF with OpenROAD, where each straight run is
one segment, and keeps it as one resistor. An extraction of T6's DEF by
``flow/top/extract_def.tcl`` reproduced sign-off's SPEF: the same counts of
nets, resistors and coupling capacitors, and the same slack and slew.

3. Fixes
========

3.1 Run T7
----------

The ECO stages time the extraction of each routed stage's DEF, which
replaces the 1.8 times wire derate of run T6. Every slice output run across
the other row (666 nets) gets twice the M7 spacing at the route stage, so
that no reroute packs neighbours against it, and a last repair stage
(``eco_close.tcl``) repairs on the extraction of the timing ECO. The four
slews of slice 4 and the dedup commit gate closed. Two BI buffer gates of
slice 4 stayed at -4.45 and -1.5 ps, behind ``u_slice_4/bisnp_data[69]``
(373 ps from the slice clock into 30.8 fF) and nine repeaters across the
band. One new slew appeared, 363.9 ps at ``scan_lockup_7_0/D``, at the end
of a scan feed from the strip to the band. Its 359 um of M7 had the
``clock_trunk`` rule, but the router wrote the run tapered at the least
width, as one resistor of 4,487 ohm. The rule's width (0.096 um) is not in
the layer's width table, so every ``clock_trunk`` wire is laid at the least
width and without the rule's spacing, clock runs included.

3.2 Run T8, dropped
-------------------

Run T8 gave the five feeds a rule of 0.160 um, the first wide width of the
table, from the route stage on, and let the slice clock lose more than one
delay buffer. The routes changed throughout, and the timing ECO started
from -115.4 ps instead of -79.7 ps. The run ended at -17.9 ps on 20 ends
(BI buffer and dedup gates, request lanes, host ready registers) and was
dropped.

3.3 Run T9
----------

Run T9 keeps the routes of run T7 and makes two changes after them. The
timing ECO takes a second delay buffer out of slice 4's clock, because its
inputs kept 79.3 ps of setup and the hold from its outputs at FF fell only
6.8 ps short, which the hold repair padded. The last repair gives a run
whose edge is within 20 ps of the slew limit a wider rule: the scan feed
took the 0.160 um rule, which the router kept, and its slew fell from
363.9 ps to 252.5 ps. After the timing ECO the setup at SS read 0.0 ps on
the DEF's extraction. The last repair added 117 hold buffers, resized 14
cells and routed 99 nets again.

3.4 Run T10
-----------

The whole sign-off run of run T9 (section 4) failed its port buffer item
on ``host_birsp_valid[13]``, whose net met two gates with no buffer. The
placement repair had taken that buffer out, and the stages after it never
put one back. The last repair now runs the placement's port buffering once
more after its own repairs. Every stage of run T10 up to the timing ECO was
bit-identical to run T9 (same DEF md5), and the last repair added the one
``BUFx4``. The router's reports read setup 0.00 ps (latches) at SS and
hold +4.43 ps at FF, with no slew over the limit.

4. Sign-off
===========

4.1 Whole run of run T9
-----------------------

``signoff run signoff/pleat_sf.toml -j 8 --record`` was run on run T9 from
a checkout of commit 526da68, in which ``make views`` rebuilt the top to the
same GDS as the flow's (md5 51286479) and the slice's own whole run had
passed. The lines of the checks that reported are below.

.. code-block:: text

   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  bench        15 of 15 items passed, 207 s
   PASS  coverage     3 of 3 items passed, 215 s
   OPEN  equiv        5 of 6 items passed, 335 s
   OPEN  rtl          4 of 6 items passed, 577 s
   PASS  gatesim      24 of 24 items passed, 834 s
   PASS  mutants      2 of 2 items passed, 1061 s
   PASS  crossings    3 of 3 items passed, 2006 s
   PASS  placement    4 of 4 items passed, 2012 s
   PASS  grid         7 of 7 items passed, 2189 s
   PASS  power        3 of 3 items passed, 2540 s
   PASS  macros       7 of 7 items passed, 3277 s
   PASS  parasitics   3 of 3 items passed, 3668 s
   OPEN  electrical   12 of 13 items passed, 3668 s
           fail port_buffers: 1 ports meet logic with no buffer or pad
           between: host_birsp_valid[13]
   FAIL  slack        42 of 43 items passed, 3671 s
           fail pending/*: nothing fails under the pending row
           pleat_sf:slack: remove the row
   PASS  corners      11 of 11 items passed, 3671 s
   PASS  drc          3 of 3 items passed, 7074 s
   PASS  ir           2 of 2 items passed, 9774 s

The slack check passed every item but the stale row of run T6. Its worst
ends are given in the table below.

=============  ======================  ======================
mode, corner   setup                   hold
=============  ======================  ======================
func, SS       0.0 ps (lockup latch),  +31.4 ps
               +3.1 ps at a register
func, FF       +124.5 ps               +4.4 ps
shift, SS      +248.4 ps               +24.8 ps
shift, FF      +494.0 ps               +4.4 ps
=============  ======================  ======================

The equiv and RTL checks failed only on the 48 ``scan_in`` pins of the
slices, which the stitching drives and the RTL ties low (and the RTL check
on 9 counter bits undecided behind them). Held at 0, as ``scan_en`` is
(commit d0c7799), they passed: equiv 6 of 6 items and RTL every item, with
7 counter bits resting on the random runs, each run on the same layout
with ``--only`` and its own ``--out``. The two rows that had listed them as
a fault of the command were wrong and were removed.

At the time of writing, 3 h 53 min into the run, lvs, routing, clocks,
sdc, constrained, exceptions, levels, goals and record had not reported.
The SDC audit session of the functional mode at SS had run for about 2 h
and that of shift mode at SS for over 1 h, one thread each, so this run
has no verdict here. The goals check will fail on the storm goal, which
``signoff/pending`` lists.

4.2 Run T10
-----------

``signoff run signoff/pleat_sf.toml --only slack,electrical -j 4`` on run
T10, with the stale rows removed, gave the lines below.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 2477 s
   PASS  slack        42 of 42 items passed, 2479 s
   figures: period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.004371

Its whole run follows in section 4.3.

4.3 Whole run of run T10
------------------------

``signoff run signoff/pleat_sf.toml -j 8 --record`` was run on run T10 from
a checkout of commit 5ab54af, with the build of the flow copied in (GDS md5
8cd38583, the same as a clean rebuild gives). The slice's own whole run had
passed on the same slice GDS. The lines of the checks that reported are
below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 61 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  bench        15 of 15 items passed, 231 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 255 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 710 s
   PASS  crossings    3 of 3 items passed, 719 s
   PASS  rtl          7 of 7 items passed, 916 s
   PASS  gatesim      24 of 24 items passed, 1036 s
   PASS  mutants      2 of 2 items passed, 1605 s
   PASS  lvs          7 of 7 items passed, 3732 s
   PASS  drc          3 of 3 items passed, 4206 s
   PASS  power        3 of 3 items passed, 4686 s
   PASS  electrical   13 of 13 items passed, 5554 s
   PASS  parasitics   3 of 3 items passed, 5554 s
   PASS  slack        42 of 42 items passed, 5558 s
   PASS  corners      11 of 11 items passed, 5558 s
   PASS  grid         7 of 7 items passed, 5735 s
   PASS  ir           2 of 2 items passed, 6130 s
   PASS  exceptions   3 of 3 items passed, 17223 s
   PASS  clocks       13 of 13 items passed, 17224 s
   PASS  constrained  19 of 19 items passed, 17224 s
   PASS  sdc          20 of 20 items passed, 17228 s
   PASS  macros       7 of 7 items passed, 17233 s
   PASS  routing      6 of 6 items passed, 17740 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The worst ends of the slack check are given in the table below. They are
the same as in run T9 to 0.1 ps.

=============  ======================  ======================
mode, corner   setup                   hold
=============  ======================  ======================
func, SS       0.0 ps (lockup latch)   +31.4 ps
func, FF       +124.5 ps               +4.4 ps
shift, SS      +248.4 ps               +24.8 ps
shift, FF      +494.0 ps               +4.4 ps
=============  ======================  ======================

The lvs check traced the GDS's metal and vias to the cells' pins, since
the kit has no LVS deck, and did not look inside the slices. The drc check
ran its deck on 574 of the die's 2,867 windows, and 679,007 markers in 16
rules that stock blocks break too were not judged.

The exceptions check noted that the false paths inside one clock at lines
105, 115 and 129 of the functional SDC rest on the project's own proof or
assertion. The SDC names them beside each one: the equivalence proof of the
stitched top with ``scan_en`` at 0 for the scan links, and the slice's
assertion ``ready_low_after_release`` for the paths from the slice reset
synchronizers.

The run ended after 4 h 56 min with the verdict below. The goals check
is open on the storm goal, which ``signoff/pending`` lists, and every other
check passed. The figures went to ``runs/signoff.csv``.

.. code-block:: text

   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_storm_lookups_per_cycle: 4.614 (at least 5)
   SIGNOFF OPEN pleat_sf (not signed off): 28 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, faults, record

5. Not checked
==============

The project's own shift mode report on run T9 reads hold at ``axi_aclk``
at -29.1 ps (SS) and -21.2 ps (FF), and on run T6 the same report read
-25.4 ps, where the sign-off run of T6 read +27.1 ps. The layout's timer
checks this end against the late arrival at the reference register less the
reconvergence pessimism, and sign-off's timer against the register's early
arrival. On run T10 that accounts for the whole difference of 53.6 ps
(``flow/top/README.rst``, section 13). The figure stays listed under flat timing in
``signoff/pending``. Every other shift end had +31.4 ps (SS)
and +4.4 ps (FF) and more.
