.. ===========================================================================
.. design_review.rst : Pleat-SF review findings and their coverage
.. ===========================================================================

==========================
Pleat-SF design review
==========================

1. Findings of the plan review
==============================

The plan was checked against the requirements by working concrete cases
through it. Each finding below has a failing case, its severity, the fix now
in the specification or the reason for none, and the test or run that covers
it. A serious finding loses data or coherence, hangs the block or misses a
target. A minor one is fixed by a local change. The findings of the first
review are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - Two hosts read one line in consecutive cycles. The second lookup
       compares at stage 6 before the first update has reached a write
       buffer, so it writes a sharer vector without the first host or
       allocates the line again.
     - serious
     - Stage 7 takes the previous lookup's update of the same set with its
       replacement pointer and decides again. Stage 6 takes every buffered
       update newer than its read.
     - sf_pipeline.m, test=same_set
   * - R2
     - A line of frame F is evicted and its BISnp waits. F is then split, the
       walk misses the evicted line, and the commit leaves before the
       eviction's BIRsp while a host still holds the line.
     - serious
     - BI entries keep their frame, and a split does not commit while a BI
       entry of its frame is outstanding, including one made in the cycle
       the split is allocated.
     - sf_messages.m, test=evict_split
   * - R3
     - A write buffer is one entry from full and four updates to its way are
       already past the intake. A drain asked for only when the buffer is
       full comes too late, so an update is lost or stage 7 must stall.
     - serious
     - A drain cycle is inserted while a buffer has no more free entries
       than the lookups in flight. Updates to one set and way merge.
     - sf_pipeline.m, test=workload (one-way pattern)
   * - R4
     - Every set starts its replacement at the same way, so the 64 lines of
       a frame land in one way and each walk lookup needs its own drain. A
       slice then manages 0.5 lookups a cycle and the block 3.0, below the
       storm goal of 5.0.
     - serious
     - The invalid-way search and the replacement pointer start at way
       ``set mod WAYS``. The buffers are sized for both rate bounds.
     - test=workload (storm figure and one-way pattern)
   * - R5
     - A host with a read in flight to line L receives a BISnp for L during a
       split and sends BIConflict. Parked behind the split, BIConflict is
       never acknowledged, the host never answers, and the slice hangs. If
       the host answers at once instead, its read data can arrive after the
       commit.
     - serious
     - BIConflict is never parked. Its acknowledgment leaves on ``mc_``
       after every earlier result of that host and line.
     - sf_messages.m, test=conflict
   * - R6
     - Each BIRsp clears one bit of a 256-bit acknowledgment row without a
       write mask, two port cycles each, so a slice retires at most 0.5 a
       cycle. One host's BIRsp stream then holds its answers to other
       slices, their evictions cannot retire, and lookups stop.
     - serious
     - Outstanding counts are kept in flops, the open rows of the split
       being walked are merged in flops, and each slice has its own BIRsp
       queue at the top. The specification states the accepted BIRsp rate.
     - test=birsp, test=workload
   * - R7
     - The SRAMs keep their power-up contents through reset. The first lookup
       reads X in four-state simulation and random entries in silicon, and
       the first split of a slot starts with random outstanding bits.
     - serious
     - The initialization pass writes every way row invalid and every
       acknowledgment row zero, and the readies stay low until it ends.
     - four-state simulation after reset, test=resets
   * - R8
     - A BIRsp for a BISnp sent before a core reset, or a duplicate, matches
       a reused slot and clears a bit that a newer split has set. That
       split commits while a host still holds the line.
     - serious
     - The BI tag carries the slot's generation. A BIRsp counts only if its
       generation matches and its outstanding bit is set, and any other is
       dropped and counted. The reset case is completed by F4.
     - test=birsp, test=resets
   * - R9
     - BIST is started over AXI4-Lite while a slice serves traffic with
       splits pending. The march overwrites the directory and the
       acknowledgment rows, and later splits commit without snooping the
       hosts that hold lines.
     - serious
     - BIST is accepted only before the first transfer after a core reset
       and ends with the initialization pass. Any other start is refused and
       shown in ``STATUS``.
     - test=bist, test=regs, BIST simulation on the final netlists
   * - R10
     - Over the slices the top has only vertical M7, so about 2,100
       horizontal crossbar wires cross the middle of the band. In a 62 um
       band they take 93 to 95% of the M4 and M6 tracks before the band's
       own cells.
     - serious
     - The band is sized for 60% of its M4 and M6 tracks, about 100 um, with
       the muxes near its middle. The die is refitted to about 580 x 440 um.
     - top global route (overflow and congestion)
   * - R11
     - The slice's own IR run feeds its M6 pins along their length, while at
       the top M6 is fed only where M7 crosses it. At 40 um between feeds
       the drop along M6 adds about 0.9%, which is in neither level's figure
       and changes with each placement's offset.
     - serious
     - M7 straps of each net lie at most 20 um apart over every slice, the
       column pitch is a whole number of strap pitches, and drop is
       reported flat through the slice grid for each placement.
     - per-placement IR script at 1.25 times workload power
   * - R12
     - A 160 x 155 um slice at 64% leaves 0.123 um2 a cell for 48,000
       cells, while the 13,000 scan flops alone take 4,700 um2.
     - minor
     - The slice core is planned at about 28,000 um2 and fixed by the first
       placed slice.
     - slice placement (utilization)
   * - R13
     - A ready output held in a boundary register stays high for one edge
       after its domain's reset asserts, so a transfer is taken and lost.
     - minor
     - Boundary ready and valid outputs are forced low by the synchronized
       reset of their domain.
     - test=resets (reset during a transfer)
   * - R14
     - A register behind a closed clock gate misses its synchronous reset
       and keeps a power-up value. A phantom CAM entry then parks every
       request to its frame.
     - minor
     - Clock gates open while their domain is in reset.
     - four-state simulation after reset

