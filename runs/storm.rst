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

6. One offer register for each host
===================================

A trial layout of the read queue that offered each slice its oldest read
showed its cost in the band. Every host port drove six 70-bit offer buses
to the lanes, the band's middle cut used 86% of its M4 tracks against 60%
planned (64% before), and stage 2 missed by 80 ps at placement, on the
path from ``host_ports[2].u_port.u_read_queue.head_valid[5]`` through the
lane's arbitration and mux select to
``u_request_crossbar.lanes[5].u_lane.req_data[19]``. Before that queue the
same stage missed by 31 ps at placement and closed after the clock tree and
the ECO.

The read queue now has one offer register (valid, slice and 66 request
bits), which drives the host's only read bus. Each cycle it takes the
oldest read of a slice whose lane showed read room in the cycle before,
other than the read offered now, so a host with reads for two slices can
send one read a cycle, and a read for a slice without room never holds one
for a slice with room (specification section 8). Each lane sends a copy of
its read room register to the host ports. The crossbar keeps the mask after
a grant for each host and slice, because the offer may move to another
slice in the cycle after a grant. Stage 2 is again the AND of an offer
register with the mask, the arbiter and a 16-to-1 mux of offer registers.

7. Held read results
====================

The held read results of review finding B6 were merged after the storm
changes, and the combined RTL of da01e45 had not been measured. Two
experiments on the RTL with one offer register, neither committed, show
where their cost lies. With no result held (``hold_read`` and ``defer``
tied low, which the testbench then reports as read order failures) the
storm figure rises by 0.138 on average. With every held result kept but
its notice not sent, so that a held read takes one ``mc_`` transfer, it
rises by 0.020. The cost is therefore the time that held reads keep their
host's read slots, not the second transfer, and a format that sends a held
read as one transfer can recover at most about 0.02. The format of
``mc_`` was not changed.

A probe on ``mc_`` at seed 1 counted 784 held results in the 1,500 cycles
after the first split, 769 of them with ``snooped`` set, and a mean of
29.6 cycles from a notice to its result. A host keeps at most 6 reads
outstanding, so while its reads are held its slices see no request from
it, which the share table below shows as empty cycles. A second probe
followed the 715 BI entries that held a result and were allocated in the
storm window at seed 1. Their mean times are listed below.

=============================================  ==============
step                                           mean (cycles)
=============================================  ==============
allocation to the last BISnp taken by a host   4.9
last BISnp to the last BIRsp at the pins       16.6
last BIRsp at the pins to its count            9.0
last count to the held result's transfer       1.0
allocation to the held result's transfer       31.4
=============================================  ==============

The hosts of the testbench answer a BISnp 1 to 3 cycles after they take
it, but take the snoops of one line one at a time and the walks' BISnpInv
meanwhile, which accounts for most of the 16.6 cycles. The 9.0 cycles
from the pins to the count are about 4 more than without contention,
because the answers to BI entries wait in the BIRsp queues behind the
answers to the walks, some of which take two cycles each (specification
section 7.3). Even a BIRsp path without that wait would leave the held
reads about 27 cycles, so no change to the result path alone reaches the
figure of the experiment without held results.

8. Results on the combined RTL
==============================

The figures below come from the testbench built with Verilator as in
section 3, ``+test=workload +seed=N`` for seeds 1 to 24.

==================================  ======  ======  ======  ======  =========
RTL                                 seed 1  min     mean    max     below 5.0
==================================  ======  ======  ======  ======  =========
six offers, held results (da01e45)  4.904   4.852   5.001   5.104   12
one offer register (c71a349)        4.981   4.836   4.993   5.080   11
experiment, no result held          5.050   5.018   5.131   5.210   0
experiment, no notice               5.067   4.827   5.013   5.079   9
==================================  ======  ======  ======  ======  =========

One offer register keeps the storm figure of the six offers within 0.008
on average over the 24 seeds, and all of their gain over a single FIFO.
``lookups_per_cycle`` is 5.977 to 5.993 and ``max_latency_cycles`` 11 at
every seed on both RTL. The storm goal of 5.0 is met at 13 of the 24 seeds
only, and no change tried reaches a minimum above 5.03.

The shares of slice cycles in the storm window, from the study probe, are
listed below for seed 1.

