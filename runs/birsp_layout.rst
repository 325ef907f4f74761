.. ===========================================================================
.. birsp_layout.rst : run T17, the top with two BIRsps a cycle per lane
.. ===========================================================================

=====================================================
Run T17: the top with two BIRsps a cycle per lane
=====================================================

1. Result
=========

Run T17 is the top of commit d35e058, whose response lanes take two BIRsps
a cycle and whose host ports pass a BIRsp for a busy slice once, laid out
by make at eight threads from a clean build of the top with the flow of
commit 185761b and the slice of run S9. Its final DEF has md5 7a9d0ba0 and
its GDS md5 554c8d06. Every stage before the run ECO gave the same DEF at
six and at eight threads (the final ECO's DEF has md5 0fa47f52 in both).

The table below compares it with run T16, the top of the RTL before the
change. Figures are the router's final reports on the extraction of the
final DEF unless sign-off is named.

==============================  ==========================  ==========================
item                            run T16                     run T17
==============================  ==========================  ==========================
synthesized cells               76,474                      79,170
cells after the run ECO         124,423                     122,627
clock tree stage, setup at SS   -220.6 ps                   -308.4 ps
setup WNS at SS, final          0.0 ps                      0.0 ps
hold WNS at SS / FF, final      +15.8 / +5.5 ps             +25.1 / +5.5 ps
global route                    no gcell over capacity      no gcell over capacity
                                                            after two retries
router violations               0                           0
storm lookups per cycle         4.712                       5.094
==============================  ==========================  ==========================

2. Causes and fixes
===================

Global route. The first global route of the new netlist left two slice 0
output runs over capacity on M6 over ``u_slice_1``, where the slice leaves
M6 no room, and the one retry that the route stage made moved the overflow
to four other runs of the same M7 column (slice 0's ``commit_data`` and
``bisnp_data`` outputs at x = 85 to 114 um). Seven more scan enable and
scan chain feeds from the band cross both rows in that column than in run
T16 (29 against 22 west of x = 196 um), so the column has fewer free M7
tracks. The stage now routes again, with the runs over capacity at the
normal spacing, up to four times while runs stay over capacity. The
second retry was clean. Six of the 666 slice runs lost their wide spacing.

Run ECO. The run ECO stopped on a run (``net23290``) that the closing ECO
had given a driver of its own and marked dont-touch, because its landing
buffer could not be inserted on a dont-touch net. The stage now releases
the net before it moves the run to its lane.

Slew. Sign-off's electrical check on the first complete build (run T17a,
the same netlist at six threads with lanes 0.20 um clear) found one pin
over the limit at every corner: ``rebuffer21191/A`` at 347.5 ps against
320 ps, the band end of a scan enable feed from the result strip. Its lane
at x = 86.48 um lay 0.384 um from a slice run, and the global router,
which found no room for the feed's three times spacing in that column,
sent it 37 um west over slice 1 on M6 in the row channel and back in the
band. A lane now needs 0.40 um to the next signal wire. The twelve runs
then take lanes up to 47 um from their drivers, each lane stays straight,
and the worst slew on the extraction of the stage's DEF is 305.3 ps at
``lane_end52038/A``.

3. Sign-off
===========

A run of the electrical and slack checks alone on run T17
(``--only electrical,slack -j 4``) passed, with the worst slew at the
band end of a lane:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 836 s
   PASS  slack        42 of 42 items passed, 837 s
   figures: period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.005306

The same run on run T17a had failed electrical on ``rebuffer21191/A``
(0.3475 ns at SS, 0.3416 ns at FF against 0.32 ns) and passed slack (hold
+5.1 ps).

