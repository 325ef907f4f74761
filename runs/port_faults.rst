.. ===========================================================================
.. port_faults.rst : runs S9 and T14, layouts of the mended RTL
.. ===========================================================================

=============================================
Runs S9 and T14: layouts of the mended RTL
=============================================

1. Result
=========

Runs S9 and T14 lay out both levels again from the RTL that mends the five
faults found at the ports (Pleat-SF design review, section 6). The slice
RTL changed in its sequencer and result queue (D1, D4), and the top in its
result ports, dedup port, BISnp buffers and registers (D1, D2, D3, D5),
with the dedup commit output register that loads only while empty. The
outlines and the slice's pin places are unchanged.

The slice needed two changes of its flow and the top one, found on the
trial layouts listed below. Each figure is the router's unless the
sign-off command is named. The trial slices were made at 4 or 8 threads
and gave the same layout at either count.

======  ============================================  ==================  ==============================
run     slice flow                                    setup after ECO     worst end
======  ============================================  ==================  ==============================
S9a     as for S8                                     -21.5 ps            ``bist_fail[12]``,
                                                                          ``result_data[2]``
S9b     launching flops of port and SRAM paths        -13.2 ps            ``result_valid``
        swapped up to SLVT
S9c     S9b, and 20 ps off ``result_valid``'s         -21.0 ps            SRAM address of way 10
        budget in the route repair
S9d     S9b, with 20 ps of route repair margin        -7.1 ps (sign-off   ``result_valid``
                                                      +2.9 ps)
S9e     S9b, with 30 ps of margin                     -13.8 ps            ``req_credit``
S9f     20 ps of margin, SRAM paths only              -18.5 ps            ``bist_fail[12]``
S9      20 ps of margin, SRAM paths, output ports     -7.1 ps (sign-off   ``result_valid``
        only to LVT                                   +2.9 ps)
======  ============================================  ==================  ==============================

2. Slice
========

The slice of run S9a, made with the flow of run S8, ended its ECO stage
21.5 ps short at SS. The misses were output ports: ``bist_fail[12]``,
several ``result_data`` bits and ``result_valid``. A port has no cell to
swap, so the threshold-swap stage did nothing for them. The registers of
``bist_fail`` and ``result_data`` are clocked 46 ps after the reference
register of the port budgets, with the late and early derates of the clock
path counted against each other, and their paths lost that much of the
200 ps that a registered output keeps inside the slice.

``result_valid`` is its register ANDed with ``rst_n``, which enters on the
north edge 168 um away, and its path keeps 182 ps inside the slice. The
repair on the global routes left -25.6 ps at any margin tried, on paths
that the ECO stage takes up, so the margin acts on the paths near the
limit rather than on the worst one. With 20 ps of margin (S9d)
``result_valid`` ended the ECO stage at -7.1 ps in place of -13.2 ps, and
sign-off's slack check read the slice at +2.9 ps. A margin of 30 ps (S9e)
gave -13.8 ps at ``req_credit``, another gated output. Tightening
``result_valid`` alone in the repair (S9c) moved the miss to an SRAM
address path that hold repair had padded with two buffers.

The ECO stage now also swaps the flop that launches a path ending at an
SRAM pin or an output port (S9b). Behind output ports the swap stops at
LVT in run S9. With SLVT flops there, as in S9d, the result outputs'
clock-to-output time at FF fell from 211 ps to 203.5 ps, which the top's
capturing registers lose in hold. Run S9 gives 211 ps again. The top's
hold at FF before its route repair was -31.5 ps on the slice of S9d and
-41.9 ps on that of S9 (-38.6 ps in a rebuild of run T13), so the top's
repair takes either, and the stop at LVT is a margin rather than a fix.

3. Top
======

Run T14a was the top laid out on the slice of run S9a. It met setup at
+2.6 ps after its final ECO stage, where the dedup commit output register
no longer has ``dedup_commit_ready`` on its clock gate's enable. Its final
report gave -0.90 ps at ``dedup_commit_data[45]``, and it was not judged
further because its slice missed.

