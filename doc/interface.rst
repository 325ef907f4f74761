.. ===========================================================================
.. interface.rst : Pleat-SF ports, messages, registers and ordering
.. ===========================================================================

=======================
Pleat-SF interface
=======================

1. Overview
===========

Pleat-SF tracks, for every line of device memory that a host may cache,
which of the 16 hosts may hold it. Hosts send requests on their request
ports. Each request is looked up in the directory slice that owns its frame
(frame number modulo 6), and the outcome leaves on that slice's lookup-result
port to its memory channel. When a tracking entry must be given up, when a
host asks for ownership, or when the dedup engine splits a frame, the block
sends back-invalidation snoops (BISnp) and counts the responses (BIRsp). A
split is committed on the remap-commit port once every other host has
answered for every line of the frame.

All times below are in cycles of ``clk_core`` unless a clock is named.

2. Ports
========

Every port of the top is registered at the boundary. The ports are listed in
the table below. Host h uses bits ``W*h+W-1`` to ``W*h`` of each packed
vector of width ``16*W``, and slice s uses bits ``48*s+47`` to ``48*s`` of
``mc_data``.

========================  =====  =========  ========  ==============================
port                      dir    width      clock     meaning
========================  =====  =========  ========  ==============================
``clk``                   in     1          source    core clock, 1.1 GHz
``rst_core_n``            in     1          async     core domain reset, active low
``rst_axi_n``             in     1          async     AXI domain reset, active low
``test_mode``             in     1          static    1 in test mode
``scan_en``               in     1          clk_scan  scan shift enable
``scan_in``               in     8          clk_scan  scan chain inputs
``scan_out``              out    8          clk_scan  scan chain outputs
``host_req_valid``        in     16         clk_core  request valid, one per host
``host_req_ready``        out    16         clk_core  request ready
``host_req_data``         in     16 x 80    clk_core  request (section 3.1)
``host_bisnp_valid``      out    16         clk_core  BISnp valid
``host_bisnp_ready``      in     16         clk_core  BISnp ready
``host_bisnp_data``       out    16 x 64    clk_core  BISnp (section 3.2)
``host_birsp_valid``      in     16         clk_core  BIRsp valid
``host_birsp_ready``      out    16         clk_core  BIRsp ready
``host_birsp_data``       in     16 x 32    clk_core  BIRsp (section 3.3)
``mc_valid``              out    6          clk_core  lookup result valid, one per slice
``mc_ready``              in     6          clk_core  lookup result ready
``mc_data``               out    6 x 48     clk_core  lookup result (section 3.6)
``dedup_split_valid``     in     1          clk_core  split request valid
``dedup_split_ready``     out    1          clk_core  split request ready
``dedup_split_data``      in     64         clk_core  split request (section 3.4)
``dedup_commit_valid``    out    1          clk_core  remap commit valid
``dedup_commit_ready``    in     1          clk_core  remap commit ready
``dedup_commit_data``     out    64         clk_core  remap commit (section 3.5)
``axi_aclk``              out    1          clk_axi   forwarded AXI4-Lite clock
``axi_awvalid``           in     1          clk_axi   write address valid
``axi_awready``           out    1          clk_axi   write address ready
``axi_awaddr``            in     8          clk_axi   write byte address
``axi_wvalid``            in     1          clk_axi   write data valid
``axi_wready``            out    1          clk_axi   write data ready
``axi_wdata``             in     32         clk_axi   write data
``axi_wstrb``             in     4          clk_axi   write byte strobes
``axi_bvalid``            out    1          clk_axi   write response valid
``axi_bready``            in     1          clk_axi   write response ready
``axi_bresp``             out    2          clk_axi   write response
``axi_arvalid``           in     1          clk_axi   read address valid
``axi_arready``           out    1          clk_axi   read address ready
``axi_araddr``            in     8          clk_axi   read byte address
``axi_rvalid``            out    1          clk_axi   read data valid
``axi_rready``            in     1          clk_axi   read data ready
``axi_rdata``             out    32         clk_axi   read data
``axi_rresp``             out    2          clk_axi   read response
========================  =====  =========  ========  ==============================

