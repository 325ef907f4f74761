.. ===========================================================================
.. spec.rst : Pleat-SF snoop filter specification
.. ===========================================================================

=========================
Pleat-SF specification
=========================

1. Design
=========

Pleat-SF is the back-invalidation snoop filter of a CXL pooled-memory device
that lets 16 hosts share deduplicated memory frames. For every line of device
memory that a host may cache, the block records which hosts may hold it. It
sends BISnp to hosts when a tracking entry is given up, when a host asks for
ownership and when the dedup engine splits a frame copy-on-write. It counts
the BIRsp that come back and tells the dedup engine when a split may commit.
A frame is 4 KiB (64 lines of 64 bytes). A line address has 46 bits (host
physical address bits 51:6) and a frame number 40 bits. The block is built in
ASAP7.

The block has two levels, which are listed below. The top instantiates the
slice with no parameter override, so the sizing parameter ``WAYS`` is set
once, in ``sf_pkg``. The cell counts of both levels are given in section 14.

=========  ============  ============================================
level      module        macros
=========  ============  ============================================
slice      ``sf_slice``  12 ``fakeram_256x64`` behind ``sf_way_ram``,
                         1 ``fakeram7_64x256`` behind ``sf_ack_ram``
top        ``pleat_sf``  6 ``sf_slice``
=========  ============  ============================================

Slice s owns the frames whose number is congruent to s modulo 6, and each
slice serves one DDR5 channel. The six slices are one netlist, one layout and
one power grid, each placed in R0. At 12 ways the block contains 78 SRAMs.

1.1 Slice units
---------------

A slice accepts one lookup per cycle, from a host or from its own split
sequencer. Its units are the following.

===================  ===========================================================
unit                 content
===================  ===========================================================
intake               input registers, read and release intake queues,
                     16-entry split-frame CAM (40-bit frame numbers), park
                     queue, arbitration between replays, walk lookups, reads
                     and releases
lookup pipeline      12 way SRAMs, SEC-DED decode, tag compare, set bypass,
                     one write buffer per way, replacement pointers in flops,
                     lookup-result register
BI issue queue       BISnp queue (line, host vector, BI tag) and the 16 BI
                     entries that wait for their BIRsp
result output        lookup-result queue towards the ``mc_`` port
split sequencer      16 split slots, the walk, the acknowledgment SRAM with
                     4 rows a slot, outstanding counts in flops, the commit
BIST                 march engine for the 13 SRAMs and the initialization pass
===================  ===========================================================

1.2 Top units
-------------

The top holds the units below.

=====================  ===========================================================
unit                   content
=====================  ===========================================================
host ports             16 groups of request, BISnp and BIRsp registers under
                       their pins, with each host's read queue (one offer
                       register) and release queue
request crossbar       slice selection and six 16-to-1 round-robin arbiters with
                       their request muxes, credit counters for each slice
BI crossbar            a 6-to-1 arbiter per host, multicast BISnp entries retired
                       once every addressed host has taken them
response crossbar      BIRsp routed by the slice index of the BI tag, with a
                       queue for each slice
dedup and ``mc_``      split routing by frame modulo 6, commit arbitration,
                       six result buffers and ``mc_`` output registers
control                AXI4-Lite slave, registers, BIST control, fail map,
                       event counters
clock, reset, test     divider and test clock mux wrapper, a reset synchronizer
                       for each port group and each slice, scan ports and
                       chain stitching
=====================  ===========================================================

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The clock names are fixed, because the locked limits refer to them.

=============  ===========================  =======  =====  ==========================
clock          source                       period   mode   registers
=============  ===========================  =======  =====  ==========================
``clk_core``   port ``clk``                 909 ps   func   slices, crossbars, every
                                                            port other than AXI
``clk_axi``    ``clk_core`` divided by 2    1818 ps  func   AXI4-Lite slave and
                                                            registers
``clk_scan``   port ``clk``                 10 ns    shift  every scan flop
=============  ===========================  =======  =====  ==========================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on every clock. Timing
is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.
``clk_axi`` is made by one register of the clock-divider wrapper, so it has a
fixed phase to ``clk_core`` and paths between the two are timed as
synchronous paths. The divided clock leaves on ``axi_aclk`` so that the
AXI4-Lite master runs on the same edges, and the ``axi_`` ports are timed
against ``clk_axi``.

2.2 Modes
---------

Each mode has its own SDC, and the mode names are fixed.

=========  =============  ===========  ========================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  ========================================
func       0              0            ``clk_core`` and ``clk_axi``
shift      1              1            ``clk_scan`` on every chain, passed to the
                                       AXI domain by the test clock mux
=========  =============  ===========  ========================================

2.3 Resets
----------

Each clock domain has an active-low asynchronous reset. It is asserted
asynchronously through a reset synchronizer wrapper, released on the second
edge of its own clock, and used as a synchronous reset behind the wrapper,
because the ASAP7 scan flops have no asynchronous reset. The minimum
lengths below are those of Pleat-SF interface section 10, with what each
length must clear.

==============  =====================  =================================================
reset           minimum low            what it must clear
==============  =====================  =================================================
``rst_core_n``  16 ``clk_core``        the core synchronizer, the divider (``clk_axi``
                cycles                 is held low), every core register, credit counters
                                       set to their depths, then the initialization pass
``rst_axi_n``   8 ``clk_axi`` cycles   the AXI synchronizer, the AXI4-Lite slave and
                with ``clk_axi``       ``CONTROL``
                running
==============  =====================  =================================================

Every boundary ready and valid output is forced low by the synchronized reset
of its domain on a timed path, so no transfer is taken in the cycle a reset
asserts. The top has one core reset synchronizer for each port group and one
for each slice, all fed from ``rst_core_n`` and each placed beside the logic
that it resets. Each forces the valid and ready outputs of its group low
at once, and each slice receives the output of its synchronizer as
``rst_n``. A single synchronizer at the west end of the band would have to
reach the ``mc_`` port gates about 600 um away within the cycle. Clock gates
are opened while their domain is in reset, so that gated registers see the
synchronous reset. The initialization pass (section 9)
counts as part of the core reset, and the core-domain readies stay low until
it ends.

A core reset alone leaves the AXI registers as they were. It stops
``clk_axi``, so no AXI transfer takes place during it, and an AXI transaction
that was open resumes when the clock returns. A write is made at the
``clk_axi`` edge that transfers the later of its address and its data. A
``CONTROL`` write or counter clear made before the core reset asserts has no
effect after the reset, even when its response is given after the reset. An
AXI reset alone leaves the core domain running, and lookups, splits and
counters go on. When both resets are applied, the AXI reset must end at least
8 ``clk_axi`` cycles after the core reset ends, because its synchronizer needs
``clk_axi`` edges. What a core reset does to splits in progress and to the
answers of BISnps sent before it is stated in Pleat-SF interface section 10.

The initialization pass leaves the directory empty. A core reset therefore
keeps the snoop filter coherent only when no host holds a line of device
memory as it ends, so the host link layers must be reset with the core
domain.

3. Lookup pipeline and latency
==============================

The contention-free path from the host input register to the output
registers is allotted as below. Edge n loads the register named in row n, and
the logic named in row n runs in the cycle that ends at edge n.

=====  =====  ===================================================================
edge   level  register loaded and the logic before it
=====  =====  ===================================================================
0      top    host input register (the request transfers)
1      top    request register near the band middle, slice selected by frame
              number modulo 6
2      top    per-slice 16-to-1 arbitration and request mux, crossbar register
              above the slice column
3      slice  slice input register
4      slice  split-CAM check and stall, SRAM address and drain select
5      slice  SRAM read and SEC-DED correction
6      slice  tag compare with the write-buffer bypass
7      slice  previous-cycle set bypass, update, victim, write-buffer entry,
              BI decision
