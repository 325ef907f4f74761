.. ===========================================================================
.. top_eco.rst : run T5, timing ECO on the routed top
.. ===========================================================================

====================================
Run T5: timing ECO on the routed top
====================================

1. Result
=========

Run T5 adds a second ECO stage (``flow/top/eco_timing.tcl``) behind the
strip clock ECO of run T4 and takes the top through it to new final views.
The stage works on the routed database of run T4 and its extracted wires,
with SS and FF loaded as separate corners, and routes only the nets that
it changes. Detailed routing ended with no router violation. The final
figures come from ``make final-top`` (``report.tcl``, one corner a session
on ``final.spef``), and the sign-off figures from
``signoff run signoff/pleat_sf.toml --only slack,electrical -j 4``.

The results before and after are given in the table below.

==============================  ====================  ====================
figure                          run T4                run T5
==============================  ====================  ====================
setup WNS / TNS, SS             -57.2 / -2,169 ps     -0.55 / -0.69 ps
setup endpoints failing, SS     169                   2
hold WNS, SS                    +25.4 ps              +30.3 ps
setup WNS, FF                   +124.8 ps             +129.4 ps
hold WNS, FF                    -11.4 ps              +5.0 ps
hold endpoints failing, FF      32                    0
cells                           100,338               100,623
hold buffers                    17,981                18,260
SLVT share of cells             10.2%                 10.2%
router violations               0                     0
sign-off setup, SS, functional  -56.1 ps (146)        -6.3 ps (5)
sign-off hold, FF, functional   -5.8 ps (12)          +5.1 ps
sign-off hold, FF, shift        -5.1 ps (10)          -0.8 ps (1)
sign-off slews over 320 ps      2                     2
==============================  ====================  ====================

The two setup misses at SS are result port controls behind ``mc_ready``
(``result_ports[3]`` ``write_index[0]`` at -0.55 ps and ``result_ports[2]``
``count[0]`` at -0.14 ps). The stage's own session, with both corners
loaded, reads no endpoint below 0.0 ps. Five scan lockup latches stand
at 0.0 ps at SS, because they borrow up to 9.5 ps in the functional mode.

2. Causes and fixes
===================

2.1 Slice 4 launch
------------------

The BI buffer of slice 4 and the host BISnp registers behind the BI
crossbar take the valid and data outputs of slice 4. The slice is clocked
at 601 ps at SS and has 486 ps from its clock pin to ``bisnp_valid``. The
outputs cross the north row on M7, pass six repeaters to the middle of the
band and end at clock gates (``ICGx8DC``) with 86 ps of setup time. The
worst gate enable missed by 32.4 ps. Slice 4 is clocked behind three
``BUFx4`` delay buffers that line it up with the port registers, while its
inputs had 118 ps of setup slack at SS and its outputs 20.5 ps of hold at
FF. One buffer of the chain (32.0 ps at SS, 16.7 ps at FF) was taken out,
which took the setup TNS at SS from -1,953 ps to -1,470 ps. Slices 0 and 2
kept their chains, since their outputs met setup.

2.2 Hold buffers on late paths
------------------------------

The worst host BISnp path ran from ``host_bisnp_ready[11]`` to
``host_ports[11].u_port.host_bisnp_data[24]`` through six hold buffers,
about 225 ps at SS. The hold repairs of the clock tree and of the strip
clock ECO had worked on estimated wires, and on the extracted wires more
than half of the hold buffers on late paths had over 22 ps of hold at FF to
spare. Every hold buffer on a path within 10 ps of setup at SS was taken
out where its hold at FF had more than 22 ps, one at a time with the slack
timed again. This removed 309 of 550 buffers and took the setup WNS at SS
from -55.0 ps to -19.2 ps.

2.3 Clock gate setup
--------------------

The DC clock gates take about 107 ps of setup time in RVT, 77 ps in LVT and
60 to 72 ps in SLVT at SS. Every gate whose enable had less than 30 ps of
setup at SS moved to the SLVT cell of its size, 24 gates in all, among them
the three BI buffer gates of slice 4 and their six copies. This took the
WNS to -5.7 ps. The setup repair then resized 33 cells.

2.4 Slice runs
--------------

The two slews over the limit were on slice outputs that cross the other row
on M7 (``u_slice_5/result_data[25]`` down to the strip and
``u_slice_2/bisnp_data[40]`` up to the band). Each drives 46 fF against the
40 fF that the slice outputs are sized for, and 86% of it is coupling to
the neighbouring tracks. The sign-off extraction lumps the M7 run into one
segment. It read their slews at 328 and 321 ps, against 233 and 229 ps on
the flow's extraction, and the delay of the ``bisnp_valid`` run of slice 4
at 86 ps against 72 ps. The 62 slice runs over 30 fF took twice the M7
spacing and were routed again. The two worst came down to 22.5 and 25.5 fF,
and their slews on the flow's extraction to 118 and 134 ps.

2.5 Result port controls
------------------------

The strip registers are clocked over the wide M7 runs, whose delay hardly
changes between corners. Against the port register that the SDC budgets
count from, they arrive 70 ps early at SS and 100 ps late at FF, so the
result port controls behind ``mc_ready`` are short of hold at FF and of
setup at SS on the same paths. The strip clock ECO repaired hold on global
route estimates, which read about 20 ps better than the extracted wires.
This stage repairs hold at FF on the extracted wires with a margin of
4 ps, which took 588 buffers and 108 resized cells.

3. Stage figures
================

The stage times both corners after each step. Its figures are given in the
table below.