2. Findings of the second review
================================

The second review added the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - The park queue is full of reads of a pending frame. The next read at
       the intake cannot be parked and blocks the BIConflict behind it. The
       split waits for that host's BIRsp, the host waits for its BIConflict
       acknowledgment, and the slice hangs.
     - serious
     - Each host keeps at most 6 reads outstanding. Reads and releases have
       separate queues at the top and separate credits to the slice, and
       read credits equal the park queue depth, so every read that reaches
       the intake can be parked.
     - sf_pipeline.m, test=conflict
   * - S2
     - A slice frees the slot and replays the parked reads as soon as it
       offers the commit. The commit waits behind another slice's commit or
       a low ``dedup_commit_ready``, and a replayed read is served under the
       old mapping.
     - serious
     - The commit point is the transfer on ``dedup_commit_``, which the top
       reports to the slice with the ``commit_taken`` pulse.
     - test=commit_hold, sf_messages.m
   * - S3
     - A host holding a modified line of a pending frame writes it back
       before it answers the BISnp. Parked behind the split, the write-back
       waits for a commit that waits for the host's answer.
     - serious
     - Releases are never parked and are looked up at once.
     - test=conflict, sf_messages.m
   * - S4
     - Host 3 holds line A, and A's way takes a double-bit error. A lookup
       of line B in the same set rebuilds that way as B, valid and
       poisoned, so A is tracked nowhere. A later split of A's frame walks
       A, misses, and commits while host 3 still holds A. Any cached line
       can become untracked in this way.
     - serious
     - The entry is kept until the core reset as a poisoned entry that
       stands for every line of its set and every host. Walks and reads of
       the set snoop every host but the writer or requester, and the set
       allocates no entry, so the poisoned way is never a victim.
     - sf_pipeline.m (variant walk_misses_poisoned), test=regs
   * - S5
     - The shift mode held ``scan_en`` at 1 and the functional mode at 0,
       and the layout was repaired in the functional mode alone, so the
       scan enable was never timed. The capture data paths were timed in
       shift only through the scan flop's unconditioned default arcs on
       D. In test mode the clock mux feeds the AXI tree from the core
       tree and skips the divider, which moves the AXI registers by 119 ps
       against their functional place. On run T10 the scan enable into
       ``u_axi_regs.bresp_q[0]``, which the port buffer drives directly,
       misses hold by 52.4 ps at SS and 45.0 ps at FF, and five SE pins of
       the slice miss by up to 31.7 ps at SS.
     - serious
     - The shift mode holds only ``test_mode``, at the top and in the
       slice, so that shift and capture are both timed at SS and FF.
       Every hold repair of the layout, at both levels, is followed by
       one with ``scan_en`` free and, at the top, ``test_mode`` at 1.
     - slack of the shift mode, ``make flat-timing``

