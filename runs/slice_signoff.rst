.. ===========================================================================
.. slice_signoff.rst : run S6, whole sign-off run of the slice
.. ===========================================================================

======================================
Run S6: whole sign-off run of sf_slice
======================================

1. Result
=========

``signoff run signoff/sf_slice.toml -j 6 --record`` was run on the slice of
run S6 (GDS md5 5d198aa1) from a clean clone of commit f9ab603, which
builds that layout, and gave SIGNOFF PASS in 36 minutes. Every check passed
or had nothing to judge. The summary lines are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 450 s
   PASS  rtl          7 of 7 items passed, 666 s
   PASS  bench        15 of 15 items passed, 960 s
   PASS  macros       11 of 11 items passed, 1338 s
   PASS  routing      6 of 6 items passed, 1687 s
   PASS  gatesim      24 of 24 items passed, 1915 s
   PASS  drc          3 of 3 items passed, 2000 s
   PASS  ir           2 of 2 items passed, 2105 s
   PASS  mutants      2 of 2 items passed, 2167 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sf_slice: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record

The same command was run again from a checkout of commit bf2b673, whose
slice flow is that of f9ab603, in the checkout where the top's whole run
of run T9 followed, since that run needs the slice's own run to pass on
the same GDS. It rebuilt the
same GDS (md5 5d198aa1) and gave SIGNOFF PASS again in 31 minutes, with
the same slack and power figures (+3.2 ps, +8.2 ps, 62.09 mW).

The main figures are listed in the table below, with those of the same
layout's run of the timing and layout groups alone.

========================  ================  ================
figure                    timing, layout    whole run
========================  ================  ================
setup slack, SS           +3.2 ps           +3.2 ps
hold slack                +8.2 ps           +8.2 ps
clock latency / skew      250.3 / 27.1 ps   250.3 / 27.1 ps
power (storm window)      62.09 mW          62.09 mW
IR drop                   0.26%             0.26%
cells at synthesis        n/a               57,733
utilization               66.8%             66.8%
========================  ================  ================

2. Notes
========

The DRC deck ran on 68 of the die's 340 windows, which the command draws by
its seed, and 52,837 markers in 11 rules that stock blocks also break were
not judged. The kit has no LVS deck, so LVS traced the GDS's metal and vias
to the cells' pins and extracted no device. The SRAMs are black boxes with
only their LEF pins in both decks, and every SRAM path and SRAM power
figure rests on their typical-only views, so those figures are estimates.

Five mutants survived the mutant check, which passes at 85% and 70%. They
are listed with their reasons in the testbench's known misses.