The whole run of run T17 (``signoff run signoff/pleat_sf.toml -j 6
--record``, from a checkout of commit f325b0b with the layout that make
built and the slice's whole-run report of run S9 beside it) passed 28
checks in 10,390 s and failed the levels check. The slice's report lists
among its inputs the top RTL that the slice's bench reads, and two of
those files changed with the BIRsp path. An earlier start at ``-j 5``
beside the third run of run T16 was ended by the out-of-memory killer
after 12 minutes, and the run was made again alone. Its audit sessions
took 6,416 and 6,418 port passes in about 150 minutes. Its summary lines
are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  design       14 of 14 items passed, 182 s
   PASS  crossings    6 of 6 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 553 s
   PASS  bench        15 of 15 items passed, 969 s
   PASS  lvs          7 of 7 items passed, 1111 s
   PASS  coverage     3 of 3 items passed, 1262 s
   PASS  grid         7 of 7 items passed, 1286 s
   PASS  parasitics   3 of 3 items passed, 1351 s
   PASS  electrical   13 of 13 items passed, 1351 s
   PASS  slack        42 of 42 items passed, 1355 s
   PASS  corners      11 of 11 items passed, 1355 s
   PASS  rtl          7 of 7 items passed, 1417 s
   PASS  macros       7 of 7 items passed, 1472 s
   PASS  power        3 of 3 items passed, 2030 s
   PASS  gatesim      24 of 24 items passed, 2975 s
   PASS  ir           2 of 2 items passed, 2995 s
   PASS  routing      6 of 6 items passed, 3522 s
   PASS  mutants      2 of 2 items passed, 5506 s
   PASS  drc          3 of 3 items passed, 7406 s
   PASS  exceptions   3 of 3 items passed, 10388 s
   PASS  clocks       13 of 13 items passed, 10389 s
   PASS  constrained  19 of 19 items passed, 10389 s
   PASS  sdc          20 of 20 items passed, 10390 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail sf_slice: build/signoff/sf_slice/report.json says PASS, but changed since: rtl/psf_host_port.sv, rtl/psf_response_lane.sv
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL pleat_sf (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures were port skew 24.7 ps and power 415.1 mW. The mutant check
left ten survivors (26 of 30 over all modules, 14 of 20 in control logic).
Two phases added after it catch ``psf_bisnp_buffer.sv:60`` and
``psf_host_port.sv:311`` (``tb/KNOWN_MISSES.rst``).

The slice then had a whole run on the present RTL (``signoff run
signoff/sf_slice.toml -j 6 --record``, from a checkout of commit e139bf4
with the build of run S9). It gave SIGNOFF PASS with 28 checks passed in
3,124 s. Its slack, layout and IR figures are those of its earlier runs,
and its bench figures are now those of the top RTL with two BIRsps a cycle
per lane (storm 5.094, power 63.93 mW against 62.94 mW). Its mutant check
caught 28 of 30 and 18 of 20. The survivor ``sf_bi_queue.sv:205`` is caught
by a phase added after it (commit e001067).

The top's second whole run on run T17 (``signoff run
signoff/pleat_sf.toml -j 6 --record``, from a checkout of commit 39f9bba
with the same build and the slice's new report beside it) passed every
check, the levels check included, in 11,408 s. Other runs shared the
machine (the bench groups of both levels at three jobs, and for its last
40 minutes a run of the continuous integration), and its audit sessions
ended about 17 minutes later than in the first run. Its summary lines are
below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  placement    4 of 4 items passed, 83 s
   PASS  design       14 of 14 items passed, 178 s
   PASS  crossings    6 of 6 items passed, 193 s
   PASS  grid         7 of 7 items passed, 406 s
   PASS  equiv        6 of 6 items passed, 682 s
   PASS  macros       7 of 7 items passed, 683 s
   PASS  lvs          7 of 7 items passed, 1299 s
   PASS  bench        15 of 15 items passed, 1349 s
   PASS  coverage     3 of 3 items passed, 1428 s
   PASS  rtl          7 of 7 items passed, 1482 s
   PASS  parasitics   3 of 3 items passed, 1575 s
   PASS  electrical   13 of 13 items passed, 1575 s
   PASS  slack        42 of 42 items passed, 1583 s
   PASS  corners      11 of 11 items passed, 1584 s
   PASS  gatesim      24 of 24 items passed, 2815 s
   PASS  power        3 of 3 items passed, 3228 s
   PASS  ir           2 of 2 items passed, 3819 s
   PASS  routing      6 of 6 items passed, 3864 s
   PASS  mutants      2 of 2 items passed, 5772 s
   PASS  drc          3 of 3 items passed, 7878 s
   PASS  exceptions   3 of 3 items passed, 11404 s
   PASS  clocks       13 of 13 items passed, 11406 s
   PASS  constrained  19 of 19 items passed, 11406 s
   PASS  sdc          20 of 20 items passed, 11408 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS pleat_sf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv`` with those of the slice's run. The
table below compares the two whole runs of the top where they differ.

=============================  ===============  ===============
figure                         first run        second run
=============================  ===============  ===============
levels                         fail             pass
power, storm window            415.1 mW         421.1 mW
slice power in the sum         62.94 mW         63.93 mW
mutants, all / control         26/30, 14/20     26/30, 16/20
port register skew             24.7 ps          24.7 ps
setup / hold                   0.0 / +5.3 ps    0.0 / +5.3 ps
=============================  ===============  ===============

The power rises because each slice now counts at the figure of its own run
on the present RTL. The control mutants caught rise with the two phases
added between the runs. The eight survivors are listed in
``tb/KNOWN_MISSES.rst``. ``make signoff`` from one clean checkout was not
run.


4. Flat timing
==============

``make flat-timing`` on run T17, with each slice copy on the extraction of
the final DEF of run S9, met setup and hold in both modes at SS and FF.
The script's summary lines are below.

.. code-block:: text

   check_slack: build/flat_timing/ss_func.rpt setup +0.00 ps
   check_slack: build/flat_timing/ss_func.rpt hold +18.15 ps
   check_slack: build/flat_timing/ss_shift.rpt setup +211.34 ps
   check_slack: build/flat_timing/ss_shift.rpt hold +18.15 ps
   check_slack: build/flat_timing/ff_func.rpt setup +166.14 ps
   check_slack: build/flat_timing/ff_func.rpt hold +5.46 ps
   check_slack: build/flat_timing/ff_shift.rpt setup +496.81 ps
   check_slack: build/flat_timing/ff_shift.rpt hold +5.25 ps

The setup figure at SS is that of latch ends that borrow time, as in
sign-off's slack check. On run T16 the same script read hold +5.49 ps at
FF.