On the slices of runs S9d and S9 the timing ECO stage's detailed route
kept 1,340 and 1,005 M7 shorts through 16 iterations and more (T14b and the
first pass of T14). Each short lay between an output run of a south row
slice, which has twice the M7 spacing, and an input run of the same slice
(``rst_n``, ``split_data``) on the same M7 track, just above the slice's
north edge. The stage's retries routed those nets again from the start
with the wide spacing kept. They now drop the wide spacing of a run at a
marker, and the first pass stops after 6 iterations, since its markers go
to the retries anyway.

4. Sign-off
===========

The whole sign-off run of run S9 (``signoff run signoff/sf_slice.toml
--record``, from a checkout of commit 83894df with the layout that make
built) gave SIGNOFF PASS in 66 minutes. Its summary lines are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 614 s
   PASS  electrical   13 of 13 items passed, 594 s
   PASS  bench        15 of 15 items passed, 613 s
   PASS  coverage     3 of 3 items passed, 665 s
   PASS  mutants      2 of 2 items passed, 1879 s
   PASS  drc          3 of 3 items passed, 1516 s
   PASS  lvs          7 of 7 items passed, 531 s
   PASS  ir           2 of 2 items passed, 3946 s
   figures: setup_slack_ns=0.002908 hold_slack_ns=0.007449 power_mw=62.936
            bench_storm_lookups_per_cycle=4.712 synth_cells=65250
   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 26 of 30 mutants and 19 of 20 in control logic.
The layouts were built before two changes to comments alone, in
``flow/slice/route.tcl`` (commit 18bcee9) and ``flow/top/eco_timing.tcl``
(commit 50cda9f).

The whole run of run T14 (``signoff run signoff/pleat_sf.toml --record``,
from a checkout of commit 41e2597 with the layouts that make built, the
slice's whole-run report beside it and ``signoff/pending`` as committed
after it) had reported the checks below when this record was written, and had not
yet reported clocks, SDC, constraints, exceptions, levels, goals and the
record.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 392 s
   PASS  coverage     3 of 3 items passed, 488 s
   PASS  equiv        6 of 6 items passed, 527 s
   FAIL  electrical   7 of 13 items passed, 1165 s
   FAIL  slack        41 of 42 items passed, 1197 s
   PASS  lvs          7 of 7 items passed, 2125 s
   PASS  gatesim      24 of 24 items passed, 2645 s
   PASS  power        3 of 3 items passed, 3223 s
   PASS  mutants      2 of 2 items passed, 3382 s
   PASS  ir           2 of 2 items passed, 4264 s
   PASS  routing      6 of 6 items passed, 4558 s
   PASS  drc          3 of 3 items passed, 5887 s

The slew misses are the ``scan_en`` nets into the south result strip, which
read up to 0.849 ns at the SE pins of the result ports' new
``results_held`` registers. The router's last repair stage (``eco_close``)
read them at 0.55 ns on the DEF's extraction when it started. The ECO
stages repair slew with the SDC's case analysis in place, which holds
``scan_en`` at 0, and only the tree and route stages repair the
``scan_en`` nets with it lifted. Whether the ECO stages' repair passes
over those nets for that reason was not checked. The minimum period
is read from the slice's timing view, which is written from the router's
extraction of run S9. The 1.9 ps it is over by matches the SRAM address
path of way 10 that the router's report after the ECO stage of S9 reads
at -1.9 ps, where the slice's own sign-off run reads +2.9 ps at its worst.
Neither was seen before the whole run: the router's final reports of T14
hold no slew report, and the sign-off run of S9 passed.

5. Not checked
==============

The trial layouts were judged by the router's reports, and S9d and S9 also
by sign-off's slack and electrical checks. No trial but S9 and T14 had a
whole sign-off run.