Every valid/ready port transfers in a cycle where valid and ready are both
high at the rising edge of the port's clock. A sender keeps valid and data
stable until the transfer. Ready never depends on the data offered. The
AXI4-Lite port has no AxPROT signals, because the block gives every access
the same treatment.

3. Messages
===========

3.1 Host request
----------------

A host request has the fields below. The host number is given by the port
and is not carried.

========  ===========  =============================================
bits      field        meaning
========  ===========  =============================================
3:0       opcode       table below
19:4      tag          host transaction tag, returned in the result
65:20     line         line address (physical address bits 51:6)
79:66     reserved     must be zero, not read
========  ===========  =============================================

The line address splits into the frame number ``line[45:6]`` and the line
in the frame ``line[5:0]``. The opcodes are the following.

======  ===============  ====================================================
code    name             meaning
======  ===============  ====================================================
0       ``RD_SHARED``    the host reads the line and will cache a shared copy
1       ``RD_OWN``       the host reads the line and will cache it for writing
2       ``WR_BACK``      the host writes a modified line back and drops it
3       ``CLEAN_EVICT``  the host drops a clean copy
4       ``BICONFLICT``   the host has a request in flight to a snooped line
5-15    reserved         looked up as a release that changes nothing; the
                         result is as for ``BICONFLICT``
======  ===============  ====================================================

``RD_SHARED`` and ``RD_OWN`` are reads. The others are releases. The two
classes flow separately (section 4).

3.2 BISnp
---------

========  ==========  =================================================
bits      field       meaning
========  ==========  =================================================
0         opcode      0 ``BISnpInv`` (drop the line), 1 ``BISnpData``
                      (keep at most a shared copy)
46:1      line        line address
63:47     BI tag      returned unchanged in the BIRsp
========  ==========  =================================================

The BI tag is opaque to the host. Its fields are slice index (bits 2:0),
kind (bit 3, 0 for a BI entry and 1 for a split), index of the BI entry or
split slot (bits 7:4) and generation (bits 16:8).

3.3 BIRsp
---------

A host answers each BISnp with exactly one BIRsp, after it has dropped or
downgraded the line. Where it held the line modified, it first writes it back
(``WR_BACK``). A host sends a BIRsp only after the memory channel has
completed every ``WR_BACK`` and ``CLEAN_EVICT`` that it sent before it. The
completion follows the release's lookup result, so those releases have left
the block before the BIRsp arrives.

========  ==========  =================================================
bits      field       meaning
========  ==========  =================================================
16:0      BI tag      the BI tag of the BISnp
31:17     line        line address bits 14:0 of the BISnp
========  ==========  =================================================

3.4 Split request
-----------------

========  ==========  =================================================
bits      field       meaning
========  ==========  =================================================
39:0      frame       frame number to split
43:40     writer      host whose write caused the split
63:44     split tag   dedup engine's identifier, returned in the commit
========  ==========  =================================================

3.5 Remap commit
----------------

========  ==========  =================================================
bits      field       meaning
========  ==========  =================================================
39:0      frame       frame number of the split
59:40     split tag   from the split request
62:60     slice       slice that walked the frame
63        uncorr      the walk looked up a poisoned set (section 5.4)
========  ==========  =================================================

3.6 Lookup result
-----------------

Each host request gives exactly one lookup result, on the port of the slice
that owns its frame, and a notice before it when the result waits for BIRsp
(section 4.2).

========  ==========  ==================================================
bits      field       meaning
========  ==========  ==================================================
3:0       opcode      opcode of the request
7:4       host        requesting host
23:8      tag         tag of the request
25:24     meta        state granted: 0 invalid, 1 shared, 2 any (own),
                      3 notice (section 4.2)