===========================  ==================  ==================
step                         setup WNS / TNS SS  hold WNS FF
===========================  ==================  ==================
start, strip clock ECO       -55.0 / -1,953 ps   -10.1 ps
slice 4 one buffer earlier   -55.0 / -1,470 ps   -10.1 ps
hold buffers taken out       -19.2 / -27 ps      -10.1 ps
clock gates in SLVT          -5.7 / -8 ps        -10.1 ps
repair, global routes        0.0 / 0 ps          +5.1 ps
routed and extracted         0.0 / 0 ps          +5.1 ps
===========================  ==================  ==================

The stage log gave the lines below.

.. code-block:: text

   eco: u_slice_4 outputs setup -32.4 ps, inputs setup 118.1 ps, outputs hold ff 20.5 ps, step 32.0 / 16.7 ps
   eco: slices clocked one delay buffer earlier: u_slice_4
   eco: 309 of 550 hold buffers on late paths taken out
   eco: 24 clock gates moved to SLVT
   eco: 62 slice runs over 30.0 fF get the wide spacing
   eco: wires taken off 380 changed nets
   eco: 0 router violations
   slack ss: setup wns -0.0 ps, tns 0.0 ps, hold wns 30.3 ps, tns 0.0 ps
   slack ff: setup wns 129.4 ps, tns 0.0 ps, hold wns 5.1 ps, tns 0.0 ps

The worst slack of the groups that missed in run T4 is given in the table
below, from the final reports at one corner a session. The figure in
brackets is the count of failing endpoints.

==========================================  ==================  ==================
group                                       run T4              run T5
==========================================  ==================  ==================
host BISnp data and valid registers, SS     -57.2 ps (101)      +4.4 ps
BI buffer registers, SS                     -14.5 ps (47)       +18.7 ps
BI buffer and host BISnp gate enables, SS   -32.4 ps (17)       +14.7 ps
dedup commit gate copies, SS                -21.4 ps (2)        +1.1 ps
request crossbar, SS                        -2.4 ps (2)         +9.6 ps
result port registers, setup at SS          met                 -0.5 ps (2)
result port registers, hold at FF           -11.4 ps (32)       +5.0 ps
==========================================  ==================  ==================

4. Trials
=========

Three settings of the stage were run to the final views. The first took
out only hold buffers with more than 30 ps of hold at FF, and the second
moved only gates with less than 10 ps to SLVT and spaced only runs over
38 fF. The sign-off slack check of the second found five copies of the
slice 4 BI buffer gates 12 to 15 ps short at SS, where the flow read +12 ps.
Its run was stopped after the functional SS session, with the slews
passing there, so that the third could be judged. The results are given in
the table below.

=========================  ===========  =============  ==================  ==================
trial                      hold spare   gates, runs    final setup, SS     sign-off setup, SS
=========================  ===========  =============  ==================  ==================
first                      30 ps        10 ps, 38 fF   -1.50 ps (2)        not run
second                     22 ps        10 ps, 38 fF   +0.78 ps            -15.0 ps (5)
as kept                    22 ps        30 ps, 30 fF   -0.55 ps (2)        -6.3 ps (5)
=========================  ===========  =============  ==================  ==================

The setup repair of every trial stopped at +1.8 ps on the global routes,
short of the 10 ps that it aims at, because it goes by the worst endpoint
and the lockup latches stay at 0 ps while they borrow.

5. Sign-off
===========

The slack and electrical groups of the sign-off command were run on the
final views of run T5 with
``signoff run signoff/pleat_sf.toml --only slack,electrical -j 4 --out
build/signoff/eco.se2``. Its functional session at SS found the five
setup misses in the table below.

=============================================================  ==========
endpoint                                                       slack, SS
=============================================================  ==========
``u_bi_crossbar.buffers[4].u_buffer.entries[1].u_gate.u_icg``  -6.3 ps
``u_bi_crossbar.buffers[4].u_buffer.entries[2].u_gate.u_icg``  -6.2 ps
``clone_7_u_dedup_port_u_commit_gate_u_icg``                   -5.2 ps
``result_ports[3].u_port.u_buffer.write_index[0]``             -4.2 ps
``result_ports[2].u_port.u_buffer.count[0]``                   -4.0 ps
=============================================================  ==========

The flow's final report reads the two gate enables of slice 4 at +15.0
and +14.7 ps, the dedup commit gate copy at +1.1 ps and the result port
controls at -0.5 and -0.1 ps. The gates of slice 4 differ most, because
the sign-off extraction reads the M7 runs of the slice 4 clock and of
``bisnp_valid`` slower (by 17 and 14 ps in the second trial). Hold at SS
has +30.1 ps. The two slews of run T4 now pass, but two other
``bisnp_data`` runs of slice 4 exceed the limit, as the lines below show.

.. code-block:: text

   Pin                                        Limit        Slew       Slack
   south_out16371/A                        0.320000    0.330368   -0.010368 (VIOLATED)
   south_out16369/A                        0.320000    0.324004   -0.004004 (VIOLATED)

Neither net took the wide spacing, since each had 24.5 fF before the stage.
Both were routed again beside the spaced runs and came out at 45.9 fF, so
the spacing must be judged again on the routed result and a second round
given to any run that crosses 30 fF. That round is not in the stage yet.

The functional session at FF has +5.1 ps of hold and +123.0 ps of setup,
and its slews pass (276 ps at ``south_out16371/A``).

The shift session at FF has +348.7 ps of setup and one hold miss, the
forwarded clock port ``axi_aclk`` at -0.8 ps, which this stage does not
touch. The next worst shift hold end has +5.1 ps. The shift session at SS
had not reported after 35 minutes, and the verdicts of the two checks
were not awaited. By the functional SS figures both will fail.

6. Not run
==========

The flow timed only the functional mode, and the shift mode only the
sign-off slack check. Flat timing across the levels, DRC, LVS, the
sign-off command's other groups and equivalence of the routed top were
not run on T5. The picture ``final.png`` was drawn but not looked at.
