.. ===========================================================================
.. birsp_layout.rst : run T17, the top with two BIRsps a cycle per lane
.. ===========================================================================

=====================================================
Run T17: the top with two BIRsps a cycle per lane
=====================================================

1. Result
=========

Run T17 is the top of commit d35e058, whose response lanes take two BIRsps
a cycle and whose host ports pass a BIRsp for a busy slice once, laid out
by make at eight threads from a clean build of the top with the flow of
commit 185761b and the slice of run S9. Its final DEF has md5 7a9d0ba0 and
its GDS md5 554c8d06. Every stage before the run ECO gave the same DEF at
six and at eight threads (the final ECO's DEF has md5 0fa47f52 in both).

The table below compares it with run T16, the top of the RTL before the
change. Figures are the router's final reports on the extraction of the
final DEF unless sign-off is named.

==============================  ==========================  ==========================
item                            run T16                     run T17
==============================  ==========================  ==========================
synthesized cells               76,474                      79,170
cells after the run ECO         124,423                     122,627
clock tree stage, setup at SS   -220.6 ps                   -308.4 ps
setup WNS at SS, final          0.0 ps                      0.0 ps
hold WNS at SS / FF, final      +15.8 / +5.5 ps             +25.1 / +5.5 ps
global route                    no gcell over capacity      no gcell over capacity
                                                            after two retries
router violations               0                           0
storm lookups per cycle         4.712                       5.094
==============================  ==========================  ==========================

2. Causes and fixes
===================

Global route. The first global route of the new netlist left two slice 0
output runs over capacity on M6 over ``u_slice_1``, where the slice leaves
M6 no room, and the one retry that the route stage made moved the overflow
to four other runs of the same M7 column (slice 0's ``commit_data`` and
``bisnp_data`` outputs at x = 85 to 114 um). Seven more scan enable and
scan chain feeds from the band cross both rows in that column than in run
T16 (29 against 22 west of x = 196 um), so the column has fewer free M7
tracks. The stage now routes again, with the runs over capacity at the
normal spacing, up to four times while runs stay over capacity. The
second retry was clean. Six of the 666 slice runs lost their wide spacing.

Run ECO. The run ECO stopped on a run (``net23290``) that the closing ECO
had given a driver of its own and marked dont-touch, because its landing
buffer could not be inserted on a dont-touch net. The stage now releases
the net before it moves the run to its lane.

Slew. Sign-off's electrical check on the first complete build (run T17a,
the same netlist at six threads with lanes 0.20 um clear) found one pin
over the limit at every corner: ``rebuffer21191/A`` at 347.5 ps against
320 ps, the band end of a scan enable feed from the result strip. Its lane
at x = 86.48 um lay 0.384 um from a slice run, and the global router,
which found no room for the feed's three times spacing in that column,
sent it 37 um west over slice 1 on M6 in the row channel and back in the
band. A lane now needs 0.40 um to the next signal wire. The twelve runs
then take lanes up to 47 um from their drivers, each lane stays straight,
and the worst slew on the extraction of the stage's DEF is 305.3 ps at
``lane_end52038/A``.

3. Sign-off
===========

Section to be completed with the sign-off runs of run T17.