3. Further findings
===================

The cases below were found by working the plan and the interface through
the same kinds of case. The fixes of F2, F4 and F5 also change text of the
Pleat-SF interface (sections 6, 10 and 4.3).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - Stage 2 takes about 860 ps at SS before derating. With the 5% late
       derate it takes 903 ps, and with the 27 ps setup uncertainty it needs
       930 ps of the 909 ps period before the flop's own setup time.
     - serious
     - The register loaded at edge 1 is placed beside the request muxes near
       the band middle, so the wire from the host's pins to the middle falls
       in cycle 1. Cycle 2 keeps the arbitration, the mux and the wire to
       the slice column. Latency is unchanged.
     - top global route (setup at SS)
   * - F2
     - A host holds a modified line L of pending frame F. It receives
       ``BISnpInv``, sends ``WR_BACK`` for L and then its BIRsp. The
       slice's ``mc_ready`` is low, so its result credits, pipeline and
       intake fill and the ``WR_BACK`` waits in the host's release queue.
       The BIRsp passes on its own queue, the split commits, and the dedup
       engine remaps F before the write-back reaches the memory channel.
     - serious
     - The commit is offered only when no release of the frame is on its
       way from a host input register to the transfer of its result on
       ``mc_``.
     - test=commit_hold (write-back with ``mc_`` backpressure),
       sf_messages.m
   * - F3
     - ``mc_ready`` is held low. The top's 4 result entries fill, and the
       lookups already in stages 5 to 7 finish with nowhere to go. In the
       same way, with all 16 BI entries waiting for BIRsp, a read that
       misses in a full set reaches stage 7 without a BI entry. Stage 7
       cannot stall without breaking the set bypass and the buffer count.
       Holding the intake instead keeps a BIConflict behind a read that
       waits for a BI entry, while that entry waits for the BIRsp of the
       host that sent the BIConflict.
     - serious
     - The intake reserves the result queue entry, BI entry and BISnp queue
       entry of each lookup before issuing it, counting the lookups between
       the intake and the stage that takes each resource. A read that cannot
       reserve is parked with the reads behind it, so releases pass.
     - sf_pipeline.m, test=random (port backpressure)
   * - F4
     - Host A holds line L of frame F. A core reset empties the directory,
       the dedup engine resends the split of F, the walk finds no entry for
       L, and the commit leaves while A holds L. The generations are core
       registers and restart at the reset, so the first slot allocated
       after it reuses a generation of the BISnps sent before it, and a
       late BIRsp of those can count.
     - serious
     - A core reset is valid only with the host link layers reset with the
       core domain, so no host holds a line and no earlier BISnp is
       answered after it. The interface's claim that every slot then carries
       a new generation is withdrawn.
     - test=resets (core reset in mid-split, links reset)
   * - F5
     - A host has one BIRsp register. When slice 2's BIRsp queue is full,
       the register holds a BIRsp for slice 2, and the host's next BIRsp for
       slice 3 waits with it. The interface states that a slow slice never
       holds a host's answers to another slice.
     - minor
     - No hardware change. Every slice retires at least one BIRsp every two
       cycles, so the wait is bounded, and the interface states the bound in
       place of the claim.
     - test=birsp
   * - F6
     - At ``WAYS`` = 16 the 17th SRAM of slice 0 sets fail map bit 13s + r =
       16, which is way 3 of slice 1, and the map needs 102 bits where the
       registers hold 78.
     - minor
     - The fail map bit becomes (WAYS + 1)s + r, with a fourth fail
       register for sizes above 12 ways.
     - test=bist, test=regs

4. Findings on the design as built
==================================

