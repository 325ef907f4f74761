.. ===========================================================================
.. closure.rst : runs S8 and T12, the last setup and slew misses
.. ===========================================================================

===============================================
Runs S8 and T12: the last setup and slew misses
===============================================

1. Result
=========

Runs S8 and T12 are runs S7 and T11 with a threshold-swap stage on the
routed slice, a wider clock trunk rule at the top's clock tree and a final
ECO stage on the routed top. Both levels were rebuilt by make from the same
RTL (commit 20e540f). Sign-off's slack check passes at both levels. The
top's electrical check still reads two clock pins over the slew limit, on
an extraction that does not see the wider wires (section 4).

==========================================  ===============  ===============
sign-off figure                             S7 / T11         S8 / T12
==========================================  ===============  ===============
slice setup, SS                             -3.8 ps          +4.8 ps
slice hold, FF                              +8.4 ps          +7.3 ps
top setup, SS (registers and gates)         -28.4 ps         +2.4 ps
top setup endpoints failing                 21               0
top output setup, SS                        +51.9 ps         +31.2 ps
top hold, FF                                +4.1 ps          +5.0 ps
top clock pins over 320 ps                  3 (359.6 ps)     2 (346.5 ps)
top cells, routed                           118,269          118,923
==========================================  ===============  ===============

The setup figure of 0.000 ps that sign-off gives at the top is that of the
scan lockup latches, which borrow time. The figures come from
``signoff run ... --only slack,electrical`` on each final DEF (S7 and T11
from section 8 of ``rebuild.rst``).

2. Slice inputs
===============

Run S7 missed setup by 3.8 ps from the input ``inject_double`` to
``double_input``, and four more inputs had less than 2.5 ps. The input
registers stand on ungated leaves of the tree and are clocked about 39 ps
ahead of the gated register that the port budgets count from, so the
147 ps that the budget leaves inside the slice is 108 ps at the register.
The router's own extraction read the same ends up to 3.3 ps better than
sign-off.

The new stage ``flow/slice/eco.tcl`` moves every flop at the end of a path
with less than 12 ps at SS to the next faster threshold voltage of the same
cell, with the same footprint and pins, and takes a swap back where hold
falls below 6 ps. Run S8 swapped 73 flops (66 RVT to LVT, then 7 of them to
SLVT) and kept one for hold. The routed DEF of S8 is that of S7 bit for
bit before the stage.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 780 s
   setup/func/SS  0.004799 ns (at least 0), birsp_data[26] to u_birsp_queue.input_response[26]$_DFF_P_/D
   hold/func/FF   0.007329 ns (at least 0), u_intake.input_request[58]$_DFF_P_/QN to u_intake.u_park.head[49]$_DFFE_PP_/SI

3. Top setup
============

Run T11 missed setup on 21 ends, worst -28.4 ps, all from the two ready
inputs of output ports. ``dedup_commit_ready`` has a 500 ps budget and
then runs about 220 um from the west edge through six levels of logic to
the ten copies of the dedup commit clock gate, which the tree clocks
137 ps ahead of the register that the budgets count from, and to the
commit arbiter's registers (-17.6 ps). ``mc_ready`` of two result ports
reached their counters through chains of hold buffers (-5.8 ps).

The final ECO stage ``flow/top/eco_final.tcl`` (flow/top/README.rst,
section 10.5) works on the last repair's database in T12 as below.

==================================================  ============  ==========
step                                                changes       WNS after
==================================================  ============  ==========
start, on the extraction of the last repair's DEF   n/a           -15.6 ps
hold buffers off late paths                         40 of 184     -15.6 ps
faster flops, two rounds                            24            -15.6 ps
later clocks, two passes, then faster flops again   8 buffers, 6  -0.0 ps
final report, one corner a session                  n/a           0.00 ps
==================================================  ============  ==========

The later clocks went to three groups: the 14 ends of the dedup commit
(gate copies, arbiter and owner registers) on four clock nets at
-15.6 ps, 8 ends of the result port 4 buffer gates at -8.7 ps, and in the
second pass 3 more of those gates at -0.6 ps, which the first pass had
left just short. The figures are the router's
own, on the extraction of each DEF. Sign-off then read the dedup commit
ends at +8.8 ps and the commit outputs behind the later gates at
+31.2 ps.

