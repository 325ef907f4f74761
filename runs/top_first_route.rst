.. ===========================================================================
.. top_first_route.rst : run T3, top clock tree and routing
.. ===========================================================================

=========================================
Run T3: top clock tree and first routing
=========================================

1. Result
=========

Run T3 took the placed top of run T2 through the clock tree and global
route with the scripts of commit d545934, in a scratch build folder. The
figures are at SS unless FF is named.

==========================  ===============  ===============
figure                      clock tree       global route
==========================  ===============  ===============
run time                    48 s             67 s
cells / clock buffers       88,283 / 2,351   n/a
setup WNS / TNS (ps)        -104.3 / -7,573  -70.3 / -900
hold WNS (ps)               -209.2           -211.3
setup WNS, FF (ps)          +67.1            +66.9
hold WNS, FF (ps)           -123.4           -123.5
==========================  ===============  ===============

Global routing first overflowed by 68,828 tracks and ended with no gcell
over capacity. At the band's middle the cut used 32.0% of M2, 60.8% of M4
and 54.5% of M6, which carry 2,200 nets, near the 2,100 wires and 60% that
sized the band.

2. Cause of the routing stop
============================

Detailed routing gave up after 11 rounds with 7,168 router violations,
6,300 of them on the north edges of the slices. The slice abstract's M5/M6
obstruction covers the whole slice and reaches 23 nm past its outline,
over the slice's own M5 edge pins, so the router cannot reach them. A
trial with the obstruction trimmed inside the edges (not a valid abstract,
used only to confirm the cause) routed with no violation. The fix belongs
in the abstract: leave a way into each pin and keep the obstruction inside
the outline.

3. Open
=======

Setup at SS misses on paths from ``mc_ready`` into the result ports, whose
input paths took about 12 hold buffers each for FF, and on clock-gate
enables from ``dedup_commit_ready`` and the slice valid outputs, whose
gates are clocked about 150 ps before their registers. The tree's latency
is high because the south strip is reached only by an unbuffered run of
about 350 um of M7. The shift mode, sign-off and equivalence were not run
on T3.
