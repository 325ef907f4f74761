.. ===========================================================================
.. storm.rst : storm throughput, review finding B8
.. ===========================================================================

=====================================
Storm throughput: review finding B8
=====================================

1. Cause
========

The testbench's ``test=workload`` measured 4.614 lookups a cycle in the
copy-on-write storm against the goal of 5.0. Probes bound into the slices
from outside the RTL split the slice cycles of the storm window into four
classes: a lookup was issued, a candidate waited for BI entries or BISnp
queue room, no candidate was present (empty), or a candidate waited for a
write-buffer drain.

Three causes were found. The BISnp credit loop took 7 cycles, so 4 credits
carried at most 4 BISnps in 7 cycles, and the BISnp queue then held reads
and walks at the intake. The host port's single BIRsp register had a
registered ready and passed one BIRsp in two cycles, so split answers
arrived after the next walk had started, took two-cycle read-modify-writes
of their acknowledgment row and kept BI entries waiting. Each host read
queue was one FIFO, and a head for a slice without a read credit, or one
that was masked or lost arbitration, left other slices empty although the
queue held reads for them.

2. Fix
======

Four changes were made, each in its own commit.

* The host port has two BIRsp input registers, written in turn, with ready
  low only while both are full. The pins drive the registers' inputs alone
  and the read mux is on the crossbar side.
* A BISnp credit may be spent in the cycle after it reaches the slice's
  credit input register, which takes the loop to 6 cycles, and
  ``BISNP_CREDITS`` is 6 (specification section 7.4).
* The next walk waits while the split walked before it owes more than 8
  answers, for at most 63 cycles. The other three changes without the hold
  gave 4.628 on average over 24 seeds, because walks then outran the
  answers and more of them took read-modify-writes.
* The host read queue offers each slice its oldest read, with the slice
  kept from the enqueue and the offer registered. The crossbar masks and
  pops each host and slice apart.

Finding B9 was left open. At seeds 1 to 3 no read is parked in the storm
window and no slice holds a committed slot while a split waits, so the park
queue's hold costs the storm nothing.

3. Results
==========

The storm figures below come from the testbench built as the sign-off
command builds it (Verilator), with ``+test=workload +seed=N`` for seeds 1
to 24. Seed 1 is the testbench's own. The two middle rows were measured on
an earlier form of the BIRsp registers with the same behaviour.

====================  ======  ======  ======  ======
RTL                   seed 1  min     mean    max
====================  ======  ======  ======  ======
base (bf3eb89)        4.614   4.487   4.747   4.942
BIRsp, credit, hold   4.999   4.922   5.010   5.145
and 6 credits         5.139   4.920   5.043   5.139
and read queue        5.197   5.085   5.176   5.247
====================  ======  ======  ======  ======

The shares of slice cycles in the storm window at seed 1 are listed below,
with the free BI entries of a slice, out of 16, over the same cycles.

=========================  ===========  ===========
item                       bf3eb89      a103c94
=========================  ===========  ===========
storm window (cycles)      857          811
lookup                     76.7%        86.7%
wait on BI resources       11.2%        0.1%
empty                      7.9%         2.4%
drain                      4.2%         10.8%
free BI entries, mean      9.0          11.8
free BI entries, minimum   0            2
at most 8 BI entries free  44.8%        6.9%
lookups_per_cycle          5.984        5.984
max_latency_cycles         11           11
oneway_lookups_per_cycle   0.670        0.670
=========================  ===========  ===========

At seeds 2 and 3 the base looked up in 79.1% and 77.3% of the slice cycles
and waited in 8.7% and 12.0%, and the fixed RTL looked up in 86.1% and
86.3% and waited in 0.3% and 0.5%. Drains rose with the lookups, because
the entries that lookups add to the write buffers need drain cycles
(specification section 6.2).

A variant that offers only two reads of each host (the oldest, and the
oldest for another slice) gave 5.132 at seed 1 and 5.058 to 5.260 (mean
5.160) over the 24 seeds, with about half the added cells of the host
ports and the crossbar. It was not kept because it leaves less margin.

