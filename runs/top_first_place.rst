.. ===========================================================================
.. top_first_place.rst : runs T1 and T2, top placement
.. ===========================================================================

============================
Runs T1 and T2: top placement
============================

1. Cause
========

Run T1 placed a trial netlist of the top (commit 35b75b8's RTL with a port
stub of the slice) on the designed floorplan, with the slices' slow timing
view. It missed setup by far. The worst paths were these.

==========================================  ===============================================
path                                        cause
==========================================  ===============================================
synchronized reset to ``mc_valid``          one synchronizer at the band's west end, about
                                            600 um from the south-edge ports
synchronized reset to each slice's          arrival of 436 to 574 ps against 310 ps
``rst_n``
BI crossbar credit                          the ready of all 16 hosts gathered in one cycle
AXI read data                               the reset through the slices' status outputs
request grant to queue pop                  credit flag, arbiter and head pop in one cycle
==========================================  ===============================================

2. Fix
======

Each port group and each slice got its own reset synchronizer, fed from
``rst_core_n``, placed by the placer beside the logic it forces. The BISnp
takes are registered before the 16-host reduction, the slices' status
levels are registered in the core clock before the AXI read mux, and the
crossbar's pops and credit flags come from registers. A BIST start is now
refused at the top after any port transfer. Run T2 placed the real netlist
of commit b6f75ad.

==========================  ===========  ==========
figure                      T1           T2
==========================  ===========  ==========
cells at synthesis          61,601       60,119
setup WNS (ps)              -460.6       +12.5
setup TNS (ps)              -55,371      0
hold (ps, not repaired)     -6.7         -7.1
pins over 320 ps slew       857          394
SLVT share of placed cells  n/a          7.4%
==========================  ===========  ==========

3. Open
=======

Of the 394 slew misses, 359 are the slices' own output buffers driving the
175 um run of M7 from a south-row slice up to the band, where the top can
place no buffer. The slice's outputs must be sized for about 50 fF. A slice
run with that load (not committed) placed the inputs' hold buffers so that
setup then missed by 7.5 ps on five input registers, so the load stays at
4 fF until the input paths are reworked. Hold, the clock tree, routing and
the shift mode of the top were not run.

4. Slice reset exception
========================

The false path from the slices' reset synchronizers through the slice
outputs rests on ``ready`` being low in the first cycle after ``rst_n`` is
released. The slice's assertion ``ready_low_after_release`` checks this in
every testbench run. It was seen to fail (``Assertion failed in
pleat_sf_tb.dut.u_slice_0.ready_low_after_release``, test=smoke) on a copy
of the slice whose reset sets ``ready``, and it passes on the design.
