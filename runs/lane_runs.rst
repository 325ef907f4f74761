.. ===========================================================================
.. lane_runs.rst : run T16, runs across the slice rows in free M7 lanes and
..                 the last setup ends
.. ===========================================================================

=========================================================
Run T16: free M7 lanes for the runs, the last setup ends
=========================================================

1. Result
=========

Run T16 is the top of run T15 (``strip_runs.rst``) through one more stage
after the final ECO, ``flow/top/eco_runs.tcl`` (``5_7_eco_runs``), with
the flow of commit 6ab4dc7. The RTL, the slice of run S9 and every stage
up to the final ECO are those of run T15: the final ECO's DEF of this
build has the same md5 (28d991cb) as the one that led to run T15's final
DEF. The final DEF has md5 3490db04 and the GDS md5 ad55659b.

Make built run T15 from the committed files of commit e432a51 on a new
machine, to the same final DEF (md5 2bfed7f8). The next make found every
top stage's stamp changed, since the stamps took in the netlist and the
slice views once they existed, and began to lay out the top again; it was
stopped, the stages were marked as built (``make -t``) and make built only
the runs stage and what follows it. Commit c7c3717 mends the stamps.

==============================  ==========================  ==========================
item                            run T15                     run T16
==============================  ==========================  ==========================
pins over 320 ps, SS, scan      3 (415.4, 390.5, 326.1 ps)  none; worst run 298.5 ps
enable free
the seven runs moved            302.7 to 415.4 ps           237.2 to 272.5 ps
setup WNS / TNS at SS, final    -13.9 / -23.1 ps            0.0 / 0.0 ps (latch ends
                                                            at 0.00 ps by borrowing)
hold WNS at SS / FF, final      +16.2 / +4.7 ps             +15.8 / +5.5 ps
shift mode at SS / FF           met                         setup +207.8 / +519.5 ps,
                                                            hold met
router violations               0                           0
==============================  ==========================  ==========================

Setup and hold are those of the final reports, one corner a session, on
the extraction of the final DEF by the open tool with sign-off's rules
(``flow/top/extract_def.tcl``), which gave sign-off's own slew figures of
run T15 to the tenth of a ps. The slew figures were
read on the same extraction with ``scan_en`` free of its case analysis, in
a session of the layout tool outside the flow, and the shift mode in a
second such session with the shift SDC. The sign-off figures are in
section 5.

2. Causes
=========

Slew. The three pins over the limit in run T15 were the band ends of runs
from the result ports' count registers in the south strip. The extraction
of run T15's final DEF gives the worst of them, the ``result_sent`` run of
result port 4 (``net23058``), as two M7 pieces of 2,194 and 2,155 ohm, a
jog of 555 ohm and 870 ohm of lower metal in the band, with 55.5 fF in
all. Its route went up M7 at x = 488.9 um to the row channel, 46 um east
on M6 to x = 534.9 um, up M7 over the north row and 46 um back west on M6
in the band channel to its load, which stood straight above its driver. A
straight run beside it (``net23060``) was one M7 piece of 4,392 ohm with
42.2 fF and read 277.8 ps. Over the north row the M7 wires were counted in
each 8.64 um column of the final DEF: up to 34 wires a column above the
south row's slice pins, where the south row's outputs climb to the band,
and 2 to 6 in the columns over the channels and the pin gap of each slice.
The run had found its track taken and detoured to the nearest free one.
The final ECO gives such runs their own driver and three times the M7
spacing but routes them with the rest, after its last timing session.

Setup. Both request ready ends of host ports 0 and 4 are reached from
request bits through chains of buffers across the band. Two of the
buffers were BUFx2 cells kept as port buffers since the tree stage (a
later repair had put another buffer between them and their ports), and the
final ECO's step that strengthens buffers skips kept cells; it also tested
each change on the end's own worst slack, which another path to the same
end held. The buffer of request bit 1 of host port 0 stood 69 um from its
pin, so 21.7 fF of the port's net was driven by the port's driver, a
BUFx4 at sign-off.

