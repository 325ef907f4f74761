.. ===========================================================================
.. port_skew.rst : top clock runs and port skew, run T13
.. ===========================================================================

=========================================
Top clock runs and port skew: run T13
=========================================

1. Cause
========

The whole sign-off run of T12 failed the top's clocks check on port skew:
120 of the 3,799 port registers of ``clk_core`` were clocked up to 61.6 ps
after their mean arrival at SS (70.3 ps at FF) against 45.45 ps. Its
electrical check read two strip clock pins over the 320 ps slew limit.

Both come from the two M7 runs that carry the clock from the band across
both slice rows to the result strip, one for each half of the strip.
Three faults were found on T12 by timing the port registers on two
extractions of the same DEF.

* Sign-off's extraction reads an M7 wire of a wide nondefault rule at the
  least width. The DEF and the GDS draw the trunk runs at 0.160 um, and
  the router's extraction of the same DEF reads ``clknet_7_1__f_clk`` at
  2,051 ohm, the sign-off extraction at 5,562 ohm. The record of T12 had
  put the difference down to the DEF's form of the wires. It is the
  extractor alone: the router's extraction of the DEF and of its own
  database agree to the ohm.
* The tree builder gave the west half's branch five more buffers than the
  east half's, so the west half was clocked about 55 ps after the east
  half on both extractions.
* The first ECO stage aligned the strip on the router's extraction and
  counted the result registers of the strip as band registers, because it
  found the strip by its fence, which holds only part of them. It then
  delayed both runs together by one buffer.

Each run's driver also stood 66 um to the side of its far load, so the
run had an M6 jog of 860 ohm in the band. The run's wire delay does not
scale with the corner, so the strip sits about 25 ps later against the
mean at FF than at SS.

The table below gives the strip halves against the mean of all port
registers on T12, at SS, from the mean of the early and late arrival.

=======================  ================  ================
T12, SS                  sign-off extr.    router's extr.
=======================  ================  ================
west half, routed        +18.7 to +27.3    -9.9 to -1.6
east half, routed        -39.0 to -23.6    -62.4 to -46.3
west half, final         +49.8 to +65.0    +25.9 to +40.5
east half, final         -16.3 to +5.9     -36.6 to -14.4
=======================  ================  ================

2. Fix
======

* The clock runs keep the least width with twice the M7 spacing, so both
  extractions read them alike, and each run's driver is set straight
  above its far loads (``cts.tcl``). The slew at the far end then meets
  the limit at the least width.
* The first ECO stage reads the DEF's extraction of the routed stage and
  moves each run on its own port registers until the worst of them at SS
  and FF is least: later by a buffer ahead of its driver, earlier by the
  SLVT cell for the next buffer below it (``eco.tcl``). On T13 the west
  run took seven faster buffers (+37.2 to +27.2 ps) and the east run one
  delay buffer and two faster ones (-43.3 to +29.5 ps).
* The last ECO stage stops a clock delay where a port register behind it
  would pass 35 ps from the mean at either corner, and tries the shorter
  SLVT buffer where the first is too long (``eco_final.tcl``).

Three further faults were met while building T13, each fixed before the
build that is recorded here.

* Setup repair took out the buffers of ports on late paths
  (``mc_ready[2]`` and ``mc_ready[5]`` among them), and the buffer that the
  closing stage put back found no room by the south pins in the full
  strip. The legalizer moved it 360 um into the band, and the path read
  -492 ps in the first build and -660 ps in the second. Every port buffer is now kept
  from the clock tree stage on, the hold buffer relief of the timing
  stages passes over port nets, and the closing stage stops on a port
  buffer over 200 um from its pin.
* The first timing ECO left three router markers over ``u_slice_5`` after
  two calls (shorts of long M7 runs). The nets at the markers lose their
  wires and are routed again, which cleared them in one retry.
* The fill of the finish stage took the dedup commit gate from 0.0 to
  -0.47 ps. An end counts as late within 1 ps of zero in the last ECO
  stage, which gave two commit gate copies a short clock delay.

3. Results
==========

Run T13 is the top of commit a576120, from its clock tree on, with the
slice of run S8. The figures below are the flow's own final reports on
the DEF's extraction and the project's checks. ``make clock-slew-top``
reads both extractions, and its bad input, the DEF's extraction with
every resistance tripled, fails as it must (780.4 ps).