8      slice  slice output registers (lookup result, BI queue head)
9      top    ``mc_`` output register, BISnp buffer
10     top    per-host 6-to-1 BISnp arbitration
11     top    ``host_bisnp_`` output register
=====  =====  ===================================================================

A request therefore reaches the ``mc_`` output register after 9 cycles and a
BISnp that it causes reaches the ``host_bisnp_`` output register after 11.
The limit of 11 cycles applies to both. A read result that waits for BIRsp
meets it with its notice (section 7.5). The testbench measures it in every
run, in the terms of Pleat-SF interface section 12.

Stages 2 and 5 have the least margin at SS. The stage 5 figure is an
estimate, because the SRAMs have only a typical timing view, which is
derated by 10% for SS. The register of edge 1 is placed beside the request
muxes near the middle of the band, so the wire from a host's pins to the
middle falls in cycle 1 and cycle 2 carries only the arbitration, the mux
and the wire to the slice column. If placed timing shows stage 5 short, the
tag compare can run on the uncorrected tags beside the SEC-DED decode and
replay the lookup on a nonzero syndrome, which keeps the 11 cycles. The
split-CAM check includes a split allocated in the same cycle.

4. Messages
===========

The fields of the host request, BISnp, BIRsp, split request, remap commit
and lookup result are given in Pleat-SF interface section 3, and the BI tag
fields in its section 3.2. The slice-side forms of these messages, which drop
the slice index from the BI tag and add the host number or host vector, are
given in Pleat-SF integration notes section 9. Bit positions are defined once,
in ``sf_pkg``.

5. Directory
============

5.1 Way entry and SEC-DED code
------------------------------

A way entry has 57 data bits and 7 check bits, stored as one 64-bit word of
its way SRAM. The data bits are placed as follows.

=======  ===========  =================================================
bits     field        meaning
=======  ===========  =================================================
37:0     tag          ``{line[45:9], line[6]}``
40:38    state        valid (38), exclusive (39), poisoned (40)
56:41    sharers      one bit per host
63:57    check        SEC-DED (64,57) check bits
=======  ===========  =================================================

The code is a Hsiao code. Each data bit has a 7-bit column of odd weight
of at least 3: the 35 columns of weight 3, the 21 of weight 5 and the one of
weight 7, taken in ascending order of weight and then of value. Check bit j
(word bit 57 + j) is the XOR of the data bits whose column has bit j set. The
syndrome is the stored check bits XOR those computed on read. A zero syndrome
is clean. An odd-weight syndrome is a single-bit error in the data bit with
that column, or in check bit j for a syndrome of weight one. A nonzero
syndrome of even weight is a double-bit error. The all-zero word is a valid
codeword, so the invalid entry written by the initialization pass is zero.

A corrected entry is counted in ``CORRECTED`` and written back. An entry with
a double-bit error has lost its line and its sharers. It is counted in
``UNCORRECTABLE`` and written back as the poisoned entry, which is valid and
poisoned, with a zero tag and every host a sharer. The poisoned entry stands
for every line of its set until the core reset, with the outcomes of Pleat-SF
interface section 5.4. Stage 6 leaves poisoned ways out of the tag compare.
Stage 7 sends the BISnps of a poisoned set to every host but the requester
(or the writer, for a walk) and allocates no entry in it, so a poisoned way
is never written again. Later lookups read the poisoned entry with a clean
code and do not count it. The lookup one cycle behind the first reads the
same error, and stage 7 takes the first one's write-back of that way as a
repair already made, so it is not counted twice either.

An earlier rule rebuilt the lowest such way as the request's line and freed
the others. The line that the way had tracked was then unknown to the walk,
and a split could commit while a host still held it (Pleat-SF design review,
S4). Error injection through ``CONTROL`` flips data bit 0 (single) or data
bits 0 and 1 (double) of the next way write in the selected slice.

5.2 Set and tag
---------------

The set of a line is ``{line[8:7], line[5:0]}`` and its tag
``{line[45:9], line[6]}``. The set therefore takes the line number within the
frame and frame bits 2:1, while frame bit 0 lies in the tag. Because the
slice is chosen by the frame number modulo 6, frame bit 0 of every frame in a
slice equals bit 0 of the slice index, and frame bits 2:1 spread the frames of
a slice over the four set groups. The 64 lines of one frame fall in 64
different sets of one slice.

5.3 Replacement
---------------

A read that misses takes the first invalid way, searched upwards from way
``set mod WAYS`` with wrap-around. If every way is valid, the victim is the
way of the set's replacement pointer, which starts at ``set mod WAYS`` after
reset and moves up one way, wrapping, at each eviction in its set. The
pointers (256 of 4 bits) live in flops, since they change on every
eviction and the set bypass reads them in the same cycle. A poisoned set
(section 5.1) allocates no entry, so a poisoned entry is never a victim. Starting every
set at a different way spreads the lines of one frame over all ways, which
keeps the write buffers near their even-spread rate (section 6.2).

6. Updates
==========

6.1 Set bypass
--------------

An update is decided at stage 7, two cycles after its SRAM read. The tag
compare at stage 6 takes every update that has reached a write buffer since
the request read its set. Stage 7 also takes the update that the previous
lookup made in the cycle before when the set is the same, together with its
replacement pointer, and decides hit, merge, victim and BI again on that way
in the same cycle. Back-to-back lookups to one set therefore see each other's
updates.

6.2 Write buffers
-----------------

Every lookup reads all ways of its set, and each way SRAM has a single
port, so an update cannot be written in the cycle it is made. It goes to the
write buffer of its way instead, and merges with an entry there for the same
set. Every read searches the buffers. A buffer writes its lowest occupied
slot, not its oldest entry, into its SRAM in any cycle in which stage 5 does
not read. This order is safe because entries of one set merge, so a buffer
never holds two entries for one SRAM row. A lookup adds at most one entry
to any one buffer, including the write-back of a corrected entry.

The intake decides at stage 4 whether the next SRAM slot is a lookup or a
drain cycle, which writes one entry of every buffer. It inserts a drain
cycle when any buffer has no more free entries than the lookups in stages 5
to 7, whose updates have not yet reached the buffers. Let N be that count of
lookups (at most 3) and D the buffer depth. Admitting a lookup needs at
least N + 1 free entries, so no update ever finds its buffer full and stage
7 never stalls.

The depth follows from the two rate bounds when every lookup writes:

* With writes spread evenly over the 12 ways, one drain cycle retires one
  entry of each way. Twelve lookups then need one drain cycle, and the bound
  is 12 lookups in 13 cycles, provided every buffer holds an entry when the
  drain reaches the SRAM. A drain is inserted once the fullest buffer holds
  D - N entries, and the emptiest buffer then holds at least D - N - 1. The
  bound therefore needs D - N - 1 >= 1, so D >= N + 2 = 5.
* With every write in one way, each lookup reads that way and adds an entry
  that needs a cycle without a read. The bound is one lookup in two cycles,
  and it is reached at any depth of 2 or more.

``WRITE_BUFFER_DEPTH`` is 6, one entry above the bound, so that a lookup
that also writes back a corrected entry in another way does not unbalance
the buffers by more than the spare entry. For the block, the bounds are 5.54
lookups a cycle with writes spread evenly and 3.0 with every write in one
way. The storm figure of the testbench includes the one-way pattern.

6.3 Intake queues and reserved resources
----------------------------------------

Stages 5 to 7 cannot stall, because the set bypass and the write-buffer
count assume one lookup a cycle behind the SRAM read. Every resource that a
lookup may take after its read is therefore reserved at the intake, counting
the lookups between the intake and the stage that takes the resource. Write
buffers are taken at stage 7, and BI entries and queue entries at stage 8.

Reads and releases wait in separate intake queues, each with its own credit
at the top, and every read also holds a park reservation. The queues,
credits and reserved resources are listed below.