=========================  ===========  ===========
item                       da01e45      c71a349
=========================  ===========  ===========
storm window (cycles)      804          797
lookup                     81.8%        83.2%
wait on BI resources       0.4%         0.3%
empty                      7.5%         5.5%
drain                      9.2%         10.1%
other                      1.2%         0.9%
free BI entries, mean      11.0         11.3
free BI entries, minimum   1            3
=========================  ===========  ===========

At seeds 2 and 3 the RTL with one offer register looked up in 83.7% and
84.0% of the slice cycles and was empty in 4.7% and 4.6%, against 84.1%
and 84.3% and 4.9% and 5.1% on da01e45.

9. Synthesis of the request path
================================

Each changed unit was synthesized alone at SS as in section 4, the host
port with the host pins at 364 ps. The top was synthesized with the
project's script and constraints, each slice a black box.

=====================  ==============  ==============  ==========================================
unit                   cells before    cells after     worst path before / after (slack, ps)
=====================  ==============  ==============  ==========================================
psf_host_port          3,318           2,396           -0.8 (``request_q`` to an offer) / -6.2
                                                       (``entry_slice`` to ``head_data``)
psf_read_queue         2,098           1,276           +231.0 (offer to offer) / +6.3
                                                       (``entry_slice`` to ``head_data``)
psf_request_lane       1,444           1,448           +18.5 / +20.3 (credits)
psf_request_crossbar   9,515           9,328           +29.5 (lane credits) / +16.9 (lane
                                                       credits to ``read_ready``)
top (slices as boxes)  85,798          72,018          -97.1 / -276.2 (BI crossbar buffer
                                                       offer, unchanged)
=====================  ==============  ==============  ==========================================

The host port has 974 registers after, against 931 before and 831 with one
FIFO. Stage 2 in the crossbar, from a host's offer valid through the
arbiter to the lane's registers, takes 781 ps before and 785 ps after, and
the offer data reach the request register at 243 ps in both. The six-offer
queue's figure hides the mux behind its offer registers, which its outputs
at 0 ps leave out. The pin paths stay short at the 364 ps budget: ``host_req_valid``
takes 585 ps to ``request_ready_q`` (588 ps before) and ``host_birsp_valid``
504 ps to ``birsp_ready_q`` (566 ps before), and ``host_birsp_data`` goes
straight to a register. The new inputs do not reach a pin path: the pop
arrives 823 ps and the read room 647 ps at the offer register. The top's
estimate meets the clock with 1 ps to spare, and its latest path by the
estimate runs from ``u_read_queue.entry_slice`` to ``u_read_queue.head_data``
of a host port. The BI crossbar path that ``report_checks`` lists as the
worst is in an unchanged unit and moved from -97.1 to -276.2 ps between
the two syntheses. The top is 72,018 cells, 11,898 more than the base
of section 4 (bf3eb89), because each port keeps 6 entries behind the offer
register and chooses among them each cycle, and the BISnp buffers grew.

A variant that keeps, for each pair of entries, whether the older one is
for the same slice took the slice compares out of the choice. It gave the
same storm figures at all 24 seeds, +5.7 ps at the host port and 2,499
cells, and was not kept because it adds about 1,650 cells to the top.
Another variant kept only bit 0 of each read's opcode in the queue, since
the other three are zero for a read. It had 21 registers fewer in each
port but 2,400 cells, and the top 72,368, so it was not kept either.

10. Tests of the combined RTL
=============================

``signoff run signoff/pleat_sf.toml --only lock,design,bench -j 2`` and
the same with ``signoff/sf_slice.toml`` on c71a349 passed all three groups,
and so did both again on deb12ab, whose RTL differs from c71a349 in
comments only.

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 186 s
   figures: bench_max_latency_cycles=11 ... bench_lookups_per_cycle=5.984 ... bench_storm_lookups_per_cycle=4.981

``test=random`` over seeds 1 to 50 passed 49 seeds on each RTL. On
c71a349 seed 50 fails at cycle 1,059 with "commit of frame 006d3a0b39
before the BIRsp for host 5 line 001b4e82ce4a", the commit check that
misses an eviction still in the pipeline (seed 40 above and testbench
known misses, section 1). On da01e45 seed 7 fails at cycle 4,625 with
results of slice 3, set 75, that differ from the model in their way and
evicted bits, and passes on c71a349. The cause of seed 7 was not looked
into. Seeds 51 to 100 passed on both RTL. The release-room proof of the host port passes on the new ports and
its bad input fails.