26        snooped     this lookup sent an ownership or downgrade
                      BISnp to other hosts; an eviction's BISnp does
                      not set it
27        uncorr      the set holds a poisoned entry (section 5.4)
35:28     set         directory set
39:36     way         way of the entry used, 0 when no entry was used
44:40     count       number of hosts in the entry after the update
45        parked      the request was parked in the slice (section 6)
46        hit         the line was tracked when looked up
47        evicted     the lookup evicted another line to make room
========  ==========  ==================================================

For a ``BICONFLICT`` the result is the BIConflict acknowledgment. Its meta
is 0 and its hit, count and way report the entry as it stands.

The result that follows a notice (section 4.2) carries the opcode, host, tag
and meta of its request, and its other fields are 0, because the notice
carried them. Its meta is 1 for ``RD_SHARED``, 2 for ``RD_OWN`` and 0 for
``BICONFLICT``.

4. Flow control
===============

4.1 Host requests
-----------------

Each host port has a read queue of 6 entries and a release queue of 2.
``host_req_ready`` is high when the release queue has a free entry and the
block is out of reset and initialized. A host must have at most 6 reads
outstanding. A read is outstanding from its transfer until its lookup result
has transferred on ``mc_``. A read that arrives at a full read queue is
discarded and counted in ``READ_OVERRUNS``. Releases are never held behind
reads. A read that waits, at the top or parked in a slice, never stops a
release of the same host.

Within one host, releases reach their slices in the order they were sent,
and so do the reads for one slice. A read may overtake an older read of the
same host for another slice, because the read queue offers the oldest read
of a slice that has room before an older read for a slice that has none.
Reads for different slices never share a line, set or frame, so their
order has no effect on any result. A release may overtake a read of the
same host.

A host has at most one request of a line outstanding, ``BICONFLICT``
aside, and at most one ``BICONFLICT`` of a line. It sends a read,
``WR_BACK`` or ``CLEAN_EVICT`` of a line only after the memory channel has
completed its earlier request of that line, so the order between its two
classes never matters for one line.

When a BISnp arrives for a line that the host has a read of outstanding,
the host sends ``BICONFLICT`` for that line and waits for its
acknowledgment. If the read's result came before the acknowledgment, the
host answers the BISnp as for a line it holds. Otherwise the read is
ordered after the BISnp, and the host answers at once as for a line it
does not hold. A BISnp of the line that arrives while the acknowledgment
is awaited is handled after it, in the same way.

4.2 Lookup results
------------------

Every lookup transfers once on ``mc_`` in lookup order, as its result or,
for the results listed below, as a notice. A notice is the result with meta
3. The result itself follows later, with the same host and tag, and other
results of the slice may pass it.

==========================================  ======================================================
result that follows a notice                transfers after
==========================================  ======================================================
read of a line with a BI entry that is      every BIRsp that such an entry was owed at the
owed answers at its lookup, its own         lookup, the previous owner's included. An entry also
ownership or downgrade snoop included       owed an answer of the reading host is not waited for
BIConflict acknowledgment of a host and     that read result. The first acknowledgments of that
line whose read result follows a notice     host and line, one for each BI entry of the line that
                                            was owed the host's answer at the read's lookup, do
                                            not wait and follow no notice. A host
                                            handles the BISnps of one line in the order
                                            in which they arrive
==========================================  ======================================================

A snooped owner writes a modified line back before it answers (section
3.3), so a read result never reaches the memory channel before the last
write-back of its line. The memory channel completes a request only on its
result, never on a notice, and completes the results of one line in the
order in which they transfer on ``mc_``.

4.3 Other ports
---------------