=======================  =======  ===============================================
queue or credit          entries  taken by
=======================  =======  ===============================================
read intake queue        8        every read, one read credit each
release intake queue     8        every release, ``BICONFLICT`` included, one
                                  release credit each
park reservation         16       every read, so that a read that must park
                                  always finds a park queue entry
result queue             6        every host lookup and replay
BISnp queue              6        every read, replay and walk lookup
BI entries               16       every read and replay, kept while its result
                                  waits for BIRsp (section 7.5)
write-buffer room        6 a way  every lookup (section 6.2)
=======================  =======  ===============================================

A read waits at the head of the read intake queue while a BI entry, a BISnp
queue entry, a result queue entry or the write-buffer room that it may need
is not free. It also waits while a BI entry of its set is owed an answer of
its own host, or an ``RD_OWN`` of its set is in stages 5 to 8 (section 7.5).
Such a read is not parked. A release waits only for its result
queue entry and write-buffer room, in its own queue, so a release never
waits behind a read. Replays of parked reads go first, and walk lookups,
reads and releases then take turns.

7. BI queue, splits and BIRsp
=============================

7.1 Evictions and ownership snoops
----------------------------------

A BISnp for an eviction or for an ownership or downgrade request is tracked
in a BI entry, which keeps its line, its frame number, its host vector and
its generation until every addressed host has answered. Outstanding answers
of a BI entry are counted in flops. A split does not commit while a BI entry
of a line of its frame is outstanding, including one made in the cycle the
split is allocated, unless the entry is an eviction that addresses only the
writer (section 7.2).

7.2 Splits
----------

A split takes a slot and enters its frame in the split-frame CAM. It is
allocated only when no committed slot still has parked reads to replay, so
that a frame is never pending in one slot while its reads replay from
another. The sequencer injects walk lookups for lines 0 to 63 of the frame,
one at a time, between host lookups. For each tracked line every sharer other than
the writer receives ``BISnpInv``, and the outstanding bits of the line (one
per host) are set in the slot's acknowledgment rows. Each slot has 4 rows of
one ``fakeram7_64x256`` (16 slots x 4 rows), each row holding 16 lines x 16
hosts. The count of outstanding acknowledgments of each slot is kept in
flops for the commit.

The next walk starts once the split walked before it has at most 8
answers outstanding, or at most 64 cycles after that walk ended, and after
the write-back of the 4 open rows. The rows of
the split being walked are held in flops, so its BIRsps retire one a cycle,
while a BIRsp for an earlier split costs a read-modify-write of two cycles
(section 7.3). Without the hold, late answers of each split queue behind
these read-modify-writes and keep the BI entries and the next walks waiting.
The bound of 64 cycles keeps a slow host from stopping the walks. The
write-back takes 4 cycles. It waits at most one cycle, while a
read-modify-write already under way writes its row, and it holds off the
next read-modify-write, so BIRsps for other splits do not delay the next
walk.

A slot is ready to commit once its walk has ended and its count is zero.
The commit is then offered once no BI entry of a line of the frame is
outstanding and every lookup result that the slice had made when the slot
was found ready has transferred on ``mc_``, or its notice has. The commit
point is the transfer on ``dedup_commit_``, which the top reports to the
slice with ``commit_taken``. Only then does the slice free the slot, remove
the frame from the CAM and replay the reads parked on it.

A host that held a line modified when a walk snooped it sends its BIRsp
only after the memory channel has completed the write-back (Pleat-SF
interface section 3.3), so the count covers every write-back that a walk
snoop causes. A write-back looked up before the walk reached its line
removes its host from the entry and owes no BIRsp, and its result can still
be held in the block by a low ``mc_ready`` when the count reaches zero. Only
the wait for earlier results keeps such a write-back ahead of the commit,
the writer's included.

The results ahead of a commit are counted at both levels, so that results
of later lookups, which steady traffic keeps sending, never hold it. The
sequencer counts each lookup result from stage 8 until it or its notice
leaves the slice. It takes that count when it finds a slot ready and offers
the commit once as many results have left, since these are the oldest. The
walk ends at stage 8 in lookup order, so every lookup ahead of the walk's
last is counted. The slice's ``commit_valid`` rises at least two cycles
after ``result_valid`` of the last counted result. When the top first sees
the commit, it takes the number of results held in that slice's result
buffer and ``mc_`` register and passes the commit to the arbitration once
as many have transferred on ``mc_``. The top's count is registered ahead of
the arbitration, so that no logic is added after ``dedup_commit_ready``, and
it delays a commit by one cycle when no result is held.

The sequencer checks the registered BI entries in the cycle before it
offers the commit, and not again while the commit is offered. An entry
allocated in the check cycle, or made later by a lookup then in stages 4 to
8 or by any later lookup, is not seen. Each such lookup comes after the walk
lookup of its line, which left only the writer in the entry, and a read of
the frame is parked at stage 4. The entry is therefore an eviction by a read
of another frame, addressed to the writer alone, and the commit may transfer
before its BIRsp (Pleat-SF interface section 8). Releases, ``BICONFLICT``
included, make no BI entry, a poisoned set never evicts, and a second split
of the frame is allocated only after the commit.

A read of a pending frame is parked and replayed after the commit, so
lookups of other frames pass it. A read of a frame that arrives while older
parked reads of that frame are still replaying is parked behind them, so the
reads of one host keep their order, and its result also has ``parked`` set.
Releases of a pending frame, ``BICONFLICT`` included, are never parked. A
write-back of a modified line is therefore
looked up while the split that needs it is waiting, and a ``BICONFLICT``
acknowledgment leaves on ``mc_`` after every earlier result of that host and
line.

7.3 BIRsp
---------

A BIRsp counts only if the generation in its BI tag matches the slot or
entry, its line bits match, and the host's outstanding bit is set. Any other
BIRsp is dropped and counted in ``STALE_BIRSPS``. A BIRsp whose slice field
is 6 or 7 names no slice, so the top drops it and counts it there too.

Each slot and BI entry advances its 9-bit generation at each allocation, and
every generation restarts at 0 on the core reset. A late BIRsp to a BISnp
sent before the reset could then match a new allocation. This is safe only
with the core-reset rule of Pleat-SF interface section 10, under which the
host link layers are reset with the core domain and no such BIRsp arrives.

The head of the BIRsp queue is registered, which adds one cycle of latency
to every BIRsp. The acknowledgment SRAM has no write mask, so each change to
it is a read-modify-write of a 256-bit row. The retire rates therefore
depend on where the outstanding bit lies, as listed below.

=========================  ==================  =================================
BIRsp for                  rate                retired in
=========================  ==================  =================================
a BI entry                 one a cycle         flops
the split being walked     one a cycle         open rows held in flops, each
                                               written back once
any other split            one every 2 cycles  its acknowledgment row, read and
                                               written
=========================  ==================  =================================

The sustained rate of a mix is measured by the testbench. Each host port
has two BIRsp input registers, so it takes one BIRsp a cycle with a
registered ready, and offers one of them to the response crossbar. The
crossbar has a BIRsp queue for each slice with two round-robin arbiters,
one for hosts 0 to 7 and one for hosts 8 to 15. A queue takes a BIRsp of
each half in a cycle while it has two entries free, the halves take turns
while it has one, and an empty queue passes its first BIRsp straight to its
output register. When the queue of the offered BIRsp does not take it, the
port offers its other BIRsp in the next cycle if that one is for another
slice. A BIRsp is passed over once in this way and is then offered until it
is taken, and the BIRsps of one host for one slice keep their order. A
BIRsp for a slice whose queue is full therefore holds the host's BIRsps to
other slices after the first. The delay is bounded, because every slice
retires at least one BIRsp in every 6 cycles. The longest gap comes when
the 4 open rows of a walk that has ended are written back between two
read-modify-writes, either of that split or of another one.

