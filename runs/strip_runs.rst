.. ===========================================================================
.. strip_runs.rst : run T15, slice views on sign-off's extraction and runs
..                  across the slice rows
.. ===========================================================================

===============================================================
Run T15: slice views on sign-off's extraction, strip runs
===============================================================

1. Result
=========

Run T15 lays out the top again on the slice of run S9, whose layout and
GDS (md5 95569d07) are unchanged, to mend the two misses of the whole
sign-off run of run T14 (``port_faults.rst``, section 4). The RTL is that
of runs S9 and T14. The flow is that of commit 2f24ff3, whose scripts
differ from those that built the layout only in comments and in one step
of the final ECO that was removed after it had found nothing to do in
this build (band loads of strip buffers, section 4). The final DEF has
md5 2bfed7f8 and the GDS md5 798fa2ae.

=============================  ==========================  ==========================
item                           run T14                     run T15
=============================  ==========================  ==========================
slices' minimum period, SS     910.9 ps (over 909.1 ps)    904.6 ps
pins over 320 ps, SS           369 (sign-off), scan        3 (router, DEF extraction),
                               enable tree                 result count runs
setup WNS / TNS at SS, final   0.0 / 0.0 ps                -13.9 / -23.1 ps
hold WNS at SS / FF, final     +25.6 / +5.0 ps             +16.2 / +4.7 ps
=============================  ==========================  ==========================

The final figures are those of the router's final reports, one corner a
session, on the router's extraction; the slew figures of run T15 were read
on the extraction of the final DEF with ``scan_en`` free of its case
analysis. The minimum period is read from the slice's slow timing view.
The sign-off figures of run T15 are in section 5.

2. Causes of the misses of run T14
==================================

Slew. The scan enable nets into the south strip were traced on the saved
databases of run T14 with the extraction of each stage's DEF and
``scan_en`` free. At the route stage 298 SE pins were already over the
limit, 304 after the first ECO stage and after the timing ECO, and
sign-off's run found 369 pins over on the scan enable tree. The route
stage's slew repair had put its buffers beside the strip registers; they
belong to no group, so the legalizer moved them out of the exclusive strip
fence to the band's lowest row (y = 361.26 um), 350 um from their loads.
Each ECO stage then repaired slew with ``scan_en`` held at 0 by the
functional SDC, did not mend those nets, and rebuilt their buffers as
``BUFx2`` cells.

Minimum period. The slice's timing views were written on the router's
extraction of its finish session, which reads the way 10 SRAM address
path at -1.9 ps. An extraction of the slice's final DEF by the open tool,
with the cut resistances of the platform's wire settings, gives a SPEF
that equals sign-off's ``SS.spef`` of run S9 line for line but for the
date; sign-off read that path at +5.5 ps.

3. Changes
==========

==========================================  =================================================
change                                      where
==========================================  =================================================
views written on the final DEF's            ``flow/slice/extract_def.tcl``, ``abstract.tcl``,
extraction                                  ``slice.mk``
repair cells join the strip fence where     ``place_repaired`` in ``flow/top/setup.tcl``
the repair put them                         (tree, route and ECO stages)
slew and load repair with ``scan_en`` free  ``repair_design_free`` in ``flow/top/setup.tcl``
new nets across both rows take the trunk    ``assign_feed_rule`` in ``flow/top/setup.tcl``
rule before routing
slice output runs over capacity lose their  ``flow/top/route.tcl``
wide spacing and route again
slow runs get a BUFx24 of their own and     ``eco_close.tcl``, ``eco_final.tcl``
three times the M7 spacing, least width
stronger buffers on ends still short        ``eco_final.tcl``
==========================================  =================================================

4. Builds
=========

The views changed the top's synthesis (the slice's slow view times the
black box), and with it every later stage: run T15 is a new layout from
synthesis on, not an ECO of run T14. Its timing ECO began at -140.5 ps of
setup (TNS -46.6 ns) against -92.2 ps (-7.6 ns) in run T14. Probes of the
tree stage on the same placement gave -220.5 and -220.6 ps with the old
and the new slew repair, so the difference lies in the new netlist and
placement, not in the repairs. The worst ends at the start of the timing
ECO were host port inputs behind hold buffers (1,057 host port ends under
zero against 19 in run T14).

