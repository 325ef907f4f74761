.. ===========================================================================
.. README.rst : table of layout runs and their records
.. ===========================================================================

=============
Pleat-SF runs
=============

1. Runs
=======

Each run below was made with the flow scripts at the commit named. Timing is
at SS (0.63 V, 100 C) in the functional mode with 5% OCV and the clock
uncertainty, from the router's own reports unless the sign-off command is
named. Placement figures rest on ideal clocks and estimated wires. Figures
that touch an SRAM path rest on its typical-only timing view and are
estimates.

======  ========  ============  ===========  ==========  ==========  ========  =====  ===========  =========================
run     level     stage         WNS (ps)     TNS (ps)    hold (ps)   overflow  DRC    area (um2)   record
======  ========  ============  ===========  ==========  ==========  ========  =====  ===========  =========================
S1      sf_slice  placement     0.0          0.0         +13.2       n/a       n/a    20,781       ``slice_first_place.rst``
T1      pleat_sf  placement     -460.6       -55,371     -6.7        n/a       n/a    13,117       ``top_first_place.rst``
S2      sf_slice  routed        -0.4         -0.4        -43.6       0         0      see record   ``slice_input_hold.rst``
S3      sf_slice  routed        -20.8        -20.8       +1.5        0         0      see record   ``slice_input_hold.rst``
S4      sf_slice  routed        -12.7        -12.7       +8.9        0         0      see record   ``slice_input_hold.rst``
S5      sf_slice  routed        +3.2         0.0         +10.0       0         0      32,225 die   ``slice_input_hold.rst``
T2      pleat_sf  placement     +12.5        0.0         -7.1        n/a       n/a    see record   ``top_first_place.rst``
T3      pleat_sf  global route  -70.3        -900        -211.3      0         n/a    see record   ``top_first_route.rst``
S6      sf_slice  routed        +3.2         0.0         +8.2        0         0      32,207 die   ``top_route.rst``
T4      pleat_sf  routed, ECO   -57.2        -2,169      -11.4       0         0      15,723       ``top_route.rst``
T5      pleat_sf  timing ECO    -0.55        -0.69       +5.0        0         0      15,744       ``top_eco.rst``
T6      pleat_sf  timing ECO    0.00         0.00        +4.9        0         0      see record   ``top_eco2.rst``
T7      pleat_sf  last repair   -4.45        -5.9        +6.1        0         0      see record   ``top_eco3.rst``
T8      pleat_sf  last repair   -17.88       -178.0      +4.9        0         0      see record   ``top_eco3.rst``
T9      pleat_sf  last repair   0.00         0.00        +4.4        0         0      see record   ``top_eco3.rst``
T10     pleat_sf  last repair   0.00         0.00        +4.4        0         0      see record   ``top_eco3.rst``
T11a    pleat_sf  detailed rte  -80.5 place  -19,734     +19.9       0         >139   17,600       ``rebuild.rst``
T11b    pleat_sf  global route  -51.2 place  -638        +20.4       4 gcells  n/a    15,482       ``rebuild.rst``
S7a     sf_slice  routed        -15.2        see record  +3.7        0         0      32,207 die   ``rebuild.rst``
S7b     sf_slice  routed        -19.7        see record  +8.1        0         0      32,207 die   ``rebuild.rst``
S7      sf_slice  routed        -0.55        -0.6        +8.3        0         0      32,207 die   ``rebuild.rst``
T11     pleat_sf  last repair   -28.33       -196        +4.4        0         0      see record   ``rebuild.rst``
S8      sf_slice  ECO           +2.1         0.0         +7.5        0         0      32,207 die   ``closure.rst``
T12     pleat_sf  final ECO     0.00         0.00        +4.3        0         0      see record   ``closure.rst``
T13     pleat_sf  final ECO     0.00         0.00        +4.29       0         0      see record   ``port_skew.rst``
S9a     sf_slice  ECO           -21.5        see record  +11.4       0         0      32,207 die   ``port_faults.rst``
S9b     sf_slice  ECO           -13.2        see record  n/a         0         0      32,207 die   ``port_faults.rst``
S9c     sf_slice  ECO           -21.0        -118.2      +13.2       0         0      32,207 die   ``port_faults.rst``
S9d     sf_slice  ECO           -7.1         -9.0        +11.4       0         0      32,207 die   ``port_faults.rst``
S9e     sf_slice  ECO           -13.8        -23.6       +11.4       0         0      32,207 die   ``port_faults.rst``
S9f     sf_slice  ECO           -18.5        -83.9       +11.4       0         0      32,207 die   ``port_faults.rst``
S9      sf_slice  ECO           -7.1         -9.0        +11.4       0         0      32,207 die   ``port_faults.rst``
T14a    pleat_sf  final ECO     +2.6         0.0         +23.1       0         0      see record   ``port_faults.rst``
T14b    pleat_sf  timing ECO    n/a          n/a         n/a         0         1,340  see record   ``port_faults.rst``
T14     pleat_sf  final ECO     0.00         0.00        +25.6       0         0      see record   ``port_faults.rst``
T15a    pleat_sf  timing ECO    n/a          see record  n/a         0         0      see record   ``strip_runs.rst``
T15b    pleat_sf  final ECO     -11.45       -18.6       +18.7       0         0      see record   ``strip_runs.rst``
T15c    pleat_sf  final ECO     n/a          n/a         n/a         0         n/a    see record   ``strip_runs.rst``
T15     pleat_sf  final ECO     -13.90       -23.1       +16.2       0         0      see record   ``strip_runs.rst``
T16     pleat_sf  runs stage    0.00         0.0         +15.8       0         0      see record   ``lane_runs.rst``
T17a    pleat_sf  runs stage    0.00         0.0         +25.1       0         0      see record   ``birsp_layout.rst``
T17     pleat_sf  runs stage    0.00         0.0         +25.1       0         0      see record   ``birsp_layout.rst``
======  ========  ============  ===========  ==========  ==========  ========  =====  ===========  =========================