The cases below were found in the RTL, the protocol models and the layout
runs. B1 to B3 replace or complete the fixes of F3, F2 and F4. B6 is fixed,
B8 is fixed in part and B9 is open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - B1
     - Every BI entry waits for a BIRsp, and a read that needs a BI entry
       waits at the intake. The host whose BIRsp is awaited has a read of
       that line in flight, so it sends ``BICONFLICT`` and answers only after
       the acknowledgment. The ``BICONFLICT`` waits behind the read in the
       one intake queue, and the slice hangs.
     - serious
     - Reads and releases wait in separate intake queues with separate
       credits (read 8, release 8, park reservation 16). A read waits in its
       own queue while a resource it may need is not free, and a release
       never waits behind a read.
     - test=conflict (``BICONFLICT`` behind a full park queue). No test
       fills all 16 BI entries.
   * - B2
     - A host writes back a modified line of a pending frame while
       ``mc_ready`` is low and then sends its BIRsp. The write-back's result
       waits in the block, the BIRsp completes the count, and the commit
       leaves before the write-back reaches memory.
     - serious
     - A host sends its BIRsp only after the memory channel has completed
       the write-back, so the count cannot reach zero before it.
     - test=random (``mc_`` backpressure with modified lines),
       test=conflict
   * - B3
     - A core reset restarts every generation at 0. A late BIRsp to a BISnp
       sent before the reset matches a slot or BI entry allocated after it
       and clears a bit that a new split or eviction has set.
     - serious
     - A core reset is valid only with the host link layers reset with the
       core domain, so no such BIRsp arrives.
     - test=birsp (core reset in mid-split, split sent again)
   * - B4
     - One core reset synchronizer at the west end of the band fans out to
       the port gates of every group, about 600 um to the ``mc_`` ports, and
       through each slice's ``rst_n`` to its gated outputs. Placement missed
       setup by 460.6 ps.
     - serious
     - A reset synchronizer for each port group and each slice, all fed
       from ``rst_core_n``, each placed beside the outputs that it forces
       low.
     - run T2
   * - B5
     - A registered slice input keeps 120 ps inside the slice. With a
       minimum input delay of 0, setup slack plus hold slack is -7 to -15 ps
       at SS, so 177 inputs cannot meet both checks.
     - serious
     - The slice constraints give registered inputs a minimum input delay
       of 40 ps, which the top must keep, and registered outputs 200 ps
       inside. Flat timing of the two levels on the top's first final
       views gives +11.5 ps of hold through the slice inputs at FF and
       +52.6 ps at SS.
     - runs S2 to S5, ``make flat-timing``
   * - B6
     - A read whose result has ``snooped`` set (an ownership or downgrade
       snoop) leaves on ``mc_`` before the BIRsp of the previous owner. The
       interface does not say when the memory channel may complete it, so
       the read can return data before that owner's write-back.
     - serious
     - Fixed in the RTL after the freeze. A read result waits in a BI entry
       until every entry of its line that was owed answers at its lookup has
       them, and leaves ahead of the result queue. A BIConflict
       acknowledgment waits behind a held read of its host and line, and a
       read waits at the intake while an entry of its line is owed its own
       host's answer or an ``RD_OWN`` of the line is in stages 5 to 8. The
       memory channel completes the results of one line in ``mc_`` order.
       The same fault with an eviction instead of an ownership snoop is
       fixed the same way. An eviction of a poisoned entry that meets a read
       of its line in the pipeline is not waited for. Synthesis, timing and
       layout have not been rerun. Sending a held read as one ``mc_``
       transfer would add about 0.02 to the storm figure of B8, because
       the cost of the held results lies in their wait, not in the notice,
       so the notice is kept.
     - sf_messages.m (read data check, variants ``result_not_held``,
       ``ack_not_deferred``, ``read_owed_own_host``), test=conflict (its
       held-result phases, also run alone as test=snoop_hold), the read
       order check of the reference model in every run
   * - B7
     - The slice outputs are sized for a 4 fF load but drive up to 64 fF of
       top wire, on the M7 run between a slice row and the band or the south
       strip. The top's placement has 394 pins over the 320 ps slew limit.
     - serious
     - The slice outputs are sized for 40 fF, about 190 um of M7 and a
       buffer. At the top every switching north edge pin of a south row
       slice has a buffer in the band's first row, every switching port
       meets a buffer beside its pin, and the slice output runs across the
       other row take twice the M7 spacing. The last repair gives a wider
       rule to any run whose slew is within 20 ps of the limit. The whole
       sign-off run of T10 read no pin over 320 ps in either mode at any
       corner, with the worst at 252.5 ps (``scan_lockup_7_0/D``, SS), a
       worst load of 9.9 fF (FF) against the 23.04 fF limit and no port
       without a buffer.
     - runs T2, S6 and T10, sign-off electrical check of T10 (13 of 13
       items)
   * - B8
     - The testbench measured 4.614 lookups a cycle in the copy-on-write
       storm against the goal of 5.0. Over the storm window the slices
       looked up in 76.7% of their cycles, waited on BISnp queue room or BI
       entries in 11.2%, were empty in 7.9% and drained in 4.2%. The BISnp
       credit loop took 7 cycles, so 4 credits carried at most 0.57 BISnp a
       cycle. The host port's single BIRsp register passed one BIRsp in two
       cycles, so split answers came late, took two-cycle read-modify-writes
       of their row and kept BI entries and walks waiting. In 63% of the
       empty cycles the reads for a slice waited behind host queue heads
       for other slices.
     - serious
     - Partly fixed. Each host port has two BIRsp input registers and
       takes one BIRsp a cycle. A BISnp credit may be spent in the cycle
       after it arrives, which shortens the loop to 6 cycles, and 6 credits
       cover it (specification section 7.4). The next walk waits while the
       split walked before it owes more than 8 answers, for at most 63
       cycles. The host read queue has one offer register, loaded with the
       oldest read of a slice whose lane shows read room (specification
       section 8). An offer for each slice gave the same figures but drove
       six buses from every host port across the band, whose middle cut
       then took 86% of its M4 tracks, and stage 2 missed by 80 ps at
       placement. With the held read results of B6 the storm figure is
       4.981 at the testbench's seed and 4.836 to 5.080 (mean 4.993) over
       seeds 1 to 24, so the goal of 5.0 is met at 13 seeds. Held reads
       keep their host's read slots for about 30 cycles, and the storm
       figure without any held result is 5.018 to 5.210 (mean 5.131).
     - test=workload (storm figure), the 24-seed sweep of the storm
       throughput run record
   * - B9
     - The park queue is one FIFO, and its head replays only once its slot
       has committed. A read parked on a pending split therefore holds the
       reads of a committed frame behind it, and that slot stays committed
       until the head's own split commits (up to 221 cycles in
       test=random). While any slot is committed the next split waits in
       the split queue, so a second split of the committed frame is
       allocated late, and reads of that frame sent in the meantime are
       parked on the old slot and leave before the second split. The
       order is still the one the interface allows, so no result is wrong,
       but splits of a slice stall for the whole time.
     - minor
     - Open. The storm does not meet the case. At seeds 1 to 3 no read is
       parked in the storm window, and no slice has a committed slot while
       a split waits, so the hold costs the storm no cycle. A
       park queue kept in park order, whose replay register takes the
       oldest read of a committed slot, passes all 12 runs on the
       testbench of commit f8a1d04 and holds a committed slot for at most
       25 cycles. It changes the replay order between frames, so the
       testbench's commit_hold phase and one model rule must follow it,
       and it adds a 16-entry shift store to the slice intake, whose
       outline is frozen.
     - test=random, test=commit_hold; the storm throughput run record for
       the storm