The trial of the stage on T11's database left the arbiter at -14.9 ps when
each late end moved alone, because the arbiter launches into its own next
state and into the gate enables, which were late themselves. Late ends
therefore move in groups.

4. Top clock slew
=================

Run T11 read three clock pins over the 320 ps limit, worst
``clkbuf_8_2_0_clk/A`` at 359.6 ps: the far ends of the two clock runs from
the band to the strip, 350 um of M7 over both slice rows with no row for a
cell in the 4.1 um channel between them. The trunk rule asked for three
times the least M7 width, which is not in the layer's width table, so the
router laid those runs at the least width. The rule now asks for 0.160 um,
and the GDS of T12 draws the runs at that width (KLayout reads a 0.160 um
by 174.9 um M7 shape on ``clknet_7_1__f_clk``).

Sign-off's extraction of the final DEF, which ``flow/top/extract_def.tcl``
reproduces to 0.1 ps, reads each 175 um leg of that net as 2,188 ohm,
12.5 ohm/um, the resistance of the least width, and 5,562 ohm in all. The
router's extraction of the same database reads 2,051 ohm and 91 fF for the
whole net. The slews at the two far ends are given below.

==========================  ==================  ==================
pin (SS)                    DEF extraction      router extraction
==========================  ==================  ==================
``clkbuf_8_1_0_clk/A``      346.5 ps            270.9 ps
``clkbuf_8_2_0_clk/A``      339.7 ps            277.6 ps
==========================  ==================  ==================

The row ``pleat_sf:electrical`` is therefore listed with a reason that
starts with ``tool:``, and ``make clock-slew-top`` measures the slew at
every pin of every clock net on the router's extraction of the final
database, at SS and FF in both modes, and fails over 320 ps.
``make clock-slew-top-bad`` runs the same check on the DEF's extraction,
where it must fail on the two trunk pins.

5. Reset crossings in the shift mode
====================================

A whole sign-off run of T11, stopped after 30 minutes, failed the
crossings check on 62 reset crossings in the shift mode, from
``rst_core_n`` and ``rst_axi_n`` into their synchronizers, now clocked by
``clk_scan``. The shift SDC leaves ``scan_en`` free since run T11, and the
reset's ``[[crossing]]`` entry named the functional mode only. A second
entry for the shift mode gives the same scheme and reason. That run had
passed size, structure, placement, design, equiv, bench, coverage, lvs and
grid before it was stopped.

6. Own checks on S8 and T12
===========================

``make flat-timing`` timed both levels flat, the routed slice netlist and
SPEF in each of the six copies, and passed every end at SS and FF in both
modes, and ``flat-timing-bad`` failed on its tightened SDC as it must. The
figures are below.

==========  ==============  ==============
case        setup           hold
==========  ==============  ==============
SS func     +0.00 ps        +20.04 ps
SS shift    +205.81 ps      +20.04 ps
FF func     +72.18 ps       +4.31 ps
FF shift    +541.11 ps      +4.89 ps
==========  ==============  ==============

The setup figure at SS in the functional mode is that of the lockup
latches. The equivalence proofs of the routed slice and of the routed top,
with its clock gate copies folded, passed (``make equiv-slice
equiv-top-routed``), and the routed top with a bad copy failed as it must.

``bash .ci/run`` from a clean clone of commit 6e10ea6, with an empty home,
passed in 43 minutes and built final layouts equal to those of S8 (GDS md5
2fa4102f) and T12 (DEF md5 d3d2b821). A clean clone of commit c2bcf76 had
passed in 78 minutes, because a second make after the views took the
stage stamps afresh and built the top again. The bench groups now run
beside one make of the layout targets.

7. Whole sign-off run of S8
===========================