Area is the placed cell area with the SRAMs for S1, the cell area in the
rows for T1, T4 and T5, and the die area for S5 and S6. Runs S5 and S6 were
also judged by the sign-off command's timing and layout groups (section 2),
and run S6 is the slice of run T4, with its outputs sized for 40 fF. The
figures of S6 are the sign-off command's, and the DRC column of T4 and T5
counts router violations. Hold for T4 and T5 is the worst of SS and FF.
Run T5 is the layout of run T4 through a second ECO stage, and run T6 the
same layout through the longer ECO stage of commit 35ab4a3, whose whole
sign-off run is summarized in ``top_eco2.rst``. From run T7 on the router's
figures rest on the extraction of each routed DEF, as sign-off's do. Run
T8 was dropped, run T9 is the top of commit 526da68, and run T10 that of
commit 95f0a46, which adds one port buffer to run T9. Runs T11a, T11b, S7a
and S7b are trials of intermediate RTL after the freeze, whose figures
decided the flow changes in ``rebuild.rst`` (T11a was stopped in detailed
routing, T11b at global route). Runs S7 and T11 are both levels of commit
20e540f, the RTL after the freeze. Runs S8 and T12 are the same RTL through
the ECO stages of commit e71a530, whose setup and hold pass sign-off's
slack check at both levels. Run T13 is the top of commit a576120, with
straight clock runs at the least width and the strip aligned run by run
on sign-off's extraction, on the slice of run S8. Runs S9 and T14 are both
levels of the RTL that mends findings D1 to D5 of the design review, with
the flow of commit 50cda9f; S9a to S9f, T14a and T14b are the trials that
decided its flow changes. The router's figures of S9 read -7.1 ps, where
sign-off's slack check reads +2.9 ps; the slice's whole sign-off run is in
``port_faults.rst``. Run T15 is the top of commit 2f24ff3 on the slice of
run S9, with the slice's views written on sign-off's extraction and the
flow changes for the runs across the slice rows; T15a to T15c are the
builds that decided those changes (T15a was stopped in its last repair
stage, T15c in its final ECO). The figures of T15b and T15 are those of
the final reports at SS, hold too (+4.7 ps at FF for T15). Run T16 is run
T15 through the runs stage of commit 6ab4dc7, which puts the runs across
both slice rows that are still slow in free M7 lanes and sizes the last
setup ends; its figures are those of the final reports (hold +5.5 ps at
FF, setup 0.00 ps at latch ends that borrow time). Its whole sign-off run
is in ``lane_runs.rst``, section 5. Runs T17a and T17 are the top of
commit d35e058, with two BIRsps a cycle into each response lane, on the
slice of run S9: T17a with the flow of commit 7fe365b at six threads from
the route stage on, T17 with that of commit 185761b, whose run ECO keeps
lanes 0.40 um clear, built clean at eight threads. Their figures are those
of the final reports (hold at FF +6.2 ps for T17a and +5.5 ps for T17).
The whole sign-off runs of T17 and of the slice of run S9 on its RTL, which
gave SIGNOFF PASS at both levels, are in ``birsp_layout.rst``, section 3.

2. Sign-off of run S5
=====================

``signoff run signoff/sf_slice.toml --only timing,layout`` on run S5 passed
every check of both groups, antenna aside, which is not applicable because
the kit has no antenna rules. The checks of the other groups (function,
logic, decks, project) were not run on it. The summary lines are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 258 s
   PASS  clocks       10 of 10 items passed, 764 s
   PASS  routing      6 of 6 items passed, 456 s
   PASS  power        3 of 3 items passed, 998 s
   PASS  ir           2 of 2 items passed, 1162 s
   figures: die_area_um2=32225 core_area_um2=32225 cell_area_um2=11497 wire_length_um=5.8653e+05
            power_mw=61.972 period_ns=0.909 setup_slack_ns=0.003835 hold_slack_ns=0.007168