4. Synthesis
============

Every changed unit was synthesized alone at SS, with inputs and outputs at
0 ps and the host pins at the top's 364 ps budget for the host port. The
top was synthesized with the project's script and constraints, each slice
a black box.

==========================  ==============  ==============  =======================================
unit                        cells before    cells after     worst path before / after (slack, ps)
==========================  ==============  ==============  =======================================
psf_host_port               1,928           3,318           +11.2 (BISnp skid) / -0.8
                                                            (``request_q`` to read queue offer)
psf_request_crossbar        9,166           9,515           -8.4 / +29.5 (lane credits)
psf_bi_crossbar             10,725          13,088          -8.5 (buffer pending) / -20.1
                                                            (buffer offer)
sf_bi_queue                 6,185           6,214           +6.9 / +17.0
sf_sequencer                13,855          13,899          +21.9 / +23.2
top (slices as boxes)       60,120          85,798          -139.7 / -97.1 (buffer offer)
==========================  ==============  ==============  =======================================

The top's own cell area grows from 10,287 to 13,962 um2, most of it in the
six per-slice read muxes of each host port. The slice's units add 73 cells
and 13 um2 to its 19,063 um2 of cells. The path from ``host_birsp_valid``
takes 112 ps inside the port before and 202 ps after at the 364 ps budget.
With the pin budget raised to 760 ps it takes 57 ps before and 67 ps after,
so the synthesis can keep it short. ``host_birsp_data`` goes straight to a
register in both.

5. Tests
========

``signoff run signoff/pleat_sf.toml --only lock,design,bench -j 2`` on
a103c94 passed lock and design and failed bench with 14 of 15 items.
``test=random,seed=1`` failed at cycle 7,094 with "no allowed set of BISnps
arrived for an undecided walk order", the known failure of
``test=random``, which passes on the base at that seed. The storm figure
there was 5.197 and the latency 11 cycles. The same run on c540bb9, and
the slice's own configuration (``signoff/sf_slice.toml``, same groups) on
c1aa561, with the same RTL, gave the same result.

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 159 s
   fail run/test=random,seed=1: BENCH FAIL: cycle 7094: no allowed set of BISnps arrived for an undecided walk order (group 0)

Over seeds 1 to 20 of ``test=random`` the base fails on 3, 5, 6, 10, 12,
15 and 19 and the fixed RTL on 1, 3, 8, 9, 11, 17, 18 and 19, all with the
same message between cycles 7,068 and 7,229. The failing seeds differ
because the fix moves the timing of the traffic. Over seeds 1 to 50 the
base fails on 25 seeds and the fixed RTL on 22.

Seed 40 of the fixed RTL also fails with "commit of frame 006d3a0b25 before
the BIRsp for host 3", followed by 39 results of slice 0 that differ from
the model. A probe showed slice 5 allocating a BI entry for a line of that
frame in the cycle of its commit check, which reads the registered entry
valids and so misses it. The check is unchanged from the base, whose
timing on this seed does not meet the case. Counting the entry allocated
in the check cycle removed both failures on seed 40 in a trial build, but
it leaves entries allocated while the commit is offered uncounted, so it
was not committed (testbench known misses, section 1). Both protocol models pass
unchanged (4,470,004 and 3,136,554 states, 225 s and 146 s with 2 threads),
and the host port's release-room proof passes while its bad input fails.

``signoff run signoff/pleat_sf.toml --only coverage -j 2`` on c540bb9
ended in an error, because its coverage build of ``test=random,seed=2``
failed at cycle 7,085 with the same walk-order message, so no coverage
figure was produced.

6. Not run
==========

Layout, flat timing, the netlist simulation, equivalence, mutants and the
rest of sign-off were not run on the fixed RTL, and coverage gave no
figure. The slice was not synthesized as a whole. The bench and coverage
groups cannot pass until the failure of ``test=random`` is resolved, and
the commit check that misses a BI entry allocated in its own cycle (seed
40) is open.