7.4 BISnp credits
-----------------

A slice sends a BISnp only with a credit for the top's BISnp buffer of that
slice. The round trip of a credit takes 6 cycles, through the registers
listed below. The slice may spend a credit in the cycle after it reaches the
credit input register, so the count itself adds no cycle.

=====  ============================================================
cycle  register
=====  ============================================================
1      slice BISnp output register
2      buffer entry, pending hosts
3      buffer offer register, taken by the hosts
4      registered takes, entry retired
5      buffer credit register
6      slice credit input register, credit spent
=====  ============================================================

A slice looks up one line a cycle, and every read, replay or walk lookup may
send a BISnp. Their answers retire at one a cycle for the split being walked
and for BI entries (section 7.3), and each host port takes one BIRsp a
cycle, so the link is sized for one BISnp a cycle. That needs one credit for
each cycle of the round trip, and ``BISNP_CREDITS`` is 6, which is also the
depth of each slice's BISnp buffer at the top. With 4 credits and a loop of
7 cycles the link carried at most 4 BISnps in 7 cycles, and the BISnp queue
then held the intake.

7.5 Held read results
---------------------

A snooped owner writes a modified line back before it sends its BIRsp, so a
read result may reach the memory channel only after the BIRsp of every
earlier snoop of its line (Pleat-SF interface section 4.2). At stage 8 the
slice compares the line of each read with the lines of the BI entries that
are still owed answers. A read result is held when its own lookup made an
ownership or downgrade snoop, or when such an entry of its line exists that
is not also owed the reading host's answer. A host with a read outstanding
holds no modified copy of the line, so that entry needs no wait. The result
goes to the result queue as a notice (meta 3), so ``mc_`` keeps the lookup
order, and the BI entry keeps a wait vector of those entries. Once every
entry in the vector has all its answers, the result leaves again with only
its opcode, host, tag and meta, because the notice carried the other fields
(Pleat-SF interface section 3.6). A read that snoops holds its result in its
own entry, a read that evicts holds it in the eviction's entry, and any
other read takes the entry that the intake reserved for it, with no host
outstanding. A held result is loaded into the output register ahead of the
result queue, because the write-backs that other held results wait for may
be in that queue, but never ahead of its own notice. Each queue entry
therefore carries the index of its BI entry, and each BI entry counts its
notices still in the queue.

A BIConflict acknowledgment of a host and line is stored in the entry of a
held read of that host and line, after its notice, and leaves after that
read. A read waits at the intake while a BI entry of its set is owed an
answer of its own host, or an ``RD_OWN`` of its set is in stages 5 to 8, so
every BISnp of the line that reaches the host while the read is outstanding
was made after the read's stage 4. A few are still made before its stage 8,
by an eviction of the line by a lookup of another line ahead of it and by
the downgrade snoops of a poisoned set, which lists every host (Pleat-SF
interface section 5.4). These are older than the read, which
does not wait for them, and the host meets them first. At stage 8 each held
read therefore counts the entries of its line that are owed its host's
answer, and that many acknowledgments of its host and line leave at once,
before the read, with no notice. The read is ordered after those snoops,
and the host answers them as for a line that it does not hold. Only later
acknowledgments wait behind the read.

Without that count two held reads can each hold the other's
acknowledgment, and the slice stops (findings C1 and C2 of the Pleat-SF
design review, section 5). Every wait then runs to an older lookup: a held
read waits only for entries made by its own stage 8, and an acknowledgment
waits only behind a held read that is older than its snoop. The count
assumes that a host meets the BISnps of one line in the order in which they
were sent. The intake compares only the set, which saves the tag
comparators, and a read behind an entry or ``RD_OWN`` of another line of its
set is only delayed. A host keeps at most one
``BICONFLICT`` of a line outstanding (Pleat-SF interface section 4.1), so
one acknowledgment register for each entry is enough.

Each BI entry gains the registers below, 61 bits for each of the 16
entries. With the 4-bit entry index in each of the 6 result queue entries a
slice gains 1,000 register bits.

======================  ======  ============================================
register                bits    content
======================  ======  ============================================
held read               21      opcode (``RD_OWN`` or not), host and tag of
                                the read that waits
acknowledgment          16      tag of the BIConflict acknowledgment behind it
wait vector             16      the entries that the held result waits for
older snoops            4       acknowledgments of its host that may pass it
held, acknowledged      2       which of the two are waiting
notices                 2       notices of the entry still in the result queue
======================  ======  ============================================

The stage 8 line is compared with the line of each BI entry in 16
comparators of 46 bits, and the set of each intake candidate (the head read
and the head replay) with the set of each entry and of each ``RD_OWN`` in
stages 5 to 8, in 20 comparators of 8 bits each. No queue depth or
credit changes. Every read already reserves a BI entry at the intake, so at
most 16 results and 16 acknowledgments are held. A notice takes the result
queue entry that the intake reserved for its lookup, and the held result
takes none, but each takes an ``mc_`` transfer and a result credit. An entry
stays allocated until its held result and acknowledgment have left, and a
read of a line that is owed answers takes an entry that it would not have
taken before. The storm figure of the testbench includes this cost (section
16). In
the storm a held read waits about 30 cycles and keeps one of its host's 6
read slots meanwhile. That wait, not the notice's transfer, is the cost,
which is why the notice stays.

A stale or duplicate BIRsp is dropped (section 7.3) and clears no
outstanding bit, so it releases no held result. A core reset clears every
BI entry with its held result and acknowledgment.

8. Host flow control
====================

Each host port has a read queue of 6 entries and a release queue of 2, and
``host_req_ready`` follows the release queue only (Pleat-SF interface section
4.1). Ready cannot depend on the request offered, so reads are limited by
the host, which keeps at most 6 reads outstanding, and the read queue never
overflows. A read costs the top a read credit and a park reservation of its
slice, and a release costs a release credit only (section 6.3).

The read queue has one offer register, which drives the host's single
read bus (1 valid bit, 6 slice bits and 66 request bits) to the six lanes
of the request crossbar. Each entry keeps the slice selected from its frame
when it is written. In every cycle the queue loads the offer register with
one of its reads, chosen from the oldest read of each slice in the order
below. Reads of one host for one slice therefore keep their order
(Pleat-SF interface section 4.1).

======  ===================================================================
order   read offered in the next cycle
======  ===================================================================
1       the oldest read of a slice whose lane shows read room, other than
        the read offered now
2       the read offered now, when its lane shows read room
3       the oldest read in the queue, when no lane of its reads shows room
4       a read pushed in this cycle, when the queue holds no other read
======  ===================================================================

Each lane sends a registered copy of its read room (a read intake credit
and a park reservation) to all 16 host ports, 6 wires that every port
shares. A read that waits for a busy slice therefore holds no read of the
same host for an idle one. The read offered now is passed over in favour
of another slice because the crossbar's grant of it reaches the queue only
in the next cycle, as the pop, and in that cycle the crossbar masks the
same read for its slice. With reads for two slices a host can thus send one
read a cycle. The pop removes the entry offered in the cycle before it.
A pushed read reaches the offer register in the cycle after its push only
when no other read is kept, so the frame's slice selection stays one mux
ahead of the register and the contention-free latency stays 11 cycles.

Stage 2 is as deep as with a single FIFO head. The lane's request is the
AND of the offer's valid and slice bits with the mask register, and the
request mux selects among the 16 offer registers. The choice of the next
offer stays inside the host port, behind the read room wires.

The request crossbar grants a host's reads for one slice, and its releases,
at most once every two cycles, because it pops the host queues from
registers. A single host that streams releases, or reads for one slice,
therefore runs at half rate. The top returns a result credit to a slice when
the result enters the ``mc_`` output register.

