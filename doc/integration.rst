.. ===========================================================================
.. integration.rst : sf_slice ports and links to the top
.. ===========================================================================

==========================
Pleat-SF integration notes
==========================

1. Slice ports
==============

The top instantiates six copies of ``sf_slice`` with no parameter override.
Every slice input except ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` is
registered at the slice edge, and every output comes from a register,
except that each valid and ready output is forced low by ``rst_n`` and while
the slice is not initialized. Field layouts are those of ``sf_pkg``.

=======================  =====  =====  ======================================================
port                     dir    width  meaning
=======================  =====  =====  ======================================================
``clk``                  in     1      core clock
``rst_n``                in     1      synchronized core reset, active low
``scan_en``              in     1      scan shift enable, also the clock gates' test enable
``scan_in``              in     8      scan chain inputs
``scan_out``             out    8      scan chain outputs
``req_valid``            in     1      a request from the request crossbar
``req_data``             in     70     host request bits 65:0 and the host number (69:66)
``req_credit``           out    1      pulse: one read intake entry freed
``req_release_credit``   out    1      pulse: one release intake entry freed
``req_read_credit``      out    1      pulse: one park reservation freed
``split_valid``          in     1      a split request
``split_data``           in     64     split request
``split_credit``         out    1      pulse: one split queue entry freed
``commit_valid``         out    1      a commit is offered
``commit_data``          out    61     frame, split tag, uncorrectable mark
``commit_taken``         in     1      pulse: the commit transferred on ``dedup_commit_``
``result_valid``         out    1      a lookup result
``result_data``          out    48     lookup result
``result_credit``        in     1      pulse: one entry of the top's result buffer freed
``bisnp_valid``          out    1      a BISnp for one or more hosts
``bisnp_data``           out    77     opcode, line, BI tag without slice, host vector
``bisnp_credit``         in     1      pulse: one entry of the top's BISnp buffer freed
``birsp_valid``          in     1      a BIRsp for this slice
``birsp_data``           in     33     BI tag without slice, line bits 14:0, host
``birsp_credit``         out    1      pulse: one BIRsp queue entry freed
``bist_start``           in     1      pulse: start BIST
``inject_single``        in     1      pulse: arm a single-bit error on the next way write
``inject_double``        in     1      pulse: arm a double-bit error on the next way write
``slice_ready``          out    1      initialized and not running BIST
``bist_busy``            out    1      BIST running
``bist_done``            out    1      BIST has ended since the last start
``bist_refused``         out    1      the last BIST start was refused
``bist_fail``            out    13     SRAM r failed the last march (WAYS+1 bits)
``event_corrected``      out    1      pulse: a lookup corrected a single-bit error
``event_uncorrectable``  out    1      pulse: a lookup met a double-bit error
``event_stale``          out    1      pulse: a BIRsp was dropped
=======================  =====  =====  ======================================================

2. Credit links
===============

Every link between the top and a slice that carries messages uses credits,
so that both ends are registered. The sender keeps a counter for each
credit type, set to the receiver's buffer depth by the core reset, lowers it
by one for each message sent, raises it by one for each credit pulse, and
sends only while it is above zero. The slice's BISnp sender may also spend a
credit pulse in the cycle after it arrives at its input register, before the
pulse reaches the counter. The depths are the following.

=====================  ==========  ======  ===========================================
link                   sender      depth   credit returned when
=====================  ==========  ======  ===========================================
request, read          top         8       the read leaves the read intake queue
request, release       top         8       the release leaves the release intake queue
park reservation       top         16      the read passes the CAM check unparked, or
                                           leaves the park queue
split                  top         4       the split takes a slot
BIRsp                  top         8       the slice has counted or dropped it
lookup result          slice       4       the result leaves the top's buffer
BISnp                  slice       6       every addressed host has taken the BISnp
=====================  ==========  ======  ===========================================

A read costs a read credit and a park reservation, and a release a release
credit only. Reads and releases wait in separate intake queues in the slice,
so a read that waits for a BI entry, a BISnp queue entry or a park entry
never stops a release (a ``BICONFLICT`` that the same BI entry may wait
for, for example).

3. Commit handshake
===================

The slice raises ``commit_valid`` with its data and holds both until it has
registered ``commit_taken``. It then lowers ``commit_valid`` for at least two
cycles. The top takes a slice's commit into its round-robin arbiter only
while its own registered copy of that slice's ``commit_valid`` is high and
it has not yet pulsed ``commit_taken`` for it, and pulses ``commit_taken``
for one cycle after the transfer on ``dedup_commit_``.

4. BIST control
===============

``bist_start``, ``inject_single`` and ``inject_double`` are single-cycle
pulses in ``clk_core``, made by the top from writes to ``CONTROL`` in
``clk_axi``. The status outputs are levels, read by the top's registers in
``clk_axi`` as timed synchronous paths.