3. Changes
==========

The stage reads the final ECO's database and the extraction of its DEF.

==========================================  =================================================
change                                      why
==========================================  =================================================
each run across both slice rows still over  a straight run of about 350 um reads 240 to 300
300 ps, ``scan_en`` free, gets the nearest  ps; the lane keeps 0.20 um to any other signal
M7 position free over the whole height      wire and 0.45 um to a strap, read from the DEF
between strip and band; its driver and far  and the grid
end move to the rows at the lane's ends
cells on ends within 2 ps of setup take     the test is the slack through the cell to the
another drive, at the same or a faster      end, not the end's worst slack; hold through the
threshold voltage                           cell at FF stays where it was or above 4 ps
a port buffer kept since the tree stage     kept nets (run drivers and far ends) stay as
may change its drive                        they are
the buffer of an input port on a path       the port's driver then drives only the pin's
within 2 ps moves to its pin when it        wire
stands more than 10 um away
registers, clock gates and clock buffers    see section 4, first build at eight threads
keep their places while the changed cells
are legalized
==========================================  =================================================

4. Builds
=========

The stage was tried on copies of run T15's final ECO database, at four
threads, and built at eight threads, the flow's count.

==============  ==================================================  ==========================================
build           stage as tried                                      result
==============  ==================================================  ==========================================
trial 1         lanes; sizing read each path's points after a new   seven runs at 239.9 to 268.9 ps on the
                search                                              DEF extraction, no pin over the limit;
                                                                    the sizing touched only the first cell
                                                                    of each path and hold buffers on other
                                                                    paths: setup -13.2 ps, hold -1.7 ps at FF
trial 2         paths listed by name first, hold tested through     setup -7.0 ps (host port 0) before
                the cell, kept port buffers sized                   routing
trial 3         port buffer moved to its pin                        after routing: host port 0 +4.0 ps, host
                                                                    port 4 +1.3 ps, result port 4's
                                                                    ``out_valid`` -0.15 ps
trial 4         ends within 2 ps sized                              27 cells sized, hold +4.4 ps at FF before
                                                                    routing
first build,    as trial 4                                          final report: host port 4 -12.2 ps,
eight threads                                                       ``dedup_commit_data[45]`` and ``[29]``
                                                                    -8.1 and -2.2 ps; the legalizer had
                                                                    moved one port register, and the port
                                                                    budgets' reference register with it
T16             registers and clock cells held in place             final report: setup 0.0 ps, hold +5.5
                (commit 6ab4dc7)                                    ps at FF, no pin over the slew limit
==============  ==================================================  ==========================================

The port budgets count from the register whose clock arrives nearest the
mean arrival of the port registers. A different reference changes the
budget of every port and the common clock credit of every port path, so a
stage that moves one port register can move ends far from it; the first
eight-thread build showed it, and holding clocked cells removed it.

5. Sign-off
===========

The slice of run S9 had a whole run again (``signoff run
signoff/sf_slice.toml -j 6 --record``, from a checkout of commit e432a51
with the layout that make rebuilt): SIGNOFF PASS, 28 checks passed, in
4,346 s, with the same figures in ``runs/signoff.csv``. Its report stood
beside the top's checkout for the levels check.