11. Figures on the final RTL and a deeper read limit
====================================================

The sign-off command's bench on the final RTL of the layouts (commit
20e540f, runs S7 and S8, T11 and T12) measures 4.834 lookups a cycle in
the storm at the bench's seed, at both levels, in the bench groups of
that commit and in the whole sign-off run of S8. The figure of 4.902 given
for that RTL before came from a build that was not kept and could not be
reproduced. A separate Verilator build of the same RTL with the sign-off
command's options gives 4.834 too, and 4.666 to 5.053 over seeds 1 to 24
(mean 4.855), with 21 seeds below 5.0.

A held read keeps its read slot about 31.4 cycles (section 7), and about
715 results were held in the 800 cycles of the storm window at seed 1, so
each host holds 0.056 x 31.4, about 1.75, of its 6 read slots on average.
A read limit of 8 (``HOST_READ_DEPTH``) covers that with two slots. That
experiment, with the testbench's read overrun case following the
parameter and the RTL otherwise unchanged, gave the figures below, on the
same build.

=====================  ======  ======  ======  ======  =========  ================
read limit             seed 1  min     mean    max     below 5.0  lookups a cycle
=====================  ======  ======  ======  ======  =========  ================
6 (final RTL)          4.834   4.666   4.855   5.053   21         5.977 to 5.993
8 (experiment)         5.043   4.581   4.936   5.106   16         5.917 to 5.945
=====================  ======  ======  ======  ======  =========  ================

Nineteen seeds rose and five fell, seeds 9 and 11 by about 0.2, and
``lookups_per_cycle`` fell by about 0.05, leaving 0.02 to 0.04 above its
goal of 5.9. Every other bench run passed once on the experiment, and so
did the release-room proof of the host port. The host port grew from
2,420 to 2,913 cells when synthesized alone (974 to 1,150 registers), and
its worst path stayed from ``entry_slice`` to ``head_data``. A deeper read
limit alone therefore does not meet the goal at every seed, and was not
taken into the RTL. The top, the slice, layout, equivalence and coverage
were not run on it.

12. Not run
===========

Layout, flat timing, the netlist simulation, equivalence, mutants, coverage
and the rest of sign-off were not run on either RTL, so the band's cut and
stage 2 after placement are not measured for the one offer register. The
protocol models were not run, because neither the ``mc_`` format nor any
rule they hold changed. The slice was not synthesized, since no slice unit
changed.

On the RTL of section 5 the same steps were not run, the slice was not
synthesized as a whole and coverage gave no figure. The bench group there
failed on the walk-order failure of ``test=random``, since fixed in the
reference model.

13. Seed spread check
=====================

The sign-off command measures the storm figure at the testbench's own seed
only. ``make storm-seeds`` (``scripts/storm_seeds.mk``) measures it at
seeds 1 to 24. It builds ``pleat_sf_tb`` once in the simulator's compiled
mode, from the RTL and bench files of ``designs/pleat_sf.json`` and the
SRAM and clock gate models in ``sim/``, and runs ``+test=workload +seed=N``
four at a time. ``scripts/storm_seeds.py`` reads the logs and writes
``build/storm_seeds/table.txt``. A seed fails when its run exits nonzero,
prints no ``BENCH PASS``, lacks exactly one readable line of any of the
three figures, or has a storm figure below the goal. The target fails when
any seed fails or no seed is given.

The check takes the make variables below.

=================  =====================  ======================================
variable           default                meaning
=================  =====================  ======================================
``STORM_GOAL``     5.0                    lowest storm figure that passes
``STORM_SEEDS``    1 to 24                seeds run
``STORM_JOBS``     4                      runs side by side, and build threads
``STORM_LIMIT_S``  600                    time limit of one run (s)
``STORM_BUILD``    ``build/storm_seeds``  folder of the build, logs and table
=================  =====================  ======================================

The testbench seeds its numbers with ``$urandom(seed)`` in its main initial
block. The simulator follows the standard there, so only that process is
reseeded, and the always block that drives the hosts draws from the
simulator's root seed. The check therefore passes the root seed with the
testbench's seed (``tools/README.rst``). Verilator, which the sign-off
command runs, reseeds every process and draws other numbers, so seed N of
the check is not the traffic of seed N in sections 3 and 11.

``taskset -c 11-14 make storm-seeds`` on the RTL of this record (commit
20e540f, unchanged since) took 18 s and printed the table below, then exited
2.

