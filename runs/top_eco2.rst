.. ===========================================================================
.. top_eco2.rst : run T6, second round of the top's timing ECO
.. ===========================================================================

==============================================
Run T6: second round of the top's timing ECO
==============================================

1. Result
=========

Run T6 is the top of run T5 with a longer timing ECO stage
(``flow/top/eco_timing.tcl``), built at commit 35ab4a3 with eight threads.
Every stage up to the routed and ECO database of run T4 is the same as in
run T5, because nothing ahead of the timing ECO changed. Detailed routing
ended with no router violation after both of its rounds. The router's
figures come from ``make final-top`` (one corner a session on
``final.spef``), and the sign-off figures from the whole run in section 4.

The results before and after are given in the table below.

===============================  ====================  ====================
figure                           run T5                run T6
===============================  ====================  ====================
setup WNS, SS, router            -0.55 ps (2)          0.00 ps (latches)
worst register or gate, SS       -0.55 ps              +1.57 ps
hold WNS, SS / FF, router        +30.3 / +5.0 ps       +30.4 / +4.9 ps
setup WNS, FF, router            +129.4 ps             +129.5 ps
cells                            100,623               100,671
SLVT share of cells              10.2%                 10.2%
lockup latches                   57                    49
router violations                0                     0
===============================  ====================  ====================

The latches at 0.0 ps are six scan lockup latches that borrow in the
functional mode. The worst register or clock gate is the dedup commit gate
copy ``clone_7_u_dedup_port_u_commit_gate_u_icg``, and the next endpoints
have 8.4 ps and more.

2. Causes and fixes
===================

2.1 Chain ends
--------------

The whole run of run T4 read output setup in shift at SS of -298.7 ps at
every ``scan_out`` port, from ``scan_lockup_0_7/Q`` and its seven peers.
Stitching puts a lockup latch after the last slice of each chain, like the
one between two slices. That latch opens on the falling edge, so the port
is launched half a cycle late against its 4.0 ns budget, and the port leads
to the tester and not to another clock tree. The ECO now finds the latch
behind the port buffers of each ``scan_out`` port, joins its loads to the
slice pin and removes it. It stops if it does not find exactly one such
latch a port. The stitching script stays as it was, so that the stages
before the ECO rebuild the database of run T5 unchanged.

2.2 Forwarded clock in shift
----------------------------

In shift mode the test mux passes ``clk`` to ``axi_aclk``, which the shift
SDC times as data against the mean register arrival. Run T5's sign-off
session at FF read its hold at -0.8 ps. The flow times only the
functional mode at the top, so the ECO places one ``BUFx2`` ahead of the
port's driver (about 10 ps at FF). The functional mode times the AXI ports
against ``clk_axi`` and not against this pin.

2.3 Long slice runs
-------------------

The sign-off extraction of run T5 read the M7 runs from slice 4 across the
north row up to 17 ps later than the router's, and the worst gate enable
behind them missed by 6.3 ps where the router read +15.0 ps. Doubling the
late wire delay of one such run (``net16407``, 25 fF, 26 ps) moved the slack
of that gate by 25 ps, so a factor of 1.8 comes near the 21 ps that the two
extractions differ by there. The ECO therefore times every
slice output run over 20 fF (679 runs) with its late wire delay scaled by
1.8 while it repairs, and lifts the scaling before its reports. After the
first detailed route, 11 runs that had been routed again beside the spaced
ones had grown past 30 fF. They now get the wide M7 spacing too and are
routed once more.

2.4 Hold buffers and routed repair
----------------------------------

The hold buffers that lie on paths still short of setup after the setup
repair are now looked at a second time and taken out where FF hold has
22 ps to spare. The stage then ends with the router's own repair on
extracted wires (``tools/layout_hooks.tcl``), which repairs, routes and
extracts in rounds and takes back a round that loses. It kept its first
round, which took setup at SS from -0.58 to 0.0 ps, and took back two
more. Its target of 12 ps over setup was not reached on three endpoints.

3. Flat timing
==============

``make flat-timing`` on the final netlists and SPEF of run T6 and the
slice gave the figures in the table below.

===========  ==============================  ==============================
mode         SS                              FF
===========  ==============================  ==============================
functional   setup -22.8 ps (219), hold +23.8  setup +128.6, hold +5.3 ps
shift        setup +241.2, hold -41.1 ps (1)   setup +490.8, hold -30.8 ps (1)
===========  ==============================  ==============================

Every setup miss in the functional mode is a port path of the dedup
interface, and the hold miss in shift is ``axi_aclk``. These are port
budgets, which the SDC counts from the mean clock arrival at the registers.
Read flat, that mean takes in the 95,000 slice registers and lies 24 ps
later at SS than in the top's own view, where the slices are blocks
(``u_slice_1/.../slot_set[0]`` at 793.1 ps is the reference pin of
``dedup_commit_ready`` against 768.7 ps in the router's report). The
paths through the slice pins pass in every case (slice inputs +100.3 ps
setup and +24.8 ps hold, slice outputs 0.0 ps setup through the borrowing
latches and +6.0 ps hold). Flat timing stays a listed miss.

4. Whole sign-off run
=====================

``signoff run signoff/pleat_sf.toml -j 8 --record`` was started on run T6
from a clean clone, with the slice's passing whole run beside it. The
checks that had reported after 1 h 34 min are below. Routing, clocks, sdc,
constrained, exceptions, levels, goals and record had not reported then,
so the run has no verdict here.

.. code-block:: text

   PASS  lock, size, structure, design, bench, coverage, crossings, gatesim
   PASS  mutants, placement, grid, macros, power, parasitics, corners, lvs
   PASS  ir, drc
   OPEN  equiv        5 of 6 items passed (macros: scan links, tool row)
   OPEN  rtl          4 of 6 items passed (macros, 9 undecided registers)
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst south_out16360/A 0.3309 ns
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.006304 ns, u_slice_4/bisnp_valid to
         u_bi_crossbar.buffers[4].u_buffer.entries[2].u_gate.u_icg/ENA;
         4 of 23292 endpoints miss, by 0.02065 ns in all

The shift-mode output setup at ``scan_out`` and the shift hold at
``axi_aclk`` now pass. Every remaining miss is listed in ``signoff/pending``.