3. Sign-off of run S6
=====================

The slice of run T4, with every output loaded with 40 fF, passed every
check of the timing and layout groups of
``signoff run signoff/sf_slice.toml --only timing,layout`` again, antenna
aside. The summary lines are below.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 713 s
   PASS  clocks       10 of 10 items passed, 1597 s
   PASS  routing      6 of 6 items passed, 683 s
   PASS  electrical   13 of 13 items passed, 708 s
   PASS  power        3 of 3 items passed, 1329 s
   PASS  ir           2 of 2 items passed, 1582 s
   figures: die_area_um2=32207 core_area_um2=32207 cell_area_um2=11386 wire_length_um=5.5819e+05
            power_mw=62.09 period_ns=0.909 setup_slack_ns=0.003246 hold_slack_ns=0.008243

4. Sign-off of run T4
=====================

``signoff run signoff/pleat_sf.toml --only timing,layout -j 4`` was run on
the final layout of run T4. The checks that had reported after 70 minutes
are below, with the worst slack that its own timing sessions found in each
mode. The remaining checks (slack, clocks, electrical, sdc, constrained,
exceptions, corners, parasitics and routing) had not reported then.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 180 s
   PASS  power        3 of 3 items passed, 2774 s
   PASS  grid         7 of 7 items passed, 2956 s
   PASS  macros       7 of 7 items passed, 3432 s
   PASS  ir           2 of 2 items passed, 4078 s

The slack of the sign-off timing sessions is given in the table below.
The slack check will fail on the misses.

=====================  ===========  ===========  =========
mode and check         SS           FF           endpoints
=====================  ===========  ===========  =========
functional, setup      -56.1 ps     +141.0 ps    146 at SS
functional, hold       +24.2 ps     -5.8 ps      12 at FF
shift, setup           +3,263 ps    +4,013 ps    0
shift, hold            +24.2 ps     -5.1 ps      10 at FF
=====================  ===========  ===========  =========

Its slew reports at SS also hold two inputs over the 320 ps limit
(``rebuffer3426/A`` at 327.9 ps and ``south_out16018/A`` at 321.5 ps),
which will fail the electrical check.

5. Sign-off of run T5
=====================

``signoff run signoff/pleat_sf.toml --only slack,electrical -j 4`` was run
on the final layout of run T5. Its functional session at SS found setup
short by 6.3 ps on five endpoints and two slews over the 320 ps limit, so
both checks will fail (``top_eco.rst``, section 5). The figures of its
sessions after 35 minutes are given in the table below. The shift session
at SS had not reported then, and the only hold miss in shift mode is the
forwarded clock port ``axi_aclk``.

=====================  ============  ===========  =========
mode and check         SS            FF           endpoints
=====================  ============  ===========  =========
functional, setup      -6.3 ps       +123.0 ps    5 at SS
functional, hold       +30.1 ps      +5.1 ps      0
shift, setup           not reported  +348.7 ps    0
shift, hold            not reported  -0.8 ps      1 at FF
=====================  ============  ===========  =========


6. Whole sign-off run of run T4
===============================

``signoff run signoff/pleat_sf.toml -j 8 --record`` was started on the
final layout of run T4, before the timing ECO, from a clean clone with the
slice's whole run of run S6 beside it. The checks that
had reported after 2 h 3 min are below. Macros, routing, ir, clocks, sdc,
constrained, exceptions, levels, goals and record had not reported then,
because the shift session at SS was still timing, so the run has no
verdict here.

.. code-block:: text

   PASS  lock, size, design, bench, coverage, gatesim, mutants, crossings
   PASS  placement, lvs, power, drc, grid, parasitics, corners
   FAIL  structure    5 of 7 items passed, 89 s
   FAIL  equiv        5 of 6 items passed, 396 s
   FAIL  rtl          4 of 6 items passed, 1256 s
   OPEN  electrical   11 of 13 items passed, 4247 s
   OPEN  slack        37 of 42 items passed, 4249 s
         fail output_setup/shift/SS: -0.29865 ns, scan_lockup_0_7/Q to scan_out[0];
         8 of 1482 endpoints miss

The structure check failed on the 57 lockup latches and on an unread scan
input entry that the stitched chains no longer match. Both are mended in
the configuration of commit f9ab603, and the check passes there
(``--only structure``). The equiv and rtl checks fail on the scan links
into the slices' ``scan_in`` pins, which ``[[inserted]]`` cannot name
because it takes only ports, and the rtl check also leaves 9 event counter
registers undecided behind the tree builder's clock gate copies. The
slack check found, beside the misses that run T5 mends, that the last
lockup latch of each chain launches ``scan_out`` on the falling edge
against the 4.0 ns shift output budget. Every one of these is listed in
``signoff/pending``.