``signoff run signoff/sf_slice.toml -j 3 --record`` on S8, from a checkout
of commit e71a530 with the layouts that make had built, gave SIGNOFF PASS
in 70 minutes. A first run of the same layout without ``--record`` had
passed every other check and failed only the record check, whose figures
in ``runs/signoff.csv`` were those of run S6 (bench cycles, cell area,
synthesized cells and endpoints all moved with the RTL after the freeze).
The checkout lay outside the folder that holds the locked limits, so the
lock check was not applicable there; continuous integration compares the
lock. The summary lines are below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 247 s
   PASS  electrical   13 of 13 items passed, 1250 s
   PASS  slack        36 of 36 items passed, 1253 s
   PASS  bench        15 of 15 items passed, 1779 s
   PASS  power        3 of 3 items passed, 2925 s
   PASS  ir           2 of 2 items passed, 3633 s
   PASS  drc          3 of 3 items passed, 3858 s
   PASS  mutants      2 of 2 items passed, 4181 s
   figures: bench_storm_lookups_per_cycle=4.834 synth_cells=65617 cell_area_um2=12726 power_mw=63.265
            setup_slack_ns=0.004799 hold_slack_ns=0.007329 timed_endpoints=87297
   SIGNOFF PASS sf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own slice utilization target is still missed (68.4% placed
against 64% within 3 points).

8. Whole sign-off run of T12
============================

``signoff run signoff/pleat_sf.toml -j 8 --record`` on T12, from the same
checkout, ended in 153 minutes with SIGNOFF FAIL. A first start beside the
slice's run had been stopped by the kernel's out-of-memory killer after 9
minutes, while a simulation build of another study ran as well. The
summary lines are below.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 999 s
   OPEN  electrical   7 of 13 items passed, 1013 s
   PASS  slack        42 of 42 items passed, 1020 s
   PASS  ir           2 of 2 items passed, 1976 s
   PASS  drc          3 of 3 items passed, 4823 s
   PASS  exceptions   3 of 3 items passed, 9159 s
   FAIL  clocks       10 of 13 items passed, 9160 s
           fail port_skew/func/SS/clk_core: 0.061602 ns (at most 0.04545), result_ports[1].u_port.u_buffer.count[0]$_DFF_P_/CLK
                at 0.8072, mean 0.7456; 120 of 3799 port registers over
   PASS  constrained  19 of 19 items passed, 9160 s
   PASS  sdc          20 of 20 items passed, 9162 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail sf_slice: build/signoff/sf_slice/report.json says FAIL
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL pleat_sf (not signed off): 24 passed; failed: clocks, levels; open: electrical, goals

Size, structure, placement, design, crossings, equiv, bench, coverage,
parasitics, grid, corners, rtl, macros, power, gatesim, routing and
mutants passed as well. Electrical is open on the clock slew of section 4,
and goals on the storm figure.

The clocks check fails on the port skew of the result strip's registers,
up to 61.6 ps after the mean arrival against 45.45 ps, at every corner.
Run T10 had passed it at +43.9 ps at FF. The strip's clock is aligned by
the first ECO stage on the router's own extraction, which reads the clock
trunk runs at their drawn 0.160 um, while sign-off reads them at the least
width, so the strip is likely clocked later in sign-off than the stage
aimed at. The cause was checked afterwards, and it was only part of the
fault: the two halves of the strip also stood 55 ps apart on either
extraction, and the stage counted most strip registers as band registers.
Run T13 fixed it (``port_skew.rst``).

The levels check read the slice's report of its first whole run, which
had failed on the record check alone (section 7), before the run with
``--record`` had written its own. The slice's second run passed, so the
next whole run of the top, started after the slice's has ended, reads a
passing slice.

9. Static IR for each slice placement
=====================================

``make ir-top`` on S8 and T12, with the slice's power from its whole run
(63.27 mW, 13 SRAMs at 3.128 mW) and the top's logic power from sign-off's
power check on T12 (33.08 mW), at 1.25 times the storm's power (515.8 mW)
with the keep-out bumps left out, gave the drops below. ``ir-top-bad``,
with four times the slice's power, failed as it must.

=============  ==========  ==========
placement      VDD         VSS
=============  ==========  ==========
``u_slice_0``  1.04%       1.17%
``u_slice_1``  1.06%       1.12%
``u_slice_2``  1.03%       1.11%
``u_slice_3``  1.03%       1.13%
``u_slice_4``  1.12%       1.09%
``u_slice_5``  1.04%       1.11%
top cells      1.11%       1.27%
=============  ==========  ==========

10. Not run
===========

The integration notes' generated tables were not rewritten from S8 and
T12.
