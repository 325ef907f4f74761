.. ===========================================================================
.. top_route.rst : run T4, top routed to GDS
.. ===========================================================================

==============================
Run T4: top routed to GDS
==============================

1. Result
=========

Run T4 took the top from synthesis through the clock tree, routing, an ECO
stage and the final views to a GDS with the six slices merged, with the
abstract, clock tree and constraint fixes below. Detailed routing ended
with no router violation. Setup still misses at SS by 57.2 ps on 169
endpoints, and hold at FF by 11.4 ps on 32. The figures are at SS unless
FF is named. The final ones come from one corner a session on the final
SPEF, as sign-off times them.

==========================  ===============  ===============
figure                      run T3           run T4
==========================  ===============  ===============
router violations           7,168            0
cells                       88,283 (tree)    100,338
clock buffers               2,351            750
setup WNS / TNS, tree       -104.3 / -7,573  -125.0 / -9,181
setup WNS / TNS, routed     not routed       -46.8 / -916
setup WNS / TNS, final      not routed       -57.2 / -2,169
hold WNS, final             -209.2 (tree)    +25.4
hold WNS, FF, final         -123.4 (tree)    -11.4
setup WNS, FF, final        +67.1 (tree)     +124.8
overflow after repair       0                0
==========================  ===============  ===============

2. Slice abstract
=================

The router's own abstract blocked M1 to M6 over the whole slice and 23 nm
past it, over the slice's own M5 edge pins, and the top's detailed route
stopped at 7,168 violations in run T3. The abstract step now rewrites the
obstructions: every layer is blocked exactly over the outline, and M5
leaves a notch around each signal pin, 72 nm beside it and 72 nm behind
its inner end. The top then routed with 16,017 violations after the first
round and none at the end, and no top wire can run over slice wiring.

3. Slice outputs
================

The slice's outputs were sized for 4 fF, and those of the south row drove
their 175 um run of M7 to the band at up to 452 ps of slew. The slice SDC
now loads every output with 40 fF (about 190 um of M7 and a buffer), and
the slice was rebuilt as run S6. Its own sign-off of timing and layout
still passes every check, with setup +3.2 ps and hold +8.2 ps.

4. Clock tree
=============

The first tree of this run let the tree builder copy clock gates next to
their registers. The copies of the result port gates were not members of
the strip fence, so the strip's enable logic was legalized out of the
strip after them, and the result port enables missed by 818 ps. The path
ran as below (locations in um).

.. code-block:: text

   clkbuf_leaf_3_clk/Y (BUFx16f) @(284,361)              1464.00
   u_icg/CLK @(276,7), 167.35 ps of wire, 558.84 ps of slew 1631.36
   load_slew18081/Y (BUFx12f) @(284,362)                 1994.01
   u_icg/ENA @(276,7), 279.24 ps of wire                 2273.25
   slack (VIOLATED)                                      -817.37

The fence now counts the copies. The clock runs across the slice rows get
a ``BUFx24`` driver and M7 at three times its width, a clock gate that
drives such a run gets a ``BUFx24`` beside it, and the delay buffers that
line the south row slices up with the port registers go ahead of the
leaf buffer, so the leaf still drives the run. In the second tree those
delay buffers stood behind the leaf, and the last of them drove the run at
419 ps of slew at the slice clock pin. The port registers less the slice
registers came to -12 ps at SS and -4 ps at FF after the tree, against
+54.5 and +33.2 ps in run T3, and hold after the tree went from -209.2 ps
to +17.1 ps. The clock output ``axi_aclk``, whose hold missed in run T3, is
a generated clock on its pin and has no data check.

5. Constraints and ports
========================

The scan chains that the placement now stitches made the links into the
slices' ``scan_in`` pins and out to ``scan_out`` half-cycle paths through
lockup latches (``scan_lockup_7_6`` to ``scan_out[7]`` at -646.9 ps after
the tree). With ``scan_en`` at 0 they carry no data, so the functional SDC
checks no setup on them (hold stays), and the shift mode times them. Every
port that switches now meets a buffer next to its pin: 1,113 input and
1,482 output buffers, and two more on ``test_mode`` and ``scan_en``.

6. ECO stage
============

On the extracted wires the strip registers arrived ahead of the other
port registers, because the tree builder had priced the wide M7 run at
the plain width. The ECO stage put two ``BUFx4`` buffers ahead of the run's
driver, which left the strip registers 12.6 ps after the mean of the 3,160
band port registers, repaired on the global routes and routed the changed
nets again with no violation. It cleared the setup misses of the result
port controls, but its hold repair on global route estimates left hold at
FF short by 12.5 ps on the extracted wires. Two trials were dropped, as
listed in the table below.

=====================================  ===============  ===============
trial                                  setup WNS, SS    hold WNS, FF
=====================================  ===============  ===============
ECO as kept                            -57.2 ps         -11.4 ps
hold buffers out of the strip first    -80.6 ps         -0.4 ps
hold margin 15 ps in route and ECO     -81.7 ps         -1.6 ps
=====================================  ===============  ===============

7. Remaining paths
==================

Most of the setup misses are host BISnp data registers (101 endpoints, to
-57.2 ps) and the BI buffer registers and gate enables behind them (64, to
-32.4 ps). They start at the valid and data outputs of the south row
slices, which reach the band on M7 and then cross to the crossbar logic in
the band's middle. The hold misses at FF are the result port controls
behind ``mc_ready`` (32, to -11.4 ps). The whole list is in the top flow
notes (Pleat-SF top floorplan and layout, section 12).

8. Not run
==========

Flat timing across the levels, DRC, LVS, the sign-off command's function,
logic and project groups, and equivalence of the routed top were not run
on T4. The sign-off command's timing and layout groups are in the run
table (section 4 there).
