.. ===========================================================================
.. timing_modes.rst : scan capture, axi_aclk and sign-off time on run T10
.. ===========================================================================

==================================================================
Run T10: scan capture, the axi_aclk pin and the sign-off run time
==================================================================

1. Scan capture
===============

The shift SDC of run T10 held ``scan_en`` at 1, the functional SDC held it
at 0, and every stage of the layout was repaired with the functional SDC.
The capture data paths were still timed in shift through the scan flop's
unconditioned default arcs on D (20,847 D ends in the shift session of the
T10 sign-off run), but the scan enable itself was never timed and never
repaired. The shift SDCs of the top and the slice now hold only
``test_mode`` (the slice has none) and leave ``scan_en`` free.

``signoff run signoff/pleat_sf.toml --only slack -j 2 --out
build/so/capture`` on run T10 with the new SDCs took 2,452 s and failed on
one end in three corners:

::

    fail hold/shift/SS: -0.052364 ns (at least 0), scan_en to u_axi_regs.bresp_q[0]$_DFFE_PP_/SE; 1 of 66255 endpoints miss
    fail hold/shift/TT: -0.045395 ns (at least 0), scan_en to u_axi_regs.bresp_q[0]$_DFFE_PP_/SE; 1 of 66255 endpoints miss
    fail hold/shift/FF: -0.045013 ns (at least 0), scan_en to u_axi_regs.bresp_q[0]$_DFFE_PP_/SE; 1 of 66255 endpoints miss

The functional mode passed at every corner. The shift figures of the T10
sign-off run and of this one are given in the table below.

==================  ====================  ===========================
figure              T10 SDC, whole run    new SDC, slack check only
==================  ====================  ===========================
setup WNS, SS       +248.4 ps             +248.4 ps
hold WNS, SS        +24.8 ps (axi_aclk)   -52.4 ps (scan enable)
hold WNS, TT        +15.3 ps              -45.4 ps (scan enable)
hold WNS, FF        +4.4 ps               -45.0 ps (scan enable)
next hold end, FF   n/a                   +4.4 ps
==================  ====================  ===========================

Flat timing in the router's timer, ``make -o build/pleat_sf/final.odb ...
flat-timing THREADS=1`` with every T10 view marked old so that nothing was
built again, read the same end at -51.88 ps at SS and -45.17 ps at FF and
passed every other end. The make target fails on those two, as it must.

The port buffer of ``scan_en`` drives that SE pin directly, so its path
is 46 ps long. The hold check takes the early arrival of the reference
register (678.9 ps at SS) against the late arrival of the AXI register
(760.0 ps), with no reconvergence credit for a port path. Every other
input gets that spread padded by the hold repair, but no repair had seen
``scan_en``. The skew of the test clock path was measured with the
router's timer on the final database and SPEF at SS, and it is not the
cause. It is given in the table below.

=============================================  ==================
figure                                         value
=============================================  ==================
clock mux ``A1`` (test path)                   539.6 ps
clock mux ``B1`` (divided clock)               662.3 ps
AXI registers less port registers, functional  +106.6 ps
AXI registers less port registers, test mode   -12.2 ps
=============================================  ==================

``signoff run signoff/sf_slice.toml --only slack -j 2 --out
build/so/slice_capture`` on the slice of run T10 (run S6) took 641 s and
found the same gap in the slice. Five SE pins of
``u_sequencer.u_split_queue`` miss hold from ``scan_en``, by 31.7 ps at
SS, 23.9 ps at TT and 21.8 ps at FF, out of 48,974 endpoints.

Every hold repair of the layout is now followed by a second round with
``test_mode`` at 1 and ``scan_en`` free (Pleat-SF top floorplan and
layout, section 8.4). On the saved tree stage of run T10 the round took
test mode hold from -98.6 to +23.3 ps at SS and from -75.5 to +1.1 ps at
FF in 42 s, with functional setup and hold unchanged. The slice does the
same after each of its hold repairs. On a slice tree stage of a later
build the round took the hold with ``scan_en`` free from -48.1 to
+12.1 ps at SS and from -29.8 to +8.0 ps at FF in 3 s. That proves the
repair on one stage of each level only. The shift misses of runs T10 and
S6 stay open until a layout is built with it, and are listed as open
items.

2. The axi_aclk pin
===================