Reads and releases are kept apart from the host port to the lookup, because
a shared path can deadlock the slice in two ways. When every BI entry waits
for a BIRsp, a read that needs a BI entry waits at the intake. The host whose
BIRsp is awaited may have a read of that line in flight, in which case it
sends ``BICONFLICT`` and answers only after the acknowledgment. Behind the
read in one queue, the ``BICONFLICT`` would never be looked up. In the same
way, when the park queue is full of reads of a pending frame, the next read
cannot be parked, and the split waits for a BIRsp that waits for a
``BICONFLICT`` behind that read. Separate intake queues let every release
pass a waiting read, and the park reservations ensure that a read which must
park finds an entry. The release queue at the top keeps a read that waits
for a credit from stopping a release of the same host.

9. Initialization and BIST
==========================

After the core reset each slice runs the initialization pass. It writes
every way row as the all-zero invalid entry and every acknowledgment row as
zero, in 256 cycles with all 13 SRAMs in parallel, using the BIST address
counter. ``slice_ready`` stays low until it ends.

BIST is accepted only before the first transfer on any core-domain port after
the core reset, because the march overwrites the directory. The top refuses
a start after any transfer on a host, BIRsp or dedup port since the core
reset, and ``STATUS`` then shows the start refused for all six slices. The
march of Pleat-SF interface section 11 runs at 1.1 GHz through the test
muxes of the SRAM wrappers. It takes 10 port cycles
a row, 2,560 cycles for the way SRAMs and 640 for the acknowledgment SRAM,
and is followed by the initialization pass. The fail map and its register
bits are given in Pleat-SF interface section 9.

10. Floorplan
=============

10.1 Die and band
-----------------

The die is 601.344 x 460.890 um (1.30:1), as routed in run T4. Its width is
the first slice origin (5.184 um) and three slice column pitches of
198.720 um, each 23 M7 strap pitches of 8.64 um and the first such multiple
that leaves a channel of at least 4 um beside the slice. The top's band
runs along the north edge and holds the host ports under their pins, the crossbars with their muxes
grouped near the middle, and the control logic at the west end. A strip of
top rows along the south edge holds the result buffers and ``mc_`` output
registers. The 60 x 60 um fuse keep-out lies at the east end of the band. It
takes no cells and no routing on M1 to M7, the host pins stay west of it, and
no slice touches it.

Over the slices the top has only M7, which is vertical, so every horizontal
crossbar wire runs in the band. About 2,100 wires cross a vertical cut at the
band middle (the requests of half the hosts, every slice's BISnp, half the
BIRsp, dedup and control). The band height follows from the horizontal
tracks that can take them, listed below from the ASAP7 technology LEF.

=====  ========  ============  ========================================
layer  pitch     tracks a um   use in the band
=====  ========  ============  ========================================
M2     0.036 um  27.8          not counted, rails on every row and cell
                               pin access
M4     0.048 um  20.8          crossbar
M6     0.064 um  15.6 (14.7)   crossbar, less the band's M6 straps
=====  ========  ============  ========================================

The band's M6 grid takes a VDD and a VSS strap of 0.288 um in every 10.8 um,
5 tracks each, which leaves 94% of M6. M4 and M6 then give 35.5 tracks a
micron. At no more than 60% use of those tracks the band must be 2,100 /
(0.6 x 35.5) = 98.5 um tall, and it is built as 365 cell rows (98.55 um,
run T2). At 62 um the same cut would take 93 to 95% of the M4 and M6 tracks.

10.2 Slices
-----------

Below the band lie two rows of three slices. Slice s is in column s/2 (west
to east) and row s mod 2 (0 south, 1 north), so the ``mc_`` ports lie on the
south edge in slice order and slice 5 is under the keep-out. Channels between
slices, between the rows and between the band and the north row are at most
12 um. The arrangement is drawn below roughly to scale.

::

    +------------------------------------------------+--------+
    | band: host ports 0..15, crossbars, control     |keep-out|
    +---------------+----------------+---------------+--------+
    | slice 1       | slice 3        | slice 5                |
    +---------------+----------------+------------------------+
    | slice 0       | slice 2        | slice 4                |
    +---------------+----------------+------------------------+
    | south strip: result buffers, mc_ registers              |
    +---------------------------------------------------------+
       mc 0, mc 1      mc 2, mc 3       mc 4, mc 5   (south edge)

The slices use M1 to M6 only. Each slice has its top-facing pins on its north
edge and its ``mc_`` pins on its south edge. The south row reaches the band
on M7 over the north row, and the north row reaches the south strip on M7
over the south row. Slice origins are placed on a step of 1.728 um, the least
common multiple of the cell site (0.054 um) and the M3, M5 and M7 pitches, so
that every copy sees the same tracks.

The ports of the top lie on the edges below.

=====================================  =======================================
ports                                  edge
=====================================  =======================================
``host_req_``, ``host_bisnp_``,        north, host h west of host h+1, clear
``host_birsp_``                        of the keep-out
``mc_``                                south, in slice order
``dedup_``, ``axi_``, clock, resets,   west
test and scan ports
=====================================  =======================================

10.3 Slice core
---------------

Inside a slice the way SRAMs stand in four columns of three. The outer
column of each pair is flush with the west or east core edge, and each pair
faces its pins to one compare channel (ways 0 to 5 and 6 to 11). The intake,
write buffers, replacement pointers and sequencer sit in the middle, with the
acknowledgment SRAM at the south edge beside the sequencer. The core area is
derived below at 64% utilization (cells, taps and macros over the core).

==============================  =======  =============  ==========
item                            count    unit area      area
==============================  =======  =============  ==========
``fakeram_256x64``              12       16.72 x 42.0   8,427 um2
``fakeram7_64x256``             1        33.25 x 46.8   1,556 um2
scan flops (SDFHx1)             13,000   0.3645 um2     4,739 um2
other cells (estimate)          35,000   0.091 um2      3,185 um2
total                                                   17,907 um2
==============================  =======  =============  ==========

At 64% the estimate gives a core of 27,980 um2, about 181 um wide and
155 um tall. The height holds a column of three way SRAMs (126 um) with room
for the rows above and below, and the width holds four SRAM columns (67 um),
two compare channels and the middle. The same sizing on the synthesized
netlist, with each flop counted at the size of its scan flop and the height
rounded up to a multiple of 2.16 um, gave the outline of 191.160 x
168.480 um (run S6), since the slice has more cells than the estimate
(section 14). That outline is frozen with the RTL (section 16).

11. Clocking and slice ports
============================

11.1 Clock trees
----------------

The clock-divider wrapper holds one register that toggles on ``clk_core``
and is cleared by the synchronized core reset, so ``clk_axi`` stays low while
the core is in reset. The generated clock is defined on a gate after that
register. In test mode a clock mux in the same wrapper passes ``clk`` to the
AXI domain, so one scan clock shifts every chain. ``axi_aclk`` is driven from
the same divided clock.

The clock trees have the following targets at SS.

=====================================  ==================================
item                                   target
=====================================  ==================================
slice insertion delay                  about 300 ps
skew among the flops of one level      50 ps at most
SRAM clock pins                        on the register tree, within the
                                       flop skew
top registers that exchange data       balanced to the slice insertion
with a slice                           delay in the slice timing view
=====================================  ==================================

The slice's timing views are written one corner at a time, from an SDC
without a driving cell on the clock port, so that the top reads the
slice's own clock-to-output.

11.2 Slice port budgets
-----------------------

A cycle leaves 882 ps after the setup uncertainty. The slice constraints
split it at each port between the top (outside) and the slice (inside), as
listed below. The top must meet the outside share and the minimum input
delay.

=====================  =======  ======  =====================
ports                  outside  inside  minimum input delay
=====================  =======  ======  =====================
registered inputs      762 ps   120 ps  40 ps
registered outputs     682 ps   200 ps
reset-gated outputs    450 ps   432 ps
``rst_n``              250 ps   632 ps  0 ps
=====================  =======  ======  =====================

