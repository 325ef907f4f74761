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
======  ========  ============  ===========  ==========  ==========  ========  =====  ===========  =========================

Area is the placed cell area with the SRAMs for S1, the cell area in the
rows for T1, and the die area for S5. Run S5 was also judged by the sign-off
command's timing and layout groups (section 2).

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