5. Findings on the changes after the freeze
===========================================

The changes listed in specification section 16 were checked by working the
cases below through the specification, the interface and the RTL. Cycle t
is the cycle in which the first named lookup is issued by the intake (stage
4). C1 and C2 are cycles of waits that the intake rule of B6 leaves open,
and both are closed by the same fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - Set S of a slice holds a poisoned entry, and hosts 1 and 2 each send
       ``RD_SHARED`` of line L of S. Host 1's read Q is issued in cycle t.
       Host 2's read R is issued in cycle t+1, because no BI entry of L
       exists yet and Q is not an ``RD_OWN``. In cycle t+4 Q sends
       ``BISnpData`` to every host but 1 and holds its result in its own
       entry X1. In cycle t+5 R finds X1, which is owed host 2's answer and
       is therefore not waited for, sends ``BISnpData`` to every host but 2
       and holds its result in its own entry X2. Host 2 receives the BISnp
       of X1 while R is outstanding and sends ``BICONFLICT``, whose
       acknowledgment is stored behind R. Host 1 does the same for X2, and
       its acknowledgment is stored behind Q. X1 now waits for host 2 and X2
       for host 1, so neither read ever completes, and a split of the frame
       never commits. Every later read of L by another host is held behind
       both entries and keeps its BI entry, so such reads use up the 16
       entries and every read of the slice then waits at the intake. The
       intake exempts ``RD_SHARED`` because it snoops only an exclusive
       owner, which is false in a poisoned set. The same hang follows when
       R is an ``RD_OWN``.
     - serious
     - Fixed in the RTL. At stage 8 each held read counts the BI entries of
       its line that are owed its host's answer, and that many BIConflict
       acknowledgments of its host and line leave at once (4 bits a BI
       entry, specification section 7.5). Such an entry was made after the
       read's intake check, so the host meets its BISnp with the read
       outstanding and before any newer one, and the read is ordered after
       it. Host 2's acknowledgment then leaves at once, host 2 answers X1
       and Q completes, and host 1's acknowledgment follows Q, so R
       completes too. A vector of the entries that still owe the host, as
       first proposed, would also let pass an acknowledgment of a newer
       snoop while the host's answer to the older one is still on its way.
       Interface sections 4.2 and
       8 state the exception. The exception that section 7.4 of the
       specification gave for an eviction of a poisoned entry cannot occur,
       because a poisoned entry is never a victim, and is withdrawn.
     - ``test=conflict``, phases "two shared reads of a poisoned set" and
       "two reads of a poisoned set, the second an ownership read". On the
       RTL before the fix each stops the slice (block not idle after 4,000
       cycles, then no transfer for 6,000 cycles). The message model leaves
       out ECC errors and covers the same cycle of waits through C2.
   * - C2
     - Set S is full, and the entry of line L in its victim way lists hosts
       a and c, which hold L shared. A read W of another line of S, an
       ``RD_SHARED`` of L by host b (B) and an ``RD_OWN`` of L by host a
       (A) are issued in cycles t, t+1 and t+2. Neither B nor A waits at
       the intake, because no BI entry of L exists before cycle t+5 and B
       is not an ``RD_OWN``. In cycle t+4 W evicts L, and its entry Z is
       owed a and c. B misses, allocates L for b alone and evicts the next
       way, and in cycle t+5 it holds its result to wait for Z, which is
       not owed b. A hits B's entry through the set bypass, and in cycle
       t+6 it sends ``BISnpInv`` to b from its own entry Y and holds its
       result. A does not wait for Z, which is owed a. Host b receives Y's
       BISnp while B is outstanding, and its ``BICONFLICT`` acknowledgment
       is stored behind B. Host a receives Z's BISnp while A is
       outstanding, and its acknowledgment is stored behind A. B waits for
       Z, Z for host a, a for A, A for Y, Y for host b and b for B, so the
       slice hangs as in C1. Not waiting for an eviction owed the reading
       host is safe for the data, but a read between them closes the
       cycle.
     - serious
     - Fixed with C1. Z was owed a at A's stage 8, so a's acknowledgment
       leaves at once, a answers Z and B completes. Host b's acknowledgment
       follows B, and A completes. A held read waits only for entries made
       by its own stage 8, and an acknowledgment waits only behind a held
       read older than its snoop, so every chain of waits runs to older
       lookups and cannot close. Without the intake's wait for an
       ``RD_OWN`` in stages 5 to 8 two ownership reads of a shared line in
       consecutive cycles also depend on the count, and ``test=same_set``
       and ``test=random`` seeds 16 and 28 then stopped with two such held
       reads behind each other, so the wait stays, compared by set.
     - ``test=conflict``, phase "eviction of a shared line between a read
       and an ownership read of it", which stops the slice on the RTL
       before the fix. The message model takes each read at the intake
       and looks it up in a later step, and with three BI entries and
       without the count it reaches two held reads that hold each other's
       acknowledgment (variant ``ack_behind_older_snoop``).
   * - C3
     - A split ends its walk with 12 answers outstanding, and they stay
       outstanding. The walk stops in cycle 0. The hold register keeps the
       next walk back in cycles 0 to 63, which is 64 cycles, because the
       hold is still set in the cycle in which its count reaches 63. The
       4 open rows are then written back in cycles 65 to 68, and the next
       walk starts in cycle 69 at the earliest. Specification section 7.2
       gives at most 63 cycles.
     - minor
     - No hardware change. Specification section 7.2 and the protocol
       models document now give at most 64 cycles, followed by the
       write-back of the 4 open rows.
     - Not covered. No test measures the hold.
   * - C4
     - The walk of a split ends with 5 answers outstanding while another
       split waits to be walked. In cycle 1 a BIRsp for the walked split
       retires from the open rows, and the write-back of the open rows
       starts. In cycles 2 to 5 the rows are written and no split BIRsp at
       the head of the slice's BIRsp queue is judged. In cycle 6 the next
       BIRsp for that split no longer finds its rows open and costs a
       read-modify-write, so it retires in cycle 7. The slice retires no
       BIRsp for 5 cycles, while specification section 7.3 and interface
       sections 4.3 and 7 give at least one every two cycles. A host whose
       BIRsp registers hold a BIRsp for that slice delays its BIRsps to
       other slices for as long.
     - minor
     - No hardware change. The delay is still bounded. Specification
       section 7.3 and interface sections 4.3 and 7 now state that a slice
       retires at least one BIRsp in every 6 cycles, which allows for the
       write-back and one read-modify-write.
     - Not covered. No test measures the gap.
   * - C5
     - The specification has two sections numbered 7.4, BISnp credits and
       held read results. Sections 3, 6.3, 15 and 16 of the specification
       and finding B8 cite section 7.4, some for the credits and some for
       the held results, so the reader cannot tell which is meant.
     - minor
     - Fixed. Held read results is section 7.5 of the specification, and
       its citations in sections 3, 6.3, 15 and 16 follow. Sections 14 and
       16 cite 7.4 for the credits.
     - Not applicable.
   * - C6
     - The storm figure was measured for B8 before the B6 change. With the
       testbench in the simulator at ``test=workload`` and seeds 1 to 24,
       the RTL of the B8 merge (fd022ea) gives 5.066 to 5.262 lookups a
       cycle (mean 5.170), close to the storm run record. The RTL with the
       held results gives 4.882 to 5.109 (mean 5.011), and 7 of the 24
       seeds (5, 6, 7, 9, 11, 18 and 23) fall below the goal of 5.0. The
       testbench's own seed gives 5.068. Section 7.4 of the specification
       says that the storm figure includes the cost of the held results,
       but neither it nor section 16 gives the figure, and finding B8 and
       the storm run record still give 5.197.
     - serious
     - The storm figure and its seed sweep are measured again on the RTL
       with the held results, and B8 stays open until they meet the goal.
       With the intake wait of B6 removed the figure is still 4.923 to
       5.147, so the cost lies in the held results themselves and not in
       the wait.
     - test=workload (storm figure), the seed sweep of the storm
       throughput run record