Setup and hold of a registered input are checked in the same cycle, both
from the mean clock arrival, so the sum of their slacks is fixed by the flop
and the clock tree. The SDFH setup and hold (about 40 ps), both
uncertainties (35 ps) and the early and late derates on two clock paths of
about 300 ps (about 41 ps) together take more than the 120 ps inside. With
a minimum input delay of 0 the sum was -7 to -15 ps at SS on the 177
registered inputs (run S2), and no repair of the data path could meet both
checks. The top drives every slice input from a register, about 33 ps from
clock to output at FF, through at least one gate. The slice therefore takes
40 ps as the minimum input delay in both modes, and hold repair pads its
inputs to it. The padding made an output path miss setup by 12.7 ps (run
S4), so registered outputs keep 200 ps inside rather than 180 ps (run S5).
Only flat timing of the two levels can show that the top keeps the 40 ps.

Each valid, credit and ready output is its register ANDed with ``rst_n``,
so one path runs from the top's reset synchronizer through the slice and
back to the top in a cycle. It is split 250 ps before the slice, 182 ps inside for the gate and a
slice height of wire, and 450 ps after it. The 632 ps that ``rst_n`` keeps
inside carry its synchronous reset tree.

12. Power grid
==============

12.1 Grid
---------

Bumps lie on a 50 um array over the whole die, alternating VDD and VSS. The
bumps over the keep-out feed only the fuse bank and are no source for the
block. M8 and M9 carry power only. The top runs M9 under the bump columns,
M8 across them, and M7 straps that drop onto the slices' M6 straps. The M7
straps share their tracks with the crossbar wires over the slices.

Over every slice the M7 straps of each net lie at most 20 um apart, and the
slice column pitch is a whole number of M7 strap pitches, so all six slices
are fed at the same points of their M6 straps. The strap pitch is 8.64 um, a
multiple of the M7 track (135 tracks) and of the slice placement step. The
slice grid is M1 rails, M2 and M5 straps, and M6 straps that are its supply
pins, dense enough to hold in every placement whatever its offset to the
bumps.

12.2 IR budget
--------------

Static drop must stay within 3% per rail at 1.25 times peak-workload power.
Drop is linear in current, so that is 2.4% at workload power, split as
below.

=======================================  ==========  ==========  =============
share                                    limit       at 0.63 V   judged by
=======================================  ==========  ==========  =============
slice, fed along its M6 pins             0.8%        5.0 mV      slice sign-off
bumps to slice pins and top cells        1.6%        10.1 mV     top sign-off
flat, bumps through the slice grid,      3% at 1.25  18.9 mV     per-placement
each of six placements                   x power                 IR script
=======================================  ==========  ==========  =============

The slice's own run feeds its M6 pins along their whole length, so the drop
along M6 between the top's M7 feed points is in neither level's figure. That
drop grows with the square of the feed spacing. At 40 um it is about 0.9%,
at the 20 um limit about 0.23%, and at 8.64 um about 0.04%. The
per-placement script reports drop flat through the slice grid, fed only at
the M7 crossings, at 1.25 times workload power for each placement, with the
keep-out bumps removed.

12.3 Workload current
---------------------

The sign-off workload is the copy-on-write storm, in which all six slices
split frames while every slice accepts a lookup each cycle and every way SRAM
is read each cycle. Its activity window is the power window.

The testbench runs the storm in ``test=workload`` with the traffic below.
Its window runs from the transfer of the first split to that of the last
commit, and the storm figure is the count of lookup results (notices left
out) and walk lookups in the window, divided by its length in cycles.

==================  ==========================================================
item                storm traffic
==================  ==========================================================
split frames        24, four in each slice. Before the storm two hosts read
                    every line of them shared, and the writer is one of the
                    two in 8 lines of each frame, so a walk sends up to 120
                    ``BISnpInv``.
splits              sent together after 300 cycles of host traffic, and taken
                    by the split port one every 3 cycles in slice order 0 to
                    5, four times over. Each slice receives one split every
                    18 cycles.
hosts               all 16, each offering a new request in every cycle in
                    which it has none waiting, with at most 6 reads
                    outstanding
lines requested     any of the 2,304 lines of 36 other frames, six in each
                    slice, the same frames for every host
request mix         ``RD_OWN`` in 40% and ``RD_SHARED`` in 60% of the requests
                    for a line that the host does not hold. For a held line,
                    a release in 50% (``WR_BACK`` if modified, else
                    ``CLEAN_EVICT``), otherwise ``RD_OWN`` if it is shared.
                    Half the ``RD_OWN`` grants are taken as modified. No
                    request is sent for a line with a read, release or BISnp
                    of that host outstanding.
BIRsp               can transfer 3 to 5 cycles after its BISnp, evenly spread,
                    behind the host's earlier BIRsps. A host that holds the
                    line modified first sends ``WR_BACK`` and answers after
                    its result. A host with a read of the line outstanding
                    sends ``BICONFLICT`` and answers after the
                    acknowledgment, and one with a release of the line
                    outstanding answers after that release's result.
other ports         ``mc_ready``, ``host_bisnp_ready`` and
                    ``dedup_commit_ready`` stay high
==================  ==========================================================

About half of the host requests in the window are ``RD_SHARED``, a third
``RD_OWN`` and a fifth releases. The storm figure of the present design at the
bench's seed is given in the status table of the Pleat-SF README.

The estimate below takes 2.5 mW for an SRAM at one access a cycle and the SS
Liberty for the cells. Every figure in it is an estimate.

==================================  ========  ==================  =========
contributor                         count     unit figure         power
==================================  ========  ==================  =========
way SRAM reads                      72        2.5 mW              180 mW
acknowledgment SRAM accesses        6         2.5 mW              15 mW
flops with their clock tree         95,000    1.3 fJ a cycle      136 mW
other cells switching               320,000   0.2 x 0.5 fJ        35 mW
leakage (SS, 100 C, 32% SLVT)                                     15 mW
total                                                             381 mW
==================================  ========  ==================  =========

The flop figure is the SDFHx1 clock-pin energy of about 0.5 fJ a cycle and
0.18 fJ for charging its 0.45 fF pin at 0.63 V, doubled for the tree. The
leakage includes 10 mW of SRAM leakage from the typical-only SRAM view. At
0.63 V the workload draws about 0.60 A, and 0.76 A at 1.25 times. One slice
takes about 60 mW (95 mA), about 2.1 W/mm2 over its core. The typical-only
SRAM Liberty views charge about 3 mW each at 1.1 GHz from the clock pin
alone (2.69 pJ a cycle), more than 2.5 mW, so no macro power is added to the
sign-off activity.

13. Scan
========

Every flop of the slices and the top is a scan flop in one of 8 chains,
except the stages below, which are left out.

==================================  =============================================
left out                            reason
==================================  =============================================
clock-divider register              it makes ``clk_axi``, and the test clock mux
                                    bypasses it in test mode
reset synchronizer stages           they need an asynchronous assert, which no
                                    ASAP7 scan flop has
==================================  =============================================

Chain i starts at ``scan_in[i]``, runs through the top's segment i and then
chain i of slices 0 to 5 in order, and ends at ``scan_out[i]``. A lockup
latch is placed wherever a chain passes from one clock tree to another, at
every slice entry and between slices, and wherever it changes clock edge.
The last slice drives ``scan_out`` without a latch. No chain ends
on a synchronizer's first stage. Clock gates use the ICG behind
``sf_clock_gate``, whose test enable is ``scan_en``, so every gate is open in
shift. In the layouts of runs T17 and S9 a chain holds 15,651 or 15,652
flops and 6 or 7 lockup latches (49 latches in all), as traced through the
final netlists (Pleat-SF integration notes, section 7.1), so one load takes
about 157 us at 100 MHz.

14. Sizing
==========