The whole run of run T16 (``signoff run signoff/pleat_sf.toml -j 8
--record``, from a checkout of commit 6ab4dc7 with the layouts that make
built) reported the checks below. At 53 minutes the machine's
out-of-memory killer ended the sign-off process (a Python process of 11
GB resident), while the run's own checks, a run of electrical and slack,
flat timing and the project's simulations shared the 47 GB machine. Power,
the simulation of the netlists, IR, routing, mutants, DRC, clocks, SDC,
constraints, exceptions, levels, goals and the record did not report; the
audit sessions of clocks and SDC were left running and were stopped after
60 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  crossings    6 of 6 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 740 s
   PASS  grid         7 of 7 items passed, 1737 s
   PASS  lvs          7 of 7 items passed, 1752 s
   PASS  rtl          7 of 7 items passed, 1892 s
   PASS  coverage     3 of 3 items passed, 2015 s
   PASS  bench        15 of 15 items passed, 2112 s
   FAIL  electrical   13 of 14 items passed, 2214 s
   PASS  parasitics   3 of 3 items passed, 2217 s
   FAIL  slack        42 of 43 items passed, 2225 s
   PASS  corners      11 of 11 items passed, 2226 s
   PASS  macros       7 of 7 items passed, 2274 s
           fail pending/*: nothing fails under the pending row pleat_sf:electrical: remove the row
           fail pending/*: nothing fails under the pending row pleat_sf:slack: remove the row

Electrical and slack passed every item of the layout and failed only on
their rows of ``signoff/pending``, which still described run T15's misses
in that checkout: sign-off fails a pending row under which nothing fails.
With those rows removed, a run of the two checks alone on the same layout
(``--only electrical,slack``) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1559 s
   PASS  slack        42 of 42 items passed, 1562 s
   figures: period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.005594

Runs of their own on the same layout, from the same checkout with those
rows removed, judged some of the checks that the whole run did not reach:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1526 s
   PASS  drc          3 of 3 items passed, 4416 s
           note: the deck ran on 574 of the die's 2867 windows; --seed draws others
   PASS  power        3 of 3 items passed, 1932 s
   PASS  gatesim      24 of 24 items passed, 2005 s
   PASS  ir           2 of 2 items passed, 2947 s
   figures: power_mw=35.319

Routing and DRC ran in one run (``--only routing,drc -j 8``), power, the
simulation of the netlists and IR in another (``--only power,ir,gatesim
-j 4``), side by side. Mutants, clocks, SDC, constraints, exceptions, levels,
goals and the record were not run on run T16.

The setup figure is that of the latch ends that borrow time; the worst end
at a flop reads +1.4 ps (functional mode, SS), and the worst slew 298.5 ps
at the far end of a run across both slice rows that the stage did not
move.

Flat timing of both levels (``make flat-timing``) on run T16 passes when
each slice copy is timed on the extraction of its final DEF (setup 0.00 ps
at latch ends, hold +15.78 ps at SS and +5.49 ps at FF in the functional
mode, the shift mode met). On the router's own extraction of the slice,
which the target read until commit c3bb039, it read -1.88 ps at the SRAM
address pin of way 10 in all six copies. The record of run T15 says that
flat timing read no miss but the top's three; the slice and its router
extraction were the same then, so that path was likely below zero there
too and not read, since the check prints only each report's worst end.

A second whole run (``signoff run signoff/pleat_sf.toml -j 8 --record``)
was made from a checkout of commit 7d94154, which removes those rows, with
the layouts of runs T16 and S9 and the slice's whole-run report beside it.
It ran 12,569 s. Simulations of the testbench, the storm study and the
protocol models, two bench groups and a trial layout of the top at four
threads shared the machine for parts of it. Every check that reported a
verdict passed but the goals, which are open on the storm figure alone.
The clocks, SDC, constraint and exception checks could not run: the SS
audit session of the functional mode had not finished after 180 minutes,
the time-out at a patience of 3, and sign-off fails a check that times
out. The session had then worked through about 2,490 of the top's 3,464
ports.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  placement    4 of 4 items passed, 78 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  crossings    6 of 6 items passed, 324 s
   PASS  bench        15 of 15 items passed, 660 s
   PASS  equiv        6 of 6 items passed, 697 s
   PASS  grid         7 of 7 items passed, 836 s
   PASS  coverage     3 of 3 items passed, 1066 s
   PASS  lvs          7 of 7 items passed, 1222 s
   PASS  macros       7 of 7 items passed, 1262 s
   PASS  rtl          7 of 7 items passed, 1301 s
   PASS  electrical   13 of 13 items passed, 1508 s
   PASS  parasitics   3 of 3 items passed, 1511 s
   PASS  slack        42 of 42 items passed, 1517 s
   PASS  corners      11 of 11 items passed, 1518 s
   PASS  power        3 of 3 items passed, 2141 s
   PASS  gatesim      24 of 24 items passed, 2265 s
   PASS  ir           2 of 2 items passed, 3076 s
   PASS  routing      6 of 6 items passed, 3214 s
   PASS  mutants      2 of 2 items passed, 4663 s
   PASS  drc          3 of 3 items passed, 6438 s
   ERROR sdc          0 of 1 items passed, 12569 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff/pleat_sf/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 12569 s
   ERROR constrained  0 of 1 items passed, 12569 s
   ERROR clocks       0 of 1 items passed, 12569 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_storm_lookups_per_cycle: 4.712 (at least 5) [open: ...]
   figures: ... synth_cells=76474 ... cell_area_um2=19397 wire_length_um=1.7039e+06 power_mw=412.93 period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.005594
   SIGNOFF FAIL pleat_sf (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are in ``runs/signoff.csv`` as the run wrote them. The
figures of the four checks that timed out (exceptions, excepted and timed
ends, the largest maximum delay) were not written. The mutant check left
eight survivors (26 of 30 over all modules, 16 of 20 in control logic),
which the testbench's known misses list with their reasons.

The configuration then multiplied every time-out by 5 (commit 15c18ba),
and a run of the four checks alone (``--only clocks,sdc,constrained,exceptions
-j 8``) was started on the same layout with the machine nearly idle. The
functional audit session lists each port it takes in ``audit.tsv``. The
whole run's session had taken 3,208 ports once (lines ``before-port``) and
2,486 a second time (``after-port``) when it timed out. In the second run
the session began its ports 13 minutes in and took them at 19 to 23 a
minute (305 to 400 in five minutes), so its 6,416 port passes need about
five and a half hours, more than the 300 minutes of a patience of 5. The
run was stopped after 45 minutes, and the configuration now multiplies
every time-out by 8.

A third whole run (``-j 8 --record``, from a checkout of commit cdb8d66
with the same layouts) passed every check that reported, 23 in all, with
the same figures as the second. Its audit sessions began 16 minutes in
and took the ports at 20 to 150 a minute, about 43 on average, so the
6,416 port passes of the functional session need about two and a half
hours, not five and a half. The run was stopped after 144 minutes, with
5,496 of them done, to give the machine to the whole run of run T17
(``birsp_layout.rst``), whose layout supersedes this one. Clocks, SDC,
constraints, exceptions, levels, goals and the record did not report.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 604 s
   PASS  bench        15 of 15 items passed, 1003 s
   PASS  electrical   13 of 13 items passed, 1031 s
   PASS  slack        42 of 42 items passed, 1035 s
   PASS  gatesim      24 of 24 items passed, 1935 s
   PASS  power        3 of 3 items passed, 2032 s
   PASS  ir           2 of 2 items passed, 2743 s
   PASS  routing      6 of 6 items passed, 3094 s
   PASS  mutants      2 of 2 items passed, 4120 s
   PASS  drc          3 of 3 items passed, 5378 s

6. Not checked
==============

The trials were judged by the router's reports and by sessions of the
layout tool on the extraction of each stage's DEF, not by sign-off. The
lanes were chosen from the M7 wires of the final ECO's DEF; the stage does
not check that the router kept each run in its lane, and its result is
judged by the extraction of the final DEF. The runs that the stage did
not move read up to 298.5 ps, 21.5 ps inside the limit, and keep that
margin only as long as their neighbours do not change.

Port skew, the SDC audit, the constraint and exception checks were not
judged on run T16 by a finished sign-off run. The ``--early`` run on its
placed DEF passed the exception, constraint and SDC checks, and the last
clocks check that passed on the top was that of run T13.