.. code-block:: text

   seed    storm  lookups  latency  result
      1    4.977    5.985       11  fail: storm below 5.0
      2    4.811    5.989       11  fail: storm below 5.0
      3    4.903    5.980       11  fail: storm below 5.0
      4    4.799    5.985       11  fail: storm below 5.0
      5    4.748    5.983       11  fail: storm below 5.0
      6    4.886    5.988       11  fail: storm below 5.0
      7    4.822    5.984       11  fail: storm below 5.0
      8    4.976    5.987       11  fail: storm below 5.0
      9    4.778    5.989       11  fail: storm below 5.0
     10    4.875    5.992       11  fail: storm below 5.0
     11    4.881    5.986       11  fail: storm below 5.0
     12    4.917    5.982       11  fail: storm below 5.0
     13    4.979    5.985       11  fail: storm below 5.0
     14    4.615    5.985       11  fail: storm below 5.0
     15    4.896    5.984       11  fail: storm below 5.0
     16    4.822    5.985       11  fail: storm below 5.0
     17    4.791    5.991       11  fail: storm below 5.0
     18    4.953    5.981       11  fail: storm below 5.0
     19    4.775    5.989       11  fail: storm below 5.0
     20    4.980    5.987       11  fail: storm below 5.0
     21    4.886    5.993       11  fail: storm below 5.0
     22    4.907    5.986       11  fail: storm below 5.0
     23    5.007    5.997       11  pass
     24    4.803    5.989       11  fail: storm below 5.0
   storm min 4.615  mean 4.866  max 5.007  below 5.0: 23 of 24
   STORM SEEDS FAIL: 1 of 24 seeds passed, goal 5.0

Every bench run passed, with ``max_latency_cycles`` 11 at every seed. The
storm goal is missed at 23 of the 24 seeds, by up to 0.385 (seed 14), which
is the open item ``storm-seeds`` of ``signoff/pending``. The spread agrees
with the Verilator sweep of section 11 (4.666 to 5.053, 21 of 24 below)
although the traffic of each seed differs.

With ``STORM_GOAL=4.6`` and ``STORM_BUILD=build/storm_seeds_good`` the same
runs passed at every seed and the target exited 0, which shows the check
passing on a goal that the figures meet. The table script was then run
with the goal of 4.6 on a copy of these logs with one fault in each of
seeds 1 to 7 (no storm figure line, a figure of ``nan``, the figure line
given twice, ``BENCH FAIL`` appended, exit code 1, no log and no exit
code). Those seven seeds failed, the other 17 passed, and the script
exited 1.

The check is not in continuous integration, because it fails on the open
storm goal.

14. BIRsp path into the slices
==============================

The mends of findings D1 to D5 took the storm figure at the bench's seed
from 4.834 to 4.712, and ``make storm-seeds`` gave 4.442 to 5.041 (mean
4.852) with 21 seeds below 5.0. The study probes (``study/storm``) were
bound into the compiled bench of commit 312f2eb at seed 1, where the
figure is 4.903 over a window of 807 cycles. Slices looked up in 88.6% of
the cycles in which a walk lookup waited, close to the write-buffer bound,
but in only 62.9% of the 1,313 slice cycles without one. Those cycles lie
between walks, where the next walk waits until the split before it owes at
most 8 answers, and after the last walk of each slice, where the commit
waits for its answers. Each slice's last walk ended owing 24 to 42 answers
and committed 57 to 90 cycles later.

The answers were slow at the host pins, not in the slices. The response
lanes at the top were never full and were empty in 24% of the cycles, but
a host's BIRsp waited with ready low in 36.6% of host cycles. Each lane took
one BIRsp a cycle from the 16 hosts, about two hosts offered it one in
every cycle, and a host offered only its older BIRsp, so an answer for an
idle slice waited behind one for a busy slice. The lines below are from
``answers.py`` on that run.

.. code-block:: text

   slice cycles with no walk: 1313, drain 3.0%, empty 22.4%, lookup 62.9%, other 10.2%, wait 1.4%
   slice cycles with walk: 3529, drain 11.0%, lookup 88.6%, wait 0.4%
   BISnp buffers: 2.74 cycles a host waits for an entry, kept in 12.8% of cycles
   walk BISnps: 2880, to BIRsp at the pins mean 13.6, median 8, 90% 34; pins to slice mean 6.2, median 5, 90% 11
   BI entry BISnps: 785, to BIRsp at the pins mean 17.7, median 15, 90% 39; pins to slice mean 6.1, median 5, 90% 11
   host BIRsp ports: valid 64.9%, valid with ready low 36.6% of host cycles
   response lanes: full 0.0%, empty 24.1%, 2.06 hosts offer a BIRsp