In shift the pin carries ``clk_scan`` through the clock mux, and it was
timed as a data output against the mean register arrival. Its hold then
compared the mux's bypass with the core tree, and each timer took another
arrival at the reference register, the router's the late one less the
reconvergence pessimism and sign-off's the early one. The shift SDC now
makes the pin a generated clock, as the functional SDC does, and the
timing ECO no longer adds a delay buffer ahead of it. The end has left
both the flat and the sign-off reports.

3. Sign-off run time
====================

In the whole run of run T10 the exceptions, clocks, constrained and sdc
checks reported at about 17,224 s. Their audit sessions at SS ran one
after the other, shift from 23:21 to 00:51 and func from 00:52 to 02:26.
``signoff run signoff/pleat_sf.toml --only exceptions,clocks,constrained,sdc
-j 2 --out build/so/before`` was started on run T10 with the SDCs of run
T10. Its six timing sessions took 6 to 7 min each, one at a time, and its
functional audit started at 04:53. Its stack, sampled with gdb from 05:02
on, was inside ``PathGroups::makeGroupPathEnds`` and
``VisitPathEnds::visitPathEnds`` in every sample, that is, visiting every
endpoint for one path search, and the audit wrote about 60 port rows a
minute. The audit searches from each input port on its own, before and after the
exceptions are applied, and each such search costs a visit of all the
endpoints. The figures are given in the table below, each from a session
of the router's timer on the sign-off database and SPEF of run T10 at SS,
where the same stacks were sampled.

=================================================  =================
measurement                                        result
=================================================  =================
input ports / output ports                         1,982 / 1,482
search from one input port, functional SDC         1.1 to 1.4 s
the same, port delays without reference pins       1.1 to 1.4 s
search to one output port                          under 0.05 s
200 input searches, functional, SI timed           247.5 s
100 input searches, shift SDC of run T10           117.6 s
100 input searches, new shift SDC                  119.8 s
100 input searches, functional, SI arcs disabled   215.7 s
endpoints, shift SDC of run T10 / new              45,651 / 67,806
search to all 20,766 SI pins                       1.3 s
=================================================  =================

Two searches from each of 1,982 inputs at about 1.2 s make about 79 min
of each 90-minute audit, whatever the exceptions are. The false path to
the SI pins costs one search of 1.3 s. Case analysis on ``scan_en`` turns
off only the SI arcs that are conditioned on SE, the default arcs keep all
SI pins timed, and without the false path six of them miss setup at SS by
up to 299.7 ps. The exception therefore stays, with that reason and the
existing equivalence proof written beside it. Disabling the SI arcs in
place of the false path made each search slower.

The command submits the sessions side by side, and -j gives them cores,
but it starts a session on a database only once the memory that it
expects for the database's size is free. With the 475 MB database that it
exports from run T10, it ran one session at a time on this 47 GB machine,
at -j 8 in the whole run and at -j 2 here, while the slice's run at -j 2
on its 147 MB database ran two sessions together. Of the top database's
1,702,787
instances, 1,597,643 are filler cells. Without them the database is
180 MB, which would let the two audits start together. The kit's plain
fillers are one and two sites wide, and the decap cells, which are wider,
carry M1 of their own, so a fill with fewer cells needs a wider filler
drawn from the kit's and a new finish stage and GDS. That was not done,
and the run time is not cut.

4. Not run or still open
========================

- The before run of the four checks was stopped at 05:04 in its
  functional audit. At the rate of its first ten minutes (about 60 port
  rows a minute, for 3,208 rows in each of two passes) that audit would
  have run to about 06:45, and the shift audit after it. No after run was
  made, since nothing that cuts the time was changed. The proposed cut is
  a fill with fewer, wider cells, which needs a new finish stage, GDS, drc
  and lvs.
- The shift capture misses wait for a layout built with the test mode
  hold repair. The repair was tried on the tree stage alone.
- Only the slack check was run with the new SDCs. The clocks, sdc,
  constrained and exceptions checks, which judge the new ``axi_aclk``
  clock of the shift mode and its new clock entry, were not, and neither
  was ``make flat-timing-bad``.
- The capture cycle adds the scan enable's SE ends to the shift mode,
  which made each search 2% slower. The crossings check, which had not
  searched the shift mode, was not run with the new SDC.