======  ==================================================  ========================================
build   flow                                                result
======  ==================================================  ========================================
T15a    repair cells that feed only the strip join the      first global route 2 gcells over
        fence (commit d33401c)                              capacity; after the route fix, timing
                                                            ECO from -202.7 ps; stopped
T15b    fence by place (commit 38f4595 without the final    final -11.4 ps setup, 11 pins over the
        ECO's run and buffer steps)                         slew limit (7 SE pins)
T15c    T15b with a setup repair pass and the run step in   setup pass gained nothing; stopped at a
        the final ECO                                       run driver that the last repair had
                                                            kept untouched
T15     commit 2f24ff3, with the final ECO's step for band  final -13.9 ps setup, 3 pins over the
        loads of strip buffers, which moved none            slew limit, no SE pin
======  ==================================================  ========================================

The three pins left over the slew limit are the band ends of M7 runs
from the result ports' count registers in the strip, which the commit's
wait for earlier results (finding D1) added: ``result_ports[4]``'s
``result_sent`` (415 ps), ``result_ports[2]``'s ``results_held[0]`` (390
ps) and ``result_ports[4]``'s ``results_held[0]`` (326 ps). Each is driven
by a ``BUFx24`` straight across both slice rows at three times the M7
spacing. A straight run of that length read 297 ps at best in build T15a,
so a stronger driver does not close them; a cell between the rows, or the
count kept in the band, would.

5. Sign-off
===========

The whole run of run T15 (``signoff run signoff/pleat_sf.toml -j 8
--record``, from a checkout of commit 2f24ff3 with the layouts that make
built, the slice's whole-run report of run S9 beside it and the rows of
run T15 in ``signoff/pending``) reported the checks below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  placement    4 of 4 items passed, 132 s
   PASS  design       14 of 14 items passed, 212 s
   PASS  crossings    6 of 6 items passed, 331 s
   PASS  equiv        6 of 6 items passed, 913 s
   PASS  bench        15 of 15 items passed, 1146 s
   PASS  coverage     3 of 3 items passed, 1278 s
   PASS  grid         7 of 7 items passed, 1346 s
   PASS  lvs          7 of 7 items passed, 1565 s
   OPEN  electrical   7 of 13 items passed, 1610 s
           fail slew/func/SS: 3 pins over; worst load_slew18962/A 0.4154 ns (at most 0.32),
                rebuffer21153/A 0.3905 ns (at most 0.32) [open: run T15: ...]
   PASS  parasitics   3 of 3 items passed, 1610 s
   OPEN  slack        41 of 42 items passed, 1617 s
           fail setup/func/SS: -0.014417 ns (at least 0), host_req_data[1] to
                host_ports[0].u_port.request_ready_q$_DFF_P_/D; 3 of 27512 endpoints miss,
                by 0.02498 ns in all [open: run T15: ...]
   PASS  corners      11 of 11 items passed, 1618 s
   PASS  rtl          7 of 7 items passed, 1669 s
   PASS  macros       7 of 7 items passed, 1796 s
   PASS  power        3 of 3 items passed, 2748 s
   PASS  gatesim      24 of 24 items passed, 3394 s
   PASS  ir           2 of 2 items passed, 3719 s
   PASS  routing      6 of 6 items passed, 4646 s
   PASS  mutants      2 of 2 items passed, 5511 s
   PASS  drc          3 of 3 items passed, 7639 s

The clocks, SDC, constraint and exception checks, levels, goals and the
record had not reported when this record was written, and the run was
then stopped: their two audit sessions at SS had run 150 minutes.
``runs/signoff.csv`` therefore holds no row of run T15.
The electrical items fail at the same three pins in both modes and all
three corners (0.4129 to 0.4154 ns worst). The slack check has no miss of
the slices' minimum period and no hold miss; its one failing item is setup
in the functional mode at SS.


Flat timing of both levels (``make flat-timing`` on run T15, the router's
extraction of each level) reads the same three setup ends as the top's own
report, worst -13.90 ps at SS in the functional mode, and no other miss:
hold +16.22 ps at SS and +4.73 ps at FF in the functional mode, and setup
+207.81 / +519.62 ps and hold +16.69 / +5.51 ps in the shift mode at SS /
FF.

6. Not checked
==============

The trial builds were judged by the router's reports and by probes on
their saved databases, not by sign-off. The probes that separated the
causes of the setup loss ran the tree stage once with each slew repair;
the placement was not varied.
