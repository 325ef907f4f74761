.. ===========================================================================
.. slice_first_place.rst : run S1, first full-size slice placement
.. ===========================================================================

======================================
Run S1: first full-size slice placement
======================================

1. Result
=========

The slice RTL of commit 2b77209 was synthesized at full size (12 ways) and
placed on its designed floorplan. Synthesis gave 57,757 cells, 15,376 of
them registers, and 18,930 um2 of area including the 13 SRAMs. The core was
sized at 64% from that area, counting each plain flop at its scan flop's
size, which gave 192.078 x 166.320 um.

============================  =============
figure                        S1
============================  =============
cells at synthesis            57,757
utilization after placement   65.2%
setup WNS / TNS (ps)          0 / 0
worst setup path (ps)         +21.0
hold (ps)                     +13.2
shift setup / hold (ps)       +1,829.5 / +13.2
SLVT share                    8.4%
============================  =============

2. What it decided
==================

The 12-way slice is about 10,000 cells over the estimate of 48,000. Most of the
difference is one inverter for each of about 15,200 flops, because the
kit's plain and scan flops have only an inverted output, and 2,800 more
flops than the estimate counted. Lowering the way count to about 8 would bring
the cell count near 48,000 but would leave 54 SRAMs instead of the 78 that
the specification requires, so the way count stays at 12. The locked
planned size of the slice (96,000 cells) is met with room.

The tightest paths were the slice's reset to its gated outputs and the
write-buffer drain through the SEC-DED encoder to an SRAM's write data,
about 11 gate levels.

3. Not checked
==============

Clocks were ideal and wires estimated. Hold at the fast corner, routing and
the sign-off command were not run on S1.