``host_birsp_ready`` is high when at least one of the host's two BIRsp input
registers is free at the start of the cycle and the block is initialized.
The top takes one BIRsp a cycle from each host while the slice named in it
has room. Each slice has its own BIRsp queue at the top, which takes up to
two BIRsps a cycle. A BIRsp that its slice's queue does not take may be
passed once by the host's next BIRsp for another slice, and the BIRsps of
one host for one slice keep their order. A host's BIRsp for a slice whose
queue is full delays that host's later BIRsps only for a bounded time,
because every slice retires at least one BIRsp in every 6 cycles.
``dedup_split_ready`` is high when the split register is free
and the block is initialized. A BISnp or result waits in the block as long
as ready is low.

5. Directory
============

5.1 Entries and sets
--------------------

Each slice has 256 sets of 12 ways. The set of a line is
``{line[8:7], line[5:0]}``, so the 64 lines of a frame fall in 64 different
sets of one slice. The stored tag is ``{line[45:9], line[6]}``. An entry
holds tag, state and a 16-bit sharer vector.

=======  ============  =================================================
bit      state         meaning
=======  ============  =================================================
0        valid         the entry tracks a line
1        exclusive     its one sharer may hold the line modified
2        poisoned      the entry replaces one with a double-bit error
=======  ============  =================================================

A single-bit error in an entry is corrected and counted, and the corrected
entry is written back. An entry with a double-bit error becomes a poisoned
entry (section 5.4).

5.2 Allocation and replacement
------------------------------

A read that misses allocates an entry. The way chosen is the first invalid
way searched upwards from way ``set mod 12``, wrapping at 12. If every way
is valid, the victim is the way given by the set's replacement pointer,
which starts at ``set mod 12`` after reset and moves one way up, wrapping,
on each eviction in its set. A poisoned set allocates no entry (section
5.4). Every sharer of the victim receives
``BISnpInv``. The eviction is tracked in a BI entry until all of them have
answered. The result of the read has ``evicted`` set.

5.3 Outcome of each request
---------------------------

The outcome of a request, given the entry E of its line when looked up
(absent on a miss), is the following.

=================  ===========================  ===========================  =======
opcode             E absent                     E present                    meta
=================  ===========================  ===========================  =======
``RD_SHARED``      allocate, sharers {h}        add h, clear exclusive;      S
                                                ``BISnpData`` to the owner
                                                if exclusive and owner != h
``RD_OWN``         allocate, sharers {h},       sharers {h}, exclusive;      A
                   exclusive                    ``BISnpInv`` to the others
``WR_BACK``        no change                    remove h; free if empty      I
``CLEAN_EVICT``    no change                    remove h; free if empty      I
``BICONFLICT``     no change                    no change                    I
=================  ===========================  ===========================  =======

A lookup that sends a BISnp to other hosts (ownership or downgrade) tracks
it in a BI entry, and its result has ``snooped`` set. Removing h from an
entry also clears exclusive. A release from a host that is not a sharer
changes nothing. Section 5.4 replaces this table in a set that
holds a poisoned entry.

5.4 Poisoned sets
-----------------

An entry with a double-bit error no longer names its line or its sharers. It
is counted in ``UNCORRECTABLE`` when a lookup first meets it, and it is kept
in its way as a poisoned entry until the core reset. A poisoned entry stands
for every line of its set, with every host as a possible sharer. It matches
no request, is never changed or freed and is never chosen as a victim. A set
that holds one is a poisoned set, from the lookup that meets the error on.

A lookup of a poisoned set has the outcome below, where E is the entry of
the request's line in another way of the set, if there is one, and h the
requesting host.

=================  ==================================================  =======
lookup             outcome                                             meta
=================  ==================================================  =======
walk               ``BISnpInv`` to every host but the writer; E keeps
                   only the writer or is freed
``RD_SHARED``      ``BISnpData`` to every host but h; E adds h and     S
                   clears exclusive; a miss allocates no entry
``RD_OWN``         ``BISnpInv`` to every host but h; E becomes {h},    A
                   exclusive; a miss allocates no entry
``WR_BACK``,       as in section 5.3, and the poisoned entry keeps     I
``CLEAN_EVICT``    every host
``BICONFLICT``     as in section 5.3                                   I
=================  ==================================================  =======