The BISnp buffer of finding D6 kept an entry for a host that had lost its
arbitration in 12.8% of the cycles, and a host waited 2.74 cycles for an
entry, so it adds little to the answers' time. Putting the buffer of commit
b6f75ad, before the fix of D2, into the RTL of row 3 of the table below
raised the mean over the seeds by 0.017 only. The fix of D2 stays.

Three changes to the top were made, none to the slice. They are kept
as ``study/storm/birsp_paths.patch`` with the directed test and the text of
the specification (section 7.3) and the interface (section 4.3) that go
with them. The layouts of runs S9 and T16 and their sign-off runs are of
the RTL without the patch, and the top needs synthesis, layout and a
whole sign-off run with it.

* Each response lane has a round-robin arbiter and a mux for hosts 0 to 7
  and another for hosts 8 to 15, and takes a BIRsp of each half in a cycle
  while its queue has two entries free. With one entry free the halves take
  turns.
* An empty lane queue passes its first BIRsp straight to the lane's output
  register, which takes a cycle off every BIRsp that finds it empty.
* A host port whose offered BIRsp was not taken offers its other one in the
  next cycle when that one is for another slice. A BIRsp is passed over
  once and then offered until taken, so its wait stays bounded, and the
  BIRsps of one host for one slice keep their order.

The variants below were measured with ``make storm-seeds``. The second pick
of rows 2 to 4 was the highest-numbered other host, which needs a second
16-to-1 mux in each lane. Row 5 let the western half go first with one
entry free, which can keep the eastern half waiting for as long as the
western hosts answer, and row 8 let a BIRsp be passed over three times.

=============================================  ======  ======  ======  =========  ===========
RTL                                            min     mean    max     below 5.0  bench's seed
=============================================  ======  ======  ======  =========  ===========
commit 312f2eb                                 4.442   4.852   5.041   21         4.712
1. pass at every loss, one BIRsp a lane        4.808   4.964   5.083   16
2. two BIRsps a lane, no pass                  4.880   5.042   5.173   7
3. rows 1 and 2                                4.939   5.060   5.158   3
4. row 3 with the BISnp buffer before D2       4.959   5.077   5.160   3
5. pass once, halves, western half first       4.926   5.031   5.130   8          5.018
6. pass once, halves taking turns              4.948   5.061   5.139   3          4.966
7. row 6 with the empty-queue bypass (taken)   4.939   5.064   5.145   1          5.094
8. row 7 with up to three passes               4.968   5.061   5.164   3
=============================================  ======  ======  ======  =========  ===========

The storm figure at one seed moves by a few hundredths with any change of
timing, as rows 5 to 7 show at the bench's seed, so the mean and the seeds
below 5.0 are the better measure. With row 7 the probes at seed 1 of
the compiled bench give 5.033 over 723 cycles, and the lines below.

.. code-block:: text

   slice cycles with no walk: 761, drain 3.9%, empty 23.7%, lookup 63.7%, other 8.5%, wait 0.1%
   slice cycles with walk: 3577, drain 11.1%, lookup 88.5%, wait 0.3%
   walk BISnps: 2880, to BIRsp at the pins mean 4.3, median 4, 90% 5; pins to slice mean 4.8, median 4, 90% 8
   BI entry BISnps: 702, to BIRsp at the pins mean 8.0, median 5, 90% 17; pins to slice mean 4.9, median 4, 90% 9
   host BIRsp ports: valid 33.2%, valid with ready low 2.3% of host cycles
   response lanes: full 0.0%, empty 36.1%, 1.05 hosts offer a BIRsp

The last walks now end owing 11 to 22 answers and commit 24 to 38 cycles
later, and the slice cycles without a walk lookup fell from 1,313 to 761.
Their lookup share stays near 63%, since hosts then hold reads whose
results wait for answers (section 7). The figures of both benches are
listed below, from the sign-off command's bench group.