``WAYS`` sets the size. It is 12 and accepted from 6 to 16. The floorplan
is given for 12, and the register map and the fail map hold every SRAM at
every accepted size. The cell
counts of both levels at 12 ways are listed below, at synthesis and as
routed, beside the estimates that the floorplan was first sized with. SRAMs,
slices, taps and fillers are not counted.

================  ========  ==========================  ========  ======
level             estimate  at synthesis                routed    run
================  ========  ==========================  ========  ======
slice, 12 ways    48,000    57,733 (15,837 registers)   67,765    S6
top               30,000    60,114 (20,829 registers)   99,738    T10
block, 12 ways    318,000   406,512                     506,328
================  ========  ==========================  ========  ======

The RTL changes after the freeze (section 16) add cells to the top, as
listed below from synthesis of the top with each slice a black box. The
tables after it are those of run T10.

=========================================  ======  =========
top RTL                                    cells   registers
=========================================  ======  =========
run T10 (commit 95f0a46)                   60,114  20,829
read queue with an offer for each slice    85,798  23,633
and BISnp buffers of 6 (commit da01e45)
read queue with one offer register         72,018  24,247
=========================================  ======  =========

An offer for each slice put a 6-to-1 mux of 66 bits behind each of the six
offer registers of every host port. The single offer register takes one
6-to-1 mux ahead of it instead. Each host port then holds 6 entries of 66
bits, the offer register of 73 bits, a 6-bit slice and 6 age bits for each
entry and two 6-bit entry registers, 974 registers and 2,396 cells in
synthesis of the port alone, against 831 and 1,926 with one FIFO. The
larger BISnp buffers of section 7.4 add about 2,400 cells. The top is
therefore about 12,000 cells above run T10, mostly in the entries behind
the offer register and the choice among them.

The held read results of section 7.5 add cells to the slice. With them
synthesis gave 70,275 cells (17,687 registers) and a floorplan utilization
of 69.1%, and after the changes for findings C1 and C2 and for the area
(commit 37d6c8b) it gives 65,630 cells (16,807 registers) and 67.0%. The
floorplan counts 11,411 um2 of cells beside 9,983 um2 of SRAMs.

The locked planned sizes (96,000 cells a slice and 60,000 at the top) are
set at twice the estimates, and the sign-off size check derives its ceiling
from them (90,000 cells at the top). They are limits, not expected counts.

Synthesis names only registers, clock gates and SRAMs. ``make
size-breakdown`` (``scripts/size_breakdown.py``) reads the synthesized
netlist and the final DEF of each level and counts every unnamed cell in
the unit of the cells it feeds, by majority. A cell that feeds only ports
or slices is counted in the unit of the cells that drive it. Areas come
from the LEF of each cell. The three tables below are its output for run T10,
whose top was built at commit 95f0a46 and whose slice is that of run S6
(commit f9ab603). Registers are counted as synthesized, as plain flops,
which placement turns into SDFH scan flops. A QN inverter is an inverter
whose input is the QN output of a flop.

14.1 Slice
----------

The cells of the slice at synthesis are listed below by unit.

.. Generated by size_breakdown.py, run T10 (commit 95f0a46, slice of run S6).

==============================  ======  =========  ===========  ============  ==========
unit                             cells  registers  clock gates  QN inverters  area (um2)
==============================  ======  =========  ===========  ============  ==========
intake                           5,250      2,414           29           173       1,074
lookup pipeline, write buffers  31,791      8,005           72         2,678       5,026
BI queue                         5,179      1,714           22         1,146         818
BIRsp queue                      1,772        310            7            44         284
split sequencer                 11,990      3,000           20           366       1,828
BIST, ready                        979         40            0            30         111
result output                      763        354            6            91         148
not assigned                         9          0            0             0           1
total                           57,733     15,837          156         4,528       9,290
==============================  ======  =========  ===========  ============  ==========

The estimate of 48,000 counted 13,000 scan flops and 35,000 other cells.
The netlist has 2,837 more registers than that, 4,528 QN inverters, because
the flops of the kit have only an inverted output, and 2,368 more other
cells. The lookup pipeline, whose write buffers, compare and SEC-DED decode
are repeated for each way, holds 55% of the cells. Lowering ``WAYS`` to
about 8 would bring the slice near 48,000 cells but leave 54 SRAMs instead
of the required 78, so ``WAYS`` stays 12. At 6 ways the block is about two
thirds of its 12-way size.

The layout adds 11,208 cells to the slice and takes 1,176 synthesized cells
out (section 14.3). Most of the added cells are timing and slew repair
buffers (5,149) and hold buffers (3,462).

14.2 Top
--------

The cells of the top at synthesis are listed below by unit.

.. Generated by size_breakdown.py, run T10 (commit 95f0a46).

======================  ======  =========  ===========  ============  ==========
unit                     cells  registers  clock gates  QN inverters  area (um2)
======================  ======  =========  ===========  ============  ==========
host ports              31,857     13,296          192         5,071       5,755
request crossbar         9,448        710            6           514       1,279
BI crossbar              7,301      2,628           30           421       1,256
response crossbar        6,009      1,992           54           306       1,042
dedup and result ports   4,233      1,777           33           802         747
control registers        1,151        363            0           148         182
clock, reset, test         106         63            0            38          26
not assigned                 9          0            0             0           1
total                   60,114     20,829          315         7,300      10,287
======================  ======  =========  ===========  ============  ==========

The host ports alone exceed the estimate of 30,000, and the top has twice
its estimate before layout. Each of the 16 ports has about 1,990 cells, 831
of them registers, for its request, BISnp and BIRsp registers and its read
and release queues. The 9 cells not assigned at either level are the
tie cell and the eight buffers that hold ``scan_out`` low until placement
stitches the chains.

14.3 Cells as routed
--------------------

The cells in the final DEF of each level are listed below by the step
that placed them. Synthesized cells keep their names, and each layout step names
the cells it adds.

.. Generated by size_breakdown.py, run T10 (commit 95f0a46, slice of run S6).

===============================  ==============  ==========  ==============  ==========
source                           sf_slice cells  area (um2)  pleat_sf cells  area (um2)
===============================  ==============  ==========  ==============  ==========
synthesized logic                        40,564       4,526          38,924       4,151
synthesized registers                    15,837       5,774          20,829       7,593
synthesized clock gates                     156         106             315         115
timing and slew repair buffers            5,149         375          15,416       1,301
logic remapped by timing repair             904         105               0           0
hold buffers                              3,462         265          18,113       1,507
clock tree buffers                        1,307         196             761         127
clock gate copies                             0           0           1,068         363
clock gate enable buffers                     0           0             576         162
port buffers                                386          39           2,565         191
south row slice pin buffers                   0           0           1,071         162
scan lockup latches                           0           0              49          11
tie cells                                     0           0              51           2
taps and end caps                         4,599         134           5,400         157
total, taps aside                        67,765      11,386          99,738      15,685
synthesized cells taken out               1,176                          46
fillers, not counted                    281,566                   1,597,643
===============================  ==============  ==========  ==============  ==========

The 99,738 cells of the top, the sign-off count of placed cells, are 60,068
synthesized cells and 39,670 that the layout added. Hold buffers (18,113)
and timing and slew repair buffers (15,416) make up about 85% of the added
cells. The clock tree adds 761 buffers, 1,068 clock gate copies beside
their registers and 576 buffers on the copies' enables. Port buffers stand
at every switching top port (2,565). The band's first row holds a buffer
for each switching north edge pin of the three south row slices (1,071),
because those slices reach the band only on M7 over the north row. The top
as routed is therefore more than three times its estimate.

SLVT cells are at most 32% of the cells of each level.

15. Protocol model results
==========================

The message and pipeline protocols are checked in two Murphi models, which
are described in Pleat-SF protocol models. Both verifiers report no error
within the 300 s limit of a run. Their state counts and run times are given
in Pleat-SF protocol models, section 4.