6. Findings at the ports on the held-result RTL
===============================================

The cases below were found at the top's ports on the RTL of commit a3f4339,
by tests written from the interface and by reading the RTL against the
accepted sizes, and then in a review of their fixes. Each fix has a
directed phase that failed before it (testbench known misses, section 1).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - D1
     - Host x holds line L of frame F and sends ``WR_BACK`` of L while
       ``mc_ready`` of F's slice is low. The lookup frees the entry and
       the result waits in the block. A split of F follows, its walk finds
       no entry of L, nothing is owed a BIRsp, and the commit transfers
       while the ``WR_BACK`` result still waits. The dedup engine remaps F
       before the write-back reaches memory. The fix of F2 was not in the
       RTL.
     - serious
     - The slice counts the results of its lookups from stage 8 until they
       leave it, and offers the commit only when those counted as the slot
       was chosen have left. The top counts the results of that slice held
       in its result port when it first sees the commit and opens the
       commit only when they have transferred on ``mc_``.
     - test=commit_hold (write-back held on ``mc_`` across a split, sent
       before the split or after it, of another host and of the writer),
       and a check of every commit in every run
   * - D2
     - Host 0 holds three lines in every slice and holds its BISnp ready
       low while other hosts take the 18 lines. When the ready rises, each
       slice sends two BISnps in a row, and the last six come one every
       two cycles. A buffer that lost a host's arbitration withdrew its
       offer to that host for a cycle.
     - minor
     - A buffer keeps its entry on offer to every host that had room and
       did not take it, and offers an entry to a host only where it is the
       oldest one pending for that host.
     - test=smoke (BISnps of every slice to one host)
   * - D3
     - A ``CONTROL`` write (BIST start or error injection) is followed 0 to
       3 cycles after its W handshake by the core reset. The level rose
       one ``clk_axi`` cycle after the write was held, after the reset
       had stopped ``clk_axi``, so BIST ran or the error was injected
       after the reset.
     - minor
     - The levels rise on the ``clk_axi`` edge that takes the later half
       of the write, so a reset after it finds them high already or finds
       the pulse in core registers that it clears.
     - test=resets (core reset 0.5 to 3.5 cycles after a ``CONTROL``
       write)
   * - D4
     - Eight hosts share every line of frame A, and their answers to its
       walk arrive one every one or two cycles. Each answer of A costs a
       read-modify-write of the acknowledgment SRAM, and the next walk
       waited for a cycle with none under way, 989 and 1,043 cycles after
       the last BISnp of A.
     - serious
     - The walk start needs no SRAM cycle and no longer waits. The
       write-back of open rows may start in the write cycle of a
       read-modify-write and holds off the next read.
     - test=birsp (next walk with answers of the last one every 1 and 2
       cycles)
   * - D5
     - At 16 ways the fail map has 102 bits and the registers showed 96,
       so a march failure in ways 11 to 15 or the acknowledgment SRAM of
       slice 5 left the fail registers clear. The fix of F6 was not in the
       RTL.
     - minor
     - The map is sized from ``WAYS``, and ``BIST_FAIL3`` (0x2C) holds its
       bits 101:96.
     - ``make bist-ways`` at 6, 12 and 16 ways, test=regs, test=bist
   * - D6
     - The fix of D2 holds a slice's entry for a host that lost its
       arbitration for up to five cycles, and newer entries of that slice
       for other hosts wait behind it. One slice's 24 BISnps to a host
       with no other traffic took 142 cycles against 86 before, and the
       storm figure over seeds 1 to 24 went from 4.615 to 5.007 (mean
       4.866) to 4.442 to 5.041 (mean 4.852).
     - minor
     - None. A second offer register in each slice would double the 64-bit
       offer paths across the band. Listed with the storm goal.
     - ``make storm-seeds``
   * - D7
     - The slice takes a new count of results ahead of the commit each
       time it finds the chosen slot busy with BI entries. A stream of
       evictions that snoop only the writer, with ``mc_`` held, can keep
       the commit waiting as long as ``mc_`` is held.
     - minor
     - None. The commit waits for ``mc_`` in any case, and each count
       falls once ``mc_`` takes results.
     - not covered by a directed test
   * - D8
     - The testbench's hosts send a BIRsp once their release of the
       snooped line has completed, not after every earlier ``WR_BACK`` and
       ``CLEAN_EVICT`` as interface section 3.3 requires, so they answer
       sooner than a conforming host may.
     - minor
     - None. The RTL counts an answer whenever it comes, and the storm
       figure rests on these hosts (specification section 12.3).
     - not covered

