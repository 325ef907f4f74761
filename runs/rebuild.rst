.. ===========================================================================
.. rebuild.rst : both levels rebuilt from the RTL after the freeze
.. ===========================================================================

==================================================
Runs S7 and T11: both levels from the changed RTL
==================================================

1. Result
=========

The RTL changes after the freeze (Pleat-SF specification, section 16) were
laid out on the frozen outlines through every stage of both levels,
ECO stages included. Both reached GDS with no router
violation. The slice (run S7, GDS md5 4e6cbb5e) misses setup by 0.55 ps
at SS on one input and is placed at 68% of its core, over the 64% within
3 points that the layout check allows. The top (run T11, GDS md5
667627aa) misses setup by 28.3 ps at SS on the enables of the dedup
commit's clock gate copies. Hold passes at both levels in the router's
reports. Neither level has had a whole sign-off run, so neither is signed
off. The figures below are the router's, from the extraction of each
routed DEF, at commit 20e540f with the pending rows of the landing.

==================================  ===============  ===============  ===============
figure                              S6 / T10         S7               T11
==================================  ===============  ===============  ===============
setup, SS functional                +3.2 / 0.0 ps    -0.55 ps         -28.3 ps
setup TNS, SS functional            0 / 0            -0.6 ps          -196 ps
hold, SS / FF functional            +16.6 / +4.4 ps  +16.6 / +8.3 ps  +21.5 / +4.4 ps
router violations                   0                0                0
cells at synthesis                  57,733 / 60,114  see spec s. 14   see spec s. 14
slice floorplan utilization         64.0%            67.0%            n/a
slice placed utilization            65.3%            68.4%            n/a
top cells as placed                 99,738           n/a              118,269
==================================  ===============  ===============  ===============

The slice's miss runs from the input ``inject_double`` to ``double_input``,
inside the 147 ps that the input budget leaves. The top's misses run from
``dedup_commit_ready``, whose budget is 500 ps from the register that the
port budgets count from, through 222 ps of logic to the enables of the
commit gate and its copies, which the tree clocks 137 ps ahead of that
register. The timing ECO stage already gives such gates their SLVT cell,
which has the shortest setup (the gates in the report are SLVT), and
the larger top of run T11 still leaves them 28 ps short. Taking the gate
copies' clocks later, or letting the commit register's load enable take
the ready in place of the gate, was not tried. Each miss is listed in ``signoff/pending``.

The top has 118,269 cells as routed against 99,738 in run T10, mostly
from the read queue of each host port (Pleat-SF specification, section 8)
and the buffers and hold cells that it brings.

2. Trials on the way
====================

Three trial layouts of intermediate RTL decided the flow changes below.
None of them was kept, and none was signed off.

The first trial laid out the storm changes with a read offer for each
slice in every host port. Each host then drove six offer buses across the
band, the band's middle cut rose from 64% to 86% of the M4 tracks against
the 60% it was sized for, placement missed by 80.5 ps on stage 2 (from
``host_ports[2].u_port.u_read_queue.head_valid[5]`` to
``u_request_crossbar.lanes[5].u_lane.req_data[19]``), and detailed routing
stayed between 139 and 145 violations for three passes, so it was stopped.
The read queue now has one offer register (review finding B8).

The second trial placed the slice pins afresh for the changed netlist.
Two south row outputs then came under M7 tracks that other runs already
took, and the top's global route stopped with four gcells over capacity
above the north row (``u_slice_2/scan_out[4]``, ``u_slice_4/bisnp_data[65]``).
The 409 signal pins are now frozen at their places of run S6
(``flow/slice/pins.txt``).

The slice trials with the held read results of review finding B6 missed
setup on the output registers by up to 15.2 ps at SS, from the registers
at the far leaves of the tree (about 40 ps after the mean arrival at the
port registers) through an output buffer sized for less than the 40 fF
load. Output buffers that start at BUFx12f brought every output to +0.5 ps
or better when the output registers were also moved one tree level
earlier, but that move pulled the mean arrival that the input budgets
count from, and the input hold repair then took 19.7 ps of the inputs'
setup. The move was taken out and the strong output buffers stayed.

======================================  ==========  ==========  =========
slice trial                             outputs     inputs      worst
======================================  ==========  ==========  =========
B6 RTL, flow of run S6                  -15.2 ps    met         -15.2 ps
BUFx12f outputs, registers moved        +0.5 ps     -19.7 ps    -19.7 ps
BUFx12f outputs alone                   -12.9 ps    met         -12.9 ps
======================================  ==========  ==========  =========

The first top trial after the router's last call left 3 markers in the
timing ECO stage. The router now calls detailed routing again on its own
wires while markers are left and their count falls.

3. Sign-off checks run
======================

``signoff run signoff/pleat_sf.toml --only slack,electrical -j 6`` and
``signoff run signoff/sf_slice.toml --only slack,electrical -j 3`` were run
on runs T11 and S7. Their verdict lines and misses follow. The pending rows
that listed the shift mode's hold misses of runs T10 and S6 had nothing
left under them and were removed, so the test mode hold repair closed the
capture timing at both levels.

.. code-block:: text

   FAIL  slack        41 of 43 items passed, 429 s
         fail setup/func/SS: -0.028379 ns (at least 0), dedup_commit_ready to
              clone_6_u_dedup_port_u_commit_gate_u_icg/ENA; 21 of 26920 endpoints miss
   FAIL  electrical   7 of 13 items passed, 428 s
         fail slew/func/SS: 3 pins over; worst clkbuf_8_2_0_clk/A 0.3596 ns (at most 0.32)
   figures: period_ns=0.909 setup_slack_ns=-0.028379 hold_slack_ns=0.004074

   FAIL  slack        35 of 37 items passed, 416 s
         fail setup/func/SS: -0.003832 ns (at least 0), inject_double to double_input$_SDFF_PP0_/D;
              1 of 34937 endpoints miss
   PASS  electrical   13 of 13 items passed, 415 s
   figures: period_ns=0.909 setup_slack_ns=-0.003832 hold_slack_ns=0.008384

The rest of the continuous integration's targets were run on the same
build at commit 20e540f with these pending rows and passed: the sign-off
command's lock, design, bench, coverage and mutant groups at both levels,
the early checks, the layout, SLVT and slack checks (the misses above
standing open), the scan, reset and BIST simulations, the equivalence
proofs and the hand-off views with their bad inputs. ``make flat-timing``
on T11 and S7 passes every end in both modes at SS and FF (hold +20.0 ps
at SS and +4.4 ps at FF) but the same dedup commit gate enables at SS in
the functional mode (-28.3 ps), so the shift mode misses of run T10 at
``axi_aclk`` and the scan enable are gone. The whole sign-off runs, IR,
power, DRC and LVS were not run on these layouts.