Each model is kept at the smallest size at which requests collide. What each
covers and leaves out is given in the table below.

=================  =====================================  =====================================
model              covers                                 leaves out
=================  =====================================  =====================================
``sf_messages.m``  two hosts, one slice, the memory       several slices and the crossbars'
                   channel and the dedup engine on one    order, more than one split slot,
                   frame of two lines, with separate      generations and stale BIRsp,
                   read and release queues, parking and   reserved opcodes, read overruns, ECC
                   replay, the walk, ownership,           errors, core reset, BIST, more than
                   downgrade and eviction snoops in 2 BI  one read outstanding per host and a
                   entries, BIRsp counting,               clean exclusive owner
                   ``BICONFLICT``, held read results and
                   whether memory holds the newest data
                   of a line when a read completes
``sf_pipeline.m``  the lookup pipeline cycle by cycle on  ``RD_OWN``, ``WR_BACK`` and
                   2 sets of 2 ways, with the CAM check,  ``BICONFLICT``, backpressure on
                   the write-buffer search, the stage 7   ``mc_``, the BIRsp queue and the
                   bypass, write buffers with merging     drain bound, because its buffers
                   and drain, replacement pointers, the   never fill at two sets, errors
                   park queue, walk injection, BI         other than one double-bit error
                   entries and one double-bit error       in the way of a frame line, and
                   with its poisoned set                  the downgrades of a poisoned set
=================  =====================================  =====================================

The models pass only with the rules below, which the design follows where
the table states them.

==============================  ==================================================
stated in                       rule
==============================  ==================================================
Pleat-SF interface section 4.1  a host has at most one request of a line
                                outstanding, ``BICONFLICT`` aside
Pleat-SF interface section 4.1  the ``BICONFLICT`` answer rule
section 6.1                     stage 7 takes the previous cycle's update of the
                                same set and decides again
section 6.3                     the intake reserves a BI entry and BISnp room for
                                every lookup between the intake and stage 7,
                                since stage 7 cannot stall
section 7.2                     the commit point is the transfer on
                                ``dedup_commit_``, and parked reads replay only
                                after it
section 7.2                     the commit is offered only after every lookup
                                that the slice made before the walk ended has
                                transferred on ``mc_``
section 7.2                     releases are never parked
section 7.2                     parked reads leave in park order, and a read of a
                                frame with reads still parked parks behind them
Pleat-SF interface section 5.4  a walk of a poisoned set sends ``BISnpInv`` to
                                every host but the writer, whatever line it walks
Pleat-SF interface section 4.2  the memory channel completes the results of one
                                line in ``mc_`` order
section 7.5                     a read result waits for the BI entries of its line
                                that are owed answers at its lookup, but for
                                those also owed the reading host
section 7.5                     a BIConflict acknowledgment waits behind a held
                                read of its host and line, but for one for each
                                entry owed that host at the read's lookup
section 7.5                     a read waits at the intake while a BI entry of its
                                set is owed its own host's answer
section 7.5                     a held result or acknowledgment that may leave
                                goes ahead of the results of later lookups
==============================  ==================================================

Removing any of these rules but the intake reservation, the two host rules,
the memory channel's order and the priority of released results makes a
variant of a model fail, as Pleat-SF protocol models section 6 lists. The
message model takes each read at the intake and looks it up in a later
step, with up to two reads between, so that an eviction or another host's
lookup made in between can owe the reading host. It has no wait for an
``RD_OWN`` ahead, which makes the count decide more often than in the
slice (findings C1 and C2 of the
Pleat-SF design review, section 5). Without the count of older snoops it
reaches two held reads that hold each other's acknowledgment once it has
three BI entries. The poisoned set of C1 lies outside it. Neither model
checks single ownership while a BI entry is outstanding.

16. RTL freeze
==============

The RTL is frozen at the commit that adds this section, and with it the
outlines below. Both floorplans take them as fixed numbers, and the slice
floorplan reports the utilization that the netlist gives inside its
outline, which the layout check holds at 64% within 3 points.

==============  ====================  ==============
level           outline (um)          area (um2)
==============  ====================  ==============
slice           191.160 x 168.480     32,207
die             601.344 x 460.890     277,153
==============  ====================  ==============

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. The changes made since the freeze are
listed below.

=========================================  ===========================================
change                                     reason
=========================================  ===========================================
an entry with a double-bit error is kept   review case S4, lost directory entry after
as a poisoned entry of its whole set       a double-bit error (Pleat-SF design review,
(section 5.1)                              section 2)
two BIRsp input registers in each host     review finding B8, the storm goal of 5.0
port, 6 BISnp credits spent on arrival     lookups a cycle (Pleat-SF design review,
(section 7.4), the hold between walks      section 4)
(section 7.2) and a read queue that
offers each slice its oldest read, since
replaced as in the next row
a read queue whose one offer register      review finding B8, the storm goal, with
takes the oldest read of a slice that      the band's middle cut at 86% of the M4
shows read room (section 8)                tracks and stage 2 short by 80 ps at
                                           placement with an offer for each slice
a read result that an earlier snoop of     review finding B6, a snooped read completed
its line holds leaves ``mc_`` as a notice  before the owner's write-back (Pleat-SF
and later from a BI entry, after the       design review, section 4)
BIRsp of those snoops, a BIConflict
acknowledgment waits behind it, and a
read waits at the intake while an entry
of its line is owed its own host's answer
(section 7.5)
acknowledgments of a host pass its held    review findings C1 and C2, two held reads
read once for each entry of the line that  that hold each other's acknowledgment stop
was owed that host at the read's lookup    the slice (Pleat-SF design review, section
(section 7.5)                              5)
a BI entry keeps only the opcode, host     the slice utilization of 69.1% with B6,
and tag of a held read and the tag of an   over the 67% that the layout check allows
acknowledgment, the result after a notice
repeats only those and its meta, and the
intake compares only the set (section
7.5)
the commit waits until every lookup made   finding D1, a ``WR_BACK`` result held on
before the walk ended has transferred on   ``mc_`` after the commit (Pleat-SF design
``mc_`` (section 7.2)                      review, section 6)
the dedup commit output register loads     the clock gate enable from
only while empty, so commits leave at      ``dedup_commit_ready``, met by 3.2 ps in
most one every two cycles                  run T13 and missed by 45 to 88 ps in
                                           trial layouts of a changed top
a BISnp buffer keeps its entry on offer    finding D2, BISnps of several slices to
to every host that has not taken it        one host out of round-robin order
(section 7.4)
``CONTROL`` takes effect on the            finding D3, a ``CONTROL`` write acting
``clk_axi`` edge of the write's later      after a core reset
half (section 2.3)
the next walk and the write-back of open   finding D4, a walk held for 1,000 cycles
rows no longer wait for a quiet            by answers for the split before it
acknowledgment SRAM (section 7.2)
a fail map sized from ``WAYS`` and         finding D5, six SRAMs missing from the
``BIST_FAIL3``                             fail map at 16 ways
a host port passes over a BIRsp that its   review finding B8, the storm goal, with
slice's queue did not take once for one    answers of the walks held 13.6 cycles
to another slice, and each slice's BIRsp   at the host pins by a response crossbar
queue at the top takes two a cycle and     that took one BIRsp a cycle for each
passes one straight on when empty          slice (storm throughput run record,
(section 7.3)                              section 14)
=========================================  ===========================================


The B6 change added 1,880 register bits and three banks of line
comparators to each slice. After the changes for C1 and C2 and for the
area it adds 1,000 register bits and one bank of 16 line comparators, and
the slice floorplan reports a utilization of 67.0% (69.1% before), still
above the 66% aimed at. The open finding that may call for another change is B9 of
the Pleat-SF design review (section 4).