A read is tracked in a BI entry for the hosts it snoops, and its result has
``snooped`` set. A poisoned set never evicts, because it allocates no entry.
A read that misses there reports way 0 and count 0. Every result of a lookup
of a poisoned set has ``uncorr`` set, and so has the commit of a split whose
walk looked one up. The rules are the same when every way of the set is
poisoned. Each further double-bit error in the set is counted once and adds
a poisoned entry.

Until the core reset, every read and every walked line of a poisoned set
sends a BISnp to 15 hosts, so the system should reset the core soon after
``UNCORRECTABLE`` becomes nonzero.

6. Splits
=========

A split request goes to the slice ``frame mod 6``. Each slice has 16 split
slots. A slice holds the split request port's queue while its slots are
full. From allocation until the commit has transferred on
``dedup_commit_``, the frame is pending in that slice. The dedup engine must
not send a second split of a frame until the commit of the first has
transferred. A slice walks its splits in the order in which it took them.

The slice walks the 64 lines of the frame in order, one lookup each. For
each line that is tracked, every sharer other than the writer receives
``BISnpInv``, and the entry keeps only the writer (if it was a sharer) or is
freed. The commit is offered once the walk has ended, every BIRsp of the
walk has been counted, no BI entry of a line of the frame is outstanding,
and every lookup that the slice made before the walk ended has transferred
on ``mc_``, as its result or its notice. A BI entry made in the cycle the
split was allocated is waited for as well. Results of later lookups may
transfer after the commit. The commit point is the transfer on
``dedup_commit_``. Only then does the slice free the slot and replay the
reads parked on the frame. A new commit is offered at the earliest in the
second cycle after a transfer, so commits leave at most one every two
cycles.

A ``WR_BACK`` looked up before the walk reached its line owes no BIRsp, and
a low ``mc_ready`` may hold its result in the block. The wait for earlier
results keeps it ahead of the commit, whichever host sent it. One that
answers a walk snoop comes before the host's BIRsp (section 3.3), so no
``WR_BACK`` of a line of the frame from a host other than the writer
transfers on ``mc_`` after the commit is offered.

The block orders the transfer on ``mc_`` ahead of the commit, not the
write's completion in memory. The memory channel must complete every
``WR_BACK`` that has transferred on ``mc_`` before the dedup engine remaps
its frame, for example by taking the commit through the memory channel's
write queue or by draining it before the remap.

An eviction of a line that the walk has passed is the exception. The walk
leaves only the writer in the entry and reads of the frame are parked, so
such an eviction sends ``BISnpInv`` to the writer alone. Its BISnp and BIRsp
may come before or after the commit, and a ``WR_BACK`` that the writer sends
for it may reach the memory channel after the commit. At the commit no host
other than the writer holds a line of the frame.

A read of a pending frame is parked and replayed after the commit, in the
order it was parked. Its result has ``parked`` set. Releases of a pending
frame are never parked. They are looked up at once, so a ``WR_BACK`` that
answers a walk snoop reaches the memory channel, and is completed there,
before its host can send the BIRsp that the commit waits for (section 3.3).

7. BIRsp
========

A BIRsp is routed by the slice field of its BI tag. It counts only if the
generation in its BI tag equals the generation of that BI entry or split
slot, its line bits match the line of the entry or frame, and the host's
outstanding bit for that line is set. It then clears that bit. Any other
BIRsp is dropped and counted in ``STALE_BIRSPS``. A slice takes at most one
BIRsp a cycle and at least one in every 6 cycles, which allows for the
write-back of the open rows of a walked split (4 cycles) and one
read-modify-write. Each BI entry and split
slot advances its generation each time it is allocated.

8. Ordering
===========

The table below gives the outcome wherever requests can meet on one line,
set, frame or resource.