===============================  ==============  ==============
figure                           commit 312f2eb  this change
===============================  ==============  ==============
storm, bench's seed              4.712           5.094
storm-seeds minimum              4.442           4.939
storm-seeds mean                 4.852           5.064
storm-seeds maximum              5.041           5.145
storm-seeds below 5.0            21 of 24        1 of 24
``max_latency_cycles``           11              11
``lookups_per_cycle``            5.984           5.984
``oneway_lookups_per_cycle``     0.652           0.670
===============================  ==============  ==============

Seed 23 stays below the goal at 4.939 (``make storm-seeds`` exits 2).

Each changed unit and the response crossbar were synthesized alone with
the open synthesis (generic gates, the clock gate a black box), as below.
The top gains about 2,700 gates and 44 registers, and the slice none. No
path across the band gets wider: the lanes read the same 16 BIRsp buses
and send the same one to each slice.

=======================  ==============  ==============  ================
unit                     gates before    gates after     registers
=======================  ==============  ==============  ================
psf_host_port            2,827           2,864           972 to 974
psf_response_lane        2,030           2,382           332 to 334
psf_response_crossbar    12,466          14,591          1,992 to 2,004
=======================  ==============  ==============  ================

The pass adds a 3-bit compare of the two registered slice fields and a
select after the lane's pop in each host port. Each lane's eastern arbiter
now follows the OR of the western requests, and its output register and
its clock gate enable follow the arbitration when the queue is empty. These
paths were not timed.

The testbench gains the phase "answer to an idle slice behind one to a
busy slice" in ``test=birsp``, in which hosts 1 to 15 keep slice 0's lane
busy with stale answers and host 0 sends one answer for slice 0 and two
for slice 1. It fails on commit 312f2eb, where host 0's pins took 16
cycles for the three, and passes here. ``signoff run signoff/pleat_sf.toml
--only design,bench,coverage -j 4`` and the same for
``signoff/sf_slice.toml`` passed every item on the RTL of commit 312f2eb
with the change, with
1,446 of 1,446 lines and 598 of 600 branches covered at the top (the two
misses are in ``psf_request_queue``, unchanged) and every line and branch
at the slice. ``test=random`` passed seeds 1 to 50 on the compiled bench.
``make proofs`` passed with its bad input failing, and ``make model``
reported no error in either model of that commit, whose rules this change
does not touch.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 446 s
   PASS  coverage     3 of 3 items passed, 467 s
   figures: bench_max_latency_cycles=11 bench_cycles=7501 bench_lookups_per_cycle=5.984 ... bench_storm_lookups_per_cycle=5.094 bench_oneway_lookups_per_cycle=0.67

The bench notes that its runs took 46 to 56 s in all against 40 s, which
slows gate simulation and mutants. The machine ran another sign-off run at
the time, and the runs of commit 312f2eb took 42 s beside it. Synthesis with
the project's flow, layout, timing, gate simulation, equivalence and
mutants were not run on the change.

The patch was then applied to the commit that adds it, which also holds
the new write-back phases of ``test=commit_hold``, and ``signoff run
signoff/pleat_sf.toml --only design,bench -j 3`` passed there with the
same storm figure:

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 280 s
   figures: ... bench_storm_start_ns=4248.7 bench_storm_end_ns=4924.1 bench_storm_lookups_per_cycle=5.094 ...

Coverage, mutants and the slice's bench were not run with the patch on
that commit.

15. Trial layout of the top with the patch
==========================================

A clone of the commit that adds the patch, with the patch applied and the
slice of run S9, was laid out with ``make place-top final-top`` at four
threads. Synthesis gave 79,170 cells with 24,381 registers against 76,480
and 24,337 for run T16, and its estimate met the clock with 3 ps to spare
(1 ps for run T16). The tree stage ended at -308.4 ps setup and +13.7 ps
hold at SS against -220.6 ps and +4.6 ps for run T16, whose route and ECO
stages later met setup, and the worst end was again a result port's
``mc_data`` register.

The route stage stopped on its own check. The first global route left 2
gcell edges over capacity, each an M6 edge over ``u_slice_1`` (near x = 47
um), where the slice leaves M6 no capacity, used by one slice run. The
stage routed those two runs again at the normal spacing, and the retry
left 4 other such edges over the same slice (near x = 86 to 96 um, y = 303
to 335 um). The cause was not looked into further, and the ECO stages,
the extraction and sign-off did not run on this trial. The top therefore still has to be
laid out and signed off with the patch before it can take the RTL.