7. Checked without a fault
==========================

The budgets below were recomputed and showed no failing case.

=======================================  ===================================================
item                                     result
=======================================  ===================================================
north edge pins                          2,912 host pins on the 520 um west of the keep-out,
                                         under 12% of the M3 and M5 tracks
south and west edge pins                 300 ``mc_`` pins on 580 um, 252 pins on 440 um
stage 5 (SRAM read and SEC-DED)          about 825 ps with the SRAM derate, 866 ps with
                                         OCV, within 909 ps less 27 ps, with the uncorrected
                                         compare as the fallback
write-buffer depth                       5 entries reach 12 lookups in 13 cycles with 3
                                         lookups between the decision and the write,
                                         and the 6 of the package leave one spare
slice core                               17,907 um2 of cells and SRAM, 28,000 um2 at 64%
M7 over the slices                       about 360 wires cross a slice column (13% of its
                                         M7 tracks), and the 0.544 um straps leave 87%
held-result registers                    116 bits a BI entry (48, 48, 16, 2 and 2), 1,856
                                         for 16 entries and 24 for the entry index of the
                                         6 result queue entries, 1,880 a slice
held results and acknowledgments         every read reserves a BI entry at the intake and
                                         an acknowledgment takes the entry of its held
                                         read, so at most 16 of each are held and stage 8
                                         never finds an entry missing
BISnp credit loop                        6 registers from the slice BISnp output register
                                         to its credit input, so 6 credits and 6 buffer
                                         entries carry one BISnp a cycle
stale and duplicate BIRsp                a BIRsp counts only with its generation, line
                                         bits and outstanding bit set, so a duplicate of
                                         the last answer of an entry that still holds a
                                         result is dropped and releases nothing
poisoned set, second lookup              the lookup one cycle behind reads the same
                                         double-bit error, counts it once and still finds
                                         the set poisoned
=======================================  ===================================================