====================================  ==================================================
case                                  outcome
====================================  ==================================================
two requests to one line, any hosts   looked up one after the other; each result shows
                                      the entry as the earlier one left it. The order
                                      between hosts is free; the order within one host
                                      and class is kept.
requests to one set in back-to-back   the same: the second sees the first's update,
cycles                                including its replacement pointer
read and release of one host, one     free: the release may be looked up first
line
``BICONFLICT`` and earlier requests   its acknowledgment leaves on ``mc_`` after every
of the same host and line             result of that host and line that was looked up
                                      before it, a read result that waits for BIRsp
                                      included, except for the acknowledgments that
                                      section 4.2 lets pass a held read. A read that
                                      waits at the top, in the slice or parked, or that
                                      such an acknowledgment passes, is ordered after
                                      the BISnp that caused the ``BICONFLICT``.
read of a line with a BI entry owed   a notice in lookup order, the result after those
answers                               BIRsp (section 4.2); other results, releases of the
                                      line included, pass it
read of a set with a BI entry owed    waits in the slice, not looked up, until that
an answer of the reading host, or     answer has been counted or that ``RD_OWN`` has
with an ``RD_OWN`` of the set just    passed stage 8
ahead
read of a pending frame               parked until the commit has transferred
read of a frame whose earlier         parked behind them, even after the commit, so
parked reads are still replaying      that the reads of one host keep their order
read of a frame whose split is        parked; the CAM check covers a split allocated in
allocated in the same cycle           the cycle of the check
read of a frame whose split is sent   looked up at once, ahead of the walk of its line.
but waits for a slot                  Until the walk reaches the set, later lookups of
                                      the set see the entry that the read made, in the
                                      choice of a victim as well. The walk then removes
                                      the reading host unless it is the writer.
release of a pending frame            looked up at once
eviction of a line of a pending       the order against the walk of that line is free.
frame                                 If the walk comes first, the sharers other than
                                      the writer receive the split's BISnpInv and the
                                      writer the eviction's. Otherwise every sharer
                                      receives the eviction's, and the walk finds no
                                      entry. The commit waits for the BI entry if it
                                      addresses a host other than the writer. If it
                                      addresses only the writer, as it must once the
                                      walk has passed the line, the order of the commit
                                      against its BISnp and BIRsp is free.
split and a lookup result of the      results leave in lookup order; parked reads leave
same frame                            after the commit
commit of a split and earlier         offered only after every lookup that the slice
lookup results of its slice           made before the walk ended has transferred on
                                      ``mc_``, as its result or its notice, even while
                                      ``mc_ready`` is low; results of later lookups may
                                      leave after the commit. The memory channel
                                      completes a ``WR_BACK`` of the frame before the
                                      remap (section 6).
several slices' commits               offered in round-robin order of the slices
several slices' BISnps to one host    round-robin order of the slices; one slice's BISnps
                                      to one host keep their order
one BISnp to several hosts            each host takes it on its own; the others do not
                                      wait for a slow host
BIRsp for a BI entry or slot that     dropped and counted (generation mismatch); it
was reused, or a duplicate            releases no waiting read result
BIST start after a transfer           refused, shown in ``STATUS``
====================================  ==================================================

9. Registers
============

The registers are 32 bits wide, on the AXI4-Lite port, at byte addresses
below. A write to an address of the table needs all four strobes and is
otherwise ignored with OKAY. A write to a read-only register and a read of
``CONTROL`` are answered OKAY. The write is ignored and the read returns 0.
An access to any other address returns SLVERR and read data 0, whatever
its strobes. Counters are
16-bit, saturate at 65535, count events of all slices, and are cleared by a
write of any value to their address or by the core reset.

Software must not write ``CONTROL`` with slice 6 or 7, with bits 12 and 13
both set, or with bit 0 set while ``STATUS`` shows a slice not initialized or
a BIST running.