==================================  ==================  ==================
item                                T12                 T13
==================================  ==================  ==================
strip clock pin slew, sign-off ex.  346.5 ps            270.9 ps
clock pin slew, router's ex.        277.6 ps            251.8 ps
port registers against mean, SS     -33.0 to +65.0 ps   -31.7 to +27.7 ps
port registers against mean, FF     see sign-off        -15.6 to +34.5 ps
setup, SS (own final report)        0.00 ps             0.00 ps
hold, SS / FF (own final report)    see record          +7.45 / +4.29 ps
router violations                   0                   0
cells (router's count)              118,923             115,157
==================================  ==================  ==================

The setup figure of 0.00 ps is that of the borrowing lockup latches.

4. Whole sign-off runs
======================

Both whole runs were made from one checkout of the repository, beside the
locked limits, so that the lock check ran at both levels. The slice's run
was started on commit b57a6e5 with the layout of run S8, and the top's on
commit a576120 after the slice's had ended, with the layouts of runs S8
and T13. The two commits differ only in the top's flow scripts, its
pending rows and documents, so every input of the slice's run (its RTL,
constraints, configuration, layout and views) is the same at both.

``signoff run signoff/sf_slice.toml -j 3 --record`` on S8 gave SIGNOFF
PASS in 64 minutes. The record check wrote the same figures to
``runs/signoff.csv`` as before. Its summary lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 246 s
   PASS  electrical   13 of 13 items passed, 1606 s
   PASS  slack        36 of 36 items passed, 1609 s
   PASS  bench        15 of 15 items passed, 1678 s
   PASS  power        3 of 3 items passed, 2703 s
   PASS  ir           2 of 2 items passed, 3077 s
   PASS  clocks       10 of 10 items passed, 3139 s
   PASS  drc          3 of 3 items passed, 3570 s
   PASS  mutants      2 of 2 items passed, 3849 s
   figures: bench_storm_lookups_per_cycle=4.834 synth_cells=65617 cell_area_um2=12726 power_mw=63.265
            setup_slack_ns=0.004799 hold_slack_ns=0.007329 timed_endpoints=87297
   SIGNOFF PASS sf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/pleat_sf.toml -j 8 --record`` on T13 ended SIGNOFF
OPEN in 128 minutes, with 28 checks passed and only the storm goal open,
which ``signoff/pending`` lists. The levels check read the slice's passing
report. The checks that failed or were open on T12 are below, with the
verdict line.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 796 s
   PASS  slack        42 of 42 items passed, 799 s
   PASS  drc          3 of 3 items passed, 4220 s
   PASS  clocks       13 of 13 items passed, 7689 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_storm_lookups_per_cycle: 4.834 (at least 5) [open: ...]
   SIGNOFF OPEN pleat_sf (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The port skew items read 37.1 ps at SS (``result_ports[0].u_port.mc_data[5]``,
the earliest), 22.5 ps at TT and 34.4 ps at FF, against 45.45 ps, with no
port register over. Sign-off's slack is +2.8 ps for setup (SS) and +4.0 ps
for hold (FF). The run took 128 minutes against T12's 153, most of it in
the single-threaded sessions behind the sdc, constrained, exceptions and
clocks checks (about 115 minutes from their start).

===================  ==================  ==================
sign-off figure      T12                 T13
===================  ==================  ==================
verdict              FAIL, 24 passed     OPEN, 28 passed
port skew, SS        61.6 ps             37.1 ps
setup / hold         +2.4 / +5.0 ps      +2.8 / +4.0 ps
clock slew           346.5 ps (open)     passes
placed cells         118,923             115,157
power                412.7 mW            411.9 mW
===================  ==================  ==================

The project's own checks on T13 all passed: flat timing across both
levels (setup +0.00 ps at the lockup latches, hold +4.29 ps at FF), the
equivalence proof of the routed top with its bad copy failing, the scan,
reset and BIST simulations on both final netlists, the layout, SLVT
(14.0%) and slack checks with their bad inputs, the clock slew on both
extractions, and the IR for each slice placement (1.17% at the slices and
1.26% at the top's cells, at 1.25 times the storm's power with the top's
power of this run). ``bash .ci/run`` from a clean clone of commit
6a10f86 with an empty home passed in 33 minutes and rebuilt the final DEF
of T13 bit for bit.