=======  ==================  ====  ================================================
offset   name                type  content
=======  ==================  ====  ================================================
0x00     ``ID``              RO    0x5053_4601
0x04     ``CONTROL``         WO    bit 0 start BIST in every slice; bits 10:8 slice
                                   for error injection; bit 12 inject a single-bit
                                   error, bit 13 a double-bit error, into the next
                                   directory write of that slice
0x08     ``STATUS``          RO    bits 5:0 slice initialized; 11:6 BIST running;
                                   17:12 BIST done; 23:18 BIST start refused
0x0C     ``BIST_FAIL0``      RO    fail map bits 31:0
0x10     ``BIST_FAIL1``      RO    fail map bits 63:32
0x14     ``BIST_FAIL2``      RO    fail map bits 95:64
0x18     ``CORRECTED``       RC    single-bit directory errors corrected
0x1C     ``UNCORRECTABLE``   RC    double-bit directory errors, each counted once
0x20     ``STALE_BIRSPS``    RC    BIRsp dropped
0x24     ``READ_OVERRUNS``   RC    reads discarded at a full read queue
0x28     ``COMMITS``         RC    remap commits transferred
0x2C     ``BIST_FAIL3``      RO    bits 5:0 fail map bits 101:96
=======  ==================  ====  ================================================

Fail map bit ``(WAYS+1)*s+r`` is set when SRAM r of slice s failed its last
march, where r is 0 to ``WAYS``-1 for the way SRAMs and ``WAYS`` for the
acknowledgment SRAM. At the planned 12 ways that is bit ``13*s+r``, and the
map has 78 bits. Bits above the map read 0, and the map reaches
``BIST_FAIL3`` only at 16 ways.

10. Resets
==========

Each domain has its own asynchronous reset, synchronized in the block.

================  ==================  ===========================================
reset             minimum low         effect
================  ==================  ===========================================
``rst_core_n``    16 clk cycles       every core register, the slices, the
                                      counters and ``clk_axi`` (held low until
                                      the reset ends), then the initialization
                                      pass
``rst_axi_n``     8 clk_axi cycles    the AXI4-Lite slave and ``CONTROL``. It
                  with ``clk_axi``    needs ``clk_axi`` running, so it must end
                  running             at least 8 clk_axi cycles after
                                      ``rst_core_n`` ends
================  ==================  ===========================================

While ``rst_core_n`` is low and during the initialization pass (256 cycles
after the synchronized reset ends), every core-domain ready and valid output
is low. While ``rst_axi_n`` is low, every AXI ready and valid output is low.
A core reset alone leaves the AXI registers as they were but stops
``clk_axi``, so no AXI transfer takes place during it. An AXI reset alone
leaves the core domain running: lookups, splits and counters go on.

A core reset ends every split, empties the directory and drops every read
result and acknowledgment that waits for BIRsp. It is valid only
when the host link layers are reset with the core domain, so that no host
holds a line of device memory afterwards and no BISnp sent before the reset
is answered after it. The dedup engine must resend a split that had not
committed before the reset.

11. Initialization and BIST
===========================

After the core reset each slice writes every way row as an invalid entry
with its check bits, and every acknowledgment row as zero, in 256 cycles.
Until then ``STATUS`` shows the slice not initialized and no port takes a
transfer.

A BIST start is accepted only before the first transfer on any core-domain
port after the core reset. It runs a march (w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; up r0) on all 13 SRAMs of each slice in parallel, then the
initialization pass. A start at any other time is refused and shown in
``STATUS``. The fail map keeps the result of the last march until the next
start or core reset.

12. Latency
===========

Latency is counted from the clock edge at which a request is loaded into
its host input register (the edge at which it transfers) to the edge at
which its outcome is loaded into an output register. With ready high on
every port, the outcome then transfers one edge later. Without contention, a
request reaches the ``mc_`` output register after 9 cycles, and a BISnp that
it causes reaches the ``host_bisnp_`` output register after 11 cycles. The
bound is 11 cycles for both. For a result that waits for BIRsp, the notice
is the outcome that the bound covers (section 4.2).
